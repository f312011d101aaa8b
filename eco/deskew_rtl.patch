diff --git a/rtl/obr_deskew.sv b/rtl/obr_deskew.sv
index 9647a0e..2a2bbae 100644
--- a/rtl/obr_deskew.sv
+++ b/rtl/obr_deskew.sv
@@ -129,11 +129,16 @@ module obr_deskew #(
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
@@ -153,7 +158,7 @@ module obr_deskew #(
         end else if (clean_end || drain_end) begin
             fresh <= 4'b1111;
         end else begin
-            fresh <= (fresh & ~pop) | ~lane_ready | (emptied & ~head_valid);
+            fresh <= (checked & ~pop) | ~lane_ready | (emptied & ~head_valid);
         end
     end
 
@@ -196,16 +201,18 @@ module obr_deskew #(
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
@@ -215,14 +222,40 @@ module obr_deskew #(
 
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
+    // tracked, and the wait limit lets the dead marker go instead. A loss mark on the lane breaks
+    // the count and ends the tracking.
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
@@ -247,7 +280,8 @@ module obr_deskew #(
 
                 lead = word_count[j] - word_count[i];
                 if (lost_lane[j] && i != j && !lead[5]) begin
-                    if (head_backlog[j] && (lead >= 6'd2 || (lead == 6'd1 && head_valid[j] && !head_marker[j]))) begin
+                    if (head_backlog[j] && (lead >= 6'(STRAY_WORDS + 1)
+                            || (lead == 6'(STRAY_WORDS) && head_valid[j] && !head_marker[j]))) begin
                         passed[i] = 1'b1;
                     end
                     if (lead >= 6'(STRAY_WORDS + 2)
@@ -269,7 +303,7 @@ module obr_deskew #(
 
     always_ff @(posedge core_clk) begin
         for (int i = 0; i < 4; i++) begin
-            if (core_reset_n && second_missed[i]) begin
+            if (core_reset_n && in_step && second_missed[i]) begin
                 assert (word_count[i] == 6'd1);
             end
         end
@@ -280,7 +314,6 @@ module obr_deskew #(
     logic       all_valid;
     logic       any_lost;
     logic       header_ok;
-    logic       read_word;
     logic       word_taken;
     logic       discard_markers;
 
