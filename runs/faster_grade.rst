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
  The route stage and the rounds still stepped from one corner's factor to the next, which
  left their fast file at 0.786 of the nominal capacitance, not 0.88 (found later,
  ``corner_scaling.rst``).
* Repair rounds: a round repairs until setup and hold keep 30 ps, not only until they pass.

Second run, ``grade2``
----------------------

``grade2`` rebuilt synthesis to placement with the figures of ``grade1`` (the same netlist,
MD5 ``84c717797ced7233b2df957da0bb829f``, and the same placed slacks), since only the stage
runner had changed for them, and then the clock tree onward with the fixes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Note
   * - clock tree
     - +0.065
     - +0.027
     - 56.2%
     - SRAM clocks 0.756 to 0.919 ns ahead, crossing means 0.145 ns apart (estimate, as aimed)
   * - routed, extracted
     - -0.121
     - -0.051
     - 57.7%
     - 0 router markers, 0 antennas
   * - repair round 1
     - +0.092
     - +0.005
     - 57.9%
     - 0 electrical misses
   * - repair round 2
     - +0.092
     - +0.030
     - 57.9%
     - 8 cells, 15 nets routed again

Sign-off, in ``release11``, against the flow's last figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair round 2
     - Sign-off
   * - Setup, slow corner
     - +0.092 ns
     - +0.092 ns
   * - Hold, fast corner
     - +0.030 ns
     - +0.019 ns
   * - Utilization
     - 57.9%
     - 57.89%

Setup agrees to the ps. Hold reads 11 ps worse at sign-off than in the flow's view, so the
30 ps margin of the rounds left 19 ps. The whole difference was later traced to the flow's
corner files, whose fast corner held 0.786 of the nominal capacitance against sign-off's 0.88
(``corner_scaling.rst``). With that fixed, the rounds and sign-off of ``release11c`` both read
+0.030 ns (below).

Before and after
----------------

Release 1.0's figures are those of its ECO database on the updated kit, which ``release11`` and
``release11c`` reproduced exactly, and the grade's those of ``release11c`` (stage inputs of
186b737, ``release_1.1.rst``). All are sign-off's unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ECO
     - Faster grade
   * - Match units
     - 3
     - 4
   * - Synthesized standard cells
     - 34,898 (with 2,936 mux4)
     - 49,352 (no banned cell)
   * - Cells placed in the final database
     - 60,778
     - 60,869
   * - Standard-cell area
     - 1,353,230 um2
     - 1,382,515 um2 (+2.2%)
   * - Utilization, start and final
     - 51.8%, 57.20%
     - 51.7%, 57.85%
   * - Setup at the slow, typical and fast corners
     - +0.922 / +3.437 / +3.627 ns
     - +0.092 / +3.323 / +3.547 ns
   * - Hold at the slow, typical and fast corners
     - +0.081 / +0.043 / +0.006 ns
     - +0.123 / +0.071 / +0.030 ns
   * - Core clock insertion and skew, slow corner
     - 3.79 ns, 0.67 ns
     - 3.71 ns, 0.73 ns
   * - Power, workload, typical corner
     - 46.2 mW (clock 19.5 mW)
     - 50.6 mW (clock 19.8 mW)
   * - Workload run, the same events: time and energy
     - 1,283 us, 59.2 uJ
     - 938 us, 47.5 uJ
   * - Static IR drop
     - 0.09% (1.07 mV)
     - 0.08% (0.99 mV)
   * - Event time, workload
     - 1,082 cycles
     - 570 cycles
   * - Busy events, 8 and 16 full towers
     - 1,293 and 1,509 cycles
     - 781 and 997 cycles
   * - ``trk_ready`` low, busy events
     - 97.5% and 97.9%
     - 95.9% and 96.8%

The grade's worst setup path is the merge's read of a survivor buffer through the one-hot read
select (``runs/worst_paths.rst``), at 92 ps. Its power is 10% over release 1.0's at the same
clock because it takes the workload's events in 73% of the time, and the workload's energy
falls by 20%.

The project's own checks on ``grade2`` passed but one:

.. code-block:: text

   PASS banned_cells: build/gandak_trg_mu4/final/final.odb: none of the 5 banned cells in 220536 kit cells
   PASS cell_count: 49352 standard cells, +0.0% against about 49352 (tolerance 20%)
   PASS utilization: 57.89% cells and macros over the core, limit 62%
   slow: SRAM clocks 0.738 to 0.975 ns ahead of the mean core flop arrival (planned 0.800 to 1.000 ns here)
   slow: crossing skew (capture minus launch) -0.152 to 0.186 ns over 2092 pairs, worst 0.186 ns from read_address[13]_reg/CLK (axi_clk) to u_table_engine.holding[25]_reg/CLK (core_clk)
   FAIL clock_skew: slow: SRAM clocks 0.738 to 0.975 ns early, outside 0.800 to 1.000 ns
   PASS scan_shift: 16 chains, 1044 shift cycles on build/gandak_trg_mu4/final/final.odb
   PASS flop_resets: all 13329 flops have RESET_B tied high
   fault banned_cells_frozen: release 1.0's frozen netlist, with its mux4, delay and buf_1 cells
     FAIL banned_cells: build/gandak_trg/synth/gandak_trg.v: 2936 sg13g2_mux4_1, 1676 sg13g2_buf_1

The crossing skew is now well inside its limit (0.186 ns, from -0.472). The SRAM clocks went
the other way: the clock stage had put ``u_slot0.u_lane_first``'s SRAM clock at 0.805 ns on
its estimate, and the extraction left it about 0.06 ns short of the window. Two changes moved
the leads down together, the lower aim of 0.87 ns and the clock check's nominal resistance at
the slow corner, which makes the long wires to the flops faster, and the first was chosen
before the second was made.

SRAM clock stage
----------------

Rebuilding the tree with a new aim would have taken the grade through routing again, so a
stage after the repair rounds (``flow/gandak_trg_mu4/sram_clock.tcl``) reads the extracted
database and takes the input of any SRAM clock buffer whose lead reads under 0.76 ns in its
own view (about 0.03 ns under the clock check's) from the tree point one stage earlier, then
routes the two nets again and extracts. It moved one buffer:

.. code-block:: text

   sram_clock: u_slot0.u_lane_first.u_sram.u_macro 0.703 ns ahead (slow), buffer clock_sram_u_slot0_u_lane_first
   sram_clock: clock_sram_u_slot0_u_lane_first from delaynet_190_core_clk to delaynet_189_core_clk
   sram_clock: 1 SRAM clocks moved, 0 router markers, antenna check 0
   sram_clock: after, u_slot0.u_lane_first.u_sram.u_macro 0.785 ns ahead (slow)
   sram_clock: after, u_slot0.u_lane_second.u_sram.u_macro 0.789 ns ahead (slow)
   sram_clock: done: setup_wns_slow 0.0916 ... hold_wns_fast 0.0301 ...

The earlier point also drives the second lane's SRAM clock buffer, whose lead fell from 0.861
to 0.789 ns in this view with the added load, so the gain was 0.08 ns, not the 0.1 to 0.17 ns
of a tree stage. The clock check then passed:

.. code-block:: text

   slow: SRAM clocks 0.824 to 0.976 ns ahead of the mean core flop arrival (planned 0.800 to 1.000 ns here)
   PASS clock_skew: crossing skew at most 0.186 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics

The grade's ``--release`` run was made again on this database against the record of the first
one: ``SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with setup +0.092 ns, hold +0.019 ns and 50.6 mW as before.

Third build, ``release11c``
---------------------------

Once the corner files were fixed (``corner_scaling.rst``), the release run ``release11c`` built
the grade from nothing in the same ``make signoff`` as release 1.0 (``release_1.1.rst``).
Synthesis to the route stage gave ``grade2``'s results (the same netlist and, after routing,
the same cell area and setup slack); the rounds then repaired against the corrected files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Note
   * - routed, extracted
     - -0.121
     - -0.037
     - 57.7%
     - 0 router markers, 0 antennas
   * - repair round 1
     - +0.091
     - +0.014
     - 57.9%
     - 634 cells new, moved or resized, 0 electrical misses
   * - repair round 2
     - +0.091
     - +0.030
     - 57.9%
     - 6 cells, 12 nets routed again
   * - SRAM clock stage
     - +0.091
     - +0.030
     - 57.9%
     - ``u_slot0.u_lane_first``'s SRAM clock moved, 0.703 to 0.785 ns in its view

Sign-off read setup +0.091436 ns and hold +0.03008 ns on the final database, the last stage's
figures to a tenth of a ps. The project's clock check gave the same figures as for ``grade2``
after its SRAM clock stage:

.. code-block:: text

   slow: SRAM clocks 0.824 to 0.976 ns ahead of the mean core flop arrival (planned 0.800 to 1.000 ns here)
   PASS clock_skew: crossing skew at most 0.186 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics

What failed or went unchecked
-----------------------------

* ``grade2``'s SRAM clock lead, 0.738 to 0.975 ns against 0.8 to 1.0 ns before the SRAM clock
  stage, 0.824 to 0.976 ns after it. The stage is part of the flow since 4bb4f39, and
  ``release11c`` ran it inside ``make signoff``. The two SRAMs of slot 0 sit 0.02 to 0.03 ns
  inside the window, the thinnest SRAM leads of the three databases.
* ``grade1`` failed the project's clock check and one clock slew at sign-off, as above, and its
  rounds left hold at 9 ps in the flow's view. ``grade2`` fixed all three.
* ``grade2``'s rounds read the fast corner 11 ps optimistic, from the corner files'
  scaling, so it kept 19 ps of hold at sign-off for the 30 ps asked. ``release11c`` keeps 30 ps.
* The kit's extra DRC tables ran on ``grade1``'s layout and on ``release11c``'s signed-off
  layout (runs ``drc_extra_grade1`` and ``drc_extra_grade``, ``runs/extra_drc.rst``): no marker
  in the extra deck. The density rules were not run.
* The word register is not replicated per unit pair: placed timing did not ask for it.
