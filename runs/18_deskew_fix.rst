Run 18: the deskew fix, and a macro clock buffer for core_clk's skew
====================================================================

Sources: a clean checkout of commit 2c95b6e in an empty build folder, where
``make final`` made every stage from synthesis to the ECO and the merged
layout at eight threads (2 h 40 min). The final stage was then made again at
commit 1889736, which adds the skew step to the ECO, on a copy of that build
folder, where every stage up to routing was up to date. The sign-off run
``signoff run signoff/haddock_obr.toml --record -j 10``, ``make checks`` and
``make views`` ran in that folder at commit f2112b4, which adds bench runs
and changes no stage input.

Cause
-----

Two bench runs of release 1.0 lost good bursts behind a lost marker:
``long_abort`` in 4 of 16 cases and ``stray_words`` in 8 of 16. After an
aborted burst no lane's first words were checked, and the word-count check
for a second lost marker took every word past the place of a held marker as
proof that the marker was lost, stray words included.

Fix
---

After an abort, a lane that was read with the loss mark and stands empty in
the next cycle gets the first-word check, and a lost first marker now drops
the first marker of every other lane that has not passed one since the
trailer, also behind stray words or the rest of the aborted burst. The
word-count check decides at two words only while two more words wait in the
lost lane's buffer, and otherwise allows for four stray words. The lane front
end gives the deskew two more flags for this, the marker flag before the fill
limit hides it and a backlog flag. The RTL gained 12 flops; the changes are
listed in the plan, section RTL freeze.

The new netlist mapped differently: 57,542 cells at synthesis against
60,001, with 13,915 flops against 13,903. Its clock tree came out with
83.1 ps of skew on ``core_clk`` at the slow corner, over the 80 ps limit,
with the earliest sink the clock pin of bank 1's low macro::

    core_clk  latest   296.6 ps u_reassembly.g_write[2].data[1]_reg/CLK
    core_clk  earliest 213.5 ps u_reassembly.u_bank1_lo.u_macro/clk

The own tree gives each macro clock pin a buffer of its own that comes early
on purpose, for the macros' input hold, and the next macro pin was at
223.9 ps. The ECO now swaps such a buffer to its RVT twin when it sets the
skew over 78 ps, before its setup rounds. The twin has the same outline and
pins, so no wire moves::

    [INFO FLW-0985] ECO core_clk skew 83.1 ps, earliest 213.5 ps at u_reassembly.u_bank1_lo.u_macro/clk.
    [INFO FLW-0985] ECO core_clk skew 72.7 ps, earliest 223.9 ps at u_reassembly.u_bank1_hi.u_macro/clk.
    [INFO FLW-0983] ECO setup round 1: 22 endpoints under 5.0 ps, 197 cells to SLVT.
    [INFO FLW-0983] ECO setup round 2: 0 endpoints under 5.0 ps, 0 cells to SLVT.
    [INFO FLW-0984] ECO: 197 cells to SLVT on setup paths, 33 cells to RVT on the scan inputs, 1 macro clock buffers to RVT.

The sign-off mutants check on the fixed RTL left a survivor in the early
branch of the word-count check (``'lead == 6'd1 && head_valid[j]'
inverted``). With one lost lane the mutant cannot be told from the design,
because the lost lane's count always runs ahead. The bench run
``lost_pair_stray`` loses the marker on two lanes that lead by 5 or 6 words
and puts 1 to 3 stray words on one of them. It passes on the design and lost
the good burst in 12 of 12 cases on a copy of the RTL with that line
inverted, and it is in the sign-off bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.0)
     - Run 18
   * - cells at synthesis (flops)
     - 60,001 (13,903)
     - 57,542 (13,915)
   * - worst setup (sign-off, func, SS)
     - +11.5 ps
     - +12.1 ps
   * - worst hold (sign-off)
     - func +6.0 ps FF; shift +2.2 ps FF
     - func +8.9 ps FF; shift +5.5 ps FF
   * - ECO swaps
     - 209 to SLVT, 34 to RVT
     - 197 to SLVT, 33 to RVT, 1 macro clock buffer to RVT
   * - core_clk insertion, skew (SS)
     - 209.7 to 287.3 ps, 77.6 ps
     - 223.9 to 296.6 ps, 72.7 ps
   * - cell area, utilization
     - 10,224 um2, 58.2%
     - 9,950 um2, 57.4%
   * - wire length
     - 505,000 um
     - 482,943 um
   * - power on the workload (TT), IR drop VDD / VSS
     - 98.5 mW, 0.99% / 1.29%
     - 98.4 mW, 0.99% / 1.29%
   * - mutants, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor: counter bit 18)
   * - lines and branches covered
     - 100%
     - 100% (951 lines, 385 branches)

Sign-off's lines, as printed::

    PASS  slack        39 of 39 items passed, 281 s
    PASS  bench        20 of 20 items passed, 4729 s
    PASS  coverage     3 of 3 items passed, 4912 s
    PASS  gatesim      24 of 24 items passed, 5343 s
    PASS  drc          3 of 3 items passed, 5484 s
    PASS  mutants      2 of 2 items passed, 5539 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The record check is not applicable in a run that
writes the record.

Routing and the ECO (flow timing, both corners in one session)::

    detailed routing violations by iteration: 24,615, 3,501, 2,587, 111, 16, 3, 3, 0
    Routed, before the ECO: worst slack max -15.9, min 8.9, tns max -101
    Routed, after the ECO:  worst slack max 12.1, min 8.9, tns max 0

The global route of run 18 had a worse setup slack than run 17's (-39.8 ps
against -5.9 ps after repair, with 169 endpoints against 3), at the head
registers of the lanes, whose path runs from the core reset through the
deskew's pop. The fix changes only the next state of registers beside that
path (the pop logic reads ``doomed`` and ``overtaken`` from flops, as
before), so we put the difference down to the new mapping and placement. The
paths of the two runs were not compared in detail. After detailed routing the ECO closed it
as in run 17.

The project's checks::

    RESET_XSIM PASS: 12 control outputs known at every one of 256 samples
    GRAY_REPORT PASS: 8 buses, 40 bits, slow corner
    GRAY_REPORT PASS: 8 buses, 40 bits, fast corner
    CLOCK_REPORT PASS: 6 clocks, slow corner
    CLOCK_REPORT PASS: 6 clocks, fast corner
    VT_SHARE PASS: SLVT 0.3% of standard cells, limit 35%
    SCAN_SHIFT PASS
    check_floorplan: 6 passed, 0 failed, 0 open
    ARCS PASS: 324 port groups and arcs in 4 models

``make views`` made every view from this database and read each back. The
models' clock insertion (``reports/clock_func_slow.rpt``, the constraints
without a port driving cell)::

    core_clk    9759    187.9    220.9    260.7     72.8  pass
    Mean insertion of cfg_clk less that of core_clk: -13.9 ps, pass

The Gray buses at the slow corner, worst delay 129.5 ps (lane 0 read) and
worst spread 59.2 ps (lane 3 read), against 600 and 150 ps.

Open
----

The deskew still loses a good burst in two cases, which ``make bench``
shows. ``abort_backlog`` loses the marker after an abort on the lane that
still holds the rest of the aborted burst, and lost the good burst in 12 of
16 cases. ``stray_lead`` puts 3 or 4 stray words on a lost lane that leads by
5 or 6 words, and lost it in 3 of 16. Both are listed in ``signoff/pending``
as ``deskew_lost_burst``.

Not checked
-----------

The release bars (``signoff run --release``) were not run on this build
folder. The lock is not compared here, which has no locked copy beside it.
CI compares it. Run 18 was not repeated from a clean checkout, and its final
stage was made in a copy of the first build folder.
