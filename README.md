# Haddock-OBR

Haddock-OBR is the egress burst deskew and reassembly port of an
optical-circuit-switched rack interconnect chip. It takes bursts from four
64-bit PHY lanes on their recovered clocks, aligns the lanes on the burst
marker, checks each burst against a two-table slot schedule and its CRC-32,
joins the fragments of 32 sources into frames in a 1024 x 256-bit paged
buffer of eight SRAM macros, and sends the completed frames out on a 256-bit
AXI4-Stream master at every epoch boundary. An AXI4-Lite slave loads the
schedule and reads counters. The block is one flat level, `haddock_obr`, on
ASAP7 at 1.0625 GHz.

![Routed design, run 29: registers coloured by unit, clock tree cells in magenta, SLVT and RVT cells in black, the bank row across the middle](runs/29_layout.png)

The picture is the routed design of run 29 (`runs/29_unplaced_reset_build.rst`):
the eight bank macros in pairs across the middle, the two schedule tables at
the north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit, the clock tree cells in magenta and the cells
that the timing ECO swapped in black, most of them in the lanes' and the
deskew's place arithmetic.

## Targets and results

The design is not signed off: its sign-off run passes, after a run that
wrote the record anew, but the project's floorplan check fails. Run 29 built main's RTL (commit 26b8a85) from
a clean clone to GDS at twelve threads, and at commit 6f1b959, which changes
only the timing ECO, the final stage and the sign-off ran again in the same
folder and gave

    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares with run 27's figures, and this RTL synthesizes to
1,961 more cells with 3% more wire. The sign-off ran again in the same folder with `--record`, which writes this run's figures to `runs/signoff.csv` in place of run 27's, and ended `SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Every project check passes
but one: `make floorplan-final` finds 10,949 um2 of routed cells against the
8,830 um2 from which the outline was sized, 1.240 times, over its bound of
1.2 (listed as `routed_cell_area`). The outline cannot take a new figure,
because the specification's limit fixes the die, and with its scan flops the
netlist holds 10,030 um2 at the floorplan, so the starting utilization at
that outline is 57.7%, not the plan's 54%. `make views` at 6f1b959 made and read back every view (708 pins equal to the plan, 324 port groups and arcs in 4 models). The release bars
(`--release`) were not run. The table gives run 29's figures where no other
run is named. Run 29's layout is not a release.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 6581b10 | 17 (`runs/17_release.rst`) | sign-off and release bars (`--release`) both `SIGNOFF PASS`, 28 passed |
| 1.1 | 1dadf7f (stages built from 0a3beaa) | 20 (`runs/20_release_build.rst`) | sign-off `SIGNOFF PASS`, 28 passed; release bars (`--release`) `SIGNOFF PASS`, 28 passed; `make views` passes, with the abstract byte for byte release 1.0's |
| 1.2 | c08003e (stages built from 6ff4854 and 9327935) | 26 (`runs/26_tree_build.rst`) | sign-off at c852aab `SIGNOFF FAIL` on the record only (four new bench figures), then with `--record` `SIGNOFF PASS`, 27 passed; release bars not run; `make views` passes, 708 pins equal to the plan |
| 1.3 | abb4faa (stages built from caa63b6) | 27 (`runs/27_reset_range_build.rst`) | sign-off at f520f06 `SIGNOFF FAIL` on the record only (four figures of the new RTL), then with `--record` `SIGNOFF PASS`, 27 passed; `make floorplan-final` fails on routed cell area (listed); release bars not run; `make views` passes, 708 pins equal to the plan |
| not a release | stages built from cd7fade, final stage and sign-off at 04966b6 | 28 (`runs/28_place_copies_build.rst`) | sign-off at cd7fade `SIGNOFF FAIL` on clock slew (16 pins at 62.1 ps at TT); at 04966b6 `SIGNOFF PASS`, 28 passed; `make floorplan-final` fails on routed cell area, 1.203 times the outline's figure (listed); release bars not run; `make views` at 6a6f46a passes, 708 pins equal to the plan |
| main, not a release | stages built from 26b8a85, final stage and sign-off at 6f1b959 | 29 (`runs/29_unplaced_reset_build.rst`) | sign-off `SIGNOFF FAIL` on the record only (synthesized cells and wire length against run 27's figures), then with `--record` `SIGNOFF PASS`, 27 passed; `make floorplan-final` fails on routed cell area, 1.240 times the outline's figure (listed); release bars not run; `make views` at 6f1b959 passes, 708 pins equal to the plan |

The repository carries no tags, so each release is named by its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the sign-off bench passes (20 of 20 items); `make bench` runs 45 tests alone, and 44 pass while `double_loss` fails (listed, see Status); at `EB_DEPTH` 24 all 45 pass | sign-off bench, `make bench` |
| Mutants | 85% of 30, 70% of 20 | bars met (26 of 30, 16 of 20); survivors counter bit 18, `in_step` in the deskew, the tag fallback's merge of first tags, the chained flag in `head_clean`'s select and `row_open`'s clear (reached only by runs outside the sign-off bench), the count of dropped words on a gap, and two places in lane 3's next-marker select (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | passes | sign-off coverage |
| Gate-level bench, synthesized and routed netlists | every run passes | every run passes on both netlists (24 of 24 items) | sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 66,175 at synthesis (14,453 registers), EB_DEPTH 14 | sign-off size and placement |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1), fixed by the specification's limit; 54.0% at the outline's cell area of 8,830 um2, but 57.7% at the 10,030 um2 that the netlist holds with its scan flops at the floorplan; routed cell area 10,949 um2, 1.240 times the outline's figure against a bound of 1.2 (fails, listed) | sign-off placement, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings (11 of 11, one entry for each reset pin) and exceptions pass | sign-off |
| Scan chains | 16, one domain each | 16, longest 1,084 flops, none ending on a synchronizer stage; every chain shifts a pattern through in the routed netlist (1,340 cycles) | `make floorplan-final`, `make scan-shift` |
| Setup, every corner | no negative slack | +4.4 ps (func, SS), after the ECO swapped 2,020 cells to SLVT | sign-off slack |
| Hold, all corners and modes | no negative slack | +10.9 ps worst (FF, func and shift), after the ECO swapped 3 cells to RVT | sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | pass, no pin over a limit; worst register clock pin 55.5 ps at TT | sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS and routing pass; DRC 0 markers in the judged rules (86,597 markers in rules that stock blocks break too, which sign-off does not judge); 0 router violations, no overflow; the kit has no antenna rules | sign-off |
| Equivalence, RTL match | pass | both pass | sign-off |
| Power, static IR drop per rail | at most 2.5% | 101.1 mW on the workload (TT, the SRAM views' power an estimate); IR drop 1.29% worst | sign-off power and ir |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 232.4 to 288.7 ps, skew 56.3 ps (FF 131.0 to 189.1, skew 58.1); rx clocks at most 237.3 ps, skew at most 43.1 ps; cfg_clk mean 23.7 ps below core_clk's; every clock passes at both corners | `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | all 40 bits pass at both corners | `make gray-report` |
| SLVT share | at most 35% | 2.8% | `make vt-share` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review tables (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs, coverage and mutants, the latency measurement, the constraints of
both modes, scan chains stitched by location and reordered along the clock
tree, an own core_clk tree, routing with no violation, the timing ECO on the
routed database as a stage of `make signoff`, a pin plan that holds release
1.0's pins, GDS, the hand-off views, and releases 1.0 to 1.3. The RTL
was frozen at commit 9a56465; the changes since, each with its reason, are
listed in `doc/plan.rst`, section RTL freeze.

Run 29's layout carries, against run 28's:

- After power-up, and after a core reset in which no lane word arrived,
  every lane starts at place 0, so a lane reset in the first burst after the
  schedule is started is placed from its report. New bench runs
  `reset_unplaced_epochs` and `reset_unplaced_pattern` (one-burst epochs, and
  payload words with the marker pattern in the reset's last words) lost a
  required burst in 171 of 294 and 109 of 392 cases on run 28's RTL and lose
  none now, at `EB_DEPTH` 14 and 24.
- A lane reset again before the deskew read its report is placed from
  chained fields of the next report (the first reset's stop count and every
  word lost since). Bench run `reset_twice` (686 cases, the second reset 0.1
  to 12 ns after the first rise) lost a required burst in 199 of 686 cases on
  run 28's RTL and loses none now, at both depths; `reset_second_lane` (816
  cases of two lanes reset close together) loses none.
- The timing ECO swaps the cells of the 20 worst paths of every short
  endpoint, for up to eight rounds: the lanes' `head_dead` flags stood at
  -101.5 ps routed and end at +4.4 ps.
- CI runs the new bench runs with the other reset runs at `EB_DEPTH` 14 and
  24.

Open:

- `make floorplan-final` fails: 10,949 um2 of routed cells, 1.240 times the
  8,830 um2 from which the outline was sized, over the bound of 1.2. The
  die is fixed by the specification's limit, and the netlist has grown since
  the outline was sized, so the starting utilization at that outline is
  57.7% against 54%. The area has to come down in the flow or the RTL.
- A lane that cannot be placed still falls back on the tag range: a lane
  that read a word with the loss mark since the last burst started, every
  lane after a core reset in which a lane word arrived (until the first burst
  starts), and a lane reset twice with a word dropped on its full buffer in
  between. There one-burst epochs or payload words with the marker pattern
  can still cost a burst that arrives whole after the reset.
- Two lane resets close together: a harness beside the bench lost a required
  burst in 1 of 1,440 cases at commit cd7fade, where the other lanes hold
  copies of the second lane's dropped markers for the two to four cycles
  until its report is read; the bench run written from that description
  loses none, so the case is not reproduced.
- Stray words before a lane reset move that lane's place; no bench run
  combines the two.
- `make bench` run `double_loss` fails: behind a failed header, a lane
  that leads by 6 words and loses two markers in a row loses the next good
  burst in 3 of 900 cases.
- Mutant survivors: counter bit 18, `in_step`'s arming after an abort in
  the deskew (mutant 32), the tag fallback's merge of first tags (2), the
  chained flag in `head_clean`'s select (18) and `row_open`'s clear (104),
  which only runs outside the sign-off bench reach, the count of words
  dropped in reset on a lane gap (100), and two places in lane 3's
  next-marker select (103, 107).
- The `head_dead` path runs through five adders from a report's counts to
  the copy compare and needs 2,020 SLVT swaps to meet timing; a restructured
  form passed `make bench` beside the run but is not on main or in a layout.
- The record check holds the count of excepted endpoints to an absolute
  difference where the stated bound for the record is 2%. Not looked into
  further.

Each of the design's misses stands in `signoff/pending`.

## Deliverables

| Deliverable | State | Where |
|---|---|---|
| RTL, EB_DEPTH 14 | frozen at commit 9a56465, changes since listed in the plan; run 29 is built from main's RTL | `rtl/`, `doc/plan.rst` |
| Specification, design review | up to date with main | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` |
| Testbench, latency bench, reference models | every sign-off run passes; `make bench` has listed failing runs | `tb/`, `model/`, `tests/` |
| Constraints, `func` and `shift` | the lane reset pins have a zero input delay on `core_clk` since release 1.1; every timing check passes in run 29 | `constraints/` |
| Flow to GDS, timing ECO | run 29 at twelve threads, `SIGNOFF PASS` after a run with `--record`; `make floorplan-final` fails on routed cell area (listed) | `flow/`, `make signoff` |
| GDS, LEF, Liberty (func and shift, SS and FF), netlists, SPEF, SDC, Gray bus report | made and read back for run 29's layout at commit 6f1b959 (708 pins equal to the plan, 324 port groups and arcs in 4 models) | `make views` into `build/views`, records `runs/15_views.rst`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/26_tree_build.rst`, `runs/27_reset_range_build.rst`, `runs/28_place_copies_build.rst` and `runs/29_unplaced_reset_build.rst` |
| Deskew ECO on release 1.1 | replaced by the builds from RTL (runs 24 to 29); its scripts and patches stay in `eco/`, outside the build and CI, and run at commit ba4fb1d (`make eco-bench`, `make eco`, `make signoff-eco`) | `eco/`, `runs/22_deskew_eco.rst`, `runs/23_eco_routing.rst` |
| Integration notes | run 29's layout: its changes, sign-off, clock insertion, slack and open items from run 29, the view and pin figures from run 28's where they name it | `doc/integration.rst` |
| Sign-off record | run 29's figures (written by `--record`); the verdicts of runs 17, 20, 24 to 29 | `runs/signoff.csv`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/24_reset_build.rst`, `runs/25_slew_build.rst`, `runs/26_tree_build.rst`, `runs/27_reset_range_build.rst`, `runs/28_place_copies_build.rst`, `runs/29_unplaced_reset_build.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the model of the 64x28 table macro |
| `tb/` | self-checking testbench, kit cell models for simulation, the latency bench |
| `model/` | Python reference model, Murphi models of the reassembly protocol |
| `constraints/` | SDC by mode (`func`, `shift`), in ps |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing and final-view scripts on OpenROAD-flow-scripts |
| `eco/` | the deskew ECO on release 1.1's routed database: patches, scripts and its sign-off configuration, kept outside the build; they run at commit ba4fb1d |
| `signoff/` | the sign-off configuration, the specification's limits, `signoff/pending` |
| `scripts/` | the project's own checks and helpers |
| `doc/` | the plan (specification, floorplan, clocking), interface, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/` | model cases; `tests/cases/` inputs that the project writes, `tests/fixtures/` files from elsewhere |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with pytest, and `rumur`
for `make model`.

## Build

`make` builds the flow through placement in `build/`, `make signoff`
builds it to GDS and runs the sign-off and the project's checks, and `make
views` writes the hand-off views into `build/views`. The flow runs at twelve
threads. The pin plan `flow/pin_plan.csv` holds release 1.0's signal pins,
and `make pin-plan RELEASE_ODB=.../6_final.odb` writes it again from that
release's routed database. `make bench` runs every testbench run, each in a
process of its own.

## Test command

    make ci

It runs, side by side, `signoff run signoff/haddock_obr.toml --only
lock,design,bench`, the reset and ageing bench runs that the sign-off
bench cannot hold (`reset_between_edges` reads the deskew's inputs through
the top of `make bench`, and the others take 20 to 40 s each) with the design
at `EB_DEPTH` 14 and again at 24, the model
cases, the marker-to-bank latency measurement, the four-state reset
simulation, and the flow through global placement with its checks, `signoff
run --early` on the placed database, and the floorplan and scan target
check, which holds every signal pin to the pin plan. At commit e908a96,
from a clean checkout with an empty HOME, `.ci/run` passed in about 15
minutes on an otherwise idle machine. Coverage and mutants are judged in
every full sign-off run.
