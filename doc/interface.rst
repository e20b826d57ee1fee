Gandak-TRG interface
====================

This document gives everything that can be seen at the ports and in the
registers of ``gandak_trg``. The testbench and the reference model are written
from it, so every number and rule that they need is stated here exactly once.

Clocks and resets
-----------------

``core_clk`` runs at 118.75 MHz (8.421 ns) and ``axi_clk`` at half that rate
(16.842 ns). The chip's clock generator makes both, with rising edges aligned,
so every ``axi_clk`` rising edge is also a ``core_clk`` rising edge. The two
domains exchange signals as synchronous logic.

Each domain has its own active-low reset. A reset is taken into its domain by
two flip-flops that sample the pin on the domain's clock, so both assertion
and release are synchronous. The AXI domain is *in reset* from the third
rising edge of ``axi_clk`` after ``axi_rst_n`` falls up to and including the
second rising edge after it rises: its registers hold their reset values over
that time, and they run again from the third edge after the rise. The core
domain adds one register to spread its reset along the strip, so it is in
reset from the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls
up to and including the third edge after it rises, and runs again from the
fourth. Both clocks must run while either reset is low.

======================  ==========================================
Rule                    Value
======================  ==========================================
``core_rst_n`` minimum  32 ``core_clk`` cycles low (269.5 ns)
``axi_rst_n`` minimum   16 ``axi_clk`` cycles low (269.5 ns)
======================  ==========================================

The minimum lengths let the command and response pipelines along the block
drain and let the other domain see the reset. A shorter pulse leaves the state
of the block undefined.

With ``scan_mode`` at 1 the synchronizers are bypassed: the AXI domain is in
reset at each ``axi_clk`` edge at which ``axi_rst_n`` is low, and the core
domain, whose spread register stays in the path, from the second ``core_clk``
edge after ``core_rst_n`` falls up to and including the first edge after it
rises. ``scan_mode`` is 0 in functional operation.

Ports
-----

All ports on the tracker, map and veto interfaces belong to ``core_clk``, the
``s_axi_`` ports to ``axi_clk``.

======================  =====  =====  ==============================================
Port                    Dir    Width  Meaning
======================  =====  =====  ==============================================
``core_clk``            in     1      core clock
``axi_clk``             in     1      AXI clock, ``core_clk`` divided by two
``core_rst_n``          in     1      core domain reset, active low
``axi_rst_n``           in     1      AXI domain reset, active low
``trk_data``            in     96     one tower-view of hits
``trk_valid``           in     1      ``trk_data`` holds a beat
``trk_last``            in     1      last beat of a frame
``trk_ready``           out    1      the block takes the beat
``map_tile``            in     96     veto-tile hit map of one event
``map_cell``            in     128    calorimeter-cell hit map of one event
``map_valid``           in     1      the maps are valid
``map_ready``           out    1      the block takes the maps
``veto_word``           out    16     accept bits, one per tower (1 = accept)
``veto_valid``          out    1      ``veto_word`` is new in this cycle
``s_axi_awaddr``        in     16     write address (byte)
``s_axi_awvalid``       in     1
``s_axi_awready``       out    1
``s_axi_wdata``         in     32
``s_axi_wstrb``         in     4
``s_axi_wvalid``        in     1
``s_axi_wready``        out    1
``s_axi_bresp``         out    2
``s_axi_bvalid``        out    1
``s_axi_bready``        in     1
``s_axi_araddr``        in     16     read address (byte)
``s_axi_arvalid``       in     1
``s_axi_arready``       out    1
``s_axi_rdata``         out    32
``s_axi_rresp``         out    2
``s_axi_rvalid``        out    1
``s_axi_rready``        in     1
``scan_in``             in     16     scan chain inputs
``scan_out``            out    16     scan chain outputs
``scan_en``             in     1      scan shift enable
``scan_mode``           in     1      test mode: reset bypass, clock gates open
======================  =====  =====  ==============================================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT`` because the block does not
use them. Chain 0 holds the ``axi_clk`` flip-flops, chains 1 to 15 the
``core_clk`` ones.

Event data
----------

An event covers 16 towers. Tower ``t`` sits in column ``t mod 4`` and row
``t div 4`` of the 4 x 4 tower array. Each tower has an x view and a y view,
and each view has six planes (0 at the top, 5 at the bottom) of 16 strip
groups.

Tracker stream
~~~~~~~~~~~~~~

A frame is the beats up to and including the one with ``trk_last``. A normal
frame has 32 beats. Beat ``b`` (counted from 0 within the frame) carries tower
``b div 2``, the x view when ``b`` is even and the y view when ``b`` is odd.
Bit ``16p + g`` of ``trk_data`` is 1 when group ``g`` of plane ``p`` was hit.

A beat is transferred in a cycle with ``trk_valid`` and ``trk_ready`` both 1.
``trk_ready`` is 0 while the core is in reset, while the hit bitmap still
holds an event that the road match has not finished, and when the block is
stopped at a frame boundary.

Framing
~~~~~~~

Every frame gives exactly one event, takes exactly one map and gives exactly
one veto word.

* A frame whose ``trk_last`` comes with beat 31 is a normal event.
* A ``trk_last`` with beat 0 to 30 ends the event early. This is a framing
  error.
* When beat 31 comes without ``trk_last``, the event ends there, and the
  block then takes and discards beats up to and including the next
  ``trk_last``. This is one framing error, however long the frame.

``trk_ready`` is decided one cycle ahead, because it leaves the block from a
register. Within a frame it can also be 0 for single cycles: while beat 31 is
awaited, and after the first beat of a frame begun at the edge after the one at
which ``RUN`` is cleared. In the cycle after a ``trk_last`` that ends a frame
early or ends a discard it can still be 1, and a beat taken then begins the
next frame. That frame's further beats wait with ``trk_ready`` at 0 until the
bitmap is free, which can take an event time, and the frame is then taken to
its end even when ``RUN`` is 0.

After a core reset the first beat begins a frame. A framing error means that
the block and its neighbours no longer agree on which map belongs to which
event, so the event with the first framing error and every later one up to
the next core reset get the all-accept word ``16'hFFFF``. These events are
*forced*; events taken before the error keep their own words.
``STATUS.FRAME_LOST`` shows that state. A forced event does no road match and
stores no survivors, but still holds the bitmap, and with it ``trk_ready``, as
long as an event that keeps no survivor.

Maps
~~~~

Bit ``i`` of ``map_tile`` is 1 when veto tile ``i`` was hit, and bit ``i`` of
``map_cell`` when calorimeter cell ``i`` was hit. The k-th map transfer after
a core reset belongs to the k-th frame. The block holds up to two maps.
``map_ready`` is 1 whenever the core is out of reset and fewer than two maps
are held. A map leaves the block with its event's veto word, and
``map_ready`` can be 1 again from the cycle after that word.

An event is not judged until its map is in. A map that arrives no later than
512 ``core_clk`` cycles after its frame's ``trk_last`` never delays the block.
A later map holds the event, and after that the next event's road match and
then ``trk_ready``.

Veto word
~~~~~~~~~

``veto_valid`` is 1 for one cycle per event, in frame order, and
``veto_word`` carries the event's word in that cycle. ``veto_word`` keeps its
value until the next word. Nothing downstream can stall the word.

Road tables
-----------

Lane ``k`` (0 to 7) checks towers ``2k`` and ``2k+1`` against the 512 roads of
its own table. A road is one 64-bit word.

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
3:0        ``group0``   group of the road in plane 0
...        ...          group of plane ``p`` in bits ``4p+3:4p``
23:20      ``group5``   group of the road in plane 5
27:24      ``tile_lo``  lowest tile offset the road can reach (signed)
31:28      ``tile_hi``  highest tile offset (signed)
35:32      ``cell_lo``  lowest calorimeter offset, in columns (signed)
39:36      ``cell_hi``  highest calorimeter offset, in columns (signed)
40         ``enable``   the road takes part in the match
62:41      reserved     stored and read back, ignored by the match
63         ``parity``   even parity: the XOR of all 64 bits is 0
=========  ===========  ==========================================================

Offsets are tower-relative and two's complement (-8 to 7).

Road match
----------

For each event that is not forced, every lane reads its 512 roads in address
order, once each. A road whose word fails parity is skipped for all four
tower-views and counted in ``PARITY_ERRORS``, whatever its ``enable`` bit. A
road with ``enable`` at 0 is skipped without a count.

Otherwise the road is checked against the x and y views of both of the lane's
towers. In a view, plane ``p`` is hit when bit ``16p + group_p`` of that view's
beat is 1. Five or six hit planes make a *survivor*. The survivor records its
road, its view and its *hit code*: 6 when all six planes were hit, or the
number of the one plane that was missed.

Each tower keeps up to 28 survivors of one event, its x and y survivors
together, in the order road address first and then x before y. A survivor that
finds 28 already kept is dropped and counted in ``DROPPED_SURVIVORS``, and
the tower is marked as overflowed for this event.

Line fit
--------

Each kept survivor is fitted in its own view. Its position in plane ``p`` is
``u_p = 2 group_p + 1``, in half-groups from the tower's low edge (a tower is
32 half-groups wide). The plane heights are ``z_p = p``, with the veto-tile
plane at ``z = -2`` and the calorimeter top at ``z = 8``. The fit uses only
the hit planes and forms

``Su = sum of u_p``  and  ``Szu = sum of p u_p``

over them. The least-squares line gives the position at a height as a linear
form in these two sums, whose coefficients depend only on the hit code. The
block uses these coefficients, scaled by 256 and rounded to the nearest
integer (halves upwards):

=========  ========  ========  ========  ========
Hit code   ``aT``    ``bT``    ``aC``    ``bC``
=========  ========  ========  ========  ========
0          435       -128      -333      128
1          284       -83       -201      90
2          229       -68       -158      80
3          208       -65       -149      83
4          211       -73       -170      100
5          256       -102      -256      154
6          207       -66       -158      80
=========  ========  ========  ========  ========

``aT`` and ``bT`` give the tile plane, ``aC`` and ``bC`` the calorimeter top.
With ``PT = aT Su + bT Szu`` and ``PC = aC Su + bC Szu`` (exact signed
integers), the offsets are, with ``>>>`` an arithmetic shift (floor):

===========================  ====================  ====================
Offset                       x survivor            y survivor
===========================  ====================  ====================
tile offset ``oT``           ``PT >>> 12``         ``PT >>> 12``
calorimeter offset ``oC``    ``PC >>> 11``         ``PC >>> 12``
calorimeter reach            ``cell_lo, cell_hi``  ``cell_lo >>> 1, cell_hi >>> 1``
===========================  ====================  ====================

A tower spans two tiles in both directions, four calorimeter columns in x and
two calorimeter rows in y, which is where the shifts come from. The road's
calorimeter reach is written in columns, so for a y survivor both ends are
converted to rows (``>>> 1``) before the clamp.

Each offset is clamped to the road's reach: first raised to ``lo`` if below
it, then lowered to ``hi`` if above it (so ``hi`` wins when ``lo > hi``). For
tower ``t`` with column ``tc = t mod 4`` and row ``tr = t div 4``:

========================  ==========================  ============
Coordinate                Value                       Clamped to
========================  ==========================  ============
x: tile column            ``1 + 2 tc + oT``           0 to 9
x: calorimeter column     ``4 tc + oC``               0 to 15
y: tile row               ``1 + 2 tr + oT``           0 to 9
y: calorimeter row        ``2 tr + oC``               0 to 7
========================  ==========================  ============

Example: a vertical track in tower 5 (column 1, row 1) at group 7 in every
plane of both views matches road ``777777`` (groups in plane order) with hit
code 6. ``Su`` is 90 and ``Szu`` is 225, so ``PT`` and ``PC`` are both 3780.
The x fit gives tile column ``1 + 2 + 0 = 3`` and calorimeter column
``4 + 1 = 5``. The y fit gives tile row 3 and calorimeter row ``2 + 0 = 2``.
With a calorimeter reach of 1 to 1 in columns, the y reach is 0 to 0 and the
row stays 2.

Decision
--------

The veto tiles form a 10 x 10 grid without its four corners. Tile (row ``r``,
column ``c``) has map index ``10 r + c`` less the number of corners that come
before it in that order (so 1, 2 or 3), and the corners have no index. The 8 x
8 inner tiles cover the towers and the outer ring is the border. Calorimeter
cell (row ``r``, column ``c``) has index ``16 r + c``.

For each tower, let ``X`` be the set of (tile column, calorimeter column)
pairs of its x survivors and ``Y`` the set of (tile row, calorimeter row)
pairs of its y survivors. The tower *reaches a hit cell* when some x survivor
and some y survivor together name a cell whose ``map_cell`` bit is 1, and it
*reaches a hit tile* when some x survivor and some y survivor together name a
tile that exists, whose ``map_tile`` bit is 1 and whose bit of the tile mask
(release 1.3, section Tile mask) is 0. Tower bit ``t`` of the veto
word is

* 1 when the event is forced or tower ``t`` overflowed,
* otherwise 1 when the tower reaches a hit cell and no hit tile,
* otherwise 0.

A tower with no x survivor or no y survivor therefore gets 0.

Throughput
----------

With ``MATCH_UNITS`` at 4 a lane checks one road a cycle, and with 2 or 3 one
road every two cycles. In steady state, with the tracker stream and the maps
never waiting, an event takes at most ``512 ceil(4 / MATCH_UNITS) + 88``
cycles of ``core_clk`` for up to 40 kept survivors. Each kept survivor beyond
40 adds one cycle, and dropped survivors add none.

The first figure is the event time of the block for the sustained workload of
physics-like events (one to three tracks and noise hits), which keep far fewer
than 40 survivors. Busy events, in which many towers fill their 28 entries,
take longer by their survivors, up to 448 in an event. The specification
(section Event time and survivors) gives the measured figures.

The tracker stream sees the event time as back-pressure. ``trk_ready`` is 0
from the cycle after the last beat of a normal frame until the road match of
that frame's event has ended, and that road match starts only once the event
before it has been merged. When the tracker always has a frame waiting,
``trk_ready`` is therefore 1 for the 32 beats of one frame per event and 0 for
the rest of the event time, so a busy event holds it at 0 for longer.

Registers
---------

The AXI4-Lite port has 32-bit data and byte addresses. The low 32 KiB hold the
registers and the high 32 KiB the road tables.

==========  ======================  ======  =====================================================
Address     Register                Access  Content
==========  ======================  ======  =====================================================
0x0000      ``ID``                  RO      [31:16] 0x4754, [15:8] version, [7:0] ``MATCH_UNITS``
0x0004      ``CONTROL``             RW      [0] ``RUN``, [1] ``CLEAR`` (reads 0)
0x0008      ``STATUS``              RO      [0] ``IDLE``, [1] ``FRAME_LOST``
0x0010      ``EVENTS``              RO      veto words sent
0x0014      ``ACCEPTED_TOWERS``     RO      tower bits sent as 1
0x0018      ``VETOED_TOWERS``       RO      tower bits sent as 0
0x001C      ``SURVIVORS``           RO      survivors kept and fitted
0x0020      ``DROPPED_SURVIVORS``   RO      survivors dropped on a full buffer
0x0024      ``PARITY_ERRORS``       RO      road words skipped for parity
0x0028      ``FRAMING_ERRORS``      RO      framing errors
0x0030      ``TILE_MASK0``          RW      tiles 0 to 31 masked (release 1.3 only)
0x0034      ``TILE_MASK1``          RW      tiles 32 to 63 masked (release 1.3 only)
0x0038      ``TILE_MASK2``          RW      tiles 64 to 95 masked (release 1.3 only)
==========  ======================  ======  =====================================================

Every register and counter is 0 after a core reset, and the counters wrap at
2^32. Unused bits read 0.

``RUN`` at 1 lets the block take frames. Clearing it stops the block at the
next frame boundary: a frame that has begun is taken to its end (through its
discarded beats after a long frame), every event taken gives its veto word once
its map is in, and ``STATUS.IDLE`` then reads 1. ``IDLE`` is 1 when ``RUN`` is
0, no frame is open and no event is held anywhere in the block; maps that
arrived ahead of their frames do not count as events held. It is 1 after
reset. ``IDLE`` becomes 1 in the cycle after the last veto word, or with the
write that clears ``RUN`` when nothing is held. A table access that becomes
complete two or more ``core_clk`` cycles after that word, or no earlier than
that write, is taken; one that becomes complete at the edge of the word or at
the next edge is refused.

Writing 1 to ``CLEAR`` sets all seven counters to 0. A counter that is
incremented in the same cycle as the clear takes the increment alone, so no
count is lost.

Writes take effect only where ``WSTRB[0]`` is 1 (``CONTROL`` uses no other
byte), except on the tile mask below. Writes to read-only registers are
ignored. Address bits 1:0 are ignored everywhere in the map, so 0x0005 is
``CONTROL``.

Tile mask
~~~~~~~~~

Release 1.3 adds a mask of veto tiles, so that software can take a tile whose
discriminator sticks at 1 out of the decision. Bit ``b`` of ``TILE_MASK<k>``
masks tile ``32k + b`` in the map index order of the section Decision, and all
96 bits are used. A masked tile counts as not hit in the decision, whatever its
``map_tile`` bit. The cell map is never masked. On release 1.3 ``ID[15:8]``
reads 2, and on release 1.0 and release 1.2 it reads 1 and the three
addresses answer DECERR.

* Each byte of a mask register takes the write's data where its ``WSTRB`` bit
  is 1 and keeps its value where it is 0. A write with all four bits at 0
  changes nothing and is answered OKAY.
* A read returns the mask as written.
* A core reset sets the mask to 0. ``CLEAR`` and an AXI reset leave it.
* The mask can be written at any time, running or not. It is never refused.

The mask is applied when a tower is decided, at the end beat of its last
survivor, not when its map arrives. A mask written while ``STATUS.IDLE`` is 1
is therefore used by every later event, including one whose map entered the
block while it was stopped. A write during a run changes the mask between two
tower decisions. The towers of an event are decided in order 0 to 15, so an
event can use the old bytes of one register for its first towers and the new
ones for the rest. Every tower decided after the write's response has left
the block uses the new value, and every event whose ``veto_valid`` came
before the write became complete used the old one. Software that needs a
clean change writes the mask while the block is idle.

Road table window
~~~~~~~~~~~~~~~~~

Address ``0x8000 + 0x1000 k + 8 r`` is the low half (bits 31:0) of road ``r``
of lane ``k``, and 4 above it the high half (bits 63:32).

* A write to a low half stores its data in a holding register and changes no
  table.
* A write to a high half writes the whole road: the high half from the write
  and the low half from the holding register. The holding register is shared by
  all roads and is 0 after a core reset.
* A read returns the addressed half of the road as stored.
* A table access is refused with ``SLVERR`` and has no effect unless
  ``STATUS.IDLE`` is 1. A table write with any ``WSTRB`` bit at 0 is refused
  with ``SLVERR`` too.

Software therefore clears ``RUN``, polls ``IDLE``, loads the tables and sets
``RUN`` again. The SRAMs are not cleared by reset: every road must be written
before the first event.

Responses
~~~~~~~~~

=========  ====  ============================================================
Response   Code  When
=========  ====  ============================================================
OKAY       00    the access was carried out
SLVERR     10    a refused table access, or the core was in reset (see below)
DECERR     11    an address below 0x8000 that no register uses
=========  ====  ============================================================

Read data is 0 with any response other than OKAY.

AXI transfers
~~~~~~~~~~~~~

The block takes one write (its address and its data, in either order or
together) and one read at a time, and answers each exactly once. ``AWREADY``
and ``WREADY`` go to 0 once their beat is taken and return to 1 after the
write response has been taken; ``ARREADY`` likewise for the read. An access is
*complete* once all of its beats are in, and it is then passed to the core,
which carries it out. When a write and a read become complete in the same
cycle, the write is carried out first. Otherwise accesses are carried out in
the order in which they became complete.

Resets and outcomes
-------------------

These are the outcomes wherever two requests meet on one resource.

=========================================  ==================================================================================
Case                                       Outcome
=========================================  ==================================================================================
Counter increment and ``CLEAR``            the counter holds the increment of that cycle
Table access while not idle                ``SLVERR``, no effect
``RUN`` cleared during a frame             the frame completes, then ``trk_ready`` stays 0
``RUN`` cleared between frames             ``trk_ready`` is 0 after one more cycle, and a frame begun in that cycle completes
``RUN`` set while idle                     frames are taken from the next frame boundary, which is at once
Write and read complete in one cycle       the write is carried out first
Core reset alone                           see below
AXI reset alone                            see below
Both resets                                each acts as alone
=========================================  ==================================================================================

Core reset
~~~~~~~~~~

While the core is in reset, ``trk_ready`` and ``map_ready`` are 0. Every
``s_axi_*ready`` falls at the first ``axi_clk`` rising edge at or after the
third ``core_clk`` edge after ``core_rst_n`` falls (the edge at which the core
enters reset, or one ``core_clk`` cycle before it when the core enters reset
between two ``axi_clk`` edges), and stays 0 until one ``core_clk`` cycle after
the core has left reset. An AXI transfer taken at the edge on which the core
enters reset is answered SLVERR.
Events, maps and survivors in flight are lost, no veto
word is sent, and the registers, counters, holding register and
``FRAME_LOST`` return to 0. The road tables keep their contents.

An AXI access that was taken before or during the core reset is still answered.
A table write whose high half had been committed in the core before the reset
completes in full and is answered OKAY. Every other access that the core had
not carried out before the reset is answered SLVERR and has no lasting effect. A
write with one beat taken before the core enters reset, or at that edge, and
the other after it is answered SLVERR and has no effect. A road is therefore
always either its old word or the new one, never a mix.

After the reset the first beat of the tracker stream begins a frame. The
tracker concentrator, the map source and the event builder are reset with
``core_rst_n`` (see the integration notes), so the k-th map after the reset
belongs to the k-th frame.

AXI reset
~~~~~~~~~

While the AXI domain is in reset, every ``s_axi_*ready`` and ``s_axi_*valid``
is 0, and any response that had not been taken is lost. The core goes on with
its events. An access that the core had taken before the AXI domain entered
reset is carried out in full and only its response is lost. One that the core
had not taken has no effect. The core takes an access in the ``core_clk``
cycle after ``req`` rises, and ``req`` rises at the ``axi_clk`` edge after the
access's last beat was taken (later while the other access is being done). A
road is therefore always either its old word or the new one. The first access
after the reset is taken as usual.
