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

![Routed design, run 27: registers coloured by unit, clock tree cells in magenta, SLVT and RVT cells in black, the bank row across the middle](runs/27_layout.png)

The picture is the routed design of run 27 (`runs/27_reset_range_build.rst`):
the eight bank macros in pairs across the middle, the two schedule tables at
the north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit, the clock tree cells in magenta and the cells
that the timing ECO swapped in black.

## Targets and results

Main (commit cd7fade and later) is not signed off. Release 1.3 passed the
sign-off run but fails `make floorplan-final` (its routed cell area is 1.22
times the outline's figure, over the bound of 1.2), and main changes the
deskew, the lanes' reset report and the flow after it, with no layout built
from them yet. The table below is release 1.3's.

Release 1.3 is commit abb4faa, signed off in run 27, and it is what
`doc/integration.rst` describes. Against release 1.2 it carries the
reset report's range and the ageing sweep that no longer restarts (Status).
Run 27 built synthesis to GDS from a clean clone of commit caa63b6 at
twelve threads. At commit f520f06, which changes no stage input, `make
signoff` found every stage up to date. Its sign-off run failed only on the
record, whose figures are run 26's: cell area 10,742 against 10,146 um2,
64,214 synthesized cells against 58,632, wire length 526,725 against 494,703
um, and 1,278 excepted endpoints against 1,262. Run again with `--record` in
the same folder, which writes run 27's figures into `runs/signoff.csv`, it
gave

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed but one: `make floorplan-final` finds 10,742 um2
of routed cells against the 8,830 um2 from which the outline was sized, 1.22
times, over its bound of 1.2 (listed). The release bars (`--release`) were
not run. The table gives run 27's figures where no other run is named.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 6581b10 | 17 (`runs/17_release.rst`) | sign-off and release bars (`--release`) both `SIGNOFF PASS`, 28 passed |
| 1.1 | 1dadf7f (stages built from 0a3beaa) | 20 (`runs/20_release_build.rst`) | sign-off `SIGNOFF PASS`, 28 passed; release bars (`--release`) `SIGNOFF PASS`, 28 passed; `make views` passes, with the abstract byte for byte release 1.0's |
| 1.2 | c08003e (stages built from 6ff4854 and 9327935) | 26 (`runs/26_tree_build.rst`) | sign-off at c852aab `SIGNOFF FAIL` on the record only (four new bench figures), then with `--record` `SIGNOFF PASS`, 27 passed; release bars not run; `make views` passes, 708 pins equal to the plan |
| 1.3 | abb4faa (stages built from caa63b6) | 27 (`runs/27_reset_range_build.rst`) | sign-off at f520f06 `SIGNOFF FAIL` on the record only (four figures of the new RTL), then with `--record` `SIGNOFF PASS`, 27 passed; `make floorplan-final` fails on routed cell area (listed); release bars not run; `make views` passes, 708 pins equal to the plan |

The repository carries no tags, so each release is named by its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the 12 sign-off runs pass; `make bench` runs 39 tests alone, and 38 pass while `double_loss` fails (listed, see Status); at `EB_DEPTH` 24 all 39 pass | sign-off bench, `make bench` |
| Mutants | 26 of 30, 14 of 20 | bars met (27 of 30, 17 of 20); survivors counter bit 18, `in_step` in the deskew, the report range's merge and three places in lane 3's dead-marker select (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | passes | sign-off coverage |
| Gate-level bench, synthesized and routed netlists | every run passes | every run passes on both netlists (24 of 24 items) | sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 64,214 at synthesis (14,185 registers), 68,964 placed, EB_DEPTH 14 | sign-off size and placement |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1); 54.0% at the outline's cell area, 59.6% routed, cell area 10,742 um2, 1.22 times the outline's 8,830 against a bound of 1.2 (fails, listed) | sign-off placement, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings (11 of 11, one entry for each reset pin) and exceptions pass | sign-off |
| Scan chains | 16, one domain each | 16, longest 1,055 flops, none ending on a synchronizer stage; every chain shifts a pattern through in the routed netlist (1,311 cycles) | `make floorplan-final`, `make scan-shift` |
| Setup, every corner | no negative slack | +6.1 ps (func, SS), after the ECO swapped 453 cells to SLVT | sign-off slack |
| Hold, all corners and modes | no negative slack | +11.2 ps worst (FF, func and shift), after the ECO swapped 1 cell to RVT | sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | pass, no pin over a limit | sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS and routing pass; DRC 0 markers in the judged rules (86,306 markers in rules that stock blocks break too, which sign-off does not judge); 0 router violations, no overflow; the kit has no antenna rules | sign-off |
| Equivalence, RTL match | pass | both pass | sign-off |
| Power, static IR drop per rail | at most 2.5% | 99.8 mW on the workload (TT, the SRAM views' power an estimate); IR drop 1.29% worst | sign-off power and ir |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 227.9 to 283.0 ps, skew 55.2 ps (FF 127.2 to 191.1, skew 63.9); rx clocks at most 230.3 ps, skew at most 38.0 ps; cfg_clk mean 18.7 ps below core_clk's; every clock passes at both corners | `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | all 40 bits pass at both corners | `make gray-report` |
| SLVT share | at most 35% | 0.7% | `make vt-share` |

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

Release 1.3 carries, against release 1.2:

- A lane's report of markers dropped in reset carries the tags of the first
  and the last of them, and every other lane drops a marker in that range
  that it stores within 14 core cycles of the report, as it reaches the
  head. The older-tag discard also pops a lane whose marker was dropped in
  the meantime. `make bench` runs `reset_flush_short` and
  `reset_flush_start` pass (release 1.2: 128 and 122 of 675 cases lost a
  burst), and so do the new runs `reset_flush_sweep` (lane resets, release
  1.2: 179 of 780 cases), `core_flush_sweep` (core resets, 75 of 780) and
  `reset_pattern` (payload words with the marker pattern in the reset's last
  words and the next burst 21 ns after the rise, 657 of 713) at `EB_DEPTH`
  14 and 24.
- The ageing sweep steps from one aged source to the next and no longer
  starts again at source 0 at a boundary. `make bench` run
  `ageing_short_epochs` passes (release 1.2: 80 pages of aged frames still
  taken 125 core cycles after the boundary, and a 60-page frame cut short).
- The sign-off configuration's reason for `rst_core_n` states that the cfg
  side reads the core's reset flag from one core flop, as it does.
- The clock stage moves the tree levels above the groups to follow them
  (run 27: `core_clk` skew 55.2 ps at SS and 63.9 ps at FF, where run 26 had
  66.7 and 73.6).
- `make bench` builds the design at another depth with `BENCH_EB_DEPTH`,
  CI runs the reset and ageing runs at `EB_DEPTH` 14 and 24, and the
  sign-off's coverage and mutants also run them, at one phase each, as an
  extra bench.

Open:

- A payload word with the marker pattern in the last 12 lane edges of a
  lane's reset is reported like a dropped marker, and can widen the range
  or push real dropped tags out of it. A review harness beside the bench
  lost bursts that arrived whole after the reset in 406 of 720 such cases
  at `EB_DEPTH` 14 and 401 of 720 at 24, reaching bursts about 18 lane words
  after the rise. The lane cannot tell payload from a marker in reset. No
  bench run covers it; `reset_pattern`, whose next burst comes 21 ns after
  the rise, passes.
- A second lane reset close to the first: in the same harness, release
  1.3's RTL lost a required burst in 2 of 1,440 cases of two lane resets up
  to 24 ns apart, 10 of 1,440 with the second reset inside the first
  report's window, 1 of 2,160 with the reset lane lagging and 1 of 1,008
  with a core reset during a lane reset, because an older discarded tag
  could replace a newer one. Main keeps the newer tag (below) and loses 1 of
  1,440, where a lagging lane's report comes two to five cycles after it is
  ready. No bench run covers these cases.
- `make floorplan-final` fails on run 27: 10,742 um2 of routed cells, 1.22
  times the 8,830 um2 from which the outline was sized, over the bound of
  1.2. The outline needs a new figure and a new layout.
- `make bench` run `double_loss` fails: behind a failed header, a lane
  that leads by 6 words and loses two markers in a row loses the next good
  burst in 3 of 900 cases.
- Mutant survivors: counter bit 18, `in_step`'s arming after an abort in
  the deskew (mutant 31), the merge of two reports' first tags (mutant 14),
  and three places in lane 3's dead-marker select (mutants 92, 102, 104).
- The record check holds the count of excepted endpoints to an absolute
  difference ("1278, recorded as 1262 (within 0.02)") where the stated
  bound for the record is 2%. Not looked into further.

Each of the design's misses stands in `signoff/pending`.

On main after release 1.3, and not yet laid out or signed off: the deskew
keeps the newest of the tags discarded in one cycle, keeps the tag held so
far while a report's window is open when a discard would replace it with an
older one, and no longer takes the tag of a marker dropped by the report's
range. `make bench` gives the same verdicts as on release 1.3 (38 of 39
runs pass, `double_loss` fails as listed).

## Deliverables

| Deliverable | State | Where |
|---|---|---|
| RTL, EB_DEPTH 14 | frozen at commit 9a56465, changes since listed in the plan; main's deskew differs from release 1.3's by the kept discarded tag (Status) | `rtl/`, `doc/plan.rst` |
| Specification, design review | up to date with main | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` |
| Testbench, latency bench, reference models | every sign-off run passes; `make bench` has listed failing runs | `tb/`, `model/`, `tests/` |
| Constraints, `func` and `shift` | the lane reset pins have a zero input delay on `core_clk` since release 1.1; every timing check passes in run 27 | `constraints/` |
| Flow to GDS, timing ECO | run 27 at twelve threads, signed off with `--record`; `make floorplan-final` fails on routed cell area (listed) | `flow/`, `make signoff` |
| GDS, LEF, Liberty (func and shift, SS and FF), netlists, SPEF, SDC, Gray bus report | made and read back for release 1.3 in run 27 (708 pins equal to the plan, 324 port groups and arcs in 4 models) | `make views` into `build/views`, records `runs/15_views.rst`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/26_tree_build.rst` and `runs/27_reset_range_build.rst` |
| Deskew ECO on release 1.1 | replaced by the builds from RTL (runs 24 to 27); its scripts and patches stay in `eco/`, outside the build and CI, and run at commit ba4fb1d (`make eco-bench`, `make eco`, `make signoff-eco`) | `eco/`, `runs/22_deskew_eco.rst`, `runs/23_eco_routing.rst` |
| Integration notes | release 1.3 with run 27's figures; the tables that run 27 did not measure again keep run 26's and say so | `doc/integration.rst` |
| Sign-off record | run 27's figures (written by `--record`); the verdicts of runs 17, 20, 24, 25, 26 and 27 | `runs/signoff.csv`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/24_reset_build.rst`, `runs/25_slew_build.rst`, `runs/26_tree_build.rst`, `runs/27_reset_range_build.rst` |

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
check, which holds every signal pin to the pin plan. At commit 6facda8, from
a clean checkout with an empty HOME, it took 987 s, on a machine shared with
a twelve-thread clock-tree and global-route job. Coverage and mutants are judged in every
full sign-off run.
