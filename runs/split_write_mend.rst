Writes split across a core reset: the front end mended and the four databases rebuilt
======================================================================================

The miss
--------

The locked bench's ``reset_write`` run ends with eight directed high-half writes, in both beat
orders, whose first beat is taken at the ``axi_clk`` edge at which the core enters reset or one
to three edges before it, and whose other beat comes after the reset. On the RTL of commit
54e63d5 the run failed at seed 1 (``signoff run signoff/gandak_trg.toml --only bench`` on a copy
with that commit's ``rtl/gt_axi_frontend.v`` and the locked bench):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 16 s
           fail run/test=reset_write: BENCH FAIL: split write 0/0: address beat 0 axi_clk edges before
           the core reset, the other after it, answered 0; road 2785 reads 94894b1900000000, old
           96265b0000334456 (test reset_write, core cycle 70375)

The front end kept a held beat across the core reset (``address_held`` and ``data_held`` clear
only on a taken write response), answered SLVERR for a lost core only while ``req`` was high, and
raised ``req`` once the second beat came in after the reset, when ``core_alive`` was 1 again. The
table engine then committed the new high half with the holding register cleared by the reset.

The mend
--------

``rtl/gt_axi_frontend.v`` (commit b655c87) keeps a flag, ``write_lost``, set at an ``axi_clk``
edge at which a beat of a write is held or taken while the core is in reset or not yet alive
(``core_reset | ~core_alive``) and the write has not been passed to the core. A flagged write is
answered SLVERR once its last beat is in, ``req`` is not raised for it, and the flag clears with
the taken response. ``core_reset`` is 1 at an ``axi_clk`` edge from the edge at which the core
enters reset, or from the edge one ``core_clk`` cycle before it, so a beat taken at the entry
edge is caught; the readies fall at that same edge. Reads were looked at by reasoning, not by a
new test: a read is complete with its one beat and is passed to the core at once, or after the
access in progress, which the core answers while it is still in reset (at least 32 ``core_clk``
cycles), so it is answered SLVERR already.

Checks of the mend, on the RTL and benches of commit b655c87:

- The locked bench's twelve runs at seeds 1 to 8 (``+seed=N``) on release 1.0's, the grade's and
  release 1.3's RTL: all pass. ``reset_write`` at seeds 1 to 40 on release 1.0's RTL: all pass,
  each printing ``split writes across a core reset: 8 answered SLVERR``.
- Release 1.3's bench patch, regenerated against the locked bench: the same added and removed
  lines as before, now applying with no fuzz or offset.
- ``make gating-equiv``: 669 registers (14,180 bits) proven, the new flag among them, since both
  sides now take the front end as it is; the fault case still fails on ``parity_count``.
- ``make test`` (``.ci/run``) on a clean clone of 1c29047 with an empty HOME: 14 passed, 0
  failed, in 806 s. Coverage of release 1.0: 100% of lines, 99.2% of branches; of release 1.3:
  100%, 98.8%; mutants 30 of 30, 19 of 20 in control, on both. No drawn mutant falls in the new
  flag's logic, so its evidence is the locked bench's eight directed writes and the failing run
  above.

Runs
----

Every database holds the front end, so all four were rebuilt.

``axifix1``: one ``make signoff`` in a clean clone of b655c87, started 19:45 UTC. The faster
grade was built and signed off (``--record`` 29 passed, ``--release`` 30 passed), but its own
clock check failed: SRAM clocks 0.831 to 1.003 ns ahead of the mean core flop at the slow corner,
against 0.8 to 1.0 ns. The grade's SRAM clock stage moved only short leads, and
``u_slot1.u_lane_second`` read 0.955 ns in its view. The frozen database's ``--record`` run failed
``port_buffers`` in the electrical check: ``trk_ready`` sat on ``trk_ready_reg``'s net, which also
feeds three gates and the next scan flop, and the frozen flow has no step that puts a buffer on
every port. The frozen and ECO branches and release 1.3's sign-off were stopped.

``axifix2``: a clean clone of d3c830c, into which the later commits below were pulled, with
``build/`` on a cache folder of its own. In turn:

- d3c830c: ``flow/gandak_trg/port_buffers.tcl`` after the frozen flow's second repair round.
  ``make -j2 -k signoff-frozen signoff-eco`` built the frozen database, which passed sign-off
  (``--record`` 29, ``--release`` 30), but its own clock check read a crossing skew of 0.315 ns
  (limit 0.3) and SRAM clocks 0.763 to 1.024 ns ahead at the slow corner. The ECO's first repair
  round stopped with ``invalid command name "NULL"``: its split tie cells are named
  ``round1_tie_N``, and the frozen flow's first round had already used those names for 411 tie
  cells of its own.
- 27c0f2e: the grade's SRAM clock stage also moves a lead over 0.94 ns one tree point later. The
  grade's build folder of ``axifix1`` was copied into the clone, and ``make -j2 -k signoff-mu4
  signoff-mask`` took its stages up to the repair rounds as up to date (their inputs are the
  same at both commits) and rebuilt the SRAM clock stage, the grade's final database and
  release 1.3 from its patch on.
- c8b6214: the ECO's rounds name their new cells ``kit_ROUND_*``, and a short SRAM lead may take
  an earlier tree point.
- 8bf7755: ``flow/gandak_trg/clock_trim.tcl`` between the frozen flow's routing and its first
  repair round. ``make -j2 -k signoff-frozen signoff-eco`` rebuilt the frozen database from there
  and the ECO from the new frozen final database.
- 0d9db15: the ECO's ``--record`` run from ``make`` failed the ``frozen`` check, because its
  exception ``clock_sram_*`` matched no change (the trim had set the SRAM clocks and the ECO's
  rounds moved none). With the exception taken out, the ECO's ``--record`` and ``--release``
  runs were started by hand side by side on the same database (``signoff run
  signoff/gandak_trg_eco.toml -j 6 --record`` under the record lock, and ``--release``), and
  ``make own-checks-eco`` had already run on it.

The stages that changed, from the logs of ``axifix2``:

.. code-block:: text

   trim: 22:47:32 crossing registers: core 3.647 ns, AXI 3.392 ns (slow); SRAM clocks 0.723 to 0.972 ns ahead
   trim: 22:47:35 AXI chain: 2 stages added, now 26
   trim: 22:47:35 u_slot0.u_lane_first.u_sram.u_macro 0.723 ns ahead, clock_sram_u_slot0_u_lane_first from delaynet_156_core_clk to delaynet_155_core_clk
   trim: 22:47:35 u_slot1.u_lane_second.u_sram.u_macro 0.946 ns ahead, clock_sram_u_slot1_u_lane_second from delaynet_141_core_clk to delaynet_142_core_clk
   trim: 22:47:35 u_slot3.u_lane_second.u_sram.u_macro 0.972 ns ahead, clock_sram_u_slot3_u_lane_second from delaynet_106_core_clk to delaynet_107_core_clk
   trim: 22:51:20 detailed route done, 0 router markers, antenna check 0
   trim: 22:52:28 after: crossing registers: core 3.637 ns, AXI 3.569 ns (slow); SRAM clocks 0.786 to 0.853 ns ahead; setup 0.570 ns (slow), hold -0.009 ns (fast)
   ports: 23:07:37 1 outputs without a buffer of their own: trk_ready
   ports: 23:07:41 trk_ready: port_buffer_trk_ready on port_buffer_in_trk_ready
   eco: 23:50:05 round1: SRAM clocks 0.849 to 0.918 ns ahead (slow), 0 outside 0.8 to 1.0 ns
   sram_clock: clock_sram_u_slot1_u_lane_second from clock_registers_slot1_9_net to clock_tap_slot1_net_regs
   sram_clock: after, u_slot1.u_lane_second.u_sram.u_macro 0.803 ns ahead (slow)

The two AXI stages moved the crossing registers by 0.177 ns, not the 0.32 ns that the trim
assumes for two of the clock stage's stages, because a stage added beside the chain's last
one has almost no wire; the gap left, 0.068 ns, is under half a stage. After the trim the ECO's
repair rounds found every SRAM clock inside its window and moved none, so the earlier tree
point that c8b6214 lets them try was not used in this build.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS gandak_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 0 failed
   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks on the grade's database: 0 failed
   SIGNOFF PASS gandak_trg_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_mask: 31 passed; not applicable: rebuilt, levels, faults
   own checks on release 1.3's database: 0 failed
   SIGNOFF FAIL gandak_trg_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
           fail listed: 1 frozen.except names that match no change: clock_sram_*
   own checks on the ECO database: 0 failed
   (0d9db15: the exception taken out of signoff/gandak_trg_eco.toml)
   SIGNOFF PASS gandak_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own clock check on each database, slow corner:

.. code-block:: text

   frozen  PASS clock_skew: crossing skew (capture minus launch) -0.110 to 0.120 ns, SRAM clocks 0.824 to 0.894 ns ahead
   ECO     PASS clock_skew: crossing skew (capture minus launch) -0.158 to 0.166 ns, SRAM clocks 0.852 to 0.923 ns ahead
   grade   PASS clock_skew: crossing skew (capture minus launch) -0.160 to 0.157 ns, SRAM clocks 0.842 to 0.895 ns ahead
   mask    PASS clock_skew: crossing skew (capture minus launch) -0.156 to 0.151 ns, SRAM clocks 0.851 to 0.906 ns ahead

The figures of each database are in the README's table, taken from the ``--record`` runs'
``report.json`` and the own checks. Against the releases before the mend (``release12`` and
``mask3``): the frozen database's setup at the slow corner is +0.653 ns (was +0.600) and its hold
at the fast corner +0.030 ns (was +0.024); the grade's setup +0.595 ns (was +0.561), its hold
+0.041 / +0.045 / +0.036 ns (was +0.022 / +0.044 / +0.034) and its power 41.63 mW (was 41.25);
release 1.3's setup +0.559 ns (was +0.570), hold +0.051 / +0.045 / +0.037 ns (was +0.041 /
+0.044 / +0.040), power 41.72 mW (was 41.34), and its patch added 765 cells and routed 1,651
nets again (was 943 and 2,045). The layouts are not those of before: the netlists changed, so
placement, clock tree and repair differ, and the figures move with them.

Layout pictures
---------------

Each picture was written by the finish stage of its database (``flow/gandak_trg/layout_image.py``)
and copied into ``runs/``:

.. list-table::
   :header-rows: 1

   * - Picture
     - Run and database
   * - ``gandak_trg_axifix1.png``
     - ``axifix1``, frozen database whose ``--record`` run failed ``port_buffers``
   * - ``gandak_trg_mu4_axifix1.png``
     - ``axifix1``, grade whose own clock check read an SRAM clock 1.003 ns ahead
   * - ``gandak_trg_axifix2.png``
     - ``axifix2``, frozen database as signed off (8bf7755)
   * - ``gandak_trg_eco_axifix2.png``
     - ``axifix2``, ECO database as signed off
   * - ``gandak_trg_mu4_axifix2.png``
     - ``axifix2``, grade as signed off (27c0f2e)
   * - ``gandak_trg_mask_axifix2.png``
     - ``axifix2``, release 1.3 as signed off

The frozen database of ``axifix2`` at d3c830c, whose own clock check failed, was rebuilt in the
same folder from its clock trim on, so no picture of it was kept; it differs from the signed-off
one by the trim's two AXI chain stages, three SRAM clock connections and the repair that followed.

Not run here
------------

- One clean ``make signoff`` of all four databases from an empty ``build/`` at one commit: the
  rebuild ran in the steps above, in one clone, with the grade's stages up to its repair rounds
  from ``axifix1``.
- The kit's extra DRC tables on the rebuilt layouts.
- A test of reads across a core reset beyond the locked bench's ``reset_read`` run.
