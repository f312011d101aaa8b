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

![Routed design, run 19: registers coloured by unit, clock tree cells in magenta, the bank row across the middle](runs/layout.png)

The picture is the routed design of run 19 (`runs/19_pin_plan.rst`): the
eight bank macros in pairs across the middle, the two schedule tables at the
north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit and the clock tree cells in magenta. The ECO of
run 19 swapped no cell.

## Targets and results

The last design that was **signed off** is run 18 (`runs/18_deskew_fix.rst`),
the first run with the deskew fix, at commit f2112b4: its sign-off run
(`signoff run signoff/haddock_obr.toml --record`) ended in

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the project's own checks and `make views` passing beside it. The table
below gives run 18's figures, where no other run is named, and
`runs/signoff.csv` holds them.

Main has moved on since, and its head has **not been signed off**. It holds
release 1.0's pins from a pin plan, shift mode timed behind the clock gates
in the flow, the macros' clock buffers set by the clock stage, and a third
reset synchronizer stage for the lanes' read side. Run 19
(`runs/19_pin_plan.rst`, a clone of commit ab5e878) built all but the last
of these to GDS, with a kept copy of the reset synchronizer's last stage in
place of the third stage. Its sign-off run ended in

    SIGNOFF FAIL haddock_obr (not signed off): 25 passed; failed: crossings, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The crossings check rejected the reset copy, which main has replaced by the
third stage, and 4 pins broke the slow corner's slew limit (see Status). Its
setup passed at +8.1 ps with no SLVT swap, and its hold at +1.3 ps (FF, both
modes); every pin stands on the plan, and the clock report passed at both
corners before the ECO (core_clk skew 73.0 ps at SS).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 6581b10 | 17 (`runs/17_release.rst`) | sign-off and release bars (`--release`) both `SIGNOFF PASS`, 28 passed |
| 1.1 | not made yet | | the deskew fix with release 1.0's pins; its run from a clean checkout, `make views` and the release bars are open |

The repository carries no tags, so each release is named by its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the 12 sign-off runs pass, the last of them taking eleven deskew fault tests in turn; `make bench` runs all 24 tests alone, and 22 pass while `abort_backlog` and `stray_lead` fail (listed, see Status) | sign-off bench, `make bench` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20; the survivor is counter bit 18 | run 18, sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines and branches (951 lines, 385 branches) | run 18, sign-off coverage |
| Gate-level bench, synthesized and routed netlists | every run passes | every run passes on both netlists (24 of 24 items) | run 18, sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 57,542 at synthesis (13,915 flops), 60,976 routed with tree and hold cells, EB_DEPTH 14 | run 18 |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1); 57.4% routed, cell area 9,950 um2 | run 18, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings and exceptions pass | run 18 |
| Scan chains | 16, one domain each | 16, longest 1,010 flops, in clock-tree order, none ending on a synchronizer stage; every chain shifts a pattern through in the routed netlist (1,266 cycles) | run 18, `make floorplan-final`, `make scan-shift` |
| Setup, every corner | no negative slack | +12.1 ps (func, SS), after 197 cells were swapped to SLVT on the routed design | run 18, sign-off slack |
| Hold, all corners and modes | no negative slack | func +8.9 ps (FF); shift +5.5 ps (FF), +13.7 ps (TT), after the 33 scan-input port cells were swapped to RVT | run 18, sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | electrical and clocks pass; worst clock slew 47.0 ps, worst port register skew 28.8 ps (core_clk, FF) against 47.1 ps | run 18, sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS and routing pass; DRC 0 markers in the judged rules (the deck ran on 85 of the die's 425 windows); 0 router violations, no overflow; the kit has no antenna rules | run 18 |
| Equivalence, RTL match | pass | equivalence passes; RTL match passes | run 18 |
| Power, static IR drop per rail | at most 2.5% | 98.4 mW on the workload (TT, the SRAM views' power an estimate); IR drop 0.99% VDD, 1.29% VSS | run 18, sign-off power and ir |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 223.9 to 296.6 ps, skew 72.7 ps (FF 125.9 to 197.6, skew 71.7), after the ECO swapped bank 1's low macro clock buffer to RVT; rx clocks at most 218.4 ps, skew at most 25.2 ps; cfg_clk mean 19.9 ps below core_clk's; every clock passes at both corners | run 18, `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | all 40 bits pass at both corners, worst 129.5 ps delay and 59.2 ps spread (SS) | run 18, `make gray-report` |
| SLVT share | at most 35% | 0.3% (197 cells; 34 RVT, the rest LVT) | run 18, `make vt-share` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs, coverage and mutants, the latency measurement, the constraints of
both modes, scan chains stitched by location and reordered along the clock
tree, an own core_clk tree that passes the clock report at both corners,
routing with no violation, the timing ECO on the routed database as a stage
of `make signoff`, a pin plan that holds release 1.0's pins (run 19 placed
all 708 on it), the flow's shift timing behind the clock gates, macro clock
buffers set by the clock stage (run 19: core_clk skew 73.0 ps at SS before
the ECO), GDS, the hand-off views with arcs on every scan port in
both modes (`make views`, made and read back in runs 17 and 18;
`doc/integration.rst`, which gives release 1.0's figures), and release
1.0. The RTL was frozen at commit 9a56465; the changes since, each with its
reason, are listed in `doc/plan.rst`, section RTL freeze.

Open:

- The deskew can still lose a good burst behind a lost marker in two
  cases, which the `make bench` runs `abort_backlog` and `stray_lead` show.
  After an abort, when the next marker is lost on the lane that still holds
  the rest of the aborted burst, the good burst behind a dead burst of 8 to
  14 words was lost in 12 of 16 cases, at leads of 3 to 6 words. With 3 or 4
  stray words in front of the next marker on a lost lane that leads by 5 or
  6 words, 3 of 16 cases lost a good burst. Both runs fail and stay in the
  testbench. They are not in the sign-off bench, because a failing run there
  stops sign-off from measuring coverage and mutants. The deskew fix of run
  18 closed the cases of `long_abort` and `stray_words` (4 and 8 of 16 lost
  in release 1.0), which are now in the sign-off bench.
- Release 1.1: main's head has not been built end to end. Its run from a
  clean checkout (`make signoff`, `make views`, `signoff run --release`) is
  open, and the integration notes keep release 1.0's figures.
- The third reset stage of the lanes' read side has passed `make bench`,
  latency and the four-state reset simulation only; sign-off's coverage,
  mutants, equivalence and crossings, and its timing after routing, come
  with the release run.
- Run 19's misses: the crossings check rejected its reset copy (replaced by
  the third stage), and the electrical check found 4 pins over the slow
  corner's 320 ps slew limit, the worst at hold buffer `hold10109` (342 ps).
  Global routing's estimate of the clock stage's hold cells' wires stayed
  under the routed ones (12.2 fF against 17.4 fF), so its repair left them.
  The ECO now gives the driver of each net over 290 ps at SS its faster
  flavor: on run 19's routed database it swapped 9 drivers to SLVT and
  took the worst pin to 294.7 ps, with hold in both modes kept. Its first
  end-to-end run is the release run.
- The one listed mutant survivor is counter bit 18 (262,144 lane-3 losses,
  and no counter can be loaded).
- The synthesis grew by 4,582 cells between runs 06 and 07 for 24 more flops,
  from ABC's mapping of the flat netlist.

The failing bench runs (`deskew_lost_burst`) and the mutant survivor stand in
`signoff/pending`.

## Deliverables

| Deliverable | State | Where |
|---|---|---|
| RTL, EB_DEPTH 14 | frozen at commit 9a56465, changes since listed in the plan | `rtl/`, `doc/plan.rst` |
| Specification, design review | up to date | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` |
| Testbench, latency bench, reference models | every sign-off run passes; `make bench` has two listed failing runs | `tb/`, `model/`, `tests/` |
| Constraints, `func` and `shift` | signed off in runs 16 to 18 | `constraints/` |
| Flow to GDS, timing ECO | runs 16 and 17 from clean checkouts, run 18 with the ECO's skew step; run 19 with the pin plan, shift timing and macro clocks, before two flow fixes (commit 46ce094) | `flow/`, `make signoff` |
| GDS, LEF, Liberty (func and shift, SS and FF), netlists, SPEF, SDC, Gray bus report | made and read back in runs 17 and 18 | `make views` into `build/views`, records `runs/15_views.rst`, `runs/17_release.rst` and `runs/18_deskew_fix.rst` |
| Integration notes | release 1.0, from runs 15 to 17 | `doc/integration.rst` |
| Sign-off record | run 18's figures; the verdicts of runs 16 and 17 for release 1.0; run 19's verdict and figures in its record | `runs/signoff.csv`, `runs/18_deskew_fix.rst`, `runs/17_release.rst`, `runs/19_pin_plan.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the model of the 64x28 table macro |
| `tb/` | self-checking testbench, kit cell models for simulation, the latency bench |
| `model/` | Python reference model, Murphi models of the reassembly protocol |
| `constraints/` | SDC by mode (`func`, `shift`), in ps |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing and final-view scripts on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the specification's limits, `signoff/pending` |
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
builds it to GDS and runs the sign-off, and `make views` writes the hand-off
views into `build/views`. The pin plan `flow/pin_plan.csv` holds release
1.0's signal pins, and `make pin-plan RELEASE_ODB=.../6_final.odb` writes it
again from that release's routed database.

## Test command

    make ci

It runs `signoff run signoff/haddock_obr.toml --only lock,design,bench`, the
model cases, the marker-to-bank latency measurement and the four-state reset
simulation, and beside them the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan and
scan target check, which holds every signal pin to the pin plan. Coverage
and mutants are judged in every full sign-off run.
