Runs 15 and 16: timing ECO by threshold swaps, and the closing run
===================================================================

Sources: run 15 is run 14's build folder, whose stages from synthesis to
detailed routing were made by ``make signoff`` in a clean checkout of commit
35db913, with the final stage made again at commit 6d45680 and the sign-off
run ``signoff run signoff/haddock_obr.toml --record -j 5`` there. No stage
input up to routing differs between 35db913 and 6d45680, so the final stage
was the only one to run. Run 16 is ``make signoff`` in a clean checkout of
commit 6d45680, every stage in one build folder at eight threads.

Cause
-----

Run 14 missed setup by 14.5 ps at 69 page-link registers behind the sweep
register, and shift-mode hold by up to 5.5 ps at three scan inputs. The hold
misses are at registers behind clock gates. In shift mode ``test_mode``
holds every gate's test enable at 1, and the flow's timer then passes no
clock through the gate, so those registers and the mean arrival that the port
budgets count from are untimed in the flow. Sign-off times them, and its mean
arrival at ``core_clk`` lies 11 ps earlier (130.0 ps at FF against the
flow's 141.0 ps), which is the whole difference at ``scan_in[3]``::

    0.1300 ^ u_reassembly.g_queue[87].page[2]_reg/CLK   (mean arrival)
    0.1775 v u_lane2.u_write_sync.stage1[2]_reg/SI      (data)
    0.1829   data required time                         slack -0.0055

The ECO of the earlier runs sized cells and added buffers, then routed
incrementally. On run 14's database its repair added 26 cells and resized
14, and the detailed router then routed all 65,515 nets again on top of the
old wires, with 851,347 violations at 30% of the first pass and 31.6 GB in
use, against 4,772 at the same point of run 14's full route. It was stopped.

Fix
---

ASAP7's SLVT and RVT cells have the LVT cell's outline and pins, so a swap
moves no wire. The ECO (``flow/eco.tcl``) now swaps every LVT logic cell on
the worst path of each endpoint under +5 ps to SLVT, at the slow corner in
the functional mode, and swaps the port buffer, the test-mode gate and any
buffer between a scan input and the first flop of its chain to RVT, on all
16 inputs. Those cells carry no functional path. The final stage loads the
three flavors, for its reports and the merged layout.

The first try extracted the parasitics in the ECO's own session. Extraction
reorders the database's wires, the DEF written from it was 52 MB against
91 MB, and the merged layout lost 17 M2 shapes (sign-off lvs, gds/wires).
Extraction now runs in a session of its own (``flow/eco_rc.tcl``), the ECO
only reads its SPEF, and lvs passes.

From the ECO's report (flow timing, both corners in one session)::

    [INFO FLW-0983] ECO setup round 1: 87 endpoints under 5.0 ps, 209 cells to SLVT.
    [INFO FLW-0983] ECO setup round 2: 0 endpoints under 5.0 ps, 0 cells to SLVT.
    [INFO FLW-0984] ECO: 209 cells to SLVT on setup paths, 34 cells to RVT on the scan inputs.

    Routed, before the ECO: worst slack max -15.6, min 6.0, tns max -545
    Routed, after the ECO:  worst slack max 11.5, min 6.0, tns max 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - worst setup (sign-off, func, SS)
     - -14.5 ps, 69 endpoints, 0.361 ns in all
     - +11.5 ps
   * - worst hold (sign-off)
     - -5.5 ps shift FF (2 endpoints), -1.2 ps shift TT (1); func +6.0 ps FF
     - +2.2 ps shift FF, +6.6 ps shift TT; func +6.0 ps FF
   * - cells by flavor (routed, fillers aside)
     - all LVT
     - 63,950 LVT, 209 SLVT (0.3%), 34 RVT
   * - cell area, utilization
     - 10,224 um2, 58.2%
     - 10,224 um2, 58.2%
   * - power on the workload (TT), IR drop VDD / VSS
     - not judged
     - 98.5 mW, 0.99% / 1.29%
   * - DRC (sign-off deck), LVS
     - not judged, pass
     - 0 markers in judged rules, pass
   * - mutants, all / control
     - not judged
     - 29 of 30, 20 of 20 (survivor: counter bit 18)

Sign-off's lines for run 15, as printed::

    PASS  lvs          7 of 7 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 2121 s
    FAIL  slack        39 of 42 items passed, 5930 s
            fail pending/setup/func/SS: nothing fails under the pending row haddock_obr:slack:setup/func/SS: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row haddock_obr:slack:hold/shift/TT: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row haddock_obr:slack:hold/shift/FF: remove the row
    PASS  clocks       40 of 40 items passed, 8653 s
    PASS  ir           2 of 2 items passed, 8682 s
    PASS  bench        20 of 20 items passed, 8726 s
    PASS  gatesim      24 of 24 items passed, 8827 s
    PASS  rtl          6 of 6 items passed, 9080 s
    PASS  drc          3 of 3 items passed, 9228 s
    PASS  mutants      2 of 2 items passed, 9351 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL haddock_obr (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed (placement, size, structure, design, grid,
crossings, macros, coverage, electrical, parasitics, corners, power,
routing, exceptions, constrained, sdc, goals). The slack check's 39 design
items all passed, and it failed only because the pending list still held
run 14's three slack rows. They were removed, and ``runs/signoff.csv`` holds
run 15's figures. The own checks on run 15's database pass: clock report at
both corners (unchanged from run 14, since no clock cell was touched),
floorplan check, scan shift through all 16 chains, SLVT share, and the views
(``runs/15_views.rst``).

Run 16
------

Run 16 reached the same ECO as run 15, line for line::

    [INFO FLW-0983] ECO setup round 1: 87 endpoints under 5.0 ps, 209 cells to SLVT.
    [INFO FLW-0984] ECO: 209 cells to SLVT on setup paths, 34 cells to RVT on the scan inputs.

Its detailed routing repeated run 14's violation counts in every iteration
(24,309, 3,623, 2,777, 126, 6, 4, 4, 0), and took 103 minutes. Its sign-off
run, the plain ``signoff run`` of ``make signoff``, compared its figures with
run 15's in ``runs/signoff.csv`` and passed::

    PASS  slack        39 of 39 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 3081 s
    PASS  drc          3 of 3 items passed, 3145 s
    PASS  mutants      2 of 2 items passed, 3778 s
    PASS  ir           2 of 2 items passed, 3911 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks that ``make signoff`` runs beside it passed as well
(reset simulation, Gray report and clock report at both corners, SLVT
share, scan shift and the floorplan check).

What failed or went unchecked
-----------------------------

- The ECO's hold fix is not driven by slack. The flow's timer cannot see
  the shift-mode misses, so the swap takes every scan-input port path, and
  its margin at FF rests on sign-off's figure (+2.2 ps).
- The flow has no typical corner, so the ECO did not look at TT. Sign-off
  passes there.
- The routing ECO (sizing and buffers with incremental routing) stays
  unused. Why the detailed router took every net again was not found.
- The lock check was not judged in these build folders; CI runs it.
