Gandak-TRG integration notes
============================

These notes are for the chip team that places ``gandak_trg`` between the
tracker concentrator and the event builder. They say what the block needs from
the chip and what we hand over with it.

Grades
------

Four databases of the block are handed over. They share the top
``gandak_trg``, its ports, clocks, modes and constraints, the die, the SRAM
rows and the pin order of every edge, so any of them drops into the same place
on the chip.

.. list-table::
   :header-rows: 1

   * - Database
     - Kit views
     - Match units
     - Event time, workload
     - Hand-off folder
   * - release 1.0, frozen
     - the kit before the update
     - 3
     - 1,082 cycles
     - ``build/handoff/frozen``
   * - release 1.0, ECO
     - updated kit, by ECO on the frozen layout
     - 3
     - 1,082 cycles
     - ``build/handoff/eco``
   * - faster grade
     - updated kit from synthesis on
     - 4
     - 570 cycles
     - ``build/handoff/mu4``
   * - release 1.3, faster grade with the tile mask
     - updated kit, by ECO on the faster grade's layout
     - 4
     - 570 cycles
     - ``build/handoff/mask``

The ECO and the faster grade are the ones to use with the updated kit. The
faster grade checks one road a cycle where release 1.0 needs two, so it takes
events about twice as fast. Its netlist, timing models and parasitics are its
own, and the chip must be timed with them. What the concentrator must absorb
from each grade is under "Tracker back-pressure" below.

Release 1.3 is the faster grade with the mask of hot veto tiles
(``TILE_MASK0`` to ``TILE_MASK2``, ``ID[15:8]`` reads 2). Its ports, pins and
timing at the ports are those of the faster grade, and with the mask at 0 it
behaves as the faster grade. Software should write the mask while
``STATUS.IDLE`` is 1, so that every later event uses it whole.

Clocks
------

``core_clk`` (118.75 MHz) and ``axi_clk`` (59.375 MHz) must come from the
same clock generator, with ``axi_clk`` made by dividing ``core_clk`` by two.
Every rising edge of ``axi_clk`` must fall on a rising edge of ``core_clk`` at
the block's pins. Both clocks enter on the west edge.

The block has no synchronizer between the two domains. Its constraints create
both clocks on their pins with their rising edges at the same time, and every
path between them is timed as synchronous, within one ``core_clk`` period. The
block's own trees are balanced against each other at the registers that cross
(within 0.3 ns), so the chip only has to align the edges at the two pins.

An offset between the two pins comes straight off the hold slack of the
crossing paths, in one direction or the other. At the fast corner the frozen
database keeps 0.084 ns of hold slack from ``core_clk`` to ``axi_clk`` and
0.160 ns the other way, on top of the 50 ps hold uncertainty in the
constraints, and over 2.5 ns of setup slack at the slow corner. The ECO
database keeps 0.099 and 0.087 ns, the faster grade 0.141 and 0.160 ns, and
release 1.3 0.151 and 0.161 ns. The chip must therefore deliver the rising
edges of ``core_clk`` and ``axi_clk`` at the pins within 0.05 ns of each
other. The hand-offs of release 1.0 and the first run of release 1.1 asked
for 0.07 ns: their fast-corner parasitics were scaled wrongly. The
``crossing`` reports of the hand-off give the figure for each database.

Resets
------

The tracker concentrator, the map source and the event builder must be reset
by the same ``core_rst_n`` as the block. Only then does every stream start
again on a frame boundary, so that the k-th map after a reset belongs to the
k-th frame. Each reset must be held low for at least 32 ``core_clk`` cycles
(``core_rst_n``) or 16 ``axi_clk`` cycles (``axi_rst_n``), 269.5 ns in both
cases, with both clocks running. A shorter pulse leaves the block in an
undefined state. The pins are asynchronous, and the block synchronizes both
edges. The block's AXI domain enters reset only at the third ``axi_clk`` edge
after ``axi_rst_n`` falls, so an AXI master that shares ``axi_rst_n`` must
ignore ``BVALID`` and ``RVALID`` until that edge.

Map timing
----------

Map N may arrive at any time after map N-1, and up to one event ahead of its
frame. To keep the full event rate it must arrive no later than 512
``core_clk`` cycles after its frame's ``trk_last``. A later map delays its
event and then holds the tracker stream. The block never loses or misplaces a
map because of its timing.

Tracker back-pressure
---------------------

The block takes one frame per event, and ``trk_ready`` stays at 0 for the rest
of the event time while a next frame waits. The concentrator must hold the
frames that arrive over such a stretch, so its buffer must be sized from the
busiest events it expects. Busy events keep up to 28 survivors in each tower,
and each kept survivor adds a cycle to the event. The testbench's ``workload``
and ``busy`` runs give, over their steady events:

.. list-table::
   :header-rows: 1

   * - Events
     - Grade
     - Event time
     - ``trk_ready`` at 0
     - Longest stretch at 0
   * - workload, physics-like (20.6 survivors)
     - release 1.0
     - 1,082 cycles (9.1 us)
     - 97.0% of cycles
     - 1,067 cycles (9.0 us)
   * -
     - faster grade
     - 570 cycles (4.8 us)
     - 94.4% of cycles
     - 555 cycles (4.7 us)
   * - 8 towers at 28 survivors
     - release 1.0
     - 1,293 cycles (10.9 us)
     - 97.5% of cycles
     - 1,283 cycles (10.8 us)
   * -
     - faster grade
     - 781 cycles (6.6 us)
     - 95.9% of cycles
     - 771 cycles (6.5 us)
   * - all 16 towers at 28 survivors
     - release 1.0
     - 1,509 cycles (12.7 us)
     - 97.9% of cycles
     - 1,477 cycles (12.4 us)
   * -
     - faster grade
     - 997 cycles (8.4 us)
     - 96.8% of cycles
     - 965 cycles (8.1 us)

The longest stretch follows the longest event in the window. With the faster
grade a busy event still takes up to 997 cycles, longer than the 600 cycles
that the specification states for the workload.

Veto word
---------

``veto_valid`` is a one-cycle pulse and the word has no ready. The event
builder must take it in that cycle.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south,
63 of each net, 2.2 um wide at a pitch of 75.6 um. The chip's TopMetal2 straps
are expected to run east to west across them and to feed the block where they
meet. TopMetal2 is left free over the whole block, and the abstract obstructs
no TopMetal2.

On the bench's workload at the typical corner (118.75 MHz, 1.2 V, 25 C) the
block draws 46.1 mW in release 1.0, 46.2 mW after the ECO and 50.6 mW in
release 1.1's faster grade. Release 1.2's grade gates the clocks of its
counters and decision registers and sizes its clock tree to the load, and
draws 41.25 mW (release run ``release12``; sign-off's clock power is 13.7 mW
of it). Release 1.3's grade, with the tile mask, draws 41.34 mW (run
``mask3``).

The static drop inside the block is measured with feed points at those
crossings. We assume one chip strap pair every 150 um of the block's height,
the first 75 um above the south edge, which gives 378 feed points per net
(``scripts/power_sources.tcl`` writes them into the sign-off configuration). A
chip grid with a wider pitch must be checked again. The drop limit of 2.5% per
rail is the block's share of the chip's budget.

Pin order
---------

The tracker pins sit on the north edge in the stretch of the hub, the map and
veto pins on the south edge in the hub's stretch, and the AXI, clock, reset and
scan pins on the west edge. The east edge has no pins. The pin order of each
edge is committed in ``doc/pins``:

==================  ======================  =====================================
File                Neighbour               Pins
==================  ======================  =====================================
``north.txt``       tracker concentrator    ``trk_*``, west to east
``south.txt``       event builder           ``map_*``, ``veto_*``, west to east
``west.txt``        chip integration        AXI, clocks, resets, scan, south to north
==================  ======================  =====================================

Each line gives the pin, its direction, its layer and the position of its
centre along the edge, in um from the die's south-west corner. The first line
names the script and the database that wrote the file.

``make pins-doc`` writes the files from the frozen database with
``scripts/pin_order.tcl``. ``make pins-check`` writes them again from the
frozen, the ECO and the faster grade's database into ``build/handoff/pins``
and fails if any differs from the committed files. The other files may differ
only in the first line, which names their database.

Hand-off views
--------------

``make handoff`` builds the hand-off of the frozen, the ECO and the faster
grade's database, one after the other. ``make handoff-frozen``,
``make handoff-eco`` and ``make handoff-mu4`` build one of them, into
``build/handoff/frozen``, ``build/handoff/eco`` and ``build/handoff/mu4``.
Each folder holds:

===============================  ==============================================
File                             Contents
===============================  ==============================================
``gandak_trg.gds``               layout, a copy of the database's GDS
``gandak_trg.lef``               abstract, every used layer up to TopMetal1
                                 obstructed over the outline
``gandak_trg.v``                 netlist without supply pins, fill and antenna
                                 cells
``gandak_trg_CORNER.lib``        timing model of the functional mode
``gandak_trg_CORNER.spef``       extracted parasitics
``gandak_trg.func.sdc``          constraints of the functional mode
``gandak_trg.shift.sdc``         constraints of the scan shift mode
``reports/``                     timing and static IR drop
===============================  ==============================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C, with the SRAM's view at -55 C). The parasitics come from the
kit's OpenRCX rules, with the capacitance scaled by 1.12 at the slow corner and
by 0.88 at the fast corner, each from the extraction itself, and the
resistance as extracted, as sign-off scales its corners. The ECO and the faster grade's
databases are read with the updated kit's standard-cell views and extraction
rules, and all three with the kit's SRAM views.

Each timing model comes from a session that reads only its own corner, the
parasitics of that corner and the functional constraints, with ``scan_mode``
and ``scan_en`` held low. That session leaves out the constraints' driving
cells, because the model would otherwise count them into every arc of a pin
and the chip puts its own driver in front of it. The models therefore assume
a sharp edge at each input pin, and the chip's driver delay comes on top.
Note that the models list ``VDD`` and ``VSS`` as input pins without timing. The SDC files are written from the sign-off
constraints at the slow corner. Their port delays refer to a register near the
mean clock arrival of each clock (``-reference_pin``), so they name pins inside
the block's netlist.

The reports hold, for each mode and corner, the worst setup and hold path of
every path group, the paths between the two clocks (``crossing_MODE_CORNER``)
and a summary in ``timing.txt``. Every session first checks that each driver
with a load has parasitics. The static IR drop of VDD and VSS
(``ir_VDD.txt``, ``ir_VSS.txt``) is solved at the typical corner with the feed
points above. Its activity is stated in the report. Every data input toggles
0.1 times per ``core_clk`` cycle and OpenSTA carries that through the logic,
which gives about twice the power of the testbench's workload.

The four databases give these figures in runs ``axifix2`` and ``clean1`` (slack in ns, frozen, ECO, faster
grade and release 1.3):

======  ======  =================================  =============================  =============================
Mode    Corner  Setup                              Hold                           Crossing hold
======  ======  =================================  =============================  =============================
func    slow    0.653 / 0.839 / 0.595 / 0.559      0.129 / 0.057 / 0.041 / 0.051  0.379 / 0.225 / 0.442 / 0.466
func    typ     3.188 / 3.418 / 3.372 / 3.333      0.071 / 0.036 / 0.045 / 0.045  0.201 / 0.138 / 0.256 / 0.271
func    fast    3.577 / 3.631 / 3.630 / 3.580      0.030 / 0.014 / 0.036 / 0.037  0.084 / 0.087 / 0.141 / 0.151
shift   slow    13.144 / 12.895 / 11.498 / 11.485  0.129 / 0.057 / 0.041 / 0.050  0.379 / 0.225 / 0.442 / 0.466
shift   typ     15.759 / 15.612 / 14.709 / 14.700  0.071 / 0.036 / 0.045 / 0.045  0.201 / 0.138 / 0.256 / 0.271
shift   fast    17.205 / 17.118 / 16.489 / 16.485  0.030 / 0.014 / 0.036 / 0.037  0.084 / 0.087 / 0.141 / 0.151
======  ======  =================================  =============================  =============================

The setup and hold columns equal sign-off's slacks of the same databases to
the ps. The first
hand-off of release 1.1 scaled resistance and capacitance together and
stepped from one corner's factor to the next, and read its typical and fast
corners up to 47 ps off (the grade's typical hold, 0.024 for 0.071
ns). At 105 to 130 mW the worst static drop is 0.20% on VDD and 0.26% on VSS
for the frozen database, 0.22% and 0.19% for the ECO, 0.23% and 0.24% for
the faster grade and 0.23% and 0.24% for release 1.3, against 2.5%.

Kit update at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The ECO keeps every pin with its layer and position, so the pin order files
and the abstract's pins hold for both databases. What changes is behind the
pins. In the frozen database 264 input ports fed a hold delay cell first,
which the update bans. Each became a ``sg13g2_buf_2`` in place, so the
port still meets a buffer, and the repair round buffered again the paths that
then missed hold. An input that had a delay cell now loads its driver with
2.6 fF in place of 1.5 fF (typical corner). The port budgets of the
specification hold in both databases, and the Liberty models of the ECO
database give the arcs that the chip must time against. Where the chip was
timed with the frozen models, it must be timed again with the ECO's.
