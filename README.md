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

![Routed design, run 26: registers coloured by unit, clock tree cells in magenta, SLVT and RVT cells in black, the bank row across the middle](runs/26_layout.png)

The picture is the routed design of run 26 (`runs/26_tree_build.rst`):
the eight bank macros in pairs across the middle, the two schedule tables at
the north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit, the clock tree cells in magenta and the cells
that the timing ECO swapped in black.

## Targets and results

Release 1.2 is commit c08003e, signed off in run 26
(`runs/26_tree_build.rst`), and it is what `doc/integration.rst`
describes. Against release 1.1 it carries the deskew fix, a lane reset that
reaches the core side only at a core edge, a report of markers dropped in
reset, the slew fixes of the clock stage and a regrouped `core_clk` tree.
Run 26 took synthesis, floorplan and placement from run 25's build folder
(a clean checkout of commit 6ff4854 at twelve threads) and made the later
stages from commit 9327935, which changes no earlier stage input, at twelve
threads. At commit c852aab, which changes no stage input, its sign-off run
failed only on the record, which lacked the figures of two new bench runs,
and the sign-off, run again with `--record` in the same folder, gave

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every project check passed. The release bars (`--release`) were not run
for release 1.2. The table gives run 26's figures where no
other run is named. Main has moved on after the release (Status).

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 6581b10 | 17 (`runs/17_release.rst`) | sign-off and release bars (`--release`) both `SIGNOFF PASS`, 28 passed |
| 1.1 | 1dadf7f (stages built from 0a3beaa) | 20 (`runs/20_release_build.rst`) | sign-off `SIGNOFF PASS`, 28 passed; release bars (`--release`) `SIGNOFF PASS`, 28 passed; `make views` passes, with the abstract byte for byte release 1.0's |
| 1.2 | c08003e (stages built from 6ff4854 and 9327935) | 26 (`runs/26_tree_build.rst`) | sign-off at c852aab `SIGNOFF FAIL` on the record only (four new bench figures), then with `--record` `SIGNOFF PASS`, 27 passed; release bars not run; `make views` passes, 708 pins equal to the plan |

The repository carries no tags, so each release is named by its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the 12 sign-off runs pass; `make bench` runs 39 tests alone, and on the RTL of main 38 pass while `double_loss` fails (listed, see Status); at `EB_DEPTH` 24 all 39 pass | sign-off bench, `make bench` |
| Mutants | 26 of 30, 14 of 20 | bars met; survivors counter bit 18 and one in the deskew (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | passes | sign-off coverage |
| Gate-level bench, synthesized and routed netlists | every run passes | every run passes on both netlists (24 of 24 items) | sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 58,632 at synthesis (14,036 registers), EB_DEPTH 14 | sign-off size and placement |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1); 58.0% routed, cell area 10,146 um2 | sign-off placement, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings (11 of 11, one entry for each reset pin) and exceptions pass | sign-off |
| Scan chains | 16, one domain each | 16, longest 1,031 flops, none ending on a synchronizer stage; every chain shifts a pattern through in the routed netlist (1,287 cycles) | `make floorplan-final`, `make scan-shift` |
| Setup, every corner | no negative slack | +7.2 ps (func, SS), after the ECO swapped 136 cells to SLVT | sign-off slack |
| Hold, all corners and modes | no negative slack | +1.4 ps worst (shift, FF, from `scan_in[14]`), +7.7 ps in func, after the ECO swapped 6 cells to RVT | sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | pass, no pin over a limit | sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS and routing pass; DRC 0 markers in the judged rules (85 of 425 windows; 87,801 markers in 16 rules that stock blocks break too, which sign-off does not judge); 0 router violations, no overflow; the kit has no antenna rules | sign-off |
| Equivalence, RTL match | pass | both pass | sign-off |
| Power, static IR drop per rail | at most 2.5% | 98.8 mW on the workload (TT, the SRAM views' power an estimate); IR drop passes | sign-off power and ir |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 230.4 to 297.1 ps, skew 66.7 ps (FF 130.6 to 204.2, skew 73.6); rx clocks at most 230.0 ps, skew at most 32.0 ps; cfg_clk mean 16.8 ps below core_clk's; every clock passes at both corners | `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | all 40 bits pass at both corners | `make gray-report` |
| SLVT share | at most 35% | 0.2% | `make vt-share` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review tables (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs, coverage and mutants, the latency measurement, the constraints of
both modes, scan chains stitched by location and reordered along the clock
tree, an own core_clk tree, routing with no violation, the timing ECO on the
routed database as a stage of `make signoff`, a pin plan that holds release
1.0's pins, GDS, the hand-off views, and releases 1.0, 1.1 and 1.2. The RTL
was frozen at commit 9a56465; the changes since, each with its reason, are
listed in `doc/plan.rst`, section RTL freeze.

Release 1.2 carries, against release 1.1:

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
- The clock stage splits the clock gates' test enable nets after cloning,
  the repair targets 30% under the slew limit (run 25: no pin over a
  limit), and every leaf cell of the own `core_clk` tree joins the nearest
  group buffer with room (run 26: skew 66.7 ps at SS and 73.6 ps at FF,
  where run 25 had 98.9 and 91.0).
- The sign-off bench has the runs `rest_armed` and `reset_flush_held`, for
  two deskew mutants that survived in run 24; `reset_flush_held` catches
  its mutant, `rest_armed` catches a hand-made inversion of the same
  condition but not the sign-off's mutant 28.

Open:

- `make bench` run `double_loss` fails: behind a failed header, a lane
  that leads by 6 words and loses two markers in a row loses the next good
  burst in 3 of 900 cases.
- Mutant survivors: counter bit 18, and `in_step`'s arming after an abort
  in the deskew (mutant 28).
- The record check holds the count of excepted endpoints to an absolute
  difference ("1262, recorded as 1270 (within 0.02)") where the stated
  bound for the record is 2%. Not looked into further.
- Hold in run 26 is +1.4 ps at FF in shift mode, on the port path from
  `scan_in[14]`; in func mode it is +7.7 ps.

Each of the design's misses stands in `signoff/pending`.

On main after release 1.2, and not yet laid out or signed off:

- A lane's report of markers dropped in reset carries the tags of the first
  and the last of them, and every other lane drops a marker in that range
  that it stores within 14 core cycles of the report, as it reaches the
  head. The older-tag discard also pops a lane whose marker was dropped in
  the meantime. `make bench` runs `reset_flush_short` and
  `reset_flush_start` pass (release 1.2: 128 and 122 of 675 cases lost a
  burst), and so do the new runs `reset_flush_sweep` (lane resets),
  `core_flush_sweep` (core resets) and `reset_pattern` (payload words with
  the marker pattern in the reset's last words) at `EB_DEPTH` 14 and 24,
  which fail on release 1.2.
- The ageing sweep steps from one aged source to the next and no longer
  starts again at source 0 at a boundary. `make bench` run
  `ageing_short_epochs` passes (release 1.2: 80 pages of aged frames still
  taken 125 core cycles after the boundary, and a 60-page frame cut short).
- The sign-off configuration's reason for `rst_core_n` states that the cfg
  side reads the core's reset flag from one core flop, as it does.
- The clock stage also moves the tree levels above the groups to follow
  them.
- `make bench` builds the design at another depth with `BENCH_EB_DEPTH`,
  and CI runs the reset and ageing runs at `EB_DEPTH` 14 and 24.

A payload word with the marker pattern in the last lane edges of a lane's
reset is reported like a dropped marker. It can still cost the first burst
after the reset when that burst's tag lies in the reported range and the
other lanes store its markers within the 14 cycles (about 9 lane words of
the rise). That case has no test.

## Deliverables

| Deliverable | State | Where |
|---|---|---|
| RTL, EB_DEPTH 14 | frozen at commit 9a56465, changes since listed in the plan | `rtl/`, `doc/plan.rst` |
| Specification, design review | up to date with main | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst` |
| Testbench, latency bench, reference models | every sign-off run passes; `make bench` has listed failing runs | `tb/`, `model/`, `tests/` |
| Constraints, `func` and `shift` | the lane reset pins have a zero input delay on `core_clk` since release 1.1; every timing check passes in run 26 | `constraints/` |
| Flow to GDS, timing ECO | run 26 at twelve threads, signed off; the commit after release 1.2 also moves the tree levels above the groups, judged at global route only | `flow/`, `make signoff` |
| GDS, LEF, Liberty (func and shift, SS and FF), netlists, SPEF, SDC, Gray bus report | made and read back for release 1.2 in run 26 (708 pins equal to the plan, 324 port groups and arcs in 4 models) | `make views` into `build/views`, records `runs/15_views.rst`, `runs/17_release.rst`, `runs/20_release_build.rst` and `runs/26_tree_build.rst` |
| Deskew ECO on release 1.1 | replaced by the builds from RTL (runs 24 to 26); its scripts and patches stay in `eco/`, outside the build and CI, and run at commit ba4fb1d (`make eco-bench`, `make eco`, `make signoff-eco`) | `eco/`, `runs/22_deskew_eco.rst`, `runs/23_eco_routing.rst` |
| Integration notes | release 1.2 with run 26's figures | `doc/integration.rst` |
| Sign-off record | run 25's figures, and the bench figures of run 26; the verdicts of runs 17, 20, 24, 25 and 26 | `runs/signoff.csv`, `runs/17_release.rst`, `runs/20_release_build.rst`, `runs/24_reset_build.rst`, `runs/25_slew_build.rst`, `runs/26_tree_build.rst` |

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
