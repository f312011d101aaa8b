// One PHY lane: port register, marker flag and the elastic buffer into the core.
// Each valid lane word is registered on rx_clk, flagged when it carries the marker
// pattern, and written with its flags into a flop buffer of EB_DEPTH entries. The write
// and read pointers count through a Gray sequence of 2 x EB_DEPTH codes and cross through
// two-flop synchronizers, so full and empty are plain code compares. The core side shows
// the word at the read pointer from a head register, steps to the next one on pop, and
// stops flagging a marker at the head once it sees EB_DEPTH - 6 words from that marker on.
module obr_lane_front_end #(
    parameter int EB_DEPTH = 16
) (
    input  logic        rx_clk,
    input  logic        rst_rx_n,
    input  logic [63:0] rx_data,
    input  logic        rx_valid,
    input  logic        core_clk,
    input  logic        rst_core_n,
    input  logic        core_reset_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        lane_ready,
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic        head_marker,
    output logic        head_lost,
    output logic        head_pattern,
    output logic        head_backlog,
    output logic        head_flush,
    output logic        head_dead,
    output logic        head_window,
    output logic        head_broken,
    output logic        head_clean,
    output logic [7:0]  head_gap,
    output logic        head_long,
    input  logic        copy_here,
    input  logic        copy_after,
    input  logic        flush_open,
    input  logic        report_now,
    input  logic        pop
);

    localparam int INDEX_WIDTH = $clog2(EB_DEPTH);
    localparam int CODE_WIDTH = $clog2(2 * EB_DEPTH);
    localparam int HOLD_LIMIT = EB_DEPTH - 6;
    localparam logic [47:0] MARKER_PATTERN = 48'hD5E7_1A92_4C3B;

    // We use the middle 2 x EB_DEPTH codes of the reflected Gray code of CODE_WIDTH
    // bits. Its two ends are mirror images, so the wrap is a single-bit step too.
    localparam int CODE_OFFSET = 2 ** (CODE_WIDTH - 1) - EB_DEPTH;

    typedef logic [INDEX_WIDTH-1:0] index_t;
    typedef logic [CODE_WIDTH-1:0] code_t;

    function automatic code_t pointer_code(input logic phase, input index_t index);
        code_t count;

        count = code_t'(index) + code_t'(CODE_OFFSET) + (phase ? code_t'(EB_DEPTH) : '0);
        return count ^ (count >> 1);
    endfunction

    function automatic index_t next_index(input index_t index);
        return (index == index_t'(EB_DEPTH - 1)) ? '0 : index + 1'b1;
    endfunction

    function automatic code_t code_count(input code_t code);
        code_t count;

        count[CODE_WIDTH-1] = code[CODE_WIDTH-1];
        for (int i = CODE_WIDTH - 2; i >= 0; i--) begin
            count[i] = count[i + 1] ^ code[i];
        end
        return count;
    endfunction

    // rx side reset, also taken by a core reset
    logic rx_reset_n;

    obr_reset_sync u_rx_reset_sync (
        .clk       (rx_clk),
        .rst_n     (rst_rx_n & rst_core_n),
        .test_mode (test_mode),
        .reset_n   (rx_reset_n),
        .delayed_n ()
    );

    // port register
    // The port register also takes words while the lane is in reset, so that a marker dropped
    // there can be reported. Only a word taken out of reset is valid.
    logic        rx_reset_seen_n;
    logic        port_arrived;
    logic        port_valid;
    logic [63:0] port_data;
    logic        port_pattern;

    always_ff @(posedge rx_clk) begin
        rx_reset_seen_n <= rx_reset_n;
    end

    always_ff @(posedge rx_clk) begin
        port_arrived <= rx_valid;
        port_data <= rx_data;
    end

    assign port_valid = port_arrived & rx_reset_seen_n;
    assign port_pattern = port_data[63:16] == MARKER_PATTERN;

    // full test against the synchronized read pointer
    code_t  read_code;
    code_t  read_code_rx;
    index_t write_index;
    logic   write_phase;
    code_t  write_code;
    logic   full;
    logic   write_enable;
    logic   lost_pending;
    logic   flush_write;

    obr_sync #(.WIDTH(CODE_WIDTH)) u_read_sync (
        .clk (rx_clk),
        .d   (read_code),
        .q   (read_code_rx)
    );

    assign full = read_code_rx == pointer_code(!write_phase, write_index);
    assign write_enable = (port_valid | lost_pending | flush_write) & !full;

    // write pointer, Gray code registered as it crosses
    // The pointer and the entries are cleared one lane edge after the reset asserts, so that
    // the core, whose side of the lane enters reset through two flops, sees neither change
    // before lane_ready has fallen, even when its first reset stage resolves a cycle late.
    // Release is not delayed.
    logic write_reset_n;

    assign write_reset_n = rx_reset_n | rx_reset_seen_n;

    always_ff @(posedge rx_clk) begin
        if (!write_reset_n) begin
            write_index <= '0;
            write_phase <= 1'b0;
            write_code <= pointer_code(1'b0, '0);
        end else if (write_enable) begin
            write_index <= next_index(write_index);
            write_phase <= write_phase ^ (write_index == index_t'(EB_DEPTH - 1));
            write_code <= pointer_code(write_phase ^ (write_index == index_t'(EB_DEPTH - 1)), next_index(write_index));
        end
    end

    // A word that finds the buffer full is dropped, and the next stored word carries the mark.
    // When no lane word is there to take it, we store an empty entry with the mark as soon as
    // the buffer has room. Left waiting for the next burst, the mark would hold the deskew in
    // the body of a dead burst while a lane that paused fills up behind it.
    always_ff @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            lost_pending <= 1'b0;
        end else if (port_valid) begin
            lost_pending <= full;
        end else if (!full) begin
            lost_pending <= 1'b0;
        end
    end

    // markers dropped in reset
    // A marker that arrives while the lane is in reset leaves no word, and the other lanes
    // would hold their copies of it while this lane runs ahead to the next marker. Every reset
    // ends with a report, stored with the loss mark and no marker flag as the first entry after
    // reset, in the free write slot of the edge that leaves reset, where the deskew expects it.
    // The report tells the deskew where this lane's words stop and start again:
    // the write count when the lane stopped storing (stop_write) and the number of valid words
    // that it dropped in reset, counted up to the word in the port register at the edge that
    // leaves reset. The deskew places the dropped words among the other lanes' words from that.
    // For a lane that the deskew cannot place, the report also carries the tags of the first
    // and last markers that arrived in the last FLUSH_WORDS lane edges of the reset. Copies of
    // an earlier marker reach the other lanes' heads while this lane is still in reset, even
    // 6 words behind it, and the deskew drops them there. The window is a shift register rather
    // than a flag, so that it is known after any reset of FLUSH_WORDS lane edges or more from
    // power-up on, and an idle word does not clear it. Bursts are at least three words long, so
    // the window holds at most five markers, and we keep the last five tags. More markers than
    // that are payload words with the pattern, whose tags mean nothing.
    localparam int FLUSH_WORDS = 12;

    logic                   dropped_marker;
    logic [FLUSH_WORDS-1:0] dropped_recent;
    logic [7:0]             dropped_tag [4];
    logic [7:0]             flush_tags [5];
    logic [3:0]             flush_count;
    logic [7:0]             flush_tag_first;
    logic [7:0]             flush_tag_last;
    logic                   rx_leaving;
    code_t                  stop_write;
    logic [6:0]             dropped_words;
    logic                   dropped_long;
    logic [6:0]             report_words;
    logic                   report_long;

    assign dropped_marker = port_arrived && !rx_reset_seen_n && port_pattern;
    assign rx_leaving = rx_reset_n && !rx_reset_seen_n;
    assign flush_write = rx_leaving;

    always_ff @(posedge rx_clk) begin
        if (dropped_marker) begin
            dropped_tag[0] <= port_data[7:0];
            for (int i = 1; i < 4; i++) begin
                dropped_tag[i] <= dropped_tag[i - 1];
            end
        end
    end

    always_ff @(posedge rx_clk) begin
        dropped_recent <= {dropped_recent[FLUSH_WORDS-2:0], dropped_marker};
    end

    always_comb begin
        flush_tags[0] = dropped_marker ? port_data[7:0] : dropped_tag[0];
        for (int i = 1; i < 5; i++) begin
            flush_tags[i] = dropped_marker ? dropped_tag[i - 1] : (i < 4 ? dropped_tag[i] : dropped_tag[3]);
        end
        flush_count = 4'(dropped_marker);
        for (int i = 0; i < FLUSH_WORDS; i++) begin
            flush_count = flush_count + 4'(dropped_recent[i]);
        end
        flush_tag_last = flush_tags[0];
        flush_tag_first = flush_tags[4];
        for (int i = 3; i >= 0; i--) begin
            if (flush_count <= 4'(i + 1)) begin
                flush_tag_first = flush_tags[i];
            end
        end
    end

    // stop count and dropped words
    // The count wraps at 128 like the deskew's places, and a longer reset is flagged, so that
    // the deskew still covers the last words before the report.
    always_ff @(posedge rx_clk) begin
        if (rx_reset_seen_n) begin
            stop_write <= code_count(write_enable ? pointer_code(write_phase ^ (write_index == index_t'(EB_DEPTH - 1)),
                                                                 next_index(write_index))
                                                  : write_code);
            dropped_words <= '0;
            dropped_long <= 1'b0;
        end else if (port_arrived) begin
            dropped_words <= dropped_words + 1'b1;
            dropped_long <= dropped_long || dropped_words == 7'h7F;
        end
    end

    assign report_words = dropped_words + 7'(port_arrived);
    assign report_long = dropped_long || (dropped_words == 7'h7F && port_arrived);

    // reports of resets in a row
    // A lane reset again before the core has read its report loses that report with the
    // buffer, and the words that it stored in between. The next report then also carries the
    // stop count of the first reset in the row and every word lost since, so that the deskew
    // can still place the lane. This side takes the report as unread from the edge that writes
    // it until it sees a read. The core knows for sure, and picks the plain or the chained fields.
    // Words dropped on a full buffer are not counted, so they break the row.
    code_t      last_stop;
    logic [6:0] last_words;
    logic       last_long;
    logic       last_broken;
    logic       row_open;
    logic       row_full;
    code_t      row_stop;
    logic [8:0] row_words;
    logic       row_long;
    logic       row_broken;

    // The report is written at the read pointer's first code, where the core's read side stands
    // after its reset, so the first read that this side sees moves the pointer off that code.
    // With no report since the last one was read, as when a lane is reset again before it has
    // left reset, the reset goes on and the plain fields equal the chained ones.
    always_ff @(posedge rx_clk) begin
        if (rx_leaving) begin
            row_open <= 1'b1;
        end else if (rx_reset_seen_n && read_code_rx != pointer_code(1'b0, '0)) begin
            row_open <= 1'b0;
        end
    end

    always_ff @(posedge rx_clk) begin
        if (rx_leaving) begin
            row_full <= 1'b0;
        end else if (port_valid && full) begin
            row_full <= 1'b1;
        end
    end

    assign row_stop = row_open ? last_stop : stop_write;
    assign row_words = row_open ? 9'(last_words) + 9'(stop_write - code_t'(CODE_OFFSET + 1)) + 9'(report_words)
                                : 9'(report_words);
    assign row_long = row_open ? last_long || report_long || row_words[8:7] != 2'b00 : report_long;
    assign row_broken = row_open && (last_broken || row_full);

    always_ff @(posedge rx_clk) begin
        if (rx_leaving) begin
            last_stop <= row_stop;
            last_words <= row_words[6:0];
            last_long <= row_long;
            last_broken <= row_broken;
        end
    end

    // buffer entries
    logic [65:0] write_word;
    logic [65:0] entry [EB_DEPTH];

    assign write_word = flush_write ? {2'b10, 18'd0, row_broken, 6'(row_stop), row_long, row_words[6:0],
                                       6'(stop_write), report_long, report_words, flush_count != '0,
                                       flush_tag_first, flush_tag_last}
                                    : {lost_pending, port_valid && port_pattern, port_data};

    always_ff @(posedge rx_clk) begin
        if (rx_reset_n && write_enable && !port_valid) begin
            assert ((lost_pending || flush_write) && !write_word[64]);
        end
    end

    for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [65:0] word;

        obr_clock_gate u_gate (
            .clk         (rx_clk),
            .enable      ((write_enable && write_index == index_t'(i)) || !write_reset_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_word;
        end

        assign entry[i] = word;
    end

    // core side reset, from either reset pin
    // The lane reset enters the core domain through two flops without an asynchronous clear,
    // so the read side, lane_ready and head_valid change only at a core edge. The deskew, and
    // through its pops every other lane, read them, and the lane reset clears neither. A core
    // reset clears all of them, and reaches them asynchronously.
    logic lane_reset_core_n;
    logic read_reset_n;

    obr_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_rx_n),
        .test_mode (test_mode),
        .reset_n   (lane_reset_core_n),
        .delayed_n ()
    );

    assign read_reset_n = lane_reset_core_n & core_reset_n;
    assign lane_ready = read_reset_n;

    // empty test against the synchronized write pointer
    code_t                write_code_core;
    index_t               read_index;
    logic                 read_phase;
    logic [EB_DEPTH-1:0]  read_select;
    logic [65:0]          head_word;

    obr_sync #(.WIDTH(CODE_WIDTH)) u_write_sync (
        .clk (core_clk),
        .d   (write_code),
        .q   (write_code_core)
    );

    assign head_valid = read_reset_n && write_code_core != read_code;

    // head register
    // We load the head register on every edge, from the entry that the read pointer will
    // show next, so that the deskew decides on flops and the crossing ends at this register.
    // An entry is written at the same lane edge as the write pointer that announces it, and
    // the pointer needs two core edges to show it, so the word settles here within the
    // 600 ps crossing bound before it is first used. The one-hot select keeps the binary
    // index from fanning out to every entry bit.
    logic [EB_DEPTH-1:0] next_select;

    assign next_select = pop ? {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]} : read_select;

    always_ff @(posedge core_clk) begin
        logic [65:0] word;

        word = '0;
        for (int i = 0; i < EB_DEPTH; i++) begin
            word = word | (entry[i] & {66{next_select[i]}});
        end
        head_word <= word;
    end

    assign head_data = head_word[63:0];
    assign head_lost = head_word[65];

    // fill seen by the core, head entry included
    logic [CODE_WIDTH:0] distance;
    logic [CODE_WIDTH:0] fill;
    logic                fill_high;

    assign distance = {1'b0, code_count(write_code_core)} - {1'b0, code_count(read_code)};
    assign fill = distance[CODE_WIDTH] ? distance + (CODE_WIDTH + 1)'(2 * EB_DEPTH) : distance;

    // We drop the marker flag one cycle after the core sees HOLD_LIMIT words from the head on,
    // so that the deskew lets go of a marker that another lane has lost before the rx side
    // fills. The limit sits above the fill that a 6-word skew reaches before the late marker
    // shows, and leaves room for the words that arrive while the read pointer crosses back.
    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            fill_high <= 1'b0;
        end else begin
            fill_high <= pop ? fill > (CODE_WIDTH + 1)'(HOLD_LIMIT) : fill >= (CODE_WIDTH + 1)'(HOLD_LIMIT);
        end
    end

    assign head_marker = head_word[64] & !fill_high;
    assign head_pattern = head_word[64];

    // markers dropped in another lane's reset
    // For a while after a report that the deskew cannot place, a marker whose tag lies between
    // the reported first and last tags is taken for a copy of one that the reporting lane
    // dropped. The window covers the words that the lane has stored up to FLUSH_CYCLES core
    // cycles after the report, so that copies still reach us 6 words behind the reporting
    // lane, and ends there, because a payload word with the pattern can stand behind the
    // report's tags. The deskew checks the tags at the head. Copies that the deskew places
    // are marked as the head register loads (copy_here, copy_after), so that the deskew drops
    // them in their first cycle there.
    logic [CODE_WIDTH:0] window_words;
    logic                stay_marker;
    logic                next_marker;

    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            window_words <= '0;
        end else if (flush_open || report_now) begin
            window_words <= fill - (CODE_WIDTH + 1)'(pop);
        end else if (pop && window_words != '0) begin
            window_words <= window_words - 1'b1;
        end
    end

    assign head_window = flush_open || window_words != '0;

    // The mark is taken from the entries, as the head register is, so that it settles with it.
    always_comb begin
        stay_marker = 1'b0;
        next_marker = 1'b0;
        for (int i = 0; i < EB_DEPTH; i++) begin
            stay_marker = stay_marker | (entry[i][64] & read_select[i]);
            next_marker = next_marker | (entry[i][64] & read_select[(i + EB_DEPTH - 1) % EB_DEPTH]);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            head_dead <= 1'b0;
        end else if (pop) begin
            head_dead <= next_marker && copy_after;
        end else begin
            head_dead <= stay_marker && copy_here;
        end
    end

    // at least two words wait behind the head
    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            head_backlog <= 1'b0;
        end else begin
            head_backlog <= pop ? fill > (CODE_WIDTH + 1)'(3) : fill >= (CODE_WIDTH + 1)'(3);
        end
    end

    // read pointer
    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            read_index <= '0;
            read_phase <= 1'b0;
            read_select <= EB_DEPTH'(1);
            read_code <= pointer_code(1'b0, '0);
        end else if (pop) begin
            read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
            read_index <= next_index(read_index);
            read_phase <= read_phase ^ (read_index == index_t'(EB_DEPTH - 1));
            read_code <= pointer_code(read_phase ^ (read_index == index_t'(EB_DEPTH - 1)), next_index(read_index));
        end
    end

    always_ff @(posedge core_clk) begin
        if (read_reset_n && pop) begin
            assert (head_valid);
        end
    end

    // first entry after reset
    // No word that the lane stores can carry the loss mark there, so with the mark it is the
    // report of the reset.
    logic first_read;

    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            first_read <= 1'b1;
        end else if (pop) begin
            first_read <= 1'b0;
        end
    end

    assign head_flush = head_word[65] & first_read;

    // A lane reset while its report was still unread takes the chained fields of the next one.
    logic unread_report;
    logic chained;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            unread_report <= 1'b0;
            chained <= 1'b0;
        end else if (read_reset_n) begin
            unread_report <= first_read && !pop;
        end else begin
            chained <= unread_report;
        end
    end

    // words between the last read before reset and the report
    // The read count is kept from the last cycle before the reset up to the report, and the
    // words written after it up to stop_write were lost with the buffer. Together with the
    // dropped words they give the report's place after the last word that the deskew read here.
    // While the report is unread the count stays at the one before that reset, for the chained
    // fields, and the read of the report itself counts, since a reset can follow in the next cycle.
    code_t               stop_read;

    always_ff @(posedge core_clk) begin
        if (read_reset_n && (!first_read || pop)) begin
            stop_read <= code_count(pop ? pointer_code(read_phase ^ (read_index == index_t'(EB_DEPTH - 1)), next_index(read_index))
                                        : read_code);
        end
    end

    // Both candidates are formed side by side and chosen last, so that the chained flag does not
    // start the path into the deskew's place arithmetic.
    logic [CODE_WIDTH:0] unread_plain, unread_chained;
    logic [CODE_WIDTH:0] lost_plain, lost_chained;
    logic [7:0]          gap_plain, gap_chained;

    assign unread_plain = {1'b0, head_word[25 +: CODE_WIDTH]} - {1'b0, stop_read};
    assign unread_chained = {1'b0, head_word[39 +: CODE_WIDTH]} - {1'b0, stop_read};
    assign lost_plain = unread_plain[CODE_WIDTH] ? unread_plain + (CODE_WIDTH + 1)'(2 * EB_DEPTH) : unread_plain;
    assign lost_chained = unread_chained[CODE_WIDTH] ? unread_chained + (CODE_WIDTH + 1)'(2 * EB_DEPTH) : unread_chained;
    assign gap_plain = 8'(lost_plain) + 8'(head_word[23:17]);
    assign gap_chained = 8'(lost_chained) + 8'(head_word[37:31]);
    assign head_gap = chained ? gap_chained : gap_plain;
    assign head_long = chained ? head_word[38] : head_word[24];
    assign head_broken = chained && head_word[45];
    assign head_clean = (chained ? head_word[37:31] : head_word[23:17]) == 7'd0 && !head_long;

endmodule
