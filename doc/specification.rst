Gandak-TRG specification
========================

Gandak-TRG is the tracker veto filter of the telescope's trigger ASIC. It takes
one event as 32 tower-views from the tracker concentrator, checks every road of
its eight road tables against the hits, fits a line through each surviving
road, projects it to the veto-tile plane and the calorimeter top, and sends one
16-bit accept word per event to the event builder. It is one flat block in IHP
SG13G2, ``gandak_trg``, about 32,000 cells and eight 512 x 64 single-port
SRAMs in a 5:1 strip. What the ports and registers do is in the interface
document; this one explains how the block does it, where it sits and why the
numbers are what they are.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per event
   * - Hit capture
     - ``gt_hit_capture``
     - 32 beats into the bitmap rows, framing
   * - Event sequencer
     - ``gt_event_sequencer``
     - starts sweeps and merges, stop and idle
   * - Slot (four)
     - ``gt_slot``
     - bitmap rows of four towers, two lanes
   * - Lane (eight)
     - ``gt_lane``
     - 512 roads, match, survivor buffers, reread
   * - Match unit
     - ``gt_match_unit``
     - one road against one tower-view
   * - Survivor buffer
     - ``gt_survivor_buffer``
     - 28 compact survivors of one tower
   * - Map buffer
     - ``gt_map_buffer``
     - two events' maps
   * - Line fit
     - ``gt_line_fit``
     - sums, products, offsets, coordinates
   * - Decision
     - ``gt_decision``
     - tower sets against the maps, veto word
   * - Register file
     - ``gt_register_file``
     - ``ID``, ``CONTROL``, ``STATUS``, counters
   * - AXI front end
     - ``gt_axi_frontend``
     - AXI4-Lite on ``axi_clk``
   * - Table engine
     - ``gt_table_engine``
     - core side of every access, holding register
   * - Wrappers
     - ``gt_sram_512x64``, ``gt_clock_gate``, ``gt_reset_sync``
     - SRAM macro, clock gate, reset synchronizer

Event flow
----------

The bitmap and the survivor buffers hold one event each. Capture of event N+1
starts once every lane has ended the sweep of event N, and runs while event N
is merged. The sweep of N+1 starts when capture of N+1 has ended and the merge
of N has emptied the survivor buffers. The merge of N starts when the sweep of
N has ended and map N is in the map buffer. Fit and decision of N overlap the
sweep of N+1.

With ``R = ceil(4 / MATCH_UNITS)`` cycles per road and ``S`` survivors kept
in the event, the steady event time is

``T = (512 R + 9) + max(34, S + 28)``

cycles. The first term runs from the start of the sweep to the start of the
merge, which is the sequencer's count of ``512 R + 8`` cycles and one more to
start the merge. The second is the capture of the next event or the merge,
whichever is longer, both counted from the merge start. The capture takes one
cycle for ``trk_ready`` to rise, the 32 beats and one cycle to start the next
sweep. The merge takes one cycle per survivor, one end-of-tower beat
per tower (16), and 12 cycles for the start token's way to the far west lane
and back, the SRAM reread and the hand-overs between slots. From seven
survivors up the merge is the longer of the two, so every kept survivor adds
one cycle to the event. A dropped survivor adds nothing, because it is never
merged.

Hit capture
~~~~~~~~~~~

The capture register sits at the ``trk_`` pins in the hub. Each beat is sent
with its index towards the half whose slots hold its row (beats 0 to 15 west,
16 to 31 east), through one register per slot hop, and each slot writes it
into its own row when the index is one of its eight. Two identical broadcast
registers would be merged by synthesis anyway, and sending each beat one way
halves the toggling of each 2.3 mm bus. Every bitmap row has its own clock gate. The framing rules of the
interface document are applied here: a framing error ends the event at once,
marks it forced and sets the sticky frame-lost flag, and after a long frame
the unit discards beats with ``trk_ready`` at 1 until ``trk_last``.

Road match
~~~~~~~~~~

Lane ``k`` owns towers ``2k`` and ``2k+1`` and one SRAM. During a sweep the
lane's road counter addresses the SRAM. The SRAM output is registered at the
macro's pins (the read register), and in the next cycle every match unit
selects, for each plane, the bit of the road's group (a 16:1 select) and
votes. The vote and the hit code are registered, and the cycle after that the
survivors are written into the buffers. The select and vote therefore have one
whole cycle from the read register.

With four units a road is read every cycle and unit ``u`` checks tower-view
``u`` against it, where the tower-views of the lane's towers A and B are
numbered 0 to 3 as A.x, A.y, B.x and B.y. With two or three units a road
takes two passes of one cycle each. The SRAM is read in the first pass only.
In the second the macro output holds the word and the read register loads the
same road again. Each unit checks one tower-view in each pass:

.. list-table::
   :header-rows: 1

   * - Units
     - Unit
     - First pass
     - Second pass
   * - 2
     - 0
     - A.x
     - B.x
   * - 2
     - 1
     - A.y
     - B.y
   * - 3
     - 0
     - A.x
     - B.y
   * - 3
     - 1
     - A.y
     - A.y, vote not used
   * - 3
     - 2
     - B.x
     - B.x, vote not used

With three units only unit 0 has a view left for the second pass. No fifth or
sixth tower-view exists, so units 1 and 2 select the same view in both passes
and repeat the first pass's vote on the same road. The lane takes a view's vote
only in the pass that owns it (view ``v`` in pass ``v div U``, from unit
``v mod U``), so the repeated votes write nothing. Tower A's x and y survivors
are therefore written together after the first pass. Tower B's are written
after the second pass with two units, and with three its x survivor after the
first pass and its y survivor after the second, which keeps x before y within
a road. The road counter of the vote register and the parity count advance in
the first pass only, so a road that fails parity is counted once. The parity
check (a 64-input XOR) sits in the same cycle as the vote.

A survivor buffer keeps 28 entries of 13 bits: the road address, the view and
the hit code. Up to two survivors (x and y of one road) arrive per cycle, x
first. Entries have their own clock gates. Storing the road address instead of
the whole road lets the same flip-flops keep 28 survivors instead of 8, so a
single clean track, which matches about ten roads across its two views, does
not overflow its tower.

Ordered merge
~~~~~~~~~~~~~

The merge rereads each kept survivor's road from the lane's SRAM, which is idle
between sweeps, and sends the full survivor record towards the hub. Survivors
leave in tower order. A start token runs from tower to tower. A lane that holds
the token issues, one a cycle, the reads of tower A's entries, then tower A's
end-of-tower beat, then the same for tower B, and then passes the token on.
Each beat carries its tower, so the fit needs no other framing. End-of-tower
beats carry the tower's overflow flag and dropped count, and the lane's second
end-of-tower beat carries the lane's parity-error count.

Two chains of registers, one per half, carry the beats into the hub. West of
the hub the token starts at lane 0, the lane farthest from the hub, and runs
inwards. It travels through the same registers as the beats, one cycle behind
the last beat of the lane before, so beats of two lanes never meet on the
chain. East of the hub the token runs outwards from lane 4, so each hand-over
to a farther slot costs the round trip of one hop. The hub takes the west chain
and then the east chain. The merge ends when the end-of-tower beat of tower 15
reaches the hub.

Maps
~~~~

The map buffer is a pin entry, loaded from the ``map_`` pins and gated while
full, followed by a head entry that loads only from the pin entry. No select
sits in front of either entry or of the decision, and a map heads the buffer
one cycle after its transfer. A read pointer into two entries would put a
224-way select, with a fanout of several hundred on its select, in front of
the decision's outer products.

Line fit and decision
~~~~~~~~~~~~~~~~~~~~~

The fit is a fixed pipeline fed by the hub's merge register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - ``u_p`` of the hit planes, ``Su`` and ``Szu``, coefficient look-up
   * - 2
     - the four products (10-bit coefficient by 9-bit sum)
   * - 3
     - ``PT`` and ``PC``, shifts to offsets, reach conversion for y
   * - 4
     - clamp to the reach, tower-relative to global coordinates, grid clamp
   * - 5
     - decision register: the tower's four coordinate sets

The seven coefficient pairs are constants in a table indexed by the hit code,
so no divider is needed. Merge output to decision register is five cycles,
against at most 10, and an assertion in the decision checks it.

The decision keeps four sets for the current tower: tile columns and
calorimeter columns of x survivors, tile rows and calorimeter rows of y
survivors. At the end-of-tower beat it forms the outer products of the x and y
sets and ANDs them with the maps at the head of the map buffer, which is the
check of every x-y pair of that tower. After
tower 15 the word goes out, the counters are updated and the map leaves the
buffer.

Event time and survivors
~~~~~~~~~~~~~~~~~~~~~~~~

The event time stated for the block (about 1,100 cycles with two or three
match units, 600 with four, and the locked limit of
``512 ceil(4 / MATCH_UNITS) + 88``) is the event time of the sustained
workload of physics-like events. Such an event has one to three tracks and
noise hits and keeps about 21 survivors, for which the formula gives 1,082
cycles with three units and 570 with four. The limit holds up to 51
survivors.

An event that fills survivor buffers takes longer, up to 448 survivors (16
towers of 28) and ``512 R + 485`` cycles. The testbench measures this in the
``busy`` run, a sustained run of 12 events in which 8 towers chosen at random
keep exactly 28 survivors each, followed by 12 events in which all 16 do. The
table gives the mean over the steady events of each run with three match
units, which the runs print as the figures ``event_cycles``,
``busy8_event_cycles`` and ``busy16_event_cycles``.

.. list-table::
   :header-rows: 1

   * - Events
     - Survivors per event
     - Formula
     - Measured
     - Time per event
   * - workload, physics-like
     - 20.6
     - 1,082
     - 1,082
     - 9.1 us
   * - 8 towers at 28
     - 232
     - 1,293
     - 1,293
     - 10.9 us
   * - 16 towers at 28
     - 448
     - 1,509
     - 1,509
     - 12.7 us

Busy events are therefore up to 40% longer than the workload's, and up to about
400 cycles over the limit. With four units each row would be 512 cycles shorter
(570, 781 and 997 cycles). Because the merge must empty the survivor buffers
before the next sweep starts (see the design review, case R1), the merge
cannot be hidden under the sweep, and the frozen RTL keeps this behaviour.

The tracker sees the event time as back-pressure. When the concentrator always
has a frame waiting, ``trk_ready`` is 1 for the 32 beats of one frame per
event and 0 for the rest, so each stretch at 0 lasts the event time less 32
cycles. The workload and ``busy`` runs measure this over the same steady
events:

.. list-table::
   :header-rows: 1

   * - Events
     - ``trk_ready`` at 0
     - Longest stretch at 0
   * - workload, physics-like
     - 97.0% of cycles
     - 1,067 cycles (9.0 us)
   * - 8 towers at 28
     - 97.5% of cycles
     - 1,283 cycles (10.8 us)
   * - 16 towers at 28
     - 97.9% of cycles
     - 1,477 cycles (12.4 us)

The longest stretch follows the longest event in the window, not the mean.
The concentrator must hold the frames that arrive over such a stretch, so its
buffer is sized from the busiest events it expects, not from the workload.

Control
~~~~~~~

The AXI front end runs on ``axi_clk`` at the west edge. A complete access is
passed to the core through a four-phase request and acknowledge handshake:
``req`` rises with the command, the table engine raises ``ack`` with the
response, ``req`` falls and then ``ack`` falls. Because the clocks are
synchronous, both sides are timed as one clock and no synchronizer is needed,
and the handshake makes sure that the core sees each access once.

The table engine, also at the west edge, sends register and table commands
east along a registered command bus, through every slot and the hub, and gets
answers back on a registered response bus. Only one command is in flight at a
time. The engine decodes the address map, refuses table accesses unless the
hub's idle flag (carried back on the response bus) is set, and keeps the
holding register.

Reset design
~~~~~~~~~~~~

Both reset synchronizers assert and release synchronously, so a reset edge
never reaches a flip-flop between clock edges. The core reset then goes through
one more register for each region of the strip (the table engine, each slot
and the hub), so it crosses the 4.7 mm block with a whole cycle and each copy
only has to reach its own region. Synthesis is told to keep the six copies,
which have the same input, apart. That matters most for the flops
that drive the SRAMs and those that cross between the domains. The table
command and response pipelines and the SRAM input flops have no reset at all:
they are loaded every cycle from logic that is reset, so a reset flushes them
within their depth, which the minimum reset length covers.

A table write is committed when the table engine puts it on the command bus,
and the engine raises ``ack`` in that same cycle. From there nothing resets the
write, so it completes even if the core is reset a cycle later, and its OKAY is
honest. ``ack`` and its response fields have no reset either. They follow the
handshake alone (``ack`` falls when ``req`` falls), and the engine can raise
``ack`` only while out of reset. The front end sees a flag that the core is out
of reset. When that flag is low and ``ack`` is not up, the access cannot be
done any more and the front end answers SLVERR. The flag falls one cycle after
the core's internal reset rises, and by then ``ack`` can no longer change. A
write with a beat held, or taken, at an ``axi_clk`` edge at which the
synchronized core reset is high or the flag is low, and not yet passed to the
core, is marked lost: once its last beat is in it is answered SLVERR and never
passed on, so its other beat, taken after the reset, cannot complete it.

Micro-architecture interfaces
-----------------------------

Every signal that runs between the hub and a slot, or from slot to slot, is
driven by a register in the sending unit, so each hop is one register and one
stretch of wire. ``reset`` is the domain's synchronous reset, active high.

Slot ports
~~~~~~~~~~

``gt_slot #(SLOT, MATCH_UNITS)`` holds lanes ``2 SLOT`` and ``2 SLOT + 1`` and
the bitmap rows of towers ``4 SLOT`` to ``4 SLOT + 3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - core clock and reset
   * - ``scan_mode``
     - in
     - 1
     - clock gate test enable
   * - ``beat_valid_in``
     - in
     - 1
     - broadcast beat, from the stage nearer the hub
   * - ``beat_index_in``
     - in
     - 5
     - beat number within the frame
   * - ``beat_data_in``
     - in
     - 96
     - beat
   * - ``sweep_start_in``
     - in
     - 1
     - one-cycle start of a sweep, after the event's last beat
   * - ``sweep_forced_in``
     - in
     - 1
     - with ``sweep_start_in``: the event is forced, do no sweep
   * - ``merge_start_in``
     - in
     - 1
     - one-cycle merge start, used by slot 0 only (through ``token_in``)
   * - ``beat_*_out``,
     - out
     - 
     - registered copies of the above for the next slot outwards
   * - ``sweep_*_out``,
     - 
     - 
     - 
   * - ``merge_start_out``
     - 
     - 
     - 
   * - ``token_in``
     - in
     - 1
     - one-cycle merge start for the slot's first lane
   * - ``token_out``
     - out
     - 1
     - registered pulse when the second lane has issued its last beat
   * - ``chain_*_in``
     - in
     - 
     - merge beat from the slot farther from the hub
   * - ``chain_*_out``
     - out
     - 
     - registered merge beat towards the hub
   * - ``cmd_*_in``, ``cmd_*_out``
     - in/out
     - 
     - command bus, west to east, registered, no reset
   * - ``rsp_*_in``, ``rsp_*_out``
     - in/out
     - 
     - response bus, east to west, registered, no reset

Merge beat fields (``chain_`` prefix):

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - ``valid``
     - 1
     - the beat is present
   * - ``marker``
     - 1
     - end-of-tower beat
   * - ``tower``
     - 4
     - tower number
   * - ``view``
     - 1
     - 0 for x, 1 for y (survivors)
   * - ``hit_code``
     - 3
     - 0 to 5 the missed plane, 6 all planes hit (survivors)
   * - ``road``
     - 40
     - road bits 39:0, groups and reach ranges (survivors)
   * - ``overflow``
     - 1
     - the tower overflowed (end-of-tower beats)
   * - ``dropped``
     - 10
     - survivors dropped in the tower, saturating (end-of-tower beats)
   * - ``parity``
     - 10
     - lane's parity errors in the sweep (second tower's end beat only)

Fields that a beat does not use are 0.

Command bus fields (``cmd_`` prefix): ``valid``, ``write``, ``table`` (1 for a
road table, 0 for a register), ``lane`` (3), ``index`` (9, the road, or the
register's word offset), ``data`` (64, the road, or the register data in bits
31:0 with ``WSTRB[0]`` in bit 32). Response bus fields (``rsp_`` prefix):
``valid``, ``data`` (64), and ``idle``, which the hub drives with its idle flag
in every cycle and the slots west of it pass on.

The hub answers a register read or write on the response bus. A lane answers a
table read with the road. A table write has no answer, because the engine has
already acknowledged it. The response bus is an OR of its sources, so each
source drives ``rsp_data`` to 0 in every cycle in which it does not answer.
Both lanes of a slot load their SRAM data inputs from the command bus in every
cycle, exactly as the slot's own command register does, so synthesis merges
the three registers into one. Setup at ``A_DIN`` has over 4 ns to spare and the
longer wire only helps hold.

Top-level wiring
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bundle
     - Path
   * - broadcast (beats, sweep, merge)
     - hub west register, slot 1, slot 0; hub east register, slot 2, slot 3
   * - merge chain, west
     - slot 0 (input tied to 0), slot 1, hub
   * - merge chain, east
     - slot 3 (input tied to 0), slot 2, hub
   * - token
     - slot 1 ``merge_start_out`` to slot 0 ``token_in``; slot 0 to slot 1; slot 1 ``token_out`` through a hub register to slot 2; slot 2 to slot 3
   * - command bus
     - table engine, slot 0, slot 1, hub register file and hub register, slot 2, slot 3
   * - response bus
     - slot 3 (input tied to 0), slot 2, hub register (adds the register file's answer and the idle flag), slot 1, slot 0, table engine

Sweep timing
~~~~~~~~~~~~

A lane that sees ``sweep_start_in`` in cycle ``c`` makes its last survivor
buffer write no later than cycle ``c + 512 R + 5``. The sequencer counts
``512 R + 8`` cycles after ``sweep_start`` leaves the hub before it treats the
bitmap as free and the lanes as ready for the merge token, which covers the
two hops to the outer slots. A lane asserts that it is neither sweeping nor
merging when its token comes.

Sizes and margins
-----------------

Cell count and match units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis, with ABC free to choose every gate, gave 52,502 cells, of
which 7,956 were buffers. It built the group selects from AND-OR gates. Once
the mux trees are mapped onto the kit's four-input multiplexer, as the plan
intends, the count falls to about 35,000. With the multiplexers mapped, the
three accepted sizes give:

.. list-table::
   :header-rows: 1

   * - Match units
     - All cells
     - Logic cells
     - Flops
     - mux4
   * - 2
     - 35,585
     - 33,568
     - 13,297
     - 2,936
   * - 3
     - 34,946
     - 33,085
     - 13,329
     - 2,936
   * - 4
     - 35,708
     - 33,704
     - 13,321
     - 2,936

Logic cells leave out buffers and tie cells. The count hardly moves because a
unit that checks two tower-views in turn needs a 32:1 select per plane
instead of a 16:1 one. Three units come nearest the 32,000 cells of the
mission, so ``MATCH_UNITS`` is 3 and a road takes two cycles. The event time
of the physics-like workload is then at most 512 x 2 + 88 = 1,112 cycles,
and the workload run measures 1,082. Busy events take longer, as the event
flow above shows. The flops alone are 13,337 (bitmap 3,072, survivor buffers
5,824, map buffer 451), so the block stays above 32,000 cells by about 9%.

Outline
~~~~~~~

The SRAMs take 8 x 784.48 x 191.34 um = 1.201 mm2, and the standard cells
after scan replacement 1.113 mm2. At 52% starting utilization (cells and macros
over the core) the core is 4.45 mm2, which at 5:1 gives 4,725.12 x 945.00 um
after snapping to the rows and sites. The die adds 4.8 um on the west and east
and 7.56 um on the north and south for the edge rows and pins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,734.72 x 960.12 um
   * - Die area
     - 4,545,899 um2 (4.546 mm2)
   * - Core
     - 4,725.12 x 945.00 um
   * - Core area
     - 4,465,238 um2
   * - Utilization at start
     - 51.8%
   * - Band between the rows
     - 562 um high
   * - Hub
     - 1,407 um wide

The band is wider than the plan's 520 um because the outline follows the real
cell area. Placement spreads the cells over the band at a target density of
0.45, which leaves room beside the match units for the clock tree and the
repair buffers.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit df53459, with ``MATCH_UNITS`` at 3 and the outline
above. Later RTL changes need a reason from a report, a review or a failing
test.

Clocks
------

``core_clk`` and ``axi_clk`` enter at the west edge. The core tree drives
about 13,000 sinks at the kit's fanout limit of 8, so it is deep (about 3 ns at
the slow corner). It runs as a trunk along the central band with a tap per
slot and at the hub. Each SRAM clock is taken from the trunk 0.8 to 1.0 ns
ahead of the flops at the slow corner. That early clock leaves the SRAM read
path about 1.8 ns for its wire and the read register, and it covers the
SRAMs' input hold times (up to 1.05 ns on ``A_DIN``).

The ``axi_clk`` tree drives only the AXI front end. It is built with clock
buffers to the core tree's insertion delay at the registers that cross, so the
crossing paths see less than 0.3 ns of skew at every corner and need no hold
delay cells.

Clock gates sit on every bitmap row, survivor buffer entry and map buffer
entry, on the two broadcast data registers, and on the fit's stage registers. They are the kit's gate with a test
enable, behind ``gt_clock_gate``, and ``scan_mode`` opens them in test.

Test
----

Full scan with 16 chains. Chain 0 holds the ``axi_clk`` flops and chains 1 to
15 the core flops, stitched by location. No chain ends on a synchronizer's
first stage. In ``shift`` mode both clocks run at 25 MHz and the tester takes
10 ns of each period on every port.

Late kit update
---------------

The kit update arrives after sign-off and is absorbed by an ECO on the frozen
routed database. The frozen RTL, constraints and flow scripts stay as they are,
so ``make`` still rebuilds the frozen database, and the ECO is a stage of its
own in ``eco/``.

The update bans every four-input multiplexer (``sg13g2_mux4_1``), the
smallest-drive delay cells and the drive-1 buffer (``sg13g2_buf_1``). The kit
has each of its three delay cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``) only at drive 1, which
is its smallest drive, so all three are banned. That reading also meets a
narrower one. The update also raises the wire capacitance of Metal1 to Metal5
by 10%, to ground and to neighbours alike. TopMetal1, TopMetal2, vias and
resistance stay as they are.

``eco/kit_update.tcl`` writes the updated views into ``build/kit_update/``
from the installed kit at build time, and ``eco/check_kit_update.tcl`` fails
unless the written views differ from the kit's by exactly these changes.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Change
   * - Standard-cell Liberty at the slow, typical and fast corners
     - ECO stage, every stage of the faster grade, ``signoff`` (``[[corner]]`` entries)
     - the five banned cells are marked ``dont_use``; their timing stays, so the frozen netlist still reads
   * - OpenRCX extraction rules
     - ECO stage, the faster grade's route stage and rounds, ``signoff`` (``[[corner]]`` entries), ``scripts/clock_skew.tcl``
     - coupling and ground capacitance of every Metal1 to Metal5 table x 1.1; resistance tables unchanged
   * - Layer RC for estimates
     - ECO stage, every stage of the faster grade
     - ``set_layer_rc`` capacitance of Metal1 to Metal5 and the average signal and clock wires x 1.1

The technology LEF also gives layer capacitance, but no tool of the flow or of
sign-off reads it, since ``set_layer_rc`` sets every signal layer for the
estimates and extraction takes the rules. It stays the kit's.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each banned instance is replaced at its cause, and every other cell stays
where it is.

* Group selects. The synthesis maps the 16:1 group selects onto mux4 trees,
  so about 2,900 mux4 cells sit on the selects. Each becomes the AND-OR form
  of review finding R9: the two select bits of each mux4 are decoded once per
  select pair into a one-hot select (``nor2``, two ``nor2b`` and an ``and2``),
  and the mux4 becomes two ``a22oi`` cells, one for each half of its inputs,
  and a ``nand2`` that joins them. The three cells take the mux4's place
  (7.68 um of its 10.08 um), and the decoder sits amid the multiplexers that
  share its pair. For example, one plane's 16:1 select in a match unit is four
  mux4 cells on the low two bits of the road's group and one on the high two,
  so it needs two decoders, and the first one serves four a22oi pairs.
* Drive-1 buffers. The repairs put them on high-fanout nets and long wires,
  where a buffer is needed, so each becomes ``sg13g2_buf_2``.
* Delay cells. Every one was a hold repair, mostly on scan paths. They are
  taken out, and the repair rounds buffer what then misses hold with the
  allowed buffers.

The new and resized cells are then legalized with the unchanged cells locked,
only the changed nets are routed again, and the layout is extracted at the new
capacitance. Two repair rounds follow, each in a session of its own, with the
banned cells ``dont_use``: SRAM outputs over 40 fF or reaching over 100 um are
buffered at the pin, and loads, slew, setup and hold are repaired, as in the
frozen flow's own repair rounds. An SRAM clock that the new capacitance has
left more than 1.0 ns ahead of the flops at the slow corner takes its buffer's
input from the next buffer output on the same path of the tree, about 0.15 ns
later, since the buffer's size moves it by 20 ps at most.

Pins, pin order, outline, macros and clock trees stay as they were, and the
standard-cell area may grow by 5% at most.

Faster grade
------------

The faster grade carries four match units per lane, so a lane checks one road
a cycle and an event takes ``(512 + 9) + max(34, S + 28)`` cycles. It is a
drop-in for release 1.0: the same top ``gandak_trg``, ports, clocks, modes,
SDC, pin order on the north, south and west edges, SRAM rows and die. It is
built on the updated kit from synthesis on, not by ECO, so no banned cell is
ever placed.

Both grades share one source. The top takes ``MATCH_UNITS`` from the project
define ``GT_MATCH_UNITS``, 3 unless the design file sets it, and the grade's
design file (``design_mu4.json``) sets 4 and lists the grade's own lane,
match unit and survivor buffer from ``rtl/mu4/`` in place of release 1.0's.
We kept those three files apart because any edit to release 1.0's buffer, even
a comment line, reorders what Yosys hands to ABC and moves the frozen netlist.
With the shared files as they are, release 1.0's synthesized netlist is
byte-identical to that of ``release1``.

Selects
~~~~~~~

The grade's selects are AND-OR on one-hot lines, since the kit update bans the
four-input multiplexer that release 1.0's selects are mapped onto.

* Group selects. Each plane's 4-bit group field of the read register is
  decoded once per lane into 16 one-hot lines, which all four match units
  share. A unit's select for a plane is then the NOR of the 16 ANDs of the
  lines with the tower-view's hit bits, and the vote follows as before. The
  decode adds one gate level ahead of the select and four units' loads on the
  read register, inside the cycle that the vote register closes.
* Read selects. Both survivor buffers of a lane are read at the merge index,
  so the lane decodes it once into 28 one-hot lines and each buffer ANDs its
  entries with them and ORs the results.

The read register is not replicated per unit pair, because placed timing
did not ask for it.

Cell count
~~~~~~~~~~

The grade's first synthesis on the updated kit sets its planned size. The
kit update is the reason it is above the 32,000 cells of the mission: without
mux4 the selects are built from two-input gates, and ABC buffers the one-hot
lines and the tower-views that now reach four units in every lane.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Standard cells
     - Logic cells
     - Flops
     - ABC buffers
     - Area after buffer removal
   * - release 1.0, three units, mux4 selects
     - 34,898
     - 33,043
     - 13,337
     - 1,853
     - 1,113,417 um2
   * - faster grade, four units, one-hot selects
     - 49,352
     - 41,991
     - 13,329
     - 7,359
     - 1,105,826 um2

Logic cells leave out buffers and tie cells, and the areas count the flops as
their scan twins. The floorplan removes ABC's buffers and the placement buffers
again against real wire loads. The project's cell count holds the grade's
synthesized netlist to 49,352 standard cells within 20%.

The count per unit comes from a synthesis of the same RTL that keeps the
hierarchy (``make unit-cells``). It can't merge or drop logic across units, so
its totals are higher than the flat netlists' (38,582 and 49,488 logic cells),
but it shows where the grade's cells go. Logic cells per instance:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Release 1.0
     - Faster grade
     - Grade, all instances
   * - survivor buffer
     - 16
     - 948
     - 1,265
     - 20,240
   * - lane, without its units and buffers
     - 8
     - 922
     - 1,034 to 1,044
     - 8,301
   * - match unit
     - 24 and 32
     - 46
     - 188
     - 6,016
   * - slot (bitmap rows and bus registers)
     - 4
     - 1,596 to 1,601
     - 1,596 to 1,601
     - 6,394
   * - line fit
     - 1
     - 3,019
     - 3,019
     - 3,019
   * - register file, decision, table engine, capture, map buffer, AXI, sequencer, top
     - 1 each
     - 5,022
     - 5,016
     - 5,016
   * - clock gates and reset synchronizers
     - 490
     - 502
     - 502
     - 502

The one-hot read select adds about 320 cells to each survivor buffer, the four
units' AND-OR selects about 140 to each unit (release 1.0's 46 include its
mux4 trees), and the shared decoders about 120 to each lane.

Outline
~~~~~~~

The grade takes release 1.0's core as fixed numbers (4,725.12 x 945.00 um in a
die of 4,734.72 x 960.12 um), so the pins and SRAM rows fall where they do in
release 1.0. The standard cells take less area than release 1.0's, because an
AND-OR select of two-input gates is smaller than the mux4 tree it replaces, so
the starting utilization is 51.7% (release 1.0: 51.8%). The tree and the
repairs bring it to 57.9% in the final database, within the 62% that the
floorplan allows.

Flow
~~~~

The grade runs release 1.0's stage scripts with its own settings and a few
edits of each script (``flow/gandak_trg_mu4/``), so both grades follow one
flow. Every stage reads the updated kit views. The route stage and the repair
rounds scale the extraction's capacitance by 1.12 and 0.88 at the slow and
fast corners, each from the extraction itself, and keep its resistance, as
sign-off does (``make own-checks-mu4`` holds the corner files to those
ratios), and the rounds repair
setup and hold to 30 ps with ``sg13g2_buf_2`` and larger, since the delay cells
and ``buf_1`` are banned. The clock stage places the core reset synchronizer
beside the AXI register that it feeds, because it hangs on the crossing
registers' tap, aims the AXI chain 0.13 ns after the crossing registers'
estimate, and aims the SRAM clocks 0.87 ns ahead of the flops. Those three
figures come from the first grade run's final database, where the estimate
and the extraction differed by that much. A stage after the repair rounds
then takes any SRAM clock that extraction left short of 0.8 ns to the tree
point one stage earlier, which moved one SRAM's clock in the release run.

Event time
~~~~~~~~~~

The bench reads four units from the identification register, so the locked
event-time goal holds the workload to 600 cycles. The grade's ``workload`` and
``busy`` runs give:

.. list-table::
   :header-rows: 1

   * - Events
     - Survivors per event
     - Event time
     - Time per event
     - ``trk_ready`` at 0
     - Longest stretch at 0
   * - workload, physics-like
     - 20.6
     - 570 cycles
     - 4.8 us
     - 94.4% of cycles
     - 555 cycles (4.7 us)
   * - 8 towers at 28
     - 232
     - 781 cycles
     - 6.6 us
     - 95.9% of cycles
     - 771 cycles (6.5 us)
   * - 16 towers at 28
     - 448
     - 997 cycles
     - 8.4 us
     - 96.8% of cycles
     - 965 cycles (8.1 us)

Busy events stay longer than 600 cycles, since the merge rereads each kept
road from the single-port SRAM that the sweep now reads in every cycle. The
workload's 600 cycles hold up to 51 survivors per event.

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 cuts the grade's clock power. On the workload most of the grade's
power was the clock reaching flops that take an edge in every cycle while
holding their value, and the free-running tree that feeds them.

Register groups that load through a hold mux, or whose next value equals
their present one outside a few conditions, sit behind gates of their own
(``gt_clock_gate``, opened by ``scan_mode`` in test):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Gate opens on
   * - register file counters, one gate each
     - 7 x 32
     - 7
     - reset, the counter clear, the counter's own increment
   * - survivor buffer count, overflow and dropped
     - 16 x 16
     - 16
     - reset, the buffer's clear, a write
   * - lane parity count
     - 8 x 10
     - 8
     - reset, the tower B end beat's clear, a parity error below saturation
   * - decision x and y sets
     - 26 and 18
     - 2
     - reset, a tower's end beat, an x or a y survivor
   * - decision word and accepted count
     - 20
     - 1
     - a tower's end beat
   * - veto word
     - 16
     - 1
     - reset, the end beat of tower 15

Each enable is the group's whole load condition in release 1.1's RTL, taken
from flops of the group's own stage in the same cycle, so every register loads
the same value in the same cycle as before. ``make gating-equiv`` proves it
for every register of the grade with each gate modelled as a load enable and
``scan_mode`` low. With ``scan_mode`` high every gate is open, so in scan
capture the decision's sets and words load in every cycle where release 1.1
held them, which the test patterns must allow for.

Some groups stay as they are. The AXI front end's held beats and read data
and the table engine's holding and answer registers cross between
``core_clk`` and ``axi_clk``, and the crossing tap and the AXI chain keep
those registers within 0.3 ns of each other. Gated in a trial, they came
0.62 ns apart. The command, response, broadcast and merge chain registers
and the lanes' SRAM write data load in every cycle in release 1.1 (they copy
their input, they have no hold mux), so gating them would change what they
hold between transfers. The lanes' read register, sweep address and vote
registers load in every cycle of the sweep.

The free-running tree is sized to its load. The tree builder takes
``sg13g2_buf_4`` for its leaves, which drive at most 8 clock pins within
60 um, and keeps ``sg13g2_buf_8`` on its inner levels and the trunk's
``sg13g2_buf_16``. A gated branch reaches its flops through the gate and a
subtree of its own, so it differs in delay from the register leaves. The
builder's own balancing put chains of ``buf_8`` into the tree for that, which
toggled in every cycle, and by its estimate left the bitmap rows 0.7 ns ahead
of the other flops. The clock stage takes those chains out and balances each
tap from the timer's arrivals at the slow corner:

* The tap's target is the later of its free-running flops' mean and the 90th
  percentile of its gated branches, counted in flops.
* The free-running flops reach it through a few ``buf_8`` in front of the
  tap's register root, so the whole tap pays for one short chain.
* A gated branch that arrives earlier takes ``buf_4`` stages between its gate
  and its subtree. They toggle only while the gate is open. The gate's own
  clock pin stays early, which its enable, a short path from the group's own
  stage, can afford.

The tap trim, the SRAM clocks and the AXI chain then follow as in release
1.1. An SRAM clock is only taken on the way to a free-running flop.

The repair rounds bound every net's slew at 0.8 ns while they repair loads,
since a few two- and three-input gates drove the SRAM address registers'
long wires at up to 1.5 ns. Hold repair works to 40 ps, and the paths between
``core_clk`` and ``axi_clk`` see 100 ps more hold uncertainty there, so they
keep more than the 50 ps by which the chip may misalign the clock pins.

On the workload at the typical corner the grade draws 41.25 mW (release run
``release12``), against 50.63 mW in release 1.1. The clock network, the tree,
the gates and the flops' internal power, comes to 29.84 mW of it.

Hot-tile mask (release 1.3)
---------------------------

A veto tile whose discriminator sticks at 1 vetoes every tower whose tracks
reach it, and those towers are lost for as long as the tile stays on. Release
1.3 adds a mask of such tiles to the faster grade. It is a functional ECO on
release 1.2's routed and signed-off database, so the rest of that layout stays
as it is. The interface gives the three registers and the rule (section Tile
mask).

RTL
~~~

The change is a patch, ``eco/mask/rtl.patch``, which ``make mask-src``
applies to copies of the grade's sources in ``build/gandak_trg_mask/src``. The
grade's own files, release 1.0's sources and the locked testbench are not
touched, so that release 1.0 and release 1.2 rebuild byte-identical from the
same tip. The patched testbench is ``eco/mask/tb.patch`` on a copy of the bench in
the same folder.

* The table engine decodes word offsets 12 to 14 as registers. A register
  command now carries all four ``WSTRB`` bits, in command data bits 32 to 35.
  On a table command those bits carry write data, so every chain stage already
  holds them and no chain flop is added.
* The register file holds the mask in twelve bytes. Each byte sits behind a
  ``gt_clock_gate`` of its own that opens on a write with that byte's strobe
  or on the core reset, and ``scan_mode`` opens it in test. Eight flops per
  gate keep the gate within the kit's fanout of 8, and a byte write needs no
  hold mux.
* The decision reads ``head_tile & ~tile_mask``. Both map entries still load
  the maps as they arrive, so the map ports' input paths do not change.
* ``ID[15:8]`` reads 2.

The mask is read when a tower is decided. A map that entered the block while
it was stopped is therefore judged with the mask of the moment its towers are
decided, which is what software expects after writing the mask while
``STATUS.IDLE`` is 1. A write during a run changes all of its bytes at one
``core_clk`` edge, between two tower decisions, before its response leaves
the block.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes the patch. The patched RTL is synthesized with the grade's
script, and that netlist is sign-off's reference for ``equiv``. The database
edit (``eco/mask/patch.tcl``) starts from release 1.2's grade final database
and makes the smallest change at each point that the RTL changed:

* The mask flops, their gates and their cones (the gate enables and the
  flops' data) are copied from the new netlist by ``scripts/mask_patch.py``,
  which stops at the registers and ports that both netlists share. Registers
  are matched by name, or by the net they drive where release 1.2's synthesis
  named them after another one (``u_register_file.cmd_strobe_reg`` drives
  ``hub_cmd_data[32]``).
* Each of the 96 head entry flops gets a ``nor2b`` in front of the decision's
  pin, which passes the tile where its mask bit is 0. The flop's scan output
  stays as it was.
* The hub's response register gains the read terms of the three mask words
  in front of its data pins: an ``a22oi`` and a ``nand2`` per bit, and a
  ``nand3b`` that joins them to the old data. Bit 8 drops the identification
  term and bit 9 takes it.
* The table engine gains a decode of word offsets 12 to 14 from the front
  end's address registers. Where such an access is taken, ``ack`` stays low,
  ``busy`` rises, a command goes east and the answer fields hold, and
  elsewhere every register keeps its old next state. The three strobe bits go
  into command data bits 33 to 35 through an ``or2`` each.

A new cell starts at the mean of the pins it connects and is legalized with
every start cell locked. A new load on a buffered start net takes the copy
whose driver is nearest. The mask flops are scan flops and join the hub chain
at the link nearest to them, between two head entry flops, which makes chain
9 longer by 96 flops (972 flops). The twelve gates take two ``buf_4`` leaves
of their own, six gates each, on the hub branch net nearest to them
(``clknet_3_4_0_clock_tap_hub_net``). Hung from the hub's existing leaves
instead, four to a leaf, they slowed leaf 29 and with it the map buffer's pin
entry gate, an ``slgcp_1`` driving its whole subtree, whose 224 flops then
clocked 0.25 ns late against the hub and needed hold buffers on every map
port's path. The branch net moves the pin entry by 0.21 ns, still enough to
cost 193 hold buffers there (``runs/mask_eco.rst``). Each gate takes
``buf_4`` stages behind it, set from the timer's arrivals at the slow corner
so that its flops meet the hub's mean, as release 1.2's clock stage sets every
gated branch. The changed nets are routed again, with antenna repair and
fill, and the layout is extracted at sign-off's corner scaling.

Three repair rounds follow, in the functional mode, in scan shift and in the
functional mode again. They add and size new cells only. The resizer runs
without pin swaps, buffer removal or downsizing, and a start cell that it sized
on its way is set back to its master before routing, since ``dont_touch`` on
the start cells would also bar a hold buffer in front of a start flop. Hold
is repaired to 40 ps at every corner, and the paths between the two clocks
see 100 ps more hold uncertainty there, as in release 1.2's rounds. The
second and third rounds found nothing to repair in run ``mask3``.
