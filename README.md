# Gandak-TRG

Gandak-TRG is the tracker veto filter of a gamma-ray telescope's trigger ASIC.
For each event it takes 32 tower-views of tracker hits, checks every road of
eight 512-road tables against them, fits a line through each surviving road,
projects it to the veto-tile plane and the calorimeter top, and sends one
16-bit accept word to the event builder. It is one flat block, `gandak_trg`,
in IHP SG13G2 at 118.75 MHz, with eight 512 x 64 SRAMs in a 5:1 strip.

![Routed layout](runs/gandak_trg_final.png)

## Targets and results

Figures come from the full `signoff run` named `full2`, made by `make signoff`
on a clean clone of commit 628008a (RTL df53459), unless a row names another
run. The run ended in **SIGNOFF PASS**, with every check passing in both modes
(`func`, `shift`) at the slow, typical and fast corners. Run records are in
`runs/`, this pass in `runs/second_full_pass.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty, extracted | 0 ns at 8.421 ns | +0.600 ns (typical +3.171, fast +3.566) | `full2`, slack |
| Hold at the slow, typical and fast corners, 50 ps uncertainty | 0 ns | +0.119 / +0.076 / +0.024 ns | `full2`, slack |
| Slew, capacitance and fanout | Liberty and SDC | pass, SRAM `A_DOUT` held to 64 fF | `full2`, electrical |
| Port budgets (tracker 3.4 ns, maps 3.8 ns, veto 4.2 ns, AXI 7.6 ns) from the mean clock arrival | SDC no easier than the specification | pass | `full2`, sdc, constrained, clocks |
| Clock skew between `core_clk` and `axi_clk` at the crossing registers, extracted | 0.3 ns | at most 0.194 ns at every corner | `full2`, `scripts/clock_skew.tcl` |
| SRAM clock ahead of the flops, slow corner | 0.8 to 1.0 ns | 0.82 to 0.95 ns on the tree stage's estimate, 0.86 to 1.00 ns extracted | clock stage, `full2` `scripts/clock_skew.tcl` |
| Core clock insertion delay and skew, slow corner | none | 3.68 ns mean, 0.61 ns skew over 13,223 flops | `full2`, clocks |
| Utilization | 52% at the start | 51.8% at the floorplan, 56.9% signed off | floorplan, `full2` |
| Event time, `MATCH_UNITS` = 3 | 512 x 2 + 88 = 1,112 cycles | 1,082 cycles (`event_overhead_cycles` 58) | bench `workload` |
| Merged survivor to decision register | 10 cycles | 5 cycles, held by an RTL assertion | bench, every run |
| Cell count | about 32,000 | 34,898 synthesized (+9.1%), 33,043 without buffers and ties | `full2`, `scripts/cell_count.py` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `full2`, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (one survivor, see below) | `full2`, mutants |
| Equivalence, RTL match, gate-level runs | pass | pass | `full2` |
| Routing, antennas, grid, placement, macros, crossings, structure | pass | pass, no router marker | `full2` |
| Power, workload at 118.75 MHz, typical corner | none | 46.1 mW (clock 19.1 mW, SRAMs 5.2 mW) | `full2`, power |
| Static IR drop | 2.5% per rail | 0.09% (1.03 mV worst), feed points at assumed chip strap crossings | `full2`, ir |
| DRC and LVS | no marker | pass; DRC ran the kit's main rules only (below) | `full2`, drc, lvs |
| Scan shift through all 16 chains at 25 MHz on the final netlist | every bit out as shifted in | pass, 1,036 shift cycles | `full2`, `scripts/scan_shift.sh` |
| Late kit update (ECO) | no banned cell, area growth 5% or less | not started; the final database has 10,551 banned instances (mux4 and buf_1), whose planned replacement is estimated at -0.96% of the cell area | `full2`, `scripts/eco_area.tcl` |

Outline (frozen with the RTL): die 4,734.72 x 960.12 um (4.546 mm2), core
4,725.12 x 945.00 um. The SRAMs sit in two rows along the long edges with
their pins facing the central band, and the hub with the fit, decision and
port registers sits in the middle.

## Status

Closed: the specification and review table, the reference model and the
self-checking testbench (11 runs, all passing), coverage and mutants, the RTL
freeze, synthesis with scan flops, the floorplan, power grid, scan chains,
placement, the clock trees, routing, the repair rounds on the routed
database, the GDS and the full sign-off (`full2`, SIGNOFF PASS), with the
project's own checks passing in the same `make signoff` run.

Left out or unmet, so read the pass with these in mind:

- DRC checks the kit's main rule tables only (`decks.extra_rules = false`, as
  a release does above 10,000 cells). On the first routed layout one of the
  extra tables ran flat on one thread for over an hour without finishing,
  while the other five extra tables found nothing. The extra rules and the
  density rules are not checked on the signed-off layout.
- Mutant 98 (the reset value of `u_hit_capture.east_beat_valid` inverted)
  survives. Its spurious beat only rewrites one east bitmap row, which the
  first complete frame writes again before any sweep reads it, so no output
  changes. An assertion inside the bench kills it in simulation, but sign-off
  does not allow the bench to reach inside the design.
- The route stage scales its extraction by 11% against sign-off's 12%, so its
  own figures are about 1% light. The repair rounds use 12%.
- The late kit update (ECO) has not been started.

The locked limits set a planned size of 64,000 cells, while the requirements
ask for about 32,000. The project's own cell count check holds the design to
32,000 (within 20%), since sign-off's size check at 1.5 times 64,000 would
pass nearly any netlist.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `gandak_trg.v` |
| `tb/` | self-checking testbench and its list of known misses |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test inputs and expected results (`make cases`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the block's Tcl flow: synthesis, floorplan, grid, placement, clock tree, routing, finish, ECO |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks and flow helpers |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the tools of the `chip` machine image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`. Sign-off is the machine's `signoff` command, which
the project needs and does not contain; only `SIGNOFF PASS` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff run signoff/gandak_trg.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan and placement |
| `make final` | clock tree, routing, the repair rounds on the routed database, fill, final database, netlist and GDS |
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`make test` is the test command. It prints one line per check and closes with a
count of passed and failed checks.
