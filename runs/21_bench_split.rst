Run 21: the testbench compiled in parts
=======================================

Sources: the sign-off checks ``lock,design,bench,coverage,mutants`` by
``signoff run signoff/haddock_obr.toml --only ... -j 4`` on commit 35ab853,
and ``--only gatesim -j 2`` with the same bench on run 20's build folder
(release 1.1's synthesized and routed netlists, made from commit 0a3beaa).
The figures before are run 20's sign-off run and the clean CI run of commit
557675e. Both runs after shared the machine with a routing job of eight
threads, so their times are upper bounds.

Cause
-----

Verilator inlines every task and function into the process that calls it,
and unrolls constant loops of up to 64 steps. The testbench's main initial
block called all 24 tests through one ``case``, so every test, with every
copy of the register and drain tasks that it calls, became one C++
coroutine: 135,564 lines with 1,674 suspension points, among them 380
inlined copies of ``axil_read`` and 292 of ``read_expect``. g++ spends time
on a coroutine that grows faster than its size, and at ``-O1`` it took about
36 minutes on that one function. In a sign-off run, bench, coverage,
mutants and gatesim each build the bench, and CI builds it once.

Fix
---

Each test now runs in a process of its own. ``run_test`` sets
``test_turn``, and each test's ``initial forever`` block waits for its own
value, runs its task and hands the turn back. The main block, the comma
lists with ``restart()`` between tests, the per-test pass and FAIL lines and
the watchdog are as before. A first version waited with one ``wait`` per
test, which gave each process a trigger of its own and made the runs 23 to
39% slower. All processes now wait in ``wait_turn`` on the one event of
``test_turn``, and the runs take their old time again. No test, check,
assertion or printed FIGURE line changed, and the run names and plusargs in
``design.json`` are the same. All 12 sign-off run logs match run 20's line
for line (source line numbers and wall times aside), and so do all 24
``make bench`` logs against a build of the unchanged bench, with
``abort_backlog`` and ``stray_lead`` failing as before (12 of 16 and 3 of 16
cases lost a good burst).

The largest function is now ``run_pages``, at 19,390 lines, about 6,000 of
them five unrolled copies of the 64-slot ``refresh_plan`` loop. It compiles
in under two minutes, so the tests were not split further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 20, CI of 557675e)
     - After (35ab853)
   * - largest generated function
     - 135,564 lines (main initial block)
     - 19,390 lines (``run_pages``)
   * - largest generated file
     - 9,666,074 bytes, 135,949 lines
     - 1,796,982 bytes, 24,811 lines
   * - all generated C++
     - 41 files, 16.1 MB
     - 55 files, 16.2 MB
   * - bench build in the sign-off tool (C++ at ``-O1``, 4 jobs)
     - about 36 min
     - 130 s
   * - ``make bench`` build (``-Os``, 2 jobs)
     - 2,283 s
     - 227 s
   * - sign-off check times: bench, coverage, mutants
     - 2,675 s, 3,197 s, 4,961 s
     - 510 s, 514 s, 810 s
   * - sign-off check time: gatesim
     - 4,446 s
     - 1,067 s
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (same draw, same survivor)
   * - ``make ci`` from a clean checkout, empty HOME
     - 2,214 s
     - 854 s (commit 67ffe0a, beside a routing job of eight threads)

The check times are the tool's own, from the start of each run. The sign-off
run of ``lock,design,bench,coverage,mutants`` took 13 min 33 s in all.
``lock`` had nothing to compare in these build folders.

From the tool's lines::

    PASS  bench        20 of 20 items passed, 510 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 810 s
            note: survivor 25 (all): rtl/obr_config_core.sv:165: u_config.u_core.g_counter[17].count[18] stuck at 0 in 'count + 32'd1'

and, on run 20's netlists::

    PASS  gatesim      24 of 24 items passed, 1067 s

``runs/signoff.csv`` keeps its bench figures: throughput 200 Gb/s and 0.966
release words per cycle, unchanged.

CI
--

With the bench built in two minutes, the flow through global placement sets
the time of ``make ci``. Its steps in the clean CI run of 557675e took:
synthesis 75 s, floorplan with the scan swap, macros, taps and grid 53 s,
the first global placement and the pin step 17 s, timing- and
routability-driven global placement 400 s (376 s in ``global_placement``),
scan stitching 68 s, the flow's own checks in the two modes 45 s one after
the other, and ``signoff run --early`` 134 s. Global placement spends its time in two timing-driven
rounds of ``repair_design`` and one routability round; shortening it would
change the placement that CI checks. What could be shortened without
changing a result is now done: the two mode checks run side by side, and so
do the early check and the floorplan check.
