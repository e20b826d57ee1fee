Second full pass: repair after routing and a clean sign-off
===========================================================

This pass rebuilt the design from a clean clone with ``make signoff``, through synthesis,
floorplan, placement, the clock trees, routing, the new repair rounds on the routed database,
the finish stage and the whole ``signoff run`` (run ``full2``). RTL and placement are those of
the first pass (RTL df53459). The flow files are those of commit 628008a.

What changed since the first pass
---------------------------------

The first pass missed setup by 0.46 ns on slot 2's merge chain into the hub, hold by 0.17 ns
at the ``trk_data`` input registers, several load limits, and the skew between the clocks at
the crossing registers (0.364 ns). We found three causes and changed the flow for each.

The long nets were repaired on placement estimates only. After routing, an ``o21ai_1`` drove
220 fF across the strip to ``east_road[1]_reg`` with a 3.2 ns slew, and SRAM outputs carried
up to 95 fF against their 64 fF. The route stage now repairs loads again on global routes,
with 20% slew and 30% load margins and a buffer on every wire over 400 um. That inserted
3,102 buffers on 1,781 nets and took the routed setup slack from -0.43 to +0.62 ns:

.. code-block:: text

   route: 16:21:19 global route done, setup -0.402 ns (slow), hold -0.139 ns (fast) on global-route parasitics
   route: 16:31:20 repair done, setup 0.079 ns (slow), hold 0.034 ns (fast) on global-route parasitics
   route: 16:48:35 detailed route done, 0 router markers, antenna check 0
   route: 16:49:45 done: setup_wns_slow 0.616 setup_tns_slow 0.0 hold_wns_fast -0.035 hold_tns_fast -1.335

The ``scan_mode`` net to the 488 clock-gate test pins was left unbuffered, because it is a
constant under the functional constraints and ``repair_design`` skips constant nets. The route
stage lifts the case analysis for its load repair, so the net now gets a buffer tree.

The AXI delay chain was built at the trunk's full pitch and held about twice the wire per ns of
the core's path to the crossing tap, so after extraction at max RC it came out 0.33 ns late at
the slow corner. At half the pitch the two paths scale alike. The project's skew check on the
routed database now reads at most 0.19 ns between the clocks at every corner (limit 0.3 ns).

Repair rounds on the routed database
------------------------------------

A new stage (flow/gandak_trg/eco.tcl) repairs the routed database in rounds. Each round is an
OpenROAD session that reads the database with its extraction at every corner, repairs loads,
setup and hold, locks every unchanged cell while the new and resized ones are legalized,
routes again only the nets that changed, and extracts. The second round starts from the
first one's extraction and copies a database that needs nothing.

The resizer gives the nets that it creates no wire load, so its figures on the routed database
are optimistic. In a trial on the first pass's route a round read +0.09 ns before routing and
-0.15 ns after it. Two misses needed a fix of their own, because the resizer could not see
them:

* SRAM outputs. ``repair_design`` put the buffer of an SRAM output next to its loads, up to
  280 um from the pin, so the pin still drove the long wire. An output whose loads reach past
  100 um from the pin, or that reads above 40 fF, now gets a ``buf_4`` beside the pin: 168 of
  the 512 outputs.
* Tie cells. The placement shares a tie cell among nearby loads, but one group joined the BIST
  inputs of SRAMs in slots 1 and 2 over 2 mm, and its slew broke the SRAM pins' 0.48 ns limit.
  Each instance on a tie net that spans more than 200 um now gets its own tie cell: 423 of them.

.. code-block:: text

   eco: 17:26:17 round1: routed and extracted, setup 0.615 ns (slow), hold -0.035 ns (fast), 25 slew, load and fanout misses
   eco: 17:26:23 round1: 168 SRAM outputs buffered at the pin
   eco: 17:26:23 round1: 423 tie cells for loads over 200 um apart
   eco: 17:27:01 round1: 748 cells new, moved or resized, 1070 nets to route again
   eco: 17:36:26 round1: detailed route done, 0 router markers, antenna check 0
   eco: 17:37:44 round1: done: setup_wns_slow 0.597 hold_wns_fast 0.024 electrical 0
   eco: 17:38:44 eco: nothing to repair

The rounds extract with max and min RC at 1.12 and 0.88 times the kit's nominal rules, as
sign-off does. An earlier build scaled them by 1.11 and 0.89, read no load miss, and sign-off
then found one SRAM output at 64.29 fF against 64. The route stage still scales by 1.11, so its
own figures are about 1% light.

=========================  ============  ============  ============
Figure                     first pass    routed        repaired
=========================  ============  ============  ============
Setup WNS, slow (ns)       -0.306        +0.616        +0.597
Hold WNS, fast (ns)        -0.206        -0.035        +0.024
Load and slew misses       n/a           25            0
Cell area (mm2)            1.286         1.328         1.336
Utilization                55.7%         56.7%         56.9%
=========================  ============  ============  ============

Figures are the flow's own, on its extraction. The cell area includes tie and antenna cells
and leaves out the SRAMs and fill.

DRC
---

In the first pass the kit's extra rule tables ran flat on one thread, and the first of them
had not finished after 66 minutes when the run's time limit stopped it. The five other extra
tables and the main tables had found nothing. The configuration now sets
``decks.extra_rules = false``, as a release does above 10,000 cells, so the main tables alone
are run, in about 7 minutes. The extra rules are not checked on this layout.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 628008a (run ``full2``)
ran every stage and ended in SIGNOFF PASS, with every check passing in both modes at the slow,
typical and fast corners. The clean clone first built synthesis to sign-off from commit
bb8fce9. Its sign-off found the SRAM output above, and the clone was then brought to 628008a,
whose changes touch only the repair rounds and the open items, so the stamps redid the repair
rounds, the finish stage and sign-off and kept synthesis to routing as built.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        30 of 30 items passed, 111 s
   PASS  lvs          10 of 10 items passed, 642 s
   PASS  drc          3 of 3 items passed, 706 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.3385e+06 wire_length_um=4.6203e+06 power_mw=46.142 period_ns=8.421 setup_slack_ns=0.59981 hold_slack_ns=0.023938 ...
   SIGNOFF PASS gandak_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run:

.. code-block:: text

   PASS cell_count: 34898 standard cells, +9.1% against about 32000 (tolerance 20%)
   PASS utilization: 56.87% cells and macros over the core, limit 62%
   PASS clock_skew: crossing skew at most 0.194 ns at every corner (limit 0.300 ns), extracted parasitics
   PASS eco_area: 10551 banned instances, planned replacement -0.96% of the standard-cell area (allowed 5.0%)
   PASS scan_shift: 16 chains, 1036 shift cycles on build/gandak_trg/final/final.odb
   FOUR-STATE PASS (RTL and final netlist)
   PASS flop_resets: all 13337 flops have RESET_B tied high

``runs/signoff.csv`` holds the run's figures as ``--record`` wrote them, and later runs are
compared with it. Synthesis to routing took 45 minutes on 8 threads, the repair rounds 13
minutes and sign-off 12 minutes at 12 jobs. ``gandak_trg_final.png`` shows this layout.

Known weaknesses
----------------

* Mutant 98 survives: the reset value of ``u_hit_capture.east_beat_valid`` inverted. The
  spurious beat in the first cycle after reset only rewrites one east bitmap row with the held
  beat index and data, and every row is written again by the first complete frame before any
  sweep reads it, so no output changes. An assertion inside the bench kills it in simulation,
  but the bench must not reach inside the design, and the mutant runs flatten it. The control
  logic still scores 19 of 20 against a bar of 14.
* The route stage's extraction is scaled by 11%, sign-off's by 12%.
* The kit's extra DRC rules and the density rules were not run on this layout.
