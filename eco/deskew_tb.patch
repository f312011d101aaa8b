diff --git a/design.json b/design.json
index 4e6eb4a..37c506c 100644
--- a/design.json
+++ b/design.json
@@ -104,7 +104,7 @@
       "+test=back_to_back",
       "+test=lane_reset",
       "+test=markers",
-      "+test=leading_lane,leading_lane_abort,leading_lane_header,leading_lane_reset,leading_lane_double,stray_word,lagging_lane,full_buffer,long_abort,stray_words,lost_pair_stray"
+      "+test=leading_lane,leading_lane_abort,leading_lane_header,leading_lane_reset,leading_lane_double,stray_word,lagging_lane,full_buffer,long_abort,stray_words,lost_pair_stray,abort_backlog,stray_lead +phases=3 +worst"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/obr_tb.sv b/tb/obr_tb.sv
index 0acedd7..e935a29 100644
--- a/tb/obr_tb.sv
+++ b/tb/obr_tb.sv
@@ -2971,6 +2971,71 @@ module obr_tb;
         drain(what);
     endtask
 
+    // watchdog start, which a sweep moves on at every case
+    realtime test_start = 0;
+
+    // phase sweeps
+    // A lane edge comes back to the same core_clk phase every 25 lane cycles (34 core cycles),
+    // so the next 25 edges hold every phase at which a case can start. +phases=N takes N of
+    // them, evenly spread, and +worst keeps only the worst leads and lengths of a sweep.
+    localparam int LANE_PHASES = 25;
+    int sweep_phases = LANE_PHASES;
+    bit worst_only = 0;
+
+    function automatic void sweep_options();
+        void'($value$plusargs("phases=%d", sweep_phases));
+        if (sweep_phases < 1 || sweep_phases > LANE_PHASES) begin
+            fail($sformatf("bench: +phases=%0d lies outside 1 to %0d", sweep_phases, LANE_PHASES));
+            sweep_phases = LANE_PHASES;
+        end
+        worst_only = $test$plusargs("worst");
+    endfunction
+
+    // core_clk rises at 1000 ps and every period after
+    function automatic real core_phase_ps(longint lane_edge);
+        real since = lane_time(0, lane_edge) - 1000.0;
+        return since - $floor(since / core_period_ps) * core_period_ps;
+    endfunction
+
+    // Gets a swept case ready. The faults of earlier epochs are forgotten, the watchdog starts
+    // again, and the next epoch is held back until its first lane word goes out on the edge
+    // whose phase ranks phase * 25 / sweep_phases among the next 25. Every lane must share the
+    // clock of lane 0.
+    task automatic sweep_case(int phase, output real phase_ps);
+        longint first = lane_edge_now(0) + 6;
+        longint start_edge = first;
+        int rank = phase * LANE_PHASES / sweep_phases;
+        real now_ps;
+        faults.delete();
+        test_start = $realtime;
+        for (int k = 0; k < LANE_PHASES; k++) begin
+            int below = 0;
+            for (int m = 0; m < LANE_PHASES; m++) begin
+                if (core_phase_ps(first + m) < core_phase_ps(first + k)) begin
+                    below++;
+                end
+            end
+            if (below == rank) begin
+                start_edge = first + k;
+            end
+        end
+        phase_ps = core_phase_ps(start_edge);
+
+        // epoch_traffic places its first burst at least 4 lane words ahead
+        now_ps = $realtime / 1ps;
+        #((lane_time(0, start_edge) - 4.0 * LANE_PS - 1.0 - now_ps) * 1ps);
+    endtask
+
+    // Only the first 30 errors are printed, so a case that fails any check says so itself.
+    int failed_cases = 0;
+
+    function automatic void note_failed_case(string what, int errors_before);
+        if (errors != errors_before) begin
+            failed_cases++;
+            $display("%s: %0d checks failed", what, errors - errors_before);
+        end
+    endfunction
+
     // A destroyed marker on the leading lane right after a burst aborted by an overflow
     // of the other lanes, while a fourth lane paused in slot 1
     task automatic run_leading_lane_abort();
@@ -3167,25 +3232,67 @@ module obr_tb;
         $display("stray_words: %0d of 16 cases lost a good burst", lossy_cases);
     endtask
 
+    // Slot 1 is aborted while the paused lane leads, and its marker is then destroyed in the
+    // dead slot. Every other dead slot is skipped, and the good bursts of the last two slots
+    // follow, the last after 24 idle words.
+    task automatic abort_backlog_case(int lead_lane, int lead, int dead_slot, int last_slot, string what);
+        int errors_before = errors;
+        set_lead(lead_lane, lead);
+        add_fault(traffic_epoch, 1, FAULT_OVERFLOW, lead_lane);
+        for (int slot = 2; slot < last_slot - 1; slot++) begin
+            if (slot != dead_slot) begin
+                add_fault(traffic_epoch, slot, FAULT_SKIP);
+            end
+        end
+        add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lead_lane);
+        add_fault(traffic_epoch, last_slot, FAULT_IDLE, 24);
+        run_epoch();
+        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
+            fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lead_lane, killed_lead_words));
+        end
+        judge_case(what);
+        note_failed_case(what, errors_before);
+    endtask
+
     // An aborted burst in slot 1, in which one lane pauses while the others overflow, then a
-    // dead burst of 8 to 14 payload words whose marker is destroyed on that paused lane, then a
-    // good burst right behind it. The paused lane leads the others by 3 to 6 words and is the
-    // one that still holds words of the aborted burst after the abort. Slots 2 to 5 hold the
-    // dead-burst lengths, and each case skips all but one of them.
+    // dead burst whose marker is destroyed on that paused lane, then a good burst right behind
+    // it. The paused lane leads the others and is the one that still holds words of the aborted
+    // burst after the abort. Slots 2 to 12 hold the dead-burst lengths, and each case skips all
+    // but one of them. The first 16 cases take leads of 3 to 6 words behind the first four
+    // lengths. The sweep then takes every lead from 1 to 6 words behind every length at every
+    // phase, and the paused lane turns with the phase.
     task automatic run_abort_backlog();
         bit [27:0] plan[64];
-        int lengths[8] = '{6, 24, 8, 10, 12, 14, 5, 4};
+        // lengths of the first 16 cases first
+        int dead_lengths[11] = '{8, 10, 12, 14, 0, 6, 7, 9, 16, 20, 511};
+        int last_slot = 3 + $size(dead_lengths);
+        int swept = 0;
+        sweep_options();
         lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
         for (int lane = 1; lane < 4; lane++) begin
             lane_phase_ps[lane] = lane_phase_ps[0];
         end
         power_up();
+
+        // slot 0 of 6 words, slot 1 of 24, the dead slots, then 5 and 4 words
         for (int slot = 0; slot < 64; slot++) begin
-            plan[slot] = make_entry(slot < 8, slot + 1, slot < 8 ? lengths[slot] : 0, slot == 7);
+            int length = 0;
+            if (slot == 0) begin
+                length = 6;
+            end else if (slot == 1) begin
+                length = 24;
+            end else if (slot < last_slot - 1) begin
+                length = dead_lengths[slot - 2];
+            end else if (slot == last_slot - 1) begin
+                length = 5;
+            end else if (slot == last_slot) begin
+                length = 4;
+            end
+            plan[slot] = make_entry(slot <= last_slot, slot + 1, length, slot == last_slot);
         end
         bring_up(plan);
         ready_mode = 0;
-        for (int slot = 2; slot < 6; slot++) begin
+        for (int slot = 2; slot < last_slot - 1; slot++) begin
             add_fault(traffic_epoch, slot, FAULT_SKIP);
         end
         run_epoch();
@@ -3193,9 +3300,9 @@ module obr_tb;
 
         // The paused lane resumes with more words than the other buffers hold up to the loss
         // mark, so it has words of the aborted burst left when the others are read with it.
-        if (lengths[1] <= EB_DEPTH + 1) begin
+        if (plan[1][14:6] <= EB_DEPTH + 1) begin
             fail($sformatf("bench: the paused lane has no words left after the abort of a %0d-word burst",
-                           lengths[1]));
+                           plan[1][14:6]));
         end
 
         lossy_cases = 0;
@@ -3204,35 +3311,86 @@ module obr_tb;
             int lead = 3 + config_index % 4;
             int dead_slot = 2 + config_index / 4;
             string what = $sformatf("abort with lane %0d paused and leading by %0d, dead burst of %0d words",
-                                    lead_lane, lead, lengths[dead_slot]);
-            set_lead(lead_lane, lead);
-            add_fault(traffic_epoch, 1, FAULT_OVERFLOW, lead_lane);
-            for (int slot = 2; slot < 6; slot++) begin
-                if (slot != dead_slot) begin
-                    add_fault(traffic_epoch, slot, FAULT_SKIP);
+                                    lead_lane, lead, plan[dead_slot][14:6]);
+            abort_backlog_case(lead_lane, lead, dead_slot, last_slot, what);
+        end
+        $display("abort_backlog: %0d of 16 cases lost a good burst", lossy_cases);
+
+        lossy_cases = 0;
+        failed_cases = 0;
+        foreach (dead_lengths[length_index]) begin
+            for (int lead = 1; lead <= 6; lead++) begin
+                for (int phase = 0; phase < sweep_phases; phase++) begin
+                    int lead_lane = (phase + lead + length_index) % 4;
+                    real phase_ps;
+                    string what;
+                    if (worst_only && !(lead >= 5 && dead_lengths[length_index] inside {6, 10, 16, 20})) begin
+                        continue;
+                    end
+                    sweep_case(phase, phase_ps);
+                    what = $sformatf("abort with lane %0d paused and leading by %0d, dead burst of %0d words, phase %0.0f ps",
+                                     lead_lane, lead, dead_lengths[length_index], phase_ps);
+                    abort_backlog_case(lead_lane, lead, 2 + length_index, last_slot, what);
+                    swept++;
                 end
             end
-            add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lead_lane);
-            add_fault(traffic_epoch, 7, FAULT_IDLE, 24);
-            run_epoch();
-            if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
-                fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lead_lane, killed_lead_words));
-            end
-            judge_case(what);
         end
-        $display("abort_backlog: %0d of 16 cases lost a good burst", lossy_cases);
+        $display("abort_backlog: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
+                 failed_cases);
     endtask
 
-    // A destroyed marker after a clean trailer on a lane that leads the other three by 3 to 6
-    // words, then 2 to 4 stray words in front of the next burst's markers on the lost lane, on
-    // another lane, on both, or on all four. That burst carries all its markers, so it must
-    // arrive. Every lead and stray count meets once with stray words on the lost lane. Stray
-    // words on a lagging lane alone add to its skew, so those cases keep the lead and the
-    // stray words within 6 words together.
+    // The marker of the dead slot is destroyed on the lost lane, behind a stray word when
+    // lost_stray is set, and the next slot has stray words in front of its markers.
+    task automatic stray_lead_case(int lost_lane, int lead, int words, bit [3:0] stray_lanes, bit lost_stray, int slot,
+                                   string what);
+        int earliest = 1000;
+        int latest = -1000;
+        int errors_before = errors;
+        set_lead(lost_lane, lead);
+
+        // markers of the burst behind the stray words, in lane words from the earliest start
+        for (int lane = 0; lane < 4; lane++) begin
+            int marker = int'(skew_words[lane]) + (stray_lanes[lane] ? words : 0);
+            earliest = (marker < earliest) ? marker : earliest;
+            latest = (marker > latest) ? marker : latest;
+        end
+        if (latest - earliest > 6) begin
+            fail($sformatf("bench: %s: the next markers are %0d words apart", what, latest - earliest));
+        end
+
+        add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lost_lane);
+        if (lost_stray) begin
+            add_fault(traffic_epoch, slot, FAULT_STRAY_WORD, lost_lane);
+        end
+        add_fault(traffic_epoch, slot + 1, FAULT_STRAY_WORDS, stray_lanes | (words << 4));
+        add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
+        run_epoch();
+        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
+            fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lost_lane, killed_lead_words));
+        end
+        judge_case(what);
+        note_failed_case(what, errors_before);
+    endtask
+
+    // A destroyed marker after a clean trailer on a lane that leads the other three, then stray
+    // words in front of the next burst's markers on the lost lane, on another lane, on both, or
+    // on all four. That burst carries all its markers, so it must arrive. Stray words on a
+    // lagging lane alone add to its skew, so those cases keep the lead and the stray words
+    // within 6 words together. The first 16 cases take leads of 3 to 6 words and 2 to 4 stray
+    // words. The sweep then takes every lead from 0 to 6 words with 1 to 4 stray words in each
+    // of those groups at every phase, and a fifth group with a stray word in front of the lost
+    // marker as well, where 1 to 3 stray words follow. The lost lane turns with the phase, and
+    // the dead slot (24, 1, 3 or 7 payload words) with the phase and the stray count. With stray
+    // words on the lost lane alone or on it and one more, every lead thus meets every dead length
+    // at every phase. Stray words on another lane alone, or on all four, leave the lost lane no
+    // further ahead of the others' markers, so in those two groups each phase takes one stray
+    // count in turn.
     task automatic run_stray_lead();
         int leads[16] = '{3, 3, 4, 5, 5, 6, 4, 6, 3, 4, 3, 5, 4, 6, 6, 3};
         int counts[16] = '{2, 4, 3, 2, 4, 3, 2, 4, 3, 2, 3, 3, 4, 2, 4, 2};
         int groups[16] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 2, 2, 3, 3};
+        int swept = 0;
+        sweep_options();
         leading_setup();
         lossy_cases = 0;
         for (int config_index = 0; config_index < 16; config_index++) begin
@@ -3241,8 +3399,6 @@ module obr_tb;
             int lead = leads[config_index];
             int words = counts[config_index];
             int slot = 1 + (config_index / 2) % 3;
-            int earliest = 1000;
-            int latest = -1000;
             bit [3:0] stray_lanes;
             string what;
             case (groups[config_index])
@@ -3253,28 +3409,53 @@ module obr_tb;
             endcase
             what = $sformatf("marker lost on lane %0d leading by %0d, %0d stray words on lanes %4b", lost_lane,
                              lead, words, stray_lanes);
-            set_lead(lost_lane, lead);
-
-            // markers of the burst behind the stray words, in lane words from the earliest start
-            for (int lane = 0; lane < 4; lane++) begin
-                int marker = int'(skew_words[lane]) + (stray_lanes[lane] ? words : 0);
-                earliest = (marker < earliest) ? marker : earliest;
-                latest = (marker > latest) ? marker : latest;
-            end
-            if (latest - earliest > 6) begin
-                fail($sformatf("bench: %s: the next markers are %0d words apart", what, latest - earliest));
-            end
+            stray_lead_case(lost_lane, lead, words, stray_lanes, 0, slot, what);
+        end
+        $display("stray_lead: %0d of 16 cases lost a good burst", lossy_cases);
 
-            add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lost_lane);
-            add_fault(traffic_epoch, slot + 1, FAULT_STRAY_WORDS, stray_lanes | (words << 4));
-            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
-            run_epoch();
-            if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
-                fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lost_lane, killed_lead_words));
+        lossy_cases = 0;
+        failed_cases = 0;
+        for (int group = 0; group < 5; group++) begin
+            for (int lead = 0; lead <= 6; lead++) begin
+                for (int words = 1; words <= 4; words++) begin
+                    for (int phase = 0; phase < sweep_phases; phase++) begin
+                        int lost_lane = (phase / 4 + lead + group) % 4;
+                        int other_lane = (lost_lane + 1 + phase % 3) % 4;
+                        int slot = 1 + (phase + words) % 4;
+                        bit [3:0] stray_lanes;
+                        real phase_ps;
+                        string behind = "";
+                        string what;
+                        if ((group == 1 && lead + words > 6) || (group == 4 && words > 3)) begin
+                            continue;
+                        end
+                        if (group inside {1, 3} && words != 1 + (phase / 4 + lead) % 4) begin
+                            continue;
+                        end
+                        if (worst_only && !(group inside {0, 2, 4} && lead >= 5 && words >= 3)) begin
+                            continue;
+                        end
+                        case (group)
+                            0, 4: stray_lanes = 4'(1 << lost_lane);
+                            1: stray_lanes = 4'(1 << other_lane);
+                            2: stray_lanes = 4'((1 << lost_lane) | (1 << other_lane));
+                            default: stray_lanes = 4'b1111;
+                        endcase
+                        if (group == 4) begin
+                            behind = " behind a stray word";
+                        end
+                        sweep_case(phase, phase_ps);
+                        what = $sformatf("marker lost on lane %0d%s leading by %0d, %0d stray words on lanes %4b, dead burst of %0d words, phase %0.0f ps",
+                                         lost_lane, behind, lead, words, stray_lanes,
+                                         traffic_plan[slot][14:6], phase_ps);
+                        stray_lead_case(lost_lane, lead, words, stray_lanes, group == 4, slot, what);
+                        swept++;
+                    end
+                end
             end
-            judge_case(what);
         end
-        $display("stray_lead: %0d of 16 cases lost a good burst", lossy_cases);
+        $display("stray_lead: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
+                 failed_cases);
     endtask
 
     // Destroyed markers after a clean trailer on two lanes that keep step with each other and
@@ -3463,8 +3644,6 @@ module obr_tb;
     endtask
 
     // watchdog, which every test of a run gets afresh
-    realtime test_start = 0;
-
     initial begin
         real limit_us = 60.0;
         realtime started;
diff --git a/tb/obr_tb_pkg.sv b/tb/obr_tb_pkg.sv
index dc00e60..da111a9 100644
--- a/tb/obr_tb_pkg.sv
+++ b/tb/obr_tb_pkg.sv
@@ -550,9 +550,13 @@ package obr_tb_pkg;
             end
 
             // A word in front of the marker counts as a lost marker, and the burst
-            // behind it must still arrive.
+            // behind it must still arrive. In front of a destroyed marker on the same
+            // lane, the stray word is the checked first word and the destroyed marker
+            // only shows the loss, so the one sure discard is counted below.
             if (b.stray_lane >= 0) begin
-                count_min[MARKER_DISCARDS] += 1;
+                if (b.stray_lane != b.kill_marker_lane) begin
+                    count_min[MARKER_DISCARDS] += 1;
+                end
                 count_max[MARKER_DISCARDS] += 4;
             end
 
