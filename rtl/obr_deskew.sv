// Lane deskew: aligns the four lanes on the burst marker and reads them in lockstep.
// Between bursts every lane word that is not a marker is discarded, and each lane is held at
// its first marker until all four show one. Equal tags start a burst, older tags are
// discarded, and held markers go when a lane fills up, waits too long, carries a tag that
// another lane has discarded, stands where another lane dropped words in reset (or carries a
// tag that it dropped, when that lane has no place), shows while a lane is in reset, or follows
// a lane whose first two words after a trailer or an abort were not markers. The header,
// payload and trailer are then read from all four lanes together straight into the dsk
// registers, and so is the rest of a burst whose header fails its check.
module obr_deskew #(
    parameter int EB_DEPTH = 16
) (
    input  logic         core_clk,
    input  logic         core_reset_n,
    input  logic [3:0]   lane_ready,
    input  logic [3:0]   head_valid,
    input  logic [255:0] head_data,
    input  logic [3:0]   head_marker,
    input  logic [3:0]   head_lost,
    input  logic [3:0]   head_pattern,
    input  logic [3:0]   head_backlog,
    input  logic [3:0]   head_flush,
    input  logic [3:0]   head_dead,
    input  logic [3:0]   head_window,
    input  logic [3:0]   head_broken,
    input  logic [3:0]   head_clean,
    input  logic [31:0]  head_gap,
    input  logic [3:0]   head_long,
    output logic [3:0]   copy_here,
    output logic [3:0]   copy_after,
    output logic         flush_open,
    output logic         report_now,
    output logic [3:0]   pop,
    output logic         dsk_valid,
    output logic [255:0] dsk_data,
    output logic         dsk_sop,
    output logic         dsk_eop,
    output logic         dsk_hdr_ok,
    output logic         dsk_abort,
    output logic         ev_header_error,
    output logic         ev_marker_discard,
    output logic         ev_burst_abort,
    output logic [3:0]   ev_lane_lost
);

    localparam int HOLD_WIDTH = $clog2(EB_DEPTH + 1);
    localparam int FLUSH_CYCLES = 14;

    typedef enum logic [1:0] {
        HUNT,
        HEADER,
        BODY,
        DRAIN
    } state_t;

    state_t     state;
    logic [9:0] remaining;
    logic       header_gap;

    // tag compare
    logic [7:0] tag [4];
    logic [3:0] marker;
    logic [3:0] showing;
    logic       tags_equal;
    logic       matched;
    logic [3:0] older;
    logic [3:0] doomed;
    logic [3:0] overtaken;
    logic [3:0] dead_marker;
    logic [3:0] closed;
    logic [3:0] flushed;
    logic [3:0] discard_pending;
    logic [7:0] flush_first;
    logic [7:0] flush_last;
    logic [7:0] report_first;
    logic [7:0] report_last;
    logic [6:0] place [4];
    logic [3:0] placed;
    logic [6:0] place_now [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            tag[i] = head_data[64 * i +: 8];
            marker[i] = head_marker[i] & ~doomed[i] & ~overtaken[i] & ~dead_marker[i] & ~closed[i] & ~head_dead[i];
            showing[i] = head_valid[i] & marker[i];
        end

        tags_equal = tag[0] == tag[1] && tag[0] == tag[2] && tag[0] == tag[3];

        // A marker that the fill limit has just taken away still matches in its last cycle at
        // the head. Released there just as the other lanes arrive, it would leave them holding
        // a dead marker, and with back-to-back bursts the lanes would go on releasing each
        // other's markers.
        matched = (head_valid & head_pattern & ~doomed & ~overtaken & ~dead_marker & ~head_dead) == 4'b1111 && tags_equal;

        // Tag a is older than tag b when (b - a) modulo 256 lies in 1 to 127.
        older = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                logic [7:0] distance;

                distance = tag[j] - tag[i];
                if (distance != 8'd0 && !distance[7]) begin
                    older[i] = 1'b1;
                end
            end
        end
    end

    // held-marker release
    logic [HOLD_WIDTH-1:0] hold_time [4];
    logic [3:0]            hold_expired;
    logic [3:0]            held;
    logic [3:0]            released;
    logic                  release_all;

    // A lane drops the marker flag of its head once its buffer fills toward the limit, and the
    // timer catches a marker that no words follow. Either way we discard every marker held since
    // an earlier cycle, because a lane released alone would still be reading out its old burst
    // when the others reach the next marker, and their buffers would fill again. The cycle that
    // discards older tags drops only the withdrawn marker, so that a newer tag survives.
    // The compare is >= so that a limit reached in a cycle that discards older tags still
    // releases the marker in the next cycle, before the counter wraps.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            hold_expired[i] = showing[i] && hold_time[i] >= HOLD_WIDTH'(EB_DEPTH - 1);
        end
    end

    assign released = held & head_valid & ~head_marker;
    assign release_all = released != 4'b0000 || hold_expired != 4'b0000;

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!core_reset_n || state != HUNT || !showing[i] || pop[i]) begin
                hold_time[i] <= '0;
            end else begin
                hold_time[i] <= hold_time[i] + 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            held <= '0;
        end else begin
            held <= head_valid & (showing | held) & ~pop;
        end
    end

    // lost first marker
    // After a clean trailer every lane must start with the next marker. A lane whose first word
    // is another one is counted as a marker discard, and if its second word is no marker either,
    // it has lost the marker. We then drop the first marker of every other lane that has not
    // passed one since the trailer, stray words or not. Held on, that dead marker would stall the
    // other lanes while a leading lane fills up at the next marker and loses that burst as well.
    // A single stray word costs no burst this way. A held first marker that the fill limit takes
    // away is a release, not a miss. A lane that leaves reset, and every lane after a core
    // reset, is not checked, because it can start anywhere in a burst, and its first two words
    // would then doom a burst that all four lanes carry.
    logic [3:0] fresh;
    logic [3:0] first_missed;
    logic [3:0] strayed;
    logic [3:0] second_missed;
    logic [3:0] unmarked;
    logic [3:0] emptied;
    logic [3:0] rest_left;
    logic [3:0] rest_done;
    logic [3:0] checked;
    logic       clean_end;
    logic       drain_end;
    logic       abort_burst;
    logic       read_word;

    assign checked = fresh | rest_done;
    assign first_missed = (state == HUNT) ? checked & head_valid & ~head_marker & ~held : 4'b0000;
    assign second_missed = (state == HUNT) ? strayed & head_valid & ~head_marker : 4'b0000;

    // An abort leaves the other lanes somewhere in the dropped burst, but a lane that was read
    // with the loss mark and then stands empty has nothing of it left, so we check its first
    // words as after a trailer. The lane is judged one cycle after the abort, from head_valid.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || !abort_burst) begin
            emptied <= '0;
        end else begin
            emptied <= pop & head_lost;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            fresh <= 4'b0000;
        end else if (clean_end || drain_end) begin
            fresh <= 4'b1111;
        end else begin
            fresh <= (checked & ~pop & lane_ready) | (emptied & ~head_valid);
        end
    end

    // Lanes still before their first marker since the end of a burst. A marker that the fill
    // limit hides still counts, because the burst behind it is the next one on that lane.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            unmarked <= 4'b1111;
        end else begin
            unmarked <= (unmarked & ~(pop & head_pattern)) | ~lane_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset_n) begin
            assert ((head_valid & ~lane_ready) == 4'b0000);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            strayed <= '0;
        end else begin
            strayed <= (strayed | (first_missed & pop)) & ~(head_valid & head_marker) & ~second_missed & lane_ready;
        end
    end

    // A doomed lane keeps the mark through the rest of an aborted burst and through stray words,
    // up to its first marker. A lane that loses its own marker as well drops the mark, so that
    // the next burst keeps its marker there. A lane that has been in reset since the burst ended
    // is never doomed, because it may have come back behind the dead marker, and its first marker
    // would then be the next good one. The discarded tag below drops its copy of the dead marker.
    logic [3:0] rejoined;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            rejoined <= '0;
        end else begin
            rejoined <= (rejoined | ~lane_ready) & ~(pop & head_pattern);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            doomed <= '0;
        end else begin
            doomed <= (doomed | (unmarked & ~rejoined & {4{second_missed != 4'b0000}})) & ~second_missed & lane_ready
                    & ~(pop & head_pattern);
        end
    end

    // later lost markers
    // The lanes read the same words after a trailer, so a lane that lost its first marker stays
    // in step by word count with the others until they align, apart from stray words in front
    // of a marker. When the lost lane has read STRAY_WORDS + 2 words past the place where another
    // lane shows a marker, or one word less and shows no marker now, it has lost that marker as
    // well, and we drop it on the other lane at once. Held on until the leading lane shows a
    // newer tag, it would stall that lane while the leading lane fills up. The allowance covers
    // STRAY_WORDS stray words in front of the marker and one in front of the lost first marker.
    // While at least two more words wait in the lost lane's buffer, it leads, and we decide one
    // word sooner, because a leading lane that has lost this marker too fills up at the next one
    // if the others hold the dead marker for that extra word. Stray words can wait in that
    // backlog too, so the allowance is not cut any further. A reset or an abort breaks the step,
    // so the check is armed only after a trailer with every lane ready since, or after an abort
    // that leaves every lane emptied or tracking its rest, and it ends when the lost lane shows a
    // marker again. The counts wrap at 64, far beyond the spread that the
    // buffers and the skew allow.
    localparam int STRAY_WORDS = 4;

    logic [5:0] word_count [4];
    logic       in_step;
    logic       abort_read;
    logic       after_abort;
    logic [3:0] lost_lane;
    logic [3:0] passed;
    logic [3:0] nearing;
    logic [3:0] closing;
    logic [3:0] overrun;
    logic [3:0] behind_lost;

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!core_reset_n || clean_end || drain_end || !lane_ready[i]) begin
                word_count[i] <= '0;
            end else if (abort_burst) begin
                word_count[i] <= 6'(read_word);
            end else if (rest_done[i]) begin
                word_count[i] <= 6'(abort_read) + 6'(pop[i]);
            end else if (pop[i]) begin
                word_count[i] <= word_count[i] + 1'b1;
            end
        end
    end

    // rest of an aborted burst
    // A lane that was not read with the loss mark in the cycle that aborted a burst still holds
    // the rest of that burst, and we check its first words after it as after a trailer. Unchecked,
    // a marker lost there would keep the other lanes at the dead marker while this lane fills up
    // at the next one. The word count restarts at the abort and takes in that cycle's read, so the
    // rest is over when it reaches remaining. The count wraps at 64, so a longer rest is not
    // tracked, and the release level or a newer tag lets the dead marker go instead. A loss mark
    // on the lane breaks the count and ends the tracking. At the end of the rest the count goes
    // back to its value at the abort, so that the lane stands in step with the emptied lanes.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rest_done[i] = rest_left[i] && word_count[i] == remaining[5:0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            rest_left <= '0;
        end else if (abort_burst) begin
            rest_left <= (state == BODY && remaining[9:6] == 4'd0) ? lane_ready & ~({4{read_word}} & head_lost) : 4'b0000;
        end else begin
            rest_left <= rest_left & ~rest_done & ~(head_valid & head_lost) & lane_ready & {4{state == HUNT}};
        end
    end

    // After an abort the lanes stand in step again when every lane is either emptied or tracking
    // its rest, so the later-loss check is armed one cycle after the abort then. Otherwise a
    // second marker lost on the rest lane is held on the others up to the release level.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            abort_read <= 1'b0;
            after_abort <= 1'b0;
        end else begin
            after_abort <= abort_burst;
            if (abort_burst) begin
                abort_read <= read_word;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || !(&lane_ready) || abort_burst) begin
            in_step <= 1'b0;
        end else if (clean_end || drain_end) begin
            in_step <= 1'b1;
        end else if (after_abort && state == HUNT
                && ((emptied & ~head_valid) | (rest_left & ~(head_valid & head_lost))) == 4'b1111) begin
            in_step <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT || !(&lane_ready) || (head_valid & head_marker & lost_lane) != 4'b0000) begin
            lost_lane <= '0;
        end else begin
            lost_lane <= lost_lane | (second_missed & {4{in_step}});
        end
    end

    always_comb begin
        passed = '0;
        nearing = '0;
        overrun = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                logic [5:0] lead;

                lead = word_count[j] - word_count[i];
                if (lost_lane[j] && i != j && !lead[5]) begin
                    if (lead >= 6'(STRAY_WORDS - 2)) begin
                        overrun[i] = 1'b1;
                    end
                    if (lead == 6'(STRAY_WORDS - 1) && pop[j] && head_backlog[j]) begin
                        nearing[i] = 1'b1;
                    end
                    if (head_backlog[j] && (lead >= 6'(STRAY_WORDS + 1)
                            || (lead == 6'(STRAY_WORDS) && head_valid[j] && !head_marker[j]))) begin
                        passed[i] = 1'b1;
                    end
                    if (lead >= 6'(STRAY_WORDS + 2)
                            || (lead == 6'(STRAY_WORDS + 1) && head_valid[j] && !head_marker[j])) begin
                        passed[i] = 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            overtaken <= '0;
        end else begin
            overtaken <= passed & lane_ready & ~pop;
        end
    end

    // A held marker that the lost lane will pass at STRAY_WORDS words with words waiting goes in
    // the cycle in which that lane shows its word there, if no marker. Through overtaken it would
    // go a cycle later, and behind a failed header with short dead bursts the lost lane then fills
    // up at its next marker one cycle before the others reach it. We set closing a cycle ahead,
    // backlog included, so that only the lost lane's marker flag joins the pop in that cycle.
    // The backlog then dates from the read before, which costs a few of the excluded cases with
    // STRAY_WORDS + 1 stray words.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            closing <= '0;
        end else begin
            closing <= nearing & lane_ready & ~pop;
        end
    end

    // A lost lane that has read two words or more past the place of another lane's marker has
    // lost that marker too, so the first marker that it shows carries a newer tag. When all four
    // lanes then show markers with unequal tags, we drop the passed lanes' markers in that cycle.
    // Left to the older-tag compare, they would stay a cycle longer, and behind short dead bursts
    // the lost lane fills up at its marker just before the others reach it. Nearer the place, the
    // lost lane can still show its old marker behind stray words, and the compare must decide.
    // The flag is only set in a cycle that does not read the passed lane, because the count it
    // compares would be a word stale.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT) begin
            behind_lost <= '0;
        end else begin
            behind_lost <= overrun & lane_ready & ~pop;
        end
    end

    assign closed = closing & {4{(lost_lane & ~head_marker) != 4'b0000}};

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (core_reset_n && in_step && second_missed[i]) begin
                assert (word_count[i] == 6'd1 || word_count[i] == 6'd2);
            end
        end
    end

    // discarded tag
    // Once one lane has discarded a marker, no burst can start on that tag. We keep the tag
    // until the next burst starts and drop a marker that shows it on any other lane one cycle
    // after it reaches the head, instead of holding it until a lane fills up. A lane that was
    // late, in reset or behind a dead burst when the marker went then catches up by a burst.
    // The tag is forgotten as soon as every lane stands empty, because a marker discarded
    // alone, with no burst behind it, can carry the tag of the next burst.
    // The same holds for a marker that the other lanes show while a lane is still in reset.
    // It reached the pins before that lane left reset, because lane_ready rises within three
    // core edges of the reset pin, and a word takes two lane edges and two core edges from the
    // pins to the head.
    // A lane that is placed only drops a marker near the dead marker's own place, because with
    // one-burst epochs the same tag comes back four bursts, 12 words or more, later. Up to
    // STRAY_PLACES stray words in front of a marker can move it.
    localparam int STRAY_PLACES = 5;

    logic [7:0] dead_tag;
    logic       dead_tag_valid;
    logic [6:0] dead_place;
    logic       dead_placed;
    logic       flush_kept;
    logic [3:0] discarded;
    logic [7:0] next_dead_tag;
    logic [6:0] next_dead_place;
    logic       next_dead_placed;
    logic [3:0] far_from_dead;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [6:0] offset;

            offset = place[i] - dead_place;
            far_from_dead[i] = offset > 7'(STRAY_PLACES) && offset < 7'(128 - STRAY_PLACES);
        end
    end

    assign discarded = (state == HUNT && !matched) ? pop & head_valid & head_pattern & ~head_dead : 4'b0000;

    function automatic logic covers(input logic [7:0] value, input logic [7:0] first, input logic [7:0] last);
        return 8'(value - first) <= 8'(last - first);
    endfunction

    function automatic logic tag_older(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;

        distance = b - a;
        return distance != 8'd0 && !distance[7];
    endfunction

    // Of the markers discarded in one cycle we keep the newest tag, and while a report's window
    // is open we also keep the tag held so far when it is newer. An older tag would let the
    // other lanes hold their copies of the newer dead marker up to the release level.
    always_comb begin
        next_dead_tag = tag[0];
        next_dead_place = place[0];
        next_dead_placed = placed[0];
        for (int i = 3; i >= 0; i--) begin
            logic newest;

            newest = discarded[i];
            for (int j = 0; j < 4; j++) begin
                if (discarded[j] && tag_older(tag[i], tag[j])) begin
                    newest = 1'b0;
                end
            end
            if (newest) begin
                next_dead_tag = tag[i];
                next_dead_place = place[i];
                next_dead_placed = placed[i];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT || (head_valid == 4'b0000 && rejoined == 4'b0000)) begin
            dead_tag_valid <= 1'b0;
        end else if (discarded != 4'b0000) begin
            dead_tag_valid <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (discarded != 4'b0000 && !(dead_tag_valid && flush_kept && tag_older(next_dead_tag, dead_tag))) begin
            dead_tag <= next_dead_tag;
            dead_place <= next_dead_place;
            dead_placed <= next_dead_placed;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!core_reset_n || state != HUNT) begin
                dead_marker[i] <= 1'b0;
            end else begin
                dead_marker[i] <= head_valid[i] && head_pattern[i] && !pop[i]
                        && (!(&lane_ready)
                            || (dead_tag_valid && tag[i] == dead_tag && !(dead_placed && placed[i] && far_from_dead[i]))
                            || (head_window[i] && covers(tag[i], flush_first, flush_last))
                            || (report_now && covers(tag[i], report_first, report_last)));
            end
        end
    end

    // places of the lanes' words
    // Every lane carries the same words, apart from stray words between bursts, so once the
    // lanes have started a burst together we count each lane's reads and know which word of
    // the common sequence its head shows (place, modulo 128). A lane keeps its place through its own reset, as the place of its
    // last read, and its report puts the report entry right behind the words that the lane
    // lost with its buffer and dropped in reset (head_gap of them). Those words, up to 32 of
    // them, are the copies that the other lanes must drop, whatever their tags: a marker at
    // one of those places never shows on the reset lane. A loss mark breaks the count, and the
    // next burst start places the lane again. A report that comes after another one that was
    // never read takes the lane's chained fields (head_gap), or leaves it unplaced. The copies are kept for 64 cycles, well inside
    // the 96 reads that a place can run past the report before the count wraps onto it again.
    localparam int COPY_SPAN = 32;
    localparam int COPY_CYCLES = 64;

    logic [3:0] copy_valid;
    logic [6:0] copy_last [4];
    logic [5:0] copy_count [4];
    logic [5:0] copy_age [4];
    logic [3:0] copy_new;
    logic [3:0] copy_live;
    logic [6:0] copy_last_now [4];
    logic [5:0] copy_count_now [4];
    logic       started;
    logic [6:0] start_place;
    logic [3:0] core_start;
    logic [3:0] placeable;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [7:0] gap;

            gap = head_gap[8 * i +: 8];
            placeable[i] = placed[i] && !head_broken[i] && !(core_start[i] && !head_clean[i]);
            copy_new[i] = flushed[i] && placeable[i] && !core_start[i];
            place_now[i] = flushed[i] ? place[i] + (core_start[i] ? 7'd0 : gap[6:0]) - 7'd1 : place[i];
            copy_last_now[i] = copy_new[i] ? place_now[i] : copy_last[i];
            copy_count_now[i] = !copy_new[i] ? copy_count[i]
                    : (head_long[i] || gap >= 8'(COPY_SPAN)) ? 6'(COPY_SPAN) : gap[5:0];
            copy_live[i] = copy_new[i] || (copy_valid[i] && !flushed[i]);
        end

        copy_here = '0;
        copy_after = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                logic [6:0] ahead;

                ahead = copy_last_now[j] - place_now[i];
                if (i != j && copy_live[j] && placed[i]) begin
                    if (ahead < 7'(copy_count_now[j])) begin
                        copy_here[i] = 1'b1;
                    end
                    if (7'(ahead - 7'd1) < 7'(copy_count_now[j])) begin
                        copy_after[i] = 1'b1;
                    end
                end
            end
        end

        started = state == HUNT && discard_pending == 4'b0000 && matched;
        start_place = 7'd0;
        for (int i = 3; i >= 0; i--) begin
            if (placed[i]) begin
                start_place = place[i];
            end
        end
    end

    // After a core reset every lane starts at place 0, which holds when no lane word arrived
    // while any lane was in reset. The lanes' first reports tell, and one that dropped words
    // leaves every lane without a place until the first burst starts.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_start <= 4'b1111;
        end else begin
            core_start <= core_start & ~(flushed & pop);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            placed <= 4'b1111;
            for (int i = 0; i < 4; i++) begin
                place[i] <= '0;
            end
        end else if (started) begin
            placed <= 4'b1111;
            for (int i = 0; i < 4; i++) begin
                place[i] <= start_place + 7'd1;
            end
        end else if ((flushed & core_start & ~head_clean) != 4'b0000) begin
            placed <= 4'b0000;
        end else begin
            for (int i = 0; i < 4; i++) begin
                place[i] <= place_now[i] + 7'(pop[i]);
                if ((pop[i] && head_lost[i] && !head_flush[i]) || (flushed[i] && !placeable[i])) begin
                    placed[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!core_reset_n || (started && placed == 4'b0000)) begin
                copy_valid[i] <= 1'b0;
            end else if (flushed[i]) begin
                copy_valid[i] <= copy_new[i];
                copy_age[i] <= '0;
            end else if (copy_age[i] == 6'(COPY_CYCLES - 1)) begin
                copy_valid[i] <= 1'b0;
            end else begin
                copy_age[i] <= copy_age[i] + 1'b1;
            end
            copy_last[i] <= copy_last_now[i];
            copy_count[i] <= copy_count_now[i];
        end
    end

    // markers dropped in reset
    // A lane that dropped markers in reset reports the first and the last of their tags in its
    // first entry. We take one report a cycle, widen the range held so far to cover it, and
    // keep the lanes' windows open for FLUSH_CYCLES cycles, the time that a copy needs to reach
    // a lane 6 words behind the reporting one. Each lane marks its copies as they reach its
    // head (head_dead), and we drop them there. Two reports in one cycle come only from a core
    // reset or resets that end together, so waiting a cycle costs nothing.
    logic [3:0] report_taken;
    logic [3:0] flush_time;
    logic [3:0] ranged;
    logic [3:0] ranged_markers;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            ranged_markers[i] = head_data[64 * i + 16];
        end
    end

    always_comb begin
        report_taken = '0;
        report_first = head_data[15:8];
        report_last = head_data[7:0];
        for (int i = 3; i >= 0; i--) begin
            if (ranged[i]) begin
                report_taken = 4'(1) << i;
                report_first = head_data[64 * i + 8 +: 8];
                report_last = head_data[64 * i +: 8];
            end
        end
    end

    assign flushed = head_valid & head_flush;
    assign ranged = flushed & ~placeable & ranged_markers;
    assign report_now = ranged != 4'b0000;
    assign flush_kept = flush_open || head_window != 4'b0000;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            flush_open <= 1'b0;
            flush_time <= '0;
        end else if (report_taken != 4'b0000) begin
            flush_open <= 1'b1;
            flush_time <= 4'(FLUSH_CYCLES - 1);
        end else if (flush_time != '0) begin
            flush_time <= flush_time - 1'b1;
        end else begin
            flush_open <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (report_taken != 4'b0000) begin
            flush_first <= (flush_kept && tag_older(flush_first, report_first)) ? flush_first : report_first;
            flush_last <= (flush_kept && tag_older(report_last, flush_last)) ? flush_last : report_last;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset_n && flushed != 4'b0000) begin
            assert (state == HUNT);
        end
    end

    // lane reads and burst sequence
    logic       all_ready;
    logic       all_valid;
    logic       any_lost;
    logic       header_ok;
    logic       word_taken;
    logic       discard_markers;

    obr_header_check u_header_check (
        .header   (head_data[47:0]),
        .check_ok (header_ok)
    );

    assign all_ready = &lane_ready;
    assign all_valid = &head_valid;
    assign any_lost = |head_lost;

    // We skip one cycle after a good header, so that the slot check has decided on it before
    // payload word 0 reaches it and needs no stage of its own on the payload path.
    assign read_word = (state == HEADER || state == BODY) && all_ready && all_valid && !header_gap;
    assign word_taken = read_word && !any_lost;
    assign abort_burst = (state == HEADER || state == BODY) && (!all_ready || (all_valid && any_lost));
    assign clean_end = state == BODY && word_taken && remaining == 10'd1;

    // dead burst behind a failed header
    // The lanes still stand in step after a failed header, so we read its burst out on all four
    // together instead of hunting. The first word with the marker flag on any lane then stands
    // where every lane should show the next marker, and the first-word check applies as after a
    // trailer. A loss mark or a lane reset breaks the step, and we hunt as usual.
    logic drain_read;
    logic drain_broken;

    assign drain_end = state == DRAIN && (head_valid & head_marker) != 4'b0000;
    assign drain_read = state == DRAIN && !drain_end && all_ready && all_valid && !any_lost;
    assign drain_broken = state == DRAIN && !drain_end && (!all_ready || (all_valid && any_lost));

    // Tags exactly 128 apart are told apart by the places when every lane is placed. A leading
    // lane that ran ahead of the others while another lane was in reset can show a marker two
    // bursts ahead, and with one-burst epochs the tags are then 128 apart on every try. Stray
    // words in front of a marker move a lane's place, so the tags come first.
    logic [3:0] behind;

    always_comb begin
        behind = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                logic [6:0] lead;

                lead = place[j] - place[i];
                if (placed == 4'b1111 && lead != 7'd0 && !lead[6]) begin
                    behind[i] = 1'b1;
                end
            end
        end
    end

    // Unequal tags are resolved one cycle late, because the older-tag compare is too deep
    // to drive the pops in the cycle the last marker shows. The held markers stay at the lane
    // heads meanwhile, so the decision still applies. Tags exactly 128 apart are neither older
    // nor newer, so then every held marker goes, to avoid a hold that nothing would end.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || state != HUNT || discard_pending != 4'b0000 || !(&showing) || tags_equal) begin
            discard_pending <= '0;
        end else begin
            discard_pending <= ((|older) ? older : (behind != 4'b0000) ? behind : 4'b1111) & ~behind_lost;
        end
    end

    always_comb begin
        pop = '0;
        discard_markers = 1'b0;

        if (state == HUNT) begin
            if (discard_pending != 4'b0000) begin
                pop = (discard_pending & head_valid & head_pattern) | released | (head_valid & ~marker);
                discard_markers = |pop;
            end else if (matched) begin
                pop = 4'b1111;
            end else if (&showing) begin
                pop = behind_lost;
                discard_markers = |behind_lost;
            end else begin
                pop = (head_valid & ~marker) | (held & head_valid & {4{release_all}});
                discard_markers = release_all;
            end
            pop = pop & ~(ranged & ~report_taken);
        end else if (read_word || drain_read) begin
            pop = 4'b1111;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            state <= HUNT;
            remaining <= '0;
            header_gap <= 1'b0;
        end else begin
            header_gap <= state == HEADER && word_taken && header_ok;

            case (state)
                HUNT: begin
                    if (discard_pending == 4'b0000 && matched) begin
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    if (abort_burst) begin
                        state <= HUNT;
                    end else if (read_word && !header_ok) begin
                        state <= DRAIN;
                    end else if (read_word) begin
                        state <= BODY;
                        remaining <= {1'b0, head_data[19:11]} + 10'd1;
                    end
                end

                DRAIN: begin
                    if (drain_end || drain_broken) begin
                        state <= HUNT;
                    end
                end

                default: begin
                    if (abort_burst || (read_word && remaining == 10'd1)) begin
                        state <= HUNT;
                    end else if (read_word) begin
                        remaining <= remaining - 10'd1;
                    end
                end
            endcase
        end
    end

    // dsk registers
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            dsk_valid <= 1'b0;
            dsk_sop <= 1'b0;
            dsk_eop <= 1'b0;
            dsk_hdr_ok <= 1'b0;
            dsk_abort <= 1'b0;
        end else begin
            dsk_valid <= word_taken;
            dsk_sop <= state == HEADER && word_taken;
            dsk_eop <= clean_end;
            dsk_hdr_ok <= state == HEADER && word_taken && header_ok;
            dsk_abort <= state == BODY && abort_burst;
        end
    end

    always_ff @(posedge core_clk) begin
        dsk_data <= head_data;
    end

    // events
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ev_header_error <= 1'b0;
            ev_marker_discard <= 1'b0;
            ev_burst_abort <= 1'b0;
            ev_lane_lost <= '0;
        end else begin
            ev_header_error <= state == HEADER && word_taken && !header_ok;
            ev_marker_discard <= discard_markers || (!matched && (first_missed & pop) != 4'b0000) || ((overtaken | dead_marker | closed | head_dead) & head_marker & pop) != 4'b0000;
            ev_burst_abort <= abort_burst;
            ev_lane_lost <= pop & head_valid & head_lost & ~head_flush;
        end
    end


endmodule
