Hand-off of releases 1.0 to 1.3
===============================

Run ``clean1``
--------------

``make handoff`` and ``make pins-check`` ran in the clone of ``clean1`` at 8d0dfab, from 05:55 to
06:20 UTC, once its four databases were built (``clean1.rst``). Every view, SDC and model equals
the one that ``handoff_models`` wrote from ``axifix2``'s databases below, byte for byte, and each
``reports/timing.txt`` differs only in its first line, which names the database's path. The
figures below therefore stand for ``clean1``.

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 mask match doc/pins

Timing models without driving cells (run ``handoff_models``)
-------------------------------------------------------------

OpenSTA's ``write_timing_model`` counts a port's driving cell into every arc of that port. The
sign-off SDC drives the clocks with ``sg13g2_buf_8`` and the other inputs with ``sg13g2_buf_4``,
so the models of run ``axifix2`` carried those drivers, and the chip then puts its own driver
in front of each pin again. At the fast corner the clock port's driver alone put 5.5 ps on the
clock and slowed the root buffer's edge. The models' clock-to-output was too long, and the inputs'
hold constraints too short, by the data drivers' delay, so the models hid hold at the chip.

Each model now comes from a session of its own (``scripts/handoff/model.tcl``), which reads the
constraints with ``set_driving_cell`` ignored. ``make handoff-frozen``, ``handoff-eco``,
``handoff-mu4`` and ``handoff-mask`` ran at 25a8375 on the four databases of ``axifix2`` into a
folder of their own. Every ``reports/timing.txt`` and SDC is the same as before, since the
reports keep sign-off's constraints. ``scripts/compare_models.py`` gives the change of each arc
(first table entry, new minus old, in ps):

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Clock-to-output (76 arcs)
     - Input hold (408 arcs, rise)
   * - frozen
     - slow / typ / fast
     - -49.2 to -30.5 / -27.3 to -18.0 / -15.1 to -10.6
     - -12.7 to +135.5 / -6.0 to +74.6 / -3.7 to +38.2
   * - ECO
     - slow / typ / fast
     - -51.1 to -30.7 / -28.4 to -18.1 / -15.6 to -10.7
     - -14.3 to +145.0 / -7.0 to +80.1 / -3.1 to +41.1
   * - faster grade
     - slow / typ / fast
     - -51.4 to -30.6 / -28.6 to -18.1 / -15.7 to -10.7
     - -11.3 to +134.5 / -5.1 to +75.2 / -3.1 to +38.5
   * - release 1.3
     - slow / typ / fast
     - -51.4 to -30.6 / -28.6 to -18.1 / -15.7 to -10.7
     - -11.3 to +134.5 / -5.1 to +75.2 / -3.2 to +38.5

The setup constraints move by the same amounts the other way. The models now assume a sharp
edge at each input pin. Their constraints are scalars, so the chip's input slew does not
reach them, which makes its setup view of the inputs slightly optimistic and its hold view
slightly pessimistic. The hand-offs below were written with the driving cells in the models.

Run ``axifix2``
---------------

With the mended AXI front end, ``make handoff-mu4`` and ``make handoff-frozen``
(``HANDOFF_JOBS=1``) ran in the clone of ``axifix2`` once their databases were signed off, then
``make handoff-eco``, ``make handoff-mask`` and ``make pins-check`` (``split_write_mend.rst``):

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 mask match doc/pins

``reports/timing.txt`` of each database (worst slack in ns; the functional mode shown, the shift
mode's hold is the same to the ps):

.. code-block:: text

   database  corner    setup     hold  crossing_hold
   frozen    slow      0.653    0.129    0.379
   frozen    typ       3.188    0.071    0.201
   frozen    fast      3.577    0.030    0.084
   eco       slow      0.839    0.057    0.225
   eco       typ       3.418    0.036    0.138
   eco       fast      3.631    0.014    0.087
   mu4       slow      0.595    0.041    0.442
   mu4       typ       3.372    0.045    0.256
   mu4       fast      3.630    0.036    0.141
   mask      slow      0.559    0.051    0.466
   mask      typ       3.333    0.045    0.271
   mask      fast      3.580    0.037    0.151

The crossing paths at the fast corner, from each ``reports/crossing_func_fast.txt``:

.. code-block:: text

   frozen  core_clk to axi_clk  hold  slack   0.084 ns  ack_data[20]_reg/Q to s_axi_rdata[20]_reg/D
   frozen  axi_clk  to core_clk hold  slack   0.160 ns  u_axi_frontend.write_data[2]_reg/Q to engine_cmd_data[34]_reg/D
   eco     core_clk to axi_clk  hold  slack   0.099 ns  ack_data[19]_reg/Q to s_axi_rdata[19]_reg/D
   eco     axi_clk  to core_clk hold  slack   0.087 ns  u_axi_frontend.write_data[20]_reg/Q to engine_cmd_data[52]_reg/D
   mu4     core_clk to axi_clk  hold  slack   0.141 ns  ack_data[9]_reg/Q to s_axi_rdata[9]_reg/D
   mu4     axi_clk  to core_clk hold  slack   0.160 ns  u_axi_frontend.write_data[4]_reg/Q to engine_cmd_data[36]_reg/D
   mask    core_clk to axi_clk  hold  slack   0.151 ns  ack_data[18]_reg/Q to s_axi_rdata[18]_reg/D
   mask    axi_clk  to core_clk hold  slack   0.161 ns  u_axi_frontend.write_data[4]_reg/Q to engine_cmd_data[36]_reg/D

Static IR drop at the typical corner on the hand-off's vector-free activity, worst drop on VDD
and VSS: frozen 2.38 and 3.13 mV (0.20% and 0.26%, 129 mW), ECO 2.66 and 2.26 mV (0.22% and
0.19%, 130 mW), grade 2.81 and 2.88 mV (0.23% and 0.24%, 105 mW), release 1.3 2.81 and 2.90 mV
(0.23% and 0.24%, 107 mW), against 2.5%. The sections below are the hand-offs of the databases
before the mend.

Run ``mask3``
-------------

``make handoff-mask`` built release 1.3's views from ``mask3``'s final database into
``build/handoff/mask``, and ``make pins-check`` then passed on all four databases:

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 mask match doc/pins

From ``reports/timing.txt``:

.. code-block:: text

   # Worst slack in ns of build/gandak_trg_mask/final/final.odb, extracted parasitics of each corner
   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.570      0.000    0.041      0.000    0.528
   func   typ      3.410      0.000    0.044      0.000    0.306
   func   fast     3.625      0.000    0.040      0.000    0.164
   shift  slow    11.575      0.000    0.041      0.000    0.528
   shift  typ     14.774      0.000    0.044      0.000    0.306
   shift  fast    16.517      0.000    0.040      0.000    0.164

Setup and hold equal sign-off's figures of ``mask3`` to the ps. The crossing paths at the fast
corner, from ``reports/crossing_func_fast.txt``:

.. code-block:: text

   core_clk to axi_clk  hold  slack   0.164 ns  core_alive_reg/Q to req_reg/D
   axi_clk  to core_clk hold  slack   0.171 ns  u_axi_frontend.write_data[19]_reg/Q to engine_cmd_data[51]_reg/D

Static IR drop at the typical corner on the hand-off's vector-free activity (114 mW there):
0.40% on VDD and 0.22% on VSS (release 1.2's grade: 0.29% and 0.21% at 110.8 mW). The other three databases' views were not built again in this
session; their records below stand.

Run ``release12``
-----------------

``make handoff-frozen`` and ``make handoff-mu4`` (``HANDOFF_JOBS=1``) ran in the release clone of
``release12`` (stage inputs of 6685fa7, ``release_1.2.rst``) as soon as their databases were
built, then ``make handoff-eco`` and ``make pins-check``, beside the sign-off runs. Each hand-off
took 7 to 8 minutes:

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 match doc/pins

Release 1.0's frozen and ECO reports equal those of ``release11c`` below, line for line in
``reports/timing.txt``. Release 1.2's grade, from ``reports/timing.txt``:

.. code-block:: text

   # Worst slack in ns of build/gandak_trg_mu4/final/final.odb, extracted parasitics of each corner
   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.561      0.000    0.022      0.000    0.507
   func   typ      3.420      0.000    0.044      0.000    0.293
   func   fast     3.645      0.000    0.034      0.000    0.153
   shift  slow    11.583      0.000    0.022      0.000    0.507
   shift  typ     14.778      0.000    0.044      0.000    0.293
   shift  fast    16.521      0.000    0.034      0.000    0.153

Setup and hold equal sign-off's figures of ``release12`` at every corner and mode to the ps. The
crossing paths at the fast corner, from ``reports/crossing_func_fast.txt``:

.. code-block:: text

   core_clk to axi_clk  hold  slack   0.153 ns  core_alive_reg/Q to s_axi_arready_reg/D
   axi_clk  to core_clk hold  slack   0.167 ns  u_axi_frontend.write_data[19]_reg/Q to engine_cmd_data[51]_reg/D

The grade's crossing hold rose from 0.079 ns in release 1.1 to 0.153 ns, since its hold repair
now gives the paths between the clocks 100 ps more uncertainty. The chip's limit of 0.05 ns
between the clock pins is still set by the ECO database's 0.058 ns.

Static IR drop at the typical corner, ``reports/ir_VDD.txt`` and ``ir_VSS.txt``, on the
hand-off's stated vector-free activity: the grade draws 110.8 mW there (release 1.1's: 120.1 mW)
and drops 0.29% on VDD and 0.21% on VSS. The frozen and ECO databases read as in ``release11c``.

Run ``release11c``
------------------

``make handoff-frozen``, ``make handoff-mu4`` and ``make handoff-eco`` (``HANDOFF_JOBS=1``, one
OpenROAD session at a time) ran in the release clone of ``release11c`` (stage inputs of 186b737,
``release_1.1.rst``) once each database was built, beside the sign-off runs. Each took 6 to 8
minutes. ``make pins-check`` then compared the pin orders of all three databases with
``doc/pins``.

The views now scale the extraction at the corners as sign-off does: the capacitance by 1.12 at
slow and 0.88 at fast, each from the extraction itself, and the resistance as extracted
(``corner_scaling.rst``). Worst slack of each mode and corner, from ``reports/timing.txt``:

.. code-block:: text

   # Worst slack in ns of build/gandak_trg/final/final.odb, extracted parasitics of each corner
   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.600      0.000    0.119      0.000    0.230
   func   typ      3.171      0.000    0.076      0.000    0.146
   func   fast     3.566      0.000    0.024      0.000    0.095
   shift  slow    12.926      0.000    0.119      0.000    0.230
   shift  typ     15.642      0.000    0.076      0.000    0.146
   shift  fast    17.136      0.000    0.024      0.000    0.095

   # Worst slack in ns of build/gandak_trg_eco/final/final.odb, extracted parasitics of each corner
   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.922      0.000    0.081      0.000    0.127
   func   typ      3.437      0.000    0.043      0.000    0.082
   func   fast     3.627      0.000    0.006      0.000    0.058
   shift  slow    12.513      0.000    0.082      0.000    0.127
   shift  typ     15.400      0.000    0.043      0.000    0.082
   shift  fast    16.999      0.000    0.006      0.000    0.058

   # Worst slack in ns of build/gandak_trg_mu4/final/final.odb, extracted parasitics of each corner
   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.091      0.000    0.123      0.000    0.287
   func   typ      3.322      0.000    0.071      0.000    0.162
   func   fast     3.547      0.000    0.030      0.000    0.079
   shift  slow    12.365      0.000    0.123      0.000    0.287
   shift  typ     15.274      0.000    0.071      0.000    0.162
   shift  fast    16.871      0.000    0.030      0.000    0.079

Setup and hold equal sign-off's figures of the same run at every corner and mode to the ps.
The earlier hand-offs (``release1`` and ``release11``) scaled resistance and capacitance
together and stepped from one corner's factor to the next, so their typical and fast reports
were off: the grade's typical hold read 0.024 ns for 0.071, the ECO's 0.015 for 0.043, and the
ECO's crossing hold at fast 0.075 ns for 0.058.

Static IR drop at the typical corner, ``reports/ir_VDD.txt`` of the ECO database:

.. code-block:: text

   # Activity: data inputs toggle 0.1 times per core_clk cycle (duty 0.5), propagated by OpenSTA; 107.5 mW
   # Feed points: 378 TopMetal1 points from signoff/gandak_trg.power.toml, 2.2 um squares
   Worstcase IR drop: 5.65e-03 V
   Percentage drop  : 0.47 %

The frozen database reads 0.46% on VDD and 0.18% on VSS (106.0 mW), the ECO 0.47% and 0.24%
(107.5 mW), and the faster grade 0.28% and 0.22% (120.1 mW). An earlier version of this record
gave the frozen and ECO powers the other way round; ``release11c``'s and ``release12``'s reports
both read 106.0 mW for the frozen database and 107.5 mW for the ECO's. Sign-off's own IR check, on the
bench's workload activity (46 to 51 mW), reads about 0.08% to 0.09%. The hand-off's activity is
a stated vector-free assumption at over twice that power, so its drop is the more pessimistic
one.

The crossing paths between ``core_clk`` and ``axi_clk`` keep 0.058 ns of hold slack at the
fast corner in the ECO database (from ``axi_clk`` to ``core_clk``; 0.124 ns the other way),
0.095 ns in the frozen one and 0.079 ns in the grade, so the integration notes now ask for the
two clocks' edges within 0.05 ns at the pins, where they asked for 0.07 ns on the earlier
figures. The timing models cover the functional mode only, and list VDD and VSS as plain pins
without timing.

Run ``release1``
----------------

``make handoff pins-check`` ran in the release clone of ``release1`` after both databases were
built. It wrote the views of each database into ``build/handoff/frozen`` and
``build/handoff/eco`` in about 8 minutes, two OpenROAD sessions of four threads side by side,
and ``make pins-check`` passed. Its timing figures are superseded by those above.
