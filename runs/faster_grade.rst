Faster grade: four match units on the updated kit
=================================================

The faster grade runs the frozen flow's stage scripts with its own settings
(``flow/gandak_trg_mu4/``): the updated kit views in every stage, no mux4 cover in synthesis,
release 1.0's core as fixed numbers, and sign-off's corner scaling. Two runs decided it. Both
were built in the release clone, whose ``build/`` also rebuilt release 1.0 from empty.

First run, ``grade1``
---------------------

``grade1`` (stage inputs of commit 7bdd722) went from synthesis to the final
database without a flow error. Its stage figures, in the flow's own view (slow corner for
setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Note
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 49,352 standard cells, no banned cell
   * - floorplan
     - n/a
     - n/a
     - 51.7%
     - fixed core 4,725.12 x 945.00 um
   * - placed
     - +0.147
     - -0.208
     - 54.0%
     - ideal clocks
   * - clock tree
     - +0.126
     - +0.008
     - 56.2%
     - SRAM clocks 0.773 to 0.934 ns ahead (estimate)
   * - routed, extracted
     - -0.263
     - -0.059
     - 57.8%
     - one setup path, 0 router markers, 0 antennas
   * - repair round 1
     - +0.014
     - +0.009
     - 57.9%
     - 0 electrical misses
   * - repair round 2
     - +0.014
     - +0.009
     - 57.9%
     - "nothing to repair"

The one setup miss after routing ran from ``u_slot1.u_lane_second.merge_index[0]_reg``
through the read-select decode and the survivor buffer's AND-OR into ``sram_address[6]_reg``,
where an ``o21ai_1`` and a ``nand3_1`` drove 80 and 90 fF of wire (1.26 and 1.63 ns). The first
repair round sized them up. The second round saw both slacks above zero and repaired nothing,
so hold stayed at 9 ps in the flow's view, under the 30 ps that the grade asks for.

The project's clock check failed on the final database:

.. code-block:: text

   slow: SRAM clocks 0.849 to 1.009 ns ahead of the mean core flop arrival (planned 0.800 to 1.000 ns here)
   slow: crossing skew (capture minus launch) -0.472 to 0.310 ns over 2092 pairs, worst -0.472 ns from u_core_reset.stage2_reg/CLK (core_clk) to s_axi_arready_reg/CLK (axi_clk)
   FAIL clock_skew: slow: crossing skew -0.472 ns over 0.300 ns, SRAM clocks 0.849 to 1.009 ns early, outside 0.800 to 1.000 ns; typ: crossing skew -0.307 ns over 0.300 ns

A sign-off run on a copy of that database failed the clock slew of the same flop, and passed
every other check but the record, which had no row for the grade yet:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 429 s
           fail slew/func/typ_1p20V_25C: 328.02 ps (at most 150), u_core_reset.stage2_reg/CLK; 1 of 13329 pins over
   figures: ... setup_slack_ns=0.012242 hold_slack_ns=0.003211 ... power_mw=50.649 ...
   SIGNOFF FAIL gandak_trg_mu4 (not signed off): 28 passed; failed: clocks, record

``u_core_reset.stage2_reg`` launches into the AXI interface's ``s_axi_arready_reg``, so the
clock stage puts it on the crossing registers' tap. The placer had left it in the hub, at x =
2,857 um, while the other crossing registers sit between x = 400 and 1,270 um near the west
edge, so its clock ran 2 mm from the tap without a buffer and came 0.27 ns after theirs. The
crossing registers as a whole also came 0.16 ns after the AXI flops at extraction, where the
tree's estimate had them 0.03 ns before.

Fixes
-----

Each fix is an edit of one frozen stage script in ``flow/gandak_trg_mu4/edits/``, so only the
stages from the clock tree on were built again.

* Clock tree: the two flops of the core reset synchronizer move beside ``s_axi_arready_reg``
  before the taps are built, the AXI chain aims 0.13 ns after the crossing registers' estimate,
  and the SRAM clocks aim at 0.87 ns ahead in place of 0.9.
* Extraction: sign-off's corners scale the rules' capacitance alone (``max and min RC are its
  capacitance times 1.12 and 0.88``). The grade's route stage and repair rounds, and the
  project's clock check, now keep the resistance as well, where the flow had scaled both.
* Repair rounds: a round repairs until setup and hold keep 30 ps, not only until they pass.
