Run 25: the slew fixes, built to GDS
=====================================

Sources: ``make signoff`` in a clean clone of commit 6ff4854, started in an
empty build folder at twelve threads. The run carries the two slew changes
that run 24's sign-off asked for (commit e0b05b5, test enable nets of the
clock-gate clones split after cloning, and commit 6facda8, the repair slew
target 30% under the limit), on run 24's RTL.

Result
------

The slew misses are gone. Sign-off reports no pin over a limit, and fails
electrical only on the pending row that listed run 24's misses::

    FAIL  electrical   13 of 14 items passed, 325 s
            fail pending/*: nothing fails under the pending row haddock_obr:electrical: remove the row
    SIGNOFF FAIL haddock_obr (not signed off): 26 passed; failed: electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO found no pin over its 290 ps target (``ECO slew: 0 pins over 290
ps``), swapped 206 cells to SLVT for setup and 1 to RVT for hold. Every
other check passed, with setup +8.1 ps and hold +10.0 ps.

The project's clock report failed on ``core_clk`` skew at both corners::

    core_clk    9796    222.4    257.8    321.3     98.9  FAIL (skew over 80 ps)
    core_clk  latest   321.3 ps u_reassembly.g_write[0].data[128]_reg/CLK
    core_clk  earliest 222.4 ps u_reassembly.u_bank1_hi.u_macro/clk

and 91.0 ps at FF. Run 24 had 78.5 ps.

Cause of the skew
-----------------

Twenty registers of ``u_reassembly.g_write[0]`` sit behind two clock-gate
clones in a column at x = 61 um, and their group buffer in the own tree,
``core_clk_tree_0_2_0``, stands at (100.4, 64.3), the middle of its 15 leaf
cells. The wire to ``u_icg_clone24`` is about 52 um long, and its clock pin
arrives at 262.4 ps, 82 ps after the buffer's output. The tree is balanced
at the clock stage with placement parasitics, which put the whole tree at a
spread of 57.0 ps. Timing the global-route database of this run with
global-route parasitics gives 99.7 ps at SS (routed 98.9) and 93.9 ps at FF
(routed 91.0), so the error shows at global route. Sizing cannot mend it,
because the gate is already the largest in its ladder, and the balance moves
each child toward its siblings' mean, not the latest one.

Fix
---

Commit 9327935 moves every leaf cell of the own tree to the nearest group
buffer with room (20 leaf cells), and each group buffer to the middle of its
leaf cells, three times over. Its clock stage and global route were run on
this run's placement (the stages before are equal by content), and timed
with global-route parasitics by ``make clock-report-grt`` (skew in
parentheses)::

    run 25:           core_clk 232.4 to 332.1 ps at SS (99.7), 134.0 to 227.8 ps at FF (93.9)
    commit 9327935:   core_clk 241.4 to 317.9 ps at SS (76.6), 137.2 to 220.2 ps at FF (82.9)

The farthest leaf cell stands 33.0 um from its group buffer (59.3 before).
The latest registers are now those of the epoch release's output buffer,
and the FF figure is still over the limit at global route. That build goes on
to routing and sign-off as run 26.

What was not done
-----------------

No release was made from this run. Its figures were written to the record
(``signoff run ... --record --only size,placement,routing,power,slack,constrained,exceptions``
in this run's folder), since the record still held run 20's count of
excepted endpoints. A change in the deskew's reset handling was built in
parallel from commit 13ccd4d and stopped in detailed routing, when a review
of it showed a loss that the earlier RTL does not have; the RTL went back to
this run's.

.. list-table:: Run 25 against run 24
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Pins over 320 ps at SS
     - 27
     - 0
   * - Setup at global route, after repair
     - -15.8 ps
     - -18.6 ps
   * - Setup, signed off
     - +7.1 ps
     - +8.1 ps
   * - Hold, signed off
     - +9.2 ps
     - +10.0 ps
   * - Cells to SLVT / RVT in the ECO
     - 225 / 9
     - 206 / 1
   * - core_clk skew, SS / FF
     - 78.5 / 75.7 ps
     - 98.9 / 91.0 ps
   * - Cell area
     - 10,060 um2
     - 10,109 um2
   * - Power
     - 98.8 mW
     - 98.9 mW
