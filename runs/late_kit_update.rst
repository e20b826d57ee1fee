Late kit update by ECO
======================

The kit update bans ``sg13g2_mux4_1``, the three delay cells and ``sg13g2_buf_1``, and raises
Metal1 to Metal5 capacitance by 10%. The ECO starts from the frozen final database of the
same build (``build/gandak_trg/final/final.odb``) and runs three OpenROAD sessions: the
replacement of the banned cells and two repair rounds. Two development runs worked on the
database of ``full2``: ``eco_dev1`` found two misses, and ``eco_dev2`` passed every check with
their fixes but ``record``, since no record of the ECO configuration existed yet. The release
run ``release1`` then built the ECO from the frozen database that it had rebuilt itself
(``release_1.0.rst``), with the same figures as ``eco_dev2``.

Updated views
-------------

``eco/kit_update.tcl`` writes the views into ``build/kit_update`` and
``eco/check_kit_update.tcl`` holds them to the kit:

.. code-block:: text

   kit update: 3 Liberty files with 5 cells dont_use, 1001 extraction rows and the layer RC of Metal1, Metal2, Metal3, Metal4, Metal5 at x1.1, in build/kit_update
   PASS kit_update: build/kit_update holds the kit with the five banned cells dont_use at three corners and Metal1 to Metal5 capacitance x1.1 in the extraction rules and the layer RC

Five damaged copies each fail the check (``make kit-update-faults``), for example:

.. code-block:: text

   fault topmetal2_scaled
       IHP_rcx_patterns.rules: '2 6.74457e-05 3.81062e-05 2.75e-06' differs from the kit's '2 6.13143e-05 3.4642e-05 2.75e-06' (layer 7 OVER)
     FAIL kit_update: 1 differences from the update in build/own_checks/kit_faults/topmetal2_scaled

Sign-off takes the updated Liberty and rules for each corner, and says so:

.. code-block:: text

   note: slow_1p08V_125C takes the project's own build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib, build/kit_update/IHP_rcx_patterns.rules as given
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The raised capacitance shows on the tracker broadcast. Extracted with the hand-off's session
on the same frozen layout, ``east_beat_data[45]`` (the east half's data bit 45, 2.3 mm along
the central band) reads 0.114613 pF with the kit's rules and 0.126074 pF with the updated ones
(x 1.1000). In the sign-off runs' own extraction (``parasitics/slow_1p08V_125C.spef``) the same
net reads 0.100859 pF in ``full2`` and 0.114246 pF in ``release1``. That net was routed
again at one end, where its load buffer changed size. ``slot1_beat_index[0]``, routed alike in
both databases, reads 0.0156903 pF and 0.0174604 pF; what is left of the rise after 10% comes
from neighbours that the ECO routed again.

Replacement
-----------

.. code-block:: text

   eco: replace: banned instances sg13g2_buf_1 6465 sg13g2_mux4_1 2936 sg13g2_dlygate4sd3_1 1150
   eco: replace: 2936 mux4 rebuilt as AND-OR on 884 one-hot select decoders
   eco: replace: 6465 sg13g2_buf_1 resized to sg13g2_buf_2
   eco: replace: 823 delay cells taken out, 327 on port nets resized to sg13g2_buf_2
   eco: replace: 19136 cells new, moved or resized, 3759 removed, 30342 nets to route again
   eco: replace: detailed route done, 0 router markers, antenna check 0
   eco: replace: done: setup_wns_slow 0.9187 setup_tns_slow 0.0 hold_wns_fast -0.1107 hold_tns_fast -9.0967 ... electrical 364

The replacement alone left the standard-cell area where it was (1,338,341 um2 against
1,338,490 um2). Legalizing moved the new cells by 0.4 um on average and 16.2 um at most. Setup gained
0.32 ns, because the worst setup path (a lane's vote register into a survivor buffer's dropped
counter) runs through six drive-1 fanout buffers, which are now ``sg13g2_buf_2``. No delay cell
sat on it, as the excerpt in ``runs/worst_paths.rst`` shows.
Hold missed by 0.11 ns on the paths that had lost their delay cells, mostly scan paths into
``SCD``. Of the 364 load misses, 298 were fanout buffers on the select nets: each select net now
feeds four decoder inputs for every select pair that it is part of, instead of one mux4 pin,
and a net in several pairs reached 24 loads against the kit's limit of 8. The other 66 were
long-wire buffers (``wire*``, ``max_length*``) and select registers, which the raised
capacitance took over their slew limits. The first repair round buffered all of them and
repaired hold with ``sg13g2_buf_2`` and larger buffers.

Misses found and fixed
----------------------

``eco_dev1`` reached 29 passed checks with two misses. Sign-off's electrical check failed
``port_buffers``, because a delay cell had been the only buffer between ``map_cell[77]`` and its
flop, and taking it out left the port on the flop's pin. A delay cell on a port's net now
becomes a ``sg13g2_buf_2`` in place (327 cells). The project's clock check then read
``u_slot1.u_lane_second``'s SRAM clock 1.029 ns ahead of the mean flop arrival at the slow
corner, against the planned 0.8 to 1.0 ns: the raised capacitance slows the deep flop tree more
than the SRAM's short branch. Trying the three buffer sizes moved the arrival by 20 ps at
most, so the repair round now feeds that SRAM's clock buffer from the next point of the tree's
delay chain:

.. code-block:: text

   eco: round1: SRAM clocks 0.903 to 1.033 ns ahead (slow), 1 outside 0.8 to 1.0 ns
   eco: round1: u_slot1.u_lane_second.u_sram.u_macro clock 1.033 ns ahead, clock_sram_u_slot1_u_lane_second now fed from delaynet_154_core_clk for 0.884 ns

One round of ``eco_dev2`` was lost on the way: its script was edited while the session ran it,
OpenROAD read the changed end of the file, failed after its last step, and make deleted the
round's database. The round was run again unchanged.

Results
-------

The first repair round fixed all 364 load misses and the hold misses, and moved the early SRAM
clock. The second round found nothing to do:

.. code-block:: text

   eco: round1: routed and extracted, setup 0.919 ns (slow), hold -0.130 ns (fast), 364 slew, load and fanout misses
   eco: round1: repair done, setup 0.919 ns (slow), hold 0.030 ns (fast) before routing
   eco: round1: 1640 cells new, moved or resized, 2667 nets to route again
   eco: round1: detailed route done, 0 router markers, antenna check 0
   eco: eco: routed and extracted, setup 0.918 ns (slow), hold 0.022 ns (fast), 0 slew, load and fanout misses
   eco: eco: SRAM clocks 0.874 to 0.925 ns ahead (slow), 0 outside 0.8 to 1.0 ns
   eco: eco: nothing to repair

``signoff run signoff/gandak_trg_eco.toml --record`` on the release clone:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 229 s
           note: clock_tree: frozen.except allows 1 changes
   SIGNOFF PASS gandak_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and then with ``--release``, which compares the figures with that record and leaves out the
extra DRC rules, as above 10,000 cells:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS gandak_trg_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``release1``)
     - ECO (``release1``)
   * - Banned instances: mux4, dlygate4sd3, buf_1
     - 2,936, 1,150, 6,465
     - 0, 0, 0
   * - Cells added, removed, resized, moved (sign-off's ``frozen``)
     -
     - 13,984, 3,759, 6,792, 3,437
   * - Nets routed again (sign-off's ``frozen``)
     -
     - 35,447
   * - Standard-cell area
     - 1,338,492 um2
     - 1,353,230 um2 (+1.10%)
   * - Setup slack, slow / typical / fast
     - +0.600 / +3.171 / +3.566 ns
     - +0.922 / +3.437 / +3.627 ns
   * - Hold slack, slow / typical / fast
     - +0.119 / +0.076 / +0.024 ns
     - +0.081 / +0.043 / +0.006 ns
   * - Electrical misses
     - 0
     - 0
   * - Crossing skew between the clocks (``scripts/clock_skew.tcl``)
     - 0.194 ns
     - 0.271 ns
   * - SRAM clock lead, slow corner
     - 0.86 to 1.00 ns
     - 0.87 to 0.92 ns
   * - Power, workload, typical corner
     - 46.1 mW
     - 46.2 mW
   * - Static IR drop
     - 0.09% (1.03 mV)
     - 0.09% (1.07 mV)
   * - Wire length
     - 4.62 m
     - 4.92 m

The worst hold path after the ECO runs from ``u_hit_capture.west_beat_data[61]_reg`` to
``u_slot1.g_row[3].hits[61]_reg`` at the fast corner, with 6 ps to spare. The repair rounds
read it at 22 ps. This record first put that down to the rounds scaling resistance with
capacitance where sign-off scales capacitance alone. ``runs/corner_scaling.rst`` shows the
cause: the rounds' fast corner files carry 0.786 of the nominal capacitance, not 0.88, and with
sign-off's fast file loaded in their place the rounds' own session reads 6 ps. The crossing skew rose from 0.194 to 0.271 ns because the raised
capacitance slows the core tree's longer wires more than the AXI chain. Both stay within their
limits, but they are the margins that the update used up.

The project's own checks passed on the ECO database in the same ``make signoff``:

.. code-block:: text

   PASS utilization: 57.20% cells and macros over the core, limit 62%
   PASS clock_skew: crossing skew at most 0.271 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics
   PASS eco_area: no banned instance after the ECO, cells +1.10% (allowed 5.0%), macros and pins unchanged
   PASS scan_shift: 16 chains, 1036 shift cycles on build/gandak_trg_eco/final/final.odb
   FOUR-STATE PASS
   PASS flop_resets: all 13337 flops have RESET_B tied high
   fault eco_area_frozen: the frozen database taken as the ECO's, with every banned cell left
     FAIL eco_area: banned cells left after the ECO: 2936 sg13g2_mux4_1, 1150 sg13g2_dlygate4sd3_1, 6465 sg13g2_buf_1

``gandak_trg_eco.png`` is the ECO's layout. The ECO has not been through the kit's extra DRC
tables (``extra_drc.rst`` covers the frozen layout only).

