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

![Routed design, run 14: registers coloured by unit, clock tree cells in magenta, the bank row across the middle](runs/layout.png)

The picture is the routed design of run 14 (`runs/13_closing.rst`): the
eight bank macros in pairs across the middle, the two schedule tables at the
north-west, lanes on the west edge and the stream on the east, with the
registers coloured by unit and the clock tree cells in magenta.

## Targets and results

The design is **not signed off**. The closing run is run 14: `make signoff`
stages from a clean checkout of commit 35db913 in one build folder, with its
sign-off step run as `signoff run signoff/haddock_obr.toml --record` at
commit 8da07bf (same stage inputs; only the bench, documents and pending list
differ). That sign-off run was stopped before gatesim, rtl, coverage, mutants, routing, IR drop, DRC and the record check had ended, so it has no verdict. Of the checks that ended, only slack fails (setup -14.5 ps, shift-mode hold -5.5 ps); size, placement, structure, design, grid, crossings, equiv, parasitics, electrical, corners, LVS, macros, bench, power, exceptions, constrained, clocks and sdc pass, and the project's clock report and floorplan check pass. The layout figures below are run 14's unless
another run is named; the bench, coverage, mutant and latency figures are
from the current commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | the 12 sign-off runs pass, the last of them taking eight deskew fault tests in turn; `make bench` runs all 19 tests alone and every one passes (18 s) | `signoff --only bench`, `make bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 before the lagging-lane and full-buffer cases; their two survivors fail those cases on mutated copies | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | `signoff --only coverage` |
| Gate-level bench, synthesized and routed netlists | every run passes | not judged in run 14 (its sign-off run was stopped first) (run 11 passed) | run 14, sign-off gatesim |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 60,011 at synthesis (13,903 flops), 64,203 routed with tree and hold cells, EB_DEPTH 14 | run 14 |
| Starting utilization | 54% | core 237.3 x 158.0 um (1.5:1); 58.2% routed, cell area 10,224 um2 | run 14, `make floorplan-final` |
| Crossing bound (Gray buses, buffer entries) | 600 ps | sign-off crossings and exceptions pass | run 14 |
| Scan chains | 16, one domain each | 16, longest 1,010 flops, in clock-tree order (46,090 um of flop-to-flop wire), none ending on a synchronizer stage | run 14, `make floorplan-final` |
| Setup, slow corner | no negative slack | -14.5 ps from `u_reassembly.sweep_source[1]` to the page-link registers (69 endpoints, 0.361 ns in all); the m_axis_tready paths of run 11 pass | run 14, sign-off slack |
| Hold, all corners and modes | no negative slack | functional hold passes at every corner; shift mode -5.5 ps at FF (2 endpoints) and -1.2 ps at TT (1), at scan inputs | run 14, sign-off slack |
| Slew and clock checks | Liberty, SDC, 60 ps clock slew, port skew | electrical and clocks pass | run 14, sign-off electrical and clocks |
| DRC, LVS, routing, antennas | clean | LVS passes; DRC not judged in run 14 (its sign-off run was stopped first); 0 router violations, no overflow; the kit has no antenna rules | run 14 |
| Equivalence, RTL match, gate-level bench | pass | equivalence passes; RTL match not judged in run 14 (its sign-off run was stopped first) (passes on the floorplan netlist of commit 017c64f); gate-level bench not judged in run 14 (its sign-off run was stopped first) | run 14 |
| Power, static IR drop per rail | at most 2.5% | sign-off power passes (run 14); IR drop not judged in run 14; run 11: 99.2 mW on the workload, 0.99% VDD, 1.29% VSS | run 14 |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | core_clk 209.7 to 287.3 ps, skew 77.6 ps (FF 118.7 to 195.0, skew 76.3); rx clocks at most 221.5 ps, skew at most 23.3 ps; cfg_clk mean 15.4 ps below core_clk's; every clock passes at both corners | run 14, `make clock-report` |
| Gray bus delay and spread | 600 and 150 ps | pass at both corners, all 40 bits | run 11, `make gray-report` (not run on run 14) |
| SLVT share | at most 35% | 0% (LVT only) | run 11, `make vt-share` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs, coverage and mutants in CI, the latency measurement, the constraints of
both modes, scan chains stitched by location and reordered along the clock
tree, an own core_clk tree that passes the clock report at both corners, routing,
GDS, a whole sign-off run in both modes at every corner (run 11), and the hand-off views (`make views`, tried on run
10's database; `doc/integration.rst`). The RTL was frozen at commit 9a56465;
the changes since, each with its reason, are listed in `doc/plan.rst`,
section RTL freeze.

Open:

- Run 14's sign-off run was stopped before it ended, so the closing run has
  no verdict and `runs/signoff.csv` is still run 11's. Its gate-level bench,
  RTL match, coverage, mutant, routing, IR drop, DRC and record checks, the
  Gray bus report and the hand-off views have not been judged on run 14.
- Setup misses by 14.5 ps at 69 page-link registers, behind the sweep
  register (`u_reassembly.sweep_source`): the link write logic is 16 gates
  deep after it, with one select buffered to 60 loads. Shift-mode hold misses
  by up to 5.5 ps at three scan inputs, because global routing repairs hold
  under the functional constraints only.
- The timing ECO on the routed database (`flow/eco.tcl`) is written but off
  (`flow/eco.mk`): on run 10's database its incremental detailed routing
  reported 738,000 violations in its first pass, where a full detailed route
  starts with about 25,000, so it seems to route every net again; not
  confirmed.
- After an aborted burst, the first words of the lanes are still not checked,
  so a long dead burst behind a lane that leads by 3 words or more can still
  cost the next burst (no bench case has such a burst). The deskew's
  word-count check for a second lost marker assumes that every lane reads the
  same words after a trailer, and more than one stray word between bursts
  could make it drop a good marker (not tested).
- The one listed mutant survivor is counter bit 18 (262,144 lane-3 losses,
  and no counter can be loaded).
- Release 1.0: the views, the integration notes and the runs table are not
  yet brought to the closing run; `doc/integration.rst` still gives run 10's
  figures.
- The synthesis grew by 4,582 cells between runs 06 and 07 for 24 more flops,
  from ABC's mapping of the flat netlist.

Every open item stands in `signoff/pending`.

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

## Test command

    make ci

It runs `signoff run signoff/haddock_obr.toml --only lock,design,bench,coverage,mutants`,
the model cases, the marker-to-bank latency measurement, the flow through
global placement with its checks, `signoff run --early` on the placed
database, and the floorplan and scan target check.
