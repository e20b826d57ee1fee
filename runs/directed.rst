Directed testbench: reads across a core reset and trk_ready within a frame
==========================================================================

The main testbench checks the outcome of AXI writes split across a core reset, but no test of
its own covered reads, and the interface's single-cycle drops of ``trk_ready`` within a frame
were stated without a test. ``tests/directed/directed_tb.sv`` is a short directed testbench for
both, built from the interface document (sections "Framing", "Resets and outcomes" and "Core
reset"). ``scripts/directed.sh`` runs it in Icarus with the kit's cell and SRAM models, and
``make directed`` runs it on release 1.0's RTL and on the faster grade's. CI runs both
(steps ``directed`` and ``grade_directed``). Release 1.3's RTL is not run, since its ``ID``
differs from the value the testbench expects.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - ``reset_read_*`` (8)
     - reads of ``ID``, ``CONTROL`` and both halves of a road, offered from 26 ``core_clk``
       cycles before to 6 after the edge at which the core enters reset and from 26 to 34
       after it, with the core entering reset on an ``axi_clk`` edge and between two,
       reset held for its 32-cycle minimum
     - one answer to every read taken, within 200 cycles; SLVERR with data 0 for a read that
       the core could not carry out, OKAY with the value before the reset only for one
       answered before the reset, OKAY with the reset value after it; readies low as stated,
       ``trk_ready`` and ``map_ready`` low in reset; registers and road words unchanged
   * - ``beat31_pause0`` to ``7``
     - beats 0 to 30 at full rate, then a pause of 0 to 7 cycles before beat 31
     - ``trk_ready`` 1, 0, 1 ... while beat 31 is awaited, all 32 beats taken
   * - ``run_clear_*`` (6)
     - ``RUN`` cleared with no frame, and with beat 0 offered 2 cycles before to 2 after the
       clearing edge
     - full rate for a frame begun at or before the edge, one low cycle after beat 0 for one
       begun at the next edge, no beat taken after that

The clearing edge is found by looking at the register file's ``RUN`` bit from the testbench.

Results
-------

``make directed`` at 8d0dfab, the commit that added it: 23 passed, 0 failed on each RTL, in
about 30 s each, and the same in CI on 8d0dfab, 3930431 and 0e0592d. The ``run_clear`` cases
repeat the simulation that placed the interface's drop after a frame's first beat at the edge
after the one at which ``RUN`` is cleared, not at that edge. Some lines of release 1.0's run:

.. code-block:: text

   PASS reset_read_id_entry_on_axi_edge: 42 reads offered at entry-26 to entry+6 and entry+26 to entry+34: OOOOOOOOOOOOOOOSSSSSSSSSSSSAAAAAAAAAAAAAAA (last OKAY taken at entry-12, first SLVERR at entry-10), readies fell at entry+0 and rose at release+5
   PASS reset_read_road_low_entry_between_axi_edges: 42 reads offered at entry-26 to entry+6 and entry+26 to entry+34: OOOOOOOOOOOOSSSSSSSSSSSSSSAAAAAAAAAAAAAAAA (last OKAY taken at entry-15, first SLVERR at entry-13), readies fell at entry-1 and rose at release+4
   PASS beat31_pause3: trk_ready 1,0,1,0,1 while beat 31 was awaited, 32 beats taken
   PASS run_clear_frame_at_clear+0: beat 0 at clear+0, beat 31 at clear+31, trk_ready after beat 0 1,1,1,1
   PASS run_clear_frame_at_clear+1: beat 0 at clear+1, beat 31 at clear+33, trk_ready after beat 0 0,1,1,1
   23 passed, 0 failed

In the pattern, ``O`` is a read answered OKAY with the value before the reset, ``S`` one
answered SLVERR and ``A`` one taken after the reset and answered OKAY with the reset value.

Faults
------

Each fault was put into a copy of release 1.0's RTL outside the repository (``RTL_ROOT``), and
the testbench failed on each:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``gt_axi_frontend``: an access the core cannot answer gets OKAY in place of SLVERR
     - 15 passed, 8 failed (every ``reset_read`` case)
   * - ``gt_hit_capture``: ``beat_31_in_flight`` tied to 0
     - 11 passed, 12 failed (every pause case, four ``run_clear`` cases)
   * - ``gt_event_sequencer``: ``capture_allowed`` from ``RUN`` one cycle late
     - 20 passed, 3 failed

.. code-block:: text

   FAIL reset_read_id_entry_on_axi_edge: 12 errors; ... OOOOOOOOOOOOOOOOOOOOOOO????AAAAAAAAAAAAAAA (last OKAY taken at entry+0, first SLVERR at none) ...
   FAIL beat31_pause3: 3 errors; trk_ready 1,1,1,1 while beat 31 was awaited, 32 beats taken
   FAIL run_clear_frame_at_clear+2: 1 errors; 32 beats taken, trk_ready from the clearing edge 1,1,0,1,1,1,1,1

Not checked
-----------

Where a read taken ten or more cycles before the core enters reset turns from OKAY to SLVERR
depends on the depth of the command path, which the interface does not give. The testbench
accepts either answer there and checks only the reads whose outcome the interface states.
The readies rise four or five ``core_clk`` edges after ``core_rst_n`` rises, and the
testbench accepts either reading of "one ``core_clk`` cycle after the core has left reset".
Writes across a core reset stay with the main testbench's ``reset_write`` run.
