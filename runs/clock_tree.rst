Clock tree: trunk, leaf trees and the AXI crossing
==================================================

These runs built the core and AXI trees on the frozen placement (RTL df53459) with
flow/gandak_trg/clock.tcl. Figures are the stage's own, midway between early and late
arrival as the port budgets count them, on placement estimates unless a row says otherwise.

Tree builder settings
---------------------

The first runs gave the tree builder the tap nets with ``-clk_nets``. It then built no tree
below the 488 clock gates, and several gates drive 96 or 224 flops, far over the kit's fanout
of 8. Without ``-clk_nets``, and with the trunk's forking nets marked special for the run, the
builder walks from the port through the trunk, builds the taps and every gated net as one
clock, and balances them together (``CTS-0037 Total number of delay buffers``). With no buffer
list it chose ``sg13g2_buf_16`` for every level, 3,585 cells and 163,000 um2. With
``-buf_list {sg13g2_buf_4 sg13g2_buf_8}`` the tree fell to 80,000 um2. Nine H-tree roots over
narrow rows of flops still came out with 16 branches, so the stage copies their driver once for
each further group of 8 loads.

The trunk's pitch sets most of the insertion delay. At 200 um a buf_16 stage took 0.16 ns and
the far taps' input arrived at 2.7 ns at the slow corner, and at 400 um (the feed's actual
pitch is 370 um) a stage took 0.17 ns and they arrived at 2.0 ns. Stubs that gave every tap the
same input arrival before the tree made things worse, because the hub's leaf tree is the
deepest and the builder then padded every other tap to it: the mean insertion rose from 3.7 to
4.1 ns. The stage now leaves the trunk as built and only trims the taps' means after the tree.

Crossing between the clocks
---------------------------

In the first full pass the AXI chain was matched on placement estimates to the mean of the core
registers that cross, which were spread over two taps. Routed and extracted, the project's skew
check failed at every corner::

  slow: core_clk 13223 flops  insertion min 3.404 mean 3.711 max 4.033 ns  skew 0.628 ns
  slow: axi_clk    114 flops  insertion min 4.347 mean 4.379 max 4.419 ns  skew 0.071 ns
  slow: crossing skew (capture minus launch) -0.726 to 0.537 ns over 2092 pairs
  FAIL clock_skew: slow: crossing skew -0.726 ns over 0.300 ns; typ: -0.487 ns; fast: -0.373 ns

Two causes showed. The placement estimate put the routed trunk 0.4 ns late, while the AXI
chain was a stack of buffers with almost no wire, so the chain came out 0.7 ns long. And the
150 core crossing registers sat on whatever tap was nearest, so their own spread was most of
the core skew. The stage now gives the crossing registers a tap of their own beside slot 1's
tap, builds the AXI chain from the trunk's own buf_16 stages at the trunk's pitch, out along the
band and back, and reads every arrival that it adjusts on global routes.

=========================================  ====================  ====================
Figure                                     first pass            crossing tap
=========================================  ====================  ====================
Core insertion, slow, mean (ns)            4.135                 3.738
Core skew, slow / typ / fast (ns)          0.55 / 0.39 / 0.29    0.56 / 0.35 / 0.25
SRAM clock ahead of the mean, slow (ns)    0.83 to 0.95          0.82 to 0.98
Crossing, widest pair, slow (ns)           0.156                 0.107
Crossing, widest pair, typ (ns)            0.172                 0.134
Crossing, widest pair, fast (ns)           0.202                 0.153
AXI delay chain                            38 stacked            23 at 370 um
Hold buffers after the tree                663                   498
Setup WNS after repair, slow (ns)          -1.859                +0.172
Hold WNS after repair, fast (ns)           +0.030                +0.008
=========================================  ====================  ====================

The first-pass figures come from placement estimates and the crossing-tap figures from global
routes, so the rows are not a like-for-like comparison of the trees. The setup change is the
reset bound of one core period in the constraints, not the tree. The routed crossing skew of
the new tree is checked in the second full pass. The within-tap skew of about 0.45 ns comes
from the balancing of gated against free branches and is not yet reduced.
