# Gandak-TRG

Gandak-TRG is the tracker veto filter of a gamma-ray telescope's trigger ASIC.
For each event it takes 32 tower-views of tracker hits, checks every road of
eight 512-road tables against them, fits a line through each surviving road,
projects it to the veto-tile plane and the calorimeter top, and sends one
16-bit accept word to the event builder. It is one flat block, `gandak_trg`,
in IHP SG13G2 at 118.75 MHz, with eight 512 x 64 SRAMs in a 5:1 strip.

Release 1.0 has three match units per lane. Its frozen design was signed off,
and a late kit update was then absorbed by an ECO on the routed database. The
faster grade has four match units, takes events about twice as fast, and is
built on the updated kit from synthesis on. Release 1.1 holds all three
databases, each signed off. Release 1.2 keeps release 1.0's two databases and
replaces the faster grade by one whose clock gating and clock tree sized to
its load cut its power from 50.6 to 41.3 mW; all three are signed off.
Release 1.3, in progress, adds a mask of hot veto tiles to the faster grade as
a functional ECO on release 1.2's routed grade, a fourth database that is
signed off on its own but not yet in a release run of all four.

![Routed layout of release 1.2's faster grade](runs/gandak_trg_mu4_power8.png)

## Release 1.3, in progress

Release 1.3 adds three registers, `TILE_MASK0` to `TILE_MASK2` at 0x0030 to
0x0038, whose bits mask veto tiles that stick at 1 (`doc/interface.rst`,
section "Tile mask"), and `ID[15:8]` reads 2. It is a functional ECO on
release 1.2's grade final database: the RTL and bench changes are patches in
`eco/mask/` that `make mask-src` applies to copies, and `eco/mask/patch.tcl`
edits the routed database at each changed point with the start cells locked
(`doc/specification.rst`, section "Hot-tile mask (release 1.3)"). The fourth
database is `build/gandak_trg_mask/`, judged by `signoff/gandak_trg_mask.toml`.
Release 1.0's sources, the grade's own files and the locked bench are not
touched, so the other three databases build as before.

Run `mask3` built it from release 1.2's grade final database of run
`release12`, whose build folder `make` took as up to date, and judged it with
the stage inputs of commit 848e117 (the later commits change a comment of
`eco/mask/patch.tcl`, add `signoff/gandak_trg_mask_drc_extra.toml` for the
extra DRC run and change records):

| Configuration | Plain run | `--record` | `--release` | Own checks |
|---|---|---|---|---|
| `signoff/gandak_trg_mask.toml` (release 1.3) | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 0 failed |

| Target | Limit | Release 1.2 grade (`release12`) | Release 1.3 (`mask3`) | Check |
|---|---|---|---|---|
| Setup, slow corner | at least +0.50 ns | +0.561 ns | +0.570 ns | slack |
| Hold at the slow, typical and fast corners, both modes | at least +0.030 ns | +0.022 / +0.044 / +0.034 ns | +0.041 / +0.044 / +0.040 ns | slack |
| Crossing hold at the fast corner, each direction | at least 0.05 ns | 0.153 / 0.167 ns | 0.164 / 0.171 ns | hand-off reports |
| Power, workload at 118.75 MHz, typical corner | at most 42.0 mW | 41.25 mW | 41.34 mW | power, `scripts/power_groups.py` |
| Crossing skew between `core_clk` and `axi_clk` | 0.3 ns | 0.135 ns | 0.142 ns | `scripts/clock_skew.tcl` |
| SRAM clock ahead of the mean flop arrival, slow | 0.8 to 1.0 ns | 0.81 to 0.98 ns | 0.82 to 0.99 ns | `scripts/clock_skew.tcl` |
| Clock pin slew, typical corner | 150 ps | 95 ps | 124 ps (a mask flop) | clocks |
| Utilization | 62% at most | 58.44% | 58.79% | `scripts/utilization.tcl` |
| Static IR drop | 2.5% per rail | 0.07% | 0.07% | ir |
| Cell count, synthesized | 49,352 within 20% | 49,323 | 49,854 (+1.0%) | `scripts/cell_count.py` |
| Cell count, final, with clock tree and hold buffers apart | reported | 62,887, of which 4,971 clock tree and 2,805 hold | 63,830, of which 5,057 clock tree and 3,021 hold | `scripts/final_cells.py` |
| Patch size (`frozen`) | reported | | 943 cells added (533 by the patch, 410 by the repair round), 0 removed, resized or moved, 2,045 nets routed again | frozen |
| Event time, workload and busy events, mask at 0 | 600 cycles | 570, 781, 997 cycles | 570, 781, 997 cycles | bench |
| Bench, coverage, mutants (patched bench) | 90% lines and branches, 26 of 30, 14 of 20 in control | | 12 runs pass, 100% / 98.8%, 30 of 30, 19 of 20 | bench, coverage, mutants |
| DRC (main rules), LVS, routing, antennas, equivalence | pass | pass | pass | drc, lvs, routing, antenna, equiv, rtl |
| Scan shift (16 chains, 1,100 cycles), four-state, flop resets, banned cells, corner files | pass | pass | pass | own checks |

`make handoff-mask` built the fourth database's views and `make pins-check`
passed on all four databases. The record of the ECO, with the patch's parts,
the runs that led to it, the stage times and the layout pictures with the
added cells marked (`runs/gandak_trg_mask.png`,
`runs/gandak_trg_mask_detail.png`), is `runs/mask_eco.rst`. Release 1.3's
worst paths are in `runs/worst_paths.rst`.

Open in release 1.3:

- The release run: one `make signoff` that builds all four databases from an
  empty `build/`, each at SIGNOFF PASS with `--record` and `--release` and
  the own checks, within five hours. It has not been run.
- The kit's extra DRC tables on release 1.3's layout have not been run.
- 193 of the repair round's 216 hold buffers sit on the map ports' paths: the
  mask's two clock leaves load the hub branch net above the map buffer's pin
  entry gate, whose 224 flops then clock 0.21 ns later at the slow corner
  (`runs/mask_eco.rst`). On the root net of the hub's tap (run `mask4`) the
  hub moved against the slots and the map ports' hold was worse. A branch net
  whose subtree holds no such gate was not looked for.

## Release 1.2

Release 1.2 changes the faster grade in place and leaves release 1.0 as it
is. The grade gates the clocks of 640 flops that load on an enable (the
register file's counters, the survivor buffers' counts, the lanes' parity
counts and the decision's sets and words), and its clock tree takes `buf_4`
leaves and is balanced from the timer's arrivals instead of the tree
builder's delay chains (`doc/specification.rst`, section "Clock gating and
power"). Its repair rounds bound every net's slew at 0.8 ns, repair hold to
40 ps, and give the paths between the two clocks 100 ps more. `make
gating-equiv` proves that every register of the grade loads as in release
1.1.

Release 1.2 is the run `release12`: one `make signoff` in a clone of commit
8155b82 (stage inputs those of 6685fa7; the commits between them change
records only) whose `build/` was empty at the start. It rebuilt release 1.0's
frozen and ECO databases and release 1.2's grade from nothing, the
configurations side by side, ran each with `--record` and then `--release`
as soon as its database was built, then the project's own checks on each, in
3 hours 35 minutes (03:27 to 07:02 UTC), and closed with `signoff: 0 failed`:

| Configuration | `--record` | `--release` | Own checks |
|---|---|---|---|
| `signoff/gandak_trg.toml` (release 1.0, frozen) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |
| `signoff/gandak_trg_eco.toml` (release 1.0, ECO on the updated kit) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 0 failed |
| `signoff/gandak_trg_mu4.toml` (faster grade, release 1.2) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |

Release 1.0's synthesized netlist (MD5 `ef897cfab8f1508e69b1ff6bdfe4a1b6`)
and its final netlists and DEFs, frozen and ECO, are byte-identical to those
of `release1`, and the record runs wrote release 1.0's rows of
`runs/signoff.csv` unchanged and renewed the grade's. The grade's
synthesized and final netlists, DEF and layout picture are byte-identical to
those of run `power8`, which first built and judged these stage inputs, and its
GDS differs only in the write times of its headers. The run's record is
`runs/release_1.2.rst`, the power runs' `runs/power_recovery.rst`, and the
layout picture `runs/gandak_trg_mu4_power8.png`, which both runs wrote the
same. Release 1.1's figures are those of `release11c`.

| Target | Limit | Release 1.1 grade | Release 1.2 grade (`release12`) | Check |
|---|---|---|---|---|
| Power, workload at 118.75 MHz, typical corner | at most 42.0 mW | 50.63 mW | 41.25 mW | power, `scripts/power_groups.py` |
| Clock network (tree, gates, flops' internal power) | reported | 39.24 mW | 29.84 mW | `scripts/power_groups.py` |
| Free-running flops and clock buffers | reported | 3,500 flops, 1,180 buffers (1,124 `buf_8`) | 2,860 flops, 890 buffers (478 `buf_4`, 331 `buf_8`, 81 `buf_16`) | `scripts/power_groups.py` |
| Setup, slow corner | at least +0.091 ns | +0.091 ns | +0.561 ns | slack |
| Setup at the typical and fast corners | 0 ns | +3.322 / +3.547 ns | +3.420 / +3.645 ns | slack |
| Hold at the slow, typical and fast corners | fast at least +0.030 ns | +0.123 / +0.071 / +0.030 ns | +0.022 / +0.044 / +0.034 ns | slack |
| Crossing hold at the fast corner, each direction | over the chip's clock pin offset | 0.109 / 0.079 ns | 0.153 / 0.167 ns | hand-off reports |
| Core clock insertion delay and skew, slow corner | none | 3.71 ns, 0.73 ns | 3.75 ns, 0.51 ns | clocks |
| Clock pin slew, typical corner | 150 ps | 111 ps | 95 ps | clocks |
| Crossing skew between `core_clk` and `axi_clk` | 0.3 ns | 0.186 ns | 0.135 ns | `scripts/clock_skew.tcl` |
| SRAM clock ahead of the mean flop arrival, slow | 0.8 to 1.0 ns | 0.82 to 0.98 ns | 0.81 to 0.98 ns | `scripts/clock_skew.tcl` |
| Utilization | 62% at most | 57.85% | 58.44% | `scripts/utilization.tcl` |
| Standard-cell area | reported | 1,382,515 um2 | 1,408,452 um2 | goals |
| Cell count, synthesized | 49,352 within 20% | 49,352 | 49,323 (-0.1%) | `scripts/cell_count.py` |
| Cell count, final, with clock tree and hold buffers apart | reported | 60,806, of which 3,467 clock tree and 2,825 hold | 62,887, of which 4,971 clock tree and 2,805 hold | `scripts/final_cells.py` |
| Event time, workload and busy events | 600 cycles | 570, 781, 997 cycles | 570, 781, 997 cycles | bench |
| Static IR drop | 2.5% per rail | 0.08% | 0.07% | ir |
| DRC (main rules), LVS, routing, antennas | pass | pass | pass | drc, lvs, routing, antenna |
| Scan shift, four-state, flop resets, banned cells, corner files | pass | pass | pass | own checks |

The hand-off of all three databases (`make handoff`) ran in the release
clone and `make pins-check` passed on all three (`runs/handoff.rst`).
Run `drc_extra_grade12` put the grade layout through the kit's extra DRC
tables on one core beside the release run: no marker in the extra deck's 292
rules (3 hours 27 minutes), nor in the main tables after it
(`runs/extra_drc.rst`). Its GDS is `power8`'s, whose netlist and DEF
`release12` rebuilt byte-identical.

Left as they are in release 1.2:

- Hold at the slow and typical corners fell from +0.123 and +0.071 ns to
  +0.022 and +0.044 ns. The worst paths are scan paths from survivor buffer
  entries into bitmap rows. The specification names no margin there, and the
  fast corner's +0.034 ns holds release 1.1's +0.030 ns.
- Branch coverage of the grade is 98.8% (release 1.1: 99.2%): the parity
  count's hold arm behind its new gate is reached only with `scan_mode` high
  (`runs/release_1.2.rst`).

## Release 1.1

Release 1.1's grade is rebuilt from its release commit: `git checkout 180d049`
and `make signoff-mu4` (or `make signoff` for all three databases). Its
layout picture is `runs/gandak_trg_mu4.png`. Release 1.0's figures below hold
in release 1.2 too; the grade's columns are release 1.1's grade.

Release 1.1 is the run `release11c`: one `make signoff` in a clone of commit
180d049 (stage inputs those of 186b737; later commits add a diagnostic script,
records and documents only) whose `build/` was empty at the start. It rebuilt release
1.0's frozen and ECO databases and the faster grade from nothing, the
configurations side by side, ran each with `--record` and then `--release`
as soon as its database was built, then the project's own checks on each, in
3 hours 1 minute, and closed with `signoff: 0 failed`:

| Configuration | `--record` | `--release` | Own checks |
|---|---|---|---|
| `signoff/gandak_trg.toml` (release 1.0, frozen) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |
| `signoff/gandak_trg_eco.toml` (release 1.0, ECO on the updated kit) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 0 failed |
| `signoff/gandak_trg_mu4.toml` (faster grade) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |

Release 1.0's synthesized netlist (MD5 `ef897cfab8f1508e69b1ff6bdfe4a1b6`)
and its final netlists and DEFs, frozen and ECO, are byte-identical to those
of `release1`, and the record runs wrote release 1.0's rows of
`runs/signoff.csv` unchanged and renewed the grade's. Every figure below is
from `release11c`. The run's record is `runs/release_1.1.rst`, the grade's
`runs/faster_grade.rst`, the ECO's `runs/late_kit_update.rst`, the corner
files' fix `runs/corner_scaling.rst`, the worst paths `runs/worst_paths.rst`
and the hand-off's `runs/handoff.rst`. The first release run, `release11`,
closed with `signoff: 1 failed` (the grade's SRAM clock lead), and its grade
kept 19 ps of hold at sign-off for the 30 ps its rounds repaired to; both
causes are fixed in the flow (`runs/release_1.1.rst`).

| Target | Limit | Frozen | ECO (updated kit) | Faster grade (updated kit) | Check |
|---|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty, extracted | 0 ns at 8.421 ns | +0.600 ns | +0.922 ns | +0.091 ns | slack |
| Setup at the typical and fast corners | 0 ns | +3.171 / +3.566 ns | +3.437 / +3.627 ns | +3.322 / +3.547 ns | slack |
| Hold at the slow, typical and fast corners, 50 ps uncertainty | 0 ns | +0.119 / +0.076 / +0.024 ns | +0.081 / +0.043 / +0.006 ns | +0.123 / +0.071 / +0.030 ns | slack |
| Slew, capacitance and fanout | Liberty and SDC | pass, SRAM `A_DOUT` held to 64 fF | pass | pass | electrical, clocks |
| Port budgets (tracker 3.4 ns, maps 3.8 ns, veto 4.2 ns, AXI 7.6 ns) | SDC no easier than the specification | pass | pass | pass | sdc, constrained, clocks |
| Clock skew between `core_clk` and `axi_clk` at the crossing registers | 0.3 ns | 0.195 ns | 0.271 ns | 0.186 ns | `scripts/clock_skew.tcl` |
| SRAM clock ahead of the mean flop arrival, slow corner | 0.8 to 1.0 ns | 0.87 to 1.00 ns | 0.87 to 0.93 ns | 0.82 to 0.98 ns | `scripts/clock_skew.tcl` |
| Core clock insertion delay and skew, slow corner | none | 3.68 ns, 0.61 ns | 3.79 ns, 0.67 ns | 3.71 ns, 0.73 ns | clocks |
| Utilization | 52% at the start, 62% at most | 51.8%, 56.87% | 51.8%, 57.20% | 51.7%, 57.85% | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | 4,545,900 um2 | 4,545,899 um2 | 4,545,899 um2 | 4,545,899 um2 | goals |
| Standard-cell area | ECO at most 5% over the frozen | 1,338,492 um2 | 1,353,230 um2 (+1.10%) | 1,382,515 um2 | goals, `scripts/eco_area.tcl` |
| Banned cells (mux4, delay cells, buf_1) | none on the updated kit | 10,551 | 0 | 0 in the synthesized and final netlists and the final database | `scripts/eco_area.tcl`, `scripts/banned_cells.py` |
| Pins, pin order, outline, SRAM rows | the same in every database | | unchanged by the ECO | the same | frozen, `make pins-check` |
| Event time, workload | 512 ceil(4 / `MATCH_UNITS`) + 88 cycles | 1,082 of 1,112 cycles (3 units) | the same RTL | 570 of 600 cycles (4 units) | bench `workload`, goals |
| Busy events, 8 and 16 full towers | none (integration notes) | 1,293 and 1,509 cycles | the same RTL | 781 and 997 cycles | bench `busy` |
| Merged survivor to decision register | 10 cycles | 5 cycles, held by an RTL assertion | the same RTL | 5 cycles | bench |
| Cell count, synthesized | about 32,000; the grade about 49,352 | 34,898 (+9.1%) | the same netlist | 49,352 (its planned size) | `scripts/cell_count.py` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | the same | 100%, 99.2% | coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | the same | 30 of 30, 19 of 20 | mutants |
| Equivalence, RTL match, gate-level runs | pass | pass | pass | pass | equiv, rtl, gatesim |
| Routing, antennas, grid, placement, macros, crossings, structure | pass | pass | pass | pass | signoff |
| Power, workload at 118.75 MHz, typical corner | none | 46.1 mW (clock 19.1 mW) | 46.2 mW (clock 19.5 mW) | 50.6 mW (clock 19.8 mW) | power |
| Static IR drop | 2.5% per rail | 0.09% (1.03 mV) | 0.09% (1.07 mV) | 0.08% (0.99 mV) | ir |
| DRC (main rules) and LVS | no marker | pass | pass | pass | drc, lvs |
| Scan shift through all 16 chains at 25 MHz | every bit out as shifted in | pass, 1,036 cycles | pass, 1,036 cycles | pass, 1,044 cycles | `scripts/scan_shift.sh` |
| No unknown control output after reset (four-state, Icarus) | none | pass on RTL and netlist | pass on the netlist | pass on RTL and netlist | `scripts/four_state.sh` |
| Flop resets | no asynchronous reset pin in use | pass | pass | pass | `scripts/check_flop_resets.py` |

Outline (the same in every database): die 4,734.72 x 960.12 um (4,545,899
um2, the limit's goal is at most 4,545,900), core 4,725.12 x 945.00 um. The
SRAMs sit in two rows along the long edges with their pins facing the central
band, and the hub with the fit, decision and port registers sits in the
middle. The faster grade takes the core as fixed numbers.

The faster grade sets `MATCH_UNITS` to 4 through the define of its design
file `design_mu4.json`, which lists its own lane, match unit and survivor
buffer (`rtl/mu4/`), whose group and read selects are AND-OR on one-hot lines
decoded once per lane. Its synthesis has no mux4 cover, and every stage reads
the updated kit views, with sign-off's corner scaling and hold repaired to
30 ps without delay cells (`doc/specification.rst`, section "Faster grade").

### Release 1.0

Release 1.0 is commit 81f9a12 and the run `release1`, whose frozen stages came
over through their stamps from a clean clone of 887cf22, as
`runs/release_1.0.rst` says. `release11` and `release11c` reproduced its databases and its
sign-off figures exactly.

### Not checked, and why

- DRC runs the kit's main rule tables only (`decks.extra_rules = false`, as
  `--release` does above 10,000 cells). The extra tables were run once on the
  frozen layout with `signoff/gandak_trg_drc_extra.toml` (run `drc_extra`):
  the kit's `sg13g2_maximal.drc` ran flat on one thread for 2 hours 48
  minutes and found nothing in its 292 rules, and the main tables after it
  found nothing either (`runs/extra_drc.rst`). Run `drc_extra_eco` did the
  same on the ECO layout (2 hours 40 minutes in the extra deck, no marker).
  Run `drc_extra_grade1` put the first grade run's layout through them (no
  marker, 3 hours 5 minutes). Run `drc_extra_grade` put the grade layout signed off in
  `release11c` through them: no marker in the extra deck's 292 rules (3
  hours 36 minutes). The main tables after it found nothing
  either. Run `drc_extra_grade12` did the same on release 1.2's grade
  layout (3 hours 27 minutes in the extra deck, no marker in any table).
  These runs are not part of
  `make signoff`. The density rules are not run.
- The static IR drop is judged at feed points where the chip's TopMetal2
  straps are assumed to cross the block's TopMetal1 straps (one pair every
  150 um). A chip grid with another pitch needs the check again.
- Sign-off's power and IR rest on the bench's workload activity at the typical
  corner. The hand-off's IR reports use a stated vector-free activity instead.
- The hand-off timing models are for the functional mode only.

### Known weaknesses

- Mutant 98 (the reset value of `u_hit_capture.east_beat_valid` inverted)
  survives. Its spurious beat only rewrites one east bitmap row, which the
  first complete frame writes again before any sweep reads it, so no output
  changes. An assertion inside the bench kills it in simulation, but sign-off
  does not allow the bench to reach inside the design.
- Busy events take longer than the stated event time: 1,293 cycles with 8
  full towers and 1,509 with all 16 in release 1.0, 781 and 997 in the
  faster grade (bench run `busy`, `runs/busy_events.rst`), against 1,082 and
  570 for the physics-like workload, and `trk_ready` then stays low for all
  but 32 cycles of each event. The specification states the event time for
  the sustained workload and gives it against the survivor count, and the
  integration notes give the stretches for the concentrator.
- Release 1.0's route stage and repair rounds, frozen and ECO, write their
  typical and fast corner files with the wrong scaling: each corner's factor
  was applied as a step from the one before, while `adjust_rc` scales from
  the extraction, so the fast files hold 0.79 to 0.80 of the nominal
  capacitance where sign-off's hold 0.88. Their rounds therefore read
  fast-corner hold optimistic: the ECO's last round read 22 ps where sign-off
  reads 6 ps (run `release11`, `scripts/hold_view.tcl`). They are left as
  built, since their databases are the
  release's, and sign-off's figures do not depend on them
  (`runs/corner_scaling.rst`). The faster grade and the hand-off now scale as
  sign-off does, and `make own-checks-mu4` holds the grade's corner files to
  sign-off's ratios.
- Release 1.1's faster grade's setup slack is 91 ps, on the merge's read of a survivor
  buffer through the one-hot read select (`runs/worst_paths.rst`), and its
  fast-corner hold 30 ps, the margin its rounds repair to.
- Release 1.2's grade (runs `power8` and `release12`): `make gating-equiv` proves the
  registers with `scan_mode` low. With it high every gate is open, so in scan
  capture the decision's gated sets and words load in every cycle where
  release 1.1 held them. Its clock stage's branch balance adds 1,667 gated
  `buf_4` stages and stops after three rounds with some branches a stage off,
  and its hold at the slow and typical corners is +0.022 and +0.044 ns, on
  scan paths into bitmap rows.
- Release 1.3 (run `mask3`): the mask's clock leaves load the hub branch net
  above the map buffer's pin entry gate, which clocks its 224 flops 0.21 ns
  later at the slow corner, and 193 hold buffers on the map ports' paths make
  up for it. The mask flops' clock pins have the design's worst clock slew at
  the typical corner, 124 ps against the limit of 150 ps. Only one of the
  default draw's 50 mutants lands in the mask's logic, so the mask's evidence
  rests mostly on eight faults put into copies of its RTL, each of which the
  patched bench caught (`runs/mask_eco.rst`).
- The locked bench's `reset_write` run fails with `+seed=2`, 3 and 4 on
  release 1.2 and release 1.3 alike: a table write whose address beat was
  taken two cycles before a core reset and whose data beat came after it is
  answered OKAY, where the bench expects no OKAY. The interface's section on
  the core reset can be read either way, and sign-off runs seed 1 only. The
  bench is locked, so the run stays as it is.
- With the hand-off's corners corrected, the ECO's crossing paths keep 0.058
  ns of hold slack at the fast corner, not the 0.075 ns that the earlier
  hand-offs gave, so the integration notes now ask the chip for the two
  clock edges within 0.05 ns at the pins, where they asked 0.07 ns.
- The faster grade's clock stage carries three figures measured on its first
  run's final database (the AXI chain aimed 0.13 ns late, the SRAM clocks
  aimed at 0.87 ns, the reset synchronizer moved beside the AXI interface).
  A change that moves the tree can need them measured again. Even so one
  SRAM clock came out short and a stage after the repair rounds moved it, and
  slot 0's two SRAM clocks sit 0.02 to 0.03 ns inside their window.
- The ECO decodes the group selects once for each pair of select nets at the
  mux4 pins (884 decoders), not once per plane and lane as the plan had it, so
  the select nets' fanout rose and the first repair round buffered 298 of
  them. The decode per select register was not tried.
- The ECO has 2,936 mux4 cells fewer and about 12,300 gates more, so its
  logic is some 42,000 instances, 32% over the planned 32,000 that the
  project's cell count holds the synthesized netlist to. The kit update's exit
  criterion is the standard-cell area, which grew by 1.10%.
- The SRAM clock lead window leaves little room after the update: the ECO
  moved one SRAM's clock buffer to a later point of the tree, and the skew
  between the clocks at the crossing registers is 0.271 ns against the
  limit of 0.3 ns (0.195 ns frozen).

The locked limits give `cells = 64000`, a ceiling at twice the estimate,
since synthesis settings alone move the count by half (the first synthesis
gave 52,502). The project's own cell count check holds release 1.0's
synthesized netlist to about 32,000 and the faster grade's to its first
synthesis on the updated kit, 49,352 standard cells (41,991 logic cells and
7,359 of ABC's buffers, which the floorplan removes), both within 20%. The
kit update is the reason for the grade's size: without mux4 its selects are
two-input gates (`make unit-cells` gives the count per unit).

## Status

Release 1.3, in progress, at the stage inputs of commit 848e117 and run
`mask3` unless named:

- Done: the mask's RTL and bench patches, the reference model and cases, the
  interface, the specification and R20 to R23 in the review table; the
  patched bench's twelve runs, coverage and mutants in CI; the patch on
  release 1.2's grade final database and its repair rounds; the fourth
  database at SIGNOFF PASS in a plain run, with `--record` and with
  `--release`, and its own checks; its hand-off views, and `make pins-check`
  on all four databases.
- CI: `make test` (`.ci/run`) on a clean clone of 5496426 with an empty
  HOME, 14 passed, 0 failed, in 21 minutes (the commits after it change
  records only), and on 0cd66e8 before it, 14 passed in 20 minutes.
- In the clean clone of 0cd66e8, release 1.0's and the grade's synthesized netlists
  came out byte-identical to those of `release1` and `release12`
  (`ef897cfab8f1`, `20c023d088a5`), and release 1.3's equal to `mask3`'s
  (`aa5119b2fe25`). The stages after synthesis were not run there. Since
  `release12`'s commit no stage script or source of the three earlier
  databases has changed (`flow/gandak_trg/handoff.mk` only lists the fourth
  database's views).
- Run `mask3r`: in the same clone at commit ca5bb15, with release 1.2's grade
  final database of `release12` copied in, `make mask-final` rebuilt release
  1.3's final netlist and DEF byte-identical to `mask3`'s (`a12e885c76cf`,
  `bcb46bb7c031`).
- Open: the release run of all four databases from an empty `build/`, and the
  kit's extra DRC tables on release 1.3's layout
  (`signoff/gandak_trg_mask_drc_extra.toml` is written for it).
- Left open and listed for release 1.3 (Known weaknesses and
  `runs/mask_eco.rst`): the 193 hold buffers on the map ports' paths that the
  mask's clock leaves cost, the mask flops' clock pin slew of 124 ps (limit
  150 ps), the mask's evidence resting mostly on eight faults rather than
  drawn mutants, the locked bench's `reset_write` run failing with seeds 2 to
  4 on release 1.2 and 1.3 alike, and the hand-off's static drop on VDD
  rising from 0.29% to 0.40% (cause not traced).

Release 1.2, closed at the stage inputs of commit 6685fa7 and run
`release12` unless named:

- Release 1.2 as one clean `make signoff`: release 1.0's frozen database and
  its ECO, rebuilt from an empty `build/` byte-identical to `release1`'s, and
  release 1.2's faster grade, each at SIGNOFF PASS with `--record` and
  `--release`, and the project's own checks on each, `signoff: 0 failed`.
- The grade's clock gating with `make gating-equiv` (in CI), the locked
  bench on the new RTL, the grade's clock tree and repair rounds, 41.25 mW
  against 42.0 mW, and every sign-off target of release 1.1 held; R16 to R19
  in the review table.
- The hand-off of all three databases (`make handoff`) and `make pins-check`
  on all three, from the release clone.
- The kit's extra DRC tables on release 1.2's grade layout (run
  `drc_extra_grade12`, no marker in the extra deck or the main tables).
- Worst setup and hold paths of each signed-off database (`runs/worst_paths.rst`).
- CI: `make test` (`.ci/run`) on a clean clone of ba2338e with an empty
  HOME, 11 passed, 0 failed, in 12 minutes (the commits after it change
  records only).

Closed earlier, at the stage inputs of commit 186b737 and run `release11c`
unless named:

- The specification, interface and review table (R1 to R15, S1 to S5), the
  reference model and the self-checking bench (12 runs, all passing on both
  grades), coverage and mutants, and the RTL freeze at df53459.
- Release 1.1 as one clean `make signoff` of release 1.0's two databases and
  release 1.1's faster grade, `signoff: 0 failed`. Release 1.1's grade is
  rebuilt from commit 180d049.
- The faster grade: four match units with one-hot selects, built on the
  updated kit from synthesis on with release 1.0's outline, pins and SRAM
  rows, signed off, with its own checks (no banned cell, cell count against
  its planned size, utilization, clock skew and SRAM clock lead, scan shift,
  four-state, flop resets, corner files against sign-off's scaling).
- The pin orders in `doc/pins` and the integration notes.
- The kit's extra DRC tables on release 1.0's frozen and ECO layouts (runs
  `drc_extra` and `drc_extra_eco`, no marker) and on release 1.1's grade
  layout (run `drc_extra_grade`, no marker in the extra deck).

Open: nothing in sign-off (no `signoff/pending`), and no release 1.2 target.
Left open and listed: release 1.2's grade's hold at the slow and typical
corners (+0.022 and +0.044 ns, on scan paths; no margin is specified there),
its branch coverage of 98.8% (the parity count's hold arm, reached only with
`scan_mode` high), the untraced cause of the release run's 34 minutes over
`release11c`'s time, the density rules (never run), and the weaknesses above.
The thinnest margins of the released databases are the ECO's
fast-corner hold of 6 ps and release 1.2's grade's hold of 22 ps at the slow
corner and 34 ps at the fast corner (setup +0.561 ns). Release 1.0's route
stage and repair rounds keep the corner-file fault (above); its databases are
released as built.

## Hand-off

`make handoff` builds the four databases' views into `build/handoff/frozen/`,
`build/handoff/eco/`, `build/handoff/mu4/` (the faster grade) and
`build/handoff/mask/` (release 1.3). They are built, not committed.

| File | Content |
|---|---|
| `gandak_trg.gds` | layout |
| `gandak_trg.lef` | abstract |
| `gandak_trg_{slow,typ,fast}.lib` | timing models, functional mode, one session per corner |
| `gandak_trg.v` | netlist without supply pins, fill and antenna cells |
| `gandak_trg_{slow,typ,fast}.spef` | extracted parasitics (max, nominal and min RC) |
| `gandak_trg.{func,shift}.sdc` | constraints of each mode |
| `reports/` | worst setup and hold paths of each mode at each corner, static IR drop of VDD and VSS |

The pin orders of the north (tracker concentrator), south (event builder) and
west (chip integration) edges are committed in `doc/pins/`, written by
`scripts/pin_order.tcl`. `make pins-check` writes them again from the four
databases and fails on any difference. `doc/integration.rst` says what the chip
must provide. Short excerpts of the reports are in `runs/handoff.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `gandak_trg.v`; the faster grade's top, lane, match unit, survivor buffer, decision and register file in `rtl/mu4/` |
| `tb/` | self-checking testbench and its list of known misses |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test inputs and expected results (`make cases`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the frozen design's Tcl flow: synthesis, floorplan, grid, placement, clock tree, routing, repair rounds, finish, hand-off; the faster grade's settings and edits of each stage in `flow/gandak_trg_mu4/` |
| `eco/` | the late kit update: updated kit views and their check, replacement of the banned cells, repair rounds; in `eco/mask/` release 1.3's RTL and bench patches, database patch, repair rounds and make rules |
| `signoff/` | sign-off configurations (frozen, ECO, faster grade, release 1.3, extra DRC of each), locked limits, the project's own checks |
| `scripts/` | the project's own checks and flow helpers |
| `doc/` | specification, interface, integration notes, design review, pin orders |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the tools of the `chip` machine image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, tclsh with
tcllib and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain; only
`SIGNOFF PASS` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run signoff/gandak_trg.toml --only lock,design,bench,mutants,coverage`, the kit update check and its faults, the faster grade's `--only lock,design,bench`, four-state run and `make gating-equiv`, release 1.3's patched sources with `--only lock,design,bench,mutants,coverage` and its four-state run, the ECO configuration's lock check, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, flop resets and four-state |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make gating-equiv` | the grade's registers against release 1.1's grade RTL (from commit 180d049), each clock gate as a load enable, and its fault case |
| `make place` | synthesis, floorplan and placement |
| `make final` | clock tree, routing, the repair rounds on the routed database, fill, final database, netlist and GDS |
| `make kit-update` | writes the updated kit views into `build/kit_update/` and checks them |
| `make eco-final` | the ECO on the frozen final database, to its own final database and GDS in `build/gandak_trg_eco/` |
| `make mu4-final` | the faster grade, synthesis to GDS, in `build/gandak_trg_mu4/` (`mu4-synth`, `mu4-place` and the other stages one at a time) |
| `make mask-final` | release 1.3: the patched sources (`mask-src`), their synthesis (`mask-synth`), the patch on the grade's final database (`mask-patch`), the repair rounds and the final database and GDS in `build/gandak_trg_mask/`; `make mask-image` draws the layout pictures with the added cells marked |
| `make unit-cells` | standard cells per design unit of both grades |
| `make handoff` | the hand-off views and reports of the four databases |
| `make signoff` | release 1.0 (frozen and ECO), the faster grade and release 1.3 from a clean checkout in four jobs, each configuration's sign-off with `--record` and then `--release` as soon as its database is built, and the project's own checks on each (`SIGNOFF_RUNS=""` gives one plain run of each) |

`make test` is the test command. It prints one line per check and closes with a
count of passed and failed checks.
