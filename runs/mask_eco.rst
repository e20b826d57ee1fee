Hot-tile mask by ECO (release 1.3)
==================================

Release 1.3 adds the hot-tile mask (``TILE_MASK0`` to ``TILE_MASK2``) to the
faster grade as a functional ECO on release 1.2's grade final database. The
RTL and bench changes are the patches in ``eco/mask``, the database edit is
``eco/mask/patch.tcl`` with the cones that ``scripts/mask_patch.py`` takes from
the patched RTL's netlist, and three repair rounds (``eco/mask/repair.tcl``)
follow, as described in the specification (section "Hot-tile mask (release
1.3)"). Every run below started from release 1.2's grade final database as
``make`` took it as up to date in this checkout: the build folder of run
``release12`` (netlist 2d63a232d61b, DEF 199e9473d433). Release 1.3's
figures are those of ``mask3``, with the stage inputs of commit 848e117.

Bench and RTL
-------------

The patched bench passes its twelve runs on the patched RTL. With the mask at
0 the workload still takes 570 cycles per event and the busy events 781 and
997. Sign-off's coverage reads 100% of lines (585 of 585) and 98.8% of
branches (245 of 248), and 30 of 30 drawn mutants were killed, 19 of 20 in
control. The survivor in control is the reset value of ``east_beat_valid`` in
the hit capture, which release 1.2 left too. Eight faults put into copies of
the patched RTL outside the repository (the mask ignored in the decision, not
cleared by reset, every byte written on ``WSTRB[0]``, cleared by ``CLEAR``, one
tile's bit ignored, ``ID`` left at version 1, the mask taken when the map
arrives, the cell map masked) each failed the bench. The last of them is
caught only by the ``stop`` run's item for review finding R21. Only one of the
default draw's 50 mutants fell in the mask's logic (the decode of offsets 12 to
14), and it was killed, so the mask's evidence rests mostly on those faults.

The patched RTL synthesizes to 49,854 cells with the grade's script (release
1.2: 49,323), 1.0% over the planned 49,352. The new flops are named after the
``tile_mask`` bus (``tile_mask[24]_reg``). The copied cones reach 49 of
release 1.2's registers, all by name but one: release 1.2's synthesis named
the strobe flop ``u_register_file.cmd_strobe_reg`` after the register file's
port, which the patch script finds by the net that it drives
(``hub_cmd_data[32]``).

Patch
-----

The patch script's own count of what it added to the start database (run
``mask3``), none of it a resized or moved start cell:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - mask flops (``sg13g2_sdfrbpq_1``)
     - 96
   * - byte gates (``sg13g2_slgcp_1``)
     - 12
   * - gate enables and flop data, copied from the new netlist
     - 36 and 32
   * - tile gates at the decision's input (``nor2b``)
     - 96
   * - answer terms and the identification at ``hub_rsp_data``
     - 112
   * - table engine decode, register edits and strobes
     - 63
   * - clock leaf buffers (2) and balance stages (84, ``buf_4``)
     - 86
   * - total
     - 533

The start database has no cell left driving nothing after the edits, so none
is removed. The engine's edit is 63 cells, where a first version of the patch
script that copied the changed registers' whole cones from the new netlist
counted 214. Where an access to offsets 12 to 14 is taken, each changed
register's new next state is a constant or its present value, and elsewhere it
is the old next state, so ``ack`` takes an ``and2`` with the new decode,
``busy`` and ``cmd_valid`` an ``or2``, and the 34 answer fields a ``mux2``
that holds them. The answer's new terms sit in front of the response
register's data pins for the same reason, so the register file's read mux
stays as it is.

The patch script's own figures beside sign-off's ``frozen`` figures for the
final database, which also count the repair rounds' cells:

.. code-block:: text

   patch:   533 cells added, 0 removed, 866 nets to route again (patch.summary.txt)
   round1:  457 cells new, moved or resized, 806 nets to route again
   round2:  nothing to repair (scan shift)
   eco:     nothing to repair (functional)
   frozen:  cells_added 943  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 2045

The 410 cells of the repair round are 216 hold buffers, 126 wire and 67
fanout buffers and one slew buffer, all ``buf_2`` and ``buf_8``. The round
sized 19 start cells on its way and set them back to their masters before
routing, so no start cell is resized. Of the hold buffers 193 sit on the
map ports' paths into the map buffer's pin entry, and the next section gives
their cause.

Runs
----

``mask1``
   The first patch hung all twelve gates from the hub leaf nearest to them,
   ``clknet_leaf_29_clock_tap_hub_net``, which then drove 16 pins where the
   kit allows 8 (``round1.after.txt``: ``clkbuf_leaf_29_clock_tap_hub_net/X
   8 16 -8 (VIOLATED)``). Its first repair round also stopped at once:
   ``dont_touch`` on the start cells barred the resizer from putting a buffer
   in front of a start flop's pin (``[ERROR RSZ-3006] Failed to insert buffer
   before loads for net mask_hub_rsp_data_26__reg_net``). The rounds now run
   without ``dont_touch``, without pin swaps, buffer removal or downsizing,
   and set back every start cell that the resizer sized. The run was stopped
   after its first round.

``mask2``
   The gates went four to a leaf, on leaves 29, 30 and 27, within the fanout
   of 8. Sign-off passed every check but ``frozen`` (``clock_tree: 186
   changes``, the new gates, stages and flops, which ``except`` then named),
   and ``--record`` then gave SIGNOFF PASS with 30 passed. But the patch
   stage's hold at the slow corner read -0.184 ns before repair, and the
   round added 434 hold buffers, 349 of the round's cells within 60 um of the
   south edge. The leaf nets carry other gates: leaf 29 feeds the map
   buffer's pin entry gate, and with four more loads its output came 87 ps
   later with twice the slew (0.077 to 0.146 ns), and the pin entry's 224
   flops 0.25 ns later, so every map port's hold path had to be padded.
   ``cells_added`` read 1,146.

``mask3``
   The gates take two leaf buffers of their own (``mask_clock_leaf_0`` and
   ``_1``, six gates each) on the hub branch net nearest to them,
   ``clknet_3_4_0_clock_tap_hub_net``, which had five loads. Each gate takes
   seven ``buf_4`` stages, and the mask flops arrive at 3.81 to 3.84 ns at the
   slow corner against the hub flops' mean of 3.82 ns (``mask_clock.txt``).
   The patch stage's slow hold read -0.023 ns, one repair round was enough,
   and ``cells_added`` fell to 943. Sign-off passed every check. This is
   release 1.3's database.

``mask4``
   The two leaf buffers went on the root net of the hub's tap,
   ``clknet_0_clock_tap_hub_net``, in the hope that two more loads there move
   the whole hub alike. Each gate then needed eleven stages (581 cells added by
   the patch), and the slow hold before repair read -0.168 ns, again on the map
   ports (``map_tile[2]`` to ``u_map_buffer.pin_maps[2]_reg``, -0.17 ns), since
   the ports' budgets count from the mean of all flops and the hub moved
   against the slots. The run was stopped in its first round, and release 1.3
   keeps ``mask3``, rebuilt from the same stage inputs.

``mask3r``
   The same build in a clean clone of commit ca5bb15 (whose ``patch.tcl``
   differs from 848e117's in a comment), with ``release12``'s grade final
   database copied into its ``build/``: ``make mask-final`` wrote a final
   netlist and DEF byte-identical to ``mask3``'s (MD5 a12e885c76cf and
   bcb46bb7c031). Its stages took 54 s (synthesis), 1,068 s (patch), 1,051 s,
   80 s and 79 s (rounds) and 34 s (finish), beside a CI run.

Two more loads on the branch net still moved the pin entry: the branch
buffer's output slew rose from 0.095 to 0.133 ns, leaf 29 came 66 ps later,
and the pin entry gate (``sg13g2_slgcp_1`` driving 0.09 pF) turned that into
0.15 ns at its output, so ``u_map_buffer.pin_maps[66]_reg`` clocks at
4.168 ns where release 1.2's did at 3.959 ns. The 193 hold buffers on the map
ports' paths come from that shift. A branch net whose subtree holds no such
gate was not looked for in this session.

Before and after
----------------

Sign-off figures of ``release12`` for release 1.2's grade and of ``mask3``
for release 1.3 (its plain run, 31 passed; the ``--record`` run read the
same), with the project's own checks where named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, slow / typical / fast (ns)
     - +0.561 / +3.420 / +3.645
     - +0.570 / +3.410 / +3.625
   * - Hold, functional, slow / typical / fast (ns)
     - +0.022 / +0.044 / +0.034
     - +0.041 / +0.044 / +0.040
   * - Hold, scan shift, slow / typical / fast (ns)
     - +0.022 / +0.044 / +0.034
     - +0.041 / +0.044 / +0.040
   * - Crossing hold at the fast corner, each way (ns, hand-off reports)
     - 0.153 / 0.167
     - 0.164 / 0.171
   * - Power on the workload, typical corner (mW)
     - 41.25
     - 41.34
   * - Clock network (tree, gates, flops' internal power, mW)
     - 29.84
     - 29.92
   * - Crossing skew (ns)
     - 0.135
     - 0.142
   * - SRAM clock ahead of the mean flop, slow (ns)
     - 0.81 to 0.98
     - 0.82 to 0.99
   * - Clock pin slew, typical (ps)
     - 95
     - 124.2 (``tile_mask[33]_reg/CLK``)
   * - Utilization
     - 58.44%
     - 58.79%
   * - Static IR drop
     - 0.07%
     - 0.07%
   * - Cells, synthesized
     - 49,323
     - 49,854
   * - Cells, final
     - 62,887
     - 63,830, of which 5,057 clock tree and 3,021 hold

The setup path at the slow corner is release 1.2's own, from the vote
register's road-valid flop into a survivor buffer's drop counter, in slot 2,
and none of its cells changed. The worst hold paths
at the slow and fast corners are scan paths into the bitmap rows, now at the
40 ps to which the rounds repair (review finding R23), and at the typical
corner a map port's path into the pin entry.

Sign-off
--------

``signoff run signoff/gandak_trg_mask.toml`` on ``mask3``'s database, each run
with its own ``--out``:

.. code-block:: text

   plain:      SIGNOFF PASS gandak_trg_mask: 31 passed; not applicable: rebuilt, levels, faults
   --record:   SIGNOFF PASS gandak_trg_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   --release:  SIGNOFF PASS gandak_trg_mask: 31 passed; not applicable: rebuilt, levels, faults
   make own-checks-mask: own checks on release 1.3's database: 0 failed

``frozen`` reads ``0 changes`` for ports, pins, pin order, outline and
placement, and ``clock_tree: frozen.except allows 194 changes``: the two leaf
buffers, 12 gates, 84 stages and 96 flops, which is every change that it
reported (``listed``: no ``except`` name matches nothing). The
``equiv`` check proves the final netlist against the patched RTL's netlist and
``rtl`` against the patched RTL. The own checks' scan shift needs 1,100 cycles
for the 972 flops of chain 9, and with release 1.2's chain lengths it fails
as it must (``first chain 9: length 876, ... the output fits a length of
972``).

Power
-----

``scripts/power_groups.py`` on ``mask3``'s power table (sign-off's workload
activity at the typical corner):

.. code-block:: text

   | Group | Instances | mW |
   |---|---|---|
   | flops in every cycle | 2,860 | 14.01 |
   | flops behind a clock gate | 10,565 | 2.39 |
   | clock buffers in every cycle | 892 | 12.47 |
   | clock buffers below a gate | 4,165 | 0.39 |
   | clock gates | 535 | 0.95 |
   | SRAMs | 8 | 9.47 |
   | logic and hold buffers | 44,813 | 1.65 |
   | total | 63,838 | 41.34 |

   clock network (tree, gates and the flops' internal power): 29.92 mW, 72.4% of 41.34 mW

Against release 1.2's 41.25 mW the mask adds 0.09 mW. The two leaf buffers in
front of the gates toggle in every cycle (892 free-running clock buffers
against 890), and the gates' 84 stages and the 96 flops only while a gate is
open, on a write to its byte or a core reset.

Stage times
-----------

The first full build of the fourth database from release 1.2's final database
in this checkout (``mask3``, 8 threads, beside other runs), with
``stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis of the patched RTL (``mask1``, Yosys's own figure)
     - 38 s
   * - cones and patch, placement, clock balance, routing, fill, extraction
     - 1,082 s
   * - round 1, functional
     - 900 s
   * - round 2, scan shift
     - 75 s
   * - round 3, functional
     - 75 s
   * - finish
     - 26 s
   * - sign-off, plain run
     - 15 min
   * - own checks (``make own-checks-mask``)
     - 11 min

In ``release12`` the grade's final database was written 1 hour 56 minutes
into the run (05:23 UTC), and the run ended with the ECO's ``--release`` run
at 3 hours 35 minutes. The fourth database can only start there. Its build
takes about 36 minutes, and its two sign-off runs and own checks about 45
minutes more beside the other configurations' runs, so it should end near
3 hours 20 minutes into the run and leave the run's length set by release
1.0's ECO, well inside five hours. This is an estimate from the runs above,
each made beside others; the release run must show it.

Not run or not checked
----------------------

- The kit's extra DRC tables on release 1.3's layout were not run in this
  session.
- The release run of all four databases from an empty ``build/`` has not been
  run: the databases above were built from release 1.2's final database as
  this checkout's ``build/`` held it.
- The hand-off's static drop on VDD, on its vector-free activity, rose from
  0.29% (release 1.2) to 0.40% (limit 2.5%), where sign-off's drop on the
  workload stays at 0.07%. Where the worst point lies was not traced.
- The patched bench was not run with seeds other than sign-off's. With
  ``+seed=2`` to ``4`` the locked bench's ``reset_write`` run fails on
  release 1.2 and release 1.3 alike ("a write taken across the core reset was
  answered OKAY"): a write whose address beat was taken two cycles before a
  core reset and whose data beat came after it was answered OKAY, where the
  bench expects no OKAY. The interface's section on the core reset can be read
  either way. This is listed in the README.
