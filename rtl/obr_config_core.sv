// Core side of the register file. It serves the register and schedule
// accesses that the cfg side hands over on a level request, and answers each
// with a level acknowledge that stays up until the request falls, so neither
// side can miss the other. It also keeps the 18 event counters and the
// sticky core reset flag.
module obr_config_core (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // access handed over by the cfg side
    input  logic        access_request,
    input  logic        access_table,
    input  logic        access_write,
    input  logic        access_swap,
    input  logic        access_clear,
    input  logic [5:0]  access_select,
    input  logic [27:0] access_data,
    output logic        core_in_reset,
    output logic        core_busy,
    output logic        core_ack,
    output logic        core_error,
    output logic [31:0] core_rdata,

    // schedule access in the slot check
    output logic        tbl_req,
    output logic        tbl_write,
    output logic [5:0]  tbl_addr,
    output logic [27:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic        tbl_error,
    input  logic [27:0] tbl_rdata,
    output logic        swap_req,
    input  logic        swap_pending,
    input  logic        sched_running,
    input  logic        active_table,

    // status and events
    input  logic [7:0]  free_pages,
    input  logic [17:0] core_events
);

    localparam int COUNTERS = 18;

    // reset seen by the cfg side
    // One flop, so that the slave stops taking core accesses within a cfg cycle of the reset.
    // The cfg side reads it a core cycle after it changes at the earliest, which lets a flop
    // that the asynchronous assertion left metastable settle.
    always_ff @(posedge core_clk) begin
        core_in_reset <= ~core_reset_n;
    end

    // access handshake
    // A register access takes two cycles, the read in the first and the
    // counter increment in the second. A table access waits for tbl_ack.
    logic access_start;
    logic register_finish;
    logic access_finish;

    assign access_start = access_request & ~core_busy & ~core_ack;
    assign access_finish = register_finish | (core_busy & tbl_ack);

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            register_finish <= 1'b0;
        end else begin
            register_finish <= access_start & ~access_table;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_busy <= 1'b0;
        end else if (access_start) begin
            core_busy <= 1'b1;
        end else if (access_finish) begin
            core_busy <= 1'b0;
        end
    end

    // The acknowledge is raised even when the request has already fallen,
    // which happens after a cfg reset. It then falls one cycle later.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_ack <= 1'b0;
        end else if (access_finish) begin
            core_ack <= 1'b1;
        end else if (!access_request) begin
            core_ack <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_error <= 1'b0;
        end else if (access_start) begin
            core_error <= 1'b0;
        end else if (core_busy && tbl_ack) begin
            core_error <= tbl_error;
        end
    end

    // schedule table
    // The cfg side holds the slot, data and direction until the acknowledge
    // has fallen, so they are passed on without a core register.
    assign tbl_write = access_write;
    assign tbl_addr = access_select;
    assign tbl_wdata = access_data;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            tbl_req <= 1'b0;
        end else begin
            tbl_req <= access_start & access_table;
        end
    end

    // swap and sticky flag
    logic sticky_core_reset;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            swap_req <= 1'b0;
        end else begin
            swap_req <= access_start & access_swap;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sticky_core_reset <= 1'b1;
        end else if (access_start && access_clear) begin
            sticky_core_reset <= 1'b0;
        end
    end

    // event counters
    // Events are registered first so that the counter clock gates are
    // enabled from local flops. A read adds the registered event back in,
    // so it still returns the count of every event before the serving cycle.
    logic [COUNTERS-1:0] event_seen;
    logic [31:0]         count_value [COUNTERS];

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            event_seen <= '0;
        end else begin
            event_seen <= core_events;
        end
    end

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        counter_enable;
        logic        counter_clk;
        logic [31:0] count;
        logic [31:0] count_next;

        // open while in reset, so that the clear reaches the counter
        assign counter_enable = event_seen[i] | ~core_reset_n;

        obr_clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (counter_enable),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        assign count_next = count + 32'd1;
        assign count_value[i] = count;

        always_ff @(posedge counter_clk) begin
            if (!core_reset_n) begin
                count <= '0;
            end else begin
                count <= count_next;
            end
        end
    end

    // register read
    // select[5] picks a counter by select[4:0], else select[1:0] is the word
    // of 0x010 to 0x01C (CONTROL reads as zero)
    logic [31:0] counter_selected;
    logic        event_selected;
    logic [31:0] register_value;

    always_comb begin
        counter_selected = '0;
        event_selected = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (access_select[4:0] == 5'(i)) begin
                counter_selected = count_value[i];
                event_selected = event_seen[i];
            end
        end
    end

    always_comb begin
        register_value = '0;
        if (access_select[5]) begin
            register_value = counter_selected;
        end else begin
            case (access_select[1:0])
                2'd1: register_value = {29'd0, active_table, sched_running, swap_pending};
                2'd2: register_value = {31'd0, sticky_core_reset};
                2'd3: register_value = {24'd0, free_pages};
                default: register_value = '0;
            endcase
        end
    end

    // The registered event of the read counter is added in the second cycle,
    // to keep the increment out of the read mux path.
    logic read_increment;

    always_ff @(posedge core_clk) begin
        if (access_start) begin
            read_increment <= access_select[5] & event_selected;
        end
    end

    always_ff @(posedge core_clk) begin
        if (access_start && !access_table) begin
            core_rdata <= register_value;
        end else if (register_finish) begin
            core_rdata <= core_rdata + {31'd0, read_increment};
        end else if (tbl_ack) begin
            core_rdata <= {4'd0, tbl_rdata};
        end
    end

    // checks
    tbl_ack_outstanding: assert property (@(posedge core_clk) disable iff (!core_reset_n) !tbl_ack || core_busy);

endmodule
