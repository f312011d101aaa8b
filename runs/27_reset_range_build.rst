Run 27: the reset report's range and the ageing sweep
=====================================================

Sources: a clean clone of commit caa63b6 at twelve threads, synthesis to
GDS (``make final``). ``make signoff`` then ran at commit f520f06, whose
stage inputs equal caa63b6's by content (it adds the bench runs, the extra
bench of the sign-off configuration and documents), and found every stage
up to date.

Cause
-----

Release 1.2 lost bursts that arrived whole after a lane or core reset. The
lane's report of markers dropped in reset named one tag and covered the
seven before it, so with short bursts an earlier dead marker in the window
stayed, and the report reached the deskew two to five core cycles after the
lane became ready, so the other lanes held a dead copy for those cycles and
a leading lane reached the release level at its next marker first. A
payload word with the marker pattern in the reset's last words was reported
too, and cost the next burst. In the same release the ageing sweep started
again at source 0 at every boundary, so with epochs shorter than the sweep
the aged frames of high-numbered sources kept their pages.

Fix
---

Commit 8af9a87: the report carries the first and the last dropped tag, and
every other lane marks a marker in that range as it loads into its head
register, when the lane stored it within 14 core cycles of the report, so
the deskew pops it in its first cycle there. The older-tag discard also
pops a lane whose marker was dropped meanwhile. Commit caa63b6: the sweep
steps from one aged source to the next and a boundary does not move it.

.. list-table:: Bench runs, release 1.2's RTL against run 27's (lost)
   :header-rows: 1

   * - Run
     - Release 1.2, EB_DEPTH 14
     - Run 27, EB_DEPTH 14
     - Run 27, EB_DEPTH 24
   * - ``reset_flush_short``
     - 128 of 675 cases
     - 0 of 675
     - 0 of 675
   * - ``reset_flush_start``
     - 122 of 675 cases
     - 0 of 675
     - 0 of 675
   * - ``reset_flush_sweep``
     - 179 of 780 cases
     - 0 of 780 (0 of 3,744 at 24 phases)
     - 0 of 780 (0 of 3,744 at 24 phases)
   * - ``core_flush_sweep``
     - 75 of 780 cases
     - 0 of 780 (0 of 3,744 at 24 phases)
     - 0 of 780
   * - ``reset_pattern``
     - 657 of 713 cases
     - 0 of 713
     - 0 of 713
   * - ``ageing_short_epochs``
     - fails (``FREE_PAGES`` 39 at 125 cycles)
     - passes (119)
     - passes (119)

Flow
----

Synthesis gave 64,214 cells (14,185 flops, 8,773 um2 of cells), against run
26's 58,632 (14,036 flops, 8,167 um2). After the clock stage's repair setup
stood at -34.6 ps, and at global route at -23.4 ps (TNS -3.1 ns), against
-15.6 ps in run 26. The worst paths there were the reassembly's link gates
(``h1_length`` to ``g_link[117]``), the stream outputs from ``m_axis_tready``
and the new entry-to-``head_dead`` paths under the 600 ps crossing bound
(-22.2 ps on lane 3), whose range compare follows the 14:1 entry select.

The first detailed route was killed by the kernel for lack of memory 38
minutes in (30 GB for the router beside a ``make ci`` run and two bench
builds on the same machine). It ran again alone and took 51 minutes, with no
violation at the end. Routed, setup was -26.9 ps before the ECO (TNS -0.19
ns), which swapped 453 cells to SLVT for setup and 1 to RVT for hold. The
flow's own report after the ECO reads +6.1 ps setup (``sweep_tail[2]``),
+7.7 ps on the crossing bound (``u_lane3.head_dead``) and +11.2 ps hold.

Sign-off
--------

The first sign-off run at f520f06 passed every check but the record, whose
figures were run 26's::

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 10742, recorded as 10146 (within 203)
            fail excepted_endpoints: 1278, recorded as 1262 (within 0.02)
            fail synth_cells: 64214, recorded as 58632 (within 1.17e+03)
            fail wire_length_um: 5.2673e+05, recorded as 4.947e+05 (within 9.89e+03)
    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With the new logic synthesis gives 5,582 more cells, the routed cells take
596 um2 more, the wires are 6% longer, and 16 more endpoints fall under the
exceptions (four of them the new ``head_dead`` flags under the crossing
bound; the rest were not traced). The sign-off was run again in the same
folder with ``--record``, which writes every figure of the run into
``runs/signoff.csv`` (the record check is then not applicable), and ended
in::

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup +6.1 ps (func, SS, ``burst_count[5]`` to ``sweep_tail[2]``),
hold +11.2 ps (FF, ``g_write[0].data[21]`` into ``u_bank0_lo``, both modes),
cell area 10,742 um2, 99.84 mW on the workload at TT, IR drop 0.99% (VDD)
and 1.29% (VSS), coverage 100% of lines and 99.6% of branches by the
design's own bench, mutants 27 of 30 and 17 of 20. The extra bench of the
reset and ageing runs killed no further mutant: the survivors are counter
bit 18, ``in_step``'s arming (now mutant 31), the merge of two reports'
first tags (14), and three places in lane 3's stay and next marker select
(92, 102, 104).

The project's checks passed but one: clock report (``core_clk`` 227.9 to
283.0 ps at SS, skew 55.2; 127.2 to 191.1 ps at FF, skew 63.9; cfg_clk's
mean 18.7 ps below core_clk's), Gray buses, SLVT share 0.7%, scan shift
through all 16 chains (1,311 cycles), the pin plan (708 pins), the
four-state reset simulation. ``make floorplan-final`` failed on utilization::

    FAIL utilization: 10742 um2 of cells against FLOOR_CELL_AREA of 8830, so the outline needs a new figure

Synthesis now gives 8,773 um2 against FLOOR_CELL_AREA's 8,830, and the flow
adds 22% (run 26: 8,167 and 24%), so the routed area is 1.22 times the
figure, over the check's bound of 1.2. The same check on the placed
database, which CI runs, passes (10,051 um2). The outline needs a new
figure, which moves the die and the pins, so it is listed
(``routed_cell_area``) and left to the next layout.

``make views`` in the same folder made and read back every view in 1,413 s
(``PINS PASS: 708 pins equal to the plan``, ``ARCS PASS: 324 port groups and
arcs in 4 models``). 146 drivers have no parasitics in the read-back
sessions, against 115 in run 26's views; they were not traced.

The release bars (``signoff run ... --release``) were not run.

Left unchecked
--------------

A review harness beside the bench, after this run, found two kinds of
failing case, both listed in ``signoff/pending``: payload words with the
marker pattern in a reset's last lane edges (406 of 720 cases lost required
bursts at ``EB_DEPTH`` 14), and a second lane reset close to the first (2 of
1,440, 10 of 1,440 with the second reset inside the first report's window,
1 of 2,160 with the reset lane lagging, 1 of 1,008 with a core reset during
a lane reset). The RTL of this run lets an older discarded tag replace a
newer one there; main after release 1.3 keeps the newer one, which leaves 1
of 1,440, and is not laid out.
