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
databases, each signed off.

![Routed layout of the faster grade](runs/gandak_trg_mu4.png)

## Release 1.1

@@RELEASE11@@

## Release 1.0

Release 1.0 is commit 81f9a12 and the run `release1`, made in one clean clone
of that commit. The frozen stages (synthesis to the final database) were built
from an empty `build/` in a clean clone of 887cf22, whose frozen inputs are
the same files, and the release clone took them over through the stage stamps.
The rebuilt frozen netlist is identical to that of `full2`, the run that
first signed off the frozen database, and so are its sign-off figures. `full2`
began at commit bb8fce9 and was brought forward to 628008a with the stage
stamps (`runs/second_full_pass.rst`). Every figure below is from `release1`. At 81f9a12,
`make signoff` then built the updated kit views and the ECO (replacement, two
repair rounds, GDS) and ran the project's own checks on both databases, all
passing. `signoff` refuses `--record` and `--release` in one run, so the two
`signoff run`s that this `make signoff` started with both flags stopped at
once, and each configuration was then run with `--record` (figures in
`runs/signoff.csv`) and again with `--release`:

| Configuration | `--record` | `--release` |
|---|---|---|
| `signoff/gandak_trg.toml` (frozen) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (record compared) |
| `signoff/gandak_trg_eco.toml` (ECO, updated kit views) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed (record compared) |

The release run's record is `runs/release_1.0.rst`, the ECO's
`runs/late_kit_update.rst` and the hand-off's `runs/handoff.rst`.

| Target | Limit | Frozen | ECO (updated kit) | Check |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty, extracted | 0 ns at 8.421 ns | +0.600 ns | +0.922 ns | slack |
| Setup at the typical and fast corners | 0 ns | +3.171 / +3.566 ns | +3.437 / +3.627 ns | slack |
| Hold at the slow, typical and fast corners, 50 ps uncertainty | 0 ns | +0.119 / +0.076 / +0.024 ns | +0.081 / +0.043 / +0.006 ns | slack |
| Slew, capacitance and fanout | Liberty and SDC | pass, SRAM `A_DOUT` held to 64 fF | pass | electrical |
| Port budgets (tracker 3.4 ns, maps 3.8 ns, veto 4.2 ns, AXI 7.6 ns) | SDC no easier than the specification | pass | pass | sdc, constrained, clocks |
| Clock skew between `core_clk` and `axi_clk` at the crossing registers | 0.3 ns | 0.194 ns | 0.271 ns | `scripts/clock_skew.tcl` |
| SRAM clock ahead of the mean flop arrival, slow corner | 0.8 to 1.0 ns | 0.86 to 1.00 ns | 0.87 to 0.92 ns | `scripts/clock_skew.tcl` |
| Core clock insertion delay and skew, slow corner | none | 3.68 ns, 0.61 ns | 3.79 ns, 0.67 ns | clocks |
| Utilization | 52% at the start, 62% at most | 56.87% | 57.20% | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | 4,545,900 um2 | 4,545,899 um2 | 4,545,899 um2 | goals |
| Standard-cell area | ECO at most 5% over the frozen | 1,338,492 um2 | 1,353,230 um2 (+1.10%) | goals, `scripts/eco_area.tcl` |
| Banned cells (mux4, delay cells, buf_1) | none after the ECO | 10,551 | 0 | `scripts/eco_area.tcl` |
| Macros, pins, pin order, outline, clock trees | unchanged by the ECO | | unchanged (one SRAM clock buffer fed from a later point, listed) | frozen, `scripts/eco_area.tcl`, `make pins-check` |
| Event time, `MATCH_UNITS` = 3 | 512 x 2 + 88 = 1,112 cycles | 1,082 cycles (`event_overhead_cycles` 58) | the same RTL | bench `workload` |
| Merged survivor to decision register | 10 cycles | 5 cycles, held by an RTL assertion | the same RTL | bench |
| Cell count, synthesized | about 32,000 | 34,898 (+9.1%) | the same netlist | `scripts/cell_count.py` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | the same | coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | the same | mutants |
| Equivalence, RTL match, gate-level runs | pass | pass | pass | equiv, rtl, gatesim |
| Routing, antennas, grid, placement, macros, crossings, structure | pass | pass | pass | signoff |
| Power, workload at 118.75 MHz, typical corner | none | 46.1 mW (clock 19.1 mW) | 46.2 mW (clock 19.5 mW) | power |
| Static IR drop | 2.5% per rail | 0.09% (1.03 mV) | 0.09% (1.07 mV) | ir |
| DRC (main rules) and LVS | no marker | pass | pass | drc, lvs |
| Scan shift through all 16 chains at 25 MHz | every bit out as shifted in | pass, 1,036 cycles | pass, 1,036 cycles | `scripts/scan_shift.sh` |
| No unknown control output after reset (four-state, Icarus) | none | pass on RTL and netlist | pass on the netlist | `scripts/four_state.sh` |
| Flop resets | no asynchronous reset pin in use | pass | pass | `scripts/check_flop_resets.py` |

Outline (frozen with the RTL, the same in both databases): die 4,734.72 x
960.12 um (4,545,899 um2, the limit's goal is at most 4,545,900), core 4,725.12 x
945.00 um. The SRAMs sit in two rows along the long edges with their pins
facing the central band, and the hub with the fit, decision and port registers
sits in the middle.

### Not checked, and why

- DRC runs the kit's main rule tables only (`decks.extra_rules = false`, as
  `--release` does above 10,000 cells). The extra tables were run once on the
  frozen layout with `signoff/gandak_trg_drc_extra.toml` (run `drc_extra`):
  the kit's `sg13g2_maximal.drc` ran flat on one thread for 2 hours 48
  minutes and found nothing in its 292 rules, and the main tables after it
  found nothing either (`runs/extra_drc.rst`). That run is not part of
  `make signoff`, and the ECO layout has not been through the extra tables.
  The density rules are not run.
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
  full towers and 1,509 with all 16 (bench run `busy` in `release1`,
  `runs/busy_events.rst`), against 1,082 for the
  physics-like workload, and `trk_ready` then stays low for all but 32 cycles
  of each event. The specification states the event time for the sustained
  workload and gives it against the survivor count.
- The route stage scales its extraction by 11% against sign-off's 12%, so its
  own figures are about 1% light. The repair rounds use 12%.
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
  limit of 0.3 ns (0.194 ns frozen).

The locked limits give `cells = 64000`, a ceiling at twice the estimate,
since synthesis settings alone move the count by half (the first synthesis
gave 52,502). The project's own cell count check holds the synthesized
netlist to about 32,000 (within 20%).

## Status

Closed, at commit 81f9a12 and run `release1` unless named:

- The specification, interface and review table (R1 to R10, S1 to S5), the
  reference model and the self-checking bench (12 runs, all passing), coverage
  and mutants, and the RTL freeze at df53459.
- The frozen database: synthesis with scan, floorplan, power grid, placement,
  clock trees, routing, repair rounds and GDS, signed off (`full2` first, and
  again in `release1` with the same figures).
- The late kit update: the updated kit views and their check, the ECO on the
  frozen database, and its sign-off with the updated corners and its own
  targets (area at most 5% over the frozen, no banned instance).
- The hand-off of both databases (`make handoff`), the pin orders in
  `doc/pins` and their check, and the integration notes.
- The kit's extra DRC tables on the frozen layout, once (run `drc_extra`, no
  marker).

Open: nothing in sign-off (no `signoff/pending`). The weaknesses above stay
listed. The ECO's fast-corner hold slack of 6 ps is the thinnest margin of
the release, and the ECO layout has not been through the extra DRC tables.

## Hand-off

`make handoff` builds both databases' views into `build/handoff/frozen/` and
`build/handoff/eco/`. They are built, not committed.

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
`scripts/pin_order.tcl`. `make pins-check` writes them again from both
databases and fails on any difference. `doc/integration.rst` says what the chip
must provide. Short excerpts of the reports are in `runs/handoff.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `gandak_trg.v` |
| `tb/` | self-checking testbench and its list of known misses |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test inputs and expected results (`make cases`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the frozen design's Tcl flow: synthesis, floorplan, grid, placement, clock tree, routing, repair rounds, finish, hand-off |
| `eco/` | the late kit update: updated kit views and their check, replacement of the banned cells, repair rounds |
| `signoff/` | sign-off configurations (frozen, ECO, extra DRC), locked limits, the project's own checks |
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
| `make test` | the landing checks: `signoff run signoff/gandak_trg.toml --only lock,design,bench,mutants,coverage`, the ECO configuration's lock check, the kit update check and its faults, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan and placement |
| `make final` | clock tree, routing, the repair rounds on the routed database, fill, final database, netlist and GDS |
| `make kit-update` | writes the updated kit views into `build/kit_update/` and checks them |
| `make eco-final` | the ECO on the frozen final database, to its own final database and GDS in `build/gandak_trg_eco/` |
| `make handoff` | the hand-off views and reports of both databases |
| `make signoff` | both databases from a clean checkout, both sign-off runs and the project's own checks on each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars; `signoff` takes the two only in separate runs) |

`make test` is the test command. It prints one line per check and closes with a
count of passed and failed checks.
