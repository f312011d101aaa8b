Haddock-OBR design review
=========================

The first plan was reviewed before design work, against the requirements only,
by working concrete cases through it and recomputing its budgets. A second
reading of the plan and the requirements found six more cases (S1 to S6). No
simulation was run for either. Each fix below is now in the interface
specification or in the plan, and no requirement was eased. Where the reference
model shows a case, its pytest case is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Slots were counted by burst. After one missing burst, or a core reset
       in slot 10, every later header meets the wrong entry and is dropped.
     - high
     - Each header is looked up at its own slot number (S2 replaced the
       first fix, which predicted the next slot). A slot that does not rise
       is a boundary.
     - test=schedule (missing burst), test=resets (core reset in mid-traffic),
       model ``test_case2_silent_source_costs_only_its_slot``
   * - 2
     - After power-up the swap waits for an end-of-epoch flag in a table of
       random bits, and every shadow write meanwhile gets SLVERR.
     - high
     - After a core reset the schedule is not running. Headers are dropped
       and counted, and the first swap takes effect at once and starts it.
     - signoff gatesim (random and all-ones starts), test=schedule (first
       schedule loaded with traffic on the lanes), model
       ``test_schedule_starts_with_first_swap``
   * - 3
     - With 16-word pages, 32 sources sending one 17-word frame each hold all
       64 pages at 53% of the buffer, and a 1023-word burst needs them all.
     - high
     - 128 pages of 8 words, a 128-entry queue, payload up to 511 words and
       frames up to 512. The specification states the schedule rule.
     - test=pages (64 one-word frames and 32 frames of 17 words per epoch),
       test=workload (throughput)
   * - 4
     - Source 9 is swapped out of the schedule while its open frame holds 25
       pages, which are then never freed.
     - high
     - An open frame that committed no fragment during an epoch is dropped at
       the boundary and counted as aged.
     - test=schedule (source swapped away in mid-frame, ``FREE_PAGES`` read
       back), model ``test_open_frame_without_fragment_is_aged``
   * - 5
     - With writes winning bank conflicts, the release falls into the bank of
       the next write after every gap and drains only as fast as bursts
       arrive.
     - high
     - Reads win, and the write waits one cycle in its bank's write register.
       S1 refines the rule.
     - test=workload (release rate during arrivals), bench assertion that a
       held write retires within two cycles
   * - 6
     - Source 7 owns slots 5 and 6. Burst B writes before A commits, and if A
       then fails its CRC, A's chain returns a page that B is writing.
     - high
     - The CRC result is ready for a commit when the next header can read the
       source's state, with a bypass in that cycle. A dropped chain returns
       after its last write.
     - the Murphi models (pipeline with back-to-back bursts and a CRC error
       on the first), test=back_to_back
   * - 7
     - A core reset alone makes a half-loaded shadow table live, and an armed
       flag held in the cfg domain outlives the core's swap state.
     - high
     - The active select and the armed swap live only in the core. A core
       reset selects table 0, stops the schedule and sets
       ``STICKY.core_reset``.
     - test=resets (core reset during a shadow load after an odd number of
       swaps, cfg reset while a swap is armed)
   * - 8
     - A table write completes its handshake 300 ps before ``rst_core_n``
       falls, the core never captures it, and the slave answers OKAY.
     - medium
     - A core access is not taken while the core is in reset and completes
       only on a core acknowledge. A reset before that ends it with SLVERR.
     - test=reset_sweep (core reset in each cycle of a table write and a
       counter read), test=resets (access in the first cycle after reset)
   * - 9
     - Page links and per-source state sit behind clock gates that stay closed
       during reset, so their synchronous reset never lands.
     - medium
     - Every clock gate is forced open while its domain is in reset.
     - signoff gatesim (all-ones start), the four-state reset simulation
   * - 10
     - At a depth of 12 the early lane needs about 13 entries at 6 words of
       skew, so every burst loses a word.
     - medium
     - ``EB_DEPTH`` is set within 14 to 24.
     - test=deskew (6 words, +100 and -100 ppm, no word lost), model
       ``test_deskew_at_six_words_and_100_ppm``
   * - 11
     - The latency was counted from the capture edge. From the pins it came to
       13.81 cycles with the one extra register that the plan allowed.
     - medium
     - Count from the marker's launch on the last lane, with the lane read
       and the alignment in one register. With the decision stage and the
       pointer path the plan now counts 13.45 of 14 cycles.
     - the latency measurement (fails above 12.99 cycles of ideal RTL)
   * - 12
     - The macros have only a typical view (218 ps). A flat 5% derate fails
       the constraint check, and a slow macro near 305 ps leaves little for
       the one-cycle paths.
     - medium
     - Derate the macros by 10%, budget both one-cycle paths with 305 ps, and
       mark the figures that rest on the macro views as estimates.
     - signoff run --early (sdc check) in CI, the placed timing report of
       both one-cycle paths
   * - S1
     - Every frame starts in bank 0. While eight one-word frames are read,
       reads win bank 0 in every cycle, a waiting write loses each time, and
       the bank's next word overwrites it.
     - high
     - A write that has already waited one cycle wins its bank in the next
       cycle, and the release read waits.
     - test=backpressure (one-word frames released while a burst writes
       bank 0), model ``test_case1_waiting_write_wins_its_bank``
   * - S2
     - With the next slot predicted from the last accepted header, a silent
       source makes the next slot's good burst meet the wrong entry, in every
       epoch.
     - high
     - The schedule is looked up at the arriving header's own slot number.
     - test=schedule, model ``test_case2_silent_source_costs_only_its_slot``
   * - S3
     - One unmatched marker shifts the four lanes against each other for
       good, and a payload word equal to the marker can start that.
     - high
     - Each marker carries an epoch and slot tag, and older held markers are
       discarded until all four tags match. A held marker is released after
       ``EB_DEPTH`` cycles, the header gives the payload length, and marker
       patterns are ignored until the trailer. A lane whose first two words
       after a trailer are not markers drops the first marker of the other
       lanes, and a single stray word costs no burst. The burst behind a
       failed header is read out in step, and the same check follows it. A
       reset arms the same check, an overflow with no word behind it stores
       its loss mark in an empty entry, and a second lost marker is found by
       word count. After an abort, a lane that was read with the loss mark
       and stands empty gets the same first-word check, and the word count
       waits for up to four stray words unless the lost lane's buffer shows
       that it leads. A lane that still holds words of the aborted burst is
       not checked, and stray words on a lane that leads by 5 or 6 words can
       still cost a good burst.
     - test=lane_reset (one lane silent), test=errors (lost, stale and
       payload markers), test=markers (held-marker release, tags 128 apart),
       test=leading_lane (leads of 3 to 6 words, the next burst kept), and
       in the same sign-off run leading_lane_abort, leading_lane_header,
       leading_lane_reset and leading_lane_double (the lost marker after an
       abort, a failed header, a reset or a second lost marker) and
       stray_word (a word in front of the first marker after a trailer),
       lagging_lane (the lost marker on a lagging lane) and full_buffer (a
       lane buffer exactly full and idle, no loss counted), all passing.
       The sign-off bench also has long_abort (a dead burst of 10 to 511
       words after an abort, leads of 3 to 6) and stray_words (2 to 4 stray
       words after a lost marker), which pass. The bench runs abort_backlog
       (the marker lost after an abort on the lane holding the rest of the
       aborted burst) and stray_lead (stray words with the lost lane leading
       by 3 to 6) fail, with 12 and 3 of 16 cases losing a good burst, and
       are listed as open. Model ``test_case3_*`` (seven cases)
   * - S4
     - A bit error in a header's slot number makes a false boundary, with a
       swap in mid-epoch and healthy open frames aged.
     - high
     - A CRC-8 over the header fields is checked before any field is used. A
       failed header drops its burst and causes no boundary, swap or ageing.
     - test=errors (header with a slot bit flipped while a swap is armed),
       model ``test_case4_header_bit_error_causes_no_boundary``
   * - S5
     - A lane reset changes core-clocked pointers asynchronously while the
       core runs, and the ASAP7 scan flops have no asynchronous reset.
     - high
     - Each reset is synchronized into every domain that it clears, pointers
       are cleared synchronously, and the read side leaves reset only after
       the cleared write pointer has crossed. The minimum reset length
       covers it.
     - test=lane_reset, test=reset_sweep, the four-state reset simulation,
       signoff gatesim
   * - S6
     - Epoch A holds 120 pages in 15 frames of 64 words. Epoch B, after a
       swap, brings 64 one-word frames in 348 cycles while the release frees
       about 43 of A's pages, so B runs out.
     - high
     - The schedule rule is stated over two consecutive epochs, and each
       epoch's release must finish before the next boundary.
     - test=pages, model
       ``test_case6_old_rule_schedule_loses_bursts_across_swap`` (13 bursts
       lost) and ``test_case6_new_rule_schedule_loses_nothing``

Deskew fix review
-----------------

The deskew fix, first prepared as an ECO on release 1.1's layout and now in
the RTL, was read by a
reviewer who had only the specification's Deskew section and the fix. The
reviewer drove the deskew module alone in a simulation harness, with the
elastic buffers modelled from that section, and swept leads, stray words,
dead-burst lengths, resets and the phase of every lane clock against the core
clock. Cases D1 to D4 rest on that simulation, D5 and D6 on reading the RTL.
D1 and D2 were faults of the first version of the fix, which release 1.1 did
not have. D3 and D4 were in release 1.1 as well. Each of D1 to D4 is now a
run of ``make bench``, swept over
every phase of the lane clocks. With the fourth version of the fix, D2, D3 and
D4 pass, and D1 still loses bursts in 3 cases, where release 1.1 loses more.

A second review of the fourth version was done the same way, with the same
harness and sweeps and a buffer model checked against the section as it now
stands. It found D7 to D11. D7 to D9 rest on the simulation, and D10 and D11
on reading the RTL. The fifth version of the fix answers them, and D7 to D9
are runs of ``make bench`` as well.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Lane 0 leads by 6 words and loses two markers in a row, behind dead
       bursts of 3 and 4 words. It shows the next good marker at a lead of
       4 words, so neither later-loss rule fires, the older tag is dropped a
       cycle late, and the others reach the good marker in the cycle in
       which the fill limit takes it from lane 0. Bursts 5 to 8 were lost.
     - high
     - A burst starts when all four lanes show equal tags, also in the
       cycle in which the fill limit takes one of them. A tag that any lane
       discards while hunting is kept, and another lane's marker with that
       tag is dropped one cycle after it shows. When all four lanes show
       unequal tags and the lost lane has read past another lane's marker
       place, that lane's marker is dropped in the same cycle. A dead marker
       that the lost lane passes at four words with words waiting is dropped
       in the cycle in which that lane shows its word there, one cycle
       sooner than before, from a flag set a cycle ahead. Open: behind a
       header that failed its check, the first good burst after the pair is
       still lost in 3 of 900 cases (59 before, 153 in the second version),
       with dead bursts of 0 and 1 words at a lead of 6 words, where
       release 1.1 loses four bursts. In these runs no case is left in which
       release 1.1 delivers the burst and the fix does not, but see D7. A
       marker kept matchable for
       one cycle after the release level takes it passed these 3 cases but
       lost bursts in runs ``reset_abort`` and ``held_marker``, and was not
       taken.
     - run ``double_loss`` (fails with the fix, listed), model
       ``test_case3_two_lost_markers_on_a_leading_lane_behind_a_failed_header``
   * - D2
     - A lane reset aborts a burst, and the lane that still holds its rest
       loses the next marker. The reset lane is not ready when the others
       are marked to drop their first marker, so it holds the dead marker
       until the fill limit, and bursts 5 to 8 were lost.
     - high
     - Closed by the same two changes as D1. The reviewer's proposal, to
       mark lanes that are not ready as well, lost the next good marker when
       the reset lane returned after the dead burst, and was not taken.
       A lane that has been in reset since the burst ended is no longer made
       to drop its first marker, and the discarded tag is kept until it has
       passed a marker, so a reset lane that returns just after the dead
       marker keeps the next one.
     - run ``reset_abort`` (0 of 300 lost; release 1.1: 300), model
       ``test_case3_lane_back_from_reset_behind_the_dead_marker_keeps_its_first_marker``
   * - D3
     - A dead marker held to the release level, with one lane leading by 3
       words or more and bursts back to back, left the lanes releasing each
       other's markers in turn, and no burst was delivered again.
     - high
     - The lanes no longer lock up (D1's match in the release cycle). Up to
       two more bursts can still be lost after a dead marker that is held to
       the release level, because the held lanes shed their queued words at
       only 0.27 words a cycle. The Deskew section states the limit. Closing
       it needs a second read per cycle in the lane front end or a deeper
       buffer, which an ECO cannot give. With one marker lost after a core
       reset, the fix loses one more burst in 204 of 700 cases, where
       release 1.1 lost none.
     - run ``held_marker`` (no third burst lost in 1,400 cases; release
       1.1: 430 lose every burst up to the next gap)
   * - D4
     - A lane that leaves reset in the middle of a burst shows two words that
       are not markers and is taken for a lane that lost the next marker, so
       the next burst, intact on all four lanes, was lost.
     - high
     - A lane leaving reset, and every lane after a core reset, is no
       longer checked as after a trailer.
     - run ``reset_in_burst`` (0 of 300 lost; release 1.1: 250), model
       ``test_case3_lane_leaving_reset_inside_a_burst_is_not_checked``
   * - D5
     - The section said that the later-loss check is armed only after a
       trailer. The RTL also arms it at the end of a failed header's
       readout.
     - low
     - The section now says so.
     - reading
   * - D6
     - A wait-limit expiry that falls in a cycle that discards older tags
       was ignored, so the counter wrapped and the marker was held 30 cycles.
     - low
     - The expiry compares with ``>=`` and acts in the next cycle.
     - reading
   * - D7
     - A lane reset or a core reset destroys a marker. Lane 0 leads by about
       5 words and is in reset for 2 words at word 5 of burst 3, which
       flushes its marker of slot 3. The other lanes hold the dead marker
       until the release level, and lane 0 fills up at the next marker.
       Bursts 4 and 5 were lost, which release 1.1 delivers. Over lane
       resets the fix lost such a burst in 345 of 18,938 cases, every one
       with the reset lane leading by 3 words or more, against 4,411 the
       other way. With a core reset it was 86 against 3,065 of 5,315, and
       with a marker lost on the first burst after the core reset 151
       against 15 of 3,880.
     - high
     - A lane reports the tags of the first and the last marker that it
       dropped in the last 12 lane edges of its reset in its first entry
       after the reset. The other lanes drop every marker in that range of
       tags that they store within 14 core cycles of the report, as it
       reaches the head. A marker that another lane shows while a lane is
       not ready is dropped as well. The Deskew section states the promise
       that follows (every burst whose words all arrive after the lanes have
       left reset is delivered). The review of the first form of the report
       is below (R1 to R4).
     - run ``reset_flush`` with resets of 32 to 35 ns (0 of 375 lane and 0
       of 375 core cases lose a burst)
   * - D8
     - Lane 0 lags by about half a word and reads four stray words in front
       of its marker of slot 4, with bursts of no payload back to back. It
       is taken for a lane that lost that marker, so burst 4 is lost by
       design. It then shows the old marker one word past the place of the
       other lanes' slot 5 markers, and those were dropped as passed, so
       bursts 5 and 6 were lost as well. The rule had no stray allowance and
       acted on a word count one cycle old. Over four stray words in front
       of a marker, 125 of 480 cases lost bursts with 0-word bursts and 8 of
       480 with 1-word bursts, and release 1.1 none.
     - high
     - The other lanes' markers are dropped in the cycle in which all four
       show only when the lost lane has read two words or more past their
       place, and only from a cycle in which that lane was not read. Closer
       than that, the older-tag compare drops the lost lane's marker.
     - run ``stray_four``
   * - D9
     - Burst 3, of 30 payload words, is aborted while lane 2 leads by about
       5.5 words and still holds 17 of its words, and the markers of slots 4
       and 5 are destroyed on lane 2. The abort disarms the later-loss
       check, so the other lanes hold the second dead marker until the
       release level, and burst 6 was lost. The Deskew section claimed
       that a marker lost after an abort costs only its own burst also
       after a second lost marker. Over rests of up to 63 words, the fix
       lost a good burst in 957 of 4,929 cases and release 1.1 in 1,327,
       and the fix never lost one that release 1.1 delivered.
     - medium
     - The later-loss check is armed one cycle after an abort in which
       every lane is either emptied or tracking its rest, and a rest lane's
       word count restarts where its rest ends. This cut the 957 cases to
       173, with no new loss over aborts (26,549 cases) or lane resets
       (26,645). The section no longer claims that the case costs only its
       own burst, and it gives the 173.
     - run ``rest_double``, model
       ``test_case3_two_lost_markers_behind_the_rest_of_an_aborted_burst``
   * - D10
     - The pop decision had more logic in front of it than the section
       said. The flag that drops a held marker at four words past the place
       took the lost lane's head valid, marker and backlog flags in the
       cycle that decides, and the match adds a priority level to the pop.
     - medium
     - The backlog at four words past the place is taken a cycle ahead,
       when the lost lane reads its word three words past, so only the
       marker flag of the lost lane is left in the deciding cycle. A lane
       whose backlog drops to one word in that cycle is still judged as
       leading. Over lost markers with stray words this loses bursts in 480
       cases against 421, all in the four-plus-one stray case that the
       section excludes. The match stays, because D1 needs it. No timing
       analysis was run on the change.
     - RTL reading
   * - D11
     - The section misstated the marker discard count in three places.
       Markers discarded on two lanes in one cycle count once. Markers
       dropped because another lane lost its marker are not counted. A
       marker that reaches the head of a full lane as the first word after
       a trailer is counted by the first-word check and makes the lane
       count as one that lost its marker, where the section said it goes
       uncounted. Release 1.1 does the same.
     - low
     - The section now says so. The RTL is unchanged, because a count per
       marker needs a wider event, and counting the dropped markers would
       change the counts of cases that release 1.1 handles the same way.
     - RTL reading

Reset review
------------

The change that makes a lane reset reach the read side only at a core edge,
and the report of markers dropped in reset, were read by a reviewer who had
the Resets and Deskew sections, the failing cases that asked for the change
and the RTL difference. The reviewer ran the project's bench and wrote
harnesses of the whole design (Icarus), with bursts back to back on four lanes
at distinct or equal phases, counted at the deskew's output. R1 to R3 rest on
those harnesses and R4 on a harness of the register port. Each was answered in
the RTL before the change was laid out, and the reviewer's harness then lost
nothing in any of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane 2 leads by 5 words and is reset for 34 ns inside a 60-word
       burst whose payload words 20 to 28 on lane 2 carry the marker
       pattern with tag 0x44. The lane reported tag 0x44 as a dropped
       marker, and the deskew dropped that tag and every older one until
       all lanes stood empty, so 51 of the 51 bursts after the reset were
       lost.
     - high
     - The report's range applies only to the markers that the other lanes
       store within 14 core cycles of it, the time a copy needs to reach a
       lane 6 words behind. The lane cannot tell a payload word with the
       pattern from a marker while it is in reset, so such a word whose tag
       range covers the first burst after the reset can still cost that
       burst when the other lanes store its markers within those 14 cycles.
       That case has no test. Run ``reset_pattern`` covers the case of a
       later burst.
     - runs ``reset_flush``, payload cases (faulty RTL: 188 of 188 cases
       lost a burst), and ``reset_pattern``; review harness
   * - R2
     - From a random start state, with the lanes busy through the first
       reset, the report flag could start set with a random tag, and 59 of
       59 bursts were lost. The four-state reset simulation did not show
       it, because Icarus took the unknown flag for false.
     - high
     - The flag is a shift register of the markers dropped in the last 12
       lane edges, so it is known after any reset of 12 lane edges or more.
     - run ``reset_sweep``, power-up with busy lanes, aimed at the
       gate-level bench from random starts (with random initial state
       outside the project, the faulty RTL lost bursts in 9 of 30 seeds);
       review harness
   * - R3
     - Lane 2 leads by 6 words and is reset for 34 ns, and the marker of
       burst A reaches it in reset, followed by one idle word on lane 2 alone,
       still in reset. The idle word cleared the flag, no
       report was made, and the next burst was lost at 5 of 5 offsets.
     - high
     - An idle word no longer clears the report (the shift register of R2).
     - run ``reset_flush``, idle cases (faulty RTL: 15 of 125 cases lost
       the burst), review harness
   * - R4
     - ``rst_core_n`` falls 0.05 ns after a ``cfg_clk`` edge while a core
       read is offered. With the core reset flag behind two flops, the slave
       raised ``arready`` at the next cfg edge and answered SLVERR, where the
       Register access section says that no core access is taken while the
       core is in reset.
     - medium
     - The flag is one flop again. The cfg side reads it a core cycle after
       it changes at the earliest, which lets a flop that the asynchronous
       assertion left metastable settle.
     - run ``reset_sweep``: a STATUS read swept against the fall of the
       core reset, and every core access must be refused from three core
       periods after the fall (faulty RTL: 11 errors); review harness

Reset range review
------------------

The report's range (release 1.3) was read by a reviewer who had the Resets,
Marker and Deskew sections and the RTL difference, and who swept cases
beyond the bench's runs with a copy of the bench (lane resets leading and
lagging, two resets close together, a core reset during a lane reset, long
bursts, lanes at ±100 ppm, tags crossing 255, payload words with the
pattern), at ``EB_DEPTH`` 14 and 24. Long bursts, ±100 ppm and the tag wrap
lost nothing, nor did any clean case at 24.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5
     - While one lane is not ready the others discard markers and keep the
       newest tag. A marker dropped by the range, or a discard in the same
       cycle on a lower-numbered lane, then replaced it with an older tag,
       and the other lanes held their copies of the newer dead marker until
       a leading lane reached the release level. Lost a required burst in 2
       of 1,440 cases of two lane resets up to 24 ns apart, 10 of 1,440 with
       the second reset inside the first report's window, 1 of 2,160 with
       the reset lane lagging and 1 of 1,008 with a core reset during a lane
       reset, at ``EB_DEPTH`` 14.
     - medium
     - The kept tag is the newest (b66896e), and copies of words dropped in
       reset now go by place (cd7fade). The reviewer's harness, run again on
       cd7fade, lost 1 of 1,440, 0 of 1,440, 0 of 2,160 and 1 of 1,008. The
       two-reset case left is a lane back from the first reset that holds
       its next marker up to the release level while the other lanes hold
       copies of the second lane's dropped markers until its report is read
       (``deskew_second_reset``). The core case goes through the tag range,
       which stays for lanes that have no place (``deskew_unplaced_reset``).
     - bench run ``reset_repeat_tags`` (two-reset family), review harness
   * - R6
     - A payload word with the pattern in the last 12 lane edges of a reset,
       with a 40-word burst hit by the reset and bursts of no payload behind
       it: its tag widened the range (up to every tag) or pushed real dropped
       tags out of it. Required bursts were lost in 406 of 720 cases at
       ``EB_DEPTH`` 14 and 401 of 720 at 24, up to about 18 lane words
       after the rise, where the Deskew section had said only the first
       burst within about 9 words.
     - high
     - Fixed on main (cd7fade). The lane still cannot tell payload from a
       marker in reset, but the other lanes now drop the words at the places
       that the reset lane dropped, whatever their tags, so a payload word's
       tag no longer reaches a later burst. The reviewer's harness, run again
       on cd7fade, lost 0 of 720 cases.
     - bench runs ``reset_payload_marker`` and ``reset_pattern``, review
       harness
