// AXI4-Lite slave of the register file, in the cfg_clk domain. It takes one
// transaction at a time: it decides on the cycle's valid signals and address,
// raises the ready signals for one cycle, and answers from its own registers
// or from the core side. A core address is held off while the core is in
// reset or still finishing an earlier access, and it completes on the core's
// acknowledge, or with SLVERR when the core reset is seen first.
module obr_config (
    input  logic        cfg_clk,
    input  logic        cfg_reset_n,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // AXI4-Lite slave
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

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

    localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
    localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0]  RESPONSE_DECERR = 2'b11;
    localparam logic [31:0] ID_VALUE = 32'h4F42_5201;

    // core side
    logic        access_request;
    logic        access_table;
    logic        access_write;
    logic        access_swap;
    logic        access_clear;
    logic [5:0]  access_select;
    logic [27:0] access_data;
    logic        core_in_reset;
    logic        core_busy;
    logic        core_ack;
    logic        core_error;
    logic [31:0] core_rdata;

    obr_config_core u_core (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .access_request (access_request),
        .access_table   (access_table),
        .access_write   (access_write),
        .access_swap    (access_swap),
        .access_clear   (access_clear),
        .access_select  (access_select),
        .access_data    (access_data),
        .core_in_reset  (core_in_reset),
        .core_busy      (core_busy),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_error      (tbl_error),
        .tbl_rdata      (tbl_rdata),
        .swap_req       (swap_req),
        .swap_pending   (swap_pending),
        .sched_running  (sched_running),
        .active_table   (active_table),
        .free_pages     (free_pages),
        .core_events    (core_events)
    );

    // address decode
    // Both channels are decoded in parallel, so that the take decision and
    // the decoded fields are ready together at the end of a short path from
    // the AXI inputs. select carries the slot, or a counter as {1, index},
    // or the word of 0x010 to 0x01C as {0000, word[1:0]}.
    typedef struct packed {
        logic       named;
        logic       core;
        logic       id;
        logic       scratch;
        logic       state;
        logic       control;
        logic       sticky;
        logic       shadow;
        logic [5:0] select;
    } decode_t;

    function automatic decode_t decode(input logic [9:0] word);
        decode_t result;
        logic    registers;
        logic    counter;
        registers = (word[9:3] == 7'd0);
        counter = (word[9:5] == 5'b00010) && (word[4:0] < 5'd18);
        result.id = registers && (word[2:0] == 3'd0);
        result.scratch = registers && (word[2:0] == 3'd1);
        result.state = registers && (word[2:0] == 3'd2);
        result.control = registers && (word[2:0] == 3'd4);
        result.sticky = registers && (word[2:0] == 3'd6);
        result.shadow = (word[9:6] == 4'b0100);
        result.core = (registers && word[2]) || counter || result.shadow;
        result.named = result.core || result.id || result.scratch || result.state;
        if (result.shadow) begin
            result.select = word[5:0];
        end else if (counter) begin
            result.select = {1'b1, word[4:0]};
        end else begin
            result.select = {4'd0, word[1:0]};
        end
        return result;
    endfunction

    decode_t write_decode;
    decode_t read_decode;
    logic    strobe_refused;
    logic    write_to_core;

    assign write_decode = decode(s_axil_awaddr[11:2]);
    assign read_decode = decode(s_axil_araddr[11:2]);
    assign strobe_refused = (write_decode.control | write_decode.shadow) & (s_axil_wstrb != 4'b1111);
    assign write_to_core = write_decode.core & ~strobe_refused;

    // not used by the register file
    logic unused_bits;

    assign unused_bits = ^{test_mode, s_axil_awaddr[1:0], s_axil_araddr[1:0], write_decode.id, write_decode.state, read_decode.control, read_decode.sticky};

    // transaction select
    // A write that waits for the core does not hold up a read that can be
    // served, so CORE_STATE can be polled while the core is in reset.
    // The core acknowledge needs no check here. It rises only as core_busy
    // falls, and it falls one core cycle after the request, before the next
    // cfg edge.
    logic       transaction_open;
    logic       core_free;
    logic       take_write;
    logic       take_read;
    logic       take;
    logic       send_to_core;
    logic       taken_shadow;
    logic [5:0] taken_select;

    assign core_free = ~core_in_reset & ~core_busy;
    assign take_write = ~transaction_open & s_axil_awvalid & s_axil_wvalid & (core_free | ~write_decode.core);
    assign take_read = ~transaction_open & s_axil_arvalid & (core_free | ~read_decode.core) & ~take_write;
    assign take = take_write | take_read;
    assign send_to_core = take_write ? write_to_core : read_decode.core;
    assign taken_shadow = take_write ? write_decode.shadow : read_decode.shadow;
    assign taken_select = take_write ? write_decode.select : read_decode.select;

    // answers of the cfg side
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [1:0]  local_response;
    logic [31:0] local_rdata;
    logic [31:0] scratch;

    always_comb begin
        write_response = RESPONSE_OKAY;
        if (!write_decode.named) begin
            write_response = RESPONSE_DECERR;
        end else if (strobe_refused) begin
            write_response = RESPONSE_SLVERR;
        end
    end

    assign read_response = read_decode.named ? RESPONSE_OKAY : RESPONSE_DECERR;
    assign local_response = take_write ? write_response : read_response;

    always_comb begin
        local_rdata = '0;
        if (read_decode.id) begin
            local_rdata = ID_VALUE;
        end else if (read_decode.scratch) begin
            local_rdata = scratch;
        end else if (read_decode.state) begin
            local_rdata = {31'd0, core_in_reset};
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            scratch <= '0;
        end else if (take_write && write_decode.scratch) begin
            for (int i = 0; i < 4; i++) begin
                if (s_axil_wstrb[i]) begin
                    scratch[8*i +: 8] <= s_axil_wdata[8*i +: 8];
                end
            end
        end
    end

    // ready
    logic write_ready;
    logic read_ready;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= take_write;
            read_ready <= take_read;
        end
    end

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;
    assign s_axil_arready = read_ready;

    // transaction state
    logic       transaction_write;
    logic       local_pending;
    logic [1:0] local_pending_response;
    logic       response_taken;

    assign response_taken = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            transaction_open <= 1'b0;
        end else if (take) begin
            transaction_open <= 1'b1;
        end else if (response_taken) begin
            transaction_open <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            transaction_write <= 1'b0;
            local_pending <= 1'b0;
            local_pending_response <= RESPONSE_OKAY;
        end else begin
            if (take) begin
                transaction_write <= take_write;
                local_pending_response <= local_response;
            end
            local_pending <= take & ~send_to_core;
        end
    end

    // access to the core
    // The fields are loaded only for a core access, so that they stay
    // unchanged for a core access that outlives a cfg reset.
    logic core_done;

    assign core_done = access_request & (core_in_reset | core_ack);

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            access_request <= 1'b0;
        end else if (take && send_to_core) begin
            access_request <= 1'b1;
        end else if (core_done) begin
            access_request <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (take && send_to_core) begin
            access_table <= taken_shadow;
            access_write <= take_write;
            access_swap <= take_write & write_decode.control & s_axil_wdata[0];
            access_clear <= take_write & write_decode.sticky & s_axil_wstrb[0] & s_axil_wdata[0];
            access_select <= taken_select;
            access_data <= s_axil_wdata[27:0];
        end
    end

    // response
    logic       finish;
    logic [1:0] finish_response;
    logic       core_refused;

    assign core_refused = core_in_reset | core_error;
    assign finish = local_pending | core_done;

    always_comb begin
        finish_response = RESPONSE_OKAY;
        if (local_pending) begin
            finish_response = local_pending_response;
        end else if (core_refused) begin
            finish_response = RESPONSE_SLVERR;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESPONSE_OKAY;
        end else if (finish && transaction_write) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= finish_response;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= RESPONSE_OKAY;
        end else if (finish && !transaction_write) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= finish_response;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            s_axil_rdata <= '0;
        end else if (take_read && !send_to_core) begin
            s_axil_rdata <= local_rdata;
        end else if (core_done && !transaction_write) begin
            s_axil_rdata <= core_refused ? 32'd0 : core_rdata;
        end
    end

endmodule
