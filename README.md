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

![Placed design, run 04: lane front ends west, bank row across the south half, release south-east](runs/place.png)

The picture is the global placement of run 04 (`runs/04_place_grid.rst`):
the eight bank macros in pairs facing their pin channels, the two schedule
tables at the north-west, lanes on the west edge and the stream on the east.

## Targets and results

The design is **not signed off**. No clock tree, routing, GDS or whole
sign-off run exists yet. The RTL figures below come from a clean-checkout run
of `make ci` on commit 0fda85e (15 minutes, all steps passing; later commits change only documents and the Murphi models); the placement
figures come from the runs named beside them, whose netlist was the depth-16
synthesis before the release's stream fix.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | 10 of 10 runs pass (7 s) | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 53,918 at synthesis with EB_DEPTH 14 (50,067 without buffers; 13,572 flops), 54,245 at 16 | clean `make ci` run on 0fda85e; first synthesis |
| Starting utilization | 54% | 54.6% placed, core 237.3 x 158.0 um (1.5:1) | run 04 |
| Placed setup, slow corner, core_clk | within 5% (-47 ps) | -58.9 ps | run 04, placement parasitics |
| Crossing bound (Gray buses, buffer entries) | 600 ps | 738 ps worst (-138.4 ps) | run 04 |
| Global route overflow | none | 0, 16% of resources | run 04 |
| Static IR drop per rail | at most 2.5% | 1.22% VDD, 1.59% VSS (estimate, default activity) | run 04 |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | not measured: no clock tree | |
| Gray bus delay and spread | 600 and 150 ps | not measured on this design: no clock tree | |
| SLVT share | at most 35% | 0% (LVT only so far) | synthesis |
| Setup and hold at both corners, DRC, LVS | sign-off | not run | |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), the Python reference model with its
cases, the full RTL at size (EB_DEPTH 14, chosen from the first synthesis so
that the placed count comes nearest to 50,000), the testbench with its ten
runs and mutants, the latency measurement, the constraints of both modes, and
the flow through global placement on the designed floorplan, with the CI
checks on constraints, macros and supplies.

Open:

- Placed timing misses the 5% margin (run 04): the lane crossing paths run
  through the deskew's tag compare into the read pointers (600 ps bound, 738
  ps), and core_clk misses by 59 ps on the unbuffered core reset fan-out. The
  stream port's fan-out, which also failed there, was removed from the RTL
  after that run and is not yet re-measured.
- The Murphi models of the reassembly run clean (`make model`), and
  `model/murphi/findings.rst` gives the rules that they fixed; those rules are
  not yet merged into the interface specification.
- Mutant survivors above the bar still want better tests: page-link mutants
  on pages 62, 41 and 37, counter bit 18, and a frame-entry rewrite on a last
  fragment.
- Scan chains are swapped in but not stitched; `scan_en` is not yet buffered.
- Clock trees, routing, GDS, the whole sign-off run in both modes, coverage,
  and the hand-off views.

Every open item stands in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the model of the 64x28 table macro |
| `tb/` | self-checking testbench, kit cell models for simulation, the latency bench |
| `model/` | Python reference model, Murphi models of the reassembly protocol |
| `constraints/` | SDC by mode (`func`, `shift`), in ps |
| `flow/` | synthesis, scan, floorplan, pins, power grid and placement scripts on OpenROAD-flow-scripts |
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

It runs `signoff run signoff/haddock_obr.toml --only lock,design,bench,mutants`,
the model cases, the marker-to-bank latency measurement, the flow through
global placement with its checks, `signoff run --early` on the placed
database, and the floorplan and scan target check.
