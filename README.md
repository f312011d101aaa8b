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

![Placed design, run 07: lane front ends west, bank row across the middle, release south-east](runs/place.png)

The picture is the placement of run 07 (`runs/07_admission.rst`): the eight
bank macros in pairs facing their pin channels, the two schedule tables at the
north-west, lanes on the west edge and the stream on the east.

## Targets and results

The design is **not signed off**. No routed database, GDS or whole sign-off
run exists yet. The RTL figures come from commit dd06c23; the placement
figures come from the runs named beside them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, lane words accepted, none lost | at least 200 Gb/s | 200.0 Gb/s | `signoff --only bench`, run test=workload |
| Deskew at 6 words, lanes at +100 and -100 ppm | no word lost | no word lost | run test=deskew |
| Marker-to-bank latency, RTL | at most 14 core cycles | 12.08 worst, 11.63 mean (240 bursts) | `make latency` |
| Testbench | every run passes | 12 of 12 runs pass (9 s) | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% of 825 lines, 100% of 326 branches | `signoff --only coverage` |
| Gate-level bench, synthesized and placed netlists | every run passes | 22 of 22 items | `signoff --only gatesim -D layout=3_place` |
| No control output unknown after reset | none | none in 256 samples | `make reset-xsim` |
| Placed cells | about 50,000 (bar 100,000) | 59,571 at synthesis (13,860 flops), EB_DEPTH 14 | run 07 |
| Starting utilization | 54% | 56.7% placed with the chains, core 237.3 x 158.0 um (1.5:1) | main flow on dd06c23 |
| Placed setup, slow corner, core_clk | within 5% (-47 ps) | -8.65 ps after setup repair (TNS -27 ps) | main flow on dd06c23 |
| Crossing bound (Gray buses, buffer entries) | 600 ps | 259 ps worst (+341 ps) | run 07 |
| Scan chains | 16, one domain each | 16, longest 1,010 flops; shift simulation returns every pattern | run 08, `make scan-shift` |
| Static IR drop per rail | at most 2.5% | 1.22% VDD, 1.59% VSS (estimate, default activity) | run 04 |
| Insertion delay, skew, cfg match | 350, 80, 80 ps | trial tree: core_clk 402 ps mean, 161 ps skew (fails); rx 187 to 218 ps | trial on the run 04 placement |
| Gray bus delay and spread | 600 and 150 ps | not measured on this design: no routed tree | |
| SLVT share | at most 35% | 0% (LVT only so far) | synthesis |
| Setup and hold at both corners, DRC, LVS | sign-off | not run | |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), the Python reference model with its
cases, the Murphi models with their rules merged into the interface
specification, the full RTL at size (EB_DEPTH 14), the testbench with its
runs and mutants, the latency measurement, the constraints of both modes, and
the flow through placement on the designed floorplan, with scan chains
stitched by location and placed timing within 5% of every period.

Open:

- The clock trees: the trial core_clk tree misses insertion and skew, and
  the hold repair behind it is large.
- Routing, GDS and the whole sign-off run in both modes.
- A marker lost on a leading lane is caught only after a clean trailer. After
  an aborted burst, a failed header, a reset or a second lost marker, a lead
  of 3 words or more can still lose the next burst at EB_DEPTH 14, and a stray
  word in front of the first marker after a trailer costs the next burst.
  Neither has a bench run yet.
- The mutant survivors are counter bit 18 (out of reach in a short run) and a
  frame-entry rewrite on a last fragment (no effect at the outputs).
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

It runs `signoff run signoff/haddock_obr.toml --only lock,design,bench,coverage,mutants`,
the model cases, the marker-to-bank latency measurement, the flow through
global placement with its checks, `signoff run --early` on the placed
database, and the floorplan and scan target check.
