// Reassembly buffer: frame state of the 32 sources, page lists, bank writes and the
// completed-frame queue.
// A header reads its source's state in the cycle of sc_hdr_valid (H0), and the next cycle
// (H1) admits or drops the burst from registers only. That is also the earliest cycle of
// payload word 0, so the decision steers word 0 straight into its bank write register.
// Every admitted word waits in the write register of the bank that its offset selects and
// is written in the next cycle, or one cycle later when the release read takes the bank.
// A burst commits or returns its pages one cycle after sc_end_valid, which is after its
// last write has landed, and a header in that cycle reads the committed state through a
// bypass.
module obr_reassembly (
    input  logic         core_clk,
    input  logic         core_reset_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic         test_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         scan_en,

    input  logic         sc_hdr_valid,
    input  logic         sc_hdr_match,
    input  logic [4:0]   sc_hdr_source,
    input  logic [7:0]   sc_hdr_sequence,
    input  logic         sc_hdr_first,
    input  logic         sc_hdr_last,
    input  logic [8:0]   sc_hdr_length,
    input  logic [4:0]   sc_hdr_last_bytes,
    input  logic         sc_word_valid,
    input  logic [255:0] sc_word_data,
    input  logic         sc_end_valid,
    input  logic         sc_end_good,
    input  logic         sc_epoch,

    input  logic         rd_req,
    input  logic [9:0]   rd_addr,
    output logic         rd_grant,
    output logic         rd_data_valid,
    output logic [255:0] rd_data,

    output logic         desc_valid,
    output logic [6:0]   desc_head_page,
    output logic [9:0]   desc_length,
    output logic [4:0]   desc_last_bytes,
    output logic [4:0]   desc_source,
    input  logic         desc_pop,
    input  logic         page_free_valid,
    input  logic [6:0]   page_free,
    input  logic [6:0]   next_page_query,
    output logic [6:0]   next_page,
    output logic [7:0]   free_pages,

    output logic         ev_burst_ok,
    output logic         ev_sequence_error,
    output logic         ev_no_pages,
    output logic         ev_frame_done,
    output logic         ev_frame_aged
);

    localparam int SOURCES = 32;
    localparam int PAGES = 128;
    localparam int QUEUE = 128;
    localparam int BANKS = 4;

    // pages held by a frame of this many words, one at least for its head page
    function automatic logic [7:0] pages_of(input logic [9:0] count);
        if (count == 10'd0) begin
            return 8'd1;
        end
        return {1'b0, count[9:3]} + {7'd0, count[2:0] != 3'd0};
    endfunction

    // lowest set flag as {found, index}, written as a prefix OR and an OR tree to keep it shallow
    function automatic logic [5:0] lowest_set(input logic [SOURCES-1:0] flags);
        logic [SOURCES-1:0] below;
        logic [SOURCES-1:0] first;
        logic [4:0]         index;
        below = flags << 1;
        for (int step = 1; step < SOURCES; step *= 2) begin
            below = below | (below << step);
        end
        first = flags & ~below;
        index = 5'd0;
        for (int s = 0; s < SOURCES; s++) begin
            index = index | ({5{first[s]}} & 5'(s));
        end
        return {|flags, index};
    endfunction

    // first aged source after the given one, wrapping round to source 0
    function automatic logic [5:0] next_aged(input logic [SOURCES-1:0] aged, input logic [4:0] after);
        logic [SOURCES-1:0] above;
        logic [5:0]         upper;
        for (int s = 0; s < SOURCES; s++) begin
            above[s] = 5'(s) > after;
        end
        upper = lowest_set(aged & above);
        return upper[5] ? upper : lowest_set(aged);
    endfunction

    // per-source frame table
    logic [SOURCES-1:0] frame_open;
    logic [SOURCES-1:0] frame_committed;
    logic [SOURCES-1:0] frame_aged;
    logic [SOURCES-1:0] frame_aged_next;
    logic [6:0]         frame_head [SOURCES];
    logic [6:0]         frame_tail [SOURCES];
    logic [9:0]         frame_count [SOURCES];
    logic [7:0]         frame_sequence [SOURCES];

    // H1 registers
    logic       h1_valid;
    logic       h1_match;
    logic [4:0] h1_source;
    logic       h1_first;
    logic [8:0] h1_length;
    logic       h1_open;
    logic [6:0] h1_head;
    logic [6:0] h1_tail;
    logic [9:0] h1_count;
    logic [7:0] h1_old_sequence;
    logic [7:0] h1_sequence_before;
    logic [9:0] h1_count_limit;
    logic       h1_empty;
    logic [2:0] h1_room;
    logic       h1_within_page;
    logic [8:0] h1_length_after_page;
    logic       h1_committed;
    logic       h1_aged;

    // burst in flight
    logic       burst_admitted;
    logic [4:0] burst_source;
    logic       burst_last;
    logic [7:0] burst_sequence;
    logic [4:0] burst_last_bytes;
    logic [6:0] burst_head;
    logic [6:0] burst_tail;
    logic [9:0] burst_count;

    // end stage and boundary
    logic end_valid;
    logic end_good;
    logic boundary_now;

    // free list
    logic [6:0] free_head;
    logic [6:0] free_tail;
    logic [7:0] free_count;
    logic [6:0] link [PAGES];

    // completed-frame queue, pointers with a wrap bit
    logic [7:0] queue_head;
    logic [7:0] queue_tail;
    logic [7:0] queue_mark;
    logic [6:0] queue_page [QUEUE];
    logic [9:0] queue_length [QUEUE];
    logic [4:0] queue_last_bytes [QUEUE];
    logic [4:0] queue_source [QUEUE];

    // ageing sweep
    logic [4:0] sweep_source;
    logic [4:0] sweep_source_next;
    logic       sweep_aged;
    logic [6:0] sweep_tail;
    logic       sweep_target_valid;
    logic [4:0] sweep_target;

    // end stage decode
    logic end_active;
    logic end_zero;
    logic end_commit;
    logic end_drop;
    logic end_open;
    logic queue_push;

    assign end_active = end_valid && burst_admitted;
    assign end_zero = burst_last && burst_count == 10'd0;
    assign end_commit = end_active && end_good && !end_zero;
    assign end_drop = end_active && (!end_good || end_zero);
    assign end_open = end_good && !burst_last;
    assign queue_push = end_commit && burst_last;

    // H0: source state with the end-stage bypass
    logic       bypass;
    logic       source_busy;
    logic       snapshot_open;
    logic [6:0] snapshot_head;
    logic [6:0] snapshot_tail;
    logic [9:0] snapshot_count;
    logic [7:0] snapshot_sequence;
    logic       snapshot_committed;
    logic       snapshot_aged;

    assign bypass = end_active && burst_source == sc_hdr_source;
    assign source_busy = burst_admitted && burst_source == sc_hdr_source;

    always_comb begin
        snapshot_open = frame_open[sc_hdr_source];
        snapshot_head = frame_head[sc_hdr_source];
        snapshot_tail = frame_tail[sc_hdr_source];
        snapshot_count = frame_count[sc_hdr_source];
        snapshot_sequence = frame_sequence[sc_hdr_source];
        snapshot_committed = frame_committed[sc_hdr_source];
        if (bypass) begin
            snapshot_open = end_open;
            snapshot_head = burst_head;
            snapshot_tail = burst_tail;
            snapshot_count = burst_count;
            snapshot_sequence = burst_sequence;
            snapshot_committed = frame_committed[sc_hdr_source] || end_good;
        end

        // A boundary registered in this cycle comes before the header.
        snapshot_aged = frame_aged[sc_hdr_source];
        if (boundary_now) begin
            snapshot_aged = frame_open[sc_hdr_source] && !frame_committed[sc_hdr_source] && !source_busy;
            snapshot_committed = 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            h1_valid <= 1'b0;
        end else begin
            h1_valid <= sc_hdr_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (sc_hdr_valid) begin
            h1_match <= sc_hdr_match;
            h1_source <= sc_hdr_source;
            h1_first <= sc_hdr_first;
            h1_length <= sc_hdr_length;
            h1_open <= snapshot_open;
            h1_head <= snapshot_head;
            h1_tail <= snapshot_tail;
            h1_count <= snapshot_count;
            h1_old_sequence <= snapshot_sequence;
            h1_sequence_before <= sc_hdr_sequence - 8'd1;
            h1_count_limit <= 10'd512 - {1'b0, sc_hdr_length};
            h1_empty <= snapshot_count == 10'd0;
            h1_room <= 3'd0 - snapshot_count[2:0];
            h1_within_page <= sc_hdr_length <= 9'd8;
            h1_length_after_page <= sc_hdr_length - 9'd8;
            h1_committed <= snapshot_committed;
            h1_aged <= snapshot_aged;
        end
    end

    // H1: admission
    logic       aged_now;
    logic       open_now;
    logic       sequence_ok;
    logic       too_long;
    logic       fits;
    logic       first_fits;
    logic       admit;
    logic       drop_old;
    logic       h1_sequence_error;
    logic       h1_no_pages;
    logic       h1_drop;
    logic       head_pop;

    // A boundary in the cycle after the header still comes first, because sc_epoch
    // was asserted with sc_hdr_valid.
    assign aged_now = h1_aged || (boundary_now && h1_open && !h1_committed);
    assign open_now = h1_open && !aged_now;
    // The header's own fields are prepared in H0, so that H1 only compares registers
    // with the free count. A frame has room for 8 - count mod 8 more words in its last
    // page, and an empty frame holds its whole head page.
    assign sequence_ok = h1_old_sequence == h1_sequence_before;
    assign too_long = h1_count > h1_count_limit;
    assign fits = h1_empty ? (h1_within_page || {free_count, 3'b000} >= {2'b00, h1_length_after_page})
                           : {free_count, h1_room} >= {2'b00, h1_length};
    assign first_fits = free_count != 8'd0 && {free_count, 3'b000} >= {2'b00, h1_length};

    always_comb begin
        admit = 1'b0;
        drop_old = 1'b0;
        h1_sequence_error = 1'b0;
        h1_no_pages = 1'b0;
        if (h1_valid) begin
            if (!h1_match) begin
                drop_old = open_now;
            end else if (h1_first) begin
                drop_old = open_now;
                h1_sequence_error = open_now;
                admit = first_fits;
                h1_no_pages = !first_fits;
            end else if (!open_now || !sequence_ok || too_long) begin
                drop_old = open_now;
                h1_sequence_error = 1'b1;
            end else begin
                admit = fits;
                drop_old = !fits;
                h1_no_pages = !fits;
            end
        end
    end

    assign h1_drop = h1_valid && h1_open && (aged_now || drop_old);
    assign head_pop = admit && h1_first;

    // payload word steering
    logic       word_accept;
    logic       word_fresh;
    logic [2:0] word_offset;
    logic       word_pop;
    logic [6:0] word_page;
    logic [1:0] word_bank;
    logic [7:0] word_row;

    assign word_accept = sc_word_valid && (h1_valid ? admit : burst_admitted);
    assign word_fresh = h1_valid && h1_first;
    assign word_offset = burst_count[2:0];
    assign word_pop = word_accept && !word_fresh && word_offset == 3'd0 && burst_count != 10'd0;
    assign word_page = (word_fresh || word_pop) ? free_head : burst_tail;
    assign word_bank = word_offset[1:0];
    assign word_row = {word_page, word_offset[2]};

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            burst_admitted <= 1'b0;
        end else if ((sc_hdr_valid && sc_hdr_match) || end_valid) begin
            burst_admitted <= 1'b0;
        end else if (h1_valid) begin
            burst_admitted <= admit;
        end
    end

    always_ff @(posedge core_clk) begin
        if (sc_hdr_valid && sc_hdr_match) begin
            burst_source <= sc_hdr_source;
            burst_last <= sc_hdr_last;
            burst_sequence <= sc_hdr_sequence;
            burst_last_bytes <= sc_hdr_last_bytes;
            burst_head <= snapshot_head;
            burst_tail <= snapshot_tail;
            burst_count <= (sc_hdr_first || !snapshot_open) ? 10'd0 : snapshot_count;
        end else begin
            if (head_pop) begin
                burst_head <= free_head;
                burst_tail <= free_head;
            end
            if (word_accept) begin
                burst_tail <= word_page;
                burst_count <= burst_count + 10'd1;
            end
        end
    end

    // bank write registers and arbitration
    logic [BANKS-1:0] write_load;
    logic [BANKS-1:0] write_valid;
    logic [BANKS-1:0] write_waited;
    logic [BANKS-1:0] write_go;
    logic [7:0]       write_row [BANKS];
    logic [255:0]     write_data [BANKS];
    logic [1:0]       read_bank;
    logic [7:0]       read_row;
    logic [1:0]       read_bank_held;
    logic [BANKS-1:0] bank_ce;
    logic [BANKS-1:0] bank_we;
    logic [7:0]       bank_addr [BANKS];
    logic [255:0]     bank_rdata [BANKS];

    assign read_bank = rd_addr[1:0];
    assign read_row = {rd_addr[9:3], rd_addr[2]};

    // The read wins a bank unless the bank holds a write that has already waited.
    assign rd_grant = rd_req && !(write_valid[read_bank] && write_waited[read_bank]);

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            write_load[b] = word_accept && word_bank == 2'(b);
            write_go[b] = write_valid[b] && (write_waited[b] || !(rd_req && read_bank == 2'(b)));
            bank_we[b] = write_go[b];
            bank_ce[b] = write_go[b] || (rd_grant && read_bank == 2'(b));
            bank_addr[b] = write_go[b] ? write_row[b] : read_row;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            write_valid <= '0;
            write_waited <= '0;
        end else begin
            write_valid <= write_load | (write_valid & ~write_go);
            write_waited <= write_valid & ~write_go;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_write
        logic         write_clk;
        logic [7:0]   row;
        logic [255:0] data;

        obr_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (write_load[b] || !core_reset_n),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            row <= word_row;
            data <= sc_word_data;
        end

        assign write_row[b] = row;
        assign write_data[b] = data;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            rd_data_valid <= 1'b0;
        end else begin
            rd_data_valid <= rd_grant;
        end
    end

    always_ff @(posedge core_clk) begin
        if (rd_grant) begin
            read_bank_held <= read_bank;
        end
    end

    assign rd_data = bank_rdata[read_bank_held];

    // bank macros, low half on bits 127:0
    obr_sram_256x128 u_bank0_lo (
        .clk   (core_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (write_data[0][127:0]),
        .rdata (bank_rdata[0][127:0])
    );

    obr_sram_256x128 u_bank0_hi (
        .clk   (core_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (write_data[0][255:128]),
        .rdata (bank_rdata[0][255:128])
    );

    obr_sram_256x128 u_bank1_lo (
        .clk   (core_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (write_data[1][127:0]),
        .rdata (bank_rdata[1][127:0])
    );

    obr_sram_256x128 u_bank1_hi (
        .clk   (core_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (write_data[1][255:128]),
        .rdata (bank_rdata[1][255:128])
    );

    obr_sram_256x128 u_bank2_lo (
        .clk   (core_clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (write_data[2][127:0]),
        .rdata (bank_rdata[2][127:0])
    );

    obr_sram_256x128 u_bank2_hi (
        .clk   (core_clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (write_data[2][255:128]),
        .rdata (bank_rdata[2][255:128])
    );

    obr_sram_256x128 u_bank3_lo (
        .clk   (core_clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (write_data[3][127:0]),
        .rdata (bank_rdata[3][127:0])
    );

    obr_sram_256x128 u_bank3_hi (
        .clk   (core_clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (write_data[3][255:128]),
        .rdata (bank_rdata[3][255:128])
    );

    // end stage and boundary registers
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            end_valid <= 1'b0;
            end_good <= 1'b0;
            boundary_now <= 1'b0;
        end else begin
            end_valid <= sc_end_valid;
            end_good <= sc_end_valid && sc_end_good;
            boundary_now <= sc_epoch;
        end
    end

    // chain return: H1 drop, then end-stage drop, then the ageing sweep
    logic       sweep_blocked;
    logic       sweep_taken;
    logic       sweep_drop;
    logic       sweep_move;
    logic       chain_valid;
    logic [6:0] chain_head;
    logic [6:0] chain_tail;
    logic [7:0] chain_pages;

    // H1 and the end stage may take the chain port. A header of the swept source drops
    // the aged frame itself in H1, so the sweep leaves that frame alone and moves on.
    assign sweep_blocked = h1_valid || end_drop;
    assign sweep_taken = sc_hdr_valid && sc_hdr_source == sweep_source;
    assign sweep_drop = sweep_aged && !sweep_blocked && !sweep_taken;
    assign sweep_move = !sweep_aged || sweep_taken || !sweep_blocked;
    assign chain_valid = h1_drop || end_drop || sweep_drop;

    always_comb begin
        if (h1_drop) begin
            chain_head = h1_head;
            chain_tail = h1_tail;
            chain_pages = pages_of(h1_count);
        end else if (end_drop) begin
            chain_head = burst_head;
            chain_tail = burst_tail;
            chain_pages = pages_of(burst_count);
        end else begin
            chain_head = frame_head[sweep_source];
            chain_tail = sweep_tail;
            chain_pages = pages_of(frame_count[sweep_source]);
        end
    end

    // A boundary does not restart the sweep, which steps to the next aged source in turn,
    // so every aged frame is reached within about one round however short the epochs. The
    // pick is made a cycle ahead from the registered flags to keep it off the 32:1 muxes,
    // and a pick that H1 has dropped meanwhile costs one cycle.
    logic [SOURCES-1:0] sweep_pending;
    logic [5:0]         after_source;
    logic [5:0]         after_target;

    assign sweep_pending = frame_aged & ~(SOURCES'(1) << sweep_source);
    assign after_source = next_aged(sweep_pending, sweep_source);
    assign after_target = next_aged(sweep_pending, sweep_target);
    assign sweep_source_next = (sweep_move && sweep_target_valid) ? sweep_target : sweep_source;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sweep_source <= 5'd0;
            sweep_target_valid <= 1'b0;
            sweep_target <= 5'd0;
        end else begin
            sweep_source <= sweep_source_next;
            if (sweep_move && sweep_target_valid) begin
                {sweep_target_valid, sweep_target} <= after_target;
            end else begin
                {sweep_target_valid, sweep_target} <= after_source;
            end
        end
    end

    // The aged flag and tail of the swept source are held in registers, loaded from the
    // next-state values, to keep the 32:1 source muxes off the link table's gate enables.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sweep_aged <= 1'b0;
        end else begin
            sweep_aged <= frame_aged_next[sweep_source_next];
        end
    end

    // The frame table's gates are open in reset, so the tail follows burst_tail there too.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || (end_commit && !burst_last && burst_source == sweep_source_next)) begin
            sweep_tail <= burst_tail;
        end else begin
            sweep_tail <= frame_tail[sweep_source_next];
        end
    end

    // free list: one pop, one chain and one page from the release in a cycle
    logic       page_pop;
    logic       empty_after_pop;
    logic [6:0] head_after_pop;
    logic       tail_write;
    logic [6:0] tail_write_data;
    logic       chain_tail_write;

    assign page_pop = head_pop || word_pop;
    assign empty_after_pop = free_count == 8'd0 || (free_count == 8'd1 && page_pop);
    assign head_after_pop = page_pop ? link[free_head] : free_head;
    assign tail_write = (chain_valid || page_free_valid) && !empty_after_pop;
    assign tail_write_data = chain_valid ? chain_head : page_free;
    assign chain_tail_write = chain_valid && page_free_valid;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            free_head <= 7'd0;
            free_tail <= 7'd127;
            free_count <= 8'd128;
        end else begin
            if (!empty_after_pop) begin
                free_head <= head_after_pop;
            end else if (chain_valid) begin
                free_head <= chain_head;
            end else if (page_free_valid) begin
                free_head <= page_free;
            end

            if (page_free_valid) begin
                free_tail <= page_free;
            end else if (chain_valid) begin
                free_tail <= chain_tail;
            end

            free_count <= free_count - {7'd0, page_pop} + (chain_valid ? chain_pages : 8'd0)
                + {7'd0, page_free_valid};
        end
    end

    assign free_pages = free_count;
    assign next_page = link[next_page_query];

    for (genvar p = 0; p < PAGES; p++) begin : g_link
        logic       link_clk;
        logic       from_tail;
        logic       from_chain;
        logic       from_word;
        logic [6:0] value;

        assign from_tail = tail_write && free_tail == 7'(p);
        assign from_chain = chain_tail_write && chain_tail == 7'(p);
        assign from_word = word_pop && burst_tail == 7'(p);

        obr_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (from_tail || from_chain || from_word || !core_reset_n),
            .test_enable (scan_en),
            .gated_clk   (link_clk)
        );

        // After reset every page is free, linked in page order.
        always_ff @(posedge link_clk) begin
            if (!core_reset_n) begin
                value <= 7'(p + 1);
            end else if (from_word) begin
                value <= free_head;
            end else if (from_chain) begin
                value <= page_free;
            end else begin
                value <= tail_write_data;
            end
        end

        assign link[p] = value;
    end

    // per-source table
    for (genvar s = 0; s < SOURCES; s++) begin : g_frame
        logic       frame_clk;
        logic       frame_write;
        logic       end_here;
        logic [6:0] head;
        logic [6:0] tail;
        logic [9:0] count;
        logic [7:0] fragment;

        assign end_here = end_active && burst_source == 5'(s);
        assign frame_write = end_commit && !burst_last && burst_source == 5'(s);

        obr_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (frame_write || !core_reset_n),
            .test_enable (scan_en),
            .gated_clk   (frame_clk)
        );

        always_ff @(posedge frame_clk) begin
            head <= burst_head;
            tail <= burst_tail;
            count <= burst_count;
            fragment <= burst_sequence;
        end

        assign frame_head[s] = head;
        assign frame_tail[s] = tail;
        assign frame_count[s] = count;
        assign frame_sequence[s] = fragment;

        always_ff @(posedge core_clk) begin
            if (!core_reset_n) begin
                frame_open[s] <= 1'b0;
            end else if (end_here) begin
                frame_open[s] <= end_open;
            end else if ((h1_drop && h1_source == 5'(s)) || (sweep_drop && sweep_source == 5'(s))) begin
                frame_open[s] <= 1'b0;
            end
        end

        // The end stage counts before a boundary in the same cycle.
        always_ff @(posedge core_clk) begin
            if (!core_reset_n) begin
                frame_committed[s] <= 1'b0;
            end else if (boundary_now) begin
                frame_committed[s] <= 1'b0;
            end else if (end_here && end_good) begin
                frame_committed[s] <= 1'b1;
            end
        end

        // The burst in flight and the header in H1 keep their frames at a boundary. A frame
        // that the sweep drops in the boundary cycle must not age again.
        always_comb begin
            frame_aged_next[s] = frame_aged[s];
            if (boundary_now) begin
                frame_aged_next[s] = frame_open[s] && !frame_committed[s]
                    && !(burst_admitted && burst_source == 5'(s))
                    && !(h1_valid && h1_source == 5'(s))
                    && !(sweep_drop && sweep_source == 5'(s));
            end else if ((h1_valid && h1_source == 5'(s)) || (sweep_drop && sweep_source == 5'(s))) begin
                frame_aged_next[s] = 1'b0;
            end
        end

        always_ff @(posedge core_clk) begin
            if (!core_reset_n) begin
                frame_aged[s] <= 1'b0;
            end else begin
                frame_aged[s] <= frame_aged_next[s];
            end
        end
    end

    // completed-frame queue
    logic [7:0] queue_tail_next;

    assign queue_tail_next = queue_tail + {7'd0, queue_push};

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            queue_head <= 8'd0;
            queue_tail <= 8'd0;
            queue_mark <= 8'd0;
        end else begin
            queue_head <= queue_head + {7'd0, desc_pop};
            queue_tail <= queue_tail_next;
            if (boundary_now) begin
                queue_mark <= queue_tail_next;
            end
        end
    end

    for (genvar q = 0; q < QUEUE; q++) begin : g_queue
        logic       queue_clk;
        logic [6:0] page;
        logic [9:0] length;
        logic [4:0] last_bytes;
        logic [4:0] source;

        obr_clock_gate u_gate (
            .clk         (core_clk),
            .enable      ((queue_push && queue_tail[6:0] == 7'(q)) || !core_reset_n),
            .test_enable (scan_en),
            .gated_clk   (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            page <= burst_head;
            length <= burst_count;
            last_bytes <= burst_last_bytes;
            source <= burst_source;
        end

        assign queue_page[q] = page;
        assign queue_length[q] = length;
        assign queue_last_bytes[q] = last_bytes;
        assign queue_source[q] = source;
    end

    assign desc_valid = queue_head != queue_mark;
    assign desc_head_page = queue_page[queue_head[6:0]];
    assign desc_length = queue_length[queue_head[6:0]];
    assign desc_last_bytes = queue_last_bytes[queue_head[6:0]];
    assign desc_source = queue_source[queue_head[6:0]];

    // events
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ev_burst_ok <= 1'b0;
            ev_sequence_error <= 1'b0;
            ev_no_pages <= 1'b0;
            ev_frame_done <= 1'b0;
            ev_frame_aged <= 1'b0;
        end else begin
            ev_burst_ok <= end_active && end_good;
            ev_sequence_error <= h1_sequence_error || (end_active && end_good && end_zero);
            ev_no_pages <= h1_no_pages;
            ev_frame_done <= queue_push;
            ev_frame_aged <= (h1_valid && h1_open && aged_now) || sweep_drop;
        end
    end

    // checks
    always_ff @(posedge core_clk) begin
        if (core_reset_n) begin
            for (int b = 0; b < BANKS; b++) begin
                // a write that has waited retires now, within two cycles of its load
                assert (!(write_valid[b] && write_waited[b] && !write_go[b]));
                assert (!(write_load[b] && write_valid[b] && !write_go[b]));
            end
            assert (!(sc_hdr_valid && h1_valid));
            assert (!(page_pop && free_count == 8'd0));
            assert (!(h1_drop && end_drop));
            assert (!(word_accept && burst_count == 10'd512));
            assert (!(queue_push && queue_tail - queue_head == 8'd128));
            assert (!(desc_pop && !desc_valid));
            assert (!(h1_sequence_error && end_active && end_zero));
            assert ((frame_aged & ~frame_open) == '0);
            assert (sweep_aged === frame_aged[sweep_source]);
            assert (sweep_tail === frame_tail[sweep_source]);
        end
    end

endmodule
