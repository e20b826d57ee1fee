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
built on the updated kit from synthesis on; release 1.2's grade gates the
clocks of the registers that load on an enable and sizes its clock tree to
its load. Release 1.3 adds a mask of hot veto tiles to the
faster grade as a functional ECO on the grade's routed database.

The AXI front end, which all four databases share, now refuses a write that
had a beat held when the core entered reset (`doc/interface.rst`, section
"Core reset"), and all four databases were rebuilt with it: the frozen
database and its ECO, the faster grade and release 1.3. Their layouts are
those of this section; the releases' earlier layouts, with the front end as it
was, are in the sections further down and rebuild from their release commits.

![Routed layout of the faster grade, runs axifix2 and clean1](runs/gandak_trg_mu4_axifix2.png)

## The four databases with the mended front end

Run `clean1` built and signed off the four databases with one `make signoff`
in a clean clone of b52814f, from an empty `build/` (`runs/clean1.rst`). The
kernel stopped the ECO's replacement stage for want of memory, with two extra
DRC runs beside it, and `make signoff-eco` built the ECO again in the same
clone from that stage on. The databases equal those of run `axifix2`, which
built them in steps as the rebuild found faults in the flow
(`runs/split_write_mend.rst`): the final DEF files are the same, the GDS files
are equal apart from their write dates (`scripts/gds_same.py`), and every
figure of the `--record` runs is the same.

| Configuration | `--record` | `--release` | Own checks |
|---|---|---|---|
| `signoff/gandak_trg.toml` (release 1.0, frozen) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |
| `signoff/gandak_trg_eco.toml` (release 1.0, ECO on the updated kit) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 0 failed |
| `signoff/gandak_trg_mu4.toml` (faster grade, release 1.2) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | 0 failed |
| `signoff/gandak_trg_mask.toml` (release 1.3) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 0 failed |

Nothing needed `signoff/pending`.

| Target | Limit | Frozen | ECO (updated kit) | Faster grade (release 1.2) | Release 1.3 | Check |
|---|---|---|---|---|---|---|
| Setup, slow corner | 0 ns; release 1.3 at least +0.50 ns | +0.653 ns | +0.839 ns | +0.595 ns | +0.559 ns | slack |
| Setup at the typical and fast corners | 0 ns | +3.188 / +3.577 ns | +3.418 / +3.631 ns | +3.372 / +3.630 ns | +3.333 / +3.580 ns | slack |
| Hold at the slow, typical and fast corners, both modes | 0 ns; the grades at least +0.030 ns | +0.129 / +0.071 / +0.030 ns | +0.057 / +0.036 / +0.014 ns | +0.041 / +0.045 / +0.036 ns | +0.051 / +0.045 / +0.037 ns | slack |
| Crossing hold at the fast corner, `core_clk` to `axi_clk` and back | at least 0.05 ns | 0.084 / 0.160 ns | 0.099 / 0.087 ns | 0.141 / 0.160 ns | 0.151 / 0.161 ns | hand-off reports |
| Crossing skew between `core_clk` and `axi_clk` | 0.3 ns | 0.120 ns | 0.166 ns | 0.160 ns | 0.156 ns | `scripts/clock_skew.tcl` |
| SRAM clock ahead of the mean flop arrival, slow | 0.8 to 1.0 ns | 0.82 to 0.89 ns | 0.85 to 0.92 ns | 0.84 to 0.90 ns | 0.85 to 0.91 ns | `scripts/clock_skew.tcl` |
| Power, workload at 118.75 MHz, typical corner | grades at most 42.0 mW | 45.89 mW | 45.86 mW | 41.63 mW | 41.72 mW | power, `scripts/power_groups.py` |
| Clock pin slew, typical corner | 150 ps | 94 ps | 106 ps | 108 ps | 112 ps | clocks |
| Utilization | 62% at most | 56.79% | 57.12% | 58.56% | 58.88% | `scripts/utilization.tcl` |
| Standard-cell area | ECO at most 5% over the frozen | 1,334,876 um2 | 1,349,939 um2 (+1.13%) | 1,414,154 um2 | 1,428,247 um2 | goals, `scripts/eco_area.tcl` |
| Banned cells (mux4, delay cells, buf_1) | none on the updated kit | 10,395 (old kit) | 0 | 0 | 0 | `scripts/eco_area.tcl`, `scripts/banned_cells.py` |
| Cell count, synthesized | about 32,000; the grade about 49,352, within 20% | 34,850 (+8.9%) | the same netlist | 49,270 (-0.2%) | 49,774 (+0.9%) | `scripts/cell_count.py` |
| Cell count, final, clock tree and hold buffers apart | reported | 50,200 placed | 60,340 placed | 62,984, of which 5,075 clock tree and 2,740 hold | 63,749, of which 5,161 clock tree and 2,804 hold | `scripts/final_cells.py`, placement |
| Patch size (`frozen`) | reported | | 13,770 cells added, 3,649 removed, 6,734 resized, 3,478 moved, 34,928 nets routed again; pins, outline and clock trees unchanged | | 765 cells added, 0 removed, resized or moved, 1,651 nets routed again | frozen |
| Event time, workload and busy events | 600 cycles for the grades | 1,082, 1,293, 1,509 cycles | the same RTL | 570, 781, 997 cycles | 570, 781, 997 cycles | bench |
| Coverage, mutants | 90% of lines and branches, 26 of 30, 14 of 20 in control | 100% / 99.2%, 30 of 30, 19 of 20 | the same RTL | 100% / 98.8%, 30 of 30, 19 of 20 | 100% / 98.8%, 30 of 30, 19 of 20 | coverage, mutants |
| Static IR drop | 2.5% per rail | 0.08% | 0.07% | 0.07% | 0.07% | ir |
| DRC (main rules), LVS, routing, antennas, equivalence, gate-level runs | pass | pass | pass | pass | pass | drc, lvs, routing, antenna, equiv, rtl, gatesim |
| Scan shift (16 chains), four-state, flop resets, corner files | pass | pass, 1,040 cycles | pass, 1,040 cycles | pass, 1,044 cycles | pass, 1,100 cycles | own checks |

Figures are from the `--record` runs (`runs/signoff.csv`) and the own checks
of `clean1`, equal to those of `axifix2`; the crossing hold is from `make
handoff` in the same clone, equal to that on `axifix2`'s databases
(`runs/handoff.rst`). The outline, pins, pin order and SRAM rows are those of
every earlier release (`make pins-check` passed on all four). Release 1.3's `[frozen]`
check holds it to the grade's final database of this run, with 194
clock-tree changes allowed by name.

The kit's extra DRC tables found no marker on the rebuilt frozen and release
1.3 layouts (runs `drc_extra_axifix2` and `drc_extra_mask`,
`runs/extra_drc.rst`). The rebuilt ECO and grade layouts have not been through
them (Status).

## Release 1.3

Release 1.3 adds three registers, `TILE_MASK0` to `TILE_MASK2` at 0x0030 to
0x0038, whose bits mask veto tiles that stick at 1 (`doc/interface.rst`,
section "Tile mask"), and `ID[15:8]` reads 2. It is a functional ECO on the
grade's final database: the RTL and bench changes are patches in `eco/mask/`
that `make mask-src` applies to copies, and `eco/mask/patch.tcl` edits the
routed database at each changed point with the start cells locked
(`doc/specification.rst`, section "Hot-tile mask (release 1.3)"). The fourth
database is `build/gandak_trg_mask/`, judged by `signoff/gandak_trg_mask.toml`.
Its figures with the mended front end are those of the table above (runs
`clean1` and `axifix2`); the record of the ECO's development, runs `mask1` to `mask4` on the
grade before the mend, is `runs/mask_eco.rst`, with the layout pictures of run
`mask3` and the added cells marked (`runs/gandak_trg_mask.png`,
`runs/gandak_trg_mask_detail.png`). `runs/gandak_trg_mask_axifix2.png` is the
rebuilt layout.

Its release run is `clean1` (above): `make signoff` from an empty `build/`
started at 02:13 UTC, release 1.3's configuration passed with `--record` at
05:13 and `--release` at 05:43, its own checks ended at 05:49, and the last
of the four, the ECO run a second time, ended at 06:47, 4 hours 33 minutes
after the start. The kit's extra DRC tables found no marker on its layout (run
`drc_extra_mask`, `runs/extra_drc.rst`).

Open in release 1.3:

- In run `mask3`, 193 of the repair round's 216 hold buffers sat on the map
  ports' paths: the mask's two clock leaves load the hub branch net above the
  map buffer's pin entry gate, whose 224 flops then clock 0.21 ns later at
  the slow corner (`runs/mask_eco.rst`). The rebuilt database added 765 cells
  where `mask3` added 943; how many of its hold buffers sit on those paths
  was not counted.

## Earlier releases

The sections below give the releases as they were released, with the AXI
front end before the mend; each rebuilds from its release commit (`git
checkout COMMIT` and `make signoff`): release 1.2 from 8155b82, release 1.1
from 180d049 and release 1.0 from 81f9a12. Their figures are those of the
named runs. The current databases are those of the section above.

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
  Runs `drc_extra_axifix2` and `drc_extra_mask` did the same on the frozen
  and release 1.3 layouts rebuilt with the mended front end (2 hours 45 and
  2 hours 48 minutes in the extra deck, no marker in any table). These runs
  are not part of `make signoff`, and the rebuilt ECO and grade layouts have
  not been through them. The density rules are not run.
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
  (`runs/corner_scaling.rst`). The rebuilt frozen database's route stage and
  repair rounds, and the ECO's rounds, still write them so; the frozen
  flow's clock trim writes its files with sign-off's scaling. The faster grade and the hand-off now scale as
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
  up for it. The mask flops' clock pins had the design's worst clock slew at
  the typical corner, 124 ps against the limit of 150 ps (the rebuilt
  database's worst is 112 ps). Only one of the
  default draw's 50 mutants lands in the mask's logic, so the mask's evidence
  rests mostly on eight faults put into copies of its RTL, each of which the
  patched bench caught (`runs/mask_eco.rst`).
- With the hand-off's corners corrected, the ECO's crossing paths keep 0.058
  ns of hold slack at the fast corner, not the 0.075 ns that the earlier
  hand-offs gave, so the integration notes now ask the chip for the two
  clock edges within 0.05 ns at the pins, where they asked 0.07 ns. The
  rebuilt ECO keeps 0.087 ns.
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
  criterion is the standard-cell area, which grew by 1.10% (1.13% in the
  rebuild).
- The SRAM clock lead window leaves little room: the clock stages place the
  SRAM clocks on estimates, and in the rebuild with the mended front end the
  frozen database and the grade needed SRAM clock buffers moved to another
  tree point on the routed database (the frozen flow's clock trim and the
  grade's SRAM clock stage); the ECO's repair rounds then found its SRAM
  clocks inside the window. Release 1.0's ECO kept a crossing skew of
  0.271 ns against the limit of 0.3 ns (0.166 ns in the rebuild).
- The frozen flow's clock trim assumes 0.16 ns for each AXI chain stage it
  adds, as the clock stage measured its stages; the two stages it added in
  `axifix2` moved the AXI crossing registers by 0.177 ns, since a stage added
  beside the chain's last one has almost no wire. It reads the route stage's
  extraction, whose corner files carry the scaling fault above.
- The front end's refusal of a write split across a core reset is reached by
  no drawn mutant; its evidence is the locked bench's eight directed writes
  and their failure on the RTL before the mend. Reads across a core reset
  are checked by the directed testbench (`make directed`,
  `runs/directed.rst`) on release 1.0's and the grade's RTL, not on release
  1.3's, and only where the interface states the answer: where a read taken
  ten or more cycles before the reset turns from OKAY to SLVERR is left to
  the design.
- The hand-off's timing models give each input's setup and hold as one
  number, written for a sharp edge at the pin, so the chip's input slew does
  not reach them: its setup view of the inputs is slightly optimistic and its
  hold view slightly pessimistic. The hand-offs of the earlier releases
  counted the block's own assumed drivers into the models' arcs
  (`runs/handoff.rst`, run `handoff_models` at 25a8375 on `axifix2`'s
  databases), which hid up to 41 ps of hold at the chip at the fast corner.

The locked limits give `cells = 64000`, a ceiling at twice the estimate,
since synthesis settings alone move the count by half (the first synthesis
gave 52,502). The project's own cell count check holds release 1.0's
synthesized netlist to about 32,000 and the faster grade's to its first
synthesis on the updated kit, 49,352 standard cells (41,991 logic cells and
7,359 of ABC's buffers, which the floorplan removes), both within 20%. The
kit update is the reason for the grade's size: without mux4 its selects are
two-input gates (`make unit-cells` gives the count per unit).

## Status

At commit 3930431 (the commits after it change records only), with the
databases of run `clean1`, built at b52814f, whose stage inputs and sign-off
configurations are unchanged since, unless named:

- Closed: the interface's "Framing" paragraph again says that `trk_ready` can
  be 0 for single cycles within a frame, while beat 31 is awaited and after
  the first beat of a frame begun at the edge after the one at which `RUN` is
  cleared, and the outcome table gives `trk_ready` one more cycle at 1 after
  `RUN` is cleared between frames. The directed testbench (`make directed`,
  `runs/directed.rst`) checks both on release 1.0's and the grade's RTL, and
  checks reads across a core reset there too (23 of 23 cases on each at
  8d0dfab, and in every CI run since).
- Closed: the hand-off's timing models leave out the constraints' driving
  cells, which the models had counted into every arc of a pin (up to 15.7 ps
  of clock-to-output and 41.1 ps of input hold at the fast corner, run
  `handoff_models` at 25a8375, `runs/handoff.rst`); `make handoff` in the
  `clean1` clone at 8d0dfab wrote the same models.
- Closed: the four databases with the mended front end, from one `make
  signoff` in a clean clone at one commit from an empty `build/`, each at
  SIGNOFF PASS with `--record` and `--release`, and the project's own checks
  (0 failed on each), equal to `axifix2`'s. The ECO's chain ran a second
  time after the kernel stopped its replacement stage for want of memory
  (`runs/clean1.rst`).
- Closed: the kit's extra DRC tables on the rebuilt frozen and release 1.3
  layouts, no marker (`runs/extra_drc.rst`).
- Closed earlier and still true: the AXI front end refuses a write with a beat
  held when the core enters reset (locked bench `reset_write`); the
  interface's framing, map, `IDLE` and reset-edge sentences and the
  integration notes' AXI reset window; `make handoff` and `make pins-check`
  of the four databases, run again in the `clean1` clone with the same views
  as from `axifix2`'s databases (`runs/handoff.rst`).
- CI: `make test` (`.ci/run`) on a clean clone of 8d0dfab with an empty HOME,
  16 passed, 0 failed, in 936 s, on a clean clone of 3930431, 16 passed,
  0 failed, in 1035 s, and on a clean clone of 0e0592d, 16 passed, 0 failed,
  in 1018 s.
- Open: the kit's extra DRC tables on the rebuilt ECO and grade layouts.
- Left open and listed (Known weaknesses): the rebuilt ECO's hold at the
  fast corner is +0.014 ns, its thinnest margin (limit 0; release 1.0's ECO
  kept +0.006 ns); the new refusal logic is reached by no drawn mutant; and
  the weaknesses of the earlier releases below as far as they still apply.

## Hand-off

`make handoff` builds the four databases' views into `build/handoff/frozen/`,
`build/handoff/eco/`, `build/handoff/mu4/` (the faster grade) and
`build/handoff/mask/` (release 1.3). They are built, not committed.

| File | Content |
|---|---|
| `gandak_trg.gds` | layout |
| `gandak_trg.lef` | abstract |
| `gandak_trg_{slow,typ,fast}.lib` | timing models, functional mode, one session per corner, without the constraints' driving cells |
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
| `make test` | the landing checks: `signoff run signoff/gandak_trg.toml --only lock,design,bench,mutants,coverage`, the kit update check and its faults, the faster grade's `--only lock,design,bench`, four-state run and `make gating-equiv`, release 1.3's patched sources with `--only lock,design,bench,mutants,coverage` and its four-state run, the ECO configuration's lock check, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, flop resets and four-state, and the directed testbench on release 1.0's and the grade's RTL |
| `make directed` | the directed testbench of reads across a core reset and of `trk_ready` within a frame, on release 1.0's and the grade's RTL (`runs/directed.rst`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make gating-equiv` | the grade's registers against release 1.1's grade RTL (from commit 180d049), with the AXI front end as it is now on both sides, each clock gate as a load enable, and its fault case |
| `make place` | synthesis, floorplan and placement |
| `make final` | clock tree, routing, the clock trim and the repair rounds on the routed database, port buffers, fill, final database, netlist and GDS |
| `make kit-update` | writes the updated kit views into `build/kit_update/` and checks them |
| `make eco-final` | the ECO on the frozen final database, to its own final database and GDS in `build/gandak_trg_eco/` |
| `make mu4-final` | the faster grade, synthesis to GDS, in `build/gandak_trg_mu4/` (`mu4-synth`, `mu4-place` and the other stages one at a time) |
| `make mask-final` | release 1.3: the patched sources (`mask-src`), their synthesis (`mask-synth`), the patch on the grade's final database (`mask-patch`), the repair rounds and the final database and GDS in `build/gandak_trg_mask/`; `make mask-image` draws the layout pictures with the added cells marked |
| `make unit-cells` | standard cells per design unit of both grades |
| `make handoff` | the hand-off views and reports of the four databases |
| `make signoff` | release 1.0 (frozen and ECO), the faster grade and release 1.3 from a clean checkout in four jobs, each configuration's sign-off with `--record` and then `--release` as soon as its database is built, and the project's own checks on each (`SIGNOFF_RUNS=""` gives one plain run of each) |

`make test` is the test command. It prints one line per check and closes with a
count of passed and failed checks.
