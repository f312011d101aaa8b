// Slot check: schedule lookup, epoch tracking and the burst CRC-32.
// Each header that passed its own check is looked up at its slot number in the active
// table, and the entry decides whether the burst goes on to the buffer. Epoch boundaries
// come from a header whose slot does not rise or from an end_of_epoch entry, and an armed
// swap flips the active table at a boundary. The deskew leaves a cycle after each header,
// so the accept decision is registered before the first payload word arrives.
module obr_slot_check (
    input  logic         core_clk,
    input  logic         core_reset_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic         test_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         scan_en,
    input  logic         dsk_valid,
    input  logic [255:0] dsk_data,
    input  logic         dsk_sop,
    input  logic         dsk_eop,
    input  logic         dsk_hdr_ok,
    input  logic         dsk_abort,
    input  logic         tbl_req,
    input  logic         tbl_write,
    input  logic [5:0]   tbl_addr,
    input  logic [27:0]  tbl_wdata,
    output logic         tbl_ack,
    output logic         tbl_error,
    output logic [27:0]  tbl_rdata,
    input  logic         swap_req,
    output logic         swap_pending,
    output logic         sched_running,
    output logic         active_table,
    output logic         sc_hdr_valid,
    output logic         sc_hdr_match,
    output logic [4:0]   sc_hdr_source,
    output logic [7:0]   sc_hdr_sequence,
    output logic         sc_hdr_first,
    output logic         sc_hdr_last,
    output logic [8:0]   sc_hdr_length,
    output logic [4:0]   sc_hdr_last_bytes,
    output logic         sc_word_valid,
    output logic [255:0] sc_word_data,
    output logic         sc_end_valid,
    output logic         sc_end_good,
    output logic         sc_epoch,
    output logic         ev_not_running,
    output logic         ev_slot_invalid,
    output logic         ev_schedule_mismatch,
    output logic         ev_crc_error,
    output logic         ev_epoch
);

    // burst words from the deskew
    logic       header_in;
    logic       payload_in;
    logic       end_in;
    logic [5:0] header_slot;

    assign header_in = dsk_valid & dsk_sop & dsk_hdr_ok;
    assign payload_in = dsk_valid & !dsk_sop & !dsk_eop;
    assign end_in = (dsk_valid & dsk_eop) | dsk_abort;
    assign header_slot = dsk_data[10:5];

    // epoch tracking
    logic       epoch_open;
    logic [5:0] last_slot;
    logic       header_boundary;
    logic       end_boundary;
    logic       boundary;
    logic       end_epoch_delay;

    assign header_boundary = header_in && sched_running && epoch_open && header_slot <= last_slot;
    assign boundary = header_boundary | end_boundary;

    // A swap armed while the schedule is stopped takes effect at once and starts it.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            active_table <= 1'b0;
            sched_running <= 1'b0;
            swap_pending <= 1'b0;
        end else if (swap_pending) begin
            if (boundary) begin
                active_table <= !active_table;
                swap_pending <= 1'b0;
            end
        end else if (swap_req) begin
            if (sched_running) begin
                swap_pending <= 1'b1;
            end else begin
                active_table <= !active_table;
                sched_running <= 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            epoch_open <= 1'b0;
            last_slot <= '0;
        end else if (swap_req && !sched_running) begin
            epoch_open <= 1'b0;
        end else if (header_in && sched_running) begin
            epoch_open <= 1'b1;
            last_slot <= header_slot;
        end else if (end_boundary) begin
            epoch_open <= 1'b0;
        end
    end

    // An end_of_epoch boundary acts one cycle after the burst ends, but its pulse waits
    // one more so that it follows the burst's end pulse.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            end_epoch_delay <= 1'b0;
            sc_epoch <= 1'b0;
        end else begin
            end_epoch_delay <= end_boundary;
            sc_epoch <= header_boundary | end_epoch_delay;
        end
    end

    assign ev_epoch = sc_epoch;

    // schedule tables
    logic        table_go;
    logic [1:0]  table_ce;
    logic [1:0]  table_we;
    logic [5:0]  table_addr [2];
    logic [27:0] table_rdata [2];
    logic [1:0]  lookup_read;

    // Register access reaches only the shadow and is refused while a swap is armed. Header
    // lookups read the shadow only while a swap is armed, so the two never meet on one macro.
    // Each macro has its own address, so that a shadow access never moves the active lookup.
    assign table_go = tbl_req & !swap_pending;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            lookup_read[k] = header_in && sched_running && (active_table == k[0] || swap_pending);
            table_we[k] = table_go && tbl_write && active_table != k[0];
            table_ce[k] = (table_go && active_table != k[0]) || lookup_read[k];
            table_addr[k] = (table_go && active_table != k[0]) ? tbl_addr : header_slot;
        end
    end

    obr_sram_64x28 u_table0 (
        .clk   (core_clk),
        .ce    (table_ce[0]),
        .we    (table_we[0]),
        .addr  (table_addr[0]),
        .wdata (tbl_wdata),
        .rdata (table_rdata[0])
    );

    obr_sram_64x28 u_table1 (
        .clk   (core_clk),
        .ce    (table_ce[1]),
        .we    (table_we[1]),
        .addr  (table_addr[1]),
        .wdata (tbl_wdata),
        .rdata (table_rdata[1])
    );

    // register file access, answered two cycles after the request
    logic access_valid;
    logic access_error;
    logic access_table;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            access_valid <= 1'b0;
            access_error <= 1'b0;
            tbl_ack <= 1'b0;
            tbl_error <= 1'b0;
        end else begin
            access_valid <= tbl_req;
            access_error <= tbl_req && swap_pending;
            tbl_ack <= access_valid;
            tbl_error <= access_error;
        end
    end

    always_ff @(posedge core_clk) begin
        if (tbl_req) begin
            access_table <= !active_table;
        end
        if (access_valid) begin
            tbl_rdata <= table_rdata[access_table];
        end
    end

    // header lookup
    logic        lookup_valid;
    logic        lookup_running;
    logic        lookup_table;
    logic [15:0] entry;
    logic        entry_match;
    logic        burst_accepted;
    logic        burst_end_of_epoch;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            lookup_valid <= 1'b0;
            lookup_running <= 1'b0;
            lookup_table <= 1'b0;
        end else begin
            lookup_valid <= header_in;
            lookup_running <= sched_running;
            lookup_table <= (header_boundary && swap_pending) ? !active_table : active_table;
        end
    end

    always_ff @(posedge core_clk) begin
        if (header_in) begin
            sc_hdr_source <= dsk_data[4:0];
            sc_hdr_length <= dsk_data[19:11];
            sc_hdr_sequence <= dsk_data[27:20];
            sc_hdr_first <= dsk_data[28];
            sc_hdr_last <= dsk_data[29];
            sc_hdr_last_bytes <= dsk_data[34:30];
        end
    end

    // one-cycle path from the macro output to the accept register
    assign entry = table_rdata[lookup_table][15:0];
    assign entry_match = entry[0] && entry[5:1] == sc_hdr_source && entry[14:6] == sc_hdr_length;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sc_hdr_valid <= 1'b0;
            sc_hdr_match <= 1'b0;
            ev_not_running <= 1'b0;
            ev_slot_invalid <= 1'b0;
            ev_schedule_mismatch <= 1'b0;
        end else begin
            sc_hdr_valid <= lookup_valid;
            sc_hdr_match <= lookup_valid && lookup_running && entry_match;
            ev_not_running <= lookup_valid && !lookup_running;
            ev_slot_invalid <= lookup_valid && lookup_running && !entry[0];
            ev_schedule_mismatch <= lookup_valid && lookup_running && entry[0] && !entry_match;
        end
    end

    // burst state, held from the lookup to the burst's end
    logic end_valid;
    logic end_crc_good;
    logic end_crc_bad;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            burst_accepted <= 1'b0;
            burst_end_of_epoch <= 1'b0;
        end else if (lookup_valid) begin
            burst_accepted <= lookup_running && entry_match;
            burst_end_of_epoch <= lookup_running && entry[15];
        end else if (end_valid) begin
            burst_accepted <= 1'b0;
            burst_end_of_epoch <= 1'b0;
        end
    end

    assign end_boundary = end_valid & burst_end_of_epoch;

    // burst CRC
    logic [31:0] crc_state;
    logic [31:0] crc_next;
    logic        crc_good;

    obr_crc32_256 u_crc (
        .state      (dsk_sop ? 32'hFFFF_FFFF : crc_state),
        .data       (dsk_data),
        .next_state (crc_next)
    );

    always_ff @(posedge core_clk) begin
        if (dsk_valid) begin
            crc_state <= crc_next;
        end
    end

    // The register holds the inverted CRC, so a good trailer is its complement.
    assign crc_good = (crc_state ^ dsk_data[31:0]) == 32'hFFFF_FFFF;

    // burst end
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            end_valid <= 1'b0;
            end_crc_good <= 1'b0;
            end_crc_bad <= 1'b0;
            sc_end_valid <= 1'b0;
            sc_end_good <= 1'b0;
            ev_crc_error <= 1'b0;
        end else begin
            end_valid <= end_in;
            end_crc_good <= dsk_valid && dsk_eop && crc_good;
            end_crc_bad <= dsk_valid && dsk_eop && !crc_good;
            sc_end_valid <= end_valid && burst_accepted;
            sc_end_good <= end_valid && burst_accepted && end_crc_good;
            ev_crc_error <= end_valid && burst_accepted && end_crc_bad;
        end
    end

    // payload words
    logic output_clk;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sc_word_valid <= 1'b0;
        end else begin
            sc_word_valid <= payload_in && burst_accepted;
        end
    end

    obr_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      ((payload_in && burst_accepted) || !core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        sc_word_data <= dsk_data;
    end

    // checks
    always_ff @(posedge core_clk) begin
        if (core_reset_n) begin
            assert (!(header_in && lookup_valid));
            assert (!(payload_in && lookup_valid));
            assert (!(tbl_req && access_valid));
            assert (!(lookup_read[0] && table_go && active_table));
            assert (!(lookup_read[1] && table_go && !active_table));
        end
    end

endmodule
