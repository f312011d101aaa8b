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

![Routed design, run 24: registers coloured by unit, clock tree cells in magenta, SLVT and RVT cells in black, the bank row across the middle](runs/24_layout.png)

The picture is the routed design of run 24 (`runs/24_reset_build.rst`):
the eight bank macros in pairs across the middle, the two schedule tables at
the north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit, the clock tree cells in magenta and the cells
that the timing ECO swapped in black.

## Targets and results

Release 1.1 is commit 1dadf7f, signed off in run 20
(`runs/20_release_build.rst`), and it is what `doc/integration.rst`
describes. Main has moved on. The deskew fix that was prepared as an ECO on
release 1.1, a lane reset that reaches the core side only at a core edge,
and a report of markers dropped in reset are now in the RTL. Run 24 built
that RTL from a clean checkout of commit 51b5328 with `make signoff` at
twelve threads, and its sign-off run gave

    SIGNOFF FAIL haddock_obr (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

so main is **not signed off**, and release 1.2 is not made. The electrical
check finds 27 pins over the 320 ps slew limit at SS, on clock-gate test
enables, and the record check holds the count of excepted endpoints (1,262)
to run 20's record (1,270). The commits after 51b5328 change the bench
(checks for the review cases R1 to R4), the docs and the records, and no
stage input of the layout. The table gives run 24's figures where no other
run is named.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 6581b10 | 17 (`runs/17_release.rst`) | sign-off and release bars (`--release`) both `SIGNOFF PASS`, 28 passed |
| 1.1 | 1dadf7f (stages built from 0a3beaa) | 20 (`runs/20_release_build.rst`) | sign-off `SIGNOFF PASS`, 28 passed; release bars (`--release`) `SIGNOFF PASS`, 28 passed; `make views` passes, with the abstract byte for byte release 1.0's |
| main | 51b5328 | 24 (`runs/24_reset_build.rst`) | sign-off `SIGNOFF FAIL`, 26 passed, electrical and record failed; not released |

The repository carries no tags, so each release is named by its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the 12 sign-off runs pass; `make bench` runs 32 tests alone, and 31 pass while `double_loss` fails (listed, see Status) | sign-off bench, `make bench` |
| Mutants | 26 of 30, 14 of 20 | bars met; survivors counter bit 18 and two in the deskew (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | passes | sign-off coverage |
| Gate-level bench, synthesized and routed netlists | every run passes | every run passes on both netlists (24 of 24 items) | sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 58,632 at synthesis (14,036 registers), EB_DEPTH 14 | sign-off size and placement |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1); 57.7% routed, cell area 10,060 um2 | sign-off placement, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings (11 of 11, one entry for each reset pin) and exceptions pass | sign-off |
| Scan chains | 16, one domain each | 16, longest 1,031 flops, none ending on a synchronizer stage; every chain shifts a pattern through in the routed netlist (1,287 cycles) | `make floorplan-final`, `make scan-shift` |
| Setup, every corner | no negative slack | +7.1 ps (func, SS), after the ECO swapped 225 cells to SLVT | sign-off slack |
| Hold, all corners and modes | no negative slack | +9.2 ps worst, after the ECO swapped 9 cells to RVT | sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | **fails**: 27 pins over 320 ps at SS (worst 458.4 ps, clock-gate test enables); clocks pass | sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS and routing pass; DRC 0 markers in the judged rules (85 of 425 windows); 0 router violations, no overflow; the kit has no antenna rules | sign-off |
| Equivalence, RTL match | pass | both pass | sign-off |
| Power, static IR drop per rail | at most 2.5% | 98.8 mW on the workload (TT, the SRAM views' power an estimate); IR drop passes | sign-off power and ir |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 225.6 to 304.0 ps, skew 78.5 ps (FF 130.0 to 205.6, skew 75.7); rx clocks at most 221.2 ps, skew at most 23.9 ps; cfg_clk mean 16.8 ps below core_clk's; every clock passes at both corners | `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | all 40 bits pass at both corners | `make gray-report` |
| SLVT share | at most 35% | 0.4% | `make vt-share` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review tables (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs, coverage and mutants, the latency measurement, the constraints of
both modes, scan chains stitched by location and reordered along the clock
tree, an own core_clk tree, routing with no violation, the timing ECO on the
routed database as a stage of `make signoff`, a pin plan that holds release
1.0's pins, GDS, the hand-off views (`make views`, last made for release
1.1 in run 20), release 1.0 and release 1.1. The RTL was frozen at commit
9a56465; the changes since, each with its reason, are listed in
`doc/plan.rst`, section RTL freeze.

Done on main since release 1.1 and built in run 24:

- The deskew fix: a good burst behind a lost marker is no longer lost in
  the cases of the bench runs `abort_backlog` and `stray_lead`, which both
  pass in the sign-off bench now.
- A lane reset enters the lane's read side through two flops without an
  asynchronous clear, so the deskew and the other lanes see it only at a
  core edge. `make bench` run `reset_between_edges` checks that nothing
  that they read changes between the fall and the next core edge (release
  1.1 changed it in 64 of 64 cases).
- A lane reports a marker dropped in the last 12 lane edges of its reset,
  and the deskew drops that tag and the seven before it on the other lanes,
  and every marker shown while a lane is not ready. With resets of at least
  32 ns, every burst whose words all arrive after the lanes left reset is
  delivered in `make bench` run `reset_flush` (lane and core resets, leads
  of 3 to 6 words, every phase), also with payload words that carry the
  marker pattern and with idle words in reset.
- Each reset pin has its own crossing entry in the sign-off configuration,
  naming the synchronizers that it clears or feeds.

Open:

- Run 24's sign-off fails on slew: 27 pins over 320 ps at SS. Nineteen are
  test enables of clock-gate clones, which the clock stage hung on their
  gate's test enable net after the scan_en tree was built, where no repair
  sees them because scan_en is held by case analysis. Eight are inputs on a
  net of 96 loads whose routed slew came out 38% above its global-route
  estimate. Commit e0b05b5 splits the test enable nets after cloning, and
  commit 6facda8 sets the repair slew target 30% under the limit. A rebuild
  of run 24's clock stage and global route with both (`runs/24_reset_build.rst`)
  is the only evidence so far; the build to GDS and the sign-off are still
  to run. The record check fails on the count of excepted endpoints, and
  the record is to be written once the slew is mended. Release 1.2 waits for
  both.
- `make bench` run `double_loss` fails: behind a failed header, a lane
  that leads by 6 words and loses two markers in a row loses the next good
  burst in 3 of 900 cases.
- A simulation of the design beside the bench lost one burst in 3,200
  lane-reset cases that the reset promise covers (lead 6 words, a 40 ns
  reset: the other lanes' dead marker reaches their heads in the cycle in
  which the reset lane becomes ready).
- A payload word with the marker pattern in a lane's reset, whose tag
  equals or lies up to seven ahead of that of a burst that then arrives
  whole, can cost that burst (design review R1). It has no test.
- The sweep that drops aged frames restarts at source 0 at every epoch
  boundary, so with epochs shorter than the sweep the aged frames of
  high-numbered sources keep their pages.
- Mutant survivors: counter bit 18, and two in the deskew (`in_step`
  arming after an abort, `dead_older` in the next kept tag).
- The record check holds the count of excepted endpoints to an absolute
  difference ("1262, recorded as 1270 (within 0.02)") where the stated
  bound for the record is 2%. Not looked into further, since a changed
  design needs a new record anyway.

Each of these stands in `signoff/pending`.

## Deliverables

| Deliverable | State | Where |
|---|---|---|
| RTL, EB_DEPTH 14 | frozen at commit 9a56465, changes since listed in the plan | `rtl/`, `doc/plan.rst` |
| Specification, design review | up to date with main | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` |
| Testbench, latency bench, reference models | every sign-off run passes; `make bench` has one listed failing run | `tb/`, `model/`, `tests/` |
| Constraints, `func` and `shift` | the lane reset pins have a zero input delay on `core_clk` since release 1.1; every timing check passes in run 24 | `constraints/` |
| Flow to GDS, timing ECO | run 24 from a clean checkout at twelve threads; slew misses at sign-off | `flow/`, `make signoff` |
| GDS, LEF, Liberty (func and shift, SS and FF), netlists, SPEF, SDC, Gray bus report | made and read back for release 1.1 in run 20; not made for run 24 | `make views` into `build/views`, records `runs/15_views.rst`, `runs/17_release.rst`, `runs/18_deskew_fix.rst` and `runs/20_release_build.rst` |
| Deskew ECO on release 1.1 | replaced by run 24's build from RTL; its scripts and patches stay in `eco/`, outside the build and CI, and run at commit ba4fb1d (`make eco-bench`, `make eco`, `make signoff-eco`) | `eco/`, `runs/22_deskew_eco.rst`, `runs/23_eco_routing.rst` |
| Integration notes | release 1.1 with run 20's figures, and what changes at the ports after it | `doc/integration.rst` |
| Sign-off record | run 20's figures; the verdicts of runs 17, 20 and 24 | `runs/signoff.csv`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/24_reset_build.rst` |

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
lock,design,bench`, the bench runs `reset_between_edges` and `reset_flush`
(which the sign-off bench cannot hold: the first reads the deskew's inputs
through the top of `make bench`, and the second takes about 35 s), the model
cases, the marker-to-bank latency measurement, the four-state reset
simulation, and the flow through global placement with its checks, `signoff
run --early` on the placed database, and the floorplan and scan target
check, which holds every signal pin to the pin plan. At commit 6facda8, from
a clean checkout with an empty HOME, it took 987 s, on a machine shared with
a twelve-thread clock-tree and global-route job. Coverage and mutants are judged in every
full sign-off run.
