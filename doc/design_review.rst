Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: normal events, limits and errors, resets
and mode changes, and the budgets. A second pass over the plan and the
requirements added cases S1 to S5, and the review of the faster grade's plan
(four match units on the updated kit) added R11 to R15, the review of its power recovery
added R16 to R19, and the review of the hot-tile mask (release 1.3) added R20 to R23. Each row gives the case that failed, the
fix now in the specification, and the testbench run (``+test=NAME``) or flow
run that covers it.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The merge of event N shared the survivor buffers with the sweep of N+1, so a survivor of N+1 in tower 15 was merged as one of N.
     - high
     - The sweep of N+1 starts only after the merge of N has emptied the buffers. Event time (512 R + 9) + max(34, S + 28) cycles for R passes per road and S kept survivors.
     - ``full_buffers``
   * - R2
     - A map arriving after its event's tower 0 was decided gave a stale or empty map and shifted every later pairing.
     - high
     - The merge of N waits for map N in the two-entry map buffer, and the map leaves with the word. The wait reaches ``trk_ready``.
     - ``maps``
   * - R3
     - A frame without ``trk_last`` became two events, so every later event was judged with the next event's map.
     - medium
     - After 32 beats without ``trk_last`` the beats are discarded through the next ``trk_last``: one error, one map, one word.
     - ``framing``
   * - R4
     - A core reset in mid-capture left the rest of the frame to be taken as a short event, shifting the map pairing.
     - high
     - The neighbours share ``core_rst_n``, so every stream restarts on a frame boundary. A broken frame falls under R3 and S4.
     - ``core_reset``
   * - R5
     - A stop dropped ``trk_ready`` at once, so the open event never ended and every table access was refused.
     - high
     - A stop takes effect at the next frame boundary, events in flight give their words, and ``STATUS.IDLE`` then reads 1.
     - ``stop``
   * - R6
     - A reset asserted asynchronously on paths timed as synchronous lost an accepted access or tore a table write.
     - medium
     - Every accepted access is answered, SLVERR where the core was reset first. Synchronous resets, and a write commit point that no reset can undo. A write with a beat held when the core enters reset, not yet passed to the core, is answered SLVERR in the front end and never reaches the core.
     - ``reset_write`` (with its eight writes split across a core reset, at every seed), ``reset_read``
   * - R7
     - The core tree (about 3 ns) and the AXI tree (about 0.6 ns) differed by 2.4 ns at the crossing registers, costing hold delay cells and setup.
     - medium
     - The ``axi_clk`` tree is built to the core tree's insertion delay at the crossing registers with clock buffers.
     - clock tree stage, clock skew script against 0.3 ns
   * - R8
     - With the SRAM clock only 0.3 to 0.5 ns early, the data and address inputs missed hold by up to 0.35 ns.
     - medium
     - The SRAM clock is taken 0.8 to 1.0 ns early at the slow corner.
     - timing at the SRAM pins after the tree, slow and fast
   * - R9
     - Replacing about 2,460 mux4 cells with three mux2 each, plus hold and buffer fixes, grew cell area by 5.2%.
     - medium
     - The ECO rebuilds each mux4 as two a22oi and a nand2 on a one-hot select, decoded once for each pair of select nets at the mux4 pins (884 decoders for 2,936 mux4), which the plan had put once per plane and lane. Cell area grew by 1.15% in all.
     - ``scripts/eco_area.tcl`` on the frozen and the ECO database, ``signoff/gandak_trg_eco.toml``
   * - R10
     - Three match units need two cycles a road, which missed the first event-time limit.
     - low
     - The locked limit is 512 ceil(4 / ``MATCH_UNITS``) + 88 cycles.
     - ``workload`` (``event_cycles``, ``match_units``)
   * - S1
     - One clean track in one tower gives about five x and five y survivors, overflowing an eight-entry buffer, so a vetoed particle was forced to accept.
     - high
     - A buffer entry holds the road address, view and hit code (13 bits), 28 per tower, and the merge rereads the road from the idle SRAM.
     - ``full_buffers``, ``buffers``
   * - S2
     - A y survivor's calorimeter row was clamped to a reach given in columns, so a vertical road at group 14 landed a row over the next tower and a good gamma ray was rejected.
     - high
     - For y survivors both ends of the calorimeter reach are converted from columns to rows (``>>> 1``) before the clamp.
     - ``edges``
   * - S3
     - A synchronizer that asserted asynchronously could reach some SRAM address flops before a clock edge and the write enable after it, writing a good road over another.
     - high
     - Both synchronizers assert and release synchronously. The SRAM input flops and the table command pipeline have no reset and are fed from reset logic.
     - ``reset_write`` (including writes split across a core reset), ``reset_read``, and ``scripts/check_flop_resets.py`` on every netlist (no flop has an asynchronous reset)
   * - S4
     - One missing ``trk_last`` took two frames as one event, so every later word was judged against the previous event's map until a reset.
     - high
     - The event with the first framing error and every later one up to the next core reset get the all-accept word, shown by ``STATUS.FRAME_LOST``.
     - ``framing``
   * - S5
     - The event time grows by one cycle per kept survivor, so busy events with 8 or all 16 towers at 28 survivors take 1,293 and 1,509 cycles, over the stated 1,112, and a sustained run of them holds ``trk_ready`` at 0 for all but 32 cycles of each event (up to 1,477 cycles at a stretch).
     - medium
     - No RTL change, since the merge must empty the buffers before the next sweep (R1). The stated event time covers the sustained physics-like workload, and the specification gives the event time against the survivor count, the busy-event figures and the ``trk_ready`` stretches that the tracker concentrator must absorb.
     - ``busy`` (``busy8_event_cycles``, ``busy16_event_cycles`` and their ``trk_ready`` figures), ``workload`` (``event_cycles``)
   * - R11
     - The grade reused release 1.0's synthesis, whose mux4 cover and map instantiate ``sg13g2_mux4_1`` directly past dont_use, and the locked limits hold no banned cell.
     - high
     - The grade's synthesis has no mux4 cover or map, and ``scripts/banned_cells.py`` finds none of the five banned cells in its synthesized and final netlists and its final database.
     - ``make own-checks-mu4``, which also runs the check on release 1.0's frozen netlist and must see it fail (2,936 mux4 and 1,676 buf_1)
   * - R12
     - Four units with AND-OR selects come to about 40,300 cells, over the cell count check's 38,400 (32,000 and 20%).
     - medium
     - The lane decodes each plane's group field once for its four units and the buffers' read index once for both buffers. The grade's first synthesis on the updated kit sets its planned size, with the count per unit and the kit update as the reason. Nothing is padded or cut.
     - grade synthesis (``make mu4-synth``) and ``scripts/unit_cells.tcl``, in the specification's faster-grade section
   * - R13
     - Shared RTL rewritten for one-hot selects moves release 1.0's frozen netlist, so the ECO no longer finds its 2,936 mux4 and the record comparison fails. A floorplan derived from cell area grows the die past the goal and moves the pins.
     - high
     - The top takes ``MATCH_UNITS`` from a project define whose default is 3, and the grade's lane, match unit and buffer are files of its own (``rtl/mu4/``). The grade's floorplan takes release 1.0's core as fixed numbers.
     - release 1.0's synthesized netlist rebuilt at the grade's commit against ``release1``'s MD5, and ``make pins-check`` on the grade's database
   * - R14
     - The flow's own extraction and clock check stayed on the kit's original rules with 11% corner scaling, so the ECO's rounds saw wires 10% light (66 slew misses, an SRAM clock lead of 1.033 ns and a fast hold of 6 ps read as 22 ps).
     - high
     - Every grade stage takes the updated Liberty and rules, the route stage, the repair rounds and the clock check scale the capacitance by 12% at the corners as sign-off does, each corner's factor applied to the extraction itself (``adjust_rc`` scales from the last extraction, so the flow's fast file had held 0.786 of nominal), and hold is repaired to 30 ps with ``buf_2`` and larger, no delay cell.
     - the grade's repair-round figures beside sign-off's, equal to a tenth of a ps in ``release11c`` (``runs/faster_grade.rst``, ``runs/corner_scaling.rst``), and ``scripts/spef_corners.py`` on every set of the grade's corner files in ``make own-checks-mu4``, which must fail on the slow file given for all three corners
   * - R15
     - With one road a cycle, eight full towers take 781 cycles and sixteen take 997, and the workload's 600 holds only up to about 51 survivors per event.
     - medium
     - The specification and the integration notes give the busy-event times and the ``trk_ready`` stretches for the concentrator.
     - ``busy`` on the grade (``busy8_event_cycles``, ``busy16_event_cycles`` and their ``trk_ready`` figures)
   * - R16
     - Gate enables taken from a summary of each group's loads leave out clears and control writes. A control write that clears the run bit, a counter clear with no event in flight, or a tower's drop count whose clear never opens its gate then never takes effect.
     - high
     - Each gate's enable is the group's whole load condition in release 1.1's RTL, reset and clears included, so in any cycle with the gate closed the register's release 1.1 next value is its present one.
     - ``make gating-equiv`` (release 1.1's and release 1.2's grade RTL, each gate modelled as a load enable, every register proven to load the same value in the same cycles, and a copy without the parity count's clear in its enable seen to fail), and the locked bench on the grade (``axi_registers``, ``core_reset``, ``buffers``, ``workload``)
   * - R17
     - A registered enable delays its group by a cycle. A table write reaching a lane at edge E loads its write data at E+2 while the early SRAM clock writes at E+1, and each delayed merge stage adds a cycle to the event.
     - medium
     - Enables come from flops of the group's own stage, combined in the same cycle as release 1.1's hold mux, and no group moves by a cycle.
     - ``make gating-equiv``, and the workload's event time of 570 cycles on the grade
   * - R18
     - Release 1.2 changes the grade's files in place, so the tip no longer builds release 1.1's grade.
     - medium
     - Release 1.1's grade is rebuilt from its release commit, which the README names with the command, and its figures stay those of its release run. Release 1.0's netlists still rebuild byte-identical in the tip.
     - ``make signoff`` of release 1.2 (run ``release12``, ``runs/release_1.2.rst``), whose release 1.0 netlists and DEFs matched ``release1``'s MD5s
   * - R19
     - Planning the grade's size again from release 1.2's first synthesis would make the cell count check pass by construction.
     - low
     - The planned size stays at release 1.1's 49,352, and the final database's count is reported with its clock tree and hold buffers on lines of their own.
     - ``scripts/cell_count.py`` on release 1.2's synthesis in ``make own-checks-mu4``, and ``scripts/final_cells.py`` on its final netlist
   * - R20
     - Software writes 0x0000_0020 to 0x0030 with ``WSTRB`` 0xF. The table engine decodes offsets 0 to 2 and 4 to 10 only, answers DECERR, and the hot tile keeps vetoing. A register command carries only ``WSTRB[0]``, so a write to byte 1 alone cannot be honoured.
     - high
     - The patch includes the table engine, whose decode takes offsets 12 to 14, and a register command carries ``WSTRB[3:1]`` in command data bits 33 to 35, which every chain stage holds for table data.
     - the patched bench's full and single-byte writes and reads of each mask register (``axi_registers``), and sign-off's ``equiv`` and ``rtl`` on release 1.3's final netlist
   * - R21
     - Software clears ``RUN``, polls ``IDLE``, writes the mask and sets ``RUN``. While stopped, the next map moved to the head entry, so with a mask applied as maps enter, that event is still vetoed by the hot tile.
     - medium
     - The mask acts at the decision's tile input (``head_tile & ~mask``), and both map entries are unchanged.
     - the patched bench's item that lets maps arrive while stopped, writes the mask while idle and checks the next event against the model (``stop``)
   * - R22
     - One ``slgcp_1`` per 32-bit word drives 32 clock pins, beyond the kit's fanout of 8, and hung straight from a tap its flops clock early, so hold repair must add delay on hub paths with no start cell movable. A byte write would also need a hold mux on every mask flop.
     - medium
     - One gate per byte (12 gates of 8 flops), enabled by that byte's write and the core reset, on two ``buf_4`` leaves of their own fed from the nearest hub branch net, each gate with ``buf_4`` stages set from the timer's arrivals as release 1.2's clock stage sets them. ``[frozen]`` ``except`` names the new leaves, gates, stages and flops.
     - sign-off's fanout, slew, clock and ``frozen`` checks on release 1.3 (run ``mask3``: mask flops at 3.81 to 3.84 ns against the hub's mean of 3.82 ns at the slow corner), and the patched bench's byte writes (``axi_registers``, ``reset_write``)
   * - R23
     - The repair rounds stop at the target of +0.030 ns, and sign-off, which times each corner in a session of its own, read +0.0277 ns in run ``power7``. Release 1.2's rounds left +0.022 ns at the slow corner.
     - medium
     - Release 1.3's rounds repair hold to 40 ps at the slow, typical and fast corners, in the functional mode and in scan shift, with 100 ps more hold uncertainty between the two clocks.
     - sign-off's hold at every corner on release 1.3 (run ``mask3``: +0.041 / +0.044 / +0.040 ns in both modes) and the hand-off's crossing hold at the fast corner (0.164 and 0.171 ns)
