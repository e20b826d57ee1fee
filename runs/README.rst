Runs
====

Each row is one run of the flow on the full design, at the slow corner for setup and the fast
corner for hold, with ideal clocks until the tree is built. Setup and hold are sign-off's
functional view (scan_en held low). Overflow is the global placer's final overflow, and area is
the standard-cell area without the SRAMs. The records next to this table give the cause and the
fix of every run that changed something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - place_first
     - placed
     - -1.200
     - -53.82
     - -0.235
     - 0.099
     - n/a
     - 1.247
     - `<place_first.rst>`_
   * - place_repair
     - placed
     - +0.026
     - 0.00
     - -0.234
     - 0.099
     - n/a
     - 1.247
     - `<place_first.rst>`_
   * - place_density45
     - placed
     - +0.126
     - 0.00
     - -0.222
     - 0.099
     - n/a
     - 1.243
     - `<place_density.rst>`_
   * - place_mux4
     - placed
     - -0.013
     - -0.01
     - -0.227
     - 0.099
     - n/a
     - 1.187
     - `<synth_mux4.rst>`_

   * - cts_trunk
     - clock tree
     - -1.859
     - -5.87
     - +0.030
     - n/a
     - n/a
     - 1.279
     - `<first_full_pass.rst>`_
   * - route_first
     - routed, extracted
     - -0.306
     - -1.43
     - -0.206
     - 0 (global route)
     - 0
     - 1.286
     - `<first_full_pass.rst>`_
   * - route_second
     - routed, extracted
     - +0.616
     - 0.00
     - -0.035
     - 0 (global route)
     - n/a
     - 1.328
     - `<second_full_pass.rst>`_
   * - eco_round1
     - repaired, extracted
     - +0.597
     - 0.00
     - +0.024
     - n/a
     - n/a
     - 1.336
     - `<second_full_pass.rst>`_
   * - full2
     - sign-off
     - +0.600
     - 0.00
     - +0.024
     - n/a
     - 0 (main rules)
     - 1.338
     - `<second_full_pass.rst>`_
   * - eco_replace
     - ECO replaced, extracted
     - +0.919
     - 0.00
     - -0.111
     - n/a
     - 0 (router)
     - 1.338
     - `<late_kit_update.rst>`_
   * - eco_dev1
     - ECO sign-off
     - +0.880
     - 0.00
     - +0.017
     - n/a
     - 0 (main rules)
     - 1.354
     - `<late_kit_update.rst>`_
   * - eco_dev2
     - ECO sign-off
     - +0.922
     - 0.00
     - +0.006
     - n/a
     - 0 (main rules)
     - 1.353
     - `<late_kit_update.rst>`_
   * - busy
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `<busy_events.rst>`_
   * - drc_extra
     - extra DRC, frozen
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.338
     - `<extra_drc.rst>`_
   * - release1
     - sign-off, frozen
     - +0.600
     - 0.00
     - +0.024
     - n/a
     - 0 (main rules)
     - 1.338
     - `<release_1.0.rst>`_
   * - release1
     - sign-off, ECO
     - +0.922
     - 0.00
     - +0.006
     - n/a
     - 0 (main rules)
     - 1.353
     - `<release_1.0.rst>`_
   * - grade1
     - placed, grade
     - +0.147
     - 0.00
     - -0.208
     - n/a
     - n/a
     - 1.209
     - `<faster_grade.rst>`_
   * - grade1
     - routed, grade
     - -0.263
     - -0.26
     - -0.059
     - n/a
     - 0 (router)
     - 1.379
     - `<faster_grade.rst>`_
   * - grade1
     - sign-off, grade (a copy)
     - +0.012
     - 0.00
     - +0.003
     - n/a
     - 0 (main rules)
     - 1.387
     - `<faster_grade.rst>`_
   * - grade2
     - routed, grade
     - -0.121
     - -0.20
     - -0.051
     - n/a
     - 0 (router)
     - 1.377
     - `<faster_grade.rst>`_
   * - release11
     - sign-off, frozen
     - +0.600
     - 0.00
     - +0.024
     - n/a
     - 0 (main rules)
     - 1.338
     - `<release_1.1.rst>`_
   * - release11
     - sign-off, ECO
     - +0.922
     - 0.00
     - +0.006
     - n/a
     - 0 (main rules)
     - 1.353
     - `<release_1.1.rst>`_
   * - release11
     - sign-off, grade
     - +0.092
     - 0.00
     - +0.019
     - n/a
     - 0 (main rules)
     - 1.384
     - `<release_1.1.rst>`_
   * - release11c
     - sign-off, frozen
     - +0.600
     - 0.00
     - +0.024
     - n/a
     - 0 (main rules)
     - 1.338
     - `<release_1.1.rst>`_
   * - release11c
     - sign-off, ECO
     - +0.922
     - 0.00
     - +0.006
     - n/a
     - 0 (main rules)
     - 1.353
     - `<release_1.1.rst>`_
   * - release11c
     - sign-off, grade
     - +0.091
     - 0.00
     - +0.030
     - n/a
     - 0 (main rules)
     - 1.383
     - `<release_1.1.rst>`_
   * - drc_extra_eco
     - extra DRC, ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.353
     - `<extra_drc.rst>`_
   * - drc_extra_grade1
     - extra DRC, grade1
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.387
     - `<extra_drc.rst>`_
   * - drc_extra_grade
     - extra DRC, grade (release11c)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.383
     - `<extra_drc.rst>`_
   * - power1
     - clock stage, grade 1.2 with gated crossing registers
     - +0.061
     - 0.00
     - -0.004
     - n/a
     - n/a
     - 1.303
     - `<power_recovery.rst>`_
   * - power2
     - clock stage, ``buf_2`` leaves (first RTL)
     - +0.115
     - 0.00
     - +0.014
     - n/a
     - n/a
     - n/a
     - `<power_recovery.rst>`_
   * - power3
     - tree builder only, delay buffer options (first RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `<power_recovery.rst>`_
   * - power4
     - clock stage, ``-no_insertion_delay`` (first RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `<power_recovery.rst>`_
   * - power5
     - global route, stopped
     - -0.654
     - n/a
     - -0.154
     - 0.099
     - n/a
     - 1.303
     - `<power_recovery.rst>`_
   * - power5b
     - clock stage, delay buffers taken to ``buf_4``, stopped
     - n/a
     - n/a
     - n/a
     - 0.099
     - n/a
     - n/a
     - `<power_recovery.rst>`_
   * - power6
     - sign-off, grade 1.2
     - +0.511
     - 0.00
     - +0.030
     - 0.099
     - 0 (main rules)
     - 1.400
     - `<power_recovery.rst>`_
   * - power7
     - sign-off, grade 1.2, slew bound and crossing hold margin
     - +0.557
     - 0.00
     - +0.028
     - 0.099
     - 0 (main rules)
     - 1.408
     - `<power_recovery.rst>`_
   * - power8
     - sign-off, grade 1.2, hold repaired to 40 ps
     - +0.561
     - 0.00
     - +0.034
     - 0.099
     - 0 (main rules)
     - 1.408
     - `<power_recovery.rst>`_
   * - release12
     - sign-off, frozen
     - +0.600
     - 0.00
     - +0.024
     - n/a
     - 0 (main rules)
     - 1.338
     - `<release_1.2.rst>`_
   * - release12
     - sign-off, ECO
     - +0.922
     - 0.00
     - +0.006
     - n/a
     - 0 (main rules)
     - 1.353
     - `<release_1.2.rst>`_
   * - release12
     - sign-off, grade 1.2
     - +0.561
     - 0.00
     - +0.034
     - n/a
     - 0 (main rules)
     - 1.408
     - `<release_1.2.rst>`_
   * - mask1
     - release 1.3 patch, routed; gates on one hub leaf (fanout 16), stopped in round 1
     - -0.610
     - -1.82
     - -0.074
     - n/a
     - 0 (router)
     - 1.420
     - `<mask_eco.rst>`_
   * - mask2
     - sign-off, release 1.3, gates four to a hub leaf
     - +0.544
     - 0.00
     - +0.040
     - n/a
     - 0 (main rules)
     - 1.426
     - `<mask_eco.rst>`_
   * - mask3
     - sign-off, release 1.3, gates on two leaf buffers of their own
     - +0.570
     - 0.00
     - +0.040
     - n/a
     - 0 (main rules)
     - 1.424
     - `<mask_eco.rst>`_
   * - mask3r
     - release 1.3 rebuilt in a clean clone, final netlist and DEF byte-identical to mask3's
     - +0.570
     - 0.00
     - +0.040
     - n/a
     - n/a
     - 1.424
     - `<mask_eco.rst>`_
   * - mask4
     - release 1.3 patch, routed; leaf buffers on the hub tap's root, stopped in round 1
     - -0.814
     - -3.44
     - -0.005
     - n/a
     - 0 (router)
     - 1.420
     - `<mask_eco.rst>`_
   * - drc_extra_grade12
     - extra DRC, grade 1.2 (power8, the layout of release12)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.408
     - `<extra_drc.rst>`_
   * - axifix1
     - sign-off, grade with the mended front end (b655c87); own clock check failed, SRAM clock 1.003 ns ahead
     - +0.594
     - 0.00
     - +0.036
     - n/a
     - 0 (main rules)
     - 1.414
     - `<split_write_mend.rst>`_
   * - axifix1
     - sign-off, frozen (b655c87); ``--record`` failed ``port_buffers`` on ``trk_ready``, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `<split_write_mend.rst>`_
   * - axifix2
     - sign-off, frozen (d3c830c); own clock check failed, crossing skew 0.315 ns, SRAM clocks 0.763 to 1.024 ns
     - +0.653
     - 0.00
     - +0.030
     - n/a
     - 0 (main rules)
     - 1.335
     - `<split_write_mend.rst>`_
   * - axifix2
     - sign-off, frozen (8bf7755)
     - +0.653
     - 0.00
     - +0.030
     - n/a
     - 0 (main rules)
     - 1.335
     - `<split_write_mend.rst>`_
   * - axifix2
     - sign-off, ECO (8bf7755)
     - +0.839
     - 0.00
     - +0.014
     - n/a
     - 0 (main rules)
     - 1.350
     - `<split_write_mend.rst>`_
   * - axifix2
     - sign-off, grade 1.2 (27c0f2e)
     - +0.595
     - 0.00
     - +0.036
     - n/a
     - 0 (main rules)
     - 1.414
     - `<split_write_mend.rst>`_
   * - axifix2
     - sign-off, release 1.3 (27c0f2e)
     - +0.559
     - 0.00
     - +0.037
     - n/a
     - 0 (main rules)
     - 1.428
     - `<split_write_mend.rst>`_
   * - clean1
     - sign-off, frozen (b52814f, one ``make signoff`` from an empty build folder)
     - +0.653
     - 0.00
     - +0.030
     - n/a
     - 0 (main rules)
     - 1.335
     - `<clean1.rst>`_
   * - clean1
     - sign-off, ECO (b52814f, its chain run a second time after the kernel stopped it)
     - +0.839
     - 0.00
     - +0.014
     - n/a
     - 0 (main rules)
     - 1.350
     - `<clean1.rst>`_
   * - clean1
     - sign-off, grade 1.2 (b52814f)
     - +0.595
     - 0.00
     - +0.036
     - n/a
     - 0 (main rules)
     - 1.414
     - `<clean1.rst>`_
   * - clean1
     - sign-off, release 1.3 (b52814f)
     - +0.559
     - 0.00
     - +0.037
     - n/a
     - 0 (main rules)
     - 1.428
     - `<clean1.rst>`_
   * - drc_extra_axifix2
     - extra DRC, frozen (axifix2, equal to clean1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.335
     - `<extra_drc.rst>`_
   * - drc_extra_mask
     - extra DRC, release 1.3 (axifix2, equal to clean1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra and main rules)
     - 1.428
     - `<extra_drc.rst>`_

``power1`` to ``power4`` started from a first placement of release 1.2's grade whose log was
not kept, so their overflow is not given, and their slacks are the clock stage's own figures on
placement parasitics. ``power5`` to ``power8`` share the placement of commit 55490a4.
The hold figures before the tree all sit at SRAM inputs, which the early SRAM clock of the
tree is meant to cover. The ECO rows are judged at the updated kit views, with the ECO's own sign-off
configuration. ``gandak_trg_placed.png`` shows the placed design of ``place_mux4`` (written by ``make image``
with scripts/layout_image.py) and ``gandak_trg_final.png`` the signed-off layout of ``full2``
(written by the finish stage with flow/gandak_trg/layout_image.py). ``gandak_trg_eco.png`` shows the ECO's
layout of ``release1``, and ``gandak_trg_mu4.png`` the faster grade's signed-off layout of
``release11c`` (written by the finish stage). ``gandak_trg_mu4_power8.png`` shows release 1.2's grade
from ``power8``; ``release12``'s finish stage wrote the same file. ``gandak_trg_mask.png`` and ``gandak_trg_mask_detail.png`` show
``mask3``'s layout with the cells that the ECO added in red (``make mask-image``). The ``axifix`` rows are
the rebuild with the mended AXI front end; ``gandak_trg_axifix2.png``, ``gandak_trg_eco_axifix2.png``,
``gandak_trg_mu4_axifix2.png`` and ``gandak_trg_mask_axifix2.png`` are its four layouts
(``gandak_trg_axifix1.png`` and ``gandak_trg_mu4_axifix1.png`` those of ``axifix1``), written by the
finish stage (``flow/gandak_trg/layout_image.py``), and ``signoff.csv`` holds the rows that its
``--record`` runs wrote for all four configurations (before it, those of ``release12`` and
``mask3``). The ``clean1`` rows are the same databases built again from an empty build folder,
and its ``--record`` runs wrote the same figures into ``signoff.csv``. Rows ``mask1`` and
``mask4`` give the patch stage's own figures, the others sign-off's.
