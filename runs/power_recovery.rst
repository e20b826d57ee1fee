Power recovery of the faster grade
==================================

Release 1.1's grade drew 50.63 mW on the workload at the typical corner
(``release11c``), and ``scripts/power_groups.py`` put 39.2 mW of it in the
clock network: 3,500 free-running flops (17.35 mW) and 1,180 free-running
clock buffers (18.45 mW, 1,124 of them ``buf_8``). The runs below cut that in
two ways, clock gates on register groups that hold most of the time, and a
free-running tree sized to its load. ``power1`` to ``power4`` start from one
placement of a first version of the RTL, which also gated the crossing
registers (below). ``power5`` to ``power8`` start from the placement of
release 1.2's grade RTL (commit 55490a4), all on the updated kit.

RTL
---

Release 1.2 gates 640 flops behind 35 new gates: the register file's seven
counters, the survivor buffers' count, overflow and dropped registers, the
lanes' parity counts, and the decision's sets, word and veto word
(``doc/specification.rst``, section "Clock gating and power").
``make gating-equiv`` proves that every one of the grade's 668 registers
(14,179 bits) loads the same value in the same cycle as in release 1.1, with
each gate modelled as a load enable, in 46 s. Without the parity count's clear
in its gate's enable, the check fails on ``parity_count`` in all eight lanes::

   gating_equiv: real: registers compared: 668 (14179 bits in gold, 14179 in gate)
   gating_equiv: real: comparison points: 30241 proven, 0 unproven
   gating_equiv: fault: unproven u_slot0.u_lane_first.parity_count (10 bits)
   gating_equiv: the fault case failed on parity_count, as it must

The first synthesis, ``power1``, also gated the AXI front end's held beats and
read data and the table engine's holding and answer registers (about 160
flops). They all exchange data with the other clock, so they left the
crossing tap, and at the clock stage the widest crossing pair came 0.617 ns
apart (0.241 ns in ``release11c``), over the 0.3 ns limit. Those groups keep
their muxes. The locked bench passes on the grade as built (16 of 16 items,
workload 570 cycles, busy events 781 and 997).

Clock tree
----------

Release 1.1's tree builder took ``buf_8`` for every level and balanced the
gated branches with 207 ``buf_8`` delay buffers, which toggle in every cycle.
The trials, judged at the clock stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Delay buffers
     - Flop arrivals, slow
     - Result
   * - ``power1``
     - ``buf_4`` leaves, chains in front of single gates moved behind them
     - 295, of which 50 moved
     - 3.22 to 3.94 ns
     - crossing pair 0.617 ns (gated AXI registers), RTL changed
   * - ``power2``
     - ``buf_2`` leaves, as ``power1``
     - 315, 54 moved
     - 3.24 to 4.00 ns
     - not followed, the clock pins' slew at typical was not measured
   * - ``power3``
     - ``-delay_buffer_derate 0``, then ``-no_insertion_delay``
     - 295, then 0
     - not built
     - the derate changes nothing, ``-no_insertion_delay`` drops every delay buffer
   * - ``power4``
     - ``-no_insertion_delay``
     - 0
     - 2.35 to 3.83 ns
     - gated branches 0.4 to 0.5 ns after the free-running flops of their tap
   * - ``power5``
     - ``buf_4`` leaves, chains moved
     - 307, 46 moved
     - 3.49 to 4.20 ns
     - bitmap rows 0.7 ns ahead of the free-running flops, setup -0.654 ns at global route, stopped
   * - ``power5b``
     - as ``power5``, delay buffers taken down to ``buf_4``
     - 307
     - 3.59 to 4.69 ns
     - slower chains than the builder balanced for, stopped
   * - ``power6``
     - ``buf_4`` leaves, builder's chains out, branches balanced from the timer
     - 0, 37 ``buf_8`` at the register roots and 1,667 gated ``buf_4``
     - 3.40 to 3.87 ns
     - built to the end, below

The builder balances by its own estimate, and in ``power5`` its chains left
the bitmap rows' flops 0.7 ns ahead of the others. The register file's
counters' capture clock came as early, and setup read -0.654 ns at global
route, where ``release11c`` read +0.193 ns. ``power6`` takes the
chains out and balances each tap from the timer's arrivals (the clock stage's
edits in ``flow/gandak_trg_mu4/edits/clock.tcl``). Its log::

   clock: 307 delay buffers taken out
   clock: branch balance round 2, 214 changes, slot0 6 root stages to 3.120 ns, slot1 10 root stages to 3.601 ns, hub 11 root stages to 3.266 ns, slot2 6 root stages to 3.183 ns, slot3 4 root stages to 3.000 ns, 1667 gated stages
   clock: core_clk 13215 flops, 3.391 to 3.767 ns, mean 3.608 ns (slow)

Result of ``power6``
--------------------

``power6`` was built by ``make mu4-final`` with the stage inputs of 35ef2c0 and
judged by ``signoff run signoff/gandak_trg_mu4.toml --record`` and
``make own-checks-mu4`` at ffe6ee5::

   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS power_groups: 41.24 mW against at most 42.0 mW
   PASS clock_skew: crossing skew at most 0.123 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics
   own checks on the grade's database: 0 failed

The flow's own view moved a long way: after detailed routing and extraction
the route stage read +0.514 ns of setup at the slow corner, where
``release11c`` read -0.121 ns, and the repair rounds added 579 cells where
they had added 634. Sign-off's power table, grouped by
``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - ``release11c``
     - mW
     - ``power6``
     - mW
   * - flops clocked in every cycle
     - 3,500
     - 17.35
     - 2,860
     - 14.02
   * - flops behind a clock gate
     - 9,829
     - 2.38
     - 10,469
     - 2.39
   * - clock buffers in every cycle
     - 1,180
     - 18.45
     - 890
     - 12.40
   * - clock buffers below a gate
     - 2,287
     - 0.48
     - 4,081
     - 0.38
   * - clock gates
     - 488
     - 0.88
     - 523
     - 0.93
   * - SRAMs
     - 8
     - 9.49
     - 8
     - 9.49
   * - logic and hold buffers
     - 43,522
     - 1.61
     - 43,411
     - 1.63
   * - total
     - 60,814
     - 50.63
     - 62,242
     - 41.24

The clock network (tree, gates and the flops' internal power) fell from
39.24 mW (77.5%) to 29.83 mW (72.3%). The free-running buffers were 1,124
``buf_8``, 55 ``buf_16`` and one ``buf_4``, and are 331 ``buf_8``, 81
``buf_16`` and 478 ``buf_4``. The group counts of ``power_groups.py`` trace
the tree from the clock pins, so the AXI chain, the SRAM clock buffers and
the trunk count as free-running buffers, and its totals differ a little from
the plan's table.

Clock tree figures, sign-off's at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release11c``
     - ``power6``
   * - insertion delay (sign-off's ``clock_latency_ns``)
     - 3.71 ns
     - 3.75 ns
   * - skew (sign-off's ``clock_skew_ns``)
     - 0.73 ns
     - 0.51 ns
   * - core flop arrivals, ``scripts/clock_skew.tcl``
     - 3.404 to 4.174 ns
     - 3.656 to 4.196 ns
   * - clock pin slew, typical corner
     - 111 ps
     - 95 ps
   * - crossing skew, worst corner
     - 0.187 ns
     - 0.123 ns
   * - SRAM clock lead
     - 0.824 to 0.976 ns
     - 0.817 to 0.985 ns

Timing against release 1.1, sign-off's worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - ``release11c``
     - ``power6``
   * - setup, slow / typical / fast
     - +0.091 / +3.322 / +3.547
     - +0.511 / +3.385 / +3.648
   * - hold, slow / typical / fast
     - +0.123 / +0.071 / +0.030
     - +0.039 / +0.038 / +0.030

The worst setup path now runs from a lane's ``vote_road_valid`` into its
survivor buffer's dropped count, behind the new count gate. The worst hold
paths at the slow and typical corners are scan paths between bitmap rows. The
final netlist holds 62,234 standard cells (60,806 in ``release11c``), of
which 4,971 are clock tree buffers (3,467) and 2,614 hold buffers (2,825);
the gated ``buf_4`` stages are most of the growth.

The hand-off of ``power6`` (``make handoff-mu4``, 6 minutes) gives the
crossing paths' hold at the fast corner as 0.042 ns from ``core_clk`` to
``axi_clk`` and 0.168 ns back (``release11c``: 0.109 and 0.079 ns), and
``make pins-check PINS_DATABASES=mu4`` passed. 0.042 ns is under the 0.05 ns
of clock pin offset that the integration notes allow.

Repair rounds: ``power7`` and ``power8``
----------------------------------------

Two faults of ``power6`` were fixed in the grade's repair rounds
(``flow/gandak_trg_mu4/edits/eco.tcl``), both built from ``power6``'s routed
database:

* The address path of release 1.1 (merge index to a lane's
  ``sram_address``) was at +0.520 ns, but its ``nor4_1`` and two
  ``nand3_1`` still drove 57 to 75 fF at up to 1.5 ns of slew, beyond the
  reach of the rounds' setup margin. The load repair now bounds every net at
  0.8 ns for its own run.
* The hand-off read 42 ps of hold on the core to AXI crossing at the fast
  corner, under the 50 ps of clock pin offset that the integration notes
  allow. Hold repair now sees 100 ps more uncertainty between the two clocks.

``power7`` (stage inputs of e0b4f9a) added 1,383 cells in its first round and
met both: the worst path into an address register is at +1.49 ns with no slew
over 0.63 ns on it, and the crossing hold at the fast corner is 0.141 ns from
``core_clk`` to ``axi_clk`` and 0.167 ns back. Sign-off passed (29 checks),
but read the fast corner's hold at +0.0277 ns, on a tracker input::

   From ``trk_data[56]`` (core_clk) to ``u_hit_capture.captured_data[56]_reg`` (core_clk), path
   group ``core_clk``: data arrival 1.6440 ns, required 1.6163 ns, slack 0.0277 ns (MET).

The round had repaired that path to 30 ps. Sign-off times each corner in a
session of its own and takes the ports' reference register there, so its port
budgets can differ by a few ps from the round's three-corner session. That is
2.3 ps under release 1.1's +0.030 ns, so ``power8`` (stage inputs of 6685fa7)
repairs hold to 40 ps.

``power8`` kept 0.034 ns at the fast corner and the rest of ``power7``'s
gains. It is judged by ``signoff run signoff/gandak_trg_mu4.toml --record``
and ``make own-checks-mu4`` at 6685fa7::

   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS power_groups: 41.25 mW against at most 42.0 mW
   PASS clock_skew: crossing skew at most 0.135 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics
   own checks on the grade's database: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release11c``
     - ``power6``
     - ``power7``
     - ``power8``
   * - power, workload, typical (mW)
     - 50.63
     - 41.24
     - 41.26
     - 41.25
   * - setup, slow / typical / fast (ns)
     - +0.091 / +3.322 / +3.547
     - +0.511 / +3.385 / +3.648
     - +0.557 / +3.423 / +3.645
     - +0.561 / +3.420 / +3.645
   * - hold, slow / typical / fast (ns)
     - +0.123 / +0.071 / +0.030
     - +0.039 / +0.038 / +0.030
     - +0.039 / +0.037 / +0.028
     - +0.022 / +0.044 / +0.034
   * - crossing hold at fast, core to AXI / back (ns)
     - 0.109 / 0.079
     - 0.042 / 0.168
     - 0.141 / 0.167
     - 0.153 / 0.167
   * - worst setup into an SRAM address register, slow (ns)
     - +0.091
     - +0.520
     - +1.49
     - +1.46
   * - utilization
     - 57.85%
     - 58.24%
     - 58.42%
     - 58.44%
   * - standard-cell area (um2)
     - 1,382,515
     - 1,399,830
     - 1,407,688
     - 1,408,452
   * - final cells, clock tree / hold buffers
     - 60,806, 3,467 / 2,825
     - 62,234, 4,971 / 2,614
     - not read
     - 62,887, 4,971 / 2,805

``gandak_trg_mu4_power8.png`` in this folder is ``power8``'s routed layout,
written by its finish stage.

The power table of ``power8`` differs from ``power6``'s above by 0.01 mW (653
more logic and hold buffers). Its worst setup and hold paths are in
``runs/worst_paths.rst``. Hold at the slow corner fell to +0.022 ns, on a scan
path from a survivor buffer entry into a bitmap row of the next slot, which
the 40 ps repair at the fast corner does not look at. ``make handoff-mu4``
and ``make pins-check PINS_DATABASES=mu4`` passed on ``power8``'s database.

What failed or went unchecked
-----------------------------

* In ``power6`` the release 1.1 worst path into ``sram_address`` was at
  +0.520 ns with its slow drivers unsized, and the crossing hold at the fast
  corner was 42 ps; ``power7`` fixed both and lost 2.3 ps of the fast
  corner's hold on a port.
* ``power2``'s ``buf_2`` leaves were not followed to the end, and nothing
  measured their clock pin slew.
* The ``--release`` run of ``power6`` ran beside its ``--record`` run and
  failed ``record`` on ``power_mw`` and ``setup_slack_ns``, which it compared
  with ``release11c``'s rows before the record run had written its own. Run
  again after it, it passed (SIGNOFF PASS, 30 passed).
* ``power8``'s ``--release`` run, after its record run, passed (SIGNOFF
  PASS, 30 passed), but the runs are not the clean ``make signoff`` that a
  release needs: the grade was built in a copy of the checkout, from
  ``power6``'s routed database for the rounds. The release run ``release12``
  then built it from nothing and got the same netlists, DEF and layout picture
  (``release_1.2.rst``).
* The branch balance stops after three rounds with 214 branches still
  changing by a stage, so some gated branches end a stage early or late.
  Sign-off's skew of 0.51 ns includes them.
* The extra DRC tables did not run on ``power1`` to ``power7``. Run ``drc_extra_grade12`` put
  ``power8``'s layout through them (``extra_drc.rst``).
* The address paths' slack of ``power7`` and ``power8`` was read in an
  OpenSTA session of our own on the final database with sign-off's slow
  parasitics and the flow's constraints, not in sign-off's reports, which
  list only the worst paths. The final cell split of ``power7`` was not read.
