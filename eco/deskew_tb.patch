diff --git a/design.json b/design.json
index 4e6eb4a..c9e8eab 100644
--- a/design.json
+++ b/design.json
@@ -104,7 +104,7 @@
       "+test=back_to_back",
       "+test=lane_reset",
       "+test=markers",
-      "+test=leading_lane,leading_lane_abort,leading_lane_header,leading_lane_reset,leading_lane_double,stray_word,lagging_lane,full_buffer,long_abort,stray_words,lost_pair_stray"
+      "+test=leading_lane,leading_lane_abort,leading_lane_header,leading_lane_reset,leading_lane_double,stray_word,lagging_lane,full_buffer,long_abort,stray_words,lost_pair_stray,abort_backlog,stray_lead,reset_in_burst,held_marker +phases=3 +worst"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/obr_tb.sv b/tb/obr_tb.sv
index 0acedd7..1d8cb78 100644
--- a/tb/obr_tb.sv
+++ b/tb/obr_tb.sv
@@ -1111,6 +1111,8 @@ module obr_tb;
     localparam int FAULT_STRAY_WORD = 16;
     localparam int FAULT_STRAY_WORDS = 17;
     localparam int FAULT_KILL_MARKERS = 18;
+    localparam int FAULT_LANE_RESET = 19;
+    localparam int FAULT_UNCERTAIN = 20;
 
     typedef struct {
         int epoch;
@@ -1227,6 +1229,23 @@ module obr_tb;
         end
     endfunction
 
+    // A lane reset inside a placed burst. The value holds the lane in bits 1:0, the lane word
+    // after whose launch the reset falls in bits 7:2 and its length in lane words above. It
+    // falls half a word after that launch, clear of the lane clock edge.
+    task automatic lane_reset_after(obr_tb_burst b, int value);
+        fork
+            begin
+                int lane = value % 4;
+                real start_ps = b.marker_launch[lane] / 1ps + ((value / 4) % 64 + 0.5) * LANE_PS;
+                real now_ps = $realtime / 1ps;
+                if (start_ps > now_ps) begin
+                    #((start_ps - now_ps) * 1ps);
+                end
+                lane_reset_pulse(lane, (value / 256) * LANE_PS / 1000.0);
+            end
+        join_none
+    endtask
+
     // One epoch of traffic that follows the plan, from a slot to its end-of-epoch entry.
     task automatic epoch_traffic(int first_slot);
         obr_tb_burst b;
@@ -1235,9 +1254,23 @@ module obr_tb;
         for (int slot = first_slot; slot < 64; slot++) begin
             traffic_slot = slot;
             if (traffic_plan[slot][0] && !has_fault(traffic_epoch, slot, FAULT_SKIP, value)) begin
+                int reset_value;
+                bit reset_lane = has_fault(traffic_epoch, slot, FAULT_LANE_RESET, reset_value);
+                bit uncertain = has_fault(traffic_epoch, slot, FAULT_UNCERTAIN, value);
                 b = slot_burst(slot, traffic_plan[slot]);
                 void'(has_fault(traffic_epoch, slot, FAULT_IDLE, value));
+                if (reset_lane) begin
+                    model.window_begin(WINDOW_LANE);
+                end else if (uncertain) begin
+                    model.window_begin(WINDOW_RESET);
+                end
                 place_and_tell(b, value, 0.0, 4.0);
+                if (reset_lane || uncertain) begin
+                    model.window_end();
+                end
+                if (reset_lane) begin
+                    lane_reset_after(b, reset_value);
+                end
             end else if (has_fault(traffic_epoch, slot, FAULT_SOURCE, value)) begin
                 b = new_burst(value, slot, traffic_plan[slot][14:6], 0, 1, 1, 31);
                 place_and_tell(b, 0, 0.0, 4.0);
@@ -2971,6 +3004,71 @@ module obr_tb;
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
@@ -3167,25 +3265,67 @@ module obr_tb;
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
@@ -3193,9 +3333,9 @@ module obr_tb;
 
         // The paused lane resumes with more words than the other buffers hold up to the loss
         // mark, so it has words of the aborted burst left when the others are read with it.
-        if (lengths[1] <= EB_DEPTH + 1) begin
+        if (plan[1][14:6] <= EB_DEPTH + 1) begin
             fail($sformatf("bench: the paused lane has no words left after the abort of a %0d-word burst",
-                           lengths[1]));
+                           plan[1][14:6]));
         end
 
         lossy_cases = 0;
@@ -3204,35 +3344,86 @@ module obr_tb;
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
@@ -3241,8 +3432,6 @@ module obr_tb;
             int lead = leads[config_index];
             int words = counts[config_index];
             int slot = 1 + (config_index / 2) % 3;
-            int earliest = 1000;
-            int latest = -1000;
             bit [3:0] stray_lanes;
             string what;
             case (groups[config_index])
@@ -3253,28 +3442,53 @@ module obr_tb;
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
@@ -3383,6 +3597,410 @@ module obr_tb;
         end
     endtask
 
+    // Fractional leads need lanes on phases of their own. Every lane but lane 0 moves later by
+    // less than a lane period, and only while the lanes are idle, so no placed word moves. The
+    // wait lets every lane driver take up its new phase before the next burst is placed.
+    task automatic set_skews(real skews[4]);
+        real anchor = lane_phase_ps[0] - (skews[0] - $floor(skews[0])) * LANE_PS;
+        for (int lane = 1; lane < 4; lane++) begin
+            real shift = anchor + skews[lane] * LANE_PS - lane_phase_ps[lane];
+            shift -= $floor(shift / LANE_PS) * LANE_PS;
+            if (shift > LANE_PS - 0.5) begin
+                shift = 0.0;
+            end
+            lane_phase_ps[lane] += shift;
+        end
+        skew_words = skews;
+        #(2.0 * LANE_PS * 1ps);
+    endtask
+
+    function automatic void check_killed_lead(real lead, string what);
+        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
+            fail($sformatf("bench: %s: the lost lane led by %0.2f words", what, killed_lead_words));
+        end
+    endfunction
+
+    // Markers destroyed on a leading lane in two short bursts in a row, with every burst back
+    // to back. Slots 2 to 8 hold the dead-burst lengths and each case skips all but its pair.
+    // Behind a failed header in slot 1 the lanes read that burst out in step, and the pairs
+    // reach 11 words together. The leads of 5.5 and 5.75 words put the other lanes on their own
+    // phase, and the lost lane turns with the phase.
+    task automatic run_double_loss();
+        bit [27:0] plan[64];
+        int dead_lengths[7] = '{0, 1, 2, 1, 3, 4, 5};
+        int first_slots[9] = '{2, 2, 3, 2, 3, 4, 2, 4, 3};
+        int second_slots[9] = '{3, 4, 5, 6, 4, 5, 8, 6, 7};
+        real leads[3] = '{5.5, 5.75, 6.0};
+        int swept = 0;
+        sweep_options();
+        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
+        for (int lane = 1; lane < 4; lane++) begin
+            lane_phase_ps[lane] = lane_phase_ps[0];
+        end
+        power_up();
+        for (int slot = 0; slot < 64; slot++) begin
+            int length = 8;
+            if (slot >= 2 && slot <= 8) begin
+                length = dead_lengths[slot - 2];
+            end else if (slot == 13) begin
+                length = 4;
+            end
+            plan[slot] = make_entry(slot <= 13, slot + 1, length, slot == 13);
+        end
+        bring_up(plan);
+        ready_mode = 0;
+        for (int slot = 2; slot <= 8; slot++) begin
+            add_fault(traffic_epoch, slot, FAULT_SKIP);
+        end
+        run_epoch();
+        drain("first epoch");
+
+        lossy_cases = 0;
+        failed_cases = 0;
+        for (int header = 0; header < 2; header++) begin
+            foreach (first_slots[pair]) begin
+                int first = first_slots[pair];
+                int second = second_slots[pair];
+                if (header == 0 && pair >= 3) begin
+                    continue;
+                end
+                foreach (leads[lead_index]) begin
+                    for (int phase = 0; phase < sweep_phases; phase++) begin
+                        int lead_lane = (phase + pair + lead_index) % 4;
+                        int errors_before = errors;
+                        real skews[4];
+                        real phase_ps;
+                        string what;
+                        if (worst_only && !(lead_index != 1 && pair inside {0, 6, 7})) begin
+                            continue;
+                        end
+                        for (int lane = 0; lane < 4; lane++) begin
+                            skews[lane] = (lane == lead_lane) ? 0.0 : leads[lead_index];
+                        end
+                        set_skews(skews);
+                        sweep_case(phase, phase_ps);
+                        what = $sformatf("markers lost on lane %0d leading by %0.2f in bursts of %0d and %0d words%s, phase %0.0f ps",
+                                         lead_lane, leads[lead_index], plan[first][14:6], plan[second][14:6],
+                                         header ? " behind a failed header" : "", phase_ps);
+                        for (int slot = 2; slot <= 8; slot++) begin
+                            if (slot != first && slot != second) begin
+                                add_fault(traffic_epoch, slot, FAULT_SKIP);
+                            end
+                        end
+                        if (header) begin
+                            add_fault(traffic_epoch, 1, FAULT_HEADER_BIT, 17);
+                        end
+                        add_fault(traffic_epoch, first, FAULT_KILL_MARKER, lead_lane);
+                        add_fault(traffic_epoch, second, FAULT_KILL_MARKER, lead_lane);
+                        add_fault(traffic_epoch, 13, FAULT_IDLE, 24);
+                        run_epoch();
+                        check_killed_lead(leads[lead_index], what);
+                        judge_case(what);
+                        note_failed_case(what, errors_before);
+                        swept++;
+                    end
+                end
+            end
+        end
+        $display("double_loss: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
+                 failed_cases);
+    endtask
+
+    // A lane reset 4.5 words into a burst of 12 payload words aborts it, and the next marker is
+    // destroyed on a lane that still holds the rest of that burst and leads the others by 0.25
+    // to 3 words. The reset lasts 11, 15 or 22 lane words. After 22 words the reset lane
+    // returns inside the dead burst of slot 4, which is long enough for that, and the shorter
+    // resets take the 8-word dead burst of slot 3. Every burst behind the dead one must arrive.
+    task automatic run_reset_abort();
+        bit [27:0] plan[64];
+        int lengths[10] = '{8, 8, 12, 8, 12, 8, 8, 8, 8, 4};
+        int reset_words[3] = '{11, 15, 22};
+        real leads[4] = '{0.75, 1.5, 2.25, 3.0};
+        int swept = 0;
+        sweep_options();
+        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
+        for (int lane = 1; lane < 4; lane++) begin
+            lane_phase_ps[lane] = lane_phase_ps[0];
+        end
+        power_up();
+        for (int slot = 0; slot < 64; slot++) begin
+            plan[slot] = make_entry(slot < 10, slot + 1, slot < 10 ? lengths[slot] : 0, slot == 9);
+        end
+        bring_up(plan);
+        ready_mode = 0;
+        add_fault(traffic_epoch, 4, FAULT_SKIP);
+        run_epoch();
+        drain("first epoch");
+
+        lossy_cases = 0;
+        failed_cases = 0;
+        foreach (reset_words[length_index]) begin
+            int dead_slot = (reset_words[length_index] > 15) ? 4 : 3;
+            foreach (leads[lead_index]) begin
+                for (int phase = 0; phase < sweep_phases; phase++) begin
+                    int lost_lane = (phase + length_index + lead_index) % 4;
+                    int reset_lane = (lost_lane + 1 + phase % 3) % 4;
+                    real lead = leads[lead_index];
+                    real step = 0.0;
+                    int errors_before = errors;
+                    real skews[4];
+                    real phase_ps;
+                    string what;
+                    if (worst_only && !(lead_index == 0 || lead_index == 3)) begin
+                        continue;
+                    end
+                    for (int lane = 0; lane < 4; lane++) begin
+                        if (lane == lost_lane) begin
+                            skews[lane] = 0.0;
+                        end else if (lane == reset_lane) begin
+                            skews[lane] = lead;
+                        end else begin
+                            step += 0.25;
+                            skews[lane] = lead - step;
+                        end
+                    end
+                    set_skews(skews);
+                    sweep_case(phase, phase_ps);
+                    what = $sformatf("lane %0d reset for %0d words in a burst of 12 words, marker lost on lane %0d leading by %0.2f to %0.2f, phase %0.0f ps",
+                                     reset_lane, reset_words[length_index], lost_lane, lead - 0.5, lead, phase_ps);
+                    add_fault(traffic_epoch, 7 - dead_slot, FAULT_SKIP);
+                    add_fault(traffic_epoch, 2, FAULT_LANE_RESET, reset_lane + 4 * 4 + 256 * reset_words[length_index]);
+                    add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lost_lane);
+                    add_fault(traffic_epoch, 9, FAULT_IDLE, 24);
+                    run_epoch();
+                    check_killed_lead(lead - 0.5, what);
+                    judge_case(what);
+                    note_failed_case(what, errors_before);
+                    swept++;
+                end
+            end
+        end
+        $display("reset_abort: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
+                 failed_cases);
+    endtask
+
+    // A lane reset of 5 to 7 lane words (7 to 10 core cycles) that starts 4.5 or 5.5 words into
+    // a burst of 12 payload words, so that the lane returns inside that burst. The lanes keep
+    // step, or the reset lane lags the others by 2.5 words. A reset lane that led would still
+    // hold the trailer of the burst in front, which the reset then aborts as well. The burst
+    // behind, intact on all four lanes, must arrive, and so must every later one.
+    task automatic run_reset_in_burst();
+        bit [27:0] plan[64];
+        int lengths[8] = '{8, 8, 12, 8, 8, 8, 8, 4};
+        int reset_words[3] = '{5, 6, 7};
+        int starts[2] = '{4, 5};
+        real offsets[2] = '{0.0, 2.5};
+        int swept = 0;
+        sweep_options();
+        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
+        for (int lane = 1; lane < 4; lane++) begin
+            lane_phase_ps[lane] = lane_phase_ps[0];
+        end
+        power_up();
+        for (int slot = 0; slot < 64; slot++) begin
+            plan[slot] = make_entry(slot < 8, slot + 1, slot < 8 ? lengths[slot] : 0, slot == 7);
+        end
+        bring_up(plan);
+        ready_mode = 0;
+        run_epoch();
+        drain("first epoch");
+
+        lossy_cases = 0;
+        failed_cases = 0;
+        foreach (offsets[offset_index]) begin
+            foreach (starts[start_index]) begin
+                foreach (reset_words[length_index]) begin
+                    for (int phase = 0; phase < sweep_phases; phase++) begin
+                        int reset_lane = (phase + length_index + start_index) % 4;
+                        real offset = offsets[offset_index];
+                        int errors_before = errors;
+                        real skews[4];
+                        real phase_ps;
+                        string place = "in step";
+                        string what;
+                        if (worst_only && !(start_index == 1 && length_index != 1)) begin
+                            continue;
+                        end
+                        for (int lane = 0; lane < 4; lane++) begin
+                            skews[lane] = (lane == reset_lane) ? offset : 0.0;
+                        end
+                        if (offset > 0.0) begin
+                            place = "lagging by 2.5";
+                        end
+                        set_skews(skews);
+                        sweep_case(phase, phase_ps);
+                        what = $sformatf("lane %0d %s reset for %0d words from word %0d of a burst of 12 words, phase %0.0f ps",
+                                         reset_lane, place, reset_words[length_index], starts[start_index], phase_ps);
+                        add_fault(traffic_epoch, 2, FAULT_LANE_RESET,
+                                  reset_lane + 4 * starts[start_index] + 256 * reset_words[length_index]);
+                        add_fault(traffic_epoch, 7, FAULT_IDLE, 24);
+                        run_epoch();
+                        judge_case(what);
+                        note_failed_case(what, errors_before);
+                        swept++;
+                    end
+                end
+            end
+        end
+        $display("reset_in_burst: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
+                 failed_cases);
+    endtask
+
+    // A dead marker that no check catches and that the other lanes hold to the release level,
+    // with one lane leading by 3 to 6 words and every burst back to back. The specification
+    // allows up to two more bursts lost behind the dead one, so those two are uncertain, and
+    // every burst after them must arrive. The dead marker comes from one of three causes:
+    //   core     the marker destroyed on the first burst after a core reset, or on the first
+    //            two (double)
+    //   header   a lane reset 2.5 words after a lagging lane's marker, before the header is
+    //            read, and the next marker destroyed on the leading lane
+    //   long     a lane reset 10.5 words into a burst of 100 payload words, which leaves a rest
+    //            too long to track, and the next marker destroyed on the leading lane
+    // Both resets end in time for the reset lane to take the next marker. The burst in front of
+    // the header reset comes 8 idle words ahead, because its trailer must be read before the
+    // reset, and back to back it would still wait in the reset lane's buffer.
+    // Slot 0 holds the long burst, and slots 1 to 49 seven groups of seven bursts of one length
+    // each. A case sends one group, with slot 0 in front for the long cause, and the
+    // end-of-epoch burst of slot 50 after 24 idle words.
+    localparam int HELD_GROUP = 7;
+
+    int held_losses[3];
+
+    // As judge_case, except that the two bursts behind the dead ones may be lost. The burst
+    // that a lane reset aborted is counted apart.
+    task automatic judge_held_case(string what, int aborted);
+        bit [31:0] data;
+        int response;
+        longint missing;
+        wait_frames_out(1500.0);
+        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), data, response);
+        if (response != RESP_OKAY) begin
+            fail($sformatf("%s: BURSTS_OK read answered %0d", what, response));
+        end
+        missing = model.count_max[BURSTS_OK] - data - aborted;
+        if (data < model.count_min[BURSTS_OK]) begin
+            lossy_cases++;
+            fail($sformatf("%s: %0d bursts lost behind the dead ones, where 2 may be (BURSTS_OK %0d, expected %0d to %0d)",
+                           what, missing, data, model.count_min[BURSTS_OK], model.count_max[BURSTS_OK]));
+        end else if (missing >= 0 && missing <= 2) begin
+            held_losses[missing]++;
+        end
+        $display("%s: %0d bursts lost behind the dead ones", what, missing);
+        model.expected.delete();
+        drain(what);
+    endtask
+
+    task automatic held_marker_case(string cause, int group, int lead_lane, int lead, int phase,
+                                    bit [27:0] plan[64]);
+        int first = 1 + HELD_GROUP * group;
+        int dead = first;
+        int reset_lane = (lead_lane + 1 + phase % 3) % 4;
+        int errors_before = errors;
+        real skews[4];
+        real phase_ps;
+        string what;
+        if (cause == "core" || cause == "double") begin
+            wait_lanes_idle(30.0);
+            core_reset_pulse(32.0);
+            wait_core_ready();
+            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
+            model.sticky = 0;
+            arm_swap();
+        end
+        for (int lane = 0; lane < 4; lane++) begin
+            skews[lane] = (lane == lead_lane) ? 0.0 : real'(lead);
+        end
+        set_skews(skews);
+        sweep_case(phase, phase_ps);
+        what = $sformatf("%s, lane %0d leading by %0d, bursts of %0d words, phase %0.0f ps", cause, lead_lane, lead,
+                         plan[first][14:6], phase_ps);
+        for (int slot = 0; slot < 50; slot++) begin
+            if (slot < first || slot >= first + HELD_GROUP) begin
+                if (!(slot == 0 && cause == "long")) begin
+                    add_fault(traffic_epoch, slot, FAULT_SKIP);
+                end
+            end
+        end
+        if (cause == "double") begin
+            add_fault(traffic_epoch, dead, FAULT_KILL_MARKER, lead_lane);
+            dead++;
+        end else if (cause == "header") begin
+            add_fault(traffic_epoch, first + 1, FAULT_IDLE, 8);
+            add_fault(traffic_epoch, first + 1, FAULT_LANE_RESET, reset_lane + 4 * 2 + 256 * (plan[first][14:6] - 1));
+            dead += 2;
+        end else if (cause == "long") begin
+            add_fault(traffic_epoch, 0, FAULT_LANE_RESET, reset_lane + 4 * 10 + 256 * 91);
+        end
+        add_fault(traffic_epoch, dead, FAULT_KILL_MARKER, lead_lane);
+        add_fault(traffic_epoch, dead + 1, FAULT_UNCERTAIN);
+        add_fault(traffic_epoch, dead + 2, FAULT_UNCERTAIN);
+        add_fault(traffic_epoch, 50, FAULT_IDLE, 24);
+        run_epoch();
+        check_killed_lead(real'(lead), what);
+        judge_held_case(what, (cause == "header" || cause == "long") ? 1 : 0);
+        note_failed_case(what, errors_before);
+    endtask
+
+    task automatic run_held_marker();
+        bit [27:0] plan[64];
+        int group_lengths[HELD_GROUP] = '{2, 5, 8, 11, 14, 17, 24};
+        string causes[4] = '{"core", "double", "header", "long"};
+        int swept = 0;
+        sweep_options();
+        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
+        for (int lane = 1; lane < 4; lane++) begin
+            lane_phase_ps[lane] = lane_phase_ps[0];
+        end
+        power_up();
+        for (int slot = 0; slot < 64; slot++) begin
+            int length = 4;
+            if (slot == 0) begin
+                length = 100;
+            end else if (slot < 50) begin
+                length = group_lengths[(slot - 1) / HELD_GROUP];
+            end
+            plan[slot] = make_entry(slot <= 50, (slot + 1) % 32, length, slot == 50);
+        end
+        bring_up(plan);
+        ready_mode = 0;
+        for (int slot = 0; slot < 50; slot++) begin
+            if (slot < 15 || slot >= 15 + HELD_GROUP) begin
+                add_fault(traffic_epoch, slot, FAULT_SKIP);
+            end
+        end
+        run_epoch();
+        drain("first epoch");
+
+        lossy_cases = 0;
+        failed_cases = 0;
+        held_losses = '{0, 0, 0};
+        foreach (causes[cause_index]) begin
+            string cause = causes[cause_index];
+            foreach (group_lengths[group]) begin
+                if (cause inside {"header", "long"} && !(group_lengths[group] inside {5, 8})) begin
+                    continue;
+                end
+                if (cause == "double" && !(group_lengths[group] inside {2, 8, 17})) begin
+                    continue;
+                end
+                for (int lead = 3; lead <= 6; lead++) begin
+                    for (int phase = 0; phase < sweep_phases; phase++) begin
+                        int lead_lane = (phase + lead + group) % 4;
+                        if (worst_only && !(lead >= 5 && group_lengths[group] inside {2, 8, 17})) begin
+                            continue;
+                        end
+                        held_marker_case(cause, group, lead_lane, lead, phase, plan);
+                        swept++;
+                    end
+                end
+            end
+        end
+        $display("held_marker: %0d of %0d swept cases lost more than two bursts behind the dead ones, %0d failed a check",
+                 lossy_cases, swept, failed_cases);
+        $display("held_marker: 0, 1 and 2 bursts lost behind the dead ones in %0d, %0d and %0d cases", held_losses[0],
+                 held_losses[1], held_losses[2]);
+    endtask
+
     // Every test has a process of its own, which waits for its turn. Verilator inlines
     // each task into its caller, and with all the tests in one process the bench became
     // one C++ function that took over half an hour to compile.
@@ -3392,7 +4010,7 @@ module obr_tb;
         TEST_LEADING_LANE, TEST_LEADING_LANE_ABORT, TEST_LEADING_LANE_HEADER,
         TEST_LEADING_LANE_RESET, TEST_LEADING_LANE_DOUBLE, TEST_STRAY_WORD, TEST_LAGGING_LANE,
         TEST_FULL_BUFFER, TEST_LONG_ABORT, TEST_STRAY_WORDS, TEST_ABORT_BACKLOG, TEST_STRAY_LEAD,
-        TEST_LOST_PAIR_STRAY
+        TEST_LOST_PAIR_STRAY, TEST_DOUBLE_LOSS, TEST_RESET_ABORT, TEST_HELD_MARKER, TEST_RESET_IN_BURST
     } test_t;
 
     test_t test_turn = TEST_NONE;
@@ -3430,6 +4048,10 @@ module obr_tb;
     initial forever begin wait_turn(TEST_ABORT_BACKLOG); run_abort_backlog(); test_turn = TEST_NONE; end
     initial forever begin wait_turn(TEST_STRAY_LEAD); run_stray_lead(); test_turn = TEST_NONE; end
     initial forever begin wait_turn(TEST_LOST_PAIR_STRAY); run_lost_pair_stray(); test_turn = TEST_NONE; end
+    initial forever begin wait_turn(TEST_DOUBLE_LOSS); run_double_loss(); test_turn = TEST_NONE; end
+    initial forever begin wait_turn(TEST_RESET_ABORT); run_reset_abort(); test_turn = TEST_NONE; end
+    initial forever begin wait_turn(TEST_HELD_MARKER); run_held_marker(); test_turn = TEST_NONE; end
+    initial forever begin wait_turn(TEST_RESET_IN_BURST); run_reset_in_burst(); test_turn = TEST_NONE; end
 
     task automatic run_test(string name);
         case (name)
@@ -3457,14 +4079,16 @@ module obr_tb;
             "abort_backlog":       test_turn = TEST_ABORT_BACKLOG;
             "stray_lead":          test_turn = TEST_STRAY_LEAD;
             "lost_pair_stray":     test_turn = TEST_LOST_PAIR_STRAY;
+            "double_loss":         test_turn = TEST_DOUBLE_LOSS;
+            "reset_abort":         test_turn = TEST_RESET_ABORT;
+            "held_marker":         test_turn = TEST_HELD_MARKER;
+            "reset_in_burst":      test_turn = TEST_RESET_IN_BURST;
             default: fail($sformatf("unknown test %s", name));
         endcase
         wait_turn(TEST_NONE);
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
 
diff --git a/scripts/run_bench.sh b/scripts/run_bench.sh
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -12,7 +12,8 @@
 
 runs=(workload deskew resets reset_sweep schedule errors pages backpressure back_to_back lane_reset markers leading_lane
       leading_lane_abort leading_lane_header leading_lane_reset leading_lane_double stray_word
-      lagging_lane full_buffer long_abort stray_words lost_pair_stray abort_backlog stray_lead)
+      lagging_lane full_buffer long_abort stray_words lost_pair_stray abort_backlog stray_lead
+      double_loss reset_abort reset_in_burst held_marker)
 if [ $# -gt 0 ]; then
     runs=("$@")
 fi
