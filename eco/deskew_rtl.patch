diff --git a/rtl/obr_deskew.sv b/rtl/obr_deskew.sv
index 9647a0e..b44f3ba 100644
--- a/rtl/obr_deskew.sv
+++ b/rtl/obr_deskew.sv
@@ -1,8 +1,9 @@
 // Lane deskew: aligns the four lanes on the burst marker and reads them in lockstep.
 // Between bursts every lane word that is not a marker is discarded, and each lane is held at
 // its first marker until all four show one. Equal tags start a burst, older tags are
-// discarded, and held markers go when a lane fills up, waits too long, or follows a lane whose
-// first two words after a trailer or an abort were not markers. The header, payload and
+// discarded, and held markers go when a lane fills up, waits too long, carries a tag that
+// another lane has discarded, or follows a lane whose first two words after a trailer or an
+// abort were not markers. The header, payload and
 // trailer are then read from all four lanes together straight into the dsk registers, and so
 // is the rest of a burst whose header fails its check.
 module obr_deskew #(
@@ -48,19 +49,28 @@ module obr_deskew #(
     logic [3:0] marker;
     logic [3:0] showing;
     logic       tags_equal;
+    logic       matched;
     logic [3:0] older;
     logic [3:0] doomed;
     logic [3:0] overtaken;
+    logic [3:0] dead_marker;
+    logic [3:0] closed;
 
     always_comb begin
         for (int i = 0; i < 4; i++) begin
             tag[i] = head_data[64 * i +: 8];
-            marker[i] = head_marker[i] & ~doomed[i] & ~overtaken[i];
+            marker[i] = head_marker[i] & ~doomed[i] & ~overtaken[i] & ~dead_marker[i] & ~closed[i];
             showing[i] = head_valid[i] & marker[i];
         end
 
         tags_equal = tag[0] == tag[1] && tag[0] == tag[2] && tag[0] == tag[3];
 
+        // A marker that the fill limit has just taken away still matches in its last cycle at
+        // the head. Released there just as the other lanes arrive, it would leave them holding
+        // a dead marker, and with back-to-back bursts the lanes would go on releasing each
+        // other's markers.
+        matched = (head_valid & head_pattern & ~doomed & ~overtaken & ~dead_marker) == 4'b1111 && tags_equal;
+
         // Tag a is older than tag b when (b - a) modulo 256 lies in 1 to 127.
         older = '0;
         for (int i = 0; i < 4; i++) begin
@@ -87,9 +97,11 @@ module obr_deskew #(
     // an earlier cycle, because a lane released alone would still be reading out its old burst
     // when the others reach the next marker, and their buffers would fill again. The cycle that
     // discards older tags drops only the withdrawn marker, so that a newer tag survives.
+    // The compare is >= so that a limit reached in a cycle that discards older tags still
+    // releases the marker in the next cycle, before the counter wraps.
     always_comb begin
         for (int i = 0; i < 4; i++) begin
-            hold_expired[i] = showing[i] && hold_time[i] == HOLD_WIDTH'(EB_DEPTH - 1);
+            hold_expired[i] = showing[i] && hold_time[i] >= HOLD_WIDTH'(EB_DEPTH - 1);
         end
     end
 
@@ -121,19 +133,25 @@ module obr_deskew #(
     // passed one since the trailer, stray words or not. Held on, that dead marker would stall the
     // other lanes while a leading lane fills up at the next marker and loses that burst as well.
     // A single stray word costs no burst this way. A held first marker that the fill limit takes
-    // away is a release, not a miss. A reset of the core or of one lane leaves that lane empty,
-    // so we check its first words as after a trailer.
+    // away is a release, not a miss. A lane that leaves reset, and every lane after a core
+    // reset, is not checked, because it can start anywhere in a burst, and its first two words
+    // would then doom a burst that all four lanes carry.
     logic [3:0] fresh;
     logic [3:0] first_missed;
     logic [3:0] strayed;
     logic [3:0] second_missed;
     logic [3:0] unmarked;
     logic [3:0] emptied;
+    logic [3:0] rest_left;
+    logic [3:0] rest_done;
+    logic [3:0] checked;
     logic       clean_end;
     logic       drain_end;
     logic       abort_burst;
+    logic       read_word;
 
-    assign first_missed = (state == HUNT) ? fresh & head_valid & ~head_marker & ~held : 4'b0000;
+    assign checked = fresh | rest_done;
+    assign first_missed = (state == HUNT) ? checked & head_valid & ~head_marker & ~held : 4'b0000;
     assign second_missed = (state == HUNT) ? strayed & head_valid & ~head_marker : 4'b0000;
 
     // An abort leaves the other lanes somewhere in the dropped burst, but a lane that was read
@@ -149,11 +167,11 @@ module obr_deskew #(
 
     always_ff @(posedge core_clk) begin
         if (!core_reset_n) begin
-            fresh <= 4'b1111;
+            fresh <= 4'b0000;
         end else if (clean_end || drain_end) begin
             fresh <= 4'b1111;
         end else begin
-            fresh <= (fresh & ~pop) | ~lane_ready | (emptied & ~head_valid);
+            fresh <= (checked & ~pop & lane_ready) | (emptied & ~head_valid);
         end
     end
 
@@ -183,12 +201,24 @@ module obr_deskew #(
 
     // A doomed lane keeps the mark through the rest of an aborted burst and through stray words,
     // up to its first marker. A lane that loses its own marker as well drops the mark, so that
-    // the next burst keeps its marker there.
+    // the next burst keeps its marker there. A lane that has been in reset since the burst ended
+    // is never doomed, because it may have come back behind the dead marker, and its first marker
+    // would then be the next good one. The discarded tag below drops its copy of the dead marker.
+    logic [3:0] rejoined;
+
+    always_ff @(posedge core_clk) begin
+        if (!core_reset_n || state != HUNT) begin
+            rejoined <= '0;
+        end else begin
+            rejoined <= (rejoined | ~lane_ready) & ~(pop & head_pattern);
+        end
+    end
+
     always_ff @(posedge core_clk) begin
         if (!core_reset_n) begin
             doomed <= '0;
         end else begin
-            doomed <= (doomed | (unmarked & {4{second_missed != 4'b0000}})) & ~second_missed & lane_ready
+            doomed <= (doomed | (unmarked & ~rejoined & {4{second_missed != 4'b0000}})) & ~second_missed & lane_ready
                     & ~(pop & head_pattern);
         end
     end
@@ -196,33 +226,65 @@ module obr_deskew #(
     // later lost markers
     // The lanes read the same words after a trailer, so a lane that lost its first marker stays
     // in step by word count with the others until they align, apart from stray words in front
-    // of a marker. When the lost lane has read two words past the place where another lane
-    // shows a marker, or one word and shows no marker now, it has lost that marker as well, and
-    // we drop it on the other lane at once. Held on until the leading lane shows a newer tag, it
-    // would stall that lane while the leading lane fills up. Stray words on the lost lane would
-    // pass that place too, but they come no faster than the lane delivers. So we decide that
-    // early only while at least two more words wait in the lost lane's buffer, which means that
-    // it leads, and otherwise allow for STRAY_WORDS stray words first. A reset or an abort
-    // breaks the step, so the check is armed only after a trailer with every lane ready since,
-    // and it ends when the lost lane shows a marker again. The counts wrap at 64, far beyond
-    // the spread that the buffers and the skew allow.
+    // of a marker. When the lost lane has read STRAY_WORDS + 2 words past the place where another
+    // lane shows a marker, or one word less and shows no marker now, it has lost that marker as
+    // well, and we drop it on the other lane at once. Held on until the leading lane shows a
+    // newer tag, it would stall that lane while the leading lane fills up. The allowance covers
+    // STRAY_WORDS stray words in front of the marker and one in front of the lost first marker.
+    // While at least two more words wait in the lost lane's buffer, it leads, and we decide one
+    // word sooner, because a leading lane that has lost this marker too fills up at the next one
+    // if the others hold the dead marker for that extra word. Stray words can wait in that
+    // backlog too, so the allowance is not cut any further. A reset or an abort breaks the step,
+    // so the check is armed only after a trailer with every lane ready since, and it ends when
+    // the lost lane shows a marker again. The counts wrap at 64, far beyond the spread that the
+    // buffers and the skew allow.
     localparam int STRAY_WORDS = 4;
 
     logic [5:0] word_count [4];
     logic       in_step;
     logic [3:0] lost_lane;
     logic [3:0] passed;
+    logic [3:0] nearing;
+    logic [3:0] closing;
+    logic [3:0] overrun;
+    logic [3:0] behind_lost;
 
     always_ff @(posedge core_clk) begin
         for (int i = 0; i < 4; i++) begin
-            if (!core_reset_n || clean_end || drain_end || abort_burst || !lane_ready[i]) begin
+            if (!core_reset_n || clean_end || drain_end || !lane_ready[i]) begin
                 word_count[i] <= '0;
+            end else if (abort_burst) begin
+                word_count[i] <= 6'(read_word);
             end else if (pop[i]) begin
                 word_count[i] <= word_count[i] + 1'b1;
             end
         end
     end
 
+    // rest of an aborted burst
+    // A lane that was not read with the loss mark in the cycle that aborted a burst still holds
+    // the rest of that burst, and we check its first words after it as after a trailer. Unchecked,
+    // a marker lost there would keep the other lanes at the dead marker while this lane fills up
+    // at the next one. The word count restarts at the abort and takes in that cycle's read, so the
+    // rest is over when it reaches remaining. The count wraps at 64, so a longer rest is not
+    // tracked, and the release level or a newer tag lets the dead marker go instead. A loss mark
+    // on the lane breaks the count and ends the tracking.
+    always_comb begin
+        for (int i = 0; i < 4; i++) begin
+            rest_done[i] = rest_left[i] && word_count[i] == remaining[5:0];
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (!core_reset_n) begin
+            rest_left <= '0;
+        end else if (abort_burst) begin
+            rest_left <= (state == BODY && remaining[9:6] == 4'd0) ? lane_ready & ~({4{read_word}} & head_lost) : 4'b0000;
+        end else begin
+            rest_left <= rest_left & ~rest_done & ~(head_valid & head_lost) & lane_ready & {4{state == HUNT}};
+        end
+    end
+
     always_ff @(posedge core_clk) begin
         if (!core_reset_n || !(&lane_ready) || abort_burst) begin
             in_step <= 1'b0;
@@ -241,13 +303,22 @@ module obr_deskew #(
 
     always_comb begin
         passed = '0;
+        nearing = '0;
+        overrun = '0;
         for (int i = 0; i < 4; i++) begin
             for (int j = 0; j < 4; j++) begin
                 logic [5:0] lead;
 
                 lead = word_count[j] - word_count[i];
                 if (lost_lane[j] && i != j && !lead[5]) begin
-                    if (head_backlog[j] && (lead >= 6'd2 || (lead == 6'd1 && head_valid[j] && !head_marker[j]))) begin
+                    if (lead >= 6'(STRAY_WORDS - 2)) begin
+                        overrun[i] = 1'b1;
+                    end
+                    if (lead == 6'(STRAY_WORDS - 1) && pop[j] && head_backlog[j]) begin
+                        nearing[i] = 1'b1;
+                    end
+                    if (head_backlog[j] && (lead >= 6'(STRAY_WORDS + 1)
+                            || (lead == 6'(STRAY_WORDS) && head_valid[j] && !head_marker[j]))) begin
                         passed[i] = 1'b1;
                     end
                     if (lead >= 6'(STRAY_WORDS + 2)
@@ -267,20 +338,95 @@ module obr_deskew #(
         end
     end
 
+    // A held marker that the lost lane will pass at STRAY_WORDS words with words waiting goes in
+    // the cycle in which that lane shows its word there, if no marker. Through overtaken it would
+    // go a cycle later, and behind a failed header with short dead bursts the lost lane then fills
+    // up at its next marker one cycle before the others reach it. We set closing a cycle ahead,
+    // backlog included, so that only the lost lane's marker flag joins the pop in that cycle.
+    // The backlog then dates from the read before, which costs a few of the excluded cases with
+    // STRAY_WORDS + 1 stray words.
+    always_ff @(posedge core_clk) begin
+        if (!core_reset_n || state != HUNT) begin
+            closing <= '0;
+        end else begin
+            closing <= nearing & lane_ready & ~pop;
+        end
+    end
+
+    // A lost lane that has read two words or more past the place of another lane's marker has
+    // lost that marker too, so the first marker that it shows carries a newer tag. When all four
+    // lanes then show markers with unequal tags, we drop the passed lanes' markers in that cycle.
+    // Left to the older-tag compare, they would stay a cycle longer, and behind short dead bursts
+    // the lost lane fills up at its marker just before the others reach it. Nearer the place, the
+    // lost lane can still show its old marker behind stray words, and the compare must decide.
+    // The flag is only set in a cycle that does not read the passed lane, because the count it
+    // compares would be a word stale.
+    always_ff @(posedge core_clk) begin
+        if (!core_reset_n || state != HUNT) begin
+            behind_lost <= '0;
+        end else begin
+            behind_lost <= overrun & lane_ready & ~pop;
+        end
+    end
+
+    assign closed = closing & {4{(lost_lane & ~head_marker) != 4'b0000}};
+
     always_ff @(posedge core_clk) begin
         for (int i = 0; i < 4; i++) begin
-            if (core_reset_n && second_missed[i]) begin
+            if (core_reset_n && in_step && second_missed[i]) begin
                 assert (word_count[i] == 6'd1);
             end
         end
     end
 
+    // discarded tag
+    // Once one lane has discarded a marker, no burst can start on that tag. We keep the tag
+    // until the next burst starts and drop a marker that shows it on any other lane one cycle
+    // after it reaches the head, instead of holding it until a lane fills up. A lane that was
+    // late, in reset or behind a dead burst when the marker went then catches up by a burst.
+    // The tag is forgotten as soon as every lane stands empty, because a marker discarded
+    // alone, with no burst behind it, can carry the tag of the next burst.
+    logic [7:0] dead_tag;
+    logic       dead_tag_valid;
+    logic [3:0] discarded;
+
+    assign discarded = (state == HUNT && !matched) ? pop & head_valid & head_pattern : 4'b0000;
+
+    always_ff @(posedge core_clk) begin
+        if (!core_reset_n || state != HUNT || (head_valid == 4'b0000 && rejoined == 4'b0000)) begin
+            dead_tag_valid <= 1'b0;
+        end else if (discarded != 4'b0000) begin
+            dead_tag_valid <= 1'b1;
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (discarded[0]) begin
+            dead_tag <= tag[0];
+        end else if (discarded[1]) begin
+            dead_tag <= tag[1];
+        end else if (discarded[2]) begin
+            dead_tag <= tag[2];
+        end else if (discarded[3]) begin
+            dead_tag <= tag[3];
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        for (int i = 0; i < 4; i++) begin
+            if (!core_reset_n || state != HUNT) begin
+                dead_marker[i] <= 1'b0;
+            end else begin
+                dead_marker[i] <= dead_tag_valid && head_valid[i] && head_pattern[i] && !pop[i] && tag[i] == dead_tag;
+            end
+        end
+    end
+
     // lane reads and burst sequence
     logic       all_ready;
     logic       all_valid;
     logic       any_lost;
     logic       header_ok;
-    logic       read_word;
     logic       word_taken;
     logic       discard_markers;
 
@@ -322,7 +468,7 @@ module obr_deskew #(
         if (!core_reset_n || state != HUNT || discard_pending != 4'b0000 || !(&showing) || tags_equal) begin
             discard_pending <= '0;
         end else begin
-            discard_pending <= (|older) ? older : 4'b1111;
+            discard_pending <= ((|older) ? older : 4'b1111) & ~behind_lost;
         end
     end
 
@@ -334,8 +480,11 @@ module obr_deskew #(
             if (discard_pending != 4'b0000) begin
                 pop = (discard_pending & showing) | released;
                 discard_markers = |pop;
+            end else if (matched) begin
+                pop = 4'b1111;
             end else if (&showing) begin
-                pop = tags_equal ? 4'b1111 : 4'b0000;
+                pop = behind_lost;
+                discard_markers = |behind_lost;
             end else begin
                 pop = (head_valid & ~marker) | (held & head_valid & {4{release_all}});
                 discard_markers = release_all;
@@ -355,7 +504,7 @@ module obr_deskew #(
 
             case (state)
                 HUNT: begin
-                    if (discard_pending == 4'b0000 && &showing && tags_equal) begin
+                    if (discard_pending == 4'b0000 && matched) begin
                         state <= HEADER;
                     end
                 end
@@ -418,7 +567,7 @@ module obr_deskew #(
             ev_lane_lost <= '0;
         end else begin
             ev_header_error <= state == HEADER && word_taken && !header_ok;
-            ev_marker_discard <= discard_markers || (first_missed & pop) != 4'b0000 || (overtaken & head_marker & pop) != 4'b0000;
+            ev_marker_discard <= discard_markers || (!matched && (first_missed & pop) != 4'b0000) || ((overtaken | dead_marker | closed) & head_marker & pop) != 4'b0000;
             ev_burst_abort <= abort_burst;
             ev_lane_lost <= pop & head_valid & head_lost;
         end
