// Self-checking top-level testbench of haddock_obr
module obr_tb;
    import obr_tb_pkg::*;

    localparam real LANE_PS = 1280.0;

    // The design's EB_DEPTH, which the bench cannot read from it. The sign-off bench must
    // build the design with its own parameters, so only scripts/run_bench.sh sets another
    // depth, through OBR_TB_EB_DEPTH (BENCH_EB_DEPTH).
`ifdef OBR_TB_EB_DEPTH
    localparam int EB_DEPTH = `OBR_TB_EB_DEPTH;
`else
    localparam int EB_DEPTH = 14;
`endif

    // clocks
    real period_ns;
    real core_period_ps = 941.17;
    logic core_clk = 0;
    logic cfg_clk = 0;
    logic rxclk0;
    logic rxclk1;
    logic rxclk2;
    logic rxclk3;

    // resets
    logic rst_core_n;
    logic rst_cfg_n;
    logic [3:0] rst_rx_n;

    // The resets fall just after time zero, so that every asynchronous reset sees an
    // edge before the first clock, whatever state the design starts from.
    initial begin
        rst_core_n = 1;
        rst_cfg_n = 1;
        rst_rx_n = 4'b1111;
        #1ps;
        rst_core_n = 0;
        rst_cfg_n = 0;
        rst_rx_n = 4'b0000;
    end

    // lanes
    logic [63:0] rx0_data;
    logic [63:0] rx1_data;
    logic [63:0] rx2_data;
    logic [63:0] rx3_data;
    logic rx0_valid;
    logic rx1_valid;
    logic rx2_valid;
    logic rx3_valid;

    // stream
    logic [255:0] m_axis_tdata;
    logic [31:0] m_axis_tkeep;
    logic m_axis_tlast;
    logic [4:0] m_axis_tid;
    logic m_axis_tvalid;
    logic m_axis_tready = 0;

    // register port
    logic [11:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 0;
    logic s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 0;
    logic s_axil_wready;
    logic [1:0] s_axil_bresp;
    logic s_axil_bvalid;
    logic s_axil_bready = 0;
    logic [11:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 0;
    logic s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic s_axil_rvalid;
    logic s_axil_rready = 0;

    // test ports
    logic [15:0] scan_out;

`ifdef OBR_TB_EB_DEPTH
    haddock_obr #(.EB_DEPTH(EB_DEPTH)) dut (
`else
    haddock_obr dut (
`endif
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .rxclk0         (rxclk0),
        .rxclk1         (rxclk1),
        .rxclk2         (rxclk2),
        .rxclk3         (rxclk3),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_rx0_n      (rst_rx_n[0]),
        .rst_rx1_n      (rst_rx_n[1]),
        .rst_rx2_n      (rst_rx_n[2]),
        .rst_rx3_n      (rst_rx_n[3]),
        .rx0_data       (rx0_data),
        .rx0_valid      (rx0_valid),
        .rx1_data       (rx1_data),
        .rx1_valid      (rx1_valid),
        .rx2_data       (rx2_data),
        .rx2_valid      (rx2_valid),
        .rx3_data       (rx3_data),
        .rx3_valid      (rx3_valid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    obr_tb_model model = new();
    string test_name;
    bit trace = 0;

    // core and cfg clocks, cfg rising on every second core rising edge
    initial begin
        real now_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.94117;
        end
        core_period_ps = period_ns * 1000.0;
        for (longint k = 0; ; k++) begin
            now_ps = $realtime / 1ps;
            #((1000.0 + k * core_period_ps / 2.0 - now_ps) * 1ps);
            core_clk = (k % 2 == 0);
            if (k % 4 == 0) begin
                cfg_clk = 1;
            end else if (k % 4 == 2) begin
                cfg_clk = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // lanes
    // ------------------------------------------------------------------

    // Edge j of lane n rises at lane_phase_ps[n] + j * lane_period_ps[n]. A word placed
    // on edge j is driven just after it and taken by the design on edge j + 1.
    typedef struct {
        longint lane_edge;
        bit [63:0] word;
    } lane_entry_t;

    real lane_period_ps[4] = '{1280.0, 1280.0, 1280.0, 1280.0};
    real lane_phase_ps[4] = '{1100.0, 1100.0, 1100.0, 1100.0};
    bit lanes_started = 0;
    real lanes_origin_ps = 0.0;
    longint lane_edge_index[4] = '{-1, -1, -1, -1};
    lane_entry_t lane_entries[4][$];
    logic [3:0] lane_clock = 4'b0000;
    logic [63:0] lane_data[4];
    logic [3:0] lane_valid = 4'b0000;

    assign rxclk0 = lane_clock[0];
    assign rxclk1 = lane_clock[1];
    assign rxclk2 = lane_clock[2];
    assign rxclk3 = lane_clock[3];
    assign rx0_data = lane_data[0];
    assign rx1_data = lane_data[1];
    assign rx2_data = lane_data[2];
    assign rx3_data = lane_data[3];
    assign rx0_valid = lane_valid[0];
    assign rx1_valid = lane_valid[1];
    assign rx2_valid = lane_valid[2];
    assign rx3_valid = lane_valid[3];

    function automatic real lane_time(int lane, longint lane_edge);
        return lane_phase_ps[lane] + lane_edge * lane_period_ps[lane];
    endfunction

    function automatic longint lane_first(int lane, real time_ps);
        longint j;
        if (time_ps <= lane_phase_ps[lane]) begin
            return 0;
        end
        j = longint'((time_ps - lane_phase_ps[lane]) / lane_period_ps[lane]);
        while (lane_time(lane, j) < time_ps) begin
            j++;
        end
        while (j > 0 && lane_time(lane, j - 1) >= time_ps) begin
            j--;
        end
        return j;
    endfunction

    function automatic longint lane_last(int lane, real time_ps);
        longint j = lane_first(lane, time_ps);
        if (lane_time(lane, j) > time_ps) begin
            j--;
        end
        return j;
    endfunction

    function automatic void lane_put(int lane, longint lane_edge, bit [63:0] word);
        lane_entry_t entry;
        if (lane_edge <= lane_edge_index[lane]) begin
            fail($sformatf("bench: lane word placed on past edge %0d of lane %0d", lane_edge, lane));
        end
        entry.lane_edge = lane_edge;
        entry.word = word;
        lane_entries[lane].push_back(entry);
    endfunction

    function automatic longint lane_edge_now(int lane);
        return lane_edge_index[lane];
    endfunction

    task automatic lanes_start(real period0, real period1, real period2, real period3);
        lane_period_ps = '{period0, period1, period2, period3};
        for (int lane = 0; lane < 4; lane++) begin
            lane_phase_ps[lane] = lanes_origin_ps + 1100.0 + ($urandom % 1280);
        end
        lanes_started = 1;
    endtask

    for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
        initial begin
            real now_ps;
            lane_data[lane] = '0;
            forever begin
                wait (lanes_started);
                for (longint j = 0; lanes_started; j++) begin
                    now_ps = $realtime / 1ps;
                    #((lane_time(lane, j) - now_ps) * 1ps);
                    lane_clock[lane] = 1;
                    lane_edge_index[lane] = j;
                    #100ps;
                    while (lane_entries[lane].size() > 0 && lane_entries[lane][0].lane_edge < j) begin
                        fail($sformatf("bench: lane %0d word for edge %0d missed", lane,
                                       lane_entries[lane][0].lane_edge));
                        void'(lane_entries[lane].pop_front());
                    end
                    if (lane_entries[lane].size() > 0 && lane_entries[lane][0].lane_edge == j) begin
                        lane_data[lane] = lane_entries[lane][0].word;
                        lane_valid[lane] = 1;
                        void'(lane_entries[lane].pop_front());
                    end else begin
                        lane_data[lane] = {$urandom, $urandom};
                        lane_valid[lane] = 0;
                    end
                    now_ps = $realtime / 1ps;
                    #((lane_time(lane, j) + lane_period_ps[lane] / 2.0 - now_ps) * 1ps);
                    lane_clock[lane] = 0;
                end
            end
        end
    end

    // reset history, for the rules on ports in reset
    realtime core_fall_time = 0;
    realtime core_rise_time = 0;
    realtime lane_rise_time[4];

    function automatic realtime core_out_of_reset_time();
        return core_rise_time + 2.0 * core_period_ps * 1ps;
    endfunction

    // The core domain is in reset from the pin's fall to two core edges after its rise.
    function automatic bit core_in_reset_at(realtime moment);
        return (moment >= core_fall_time) &&
               (rst_core_n == 0 || moment <= core_out_of_reset_time() || core_rise_time < core_fall_time);
    endfunction

    task automatic core_reset_pulse(real length_ns);
        rst_core_n = 0;
        core_fall_time = $realtime;
        model.core_reset();
        #(length_ns * 1ns);
        rst_core_n = 1;
        core_rise_time = $realtime;
    endtask

    task automatic cfg_reset_pulse(real length_ns);
        rst_cfg_n = 0;
        #(length_ns * 1ns);
        rst_cfg_n = 1;
    endtask

    task automatic lane_reset_pulse(int lane, real length_ns);
        rst_rx_n[lane] = 0;
        #(length_ns * 1ns);
        rst_rx_n[lane] = 1;
        lane_rise_time[lane] = $realtime;
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------

    int axil_ready_delay = 0;
    int last_reset_effect;
    realtime last_access_taken;

    function automatic bit is_core_address(bit [11:0] address);
        return (address >= 12'h010 && address <= 12'h01C) ||
               (address >= REG_COUNT && address < REG_COUNT + 4 * COUNTERS) ||
               (address >= REG_SHADOW && address < REG_SHADOW + 256);
    endfunction

    // 0: no core reset touched the access, 1: one arrived after it was taken,
    // 2: the core was in reset when it was taken, so only SLVERR is right
    function automatic int core_reset_effect(realtime taken, realtime answered);
        if (core_in_reset_at(taken)) begin
            return 2;
        end
        if (core_fall_time > taken && core_fall_time <= answered) begin
            return 1;
        end
        return 0;
    endfunction

    function automatic void check_core_response(bit [11:0] address, realtime taken, realtime answered,
                                                int response, bit read);
        real cycles;
        last_access_taken = taken;
        if (!is_core_address(address)) begin
            last_reset_effect = 0;
            return;
        end
        last_reset_effect = core_reset_effect(taken, answered);

        // The ready signals are registered at cfg edges, and the core domain shows its reset at
        // the first core edge after the fall. A handshake within three core periods of the fall
        // can therefore rest on a ready raised before the slave could know, and may be treated
        // as taken before the reset. Any later one is an access taken in reset.
        if (last_reset_effect == 2 && taken - core_fall_time <= 3.0 * core_period_ps * 1ps) begin
            last_reset_effect = 1;
        end
        if (last_reset_effect == 2) begin
            if (response != RESP_SLVERR && response != RESP_NONE) begin
                fail($sformatf("%s of %h taken in a core reset answered %0d, expected SLVERR",
                               read ? "read" : "write", address, response));
            end
            fail($sformatf("%s of %h taken %0.2f ns after rst_core_n fell, while the core was in reset",
                           read ? "read" : "write", address, (taken - core_fall_time) / 1ns));
        end
        if (last_reset_effect == 0) begin
            // answered is the edge that saw the response, one cfg period after it rose
            cycles = (answered - taken) / (core_period_ps * 1ps) - 2.0;
            if (cycles > 8.01) begin
                fail($sformatf("core access to %h answered %0.1f core cycles after it was taken",
                               address, cycles));
            end
        end
    endfunction

    task automatic write_port_access(input bit [11:0] address, input bit [31:0] data, output int response,
                                     input bit [3:0] strobe);
        realtime taken;
        realtime answered;
        bit address_done = 0;
        bit data_done = 0;
        int waited = 0;
        @(posedge cfg_clk);
        #100ps;
        if (!rst_cfg_n) begin
            response = RESP_NONE;
            return;
        end
        s_axil_awaddr = address;
        s_axil_awvalid = 1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1;
        while (!(address_done && data_done)) begin
            @(posedge cfg_clk);
            if (!rst_cfg_n) begin
                #100ps;
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                response = RESP_NONE;
                return;
            end
            if (s_axil_awvalid && s_axil_awready) begin
                address_done = 1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                data_done = 1;
            end
            taken = $realtime;
            #100ps;
            if (address_done) begin
                s_axil_awvalid = 0;
            end
            if (data_done) begin
                s_axil_wvalid = 0;
            end
            if (++waited > 400) begin
                fail($sformatf("write to %h never taken", address));
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                response = RESP_NONE;
                return;
            end
        end
        repeat (axil_ready_delay) @(posedge cfg_clk);
        if (axil_ready_delay > 0) begin
            #100ps;
        end
        s_axil_bready = 1;
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (!rst_cfg_n) begin
                #100ps;
                s_axil_bready = 0;
                response = RESP_NONE;
                return;
            end
            if (s_axil_bvalid) begin
                break;
            end
            if (++waited > 400) begin
                fail($sformatf("write to %h never answered", address));
                #100ps;
                s_axil_bready = 0;
                response = RESP_NONE;
                return;
            end
        end
        answered = $realtime;
        response = s_axil_bresp;
        #100ps;
        s_axil_bready = 0;
        if (axil_ready_delay > 0) begin
            answered = taken;
        end
        check_core_response(address, taken, answered, response, 0);
    endtask

    task automatic read_port_access(input bit [11:0] address, output bit [31:0] data, output int response);
        realtime taken;
        realtime answered;
        int waited = 0;
        @(posedge cfg_clk);
        #100ps;
        data = '0;
        if (!rst_cfg_n) begin
            response = RESP_NONE;
            return;
        end
        s_axil_araddr = address;
        s_axil_arvalid = 1;
        forever begin
            @(posedge cfg_clk);
            if (!rst_cfg_n) begin
                #100ps;
                s_axil_arvalid = 0;
                response = RESP_NONE;
                return;
            end
            if (s_axil_arready) begin
                break;
            end
            if (++waited > 400) begin
                fail($sformatf("read of %h never taken", address));
                #100ps;
                s_axil_arvalid = 0;
                response = RESP_NONE;
                return;
            end
        end
        taken = $realtime;
        #100ps;
        s_axil_arvalid = 0;
        repeat (axil_ready_delay) @(posedge cfg_clk);
        if (axil_ready_delay > 0) begin
            #100ps;
        end
        s_axil_rready = 1;
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (!rst_cfg_n) begin
                #100ps;
                s_axil_rready = 0;
                response = RESP_NONE;
                return;
            end
            if (s_axil_rvalid) begin
                break;
            end
            if (++waited > 400) begin
                fail($sformatf("read of %h never answered", address));
                #100ps;
                s_axil_rready = 0;
                response = RESP_NONE;
                return;
            end
        end
        answered = $realtime;
        response = s_axil_rresp;
        data = s_axil_rdata;
        #100ps;
        s_axil_rready = 0;
        if (axil_ready_delay > 0) begin
            answered = taken;
        end
        check_core_response(address, taken, answered, response, 1);
    endtask

    // One process drives each direction of the register port, so that the long
    // access code exists once. Callers queue on a busy flag, which keeps one write
    // and one read in flight at a time, as the slave serves them.
    bit write_busy = 0;
    bit write_request = 0;
    bit write_done = 0;
    bit [11:0] write_address;
    bit [31:0] write_data;
    bit [3:0] write_strobe;
    int write_response;
    bit read_busy = 0;
    bit read_request = 0;
    bit read_done = 0;
    bit [11:0] read_address;
    bit [31:0] read_data;
    int read_response;

    initial begin
        forever begin
            wait (write_request);
            write_request = 0;
            write_port_access(write_address, write_data, write_response, write_strobe);
            write_done = 1;
        end
    end

    initial begin
        forever begin
            wait (read_request);
            read_request = 0;
            read_port_access(read_address, read_data, read_response);
            read_done = 1;
        end
    end

    task automatic axil_write(input bit [11:0] address, input bit [31:0] data, output int response,
                              input bit [3:0] strobe = 4'b1111);
        wait (!write_busy);
        write_busy = 1;
        write_address = address;
        write_data = data;
        write_strobe = strobe;
        write_request = 1;
        wait (write_done);
        write_done = 0;
        response = write_response;
        write_busy = 0;
    endtask

    task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output int response);
        wait (!read_busy);
        read_busy = 1;
        read_address = address;
        read_request = 1;
        wait (read_done);
        read_done = 0;
        data = read_data;
        response = read_response;
        read_busy = 0;
    endtask

    // register helpers that check the response
    task automatic write_expect(bit [11:0] address, bit [31:0] data, int want, string what);
        int response;
        axil_write(address, data, response);
        if (response != want) begin
            fail($sformatf("%s: write to %h answered %0d, expected %0d", what, address, response, want));
        end
    endtask

    task automatic read_expect(bit [11:0] address, bit [31:0] want, bit [31:0] mask, string what);
        int response;
        bit [31:0] data;
        axil_read(address, data, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: read of %h answered %0d", what, address, response));
        end else if ((data & mask) != (want & mask)) begin
            fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, want));
        end
    endtask

    // ------------------------------------------------------------------
    // register port monitor
    // ------------------------------------------------------------------

    int cfg_edges_since_rise = 0;
    int cfg_edges_since_fall = 0;
    bit monitors_on = 0;
    bit b_pending = 0;
    bit [1:0] b_pending_resp;
    bit r_pending = 0;
    bit [33:0] r_pending_value;
    int writes_open = 0;
    int reads_open = 0;

    always @(posedge cfg_clk) begin
        if (!rst_cfg_n) begin
            cfg_edges_since_fall++;
            cfg_edges_since_rise = 0;
        end else begin
            cfg_edges_since_fall = 0;
            cfg_edges_since_rise++;
        end
        if (monitors_on) begin
            // nothing is taken or answered while the cfg domain is in reset
            if (cfg_edges_since_fall >= 2 || (rst_cfg_n && cfg_edges_since_rise <= 2)) begin
                if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
                    (s_axil_arvalid && s_axil_arready)) begin
                    fail("register port took a transfer while the cfg domain was in reset");
                end
                if (s_axil_bvalid || s_axil_rvalid) begin
                    fail("register port answered while the cfg domain was in reset");
                end
            end
            if (rst_cfg_n && s_axil_awvalid && s_axil_wvalid && (s_axil_awready != s_axil_wready)) begin
                fail("awready and wready differ");
            end

            // a response only for a transfer taken, and held until it is taken
            if (!rst_cfg_n) begin
                writes_open = 0;
                reads_open = 0;
            end else begin
                if (s_axil_bvalid && writes_open == 0) begin
                    fail("write response with no write taken");
                end
                if (s_axil_rvalid && reads_open == 0) begin
                    fail("read response with no read taken");
                end
                writes_open += (s_axil_awvalid && s_axil_awready) - (s_axil_bvalid && s_axil_bready);
                reads_open += (s_axil_arvalid && s_axil_arready) - (s_axil_rvalid && s_axil_rready);
            end
            if (rst_cfg_n && cfg_edges_since_rise > 1) begin
                if (b_pending && (!s_axil_bvalid || s_axil_bresp != b_pending_resp)) begin
                    fail("write response changed before bready");
                end
                if (r_pending && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_pending_value)) begin
                    fail("read response changed before rready");
                end
            end
            b_pending = rst_cfg_n && s_axil_bvalid && !s_axil_bready;
            b_pending_resp = s_axil_bresp;
            r_pending = rst_cfg_n && s_axil_rvalid && !s_axil_rready;
            r_pending_value = {s_axil_rresp, s_axil_rdata};
        end
    end

    // ------------------------------------------------------------------
    // stream sink and scoreboard
    // ------------------------------------------------------------------

    int ready_mode = 0;
    int ready_percent = 100;
    bit [255:0] sink_words[$];
    int sink_source;
    int frames_seen = 0;
    int words_seen = 0;
    int partial_frames_dropped = 0;
    int core_edges_since_fall = 0;
    int core_edges_since_rise = 0;
    bit stall_pending = 0;
    bit [293:0] stall_value;
    longint core_edges = 0;

    longint frame_first_edge;
    realtime frame_first_time;

    // The earliest time at which the design can see each boundary: the header of the
    // burst that makes it, or that burst's trailer, on the last lane to carry it.
    realtime boundary_time[int];

    // release rate: words over cycles from the first to the last word of each release
    bit release_rate_on = 0;
    int release_boundary_seen = -1;
    longint release_first_edge;
    longint release_last_edge;
    longint release_words = 0;
    longint release_words_total = 0;
    longint release_cycles_total = 0;

    function automatic void close_release();
        if (release_boundary_seen >= 0 && release_words > 0) begin
            release_words_total += release_words;
            release_cycles_total += release_last_edge - release_first_edge + 1;
        end
        release_words = 0;
        release_boundary_seen = -1;
    endfunction

    // tready: 0 always high, 1 random, 2 held low
    initial begin
        forever begin
            @(posedge core_clk);
            #100ps;
            case (ready_mode)
                0: m_axis_tready = 1;
                1: m_axis_tready = ($urandom % 100) < ready_percent;
                default: m_axis_tready = 0;
            endcase
        end
    end

    always @(posedge core_clk) begin
        string mismatch;
        core_edges++;
        if (!rst_core_n) begin
            core_edges_since_fall++;
            core_edges_since_rise = 0;
        end else begin
            core_edges_since_fall = 0;
            core_edges_since_rise++;
        end
        if (monitors_on) begin
            if (core_edges_since_fall >= 2 || (rst_core_n && core_edges_since_rise <= 3)) begin
                if (m_axis_tvalid) begin
                    fail("tvalid high while the core domain is in reset");
                end
            end
            if (!rst_core_n) begin
                if (sink_words.size() > 0) begin
                    partial_frames_dropped++;
                end
                sink_words.delete();
                stall_pending = 0;
            end else begin
                if (stall_pending) begin
                    if (!m_axis_tvalid) begin
                        fail("tvalid fell without a handshake");
                    end else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid} != stall_value) begin
                        fail("stream word changed while stalled");
                    end
                end
                if (m_axis_tvalid && m_axis_tready) begin
                    if (sink_words.size() == 0) begin
                        sink_source = m_axis_tid;
                        frame_first_edge = core_edges;
                        frame_first_time = $realtime;
                    end else if (m_axis_tid != sink_source) begin
                        fail($sformatf("tid changed inside a frame from %0d to %0d", sink_source, m_axis_tid));
                    end
                    if (!m_axis_tlast && m_axis_tkeep != '1) begin
                        fail($sformatf("tkeep %h on a word that is not the last", m_axis_tkeep));
                    end
                    sink_words.push_back(m_axis_tdata);
                    words_seen++;
                    if (m_axis_tlast) begin
                        mismatch = model.frame_received(sink_source, sink_words, m_axis_tkeep);
                        if (mismatch != "") begin
                            fail(mismatch);
                        end else if (boundary_time.exists(model.matched_boundary) &&
                                     frame_first_time <= boundary_time[model.matched_boundary]) begin
                            fail($sformatf("frame of source %0d left before the boundary that releases it",
                                           sink_source));
                        end
                        if (mismatch == "" && release_rate_on) begin
                            if (model.matched_boundary != release_boundary_seen) begin
                                close_release();
                                release_boundary_seen = model.matched_boundary;
                                release_first_edge = frame_first_edge;
                            end
                            release_last_edge = core_edges;
                            release_words += sink_words.size();
                        end
                        model.count(FRAMES_SENT);
                        frames_seen++;
                        sink_words.delete();
                    end
                end
                stall_pending = m_axis_tvalid && !m_axis_tready;
                stall_value = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid};
            end
        end
    end

    // ------------------------------------------------------------------
    // traffic
    // ------------------------------------------------------------------

    real skew_words[4] = '{0.0, 0.0, 0.0, 0.0};
    longint lane_next[4] = '{4, 4, 4, 4};
    int burst_ids = 0;
    int sent_bursts = 0;
    real max_skew_seen = 0.0;
    real min_skew_seen = 1.0e9;
    real killed_lead_words = 0.0;

    // release deadline and throughput window
    bit release_check_on = 0;
    int release_checked = 0;
    bit measure_on = 0;
    int measured_bursts = 0;
    longint measured_words = 0;
    real measure_start_ps;
    real measure_end_ps;

    // generator state of each source's frame
    bit gen_open[32];
    bit [7:0] gen_sequence[32];
    int gen_words[32];
    int gen_left[32];
    int gen_epoch = 0;
    int frag_max = 1;
    int marker_pattern_percent = 0;
    int traffic_slot = -1;
    int traffic_epoch = 0;

    // Places a burst on the four lanes. Lane n starts skew_words[n] lane words after
    // the earliest lane, so the spread of the four starts never exceeds the largest skew.
    task automatic place_burst(obr_tb_burst b, real reference_ps);
        int early = 0;
        longint start[4];
        longint early_edge;
        real early_ps;
        bit fits;
        bit [63:0] words[$];
        real first_ps;
        real last_ps;
        for (int lane = 1; lane < 4; lane++) begin
            if (skew_words[lane] < skew_words[early]) begin
                early = lane;
            end
        end
        forever begin
            early_edge = lane_first(early, reference_ps);
            if (early_edge < lane_next[early]) begin
                early_edge = lane_next[early];
            end
            early_ps = lane_time(early, early_edge);
            fits = 1;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane == early) begin
                    start[lane] = early_edge;
                end else begin
                    start[lane] = lane_last(lane, early_ps + (skew_words[lane] - skew_words[early]) * LANE_PS + 0.5);
                    if (lane_time(lane, start[lane]) < early_ps) begin
                        start[lane] = lane_first(lane, early_ps);
                    end
                    if (start[lane] < lane_next[lane]) begin
                        fits = 0;
                    end
                end
            end
            if (fits) begin
                break;
            end
            reference_ps = early_ps + LANE_PS / 8.0;
        end
        if (flush_bad_crc && flush_active) begin
            real start_ps[4];
            for (int lane = 0; lane < 4; lane++) begin
                start_ps[lane] = lane_time(lane, start[lane]);
            end
            if (flush_early(start_ps)) begin
                b.bad_crc = 1;
            end
        end
        first_ps = 1.0e18;
        last_ps = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
            longint lane_edge = start[lane];
            b.lane_words(lane, words);
            foreach (words[w]) begin
                if (lane == b.gap_lane && w == b.gap_at) begin
                    lane_edge += b.gap_words;
                end
                lane_put(lane, lane_edge, words[w]);
                lane_edge++;
            end
            lane_next[lane] = lane_edge;
            b.marker_launch[lane] = lane_time(lane, start[lane]) * 1ps;
            b.end_launch[lane] = lane_time(lane, lane_edge - 1) * 1ps;
            if (lane_time(lane, start[lane]) < first_ps) begin
                first_ps = lane_time(lane, start[lane]);
            end
            if (lane_time(lane, start[lane]) > last_ps) begin
                last_ps = lane_time(lane, start[lane]);
            end
        end
        b.skew_words = (last_ps - first_ps) / LANE_PS;
        if (b.skew_words > max_skew_seen) begin
            max_skew_seen = b.skew_words;
        end
        if (b.skew_words < min_skew_seen) begin
            min_skew_seen = b.skew_words;
        end
    endtask

    function automatic real lanes_free_ps();
        real latest = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
            real free_ps = lane_time(lane, lane_next[lane]) - skew_words[lane] * LANE_PS;
            if (free_ps > latest) begin
                latest = free_ps;
            end
        end
        return latest;
    endfunction

    // reset placed on the lanes' traffic
    // A run asks for a lane or core reset at a burst, flush_pending set while that burst is
    // placed. Bursts with a word on a lane that the reset clears before that lane has left it
    // are uncertain, and every later burst must arrive. A lane's words count from the first
    // edge whose word is taken after its rx side, and after a core reset its read side, have
    // left reset.
    bit flush_pending = 0;
    bit flush_active = 0;
    bit flush_core = 0;
    bit flush_from_rise = 0;
    bit flush_bad_crc = 0;
    int flush_lane = 0;
    real flush_lead = 0.0;
    real flush_length_ns = 32.0;
    real flush_offset_ps = 0.0;
    int flush_words_ahead = 0;
    int flush_window = WINDOW_LANE;
    bit [3:0] flush_lanes;
    real flush_fall_ps;
    real flush_rise_ps;
    real flush_back_ps[4];
    int flush_second_lane = -1;
    real flush_second_offset_ps = 0.0;
    real flush_second_length_ns = 32.0;
    real flush_second_rise_ps;
    obr_tb_burst flush_must[$];
    obr_tb_burst flush_burst;

    // Lane reset: it falls flush_offset_ps after the last of the other lanes' markers of this
    // burst. Core reset, or a lane reset with flush_from_rise: it rises flush_offset_ps after
    // the marker of the leading lane flush_words_ahead lane words later, which back to back
    // traffic puts on a later burst.
    task automatic flush_start(obr_tb_burst b);
        real others_ps = 0.0;
        real now_ps = $realtime / 1ps;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != flush_lane && b.marker_launch[lane] / 1ps > others_ps) begin
                others_ps = b.marker_launch[lane] / 1ps;
            end
        end
        if (others_ps - b.marker_launch[flush_lane] / 1ps < flush_lead * LANE_PS - 1.0 ||
            others_ps - b.marker_launch[flush_lane] / 1ps > flush_lead * LANE_PS + 1.0) begin
            fail($sformatf("bench: lane %0d led burst %0d by %0.2f words, not %0.2f", flush_lane, b.id,
                           (others_ps - b.marker_launch[flush_lane] / 1ps) / LANE_PS, flush_lead));
        end
        if (flush_core || flush_from_rise) begin
            flush_rise_ps = b.marker_launch[flush_lane] / 1ps + flush_words_ahead * LANE_PS + flush_offset_ps;
            flush_fall_ps = flush_rise_ps - flush_length_ns * 1000.0;
        end else begin
            flush_fall_ps = others_ps + flush_offset_ps;
            flush_rise_ps = flush_fall_ps + flush_length_ns * 1000.0;
        end
        if (flush_core) begin
            flush_lanes = 4'b1111;
            flush_window = WINDOW_RESET;
        end else begin
            flush_lanes = 4'b0001 << flush_lane;
            flush_window = WINDOW_LANE;
        end
        flush_burst = b;
        if (flush_fall_ps < now_ps + 1.0) begin
            fail($sformatf("bench: reset at burst %0d would fall in the past", b.id));
            flush_fall_ps = now_ps + 1.0;
        end

        // a second lane reset, which rises flush_second_offset_ps after the first
        if (!flush_core && flush_second_lane >= 0) begin
            flush_second_rise_ps = flush_rise_ps + flush_second_offset_ps;
            flush_lanes[flush_second_lane] = 1'b1;
            if (flush_second_rise_ps - flush_second_length_ns * 1000.0 < now_ps + 1.0) begin
                fail($sformatf("bench: second reset at burst %0d would fall in the past", b.id));
                flush_second_rise_ps = now_ps + 1.0 + flush_second_length_ns * 1000.0;
            end
        end

        // first edge of each lane whose word arrives after reset
        for (int lane = 0; lane < 4; lane++) begin
            real rise_ps = (!flush_core && lane == flush_second_lane) ? flush_second_rise_ps : flush_rise_ps;
            longint back = first_edge_after_reset(lane, rise_ps * 1ps);
            if (flush_core) begin
                // the read side leaves reset on the third core edge after the rise
                real read_back_ps = 1000.0 + ($floor((flush_rise_ps - 1000.0) / core_period_ps) + 3.0) * core_period_ps;
                longint taken = lane_first(lane, read_back_ps + 0.5);
                if (taken - 1 > back) begin
                    back = taken - 1;
                end
            end
            flush_back_ps[lane] = lane_time(lane, back);
        end
        flush_must.delete();
        flush_active = 1;

        fork
            begin
                real wait_ps = flush_fall_ps - $realtime / 1ps;
                #(wait_ps * 1ps);
                if (flush_core) begin
                    core_reset_pulse(flush_length_ns);
                end else begin
                    lane_reset_pulse(flush_lane, flush_length_ns);
                end
            end
        join_none
        if (!flush_core && flush_second_lane >= 0) begin
            fork
                begin
                    int lane = flush_second_lane;
                    real length_ns = flush_second_length_ns;
                    real wait_ps = flush_second_rise_ps - length_ns * 1000.0 - $realtime / 1ps;
                    #(wait_ps * 1ps);
                    lane_reset_pulse(lane, length_ns);
                end
            join_none
        end
    endtask

    // With flush_every_lane, every lane's words must also come after the reset lanes have left
    // reset, because the deskew may drop a burst whose markers other lanes show while a reset
    // lane is still in reset (Deskew).
    bit flush_every_lane = 0;

    function automatic bit flush_early(real marker_ps[4]);
        real back_ps = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
            if (flush_lanes[lane] && flush_back_ps[lane] > back_ps) begin
                back_ps = flush_back_ps[lane];
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (flush_every_lane && marker_ps[lane] < back_ps - 0.5) begin
                return 1;
            end
            if (flush_lanes[lane] && marker_ps[lane] < flush_back_ps[lane] - 0.5) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit flush_covers(obr_tb_burst b);
        real marker_ps[4];
        if (!flush_active) begin
            return 0;
        end
        for (int lane = 0; lane < 4; lane++) begin
            marker_ps[lane] = b.marker_launch[lane] / 1ps;
        end
        if (flush_early(marker_ps)) begin
            return 1;
        end
        flush_must.push_back(b);
        return 0;
    endfunction

    // Sends a burst just in time, so that the model sees it close to when the design does.
    task automatic place_and_tell(obr_tb_burst b, int idle_words, real not_before_ps, real lead_words);
        int boundaries_before;
        real reference_ps;
        real now_ps = $realtime / 1ps;
        real lead_ps = lead_words * LANE_PS;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_edge_now(lane) + 1 > lane_next[lane]) begin
                lane_next[lane] = lane_edge_now(lane) + 1;
            end
        end
        reference_ps = lanes_free_ps() + idle_words * LANE_PS;
        if (not_before_ps > 0.0) begin
            reference_ps = not_before_ps;
        end
        if (reference_ps < now_ps + lead_ps) begin
            reference_ps = now_ps + lead_ps;
        end else begin
            #((reference_ps - lead_ps - now_ps) * 1ps);
        end

        // a lane word goes on a future edge at the earliest
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_edge_now(lane) + 1 > lane_next[lane]) begin
                lane_next[lane] = lane_edge_now(lane) + 1;
            end
        end
        place_burst(b, reference_ps);
        sent_bursts++;
        if (flush_pending) begin
            flush_pending = 0;
            flush_start(b);
        end
        // lead of the earliest lane with a marker over the last lane without one
        if (b.kill_marker_lane >= 0 || b.kill_marker_mask != 4'b0000) begin
            bit [3:0] killed = b.kill_marker_mask;
            realtime latest = 0;
            if (b.kill_marker_lane >= 0) begin
                killed[b.kill_marker_lane] = 1'b1;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (killed[lane] && b.marker_launch[lane] > latest) begin
                    latest = b.marker_launch[lane];
                end
            end
            killed_lead_words = 1.0e9;
            for (int lane = 0; lane < 4; lane++) begin
                real lead = (b.marker_launch[lane] - latest) / 1ps / LANE_PS;
                if (!killed[lane] && lead < killed_lead_words) begin
                    killed_lead_words = lead;
                end
            end
        end
        if (measure_on) begin
            if (measured_bursts == 0) begin
                measure_start_ps = lane_time(0, lane_first(0, b.marker_launch[0] / 1ps));
            end
            measured_bursts++;
            measured_words += b.lane_word_count();
            measure_end_ps = b.end_launch[0] / 1ps + lane_period_ps[0];
        end
        if (trace) begin
            $display("%0t burst %0d slot %0d source %0d length %0d sequence %0d first %0d last %0d crc %0d header bit %0d marker %0d/%0d gap %0d/%0d skew %0.2f",
                     $time, b.id, b.slot, b.source, b.length, b.sequence_number, b.first, b.last, b.bad_crc,
                     b.flip_header_bit, b.kill_marker_lane, b.stale_tag_lane, b.gap_lane, b.gap_words, b.skew_words);
        end
        boundaries_before = model.boundaries;
        if (flush_covers(b) && model.window == WINDOW_NONE) begin
            model.window_begin(flush_window);
            model.burst(b);
            model.window_end();
        end else begin
            model.burst(b);
        end
        note_boundaries(b, boundaries_before);
        if (model.window == WINDOW_NONE) begin
            gen_open[b.source] = model.open_frame[b.source] != null;
            if (gen_open[b.source]) begin
                gen_sequence[b.source] = model.open_frame[b.source].sequence_number;
                gen_words[b.source] = model.open_frame[b.source].words.size();
            end
        end
        if (release_check_on && model.boundaries > release_checked) begin
            release_checked = model.boundaries;
            release_deadline(b);
        end
    endtask

    function automatic void note_boundaries(obr_tb_burst b, int previous_count);
        realtime header_time = 0;
        realtime trailer_time = 0;
        for (int lane = 0; lane < 4; lane++) begin
            if (b.marker_launch[lane] > header_time) begin
                header_time = b.marker_launch[lane];
            end
            if (b.end_launch[lane] > trailer_time) begin
                trailer_time = b.end_launch[lane];
            end
        end
        for (int boundary = previous_count + 1; boundary <= model.boundaries; boundary++) begin
            boundary_time[boundary] = model.boundary_at_end[boundary - 1] ? trailer_time
                                                                          : header_time + LANE_PS * 1ps;
        end
    endfunction

    // Frames released at a boundary must all have left within their words plus 16 cycles
    // of it when tready stays high. The deadline counts from the burst that made it.
    task automatic release_deadline(obr_tb_burst b);
        int boundary = model.boundaries;
        int words = 0;
        real latest_ps = 0.0;
        foreach (model.expected[i]) begin
            if (model.expected[i].release_boundary == boundary) begin
                words += model.expected[i].words.size();
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (b.end_launch[lane] / 1ps > latest_ps) begin
                latest_ps = b.end_launch[lane] / 1ps;
            end
        end
        fork
            begin
                obr_tb_model judged = model;
                real now_ps = $realtime / 1ps;
                real deadline_ps = latest_ps + LANE_PS + (words + 16 + 20) * core_period_ps;
                #((deadline_ps - now_ps) * 1ps);
                foreach (judged.expected[i]) begin
                    if (!judged.expected[i].may && judged.expected[i].release_boundary <= boundary) begin
                        fail($sformatf("release of boundary %0d (%0d words) not finished in time, burst %0d waits",
                                       boundary, words, judged.expected[i].first_burst));
                        break;
                    end
                end
            end
        join_none
    endtask

    task automatic wait_lanes_idle(real extra_ns = 60.0);
        real now_ps;
        real idle_ps = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_time(lane, lane_next[lane]) > idle_ps) begin
                idle_ps = lane_time(lane, lane_next[lane]);
            end
        end
        now_ps = $realtime / 1ps;
        if (idle_ps > now_ps) begin
            #((idle_ps - now_ps) * 1ps);
        end
        #(extra_ns * 1ns);
    endtask

    function automatic obr_tb_burst new_burst(int source, int slot, int length, int sequence_number, bit first,
                                              bit last, int last_bytes);
        obr_tb_burst b = new(burst_ids, source, slot, length, sequence_number, first, last, last_bytes, gen_epoch);
        burst_ids++;
        if (marker_pattern_percent > 0) begin
            foreach (b.payload[w]) begin
                if (($urandom % 100) < marker_pattern_percent) begin
                    int lane = $urandom % 4;
                    b.payload[w][64*lane +: 64] = {MARKER_PATTERN, 8'h00, b.tag + 8'd1};
                end
            end
        end
        return b;
    endfunction

    // The next fragment of a source's frame, as the schedule entry allows.
    function automatic obr_tb_burst next_fragment(int slot, bit [27:0] entry);
        int source = entry[5:1];
        int length = entry[14:6];
        bit first;
        bit last;
        int sequence_number;
        if (gen_open[source] && model.open_frame[source] == null && model.window == WINDOW_NONE) begin
            gen_open[source] = 0;
        end
        if (!gen_open[source]) begin
            first = 1;
            sequence_number = $urandom % 256;
            gen_left[source] = 1 + ($urandom % frag_max);
            gen_words[source] = 0;
        end else begin
            first = 0;
            sequence_number = gen_sequence[source] + 1;
        end
        gen_left[source]--;
        last = (gen_left[source] <= 0) || (gen_words[source] + 2 * length > MAX_FRAME_WORDS);
        if (gen_words[source] + length == 0) begin
            last = 0;
        end
        gen_open[source] = !last;
        gen_sequence[source] = sequence_number;
        gen_words[source] += length;
        return new_burst(source, slot, length, sequence_number, first, last, $urandom % 32);
    endfunction

    // faults that a run asks for, by epoch and slot
    localparam int FAULT_SKIP = 0;
    localparam int FAULT_BAD_CRC = 1;
    localparam int FAULT_HEADER_BIT = 2;
    localparam int FAULT_KILL_MARKER = 3;
    localparam int FAULT_STALE_TAG = 4;
    localparam int FAULT_SOURCE = 5;
    localparam int FAULT_LENGTH = 6;
    localparam int FAULT_SLOT = 7;
    localparam int FAULT_FIRST = 8;
    localparam int FAULT_LAST = 9;
    localparam int FAULT_SEQUENCE = 10;
    localparam int FAULT_OVERFLOW = 11;
    localparam int FAULT_EXTRA_HEADER = 12;
    localparam int FAULT_LANE_GAP = 13;
    localparam int FAULT_IDLE = 14;
    localparam int FAULT_FAR_TAG = 15;
    localparam int FAULT_STRAY_WORD = 16;
    localparam int FAULT_STRAY_WORDS = 17;
    localparam int FAULT_KILL_MARKERS = 18;
    localparam int FAULT_LANE_RESET = 19;
    localparam int FAULT_UNCERTAIN = 20;
    localparam int FAULT_STRAY_LOSS = 21;
    localparam int FAULT_FLUSH = 22;
    localparam int FAULT_PAYLOAD_MARKERS = 23;
    localparam int FAULT_MARKER_GAP = 24;

    // Payload words 20 to 28 of a burst with FAULT_PAYLOAD_MARKERS carry the marker pattern
    // on one lane, with a tag this far ahead of the burst's own.
    localparam int PAYLOAD_TAG_AHEAD = 60;

    typedef struct {
        int epoch;
        int slot;
        int kind;
        int value;
    } fault_t;

    fault_t faults[$];
    obr_tb_burst gap_burst;
    bit [27:0] traffic_plan[64];
    bit follow_model = 1;

    function automatic void add_fault(int epoch, int slot, int kind, int value = 0);
        fault_t fault;
        fault.epoch = epoch;
        fault.slot = slot;
        fault.kind = kind;
        fault.value = value;
        faults.push_back(fault);
    endfunction

    function automatic bit has_fault(int epoch, int slot, int kind, output int value);
        foreach (faults[i]) begin
            if (faults[i].epoch == epoch && faults[i].slot == slot && faults[i].kind == kind) begin
                value = faults[i].value;
                return 1;
            end
        end
        value = 0;
        return 0;
    endfunction

    // The burst of one slot, with the faults asked for it.
    function automatic obr_tb_burst slot_burst(int slot, bit [27:0] entry);
        obr_tb_burst b = next_fragment(slot, entry);
        int value;
        if (has_fault(traffic_epoch, slot, FAULT_SOURCE, value)) begin
            b = new_burst(value, slot, b.length, b.sequence_number, b.first, b.last, b.last_bytes);
        end
        if (has_fault(traffic_epoch, slot, FAULT_LENGTH, value)) begin
            b = new_burst(b.source, slot, value, b.sequence_number, b.first, b.last, b.last_bytes);
        end
        if (has_fault(traffic_epoch, slot, FAULT_SLOT, value)) begin
            b = new_burst(traffic_plan[value][5:1], value, traffic_plan[value][14:6], b.sequence_number, b.first,
                          b.last, b.last_bytes);
        end
        if (has_fault(traffic_epoch, slot, FAULT_FIRST, value)) begin
            b.first = value[0];
        end
        if (has_fault(traffic_epoch, slot, FAULT_LAST, value)) begin
            b.last = value[0];
        end
        if (has_fault(traffic_epoch, slot, FAULT_SEQUENCE, value)) begin
            b.sequence_number += 8'(value);
        end
        if (has_fault(traffic_epoch, slot, FAULT_BAD_CRC, value)) begin
            b.bad_crc = 1;
        end
        if (has_fault(traffic_epoch, slot, FAULT_HEADER_BIT, value)) begin
            b.flip_header_bit = value;
        end
        if (has_fault(traffic_epoch, slot, FAULT_KILL_MARKER, value)) begin
            b.kill_marker_lane = value;
        end
        // value: lane mask
        if (has_fault(traffic_epoch, slot, FAULT_KILL_MARKERS, value)) begin
            b.kill_marker_mask = value[3:0];
        end
        if (has_fault(traffic_epoch, slot, FAULT_STALE_TAG, value)) begin
            b.stale_tag_lane = value;
        end
        if (has_fault(traffic_epoch, slot, FAULT_FAR_TAG, value)) begin
            b.far_tag_lane = value;
        end
        if (has_fault(traffic_epoch, slot, FAULT_STRAY_WORD, value)) begin
            b.stray_lane = value;
        end
        // value: lane mask in bits 3:0, words per lane above
        if (has_fault(traffic_epoch, slot, FAULT_STRAY_WORDS, value)) begin
            for (int lane = 0; lane < 4; lane++) begin
                b.stray_words[lane] = value[lane] ? value >> 4 : 0;
            end
        end
        if (has_fault(traffic_epoch, slot, FAULT_STRAY_LOSS, value)) begin
            b.stray_loss = 1;
        end
        if (has_fault(traffic_epoch, slot, FAULT_EXTRA_HEADER, value)) begin
            b.header_extra = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        if (has_fault(traffic_epoch, slot, FAULT_OVERFLOW, value)) begin
            b.gap_lane = value;
            b.gap_at = 3;
            b.gap_words = 3 * EB_DEPTH;
            b.overflow = 1;
        end
        if (has_fault(traffic_epoch, slot, FAULT_LANE_GAP, value)) begin
            b.gap_lane = value % 4;
            b.gap_at = 2 + b.length / 2;
            b.gap_words = value / 4;
        end
        // value: lane
        if (has_fault(traffic_epoch, slot, FAULT_PAYLOAD_MARKERS, value)) begin
            for (int w = 20; w <= 28 && w < b.length; w++) begin
                b.payload[w][64*value +: 64] = {MARKER_PATTERN, 8'h00, b.tag + 8'(PAYLOAD_TAG_AHEAD)};
            end
        end
        // one idle word right behind the marker, value: lane
        if (has_fault(traffic_epoch, slot, FAULT_MARKER_GAP, value)) begin
            b.gap_lane = value;
            b.gap_at = 1;
            b.gap_words = 1;
            gap_burst = b;
        end
        if (b.kill_marker_lane >= 0 || b.kill_marker_mask != 4'b0000 || b.stale_tag_lane >= 0 || b.far_tag_lane >= 0 ||
            b.flip_header_bit >= 0 || b.overflow || b.stray_lane >= 0 || b.stray_words.sum() > 0) begin
            b.scrub_payload();
        end
        return b;
    endfunction

    function automatic void refresh_plan();
        if (follow_model && model.running) begin
            for (int slot = 0; slot < 64; slot++) begin
                if (model.table_known[model.active][slot] && !model.table_either[model.active][slot]) begin
                    traffic_plan[slot] = model.tables[model.active][slot];
                end else begin
                    traffic_plan[slot] = '0;
                end
            end
        end
    endfunction

    // A lane reset inside a placed burst. The value holds the lane in bits 1:0, the lane word
    // after whose launch the reset falls in bits 7:2 and its length in lane words above. It
    // falls half a word after that launch, clear of the lane clock edge.
    task automatic lane_reset_after(obr_tb_burst b, int value);
        fork
            begin
                int lane = value % 4;
                real start_ps = b.marker_launch[lane] / 1ps + ((value / 4) % 64 + 0.5) * LANE_PS;
                real now_ps = $realtime / 1ps;
                if (start_ps > now_ps) begin
                    #((start_ps - now_ps) * 1ps);
                end
                lane_reset_pulse(lane, (value / 256) * LANE_PS / 1000.0);
            end
        join_none
    endtask

    // One epoch of traffic that follows the plan, from a slot to its end-of-epoch entry.
    task automatic epoch_traffic(int first_slot);
        obr_tb_burst b;
        int value;
        refresh_plan();
        for (int slot = first_slot; slot < 64; slot++) begin
            traffic_slot = slot;
            if (traffic_plan[slot][0] && !has_fault(traffic_epoch, slot, FAULT_SKIP, value)) begin
                int reset_value;
                bit reset_lane = has_fault(traffic_epoch, slot, FAULT_LANE_RESET, reset_value);
                int uncertain_kind;
                bit uncertain = has_fault(traffic_epoch, slot, FAULT_UNCERTAIN, uncertain_kind);
                b = slot_burst(slot, traffic_plan[slot]);
                flush_pending = has_fault(traffic_epoch, slot, FAULT_FLUSH, value);
                void'(has_fault(traffic_epoch, slot, FAULT_IDLE, value));
                if (reset_lane) begin
                    model.window_begin(WINDOW_LANE);
                end else if (uncertain) begin
                    // value: kind of window, a reset's by default
                    model.window_begin((uncertain_kind == WINDOW_NONE) ? WINDOW_RESET : uncertain_kind);
                end
                place_and_tell(b, value, 0.0, 4.0);
                if (reset_lane || uncertain) begin
                    model.window_end();
                end
                if (reset_lane) begin
                    lane_reset_after(b, reset_value);
                end
            end else if (has_fault(traffic_epoch, slot, FAULT_SOURCE, value)) begin
                b = new_burst(value, slot, traffic_plan[slot][14:6], 0, 1, 1, 31);
                place_and_tell(b, 0, 0.0, 4.0);
            end
            if (traffic_plan[slot][15]) begin
                break;
            end
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;
    endtask

    // Traffic has one process too: callers hand it a burst or an epoch and wait.
    bit traffic_busy = 0;
    bit traffic_request = 0;
    bit traffic_done = 0;
    bit traffic_epoch_request;
    obr_tb_burst traffic_burst;
    int traffic_idle_words;
    real traffic_not_before_ps;
    real traffic_lead_words;
    int traffic_first_slot;

    initial begin
        forever begin
            wait (traffic_request);
            traffic_request = 0;
            if (traffic_epoch_request) begin
                epoch_traffic(traffic_first_slot);
            end else begin
                place_and_tell(traffic_burst, traffic_idle_words, traffic_not_before_ps, traffic_lead_words);
            end
            traffic_done = 1;
        end
    end

    task automatic traffic_call();
        traffic_request = 1;
        wait (traffic_done);
        traffic_done = 0;
        traffic_busy = 0;
    endtask

    task automatic send_burst(obr_tb_burst b, int idle_words = 0, real not_before_ps = 0.0,
                              real lead_words = 4.0);
        wait (!traffic_busy);
        traffic_busy = 1;
        traffic_epoch_request = 0;
        traffic_burst = b;
        traffic_idle_words = idle_words;
        traffic_not_before_ps = not_before_ps;
        traffic_lead_words = lead_words;
        traffic_call();
    endtask

    task automatic run_epoch(int first_slot = 0);
        wait (!traffic_busy);
        traffic_busy = 1;
        traffic_epoch_request = 1;
        traffic_first_slot = first_slot;
        traffic_call();
    endtask

    task automatic run_epochs(int count);
        repeat (count) begin
            run_epoch();
        end
    endtask

    function automatic void generator_clear();
        for (int s = 0; s < 32; s++) begin
            gen_open[s] = 0;
            gen_words[s] = 0;
            gen_left[s] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // schedules
    // ------------------------------------------------------------------

    // Every slot's entry, written over the register port with random unused bits.
    task automatic load_shadow(bit [27:0] plan[64], int from = 0, int to = 63);
        int response;
        for (int slot = from; slot <= to; slot++) begin
            bit [27:0] entry = plan[slot];
            entry[27:16] = $urandom;
            axil_write(REG_SHADOW + 12'(4 * slot), {4'($urandom), entry}, response);
            if (response != RESP_OKAY) begin
                fail($sformatf("shadow write of slot %0d answered %0d", slot, response));
                model.shadow_written(slot, entry, 2);
            end else begin
                model.shadow_written(slot, entry, 1);
            end
            plan[slot] = entry;
        end
    endtask

    task automatic check_shadow(int from = 0, int to = 63);
        int response;
        bit [31:0] data;
        for (int slot = from; slot <= to; slot++) begin
            axil_read(REG_SHADOW + 12'(4 * slot), data, response);
            if (response != RESP_OKAY) begin
                fail($sformatf("shadow read of slot %0d answered %0d", slot, response));
            end else if (data[31:28] != 0 || !model.shadow_read_ok(slot, data[27:0])) begin
                fail($sformatf("shadow slot %0d reads %h", slot, data));
            end
        end
    endtask

    task automatic arm_swap();
        int response;
        axil_write(REG_CONTROL, 32'h0000_0001, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("swap request answered %0d", response));
        end else begin
            model.swap_armed();
        end
    endtask

    // A schedule of n slots, slot s for source (s * step + offset) % 32, all of one length.
    function automatic void plan_uniform(output bit [27:0] plan[64], input int slots, input int length,
                                         input int step = 1, input int offset = 0);
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < slots, (slot * step + offset) % 32, length, slot == slots - 1);
        end
    endfunction

    // ------------------------------------------------------------------
    // status checks
    // ------------------------------------------------------------------

    task automatic check_counters(string what);
        int response;
        bit [31:0] data;
        for (int i = 0; i < COUNTERS; i++) begin
            axil_read(REG_COUNT + 12'(4 * i), data, response);
            if (response != RESP_OKAY) begin
                fail($sformatf("%s: read of %s answered %0d", what, counter_name(i), response));
            end else if (data < model.count_min[i] || data > model.count_max[i]) begin
                if (model.count_min[i] == model.count_max[i]) begin
                    fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(i), data, model.count_min[i]));
                end else begin
                    fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, counter_name(i), data,
                                   model.count_min[i], model.count_max[i]));
                end
            end
            // settle the range on what the design counted, so that one miss is reported once
            if (response == RESP_OKAY) begin
                model.count_min[i] = data;
                model.count_max[i] = data;
            end
        end
    endtask

    task automatic check_status(string what);
        bit [31:0] want = {29'h0, model.active[0], model.running, model.armed};
        read_expect(REG_STATUS, want, 32'hFFFF_FFFF, $sformatf("%s STATUS", what));
    endtask

    task automatic check_free_pages(string what);
        read_expect(REG_FREE_PAGES, PAGES - model.pages_held_low(), 32'hFFFF_FFFF, $sformatf("%s FREE_PAGES", what));
    endtask

    // Waits for every frame that must come, then checks counters, status and pages.
    task automatic drain(string what, real limit_ns = 4000.0);
        realtime deadline;
        wait_lanes_idle(80.0);
        deadline = $realtime + limit_ns * 1ns;
        while (model.must_pending() > 0 && $realtime < deadline) begin
            #20ns;
        end
        if (model.must_pending() > 0) begin
            fail($sformatf("%s: %0d frames never left the stream", what, model.must_pending()));
        end
        #100ns;
        check_counters(what);
        check_status(what);
        if (model.expected.size() == 0 && model.completed.size() == 0) begin
            check_free_pages(what);
        end
    endtask

    // ------------------------------------------------------------------
    // start-up
    // ------------------------------------------------------------------

    task automatic power_up(real reset_ns = 40.0);
        generator_clear();
        #1ps;
        core_fall_time = $realtime;
        model.sticky = 1;
        #(reset_ns * 1ns);
        rst_core_n = 1;
        rst_cfg_n = 1;
        rst_rx_n = 4'b1111;
        core_rise_time = $realtime;
        for (int lane = 0; lane < 4; lane++) begin
            lane_rise_time[lane] = $realtime;
        end
        repeat (3) @(posedge cfg_clk);
        #100ps;
        monitors_on = 1;
    endtask

    // Puts the design and the bench back to power-up between the tests of one run: every
    // reset pin low, the lane clocks stopped, a new model and the bench state at its start
    // values. The next test then starts its lanes and calls power_up as in a run of its own.
    task automatic restart();
        wait (!traffic_busy && !write_busy && !read_busy);
        wait_lanes_idle(100.0);
        monitors_on = 0;
        rst_core_n = 0;
        rst_cfg_n = 0;
        rst_rx_n = 4'b0000;

        // Every lane driver finishes its cycle and waits, so no old edge number remains.
        lanes_started = 0;
        #(3.0 * LANE_PS * 1ps);
        lanes_origin_ps = $realtime / 1ps;
        for (int lane = 0; lane < 4; lane++) begin
            lane_entries[lane].delete();
            lane_edge_index[lane] = -1;
            lane_next[lane] = 4;
            lane_period_ps[lane] = LANE_PS;
            lane_phase_ps[lane] = lanes_origin_ps + 1100.0;
            skew_words[lane] = 0.0;
        end

        model = new();
        model.trace = trace;

        // register port and stream sink
        axil_ready_delay = 0;
        writes_open = 0;
        reads_open = 0;
        b_pending = 0;
        r_pending = 0;
        ready_mode = 0;
        ready_percent = 100;
        sink_words.delete();
        stall_pending = 0;
        frames_seen = 0;
        words_seen = 0;
        partial_frames_dropped = 0;
        boundary_time.delete();
        release_rate_on = 0;
        release_boundary_seen = -1;
        release_words = 0;
        release_words_total = 0;
        release_cycles_total = 0;

        // traffic
        burst_ids = 0;
        sent_bursts = 0;
        max_skew_seen = 0.0;
        min_skew_seen = 1.0e9;
        killed_lead_words = 0.0;
        release_check_on = 0;
        release_checked = 0;
        measure_on = 0;
        measured_bursts = 0;
        measured_words = 0;
        for (int source = 0; source < 32; source++) begin
            gen_sequence[source] = 0;
        end
        gen_epoch = 0;
        frag_max = 1;
        marker_pattern_percent = 0;
        traffic_slot = -1;
        traffic_epoch = 0;
        faults.delete();
        traffic_plan = '{default: '0};
        follow_model = 1;
    endtask

    // Reset values, then a schedule in the shadow table and the swap that starts it.
    task automatic bring_up(bit [27:0] plan[64]);
        bit [31:0] data;
        read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after power-up");
        write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
        model.sticky = 0;
        read_expect(REG_STICKY, 32'h0, 32'hFFFF_FFFF, "STICKY cleared");
        check_status("reset");
        check_free_pages("reset");
        load_shadow(plan);
        arm_swap();
        check_status("started");
    endtask

    // ------------------------------------------------------------------
    // runs
    // ------------------------------------------------------------------

    // Places the next burst so that its marker leaves one lane on a given edge, with
    // the other lanes up to one word later.
    task automatic send_burst_on_edge(obr_tb_burst b, int lane, longint lane_edge);
        real saved[4] = skew_words;
        bit lane_free = lane_edge_now(lane) + 2 <= lane_edge;
        for (int other = 0; other < 4; other++) begin
            if (lane_next[other] > lane_edge_now(other) + 1) begin
                lane_free = 0;
            end
        end
        for (int other = 0; other < 4; other++) begin
            skew_words[other] = (other == lane) ? 0.0 : 1.0;
        end
        send_burst(b, 0, lane_time(lane, lane_edge) - 1.0, 0.5);
        if (lane_free && (lane_time(lane, lane_edge) - b.marker_launch[lane] / 1ps > 0.5 ||
                          b.marker_launch[lane] / 1ps - lane_time(lane, lane_edge) > 0.5)) begin
            fail($sformatf("bench: burst %0d could not start on edge %0d of lane %0d (%0.1f ps, started %0.1f ps)",
                           b.id, lane_edge, lane, lane_time(lane, lane_edge), b.marker_launch[lane] / 1ps));
        end
        skew_words = saved;
    endtask

    // The edge of a lane that launches the first word taken after its reset ends:
    // the domain leaves reset on the second edge after the pin rises.
    function automatic longint first_edge_after_reset(int lane, realtime rise);
        return lane_first(lane, rise / 1ps) + 1;
    endfunction

    // A lane reset in the middle of one burst. The burst may be lost, and the next one,
    // whose marker comes on the first lane cycle after the reset, must arrive.
    task automatic lane_reset_in_burst(int lane, real offset_words, real length_ns);
        obr_tb_burst b;
        obr_tb_burst after;
        int slot;
        real now_ps;
        refresh_plan();
        slot = (traffic_slot < 0) ? 0 : traffic_slot;
        while (!traffic_plan[slot][0] || traffic_plan[slot][15]) begin
            slot = (slot + 1) % 64;
        end
        // The previous burst is read to its end first, because a lane reset also ends a
        // burst that the deskew still reads from the other lanes' buffers.
        wait_lanes_idle(30.0);
        model.window_begin(WINDOW_LANE);
        b = next_fragment(slot, traffic_plan[slot]);
        b.scrub_payload();
        send_burst(b);
        now_ps = $realtime / 1ps;
        if (b.marker_launch[lane] / 1ps + offset_words * LANE_PS > now_ps) begin
            #((b.marker_launch[lane] / 1ps + offset_words * LANE_PS - now_ps) * 1ps);
        end
        lane_reset_pulse(lane, length_ns);
        model.window_end();
        slot++;
        while (!traffic_plan[slot][0]) begin
            slot++;
        end
        after = next_fragment(slot, traffic_plan[slot]);
        send_burst_on_edge(after, lane, first_edge_after_reset(lane, lane_rise_time[lane]));
        traffic_slot = slot;
        for (slot = slot + 1; slot < 64; slot++) begin
            if (traffic_plan[slot][0]) begin
                send_burst(next_fragment(slot, traffic_plan[slot]));
            end
            if (traffic_plan[slot][15]) begin
                break;
            end
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;
    endtask

    task automatic wait_slot(int epoch, int slot);
        while (!(traffic_epoch > epoch || (traffic_epoch == epoch && traffic_slot >= slot))) begin
            #1ns;
        end
    endtask

    task automatic wait_frames_out(real limit_ns = 5000.0);
        realtime deadline = $realtime + limit_ns * 1ns;
        while (model.must_pending() > 0 && $realtime < deadline) begin
            #10ns;
        end
    endtask

    // sustained full rate: the activity for power and the throughput figure
    task automatic run_workload();
        bit [27:0] plan_a[64];
        bit [27:0] plan_b[64];
        real gbps;
        int bursts_before;
        longint accepted_before;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        skew_words = '{0.0, 2.0, 1.0, 3.0};
        power_up();
        plan_uniform(plan_a, 32, 17);
        for (int slot = 0; slot < 64; slot++) begin
            plan_b[slot] = make_entry(slot < 32, (slot * 5 + 3) % 32, 1 + (slot * 7) % 16, slot == 31);
        end
        bring_up(plan_a);
        ready_mode = 1;
        ready_percent = 97;
        marker_pattern_percent = 2;
        run_epoch();

        // measured window: every burst from here on, with no lane idle
        measure_on = 1;
        release_rate_on = 1;
        accepted_before = model.count_min[BURSTS_OK];
        fork
            begin
                run_epochs(2);
                frag_max = 2;
                run_epochs(4);
            end
            begin
                load_shadow(plan_b);
                wait_slot(3, 6);
                if (traffic_epoch != 3 || traffic_slot > 24) begin
                    fail("bench: the second schedule was loaded too late");
                end
                arm_swap();
                check_status("armed in workload");
            end
        join
        measure_on = 0;
        drain("workload");
        release_rate_on = 0;
        close_release();

        gbps = measured_words * 256.0 / ((measure_end_ps - measure_start_ps) / 1000.0);
        if (model.count_min[BURSTS_OK] - accepted_before != measured_bursts) begin
            fail($sformatf("workload: %0d of %0d bursts accepted", model.count_min[BURSTS_OK] - accepted_before,
                           measured_bursts));
        end
        $display("workload: %0d bursts, %0d lane words in %0.1f ns, %0d frames out",
                 measured_bursts, measured_words, (measure_end_ps - measure_start_ps) / 1000.0, frames_seen);
        $display("FIGURE throughput_gbps %0.3f", gbps);
        if (release_cycles_total > 0) begin
            $display("FIGURE release_words_per_cycle %0.3f", real'(release_words_total) / release_cycles_total);
        end
    endtask

    // 6 words of lane skew, lanes at +100 and -100 ppm, bursts up to 511 words
    task automatic run_deskew();
        bit [27:0] plan[64];
        real skews[6][4] = '{'{0.0, 6.0, 0.0, 6.0}, '{0.0, 6.0, 6.0, 0.0}, '{6.0, 0.0, 6.0, 0.0},
                             '{0.0, 3.0, 6.0, 1.0}, '{2.0, 6.0, 0.0, 4.0}, '{6.0, 6.0, 6.0, 0.0}};

        // Lanes 0 and 1 run at +100 ppm, lanes 2 and 3 at -100 ppm. Lane 1 rises 1 ps
        // before lane 0, and lane 3 before lane 2, so that a late lane of the same pair
        // lands 6 words after the early one less 1 ps in every burst.
        lanes_start(1279.872, 1279.872, 1280.128, 1280.128);
        lane_phase_ps[1] = lane_phase_ps[0] + lane_period_ps[0] - 1.0;
        lane_phase_ps[3] = lane_phase_ps[2] + lane_period_ps[2] - 1.0;
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        plan[0] = make_entry(1, 0, 100, 0);
        plan[1] = make_entry(1, 1, 1, 0);
        plan[2] = make_entry(1, 2, 17, 0);
        plan[3] = make_entry(1, 3, 40, 0);
        plan[4] = make_entry(1, 4, 511, 1);
        bring_up(plan);
        ready_mode = 0;
        marker_pattern_percent = 3;
        for (int config_index = 0; config_index < 6; config_index++) begin
            skew_words = skews[config_index];
            // a gap of its own on an early lane keeps the spread within 6 words
            if (config_index >= 2) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (skew_words[lane] == 0.0) begin
                        add_fault(traffic_epoch, 4, FAULT_LANE_GAP, lane + 4 * (1 + config_index));
                        break;
                    end
                end
            end
            run_epoch();
            wait_frames_out();
        end
        drain("deskew");
        $display("deskew: lane skew at burst start from %0.2f to %0.2f words", min_skew_seen, max_skew_seen);
        if (max_skew_seen < 5.9) begin
            fail($sformatf("bench: deskew run reached only %0.2f words of skew", max_skew_seen));
        end
    endtask

    // each reset alone in mid-traffic, and an access in the first cycle after it
    task automatic run_resets();
        bit [27:0] plan[64];
        bit [27:0] plan_s[64];
        bit [27:0] plan_t[64];
        bit host_done;
        bit [31:0] data;
        int response;
        lanes_start(1280.05, 1279.95, 1280.0, 1280.1);
        skew_words = '{0.0, 1.0, 2.0, 3.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 16, slot, 4 + (slot * 5) % 9, slot == 15);
        end
        bring_up(plan);
        ready_mode = 1;
        ready_percent = 90;
        run_epoch();

        // cfg reset alone: the datapath runs on and SCRATCH clears
        write_expect(REG_SCRATCH, 32'hA5A5_5A5A, RESP_OKAY, "SCRATCH");
        fork
            run_epochs(2);
            begin
                wait_slot(1, 4);
                fork
                    begin
                        axil_read(REG_STATUS, data, response);
                        if (response != RESP_NONE && response != RESP_OKAY) begin
                            fail($sformatf("read ended by a cfg reset answered %0d", response));
                        end
                    end
                    begin
                        #3.3ns;
                        cfg_reset_pulse(32.0);
                    end
                join
                @(posedge cfg_clk);
                read_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after cfg reset");
                read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfg reset");
                check_status("after cfg reset");
            end
        join
        drain("cfg reset");

        // core reset alone: what was in flight is lost, later bursts are dropped as not
        // running until the host starts the schedule again
        fork
            run_epochs(4);
            begin
                wait_slot(traffic_epoch, 6);
                #4.7ns;
                model.window_begin(WINDOW_RESET);
                fork
                    core_reset_pulse(32.0);
                    begin
                        #6ns;
                        read_expect(REG_CORE_STATE, 32'h1, 32'hFFFF_FFFF, "CORE_STATE in a core reset");
                        read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after core reset");
                        if ($realtime < core_out_of_reset_time()) begin
                            fail("STICKY read finished while the core was in reset");
                        end
                        read_expect(REG_CORE_STATE, 32'h0, 32'hFFFF_FFFF, "CORE_STATE after a core reset");
                    end
                join
                #40ns;
                model.window_end();
                write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
                model.sticky = 0;
                check_status("after core reset");
                read_expect(REG_FREE_PAGES, PAGES, 32'hFFFF_FFFF, "FREE_PAGES after core reset");
                wait_mid_epoch(2, 3);
                model.window_begin(WINDOW_START);
                #40ns;
                arm_swap();
                model.window_end();
                check_status("restarted");
            end
        join
        drain("core reset");

        // a core reset alone in a shadow load, after an odd number of swaps
        for (int slot = 0; slot < 64; slot++) begin
            plan_s[slot] = make_entry(slot < 16, (slot * 5 + 4) % 32, 3 + (slot * 3) % 8, slot == 15);
            plan_t[slot] = make_entry(slot < 16, (slot * 9 + 5) % 32, 4 + slot % 5, slot == 15);
        end
        if (model.active != 1) begin
            fail("bench: expected table 1 active after an odd number of swaps");
        end
        host_done = 0;
        fork
            begin
                while (!host_done) begin
                    run_epoch();
                end
                run_epochs(2);
            end
            begin
                load_shadow(plan_s, 0, 19);
                fork
                    load_shadow_until_reset(plan_s, 20, 63);
                    begin
                        #37ns;
                        model.window_begin(WINDOW_RESET);
                        traffic_plan = plan_s;
                        core_reset_pulse(32.0);
                    end
                join
                #40ns;
                model.window_end();
                read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after core reset");
                write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
                model.sticky = 0;
                check_status("core reset in a shadow load");
                load_shadow(plan_s);
                wait_mid_epoch(2, 3);
                model.window_begin(WINDOW_START);
                #40ns;
                arm_swap();
                model.window_end();
                host_done = 1;
            end
        join
        check_shadow(0, 63);
        drain("core reset in a shadow load");

        // a cfg reset alone while a swap is armed
        load_shadow(plan_t);
        fork
            run_epochs(2);
            begin
                wait_mid_epoch(2, 3);
                arm_swap();
                cfg_reset_pulse(32.0);
                @(posedge cfg_clk);
                check_status("armed across a cfg reset");
                read_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after cfg reset");
            end
        join
        drain("cfg reset with a swap armed");

        // lane reset alone
        lane_reset_in_burst(2, 4.0, 32.0);
        run_epoch();
        drain("lane reset");
    endtask

    task automatic wait_core_ready();
        while ($realtime <= core_out_of_reset_time() + 2.0 * core_period_ps * 1ps || !rst_core_n) begin
            #1ns;
        end
        @(posedge cfg_clk);
    endtask

    task automatic wait_mid_epoch(int low = 2, int high = 4);
        while (!(traffic_slot >= low && traffic_slot <= high)) begin
            #1ns;
        end
    endtask

    // Shadow writes that stop at a core reset. The write in flight then may or may not
    // have reached the table that was the shadow before the reset.
    task automatic load_shadow_until_reset(bit [27:0] plan[64], int from, int to);
        int response;
        int shadow = 1 - model.active;
        realtime started = $realtime;
        for (int slot = from; slot <= to; slot++) begin
            bit [27:0] entry = plan[slot];
            realtime issued = $realtime;
            entry[27:16] = $urandom;
            axil_write(REG_SHADOW + 12'(4 * slot), {4'h0, entry}, response);
            if (core_fall_time >= issued) begin
                model.tables_other[shadow][slot] = entry;
                model.table_either[shadow][slot] = 1;
                break;
            end
            if (response != RESP_OKAY) begin
                fail($sformatf("shadow write of slot %0d answered %0d", slot, response));
            end
            model.tables[shadow][slot] = entry;
            model.table_known[shadow][slot] = 1;
            model.table_either[shadow][slot] = 0;
        end
    endtask

    // register map, access rules and the order of a write and a read offered together
    task automatic register_checks();
        bit [31:0] data;
        int response;
        int read_response;
        bit [11:0] unnamed[7] = '{12'h00C, 12'h020, 12'h0FC, 12'h148, 12'h3FC, 12'h500, 12'hFFC};
        bit [27:0] entry;

        write_expect(REG_ID, 32'hFFFF_FFFF, RESP_OKAY, "ID write");
        read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        write_expect(REG_SCRATCH, 32'h1234_5678, RESP_OKAY, "SCRATCH");
        read_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH");
        axil_write(REG_SCRATCH, 32'hAABB_CCDD, response, 4'b0101);
        read_expect(REG_SCRATCH, 32'h12BB_56DD, 32'hFFFF_FFFF, "SCRATCH byte strobes");
        read_expect(REG_CORE_STATE, 32'h0, 32'hFFFF_FFFF, "CORE_STATE");
        read_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads zero");
        write_expect(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "STATUS write");
        write_expect(REG_FREE_PAGES, 32'h0, RESP_OKAY, "FREE_PAGES write");
        write_expect(REG_COUNT, 32'h55, RESP_OKAY, "COUNT write");
        read_expect(REG_FREE_PAGES, PAGES, 32'hFFFF_FFFF, "FREE_PAGES");
        check_status("before any schedule");
        foreach (unnamed[i]) begin
            write_expect(unnamed[i], 32'h0, RESP_DECERR, "unnamed address");
            axil_read(unnamed[i], data, response);
            if (response != RESP_DECERR) begin
                fail($sformatf("read of unnamed address %h answered %0d", unnamed[i], response));
            end
        end

        // address bits 1:0 are ignored
        read_expect(REG_ID + 12'h002, ID_VALUE, 32'hFFFF_FFFF, "ID at byte 2");
        write_expect(REG_SCRATCH + 12'h003, 32'h0BAD_F00D, RESP_OKAY, "SCRATCH at byte 3");
        read_expect(REG_SCRATCH + 12'h001, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH at byte 1");

        // partial strobes on CONTROL and SHADOW change nothing
        axil_write(REG_CONTROL, 32'h1, response, 4'b0001);
        if (response != RESP_SLVERR) begin
            fail($sformatf("CONTROL write with strobe 0001 answered %0d", response));
        end
        check_status("after a refused swap");
        entry = 28'h00A_BCDE;
        write_expect(REG_SHADOW + 12'(4 * 40), {4'h0, entry}, RESP_OKAY, "SHADOW");
        model.shadow_written(40, entry, 1);
        axil_write(REG_SHADOW + 12'(4 * 40), 32'h0FFF_FFFF, response, 4'b1110);
        if (response != RESP_SLVERR) begin
            fail($sformatf("SHADOW write with strobe 1110 answered %0d", response));
        end
        check_shadow(40, 40);

        // a write and a read offered in the same cycle: the write is served first
        fork
            axil_write(REG_SCRATCH, 32'hCAFE_F00D, response);
            axil_read(REG_SCRATCH, data, read_response);
        join
        if (response != RESP_OKAY || read_response != RESP_OKAY || data != 32'hCAFE_F00D) begin
            fail($sformatf("SCRATCH write and read together: %0d %0d %h", response, read_response, data));
        end
        entry = 28'h123_4567;
        fork
            axil_write(REG_SHADOW + 12'(4 * 41), {4'hF, entry}, response);
            axil_read(REG_SHADOW + 12'(4 * 41), data, read_response);
        join
        if (response != RESP_OKAY || read_response != RESP_OKAY || data != {4'h0, entry}) begin
            fail($sformatf("SHADOW write and read together: %0d %0d %h", response, read_response, data));
        end
        model.shadow_written(41, entry, 1);

        // responses held while bready and rready wait
        axil_ready_delay = 3;
        write_expect(REG_SCRATCH, 32'h5EED_0001, RESP_OKAY, "SCRATCH with a late bready");
        read_expect(REG_SCRATCH, 32'h5EED_0001, 32'hFFFF_FFFF, "SCRATCH with a late rready");
        read_expect(REG_STATUS, {29'h0, model.active[0], model.running, model.armed}, 32'hFFFF_FFFF,
                    "STATUS with a late rready");
        write_expect(REG_SHADOW + 12'(4 * 42), 32'h0000_0042, RESP_OKAY, "SHADOW with a late bready");
        model.shadow_written(42, 28'h000_0042, 1);
        axil_ready_delay = 0;

        // STICKY clears only on a one
        write_expect(REG_STICKY, 32'h0, RESP_OKAY, "STICKY write 0");
        read_expect(REG_STICKY, {31'h0, model.sticky}, 32'hFFFF_FFFF, "STICKY kept");
        write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
        model.sticky = 0;
        read_expect(REG_STICKY, 32'h0, 32'hFFFF_FFFF, "STICKY cleared");
    endtask

    // Power-up with valid lane words, none of them a marker, on every lane from before the
    // first lane edge through the whole first reset, and the bursts of slots 1 and up of
    // epoch 0 back to back right behind them, so that no lane is idle before the bursts. The
    // schedule is not running then, so each burst that passes the deskew is counted in
    // NOT_RUNNING, and every one must, because all their words arrive after the lanes have
    // left reset. It must come first, before the first lane edge.
    // In this two-state simulation every flop starts at zero and the case passes on any design
    // that clears its lanes at reset. It is aimed at the gate-level runs from random and
    // all-ones starts, where a lane that kept a report of markers from before the reset would
    // drop these bursts.
    task automatic busy_through_first_reset(int bursts);
        lane_entry_t placed[$];
        for (int lane = 0; lane < 4; lane++) begin
            lane_next[lane] = 32;
        end
        for (int slot = 1; slot <= bursts; slot++) begin
            obr_tb_burst b = new_burst(slot % 32, slot, slot % 3, 0, 1, 1, 0);
            place_burst(b, 0.0);
            sent_bursts++;
            model.burst(b);
        end

        // random words in front of each lane's first marker
        for (int lane = 0; lane < 4; lane++) begin
            placed = lane_entries[lane];
            lane_entries[lane].delete();
            for (longint lane_edge = 0; lane_edge < placed[0].lane_edge; lane_edge++) begin
                lane_put(lane, lane_edge, busy_word());
            end
            foreach (placed[i]) begin
                lane_entries[lane].push_back(placed[i]);
            end
        end

        // The word that the first lane edge takes is the one on the pins before it.
        fork
            begin
                #1ps;
                for (int lane = 0; lane < 4; lane++) begin
                    lane_data[lane] = busy_word();
                end
                lane_valid = 4'b1111;
            end
        join_none
    endtask

    function automatic bit [63:0] busy_word();
        bit [63:0] word = {$urandom, $urandom};
        if (word[63:16] == MARKER_PATTERN) begin
            word[63] = !word[63];
        end
        return word;
    endfunction

    task automatic judge_busy_power_up();
        bit [31:0] data;
        int response;
        wait_lanes_idle(60.0);
        axil_read(REG_COUNT + 12'(4 * NOT_RUNNING), data, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("power-up with busy lanes: NOT_RUNNING read answered %0d", response));
        end else if (data != model.count_min[NOT_RUNNING]) begin
            fail($sformatf("power-up with valid words on every lane through the first reset: %0d of the %0d bursts of epoch 0 behind them were lost (NOT_RUNNING %0d)",
                           model.count_min[NOT_RUNNING] - data, model.count_min[NOT_RUNNING], data));
        end
        check_counters("power-up with busy lanes");
    endtask

    // the resets at their minimum length, alone and together, across transfers
    task automatic run_reset_sweep();
        bit [27:0] plan[64];
        bit [31:0] data;
        int response;
        realtime taken;
        real status_fall_ps[7] = '{50.0, 150.0, 500.0, 900.0, 1000.0, 1400.0, 1830.0};
        lanes_start(1279.9, 1280.1, 1280.0, 1279.95);
        skew_words = '{1.0, 0.0, 2.0, 0.0};
        busy_through_first_reset(59);
        power_up(32.0);
        read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
        judge_busy_power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, slot + 8, 8, slot == 7);
        end

        // core reset in each cycle of a shadow write
        for (int step = 0; step < 20; step++) begin
            bit [27:0] value = 28'($urandom);
            fork
                axil_write(REG_SHADOW + 12'(4 * 5), {4'h0, value}, response);
                begin
                    @(posedge cfg_clk);
                    #((step * core_period_ps + 150.0) * 1ps);
                    core_reset_pulse(32.0);
                end
            join
            wait_core_ready();
            if (response == RESP_OKAY) begin
                model.shadow_written(5, value, 1);
            end else if (response == RESP_SLVERR && last_reset_effect != 0) begin
                model.shadow_written(5, value, 2);
            end else begin
                fail($sformatf("shadow write with a core reset %0d cycles in answered %0d", step, response));
                model.shadow_written(5, value, 2);
            end
            check_shadow(5, 5);
            read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after a core reset");
            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
            check_status("after a core reset");
        end

        // core reset in each cycle of a counter read, with one event counted before it
        for (int step = 0; step < 16; step++) begin
            send_burst(new_burst(3, 2, 4, 0, 1, 1, 0));
            wait_lanes_idle(40.0);
            fork
                axil_read(REG_COUNT + 12'(4 * NOT_RUNNING), data, response);
                begin
                    @(posedge cfg_clk);
                    #((step * core_period_ps + 150.0) * 1ps);
                    core_reset_pulse(32.0);
                end
            join
            taken = last_access_taken;
            wait_core_ready();
            if (response == RESP_OKAY) begin
                if (last_reset_effect == 0 && core_fall_time > taken && data != 1) begin
                    fail($sformatf("counter read before a core reset gave %0d, expected 1", data));
                end
                if (last_reset_effect == 0 && core_fall_time < taken && data != 0) begin
                    fail($sformatf("counter read after a core reset gave %0d, expected 0", data));
                end
                if (last_reset_effect == 1 && data != 1) begin
                    fail($sformatf("counter read answered across a core reset gave %0d, expected 1", data));
                end
            end else if (response != RESP_SLVERR || last_reset_effect == 0) begin
                fail($sformatf("counter read with a core reset %0d cycles in answered %0d", step, response));
            end
        end

        // core reset just after a cfg edge, around the raising of a STATUS read's arvalid
        foreach (status_fall_ps[step]) begin
            fork
                axil_read(REG_STATUS, data, response);
                begin
                    @(posedge cfg_clk);
                    #(status_fall_ps[step] * 1ps);
                    core_reset_pulse(32.0);
                end
            join
            taken = last_access_taken;
            wait_core_ready();
            if (core_in_reset_at(taken) && taken - core_fall_time > 3.0 * core_period_ps * 1ps) begin
                fail($sformatf("core reset %0.2f ns after a cfg edge with a STATUS read offered from 0.10 ns: arready rose while the core was in reset, and the read was taken %0.2f ns after the fall",
                               status_fall_ps[step] / 1000.0, (taken - core_fall_time) / 1ns));
            end
            if (response != RESP_OKAY && !(response == RESP_SLVERR && last_reset_effect != 0)) begin
                fail($sformatf("STATUS read with a core reset %0.2f ns after a cfg edge answered %0d",
                               status_fall_ps[step] / 1000.0, response));
            end
        end

        // core reset in each cycle of a swap request: whatever it did, the reset undoes it
        for (int step = 0; step < 12; step++) begin
            fork
                axil_write(REG_CONTROL, 32'h1, response);
                begin
                    @(posedge cfg_clk);
                    #((step * core_period_ps + 350.0) * 1ps);
                    core_reset_pulse(32.0);
                end
            join
            wait_core_ready();
            if (response != RESP_OKAY && !(response == RESP_SLVERR && last_reset_effect != 0)) begin
                fail($sformatf("swap request with a core reset %0d cycles in answered %0d", step, response));
            end

            // a request taken after the reset ended starts the schedule
            if (response == RESP_OKAY && last_access_taken > core_out_of_reset_time()) begin
                model.swap_armed();
            end
            check_status("swap request across a core reset");
        end
        write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
        model.sticky = 0;

        // cfg reset in each cycle of a shadow write and of a counter read
        write_expect(REG_SHADOW + 12'(4 * 6), 32'h0123_4567, RESP_OKAY, "SHADOW");
        model.shadow_written(6, 28'h123_4567, 1);
        for (int step = 0; step < 14; step++) begin
            bit [27:0] value = 28'($urandom);
            fork
                axil_write(REG_SHADOW + 12'(4 * 6), {4'h0, value}, response);
                begin
                    @(posedge cfg_clk);
                    #((step * core_period_ps + 150.0) * 1ps);
                    cfg_reset_pulse(32.0);
                end
            join
            repeat (2) @(posedge cfg_clk);
            if (response == RESP_OKAY) begin
                model.shadow_written(6, value, 1);
            end else if (response == RESP_NONE) begin
                model.shadow_written(6, value, 2);
            end else begin
                fail($sformatf("shadow write with a cfg reset %0d cycles in answered %0d", step, response));
            end
            check_shadow(6, 6);
            fork
                axil_read(REG_COUNT + 12'(4 * NOT_RUNNING), data, response);
                begin
                    @(posedge cfg_clk);
                    #((step * core_period_ps + 150.0) * 1ps);
                    cfg_reset_pulse(32.0);
                end
            join
            repeat (2) @(posedge cfg_clk);
            if (response != RESP_OKAY && response != RESP_NONE) begin
                fail($sformatf("counter read with a cfg reset %0d cycles in answered %0d", step, response));
            end
            read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cfg reset");
        end

        // lane reset in each cycle of a burst
        load_shadow(plan);
        arm_swap();
        ready_mode = 1;
        ready_percent = 70;
        for (int step = 0; step < 14; step++) begin
            lane_reset_in_burst(step % 4, step + 0.37 * (step % 3), 32.0);
        end
        drain("lane reset sweep");

        // every reset at once from a disturbed state
        fork
            junk_on_lanes(300.0);
            begin
                for (int i = 0; i < 6; i++) begin
                    axil_write(REG_SCRATCH, $urandom, response);
                    axil_read(REG_STATUS, data, response);
                end
            end
        join
        ready_mode = 1;
        ready_percent = 50;
        fork
            core_reset_pulse(32.0);
            cfg_reset_pulse(32.0);
            lane_reset_pulse(0, 32.0);
            lane_reset_pulse(1, 32.0);
            lane_reset_pulse(2, 32.0);
            lane_reset_pulse(3, 32.0);
        join
        wait_core_ready();
        repeat (2) @(posedge cfg_clk);
        for (int lane = 0; lane < 4; lane++) begin
            lane_next[lane] = lane_edge_now(lane) + 4;
        end
        model.sticky = 1;
        bring_up(plan);
        check_counters("after every reset");
        run_epochs(2);

        // every reset at once in mid-traffic
        fork
            run_epochs(2);
            begin
                wait_mid_epoch(3, 4);
                #2.3ns;
                model.window_begin(WINDOW_RESET);
                fork
                    core_reset_pulse(32.0);
                    cfg_reset_pulse(32.0);
                    lane_reset_pulse(0, 32.0);
                    lane_reset_pulse(1, 32.0);
                    lane_reset_pulse(2, 32.0);
                    lane_reset_pulse(3, 32.0);
                join
                #40ns;
                model.window_end();
            end
        join
        wait_lanes_idle(40.0);
        check_counters("every reset in mid-traffic");
        bring_up(plan);
        run_epochs(2);
        drain("after every reset");
    endtask

    // random words on every lane, markers among them, with no care for bursts
    task automatic junk_on_lanes(real length_ns);
        realtime stop = $realtime + length_ns * 1ns;
        for (int lane = 0; lane < 4; lane++) begin
            longint lane_edge = lane_edge_now(lane) + 3;
            if (lane_edge < lane_next[lane]) begin
                lane_edge = lane_next[lane];
            end
            while (lane_time(lane, lane_edge) * 1ps < stop) begin
                bit [63:0] word = {$urandom, $urandom};
                if ($urandom % 4 == 0) begin
                    word = {MARKER_PATTERN, 8'h00, 8'($urandom % 4)};
                end
                if ($urandom % 3 != 0) begin
                    lane_put(lane, lane_edge, word);
                end
                lane_edge++;
            end
            lane_next[lane] = lane_edge;
        end
        #(length_ns * 1ns);
    endtask

    // A new plan for a running schedule: the swap is armed, and the burst of the
    // current end-of-epoch slot alone makes the boundary that applies it.
    task automatic switch_plan(bit [27:0] plan[64]);
        int last_slot = 0;
        refresh_plan();
        load_shadow(plan);
        arm_swap();
        for (int slot = 0; slot < 64; slot++) begin
            if (traffic_plan[slot][15]) begin
                last_slot = slot;
                break;
            end
        end
        run_epoch(last_slot);
        wait_lanes_idle(40.0);
    endtask

    // schedule loads and swaps, register rules, silent sources and a corrupted slot number
    task automatic run_schedule();
        bit [27:0] plan_p[64];
        bit [27:0] plan_q[64];
        bit [27:0] plan[64];
        bit [27:0] plan_away[64];
        bit [31:0] data;
        int response;
        bit host_done;
        lanes_start(1280.1, 1279.9, 1280.0, 1280.05);
        skew_words = '{1.0, 0.0, 2.0, 0.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan_p[slot] = make_entry(slot < 20, (slot * 3) % 32, 2 + slot % 8, slot == 19);
            plan_q[slot] = make_entry(slot < 20, (slot * 3 + 1) % 32, 3 + (slot * 5) % 7, slot == 19);
        end
        read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after power-up");
        register_checks();
        ready_mode = 1;
        ready_percent = 85;

        // the first schedule, loaded while traffic already runs
        traffic_plan = plan_p;
        host_done = 0;
        fork
            begin
                while (!host_done) begin
                    run_epoch();
                end
                run_epochs(2);
            end
            begin
                load_shadow(plan_p);
                wait_mid_epoch(2, 3);
                model.window_begin(WINDOW_START);
                #40ns;
                arm_swap();
                model.window_end();
                host_done = 1;
            end
        join
        drain("first schedule");

        // shadow access refused while a swap is armed
        load_shadow(plan_q);
        fork
            run_epochs(2);
            begin
                wait_mid_epoch(2, 3);
                arm_swap();
                write_expect(REG_SHADOW + 12'(4 * 3), 32'h0000_0000, RESP_SLVERR, "shadow write while armed");
                axil_read(REG_SHADOW + 12'(4 * 3), data, response);
                if (response != RESP_SLVERR) begin
                    fail($sformatf("shadow read while armed answered %0d", response));
                end
                write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "second swap request");
                model.swap_armed();
                check_status("armed");
            end
        join
        check_status("swapped");
        check_shadow(0, 63);
        drain("armed swap");

        // silent slots, one of them the end of the epoch
        add_fault(traffic_epoch, 5, FAULT_SKIP);
        add_fault(traffic_epoch + 1, 19, FAULT_SKIP);
        add_fault(traffic_epoch + 2, 0, FAULT_SKIP);
        run_epochs(3);
        drain("silent slots");

        // source 9 leaves the schedule with a frame open, and its pages come back
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, slot == 0 ? 9 : slot, slot == 0 ? 100 : 3 + slot, slot == 7);
            plan_away[slot] = make_entry(slot < 8, slot == 0 ? 19 : slot, slot == 0 ? 10 : 3 + slot, slot == 7);
        end
        switch_plan(plan);
        add_fault(traffic_epoch, 0, FAULT_FIRST, 1);
        add_fault(traffic_epoch, 0, FAULT_LAST, 0);
        load_shadow(plan_away);
        fork
            run_epoch();
            begin
                wait_slot(traffic_epoch, 2);
                arm_swap();
            end
        join
        if (model.open_frame[9] == null) begin
            fail("bench: source 9 has no open frame to strand");
        end
        run_epoch();
        wait_frames_out();
        drain("source swapped away");
        if (model.count_min[FRAMES_AGED] < 1) begin
            fail("bench: the frame of source 9 never aged");
        end

        // The end-of-epoch burst goes missing while a swap is armed, so the next slot 0
        // header makes the boundary and must meet the new table, where its entry differs.
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, (slot * 5 + 11) % 32, 2 + (slot * 3) % 7, slot == 7);
        end
        load_shadow(plan);
        add_fault(traffic_epoch, 7, FAULT_SKIP);
        fork
            run_epoch();
            begin
                wait_slot(traffic_epoch, 2);
                arm_swap();
            end
        join
        follow_model = 0;
        traffic_plan = plan;
        run_epoch();
        follow_model = 1;
        check_status("swapped at a header");
        run_epoch();
        drain("boundary at a header with a swap armed");
    endtask

    // error bursts, one kind per slot, with good bursts around them
    task automatic run_errors();
        bit [27:0] plan[64];
        bit [27:0] plan_r[64];
        int first;
        lanes_start(1280.08, 1279.92, 1280.0, 1280.12);
        skew_words = '{0.0, 2.0, 1.0, 0.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        plan[0] = make_entry(1, 0, 5, 0);
        plan[1] = make_entry(1, 1, 9, 0);
        plan[2] = make_entry(1, 2, 0, 0);
        plan[3] = make_entry(1, 3, 17, 0);
        plan[4] = make_entry(1, 4, 1, 0);
        plan[5] = make_entry(0, 5, 3, 0);
        plan[6] = make_entry(1, 6, 8, 0);
        plan[7] = make_entry(1, 7, 260, 0);
        plan[8] = make_entry(1, 8, 4, 0);
        plan[9] = make_entry(1, 9, 12, 0);
        plan[10] = make_entry(1, 10, 2, 0);
        plan[11] = make_entry(1, 11, 7, 0);
        plan[12] = make_entry(1, 12, 3, 1);
        bring_up(plan);
        frag_max = 2;
        ready_mode = 1;
        ready_percent = 80;
        marker_pattern_percent = 5;
        first = traffic_epoch;

        // bad CRC, header check, source and length mismatch, invalid slot, silence,
        // a destroyed marker and header bits above 63 that only the CRC covers
        add_fault(first, 1, FAULT_BAD_CRC);
        add_fault(first, 3, FAULT_HEADER_BIT, 17);
        add_fault(first, 4, FAULT_SOURCE, 20);
        add_fault(first, 5, FAULT_SOURCE, 5);
        add_fault(first, 6, FAULT_LENGTH, 9);
        add_fault(first, 8, FAULT_SKIP);
        add_fault(first, 9, FAULT_KILL_MARKER, 2);
        add_fault(first, 10, FAULT_EXTRA_HEADER);

        // order errors, a stale marker tag, an empty frame, a lane overflow, a bad check
        // byte, and a CRC error on the burst that ends the epoch
        add_fault(first + 1, 0, FAULT_FIRST, 0);
        add_fault(first + 1, 0, FAULT_SEQUENCE, 5);
        add_fault(first + 1, 1, FAULT_STALE_TAG, 1);
        add_fault(first + 1, 2, FAULT_FIRST, 1);
        add_fault(first + 1, 2, FAULT_LAST, 1);
        add_fault(first + 1, 7, FAULT_OVERFLOW, 3);
        add_fault(first + 1, 11, FAULT_HEADER_BIT, 43);
        add_fault(first + 1, 12, FAULT_BAD_CRC);

        // a frame past 512 words, and a header that names the next slot
        add_fault(first + 2, 7, FAULT_FIRST, 1);
        add_fault(first + 2, 7, FAULT_LAST, 0);
        add_fault(first + 2, 9, FAULT_SLOT, 10);
        add_fault(first + 3, 7, FAULT_FIRST, 0);
        add_fault(first + 3, 7, FAULT_LAST, 1);
        add_fault(first + 3, 6, FAULT_FIRST, 1);
        add_fault(first + 3, 6, FAULT_LAST, 0);

        // a new first fragment over an open frame, and a lost end-of-epoch burst
        add_fault(first + 4, 6, FAULT_FIRST, 1);
        add_fault(first + 4, 12, FAULT_SKIP);
        add_fault(first + 5, 0, FAULT_KILL_MARKER, 0);
        add_fault(first + 5, 4, FAULT_KILL_MARKER, 3);
        for (int epoch = 0; epoch < 7; epoch++) begin
            run_epoch();
            drain($sformatf("errors, epoch %0d", epoch));
        end

        // a slot bit flipped while a swap is armed and frames are open
        plan_r = plan;
        for (int slot = 9; slot < 13; slot++) begin
            plan_r[slot] = make_entry(1, slot + 16, 2 + slot, slot == 12);
        end
        load_shadow(plan_r);
        add_fault(traffic_epoch, 9, FAULT_HEADER_BIT, 5 + 3);

        // frames left open before the flipped header would age at a false boundary
        for (int slot = 0; slot < 5; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_LAST, 0);
        end
        fork
            run_epoch();
            begin
                wait_slot(traffic_epoch, 2);
                arm_swap();
            end
        join
        run_epochs(2);
        drain("flipped slot bit");
    endtask

    // buffer pages: none free, pages back after a source leaves, the edge of the rule
    task automatic run_pages();
        bit [27:0] plan[64];
        bit [27:0] plan_away[64];
        lanes_start(LANE_PS, LANE_PS, 1280.05, 1279.95);
        skew_words = '{0.0, 1.0, 0.0, 1.0};
        power_up();

        // 16 bursts of 64 words take every page, and the rest of the epoch finds none.
        // The bad CRC of slot 15 hands its pages back while the free list is empty.
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 20, slot, slot == 18 ? 0 : 64, slot == 19);
        end
        bring_up(plan);
        ready_mode = 2;
        for (int slot = 0; slot < 17; slot++) begin
            obr_tb_burst b = next_fragment(slot, plan[slot]);
            traffic_slot = slot;
            b.bad_crc = slot == 15;
            send_burst(b);
            if (slot == 15) begin
                wait_lanes_idle(60.0);
                read_expect(REG_FREE_PAGES, 8, 32'hFFFF_FFFF, "FREE_PAGES after a bad CRC on the last pages");
            end
        end
        wait_lanes_idle(60.0);
        read_expect(REG_FREE_PAGES, 0, 32'hFFFF_FFFF, "FREE_PAGES with every page taken");
        run_epoch(17);
        wait_lanes_idle(2000.0);
        check_counters("no pages, tready low");
        ready_mode = 0;
        drain("no pages");

        // a frame of exactly 512 words, and one that would pass it
        for (int slot = 0; slot < 64; slot++) begin
            plan_away[slot] = make_entry(slot < 3, 30, slot == 0 ? 511 : slot, slot == 2);
        end
        switch_plan(plan_away);
        wait_frames_out();
        add_fault(traffic_epoch, 0, FAULT_LAST, 0);
        add_fault(traffic_epoch + 1, 0, FAULT_LAST, 0);
        add_fault(traffic_epoch + 1, 1, FAULT_LAST, 0);
        repeat (3) begin
            run_epoch();
            wait_frames_out();
        end
        drain("512-word frames");

        // 64 slots of one-word frames, then 32 slots of 17-word frames, at full rate
        plan_uniform(plan, 64, 1);
        switch_plan(plan);
        release_check_on = 1;
        release_checked = model.boundaries;
        run_epochs(3);
        plan_uniform(plan_away, 32, 17, 1, 7);
        load_shadow(plan_away);
        fork
            run_epochs(1);
            begin
                wait_slot(traffic_epoch, 10);
                arm_swap();
            end
        join
        run_epochs(3);
        release_check_on = 0;
        drain("edge of the schedule rule");

        // Page churn: dropped chains, aged frames and released pages return in every
        // order, so that each page in turn ends a chain and a free list.
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 24, (slot * 7 + 5) % 32, 1 + (slot * 5) % 12, slot == 23);
        end
        switch_plan(plan);
        frag_max = 3;
        ready_mode = 1;
        ready_percent = 70;
        for (int epoch = 0; epoch < 8; epoch++) begin
            for (int slot = 0; slot < 24; slot++) begin
                int draw = $urandom % 100;
                if (draw < 15) begin
                    add_fault(traffic_epoch, slot, FAULT_BAD_CRC);
                end else if (draw < 20 && slot != 23) begin
                    add_fault(traffic_epoch, slot, FAULT_SKIP);
                end else if (draw < 24) begin
                    add_fault(traffic_epoch, slot, FAULT_SEQUENCE, 3);
                end
            end
            run_epoch();
            wait_frames_out();
        end
        frag_max = 1;
        run_epoch();
        drain("page churn");
        fill_every_page("every page after page churn");
    endtask

    // release under back-pressure, and one-word frames read from bank 0 while a long burst writes
    task automatic run_backpressure();
        bit [27:0] plan[64];
        longint aged_before;
        int opened;
        lanes_start(LANE_PS, 1279.95, 1280.05, LANE_PS);
        skew_words = '{2.0, 0.0, 1.0, 3.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 49, slot == 0 ? 31 : (slot - 1) % 31, slot == 0 ? 200 : 1, slot == 48);
        end
        bring_up(plan);
        ready_mode = 0;
        release_check_on = 1;
        release_checked = model.boundaries;
        run_epochs(4);
        release_check_on = 0;
        drain("one-word frames against a long burst");

        // random tready, with time for each release
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 16, slot * 2, 1 + (slot * 11) % 24, slot == 15);
        end
        switch_plan(plan);
        frag_max = 2;
        ready_mode = 1;
        ready_percent = 30;
        repeat (3) begin
            run_epoch();
            wait_frames_out();
        end

        // tready held low while frames wait, then released
        ready_mode = 2;
        run_epoch();
        #1500ns;
        ready_mode = 1;
        ready_percent = 60;
        run_epoch();
        wait_frames_out();
        frag_max = 1;
        ready_mode = 0;
        run_epoch();
        drain("back-pressure");

        // Aged chains and dropped first fragments return while the release frees the
        // pages of one-word frames, often in the same cycle, and the random choice of who
        // opens a frame shuffles the free list so that every page in turn ends such a
        // chain. Sources 0 to 23 open frames in one epoch and stay silent in the next,
        // where they age.
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 48, slot < 24 ? slot : 24 + slot % 8, slot < 24 ? 1 + (slot * 5) % 12 : 1,
                                    slot == 47);
        end
        switch_plan(plan);
        ready_mode = 0;
        aged_before = model.count_min[FRAMES_AGED];
        opened = 0;
        for (int pair = 0; pair < 40; pair++) begin
            for (int slot = 24; slot < 47; slot++) begin
                if ($urandom % 100 < 20) begin
                    add_fault(traffic_epoch + $urandom % 2, slot, FAULT_SKIP);
                end
            end
            for (int slot = 0; slot < 24; slot++) begin
                if ($urandom % 100 < 75) begin
                    add_fault(traffic_epoch, slot, FAULT_FIRST, 1);
                    add_fault(traffic_epoch, slot, FAULT_LAST, 0);
                    if (slot < 6 && $urandom % 100 < 30) begin
                        add_fault(traffic_epoch, slot, FAULT_BAD_CRC);
                    end else begin
                        opened++;
                    end
                end else begin
                    add_fault(traffic_epoch, slot, FAULT_SKIP);
                end
                add_fault(traffic_epoch + 1, slot, FAULT_SKIP);
            end
            run_epochs(2);
        end
        drain("aged chains against released pages");
        if (model.count_min[FRAMES_AGED] - aged_before < opened) begin
            fail("bench: fewer frames aged than planned");
        end
        fill_every_page("every page after aged chains");
    endtask

    // bursts of one source that follow each other directly, with faults on either
    task automatic run_back_to_back();
        bit [27:0] plan[64];
        int first;
        lanes_start(LANE_PS, LANE_PS, 1280.1, 1279.9);
        skew_words = '{0.0, 1.0, 3.0, 2.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        plan[0] = make_entry(1, 1, 3, 0);
        plan[1] = make_entry(1, 7, 5, 0);
        plan[2] = make_entry(1, 7, 9, 0);
        plan[3] = make_entry(1, 7, 0, 0);
        plan[4] = make_entry(1, 2, 8, 0);
        plan[5] = make_entry(1, 8, 7, 0);
        plan[6] = make_entry(1, 8, 1, 0);
        plan[7] = make_entry(1, 8, 16, 0);
        plan[8] = make_entry(1, 3, 2, 0);
        plan[9] = make_entry(1, 4, 1, 1);
        bring_up(plan);
        ready_mode = 0;
        first = traffic_epoch;

        // 1: one frame over three slots; 2: CRC error on the first, the rest out of order
        for (int slot = 1; slot <= 7; slot++) begin
            add_fault(first, slot, FAULT_FIRST, slot == 1 || slot == 5);
            add_fault(first, slot, FAULT_LAST, slot == 3 || slot == 7);
            add_fault(first + 1, slot, FAULT_FIRST, slot == 1 || slot == 5);
            add_fault(first + 1, slot, FAULT_LAST, slot == 3 || slot == 7);
        end
        add_fault(first + 1, 1, FAULT_BAD_CRC);
        add_fault(first + 1, 5, FAULT_BAD_CRC);

        // 3: CRC error on the first, then a frame of its own right behind it
        for (int slot = 1; slot <= 7; slot++) begin
            add_fault(first + 2, slot, FAULT_FIRST, 1);
            add_fault(first + 2, slot, FAULT_LAST, 1);
        end
        add_fault(first + 2, 1, FAULT_BAD_CRC);
        add_fault(first + 2, 5, FAULT_BAD_CRC);
        add_fault(first + 2, 6, FAULT_BAD_CRC);

        // 4: CRC error in the middle; 5: wrong sequence in the middle
        for (int slot = 1; slot <= 7; slot++) begin
            add_fault(first + 3, slot, FAULT_FIRST, slot == 1 || slot == 5);
            add_fault(first + 3, slot, FAULT_LAST, slot == 3 || slot == 7);
            add_fault(first + 4, slot, FAULT_FIRST, slot == 1 || slot == 5);
            add_fault(first + 4, slot, FAULT_LAST, slot == 3 || slot == 7);
        end
        add_fault(first + 3, 2, FAULT_BAD_CRC);
        add_fault(first + 3, 6, FAULT_BAD_CRC);
        add_fault(first + 4, 2, FAULT_SEQUENCE, 1);
        add_fault(first + 4, 6, FAULT_SEQUENCE, 7);

        // 6: a second first fragment right behind an open one
        for (int slot = 1; slot <= 7; slot++) begin
            add_fault(first + 5, slot, FAULT_FIRST, slot != 3 && slot != 7 && slot != 6);
            add_fault(first + 5, slot, FAULT_LAST, slot == 3 || slot == 7);
        end

        // 7: frames that span epochs and fill pages to their last word
        run_epochs(6);
        frag_max = 4;
        ready_mode = 1;
        ready_percent = 75;
        run_epochs(6);
        drain("back-to-back");
    endtask

    // lane resets in mid-traffic on every lane, and a destroyed marker
    task automatic run_lane_reset();
        bit [27:0] plan[64];
        real offsets[6] = '{0.2, 1.1, 3.5, 9.0, 20.0, -3.0};
        lanes_start(1279.9, 1280.1, 1280.0, 1279.95);
        skew_words = '{0.0, 3.0, 1.0, 2.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 10, slot + 3, 4 + (slot * 7) % 27, slot == 9);
        end
        bring_up(plan);
        ready_mode = 1;
        ready_percent = 90;
        run_epoch();
        for (int lane = 0; lane < 4; lane++) begin
            lane_reset_in_burst(lane, offsets[lane], 32.0);
        end
        lane_reset_in_burst(1, offsets[4], 100.0);
        lane_reset_in_burst(3, offsets[5], 40.0);
        add_fault(traffic_epoch, 4, FAULT_KILL_MARKER, 1);
        add_fault(traffic_epoch + 1, 0, FAULT_KILL_MARKER, 3);
        add_fault(traffic_epoch + 1, 6, FAULT_STALE_TAG, 0);
        run_epochs(3);

        // two lanes reset together while a burst is read
        wait_lanes_idle(30.0);
        model.window_begin(WINDOW_LANE);
        begin
            obr_tb_burst b;
            refresh_plan();
            b = next_fragment(2, traffic_plan[2]);
            b.scrub_payload();
            send_burst(b);
            #((b.marker_launch[0] / 1ps + 5.0 * LANE_PS - $realtime / 1ps) * 1ps);
            fork
                lane_reset_pulse(0, 32.0);
                begin
                    #7ns;
                    lane_reset_pulse(2, 32.0);
                end
            join
        end
        model.window_end();
        run_epoch(4);
        run_epochs(2);
        drain("lane resets");
    endtask

    // Every page held at once by frames that wait behind a low tready, then sent. A page
    // link that went wrong earlier hands a page out twice here, which shows in the data.
    task automatic fill_every_page(string what);
        bit [27:0] plan[64];
        int last_slot = 0;

        // one epoch with only its end-of-epoch slot, so that every open frame ages
        frag_max = 1;
        ready_mode = 0;
        refresh_plan();
        while (!traffic_plan[last_slot][15]) begin
            last_slot++;
        end
        for (int slot = 0; slot < last_slot; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        add_fault(traffic_epoch, last_slot, FAULT_FIRST, 1);
        add_fault(traffic_epoch, last_slot, FAULT_LAST, 1);
        run_epoch();
        wait_frames_out();
        foreach (model.open_frame[source]) begin
            if (model.open_frame[source] != null) begin
                fail($sformatf("bench: source %0d still holds a frame before the fill", source));
            end
        end

        // 16 frames of 64 words take all 128 pages, and the one-word burst that ends the
        // epoch finds none
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 17, (slot * 3 + 2) % 32, slot < 16 ? 64 : 1, slot == 16);
        end
        switch_plan(plan);
        wait_frames_out();
        ready_mode = 2;
        run_epoch();
        wait_lanes_idle(60.0);
        read_expect(REG_FREE_PAGES, 0, 32'hFFFF_FFFF, $sformatf("%s: FREE_PAGES", what));
        ready_mode = 0;
        drain(what);
    endtask

    // Marker words on the lanes of a mask alone, each with some plain words behind it.
    // The held markers must go in exactly one discard, and the next burst must arrive.
    task automatic lone_markers(bit [3:0] lanes, int words_after, string what);
        bit [7:0] tag = {gen_epoch[1:0], 6'd0};
        wait_lanes_idle(30.0);
        for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane]) begin
                longint lane_edge = lane_edge_now(lane) + 2 + lane % 2;
                if (lane_edge < lane_next[lane]) begin
                    lane_edge = lane_next[lane];
                end
                lane_put(lane, lane_edge, {MARKER_PATTERN, 8'h00, tag});
                for (int w = 1; w <= words_after; w++) begin
                    bit [63:0] word = {$urandom, $urandom};
                    if (word[63:16] == MARKER_PATTERN) begin
                        word[63:16] = ~MARKER_PATTERN;
                    end
                    lane_put(lane, lane_edge + w, word);
                end
                lane_next[lane] = lane_edge + 1 + words_after;
            end
        end
        wait_lanes_idle(60.0);
        model.count(MARKER_DISCARDS);
        check_counters(what);

        // The next burst carries the same tag, so a marker still held would pair with it.
        run_epoch();
        drain(what);
    endtask

    // held markers that only the wait timer or the fill limit releases, and tags 128 apart
    task automatic run_markers();
        bit [27:0] plan[64];
        lanes_start(1280.1, 1279.9, 1280.05, 1279.95);
        skew_words = '{2.0, 0.0, 1.0, 3.0};
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 6, slot + 20, 3 + slot * 4, slot == 5);
        end
        bring_up(plan);
        ready_mode = 1;
        ready_percent = 80;
        run_epoch();
        drain("first epoch");

        // Only the wait timer can release these, because no word follows the marker and
        // the lane never fills.
        lone_markers(4'b0100, 0, "marker alone on lane 2");
        lone_markers(4'b1000, 0, "marker alone on lane 3");
        lone_markers(4'b1011, 0, "markers on lanes 0, 1 and 3");

        // released at the fill limit of EB_DEPTH - 6 words
        lone_markers(4'b0001, 3 * EB_DEPTH, "marker alone on lane 0 with words behind it");
        lone_markers(4'b0110, EB_DEPTH - 6, "markers on lanes 1 and 2 with words behind them");

        // one lane's tag exactly 128 from the others, then the next burst right behind
        add_fault(traffic_epoch, 2, FAULT_FAR_TAG, 3);
        add_fault(traffic_epoch + 1, 0, FAULT_FAR_TAG, 1);
        add_fault(traffic_epoch + 1, 4, FAULT_FAR_TAG, 0);
        run_epochs(2);
        drain("tags 128 apart");
        run_epoch();
        drain("after tags 128 apart");
    endtask

    // A marker destroyed on a lane that leads the other three by 3 to 6 words, with the
    // next burst right behind it and a gap after that one. Only the burst with the
    // destroyed marker may be lost.
    task automatic run_leading_lane();
        bit [27:0] plan[64];
        real skews[8][4] = '{'{0.0, 3.0, 3.0, 3.0}, '{3.0, 0.0, 4.0, 3.0}, '{4.0, 5.0, 0.0, 6.0},
                             '{6.0, 6.0, 6.0, 0.0}, '{0.0, 3.0, 5.0, 6.0}, '{3.0, 3.0, 0.0, 3.0},
                             '{5.0, 0.0, 5.0, 4.0}, '{0.0, 6.0, 6.0, 6.0}};
        int lengths[10] = '{12, 0, 1, 3, 7, 20, 2, 40, 5, 9};
        bit [31:0] data;
        int response;

        // Equal clocks and phases keep each lead at exactly the words asked for.
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 10, slot + 1, slot < 10 ? lengths[slot] : 0, slot == 9);
        end
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");

        for (int config_index = 0; config_index < 8; config_index++) begin
            int lead_lane = 0;
            int slot = 1 + config_index % 7;
            int lost;
            skew_words = skews[config_index];
            for (int lane = 0; lane < 4; lane++) begin
                if (skew_words[lane] == 0.0) begin
                    lead_lane = lane;
                end
            end
            add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, slot + 2, FAULT_IDLE, 24);
            run_epoch();
            wait_frames_out(1500.0);
            if (killed_lead_words < 2.99) begin
                fail($sformatf("bench: lane %0d led by only %0.2f words", lead_lane, killed_lead_words));
            end
            axil_read(REG_COUNT + 12'(4 * BURSTS_OK), data, response);
            if (response != RESP_OKAY) begin
                fail($sformatf("BURSTS_OK read answered %0d", response));
            end
            lost = model.count_min[BURSTS_OK] - data;
            if (lost != 0) begin
                fail($sformatf("%0d more bursts lost after a destroyed marker on lane %0d, which led by %0.2f words, behind a burst of %0d payload words (BURSTS_OK %0d, expected %0d)",
                               lost, lead_lane, killed_lead_words, lengths[slot], data, model.count_min[BURSTS_OK]));
            end
            $display("leading_lane: lane %0d led by %0.2f words, destroyed marker on a burst of %0d payload words, %0d more lost",
                     lead_lane, killed_lead_words, lengths[slot], lost);

            // Forget what was lost, so that every case is judged by itself.
            model.expected.delete();
            drain($sformatf("lane %0d leading", lead_lane));
        end
    endtask

    // Payload words of a burst that overflows the other lanes while one lane pauses at its
    // word 3, 24 at an EB_DEPTH of 14. The paused lane then keeps the same rest at any depth.
    localparam int OVERFLOW_WORDS = EB_DEPTH + 10;

    // Short bursts on lanes with equal clocks and phases, so that every lead is exact.
    // Slot 1 is long enough to overflow the other lanes while one lane pauses.
    task automatic leading_setup();
        bit [27:0] plan[64];
        int lengths[8] = '{6, OVERFLOW_WORDS, 1, 3, 7, 2, 5, 4};
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, slot + 1, slot < 8 ? lengths[slot] : 0, slot == 7);
        end
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");
    endtask

    // One lane leads the other three by the same number of words.
    function automatic void set_lead(int lead_lane, int lead);
        for (int lane = 0; lane < 4; lane++) begin
            skew_words[lane] = (lane == lead_lane) ? 0.0 : real'(lead);
        end
    endfunction

    function automatic void check_lead(int lead_lane, string what);
        if (killed_lead_words < 2.99) begin
            fail($sformatf("bench: %s: lane %0d led by only %0.2f words", what, lead_lane, killed_lead_words));
        end
    endfunction

    int lossy_cases = 0;
    int lost_total = 0;

    // Counts the bursts that had to arrive and did not, then forgets their frames, so
    // that each case is judged by itself. The scoreboard names the frames that never came.
    task automatic judge_case(string what);
        bit [31:0] data;
        int response;
        longint lost;
        wait_frames_out(1500.0);
        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), data, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: BURSTS_OK read answered %0d", what, response));
        end
        lost = model.count_min[BURSTS_OK] - data;
        if (lost != 0) begin
            lossy_cases++;
            lost_total += int'(lost);
            fail($sformatf("%s: %0d bursts lost that had to arrive (BURSTS_OK %0d, expected %0d)", what, lost, data,
                           model.count_min[BURSTS_OK]));
        end
        $display("%s: %0d bursts lost that had to arrive", what, lost);
        model.expected.delete();
        drain(what);
    endtask

    // watchdog start, which a sweep moves on at every case
    realtime test_start = 0;

    // phase sweeps
    // A lane edge comes back to the same core_clk phase every 25 lane cycles (34 core cycles),
    // so the next 25 edges hold every phase at which a case can start. +phases=N takes N of
    // them, evenly spread, and +worst keeps only the worst leads and lengths of a sweep.
    localparam int LANE_PHASES = 25;
    int sweep_phases = LANE_PHASES;
    bit worst_only = 0;

    function automatic void sweep_options();
        void'($value$plusargs("phases=%d", sweep_phases));
        if (sweep_phases < 1 || sweep_phases > LANE_PHASES) begin
            fail($sformatf("bench: +phases=%0d lies outside 1 to %0d", sweep_phases, LANE_PHASES));
            sweep_phases = LANE_PHASES;
        end
        worst_only = $test$plusargs("worst");
    endfunction

    // core_clk rises at 1000 ps and every period after
    function automatic real core_phase_ps(longint lane_edge);
        real since = lane_time(0, lane_edge) - 1000.0;
        return since - $floor(since / core_period_ps) * core_period_ps;
    endfunction

    // Gets a swept case ready. The faults of earlier epochs are forgotten, the watchdog starts
    // again, and the next epoch is held back until its first lane word goes out on the edge
    // whose phase ranks phase * 25 / sweep_phases among the next 25. Every lane must share the
    // clock of lane 0.
    task automatic sweep_case(int phase, output real phase_ps);
        longint first = lane_edge_now(0) + 6;
        longint start_edge = first;
        int rank = phase * LANE_PHASES / sweep_phases;
        real now_ps;
        faults.delete();
        test_start = $realtime;
        for (int k = 0; k < LANE_PHASES; k++) begin
            int below = 0;
            for (int m = 0; m < LANE_PHASES; m++) begin
                if (core_phase_ps(first + m) < core_phase_ps(first + k)) begin
                    below++;
                end
            end
            if (below == rank) begin
                start_edge = first + k;
            end
        end
        phase_ps = core_phase_ps(start_edge);

        // epoch_traffic places its first burst at least 4 lane words ahead
        now_ps = $realtime / 1ps;
        #((lane_time(0, start_edge) - 4.0 * LANE_PS - 1.0 - now_ps) * 1ps);
    endtask

    // Only the first 30 errors are printed, so a case that fails any check says so itself.
    int failed_cases = 0;

    // The swept runs below name every case that loses a burst in a line of its own, past the
    // first 30 errors as well.
    bit name_every_case = 0;

    function automatic void fail_case(string message);
        fail(message);
        if (name_every_case && errors > 30) begin
            $display("BENCH FAIL %0t: %s", $time, message);
        end
    endfunction

    // +case=N runs only case N of such a run, with the setup that the run does first.
    int only_case = -1;

    function automatic bit case_selected(int index);
        return only_case < 0 || index == only_case;
    endfunction

    function automatic void note_failed_case(string what, int errors_before);
        if (errors != errors_before) begin
            failed_cases++;
            $display("%s: %0d checks failed", what, errors - errors_before);
        end
    endfunction

    // A destroyed marker on the leading lane right after a burst aborted by an overflow
    // of the other lanes, while a fourth lane paused in slot 1
    task automatic run_leading_lane_abort();
        leading_setup();
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lead_lane = config_index % 4;
            int lead = 3 + config_index / 4;
            string what = $sformatf("abort, lane %0d leading by %0d", lead_lane, lead);
            set_lead(lead_lane, lead);
            add_fault(traffic_epoch, 1, FAULT_OVERFLOW, (lead_lane + 1 + config_index % 3) % 4);
            add_fault(traffic_epoch, 2, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, 4, FAULT_IDLE, 24);
            run_epoch();
            check_lead(lead_lane, what);
            judge_case(what);
        end
    endtask

    // a destroyed marker on the leading lane right after a header that failed its check
    // The second half of the cases leaves the lanes idle between the two bursts, as an
    // abort does.
    task automatic run_leading_lane_header();
        leading_setup();
        for (int config_index = 0; config_index < 32; config_index++) begin
            int lead_lane = (config_index + 2) % 4;
            int lead = 3 + (config_index / 4) % 4;
            int slot = 1 + config_index % 3;
            string what = $sformatf("failed header in slot %0d, lane %0d leading by %0d", slot, lead_lane, lead);
            if (config_index >= 16) begin
                what = {what, ", lanes idle before the next burst"};
            end
            set_lead(lead_lane, lead);
            add_fault(traffic_epoch, slot, FAULT_HEADER_BIT, 17);
            add_fault(traffic_epoch, slot + 1, FAULT_KILL_MARKER, lead_lane);
            if (config_index >= 16) begin
                add_fault(traffic_epoch, slot + 1, FAULT_IDLE, 30);
            end
            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
            run_epoch();
            check_lead(lead_lane, what);
            judge_case(what);
        end
    endtask

    // A destroyed marker on the leading lane in the first burst after a core reset, or
    // after a reset of the leading lane alone. Both resets fall while the lanes are idle.
    task automatic run_leading_lane_reset();
        leading_setup();
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lead_lane = (config_index + 1) % 4;
            int lead = 3 + config_index / 4;
            bit core = config_index % 2 == 0;
            string what = $sformatf("%s reset, lane %0d leading by %0d", core ? "core" : "lane", lead_lane, lead);
            wait_lanes_idle(30.0);
            if (core) begin
                core_reset_pulse(32.0);
                wait_core_ready();
                write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
                model.sticky = 0;
                arm_swap();
            end else begin
                lane_reset_pulse(lead_lane, 32.0);
                #20ns;
            end
            set_lead(lead_lane, lead);
            add_fault(traffic_epoch, 0, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, 2, FAULT_IDLE, 24);
            run_epoch();
            check_lead(lead_lane, what);
            judge_case(what);
        end
    endtask

    // Destroyed markers on the leading lane in two bursts in a row. The first comes after
    // a clean trailer, the second does not.
    task automatic run_leading_lane_double();
        leading_setup();
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lead_lane = (config_index + 3) % 4;
            int lead = 3 + config_index / 4;
            int slot = 1 + config_index % 3;
            string what = $sformatf("markers lost in slots %0d and %0d, lane %0d leading by %0d", slot, slot + 1,
                                    lead_lane, lead);
            set_lead(lead_lane, lead);
            add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, slot + 1, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
            run_epoch();
            check_lead(lead_lane, what);
            judge_case(what);
        end
    endtask

    // One word that is not a marker in front of a lane's marker, right after a clean
    // trailer. No marker is lost, so every burst must arrive.
    task automatic run_stray_word();
        int stray_lanes[4] = '{0, 2, 1, 3};
        leading_setup();
        for (int config_index = 0; config_index < 4; config_index++) begin
            int lead_lane = config_index;
            int stray_lane = stray_lanes[config_index];
            string what = $sformatf("stray word on lane %0d, lane %0d leading by %0d", stray_lane, lead_lane,
                                    3 + config_index);
            set_lead(lead_lane, 3 + config_index);
            add_fault(traffic_epoch, 2 + config_index % 2, FAULT_STRAY_WORD, stray_lane);
            add_fault(traffic_epoch, 5, FAULT_IDLE, 24);
            run_epoch();
            judge_case(what);
        end
    endtask

    // An aborted burst, then a dead burst of 10 to 511 payload words whose marker is destroyed
    // on a lane that leads the others by 3 to 6 words, then a good burst right behind it.
    // Slots 2 to 5 hold the dead-burst lengths, and each case skips all but one of them.
    task automatic run_long_abort();
        bit [27:0] plan[64];
        int lengths[8] = '{6, OVERFLOW_WORDS, 10, 40, 160, 511, 5, 4};
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, slot + 1, slot < 8 ? lengths[slot] : 0, slot == 7);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 2; slot < 6; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lead_lane = (config_index + 2) % 4;
            int lead = 3 + config_index % 4;
            int dead_slot = 2 + config_index / 4;
            string what = $sformatf("abort, dead burst of %0d words, lane %0d leading by %0d", lengths[dead_slot],
                                    lead_lane, lead);
            set_lead(lead_lane, lead);
            add_fault(traffic_epoch, 1, FAULT_OVERFLOW, (lead_lane + 1 + config_index % 3) % 4);
            for (int slot = 2; slot < 6; slot++) begin
                if (slot != dead_slot) begin
                    add_fault(traffic_epoch, slot, FAULT_SKIP);
                end
            end
            add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lead_lane);
            add_fault(traffic_epoch, 7, FAULT_IDLE, 24);
            run_epoch();
            check_lead(lead_lane, what);
            judge_case(what);
        end
        $display("long_abort: %0d of 16 cases lost a good burst", lossy_cases);
    endtask

    // A destroyed marker after a clean trailer, then 2 to 4 stray words in front of the next
    // burst's markers on one lane or several. That burst carries all its markers, so it
    // must arrive. The lost lane leads the others by 2 words, keeps step or lags by 2.
    task automatic run_stray_words();
        leading_setup();
        lossy_cases = 0;
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lost_lane = config_index % 4;
            int other_lane = (lost_lane + 1 + config_index / 8) % 4;
            int words = 2 + config_index % 3;
            int slot = 1 + config_index % 3;
            int offset = (config_index / 2) % 3 - 1;
            bit [3:0] stray_lanes;
            string place = "in step";
            string what;
            case (config_index / 4)
                0: stray_lanes = 4'(1 << lost_lane);
                1: stray_lanes = 4'(1 << other_lane);
                2: stray_lanes = 4'((1 << lost_lane) | (1 << other_lane));
                default: stray_lanes = 4'b1111;
            endcase
            if (offset < 0) begin
                place = "leading by 2";
            end else if (offset > 0) begin
                place = "lagging by 2";
            end
            what = $sformatf("marker lost on lane %0d %s, %0d stray words on lanes %4b", lost_lane, place, words,
                             stray_lanes);
            for (int lane = 0; lane < 4; lane++) begin
                skew_words[lane] = (lane == lost_lane) ? real'(1 + offset) : real'(1 - offset);
            end
            add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lost_lane);
            add_fault(traffic_epoch, slot + 1, FAULT_STRAY_WORDS, stray_lanes | (words << 4));
            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
            run_epoch();
            judge_case(what);
        end
        $display("stray_words: %0d of 16 cases lost a good burst", lossy_cases);
    endtask

    // Slot 1 is aborted while the paused lane leads, and its marker is then destroyed in the
    // dead slot. Every other dead slot is skipped, and the good bursts of the last two slots
    // follow, the last after 24 idle words.
    task automatic abort_backlog_case(int lead_lane, int lead, int dead_slot, int last_slot, string what);
        int errors_before = errors;
        set_lead(lead_lane, lead);
        add_fault(traffic_epoch, 1, FAULT_OVERFLOW, lead_lane);
        for (int slot = 2; slot < last_slot - 1; slot++) begin
            if (slot != dead_slot) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end
        end
        add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lead_lane);
        add_fault(traffic_epoch, last_slot, FAULT_IDLE, 24);
        run_epoch();
        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
            fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lead_lane, killed_lead_words));
        end
        judge_case(what);
        note_failed_case(what, errors_before);
    endtask

    // An aborted burst in slot 1, in which one lane pauses while the others overflow, then a
    // dead burst whose marker is destroyed on that paused lane, then a good burst right behind
    // it. The paused lane leads the others and is the one that still holds words of the aborted
    // burst after the abort. Slots 2 to 12 hold the dead-burst lengths, and each case skips all
    // but one of them. The first 16 cases take leads of 3 to 6 words behind the first four
    // lengths. The sweep then takes every lead from 1 to 6 words behind every length at every
    // phase, and the paused lane turns with the phase.
    task automatic run_abort_backlog();
        bit [27:0] plan[64];
        // lengths of the first 16 cases first
        int dead_lengths[11] = '{8, 10, 12, 14, 0, 6, 7, 9, 16, 20, 511};
        int last_slot = 3 + $size(dead_lengths);
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();

        // slot 0 of 6 words, slot 1 of OVERFLOW_WORDS, the dead slots, then 5 and 4 words
        for (int slot = 0; slot < 64; slot++) begin
            int length = 0;
            if (slot == 0) begin
                length = 6;
            end else if (slot == 1) begin
                length = OVERFLOW_WORDS;
            end else if (slot < last_slot - 1) begin
                length = dead_lengths[slot - 2];
            end else if (slot == last_slot - 1) begin
                length = 5;
            end else if (slot == last_slot) begin
                length = 4;
            end
            plan[slot] = make_entry(slot <= last_slot, slot + 1, length, slot == last_slot);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 2; slot < last_slot - 1; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");

        // The paused lane resumes with more words than the other buffers hold up to the loss
        // mark, so it has words of the aborted burst left when the others are read with it.
        if (plan[1][14:6] <= EB_DEPTH + 1) begin
            fail($sformatf("bench: the paused lane has no words left after the abort of a %0d-word burst",
                           plan[1][14:6]));
        end

        lossy_cases = 0;
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lead_lane = (config_index + config_index / 4) % 4;
            int lead = 3 + config_index % 4;
            int dead_slot = 2 + config_index / 4;
            string what = $sformatf("abort with lane %0d paused and leading by %0d, dead burst of %0d words",
                                    lead_lane, lead, plan[dead_slot][14:6]);
            abort_backlog_case(lead_lane, lead, dead_slot, last_slot, what);
        end
        $display("abort_backlog: %0d of 16 cases lost a good burst", lossy_cases);

        lossy_cases = 0;
        failed_cases = 0;
        foreach (dead_lengths[length_index]) begin
            for (int lead = 1; lead <= 6; lead++) begin
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    int lead_lane = (phase + lead + length_index) % 4;
                    real phase_ps;
                    string what;
                    if (worst_only && !(lead >= 5 && dead_lengths[length_index] inside {6, 10, 16, 20})) begin
                        continue;
                    end
                    sweep_case(phase, phase_ps);
                    what = $sformatf("abort with lane %0d paused and leading by %0d, dead burst of %0d words, phase %0.0f ps",
                                     lead_lane, lead, dead_lengths[length_index], phase_ps);
                    abort_backlog_case(lead_lane, lead, 2 + length_index, last_slot, what);
                    swept++;
                end
            end
        end
        $display("abort_backlog: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
    endtask

    // The marker of the dead slot is destroyed on the lost lane, behind a stray word when
    // lost_stray is set, and the next slot has stray words in front of its markers.
    task automatic stray_lead_case(int lost_lane, int lead, int words, bit [3:0] stray_lanes, bit lost_stray, int slot,
                                   string what);
        int earliest = 1000;
        int latest = -1000;
        int errors_before = errors;
        set_lead(lost_lane, lead);

        // markers of the burst behind the stray words, in lane words from the earliest start
        for (int lane = 0; lane < 4; lane++) begin
            int marker = int'(skew_words[lane]) + (stray_lanes[lane] ? words : 0);
            earliest = (marker < earliest) ? marker : earliest;
            latest = (marker > latest) ? marker : latest;
        end
        if (latest - earliest > 6) begin
            fail($sformatf("bench: %s: the next markers are %0d words apart", what, latest - earliest));
        end

        add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lost_lane);
        if (lost_stray) begin
            add_fault(traffic_epoch, slot, FAULT_STRAY_WORD, lost_lane);
        end
        add_fault(traffic_epoch, slot + 1, FAULT_STRAY_WORDS, stray_lanes | (words << 4));
        add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
        run_epoch();
        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
            fail($sformatf("bench: %s: lane %0d led by %0.2f words", what, lost_lane, killed_lead_words));
        end
        judge_case(what);
        note_failed_case(what, errors_before);
    endtask

    // A destroyed marker after a clean trailer on a lane that leads the other three, then stray
    // words in front of the next burst's markers on the lost lane, on another lane, on both, or
    // on all four. That burst carries all its markers, so it must arrive. Stray words on a
    // lagging lane alone add to its skew, so those cases keep the lead and the stray words
    // within 6 words together. The first 16 cases take leads of 3 to 6 words and 2 to 4 stray
    // words. The sweep then takes every lead from 0 to 6 words with 1 to 4 stray words in each
    // of those groups at every phase, and a fifth group with a stray word in front of the lost
    // marker as well, where 1 to 3 stray words follow. The lost lane turns with the phase, and
    // the dead slot (24, 1, 3 or 7 payload words) with the phase and the stray count. With stray
    // words on the lost lane alone or on it and one more, every lead thus meets every dead length
    // at every phase. Stray words on another lane alone, or on all four, leave the lost lane no
    // further ahead of the others' markers, so in those two groups each phase takes one stray
    // count in turn.
    task automatic run_stray_lead();
        int leads[16] = '{3, 3, 4, 5, 5, 6, 4, 6, 3, 4, 3, 5, 4, 6, 6, 3};
        int counts[16] = '{2, 4, 3, 2, 4, 3, 2, 4, 3, 2, 3, 3, 4, 2, 4, 2};
        int groups[16] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 2, 2, 3, 3};
        int swept = 0;
        sweep_options();
        leading_setup();
        lossy_cases = 0;
        for (int config_index = 0; config_index < 16; config_index++) begin
            int lost_lane = config_index % 4;
            int other_lane = (lost_lane + 1 + config_index % 3) % 4;
            int lead = leads[config_index];
            int words = counts[config_index];
            int slot = 1 + (config_index / 2) % 3;
            bit [3:0] stray_lanes;
            string what;
            case (groups[config_index])
                0: stray_lanes = 4'(1 << lost_lane);
                1: stray_lanes = 4'(1 << other_lane);
                2: stray_lanes = 4'((1 << lost_lane) | (1 << other_lane));
                default: stray_lanes = 4'b1111;
            endcase
            what = $sformatf("marker lost on lane %0d leading by %0d, %0d stray words on lanes %4b", lost_lane,
                             lead, words, stray_lanes);
            stray_lead_case(lost_lane, lead, words, stray_lanes, 0, slot, what);
        end
        $display("stray_lead: %0d of 16 cases lost a good burst", lossy_cases);

        lossy_cases = 0;
        failed_cases = 0;
        for (int group = 0; group < 5; group++) begin
            for (int lead = 0; lead <= 6; lead++) begin
                for (int words = 1; words <= 4; words++) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int lost_lane = (phase / 4 + lead + group) % 4;
                        int other_lane = (lost_lane + 1 + phase % 3) % 4;
                        int slot = 1 + (phase + words) % 4;
                        bit [3:0] stray_lanes;
                        real phase_ps;
                        string behind = "";
                        string what;
                        if ((group == 1 && lead + words > 6) || (group == 4 && words > 3)) begin
                            continue;
                        end
                        if (group inside {1, 3} && words != 1 + (phase / 4 + lead) % 4) begin
                            continue;
                        end
                        if (worst_only && !(group inside {0, 2, 4} && lead >= 5 && words >= 3)) begin
                            continue;
                        end
                        case (group)
                            0, 4: stray_lanes = 4'(1 << lost_lane);
                            1: stray_lanes = 4'(1 << other_lane);
                            2: stray_lanes = 4'((1 << lost_lane) | (1 << other_lane));
                            default: stray_lanes = 4'b1111;
                        endcase
                        if (group == 4) begin
                            behind = " behind a stray word";
                        end
                        sweep_case(phase, phase_ps);
                        what = $sformatf("marker lost on lane %0d%s leading by %0d, %0d stray words on lanes %4b, dead burst of %0d words, phase %0.0f ps",
                                         lost_lane, behind, lead, words, stray_lanes,
                                         traffic_plan[slot][14:6], phase_ps);
                        stray_lead_case(lost_lane, lead, words, stray_lanes, group == 4, slot, what);
                        swept++;
                    end
                end
            end
        end
        $display("stray_lead: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
    endtask

    // Destroyed markers after a clean trailer on two lanes that keep step with each other and
    // lead the other two by 5 or 6 words, then 1 to 3 stray words on one of the two in front
    // of the next marker. Both lanes read the short dead burst from their buffers in lockstep,
    // so the lane with stray words shows the first of them, with more words waiting, at the
    // word count where the other shows its next marker. It has read no word past that marker,
    // so the next burst keeps all its markers and must arrive. Slots 2 and 5 hold the dead
    // bursts of 1 and 2 payload words, short enough that the words still wait when the next
    // burst comes.
    task automatic run_lost_pair_stray();
        int pairs[6][2] = '{'{0, 1}, '{2, 3}, '{1, 2}, '{3, 0}, '{0, 2}, '{3, 1}};
        leading_setup();
        lossy_cases = 0;
        for (int config_index = 0; config_index < 12; config_index++) begin
            int stray_lane = pairs[config_index % 6][config_index / 6];
            int partner = pairs[config_index % 6][1 - config_index / 6];
            int lead = 5 + config_index % 2;
            int words = 1 + config_index % 3;
            int slot = (config_index % 4 < 2) ? 2 : 5;
            string what = $sformatf("markers lost on lanes %0d and %0d leading by %0d, %0d stray words on lane %0d",
                                    stray_lane, partner, lead, words, stray_lane);
            for (int lane = 0; lane < 4; lane++) begin
                skew_words[lane] = (lane == stray_lane || lane == partner) ? 0.0 : real'(lead);
            end
            add_fault(traffic_epoch, slot, FAULT_KILL_MARKERS, (1 << stray_lane) | (1 << partner));
            add_fault(traffic_epoch, slot + 1, FAULT_STRAY_WORDS, (1 << stray_lane) | (words << 4));
            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
            run_epoch();
            if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
                fail($sformatf("bench: %s: lanes %0d and %0d led by %0.2f words", what, stray_lane, partner,
                               killed_lead_words));
            end
            judge_case(what);
        end
        $display("lost_pair_stray: %0d of 12 cases lost a good burst", lossy_cases);
    endtask

    // A destroyed marker on a lane that lags the other three or keeps step with them, right
    // after a clean trailer. The lost lane reaches the next marker last, and in the first half
    // of the cases it waits there with an empty buffer while the lanes are idle. Only the
    // burst with the destroyed marker may be lost.
    task automatic run_lagging_lane();
        int lost_lanes[8] = '{0, 1, 2, 3, 3, 2, 1, 0};
        int lags[8] = '{0, 1, 2, 3, 0, 1, 3, 2};
        leading_setup();
        for (int config_index = 0; config_index < 8; config_index++) begin
            int lost_lane = lost_lanes[config_index];
            int lag = lags[config_index];
            int slot = 1 + config_index % 3;
            bit idle = config_index < 4;
            string what = $sformatf("marker lost on lane %0d, %0d words behind the others%s", lost_lane, lag,
                                    idle ? ", lanes idle before the next burst" : "");
            for (int lane = 0; lane < 4; lane++) begin
                skew_words[lane] = (lane == lost_lane) ? real'(lag) : 0.0;
            end
            add_fault(traffic_epoch, slot, FAULT_KILL_MARKER, lost_lane);
            if (idle) begin
                add_fault(traffic_epoch, slot + 1, FAULT_IDLE, 16);
            end
            add_fault(traffic_epoch, slot + 3, FAULT_IDLE, 24);
            run_epoch();
            if (killed_lead_words < -lag - 0.01 || killed_lead_words > -lag + 0.01) begin
                fail($sformatf("bench: %s: lane %0d lagged by %0.2f words", what, lost_lane, -killed_lead_words));
            end
            judge_case(what);
        end
    endtask

    // A lane that stalls in the middle of a long burst while the others send the rest of it.
    // The stall starts EB_DEPTH words before the end of the burst, so lane 0 holds exactly
    // EB_DEPTH words after its trailer and then stays idle until the stall ends. No word is
    // dropped, so the burst must arrive with no loss or abort counted.
    task automatic run_full_buffer();
        bit [27:0] plan[64];
        int lengths[6] = '{4, 2 * EB_DEPTH - 3, 2, 2 * EB_DEPTH - 2, 1, 3};
        real skews[6][4] = '{'{0.0, 0.0, 0.0, 0.0}, '{0.0, 3.0, 3.0, 3.0}, '{4.0, 0.0, 2.0, 1.0},
                             '{0.0, 6.0, 2.0, 5.0}, '{6.0, 0.0, 0.0, 0.0}, '{1.0, 1.0, 3.0, 0.0}};
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 6, slot + 1, slot < 6 ? lengths[slot] : 0, slot == 5);
        end
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");

        for (int config_index = 0; config_index < 6; config_index++) begin
            int stall_lane = 1 + config_index % 3;
            int slot = (config_index % 2 == 0) ? 1 : 3;
            int stall_at = 2 + lengths[slot] / 2;
            string what = $sformatf("lane %0d stalled in slot %0d, lane 0 full and idle", stall_lane, slot);
            if (lengths[slot] + 3 - stall_at != EB_DEPTH) begin
                fail($sformatf("bench: %s: lane 0 holds %0d words, not %0d", what, lengths[slot] + 3 - stall_at,
                               EB_DEPTH));
            end
            skew_words = skews[config_index];
            add_fault(traffic_epoch, slot, FAULT_LANE_GAP, stall_lane + 4 * 2 * EB_DEPTH);
            add_fault(traffic_epoch, slot + 1, FAULT_IDLE, 24);
            run_epoch();
            judge_case(what);
        end
    endtask

    // Fractional leads need lanes on phases of their own. Every lane but lane 0 moves later by
    // less than a lane period, and only while the lanes are idle, so no placed word moves. The
    // wait lets every lane driver take up its new phase before the next burst is placed.
    task automatic set_skews(real skews[4]);
        real anchor = lane_phase_ps[0] - (skews[0] - $floor(skews[0])) * LANE_PS;
        for (int lane = 1; lane < 4; lane++) begin
            real shift = anchor + skews[lane] * LANE_PS - lane_phase_ps[lane];
            shift -= $floor(shift / LANE_PS) * LANE_PS;
            if (shift > LANE_PS - 0.5) begin
                shift = 0.0;
            end
            lane_phase_ps[lane] += shift;
        end
        skew_words = skews;
        #(2.0 * LANE_PS * 1ps);
    endtask

    function automatic void check_killed_lead(real lead, string what);
        if (killed_lead_words < lead - 0.01 || killed_lead_words > lead + 0.01) begin
            fail($sformatf("bench: %s: the lost lane led by %0.2f words", what, killed_lead_words));
        end
    endfunction

    // Markers destroyed on a leading lane in two short bursts in a row, with every burst back
    // to back. Slots 2 to 8 hold the dead-burst lengths and each case skips all but its pair.
    // Behind a failed header in slot 1 the lanes read that burst out in step, and the pairs
    // reach 11 words together. The leads of 5.5 and 5.75 words put the other lanes on their own
    // phase, and the lost lane turns with the phase.
    task automatic run_double_loss();
        bit [27:0] plan[64];
        int dead_lengths[7] = '{0, 1, 2, 1, 3, 4, 5};
        int first_slots[9] = '{2, 2, 3, 2, 3, 4, 2, 4, 3};
        int second_slots[9] = '{3, 4, 5, 6, 4, 5, 8, 6, 7};
        real leads[3] = '{5.5, 5.75, 6.0};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            int length = 8;
            if (slot >= 2 && slot <= 8) begin
                length = dead_lengths[slot - 2];
            end else if (slot == 13) begin
                length = 4;
            end
            plan[slot] = make_entry(slot <= 13, slot + 1, length, slot == 13);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 2; slot <= 8; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        for (int header = 0; header < 2; header++) begin
            foreach (first_slots[pair]) begin
                int first = first_slots[pair];
                int second = second_slots[pair];
                if (header == 0 && pair >= 3) begin
                    continue;
                end
                foreach (leads[lead_index]) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int lead_lane = (phase + pair + lead_index) % 4;
                        int errors_before = errors;
                        real skews[4];
                        real phase_ps;
                        string what;
                        if (worst_only && !(lead_index != 1 && pair inside {0, 6, 7})) begin
                            continue;
                        end
                        for (int lane = 0; lane < 4; lane++) begin
                            skews[lane] = (lane == lead_lane) ? 0.0 : leads[lead_index];
                        end
                        set_skews(skews);
                        sweep_case(phase, phase_ps);
                        what = $sformatf("markers lost on lane %0d leading by %0.2f in bursts of %0d and %0d words%s, phase %0.0f ps",
                                         lead_lane, leads[lead_index], plan[first][14:6], plan[second][14:6],
                                         header ? " behind a failed header" : "", phase_ps);
                        for (int slot = 2; slot <= 8; slot++) begin
                            if (slot != first && slot != second) begin
                                add_fault(traffic_epoch, slot, FAULT_SKIP);
                            end
                        end
                        if (header) begin
                            add_fault(traffic_epoch, 1, FAULT_HEADER_BIT, 17);
                        end
                        add_fault(traffic_epoch, first, FAULT_KILL_MARKER, lead_lane);
                        add_fault(traffic_epoch, second, FAULT_KILL_MARKER, lead_lane);
                        add_fault(traffic_epoch, 13, FAULT_IDLE, 24);
                        run_epoch();
                        check_killed_lead(leads[lead_index], what);
                        judge_case(what);
                        note_failed_case(what, errors_before);
                        swept++;
                    end
                end
            end
        end
        $display("double_loss: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
    endtask

    // A lane reset 4.5 words into a burst of 12 payload words aborts it, and the next marker is
    // destroyed on a lane that still holds the rest of that burst and leads the others by 0.25
    // to 3 words. The reset lasts 11, 15 or 22 lane words. After 22 words the reset lane
    // returns inside the dead burst of slot 4, which is long enough for that, and the shorter
    // resets take the 8-word dead burst of slot 3. Every burst behind the dead one must arrive.
    task automatic run_reset_abort();
        bit [27:0] plan[64];
        int lengths[10] = '{8, 8, 12, 8, 12, 8, 8, 8, 8, 4};
        int reset_words[3] = '{11, 15, 22};
        real leads[4] = '{0.75, 1.5, 2.25, 3.0};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 10, slot + 1, slot < 10 ? lengths[slot] : 0, slot == 9);
        end
        bring_up(plan);
        ready_mode = 0;
        add_fault(traffic_epoch, 4, FAULT_SKIP);
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        foreach (reset_words[length_index]) begin
            int dead_slot = (reset_words[length_index] > 15) ? 4 : 3;
            foreach (leads[lead_index]) begin
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    int lost_lane = (phase + length_index + lead_index) % 4;
                    int reset_lane = (lost_lane + 1 + phase % 3) % 4;
                    real lead = leads[lead_index];
                    real step = 0.0;
                    int errors_before = errors;
                    real skews[4];
                    real phase_ps;
                    string what;
                    if (worst_only && !(lead_index == 0 || lead_index == 3)) begin
                        continue;
                    end
                    for (int lane = 0; lane < 4; lane++) begin
                        if (lane == lost_lane) begin
                            skews[lane] = 0.0;
                        end else if (lane == reset_lane) begin
                            skews[lane] = lead;
                        end else begin
                            step += 0.25;
                            skews[lane] = lead - step;
                        end
                    end
                    set_skews(skews);
                    sweep_case(phase, phase_ps);
                    what = $sformatf("lane %0d reset for %0d words in a burst of 12 words, marker lost on lane %0d leading by %0.2f to %0.2f, phase %0.0f ps",
                                     reset_lane, reset_words[length_index], lost_lane, lead - 0.5, lead, phase_ps);
                    add_fault(traffic_epoch, 7 - dead_slot, FAULT_SKIP);
                    add_fault(traffic_epoch, 2, FAULT_LANE_RESET, reset_lane + 4 * 4 + 256 * reset_words[length_index]);
                    add_fault(traffic_epoch, dead_slot, FAULT_KILL_MARKER, lost_lane);
                    add_fault(traffic_epoch, 9, FAULT_IDLE, 24);
                    run_epoch();
                    check_killed_lead(lead - 0.5, what);
                    judge_case(what);
                    note_failed_case(what, errors_before);
                    swept++;
                end
            end
        end
        $display("reset_abort: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
    endtask

    // A lane reset of 5 to 7 lane words (7 to 10 core cycles) that starts 4.5 or 5.5 words into
    // a burst of 12 payload words, so that the lane returns inside that burst. The lanes keep
    // step, or the reset lane lags the others by 2.5 words. A reset lane that led would still
    // hold the trailer of the burst in front, which the reset then aborts as well. The burst
    // behind, intact on all four lanes, must arrive, and so must every later one.
    task automatic run_reset_in_burst();
        bit [27:0] plan[64];
        int lengths[8] = '{8, 8, 12, 8, 8, 8, 8, 4};
        int reset_words[3] = '{5, 6, 7};
        int starts[2] = '{4, 5};
        real offsets[2] = '{0.0, 2.5};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 8, slot + 1, slot < 8 ? lengths[slot] : 0, slot == 7);
        end
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        foreach (offsets[offset_index]) begin
            foreach (starts[start_index]) begin
                foreach (reset_words[length_index]) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int reset_lane = (phase + length_index + start_index) % 4;
                        real offset = offsets[offset_index];
                        int errors_before = errors;
                        real skews[4];
                        real phase_ps;
                        string place = "in step";
                        string what;
                        if (worst_only && !(start_index == 1 && length_index != 1)) begin
                            continue;
                        end
                        for (int lane = 0; lane < 4; lane++) begin
                            skews[lane] = (lane == reset_lane) ? offset : 0.0;
                        end
                        if (offset > 0.0) begin
                            place = "lagging by 2.5";
                        end
                        set_skews(skews);
                        sweep_case(phase, phase_ps);
                        what = $sformatf("lane %0d %s reset for %0d words from word %0d of a burst of 12 words, phase %0.0f ps",
                                         reset_lane, place, reset_words[length_index], starts[start_index], phase_ps);
                        add_fault(traffic_epoch, 2, FAULT_LANE_RESET,
                                  reset_lane + 4 * starts[start_index] + 256 * reset_words[length_index]);
                        add_fault(traffic_epoch, 7, FAULT_IDLE, 24);
                        run_epoch();
                        judge_case(what);
                        note_failed_case(what, errors_before);
                        swept++;
                    end
                end
            end
        end
        $display("reset_in_burst: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
    endtask

    // A dead marker that no check catches and that the other lanes hold to the release level,
    // with one lane leading by 3 to 6 words and every burst back to back. The specification
    // allows up to two more bursts lost behind the dead one, so those two are uncertain, and
    // every burst after them must arrive. The dead marker comes from one of three causes:
    //   core     the marker destroyed on the first burst after a core reset, or on the first
    //            two (double)
    //   header   a lane reset 2.5 words after a lagging lane's marker, before the header is
    //            read, and the next marker destroyed on the leading lane
    //   long     a lane reset 10.5 words into a burst of 100 payload words, which leaves a rest
    //            too long to track, and the next marker destroyed on the leading lane
    // Both resets end in time for the reset lane to take the next marker. The burst in front of
    // the header reset comes 8 idle words ahead, because its trailer must be read before the
    // reset, and back to back it would still wait in the reset lane's buffer.
    // Slot 0 holds the long burst, and slots 1 to 49 seven groups of seven bursts of one length
    // each. A case sends one group, with slot 0 in front for the long cause, and the
    // end-of-epoch burst of slot 50 after 24 idle words.
    localparam int HELD_GROUP = 7;

    int held_losses[3];

    // As judge_case, except that the two bursts behind the dead ones may be lost. The burst
    // that a lane reset aborted is counted apart.
    task automatic judge_held_case(string what, int aborted);
        bit [31:0] data;
        int response;
        longint missing;
        wait_frames_out(1500.0);
        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), data, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: BURSTS_OK read answered %0d", what, response));
        end
        missing = model.count_max[BURSTS_OK] - data - aborted;
        if (data < model.count_min[BURSTS_OK]) begin
            lossy_cases++;
            fail($sformatf("%s: %0d bursts lost behind the dead ones, where 2 may be (BURSTS_OK %0d, expected %0d to %0d)",
                           what, missing, data, model.count_min[BURSTS_OK], model.count_max[BURSTS_OK]));
        end else if (missing >= 0 && missing <= 2) begin
            held_losses[missing]++;
        end
        $display("%s: %0d bursts lost behind the dead ones", what, missing);
        model.expected.delete();
        drain(what);
    endtask

    task automatic held_marker_case(string cause, int group, int lead_lane, int lead, int phase,
                                    bit [27:0] plan[64]);
        int first = 1 + HELD_GROUP * group;
        int dead = first;
        int reset_lane = (lead_lane + 1 + phase % 3) % 4;
        int errors_before = errors;
        real skews[4];
        real phase_ps;
        string what;
        if (cause == "core" || cause == "double") begin
            wait_lanes_idle(30.0);
            core_reset_pulse(32.0);
            wait_core_ready();
            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
            model.sticky = 0;
            arm_swap();
        end
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == lead_lane) ? 0.0 : real'(lead);
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        what = $sformatf("%s, lane %0d leading by %0d, bursts of %0d words, phase %0.0f ps", cause, lead_lane, lead,
                         plan[first][14:6], phase_ps);
        for (int slot = 0; slot < 50; slot++) begin
            if (slot < first || slot >= first + HELD_GROUP) begin
                if (!(slot == 0 && cause == "long")) begin
                    add_fault(traffic_epoch, slot, FAULT_SKIP);
                end
            end
        end
        if (cause == "double") begin
            add_fault(traffic_epoch, dead, FAULT_KILL_MARKER, lead_lane);
            dead++;
        end else if (cause == "header") begin
            add_fault(traffic_epoch, first + 1, FAULT_IDLE, 8);
            add_fault(traffic_epoch, first + 1, FAULT_LANE_RESET, reset_lane + 4 * 2 + 256 * (plan[first][14:6] - 1));
            dead += 2;
        end else if (cause == "long") begin
            add_fault(traffic_epoch, 0, FAULT_LANE_RESET, reset_lane + 4 * 10 + 256 * 91);
        end
        add_fault(traffic_epoch, dead, FAULT_KILL_MARKER, lead_lane);
        add_fault(traffic_epoch, dead + 1, FAULT_UNCERTAIN);
        add_fault(traffic_epoch, dead + 2, FAULT_UNCERTAIN);
        add_fault(traffic_epoch, 50, FAULT_IDLE, 24);
        run_epoch();
        check_killed_lead(real'(lead), what);
        judge_held_case(what, (cause == "header" || cause == "long") ? 1 : 0);
        note_failed_case(what, errors_before);
    endtask

    task automatic run_held_marker();
        bit [27:0] plan[64];
        int group_lengths[HELD_GROUP] = '{2, 5, 8, 11, 14, 17, 24};
        string causes[4] = '{"core", "double", "header", "long"};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            int length = 4;
            if (slot == 0) begin
                length = 100;
            end else if (slot < 50) begin
                length = group_lengths[(slot - 1) / HELD_GROUP];
            end
            plan[slot] = make_entry(slot <= 50, (slot + 1) % 32, length, slot == 50);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 0; slot < 50; slot++) begin
            if (slot < 15 || slot >= 15 + HELD_GROUP) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end
        end
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        held_losses = '{0, 0, 0};
        foreach (causes[cause_index]) begin
            string cause = causes[cause_index];
            foreach (group_lengths[group]) begin
                if (cause inside {"header", "long"} && !(group_lengths[group] inside {5, 8})) begin
                    continue;
                end
                if (cause == "double" && !(group_lengths[group] inside {2, 8, 17})) begin
                    continue;
                end
                for (int lead = 3; lead <= 6; lead++) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int lead_lane = (phase + lead + group) % 4;
                        if (worst_only && !(lead >= 5 && group_lengths[group] inside {2, 8, 17})) begin
                            continue;
                        end
                        held_marker_case(cause, group, lead_lane, lead, phase, plan);
                        swept++;
                    end
                end
            end
        end
        $display("held_marker: %0d of %0d swept cases lost more than two bursts behind the dead ones, %0d failed a check",
                 lossy_cases, swept, failed_cases);
        $display("held_marker: 0, 1 and 2 bursts lost behind the dead ones in %0d, %0d and %0d cases", held_losses[0],
                 held_losses[1], held_losses[2]);
    endtask

    // Cases of a sweep that take this phase. A full sweep gives each set of parameters every
    // step-th phase, starting at its own, so that the sets together cover every phase.
    function automatic bit phase_taken(int phase, int set_index, int step);
        if (sweep_phases < LANE_PHASES) begin
            return 1;
        end
        return (phase + set_index) % step == 0;
    endfunction

    // Losses behind the bursts that a fault destroys, held to the number that the
    // specification allows. The bursts that may go are marked uncertain in the model, so
    // BURSTS_OK must reach its lowest count. The destroyed bursts that the model holds as
    // uncertain too are given in destroyed, and the count beyond them is kept for the figures.
    int beyond_histogram[8];
    int beyond_total = 0;
    int beyond_worst = 0;

    task automatic judge_beyond(string what, int destroyed, int allowed);
        bit [31:0] data;
        int response;
        longint beyond;
        wait_frames_out(1500.0);
        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), data, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: BURSTS_OK read answered %0d", what, response));
        end
        beyond = model.count_max[BURSTS_OK] - data - destroyed;
        if (beyond < 0) begin
            beyond = 0;
        end
        beyond_histogram[(beyond > 7) ? 7 : beyond]++;
        beyond_total += int'(beyond);
        if (beyond > beyond_worst) begin
            beyond_worst = int'(beyond);
        end
        if (data < model.count_min[BURSTS_OK] || beyond > allowed) begin
            lossy_cases++;
            fail($sformatf("%s: %0d bursts lost behind the destroyed ones, where %0d may be (BURSTS_OK %0d, expected %0d to %0d)",
                           what, beyond, allowed, data, model.count_min[BURSTS_OK], model.count_max[BURSTS_OK]));
        end
        $display("%s: %0d bursts lost behind the destroyed ones", what, beyond);
        model.expected.delete();
        drain(what);
    endtask

    function automatic void beyond_clear();
        beyond_histogram = '{default: 0};
        beyond_total = 0;
        beyond_worst = 0;
    endfunction

    function automatic void beyond_figures(string run, int swept);
        $display("%s: %0d of %0d swept cases lost a burst beyond those allowed, %0d failed a check", run,
                 lossy_cases, swept, failed_cases);
        $display("%s: 0 to 6 and 7 or more bursts lost beyond the destroyed ones in %0d %0d %0d %0d %0d %0d %0d %0d cases",
                 run, beyond_histogram[0], beyond_histogram[1], beyond_histogram[2], beyond_histogram[3],
                 beyond_histogram[4], beyond_histogram[5], beyond_histogram[6], beyond_histogram[7]);
        $display("FIGURE %s_cases_over %0d", run, lossy_cases);
        $display("FIGURE %s_bursts_beyond %0d", run, beyond_total);
        $display("FIGURE %s_worst_case_beyond %0d", run, beyond_worst);
    endfunction

    // Resets of 32 to 35 ns that flush the marker of a lane leading the others by 3 to 6 words,
    // with every burst back to back. Each group holds twelve bursts of 1 to 19 payload words,
    // each a frame of its own slot and source, and the end-of-epoch burst follows 24 idle words
    // later. There are four kinds of case:
    //   held        the lanes are idle in front of the group, and the leading lane is reset
    //               while it holds the first marker, 1 ns after the others launch theirs
    //   in flight   the same at the second marker, so the reset also aborts the first burst
    //   core early  a core reset rises 0.3 ns after the leading lane's marker of a later burst
    //   core late   the same, 2.5 words less 0.3 ns before the others' markers
    // Two more kinds of lane reset follow, with fixed lanes and leads:
    //   payload     the leading lane is reset from its word 9.5 of the 60-word burst of slot 0
    //               in front of the group, and its payload words 20 to 28 there, all dropped in
    //               the reset, carry the marker pattern with a tag 60 ahead of that burst's
    //   idle        the leading lane, 5 or 6 words ahead on the same phase, leaves a reset of
    //               34 ns 0.5 to 4.5 words after its marker of the first burst of 13 words or
    //               more, with one idle word behind that marker, still in reset
    // Every burst that has a word on a lane before that lane has left reset may be lost, and
    // every later one must arrive. After a core reset the schedule stays stopped, so those
    // bursts are counted in NOT_RUNNING, and the schedule starts again after the case.
    localparam int FLUSH_GROUP = 12;
    localparam int FLUSH_LANE = 0;
    localparam int FLUSH_CORE = 1;
    localparam int FLUSH_PAYLOAD = 2;
    localparam int FLUSH_IDLE = 3;

    int flush_variant = FLUSH_LANE;
    int flush_cases[4];
    int flush_cases_lost[4];
    int flush_bursts_checked = 0;
    int flush_bursts_lost = 0;

    function automatic string flush_burst_text(obr_tb_burst b);
        real others_ps = 0.0;
        real rise_ps = (flush_second_lane == flush_lane) ? flush_second_rise_ps : flush_rise_ps;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != flush_lane && b.marker_launch[lane] / 1ps > others_ps) begin
                others_ps = b.marker_launch[lane] / 1ps;
            end
        end
        return $sformatf("burst %0d (slot %0d, %0d words, markers at %0.1f ns on lane %0d and %0.1f ns on the others from the rise)",
                         b.id, b.slot, b.length, (b.marker_launch[flush_lane] / 1ps - rise_ps) / 1000.0,
                         flush_lane, (others_ps - rise_ps) / 1000.0);
    endfunction

    // A stopped schedule counts the bursts that arrive, and the stream names those that do not.
    task automatic judge_flush(string what);
        bit [31:0] delivered;
        bit [31:0] not_running;
        int response;
        int kind = flush_variant;
        longint lost = 0;
        string named = "";
        string unnamed = "";
        string verb = flush_core ? "lost among" : "lost";
        wait_lanes_idle(80.0);
        wait_frames_out(1500.0);
        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), delivered, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: BURSTS_OK read answered %0d", what, response));
        end
        axil_read(REG_COUNT + 12'(4 * NOT_RUNNING), not_running, response);
        if (response != RESP_OKAY) begin
            fail($sformatf("%s: NOT_RUNNING read answered %0d", what, response));
        end
        if (delivered < model.count_min[BURSTS_OK]) begin
            lost += model.count_min[BURSTS_OK] - delivered;
        end
        if (not_running < model.count_min[NOT_RUNNING]) begin
            lost += model.count_min[NOT_RUNNING] - not_running;
        end
        foreach (flush_must[i]) begin
            bit missing = flush_core;
            foreach (model.skipped[k]) begin
                if (model.skipped[k] == flush_must[i].id) begin
                    missing = 1;
                end
            end
            foreach (model.expected[k]) begin
                if (!model.expected[k].may && model.expected[k].first_burst == flush_must[i].id) begin
                    missing = 1;
                end
            end
            if (missing) begin
                named = {named, "; ", flush_burst_text(flush_must[i])};
            end else if (flush_must[i].length == 0) begin
                unnamed = {unnamed, $sformatf(" %0d", flush_must[i].id)};
            end
        end
        if (unnamed != "") begin
            unnamed = $sformatf("; bursts%s had no payload and leave no frame that could name them", unnamed);
        end
        flush_cases[kind]++;
        flush_bursts_checked += flush_must.size();
        if (lost > 0) begin
            flush_cases_lost[kind]++;
            flush_bursts_lost += int'(lost);
            fail_case($sformatf("%s: %0d of the %0d bursts that arrived whole after the lanes left reset were lost (BURSTS_OK %0d, expected %0d, NOT_RUNNING %0d, expected %0d), %s%s%s",
                                what, lost, flush_must.size(), delivered, model.count_min[BURSTS_OK], not_running,
                                model.count_min[NOT_RUNNING], verb, named, unnamed));
        end
        $display("%s: %0d of %0d bursts lost that had to arrive", what, lost, flush_must.size());
        flush_active = 0;
        model.skipped.delete();
        model.expected.delete();
        drain(what);
        if (flush_core) begin
            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
            model.sticky = 0;
            arm_swap();
        end
    endtask

    task automatic reset_flush_case(int kind, int group, int lead_lane, real lead, real length_ns, int phase,
                                    bit [27:0] plan[64], input real rise_words = 0.0);
        int first = 1 + FLUSH_GROUP * group;
        int flushed = first;
        int errors_before = errors;
        real skews[4];
        real phase_ps;
        string what;
        string place = (kind == 0) ? "held" : "in flight";
        bit [7:0] payload_tag = {2'(gen_epoch), 6'd0} + 8'(PAYLOAD_TAG_AHEAD);
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == lead_lane) ? 0.0 : lead;
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        for (int slot = 1; slot <= 2 * FLUSH_GROUP; slot++) begin
            if (slot < first || slot >= first + FLUSH_GROUP) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end
        end
        if (kind != 4) begin
            add_fault(traffic_epoch, 0, FAULT_SKIP);
        end
        flush_lane = lead_lane;
        flush_lead = lead;
        flush_length_ns = length_ns;
        flush_core = kind == 2 || kind == 3;
        flush_from_rise = kind == 5;
        flush_variant = flush_core ? FLUSH_CORE : (kind == 4) ? FLUSH_PAYLOAD : (kind == 5) ? FLUSH_IDLE : FLUSH_LANE;
        gap_burst = null;
        if (kind == 0) begin
            flush_offset_ps = 1000.0;
            add_fault(traffic_epoch, first, FAULT_FLUSH);
        end else if (kind == 1) begin
            flush_offset_ps = 1000.0;
            flushed = first + 1;
            add_fault(traffic_epoch, first, FAULT_UNCERTAIN, WINDOW_LANE);
            add_fault(traffic_epoch, flushed, FAULT_FLUSH);
        end else if (kind == 4) begin
            // the fall lies half a word after the launch of the leading lane's word 9
            flushed = 0;
            flush_offset_ps = (9.5 - lead) * LANE_PS;
            add_fault(traffic_epoch, 0, FAULT_FLUSH);
            add_fault(traffic_epoch, 0, FAULT_PAYLOAD_MARKERS, lead_lane);
        end else begin
            // The rise goes on the first burst whose leading marker comes late enough for the
            // fall to follow the first burst's placement, and for the idle kind on the first
            // such burst of 13 words or more, so that the next one comes 12 words or more
            // after the rise.
            flush_words_ahead = 0;
            while (flush_words_ahead * LANE_PS < length_ns * 1000.0 + 4.0 * LANE_PS ||
                   (kind == 5 && plan[flushed][14:6] < 13)) begin
                flush_words_ahead += plan[flushed][14:6] + 3;
                flushed++;
            end
            if (kind == 5) begin
                flush_offset_ps = rise_words * LANE_PS;
                add_fault(traffic_epoch, flushed, FAULT_MARKER_GAP, lead_lane);
            end else begin
                flush_offset_ps = (kind == 2) ? 300.0 : (lead - 2.5) * LANE_PS + 300.0;
            end
            add_fault(traffic_epoch, first, FAULT_FLUSH);
        end
        add_fault(traffic_epoch, 2 * FLUSH_GROUP + 1, FAULT_IDLE, 24);
        case (kind)
            0, 1: what = $sformatf("lane %0d leading by %0.1f reset for %0.1f ns from %0.1f ns after the others' markers of slot %0d (%s), bursts of group %0d, phase %0.0f ps",
                                   lead_lane, lead, length_ns, flush_offset_ps / 1000.0, flushed, place, group, phase_ps);
            4: what = $sformatf("lane %0d leading by %0.1f reset for %0.1f ns inside the 60-word burst of slot 0, its payload words 20 to 28 on that lane the marker pattern with tag %h, bursts of group %0d, phase %0.0f ps",
                                lead_lane, lead, length_ns, payload_tag, group, phase_ps);
            5: what = $sformatf("lane %0d leading by %0.1f reset for %0.1f ns to %0.1f words after its marker of slot %0d, with an idle word behind that marker in the reset, bursts of group %0d, phase %0.0f ps",
                                lead_lane, lead, length_ns, rise_words, flushed, group, phase_ps);
            default: what = $sformatf("core reset of %0.1f ns rising %0.1f ns after the marker of slot %0d on lane %0d, which leads by %0.1f, bursts of group %0d, phase %0.0f ps",
                                      length_ns, flush_offset_ps / 1000.0, flushed, lead_lane, lead, group, phase_ps);
        endcase
        run_epoch();

        // the words that the case must put in the reset
        if (kind == 4) begin
            real marker_ps = flush_burst.marker_launch[lead_lane] / 1ps;
            if (marker_ps + 23.0 * LANE_PS < flush_fall_ps || marker_ps + 30.0 * LANE_PS > flush_back_ps[lead_lane] - 0.5) begin
                fail($sformatf("bench: %s: payload words 20 to 28 not all taken in the reset", what));
            end
        end
        if (kind == 5) begin
            if (gap_burst == null) begin
                fail($sformatf("bench: %s: no burst with the idle word", what));
            end else if (gap_burst.marker_launch[lead_lane] / 1ps + LANE_PS > flush_back_ps[lead_lane] - 0.5 ||
                         gap_burst.marker_launch[lead_lane] / 1ps < flush_fall_ps ||
                         flush_rise_ps - gap_burst.marker_launch[lead_lane] / 1ps < rise_words * LANE_PS - 1.0 ||
                         flush_rise_ps - gap_burst.marker_launch[lead_lane] / 1ps > rise_words * LANE_PS + 1.0) begin
                fail($sformatf("bench: %s: the marker and the idle word behind it were not both in the reset", what));
            end
        end
        judge_flush(what);
        note_failed_case(what, errors_before);
    endtask

    task automatic flush_setup(output bit [27:0] plan[64]);
        int lengths[2 * FLUSH_GROUP] = '{12, 6, 16, 3, 9, 1, 19, 7, 14, 5, 11, 2,
                                         4, 17, 2, 10, 8, 13, 1, 18, 6, 15, 3, 9};
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            int length = 4;
            if (slot == 0) begin
                length = 60;
            end else if (slot <= 2 * FLUSH_GROUP) begin
                length = lengths[slot - 1];
            end
            plan[slot] = make_entry(slot <= 2 * FLUSH_GROUP + 1, slot, length, slot == 2 * FLUSH_GROUP + 1);
        end
        bring_up(plan);
        ready_mode = 0;
        add_fault(traffic_epoch, 0, FAULT_SKIP);
        for (int slot = FLUSH_GROUP + 1; slot <= 2 * FLUSH_GROUP; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
    endtask

    task automatic run_reset_flush();
        bit [27:0] plan[64];
        real leads[5] = '{3.0, 4.0, 5.0, 5.8, 6.0};
        real reset_lengths[3] = '{32.0, 33.4, 35.0};
        real idle_leads[2] = '{5.0, 6.0};
        real rise_words[5] = '{0.5, 1.5, 2.5, 3.5, 4.5};
        int swept = 0;
        int set_index = 0;
        flush_setup(plan);
        for (int kind = 0; kind < 5; kind++) begin
            for (int group = 0; group < 2; group++) begin
                foreach (leads[lead_index]) begin
                    foreach (reset_lengths[length_index]) begin
                        for (int phase = 0; phase < sweep_phases; phase++) begin
                            int lead_lane = (phase / 4 + kind + lead_index + length_index) % 4;
                            if (!phase_taken(phase, set_index, 4)) begin
                                continue;
                            end
                            if (worst_only && !(leads[lead_index] >= 5.0)) begin
                                continue;
                            end
                            reset_flush_case(kind, group, lead_lane, leads[lead_index], reset_lengths[length_index],
                                             phase, plan);
                            swept++;
                        end
                        set_index++;
                    end
                end
            end
        end
        for (int group = 0; group < 2; group++) begin
            foreach (idle_leads[lead_index]) begin
                foreach (rise_words[rise_index]) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int lead_lane = (phase / 4 + group + lead_index + rise_index) % 4;
                        if (!phase_taken(phase, set_index, 4)) begin
                            continue;
                        end
                        reset_flush_case(5, group, lead_lane, idle_leads[lead_index], 34.0, phase, plan,
                                         rise_words[rise_index]);
                        swept++;
                    end
                    set_index++;
                end
            end
        end
        $display("reset_flush: %0d of %0d lane reset cases and %0d of %0d core reset cases lost a burst that had to arrive, %0d cases failed a check",
                 flush_cases_lost[FLUSH_LANE], flush_cases[FLUSH_LANE], flush_cases_lost[FLUSH_CORE], flush_cases[FLUSH_CORE],
                 failed_cases);
        $display("reset_flush: %0d of %0d cases with marker patterns in the payload dropped in reset and %0d of %0d with an idle word behind a marker dropped in reset lost a burst that had to arrive",
                 flush_cases_lost[FLUSH_PAYLOAD], flush_cases[FLUSH_PAYLOAD], flush_cases_lost[FLUSH_IDLE],
                 flush_cases[FLUSH_IDLE]);
        $display("FIGURE reset_flush_lane_cases %0d", flush_cases[FLUSH_LANE]);
        $display("FIGURE reset_flush_lane_cases_lost %0d", flush_cases_lost[FLUSH_LANE]);
        $display("FIGURE reset_flush_core_cases %0d", flush_cases[FLUSH_CORE]);
        $display("FIGURE reset_flush_core_cases_lost %0d", flush_cases_lost[FLUSH_CORE]);
        $display("FIGURE reset_flush_payload_cases %0d", flush_cases[FLUSH_PAYLOAD]);
        $display("FIGURE reset_flush_payload_cases_lost %0d", flush_cases_lost[FLUSH_PAYLOAD]);
        $display("FIGURE reset_flush_idle_cases %0d", flush_cases[FLUSH_IDLE]);
        $display("FIGURE reset_flush_idle_cases_lost %0d", flush_cases_lost[FLUSH_IDLE]);
        $display("FIGURE reset_flush_bursts_checked %0d", flush_bursts_checked);
        $display("FIGURE reset_flush_bursts_lost %0d", flush_bursts_lost);
    endtask

    // The held kind of reset_flush on the second group, alone. The leading lane is reset while
    // it holds the marker of slot 13, and in most cases the reset ends just after the markers
    // of slots 15 and 16 (2 and 10 payload words) have reached it, so it reports the tag of
    // slot 16. The other lanes then show their copy of the slot 15 marker after the report, and
    // the window drops it. The deskew must keep the reported tag and its window through that
    // discard, so that their copy of the slot 16 marker goes as well when it shows. Held, it
    // would stay until the release level, and the leading lane would then fill up at the marker
    // of slot 17 while the others read the dead burst out.
    task automatic run_reset_flush_held();
        bit [27:0] plan[64];
        real leads[3] = '{5.0, 5.8, 6.0};
        real reset_lengths[3] = '{32.0, 33.4, 35.0};
        int swept = 0;
        flush_setup(plan);
        foreach (leads[lead_index]) begin
            foreach (reset_lengths[length_index]) begin
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    int lead_lane = (phase + lead_index + length_index) % 4;
                    reset_flush_case(0, 1, lead_lane, leads[lead_index], reset_lengths[length_index], phase, plan);
                    swept++;
                end
            end
        end
        $display("reset_flush_held: %0d of %0d cases lost a burst that had to arrive, %0d cases failed a check",
                 flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_flush_held_cases_lost %0d", flush_cases_lost[FLUSH_LANE]);
    endtask

    // Lane resets of 32 to 40 ns on a lane that leads the others by 5.5 or 6 words, with short
    // bursts back to back: a group each of 0, 1 and 2 payload words, and a group of mixed
    // lengths in which a 2-word burst follows bursts of 0 to 7 words. The reset rises a set
    // number of words after the leading lane's marker of one burst, so that the lanes leave
    // reset at each place in it. For the fixed groups that burst is the first whose marker lies
    // 6 words or more past the length of the reset, and for the mixed group it is the 2-word
    // burst, with the rise also 1.25 words after its marker. Every burst whose words all arrive
    // after the lanes left reset must be delivered. If the other lanes held a copy of a marker
    // that the leading lane dropped in reset until its report shows, the leading lane would reach
    // the release level at its next marker, and bursts this short could keep it there.
    // In reset_flush_short a burst of 20 payload words leads each group in, so that the lanes
    // have read a burst body in step at this lead before the reset. In reset_flush_start the
    // group starts from idle lanes, and the reset falls 6 to 16 words after its first marker, or
    // 22 to 33 words for the mixed group.
    // The bursts that the reset may cost go out with a bad CRC, which the deskew never sees, so
    // that BURSTS_OK counts only bursts that must arrive. A burst in front of the reset that
    // still arrived would otherwise hide a lost empty burst, which has no frame to miss.
    // Slot 0 holds the lead-in burst, slots 1 to 20 the empty bursts, 21 to 36 the 1-word
    // bursts, 37 to 50 the 2-word bursts and 51 to 62 the mixed group. A case sends one group and
    // the end-of-epoch burst of slot 63 after 24 idle words. An empty burst is sent as a whole
    // frame, so that a reset window can take it.
    localparam int SHORT_GROUPS = 4;
    localparam int SHORT_END = 63;
    localparam int SHORT_LEAD_IN = 20;
    localparam int SHORT_MIXED_RISE = 6;

    int short_first[SHORT_GROUPS] = '{1, 21, 37, 51};
    int short_count[SHORT_GROUPS] = '{20, 16, 14, 12};
    int short_mixed[12] = '{19, 0, 7, 0, 5, 4, 2, 18, 0, 9, 3, 6};
    real short_mixed_rises[6] = '{0.5, 1.25, 1.5, 2.5, 3.5, 4.5};
    int short_cases[SHORT_GROUPS];
    int short_cases_lost[SHORT_GROUPS];

    function automatic string short_group_text(int group);
        return (group < 3) ? $sformatf("bursts of %0d words", group) : "bursts of mixed lengths";
    endfunction

    task automatic reset_short_case(bit lead_in, int group, int lead_lane, real lead, real length_ns, int rise_burst,
                                    real rise_words, int phase, bit [27:0] plan[64]);
        int first = short_first[group];
        int flushed = lead_in ? 0 : first;
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        real skews[4];
        real phase_ps;
        string what;
        string start_text = "from idle lanes";
        if (lead_in) begin
            start_text = "behind the lead-in";
        end
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == lead_lane) ? 0.0 : lead;
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        for (int slot = 0; slot < SHORT_END; slot++) begin
            if (slot == 0 && lead_in) begin
                continue;
            end
            if (slot < first || slot >= first + short_count[group]) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end else if (plan[slot][14:6] == 0) begin
                add_fault(traffic_epoch, slot, FAULT_LAST, 1);
            end
        end
        flush_lane = lead_lane;
        flush_lead = lead;
        flush_length_ns = length_ns;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = lead_in ? plan[0][14:6] + 3 : 0;
        for (int slot = first; slot < first + rise_burst; slot++) begin
            flush_words_ahead += plan[slot][14:6] + 3;
        end
        flush_offset_ps = rise_words * LANE_PS;
        add_fault(traffic_epoch, flushed, FAULT_FLUSH);
        add_fault(traffic_epoch, flushed, FAULT_BAD_CRC);
        add_fault(traffic_epoch, SHORT_END, FAULT_IDLE, 24);
        what = $sformatf("lane %0d leading by %0.2f reset for %0.1f ns to %0.2f words after its marker of slot %0d, %s, %s, phase %0.0f ps",
                         lead_lane, lead, length_ns, rise_words, first + rise_burst, short_group_text(group), start_text,
                         phase_ps);
        run_epoch();
        judge_flush(what);
        flush_bad_crc = 0;
        short_cases[group]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            short_cases_lost[group]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_short(bit lead_in, string run);
        bit [27:0] plan[64];
        real leads[2] = '{5.5, 6.0};
        real reset_lengths[3] = '{32.0, 36.0, 40.0};
        int swept = 0;
        int set_index = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int group = 0; group < SHORT_GROUPS; group++) begin
            for (int burst = 0; burst < short_count[group]; burst++) begin
                int slot = short_first[group] + burst;
                int length = (group < 3) ? group : short_mixed[burst];
                plan[slot] = make_entry(1, slot % 32, length, 0);
            end
        end
        plan[0] = make_entry(1, 0, SHORT_LEAD_IN, 0);
        plan[SHORT_END] = make_entry(1, SHORT_END % 32, 4, 1);
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 0; slot < SHORT_END; slot++) begin
            if (slot < short_first[3]) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end else if (plan[slot][14:6] == 0) begin
                add_fault(traffic_epoch, slot, FAULT_LAST, 1);
            end
        end
        run_epoch();
        drain("first epoch");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        short_cases = '{default: 0};
        short_cases_lost = '{default: 0};
        for (int group = 0; group < SHORT_GROUPS; group++) begin
            foreach (reset_lengths[length_index]) begin
                int rise_burst = SHORT_MIXED_RISE;
                int burst_words = group + 3;
                real rises[$];
                if (group < 3) begin
                    rise_burst = 0;
                    while (rise_burst * burst_words * LANE_PS < reset_lengths[length_index] * 1000.0 + 6.0 * LANE_PS) begin
                        rise_burst++;
                    end
                    for (int word = 0; word < burst_words; word++) begin
                        rises.push_back(word + 0.5);
                    end
                end else begin
                    foreach (short_mixed_rises[rise_index]) begin
                        rises.push_back(short_mixed_rises[rise_index]);
                    end
                end
                foreach (leads[lead_index]) begin
                    foreach (rises[rise_index]) begin
                        for (int phase = 0; phase < sweep_phases; phase++) begin
                            int lead_lane = (phase / 4 + group + lead_index + rise_index) % 4;
                            if (!phase_taken(phase, set_index, 4)) begin
                                continue;
                            end
                            reset_short_case(lead_in, group, lead_lane, leads[lead_index], reset_lengths[length_index],
                                             rise_burst, rises[rise_index], phase, plan);
                            swept++;
                        end
                        set_index++;
                    end
                end
            end
        end
        for (int group = 0; group < SHORT_GROUPS; group++) begin
            $display("%s: %0d of %0d cases with %s lost a burst that had to arrive", run, short_cases_lost[group],
                     short_cases[group], short_group_text(group));
        end
        $display("%s: %0d of %0d cases lost a burst that had to arrive, %0d bursts of %0d, %0d cases failed a check", run,
                 flush_cases_lost[FLUSH_LANE], swept, flush_bursts_lost, flush_bursts_checked, failed_cases);
        $display("FIGURE %s_cases %0d", run, swept);
        $display("FIGURE %s_cases_lost %0d", run, flush_cases_lost[FLUSH_LANE]);
        $display("FIGURE %s_bursts_lost %0d", run, flush_bursts_lost);
    endtask

    task automatic run_reset_flush_short();
        run_reset_short(1, "reset_flush_short");
    endtask

    task automatic run_reset_flush_start();
        run_reset_short(0, "reset_flush_start");
    endtask

    // A marker lost where no check applies, with one lane 6 words ahead of the others and bursts
    // of 0, 1 or 2 payload words back to back. The marker is lost on the leading lane or on a
    // lagging one, and the other lanes hold it until the release level or a newer tag lets it
    // go. The specification allows one or two more bursts lost behind the dead one, and none
    // with empty bursts, so for bursts of 1 and 2 words the two bursts behind it are uncertain,
    // and every later burst must arrive. The marker is lost on the first burst of a group that
    // follows:
    //   core     a core reset of 32 ns while the lanes are idle
    //   lane     a reset of 32 ns of a lagging lane while the lanes are idle
    //   header   a reset of 32 ns of a lagging lane 2.5 words after its marker of the group's
    //            first burst, which aborts that burst at about its header, with the next burst
    //            36 idle words later
    //   long     a lane reset of 91 words from 10.5 words into a burst of 100 payload words,
    //            which leaves the other lanes a rest too long to track
    // Slot 0 holds the long burst, slots 1 to 48 three groups of 16 bursts of one length, and
    // slot 49 the end-of-epoch burst, 24 idle words behind the group.
    localparam int HELD_SHORT_GROUP = 16;
    localparam int HELD_SHORT_END = 49;

    int held_short_cases[3];
    int held_short_over[3];
    int held_short_worst[3];

    task automatic held_short_case(string cause, int group, int lead_lane, bit lost_lagging, int phase,
                                   bit [27:0] plan[64]);
        int first = 1 + HELD_SHORT_GROUP * group;
        int lost_lane = lost_lagging ? (lead_lane + 1 + (phase + 1) % 3) % 4 : lead_lane;
        int dead = first;
        int allowed = (group == 0) ? 0 : 2;
        int destroyed = 0;
        int reset_lane = (lead_lane + 1 + phase % 3) % 4;
        int errors_before = errors;
        int lossy_before = lossy_cases;
        int beyond_before = beyond_total;
        real skews[4];
        real phase_ps;
        string what;
        if (cause == "core") begin
            wait_lanes_idle(30.0);
            core_reset_pulse(32.0);
            wait_core_ready();
            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
            model.sticky = 0;
            arm_swap();
        end else if (cause == "lane") begin
            wait_lanes_idle(30.0);
            lane_reset_pulse(reset_lane, 32.0);
        end
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == lead_lane) ? 0.0 : 6.0;
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        what = $sformatf("%s, lane %0d leading by 6, marker lost on lane %0d, bursts of %0d words, phase %0.0f ps",
                         cause, lead_lane, lost_lane, group, phase_ps);
        for (int slot = 0; slot < HELD_SHORT_END; slot++) begin
            if (slot < first || slot >= first + HELD_SHORT_GROUP) begin
                if (!(slot == 0 && cause == "long")) begin
                    add_fault(traffic_epoch, slot, FAULT_SKIP);
                end
            end else if (group == 0) begin
                add_fault(traffic_epoch, slot, FAULT_LAST, 1);
            end
        end
        if (cause == "header") begin
            add_fault(traffic_epoch, first, FAULT_LANE_RESET, reset_lane + 4 * 2 + 256 * 25);
            add_fault(traffic_epoch, first + 1, FAULT_IDLE, 36);
            dead++;
            destroyed = 1;
        end else if (cause == "long") begin
            add_fault(traffic_epoch, 0, FAULT_LANE_RESET, reset_lane + 4 * 10 + 256 * 91);
            destroyed = 1;
        end
        add_fault(traffic_epoch, dead, FAULT_KILL_MARKER, lost_lane);
        for (int slot = dead + 1; slot <= dead + allowed; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_UNCERTAIN);
        end
        add_fault(traffic_epoch, HELD_SHORT_END, FAULT_IDLE, 24);
        run_epoch();
        check_killed_lead(lost_lagging ? -6.0 : 6.0, what);
        judge_beyond(what, destroyed, allowed);
        held_short_cases[group]++;
        if (lossy_cases != lossy_before) begin
            held_short_over[group]++;
        end
        if (beyond_total - beyond_before > held_short_worst[group]) begin
            held_short_worst[group] = beyond_total - beyond_before;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_held_short();
        bit [27:0] plan[64];
        string causes[4] = '{"core", "lane", "header", "long"};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            int length = 4;
            if (slot == 0) begin
                length = 100;
            end else if (slot < HELD_SHORT_END) begin
                length = (slot - 1) / HELD_SHORT_GROUP;
            end
            plan[slot] = make_entry(slot <= HELD_SHORT_END, slot % 32, length, slot == HELD_SHORT_END);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 0; slot < HELD_SHORT_END; slot++) begin
            if (slot < 1 + 2 * HELD_SHORT_GROUP) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end
        end
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        beyond_clear();
        held_short_cases = '{0, 0, 0};
        held_short_over = '{0, 0, 0};
        held_short_worst = '{0, 0, 0};
        foreach (causes[cause_index]) begin
            for (int group = 0; group < 3; group++) begin
                for (int lagging = 0; lagging < 2; lagging++) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        held_short_case(causes[cause_index], group, (phase + group + cause_index) % 4, lagging, phase,
                                        plan);
                        swept++;
                    end
                end
            end
        end
        for (int group = 0; group < 3; group++) begin
            $display("held_short: bursts of %0d words: %0d of %0d cases lost more than %0d bursts behind the dead one, at worst %0d",
                     group, held_short_over[group], held_short_cases[group], (group == 0) ? 0 : 2,
                     held_short_worst[group]);
        end
        beyond_figures("held_short", swept);
    endtask

    // Four stray words in front of the markers of one lane after a clean trailer, with no
    // marker lost, in bursts of 0 or 1 payload words back to back. The stray lane leads the
    // others by up to 6 words or lags them by up to 2, so its marker is at most 6 words from
    // theirs. After two words that are not markers the lane counts as lost and the other
    // lanes drop their marker, so the burst behind the stray words is lost, and every other
    // burst must arrive. Slots 1 to 8
    // hold the empty bursts and slots 9 to 16 the 1-word bursts, and each case sends one
    // group with the stray words in front of its third burst.
    task automatic run_stray_four();
        bit [27:0] plan[64];
        real offsets[11] = '{-2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0};
        int swept = 0;
        sweep_options();
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            int length = 0;
            if (slot == 0) begin
                length = 6;
            end else if (slot >= 9 && slot <= 16) begin
                length = 1;
            end else if (slot == 17) begin
                length = 4;
            end
            plan[slot] = make_entry(slot <= 17, slot + 1, length, slot == 17);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 9; slot <= 16; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");

        lossy_cases = 0;
        failed_cases = 0;
        lost_total = 0;
        for (int group = 0; group < 2; group++) begin
            int first = 1 + 8 * group;
            int stray_slot = first + 2;
            foreach (offsets[offset_index]) begin
                real offset = offsets[offset_index];
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    int stray_lane = (phase + offset_index + group) % 4;
                    int errors_before = errors;
                    real skews[4];
                    real phase_ps;
                    string place;
                    string what;
                    if (worst_only && !(group == 0 && offset >= -0.5 && offset <= 0.5)) begin
                        continue;
                    end
                    for (int lane = 0; lane < 4; lane++) begin
                        if (offset >= 0.0) begin
                            skews[lane] = (lane == stray_lane) ? 0.0 : offset;
                        end else begin
                            skews[lane] = (lane == stray_lane) ? -offset : 0.0;
                        end
                    end
                    place = (offset >= 0.0) ? $sformatf("leading by %0.1f", offset)
                                            : $sformatf("lagging by %0.1f", -offset);
                    set_skews(skews);
                    sweep_case(phase, phase_ps);
                    what = $sformatf("four stray words on lane %0d %s, bursts of %0d words, phase %0.0f ps", stray_lane,
                                     place, group, phase_ps);
                    for (int slot = 1; slot <= 16; slot++) begin
                        if (slot < first || slot >= first + 8) begin
                            add_fault(traffic_epoch, slot, FAULT_SKIP);
                        end
                    end
                    add_fault(traffic_epoch, stray_slot, FAULT_STRAY_WORDS, (1 << stray_lane) | (4 << 4));
                    add_fault(traffic_epoch, stray_slot, FAULT_STRAY_LOSS);
                    add_fault(traffic_epoch, 17, FAULT_IDLE, 24);
                    run_epoch();
                    judge_case(what);
                    note_failed_case(what, errors_before);
                    swept++;
                end
            end
        end
        $display("stray_four: %0d of %0d swept cases lost a good burst, %0d failed a check", lossy_cases, swept,
                 failed_cases);
        $display("FIGURE stray_four_cases_lost %0d", lossy_cases);
        $display("FIGURE stray_four_bursts_lost %0d", lost_total);
    endtask

    // A burst aborted while one lane pauses and the others overflow, so that the paused lane
    // still holds the rest of it, 9 or 25 words. That lane leads the others by 3 to 6 words
    // and then loses the markers of the next two bursts. The abort disarms the later-loss
    // check, so the second dead marker can be held to the release level, and the two good
    // bursts behind it may be lost as well. The two good bursts after those follow back to
    // back and must arrive, and so must the end-of-epoch burst 24 idle words later. Slots 1
    // and 2 hold the aborted lengths, slots 3 to 10 four pairs of dead lengths, and each case
    // skips all but one aborted burst and one pair.
    localparam int REST_DOUBLE_ALLOWED = 2;

    int rest_lengths[16] = '{6, OVERFLOW_WORDS, OVERFLOW_WORDS + 16, 8, 8, 0, 1, 2, 5, 12, 3, 8, 5, 2, 8, 4};

    task automatic rest_setup();
        bit [27:0] plan[64];
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 16, slot + 1, slot < 16 ? rest_lengths[slot] : 0, slot == 15);
        end
        bring_up(plan);
        ready_mode = 0;
        for (int slot = 1; slot <= 10; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_SKIP);
        end
        run_epoch();
        drain("first epoch");
    endtask

    // The good bursts of slots 11 onward that a case may lose are given in allowed.
    task automatic rest_case(int aborted, int first_dead, int lead_lane, real lead, int phase, int allowed);
        int errors_before = errors;
        real skews[4];
        real phase_ps;
        string what;
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == lead_lane) ? 0.0 : lead;
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        what = $sformatf("abort of %0d words with lane %0d paused and leading by %0.0f, its markers lost in bursts of %0d and %0d words, phase %0.0f ps",
                         rest_lengths[aborted], lead_lane, lead, rest_lengths[first_dead], rest_lengths[first_dead + 1],
                         phase_ps);
        for (int slot = 1; slot <= 10; slot++) begin
            if (slot != aborted && slot != first_dead && slot != first_dead + 1) begin
                add_fault(traffic_epoch, slot, FAULT_SKIP);
            end
        end
        add_fault(traffic_epoch, aborted, FAULT_OVERFLOW, lead_lane);
        add_fault(traffic_epoch, first_dead, FAULT_KILL_MARKER, lead_lane);
        add_fault(traffic_epoch, first_dead + 1, FAULT_KILL_MARKER, lead_lane);
        for (int slot = 11; slot < 11 + allowed; slot++) begin
            add_fault(traffic_epoch, slot, FAULT_UNCERTAIN);
        end
        add_fault(traffic_epoch, 15, FAULT_IDLE, 24);
        run_epoch();
        check_killed_lead(lead, what);
        judge_beyond(what, 0, allowed);
        note_failed_case(what, errors_before);
    endtask

    task automatic run_rest_double();
        real leads[4] = '{3.0, 4.0, 5.0, 6.0};
        int swept = 0;
        int set_index = 0;
        sweep_options();
        rest_setup();

        lossy_cases = 0;
        failed_cases = 0;
        beyond_clear();
        for (int aborted = 1; aborted <= 2; aborted++) begin
            for (int pair = 0; pair < 4; pair++) begin
                foreach (leads[lead_index]) begin
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        if (!phase_taken(phase, set_index, 2)) begin
                            continue;
                        end
                        if (worst_only && !(lead_index >= 2 && pair inside {0, 2})) begin
                            continue;
                        end
                        rest_case(aborted, 3 + 2 * pair, (phase + pair + lead_index) % 4, leads[lead_index], phase,
                                  REST_DOUBLE_ALLOWED);
                        swept++;
                    end
                    set_index++;
                end
            end
        end
        beyond_figures("rest_double", swept);
    endtask

    // The case of rest_double in which the lanes stand in step again after the abort: the
    // other lanes stand empty after the loss mark and the paused lane holds a rest short enough
    // to track, so the later-loss check is armed one cycle after the abort. The paused lane
    // leads by 5 or 6 words and loses the markers of the two bursts of 8 payload words. When
    // another lane shows the second dead marker, the lost lane has read five words or more past
    // its place and shows a payload word, so that marker goes at once. The lanes then read the
    // dead burst as it arrives and meet at the next marker as for a good burst, so every burst
    // behind the pair must arrive. Without the check they would hold the dead marker until the
    // release level or the lost lane's next marker lets it go, and the leading lane would fill
    // up at that next marker.
    task automatic run_rest_armed();
        real leads[2] = '{5.0, 6.0};
        int swept = 0;
        sweep_options();
        rest_setup();

        lossy_cases = 0;
        failed_cases = 0;
        beyond_clear();
        for (int aborted = 1; aborted <= 2; aborted++) begin
            foreach (leads[lead_index]) begin
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    rest_case(aborted, 3, (phase + aborted + lead_index) % 4, leads[lead_index], phase, 0);
                    swept++;
                end
            end
        end
        beyond_figures("rest_armed", swept);
    endtask

    // A lane reset that falls between two core edges while the deskew reads a burst body, with
    // all four lanes popped. Until the next core edge the deskew must see that lane as before,
    // ready and with its head valid, and keep popping the other lanes, because they keep
    // running and may change only at a core edge. The fall steps through the core cycle on
    // every lane. The burst is lost, and the bursts behind it must arrive.
    localparam int FALL_STEPS = 16;

    // deskew view for reset_between_edges
    // The run needs the deskew's inputs and pops, which the bench itself must not reach.
    // obr_probe_tb, the top of make bench, copies them in and sets probe_on.
    bit       probe_on = 0;
    bit [1:0] probe_state;
    bit [3:0] probe_pop;
    bit [3:0] probe_lane_ready;
    bit [3:0] probe_head_valid;

    task automatic run_reset_between_edges();
        bit [27:0] plan[64];
        int lengths[4] = '{40, 8, 5, 4};
        int changed_cases = 0;
        int swept = 0;
        if (!probe_on) begin
            fail("reset_between_edges needs the deskew view, which only obr_probe_tb gives");
            return;
        end
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot < 4, slot + 1, slot < 4 ? lengths[slot] : 0, slot == 3);
        end
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");

        failed_cases = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int step = 0; step < FALL_STEPS; step++) begin
                real offset_ps = (step + 0.5) * core_period_ps / FALL_STEPS;
                int errors_before = errors;
                int body_cycles = 0;
                realtime edge_time;
                bit [3:0] others = ~(4'b0001 << lane);
                bit [5:0] view_before;
                bit [5:0] view_after;
                bit [5:0] view_late;
                obr_tb_burst b;
                string what = $sformatf("lane %0d reset %0.0f ps after a core edge in a burst body", lane, offset_ps);

                test_start = $realtime;
                wait_lanes_idle(30.0);
                refresh_plan();
                model.window_begin(WINDOW_LANE);
                b = next_fragment(0, traffic_plan[0]);
                b.scrub_payload();
                send_burst(b);
                model.window_end();

                // a few cycles into the body, in a cycle that pops every lane
                while (body_cycles < 4 + step % 4) begin
                    @(posedge core_clk);
                    edge_time = $realtime;
                    #1ps;
                    if (probe_state == 2'd2 && probe_pop == 4'b1111) begin
                        body_cycles++;
                    end
                    if ($realtime - test_start > 2us) begin
                        fail($sformatf("bench: %s: the deskew never read the body", what));
                        break;
                    end
                end
                #(edge_time + offset_ps * 1ps - $realtime);
                view_before = {probe_lane_ready[lane], probe_head_valid[lane], probe_pop & others};
                rst_rx_n[lane] = 0;
                #1ps;
                view_after = {probe_lane_ready[lane], probe_head_valid[lane], probe_pop & others};
                #(edge_time + (core_period_ps - 1.0) * 1ps - $realtime);
                view_late = {probe_lane_ready[lane], probe_head_valid[lane], probe_pop & others};
                if (view_before[3:0] != others) begin
                    fail($sformatf("bench: %s: the other lanes were not popped before the fall", what));
                end
                if (view_after != view_before || view_late != view_before) begin
                    changed_cases++;
                    fail($sformatf("%s: between the fall and the next core edge the deskew saw lane_ready %b, head_valid %b and pop %b on the other lanes turn to %b, %b and %b",
                                   what, view_before[5], view_before[4], view_before[3:0], view_late[5], view_late[4],
                                   view_late[3:0]));
                end
                #(32.0 * 1ns - ($realtime - edge_time - offset_ps * 1ps));
                rst_rx_n[lane] = 1;
                lane_rise_time[lane] = $realtime;

                // the rest of the epoch, placed once the lane is back
                #(3.0 * LANE_PS * 1ps);
                for (int slot = 1; slot < 4; slot++) begin
                    send_burst(next_fragment(slot, traffic_plan[slot]));
                end
                gen_epoch++;
                traffic_epoch++;
                traffic_slot = -1;
                judge_case(what);
                note_failed_case(what, errors_before);
                swept++;
            end
        end
        $display("reset_between_edges: %0d of %0d falls changed the deskew's view before the next core edge, %0d cases failed a check",
                 changed_cases, swept, failed_cases);
        $display("FIGURE reset_between_edges_cases %0d", swept);
        $display("FIGURE reset_between_edges_changed %0d", changed_cases);
    endtask

    // Lane and core resets of 32 to 40 ns that flush the markers of a leading lane, with every
    // burst back to back. The tables hold their bursts in slots 0, 8, ... 56, so the tag that
    // a lane reports after its reset, with the seven tags before it, never covers another
    // marker that the lane dropped. Slot 0 holds a long burst and the seven slots behind it
    // hold short ones:
    //   mixed        28 payload words, then bursts of 0 to 3
    //   empty        28 payload words, then bursts of none
    //   alternating  bursts of 0 or 1 payload words in turn with bursts of 10 to 16
    // A case sends three epochs. The mixed and empty tables leave slot 0 out of the second and
    // third, so that only short bursts follow the reset. The reset rises a quarter, a half or
    // three quarters of a word after a word of the leading lane in the first epoch, anywhere
    // from its first short burst to four words before its end-of-epoch burst, and falls at most
    // three words before the first marker of the case. One lane leads another by 3 to 6 words
    // in quarter words and a third by as much or up to 1.5 words less. The fourth lane lags as
    // well, keeps step with the leading lane, leads it by up to 0.75 words or lags it by 1 to
    // 2.5 words. After a core reset the schedule stays stopped, so the bursts that must arrive
    // are counted in NOT_RUNNING, and the schedule starts again after the case.
    // A burst must arrive when all its words reach the pins of every lane after the lanes have
    // left reset. The rx side of a lane leaves reset on the second rxclk edge at or after its
    // reset pin rises (Resets), so the first word that it takes is the one launched on that
    // edge, and the words of every lane are compared with the latest such edge of the lanes
    // that were reset. After a core reset the lanes' read side leaves one core edge after the
    // core domain, and the later of the two counts (flush_start).
    localparam int SWEEP_TABLES = 3;
    localparam int SWEEP_SLOTS = 8;
    localparam int SWEEP_PHASE_STEP = 5;

    // +spacing=N puts the slots N apart instead, from 1 to 9
    int sweep_spacing = 8;

    int sweep_lengths[SWEEP_TABLES][SWEEP_SLOTS] = '{'{28, 2, 0, 3, 1, 0, 3, 2},
                                                     '{28, 0, 0, 0, 0, 0, 0, 0},
                                                     '{14, 0, 12, 1, 16, 0, 10, 1}};
    string sweep_table_names[SWEEP_TABLES] = '{"mixed", "empty", "alternating"};
    real sweep_reset_lengths[4] = '{32.0, 34.6, 37.3, 40.0};
    int sweep_cases_lost[SWEEP_TABLES];
    int sweep_cases[SWEEP_TABLES];

    function automatic void case_options();
        void'($value$plusargs("case=%d", only_case));
        name_every_case = 1;
    endfunction

    // lane words from the marker of slot 0 to the marker of each slot of a table
    function automatic int sweep_marker(int table_index, int slot_index);
        int words = 0;
        for (int k = 0; k < slot_index; k++) begin
            words += sweep_lengths[table_index][k] + 3;
        end
        return words;
    endfunction

    function automatic void sweep_plan(int table_index, output bit [27:0] plan[64]);
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        for (int k = 0; k < SWEEP_SLOTS; k++) begin
            plan[sweep_spacing * k] = make_entry(1, 3 * k + 1, sweep_lengths[table_index][k], k == SWEEP_SLOTS - 1);
        end
    endfunction

    task automatic flush_sweep_case(bit core, int index, int table_index, int lead_lane, int fourth_lane,
                                    int pattern, real lead, real spread, real length_ns, int rise_word,
                                    real rise_fraction, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[core ? FLUSH_CORE : FLUSH_LANE];
        int rise_slot = 0;
        int near_lane = -1;
        real ahead = (pattern == 2) ? ((6.0 - lead < 0.75) ? 6.0 - lead : 0.75) : 0.0;
        real behind = 1.0 + 0.5 * (phase % 4);
        real skews[4];
        real phase_ps;
        string fourth_text;
        string what;

        // the lagging lanes, the nearest of them spread words closer
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = ahead + lead;
            if (near_lane < 0 && lane != lead_lane && lane != fourth_lane) begin
                near_lane = lane;
            end
        end
        skews[near_lane] = ahead + lead - spread;
        skews[lead_lane] = ahead;
        if (pattern == 1 || pattern == 2) begin
            skews[fourth_lane] = 0.0;
        end else if (pattern == 3) begin
            skews[fourth_lane] = behind;
        end
        if (pattern == 0) begin
            fourth_text = "lagging as well";
        end else if (pattern == 3) begin
            fourth_text = $sformatf("%0.2f words behind it", behind);
        end else if (ahead == 0.0) begin
            fourth_text = "in step with it";
        end else begin
            fourth_text = $sformatf("%0.2f words ahead of it", ahead);
        end
        for (int k = 1; k < SWEEP_SLOTS; k++) begin
            if (sweep_marker(table_index, k) <= rise_word) begin
                rise_slot = sweep_spacing * k;
            end
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);

        // three epochs, slot 0 only in the first unless the table alternates
        for (int epoch = 0; epoch < 3; epoch++) begin
            for (int k = 0; k < SWEEP_SLOTS; k++) begin
                if (k == 0 && epoch > 0 && table_index != 2) begin
                    add_fault(traffic_epoch + epoch, 0, FAULT_SKIP);
                end else if (sweep_lengths[table_index][k] == 0) begin
                    add_fault(traffic_epoch + epoch, sweep_spacing * k, FAULT_LAST, 1);
                end
            end
        end
        flush_lane = lead_lane;
        flush_lead = lead;
        flush_length_ns = length_ns;
        flush_core = core;
        flush_from_rise = 1;
        flush_bad_crc = !core;
        flush_variant = core ? FLUSH_CORE : FLUSH_LANE;
        flush_words_ahead = rise_word;
        flush_offset_ps = rise_fraction * LANE_PS;
        add_fault(traffic_epoch, 0, FAULT_FLUSH);
        if (!core) begin
            add_fault(traffic_epoch, 0, FAULT_BAD_CRC);
        end
        what = $sformatf("case %0d: %s reset of %0.1f ns rising %0.2f words after lane %0d's marker of slot 0 (in slot %0d), lane %0d leading by %0.2f words (lane %0d by %0.2f), lane %0d %s, %s table, phase %0.0f ps",
                         index, core ? "core" : $sformatf("lane %0d", lead_lane), length_ns, rise_word + rise_fraction,
                         lead_lane, rise_slot, lead_lane, lead, near_lane, lead - spread, fourth_lane, fourth_text,
                         sweep_table_names[table_index], phase_ps);
        run_epochs(3);
        judge_flush(what);
        flush_bad_crc = 0;
        sweep_cases[table_index]++;
        if (flush_cases_lost[core ? FLUSH_CORE : FLUSH_LANE] != lost_before) begin
            sweep_cases_lost[table_index]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_flush_sweep(bit core, string run);
        bit [27:0] plans[SWEEP_TABLES][64];
        int variant = core ? FLUSH_CORE : FLUSH_LANE;
        int index = 0;
        int set_index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        void'($value$plusargs("spacing=%d", sweep_spacing));
        if (sweep_spacing < 1 || sweep_spacing > 9) begin
            fail($sformatf("bench: +spacing=%0d lies outside 1 to 9", sweep_spacing));
            sweep_spacing = 8;
        end
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int table_index = 0; table_index < SWEEP_TABLES; table_index++) begin
            sweep_plan(table_index, plans[table_index]);
        end
        bring_up(plans[0]);
        ready_mode = 0;
        for (int k = 0; k < SWEEP_SLOTS; k++) begin
            if (sweep_lengths[0][k] == 0) begin
                add_fault(traffic_epoch, sweep_spacing * k, FAULT_LAST, 1);
            end
        end
        run_epoch();
        drain("first epoch");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        sweep_cases = '{default: 0};
        sweep_cases_lost = '{default: 0};
        for (int table_index = 0; table_index < SWEEP_TABLES; table_index++) begin
            int last_marker = sweep_marker(table_index, SWEEP_SLOTS - 1);

            // A core reset makes table 0 active and the swap after it table 1, so both hold the plan.
            if (table_index > 0) begin
                add_fault(traffic_epoch, sweep_spacing * (SWEEP_SLOTS - 1), FAULT_LAST, 1);
                switch_plan(plans[table_index]);
                if (core) begin
                    add_fault(traffic_epoch, sweep_spacing * (SWEEP_SLOTS - 1), FAULT_LAST, 1);
                    switch_plan(plans[table_index]);
                end
                drain($sformatf("%s table", sweep_table_names[table_index]));
            end
            for (int lead_index = 0; lead_index <= 12; lead_index++) begin
                real lead = 3.0 + 0.25 * lead_index;
                foreach (sweep_reset_lengths[length_index]) begin
                    real length_ns = sweep_reset_lengths[length_index];
                    int first_word = sweep_marker(table_index, 1);
                    int last_word = last_marker - 4;
                    int positions;
                    if (first_word < int'($ceil(length_ns * 1000.0 / LANE_PS - 3.5))) begin
                        first_word = int'($ceil(length_ns * 1000.0 / LANE_PS - 3.5));
                    end
                    positions = last_word - first_word + 1;
                    for (int phase = 0; phase < sweep_phases; phase++) begin
                        int lead_lane = (phase / 4 + lead_index + length_index + table_index) % 4;
                        int fourth_lane = (lead_lane + 1 + (phase + set_index) % 3) % 4;
                        int pattern = (phase + lead_index + length_index) % 4;
                        real spread = 0.75 * ((phase / 5 + length_index) % 3);
                        int rise_word = first_word + (phase * 11 + set_index * 5) % positions;
                        real rise_fraction = 0.25 * (1 + (phase + set_index + table_index) % 3);
                        if (!phase_taken(phase, set_index, SWEEP_PHASE_STEP)) begin
                            continue;
                        end
                        if (case_selected(index)) begin
                            flush_sweep_case(core, index, table_index, lead_lane, fourth_lane, pattern, lead, spread,
                                             length_ns, rise_word, rise_fraction, phase);
                            swept++;
                        end
                        index++;
                    end
                    set_index++;
                end
            end
        end
        foreach (sweep_table_names[table_index]) begin
            $display("%s: %0d of %0d cases on the %s table lost a burst that had to arrive", run,
                     sweep_cases_lost[table_index], sweep_cases[table_index], sweep_table_names[table_index]);
        end
        $display("%s: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check", run,
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[variant], swept, failed_cases);
        $display("FIGURE %s_cases %0d", run, swept);
        $display("FIGURE %s_cases_lost %0d", run, flush_cases_lost[variant]);
        $display("FIGURE %s_bursts_checked %0d", run, flush_bursts_checked);
        $display("FIGURE %s_bursts_lost %0d", run, flush_bursts_lost);
        flush_every_lane = 0;
    endtask

    task automatic run_reset_flush_sweep();
        run_flush_sweep(0, "reset_flush_sweep");
    endtask

    task automatic run_core_flush_sweep();
        run_flush_sweep(1, "core_flush_sweep");
    endtask

    // A reset of lane 1 for 33.3 ns inside burst A (slot 0, 44 payload words), falling half a
    // word after its payload word 3 on that lane. Lane 1's payload words of A in the last ten
    // lane words before the rise carry the marker pattern, with a tag from that of the next
    // burst B (slot 11, 9 payload words, one idle word behind A) to seven past it. Payload
    // means nothing to the deskew between a header and its trailer (Marker), and B arrives
    // whole after the reset, so B must be delivered, and so must the burst of slot 22 right
    // behind it and the end-of-epoch burst 24 idle words later. A may be lost. Lane 1 leads
    // the others by 0 to 6 words in quarter words.
    localparam int PATTERN_A_SLOT = 0;
    localparam int PATTERN_B_SLOT = 11;
    localparam int PATTERN_C_SLOT = 22;
    localparam int PATTERN_END_SLOT = 40;
    localparam int PATTERN_LANE = 1;
    localparam real PATTERN_FALL_WORDS = 5.5;
    localparam real PATTERN_RESET_NS = 33.3;
    localparam int PATTERN_PHASE_STEP = 7;

    // +tag_ahead=N starts the eight tags N past that of B instead
    int pattern_tag_first = 0;
    int pattern_tag_cases[8];
    int pattern_tag_lost[8];

    task automatic reset_pattern_case(int index, int ahead_index, real lead, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        int ahead = pattern_tag_first + ahead_index;
        real rise_ps = PATTERN_FALL_WORDS * LANE_PS + PATTERN_RESET_NS * 1000.0;
        bit [7:0] tag = {2'(gen_epoch), 6'(PATTERN_B_SLOT)} + 8'(ahead);
        real skews[4];
        real phase_ps;
        obr_tb_burst a;
        string what;
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lane == PATTERN_LANE) ? 0.0 : lead;
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        what = $sformatf("case %0d: lane %0d leading by %0.2f words, reset for %0.1f ns from %0.1f words after its marker of slot %0d, payload pattern with tag %h (slot %0d's tag plus %0d), phase %0.0f ps",
                         index, PATTERN_LANE, lead, PATTERN_RESET_NS, PATTERN_FALL_WORDS, PATTERN_A_SLOT, tag,
                         PATTERN_B_SLOT, ahead, phase_ps);

        // burst A, its lane words counted from the marker
        refresh_plan();
        a = next_fragment(PATTERN_A_SLOT, traffic_plan[PATTERN_A_SLOT]);
        for (int word = 2; word < a.length + 2; word++) begin
            if (word * LANE_PS >= rise_ps - 10.0 * LANE_PS && word * LANE_PS < rise_ps) begin
                a.payload[word - 2][64 * PATTERN_LANE +: 64] = {MARKER_PATTERN, 8'h00, tag};
            end
        end
        flush_lane = PATTERN_LANE;
        flush_lead = lead;
        flush_length_ns = PATTERN_RESET_NS;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = 0;
        flush_offset_ps = rise_ps;
        flush_pending = 1;
        a.bad_crc = 1;
        traffic_slot = PATTERN_A_SLOT;
        send_burst(a);
        for (int slot = PATTERN_A_SLOT + 1; slot < 64; slot++) begin
            if (slot == PATTERN_B_SLOT) begin
                send_burst(next_fragment(slot, traffic_plan[slot]), 1);
            end else if (slot == PATTERN_C_SLOT) begin
                send_burst(next_fragment(slot, traffic_plan[slot]));
            end else if (slot == PATTERN_END_SLOT) begin
                send_burst(next_fragment(slot, traffic_plan[slot]), 24);
                break;
            end
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;
        if (flush_must.size() != 3) begin
            fail($sformatf("bench: %s: %0d bursts arrived whole after the reset, not 3", what, flush_must.size()));
        end
        judge_flush(what);
        flush_bad_crc = 0;
        pattern_tag_cases[ahead_index]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            pattern_tag_lost[ahead_index]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_pattern();
        bit [27:0] plan[64];
        int index = 0;
        int set_index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        void'($value$plusargs("tag_ahead=%d", pattern_tag_first));
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        plan[PATTERN_A_SLOT] = make_entry(1, 3, 44, 0);
        plan[PATTERN_B_SLOT] = make_entry(1, 11, 9, 0);
        plan[PATTERN_C_SLOT] = make_entry(1, 22, 5, 0);
        plan[PATTERN_END_SLOT] = make_entry(1, 8, 4, 1);
        bring_up(plan);
        ready_mode = 0;
        run_epoch();
        drain("first epoch");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        pattern_tag_cases = '{default: 0};
        pattern_tag_lost = '{default: 0};
        for (int ahead = 0; ahead < 8; ahead++) begin
            for (int lead_index = 0; lead_index <= 24; lead_index++) begin
                for (int phase = 0; phase < sweep_phases; phase++) begin
                    if (!phase_taken(phase, set_index, PATTERN_PHASE_STEP)) begin
                        continue;
                    end
                    if (case_selected(index)) begin
                        reset_pattern_case(index, ahead, 0.25 * lead_index, phase);
                        swept++;
                    end
                    index++;
                end
                set_index++;
            end
        end
        for (int ahead = 0; ahead < 8; ahead++) begin
            $display("reset_pattern: tag of slot %0d plus %0d: %0d of %0d cases lost a burst that had to arrive",
                     PATTERN_B_SLOT, pattern_tag_first + ahead, pattern_tag_lost[ahead], pattern_tag_cases[ahead]);
        end
        $display("reset_pattern: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check",
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_pattern_cases %0d", swept);
        $display("FIGURE reset_pattern_cases_lost %0d", flush_cases_lost[FLUSH_LANE]);
        $display("FIGURE reset_pattern_bursts_checked %0d", flush_bursts_checked);
        $display("FIGURE reset_pattern_bursts_lost %0d", flush_bursts_lost);
        flush_every_lane = 0;
    endtask

    // Tags that repeat inside a reset's report window. The active table holds slot 47 alone
    // (source 16, end_of_epoch), so every burst is an epoch and a one-burst frame of its own,
    // and the tags step by 64 and come back every four bursts (2F, 6F, AF, EF). Bursts of 0 or
    // 1 payload words run back to back through a lane reset of 32 to 40 ns, and every burst
    // whose words reach every lane after the reset lanes have left reset must be delivered.
    // Bursts with a word before that get a bad CRC, so BURSTS_OK counts exactly the ones that
    // must arrive, and with one payload word the stream must carry each of their frames.
    // Three families, with lane 1 always reset:
    //   leading     lane 1 leads the others by 3 to 6 words, one of them up to 0.75 words less
    //   lagging     lane 1 lags the others by 3 to 6 words, one of them up to 0.75 words less
    //   two_resets  as leading or lagging in turn, and a second lane, on the other side of the
    //               lead, is reset for 32 to 40 ns with its rise up to 24 ns before or after
    //               lane 1's
    // The product is too long to run whole, so it is sampled. A family has 104 sets (payload,
    // lead in quarter words, reset length of 32, 34.6, 37.3 or 40 ns), and each set takes six
    // of the 25 phases (sweep_case), picked by a fixed stride from a start of its own, which
    // gives 624 cases a family. The rise point within the burst period, the spread of the other
    // lanes and the second reset follow from the set and the phase.
    localparam int REPEAT_SLOT = 47;
    localparam int REPEAT_SOURCE = 16;
    localparam int REPEAT_FAMILIES = 3;
    localparam int REPEAT_PHASES = 6;
    localparam real REPEAT_AFTER_NS = 50.0;

    string repeat_family_names[REPEAT_FAMILIES] = '{"leading", "lagging", "two_resets"};
    int repeat_cases[REPEAT_FAMILIES];
    int repeat_cases_lost[REPEAT_FAMILIES];
    int repeat_checked[REPEAT_FAMILIES];
    int repeat_lost[REPEAT_FAMILIES];

    function automatic void repeat_plan(int length, output bit [27:0] plan[64]);
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(slot == REPEAT_SLOT, REPEAT_SOURCE, (slot == REPEAT_SLOT) ? length : 0,
                                    slot == REPEAT_SLOT);
        end
    endfunction

    task automatic send_repeat_burst(int length, output obr_tb_burst b, input bit bad_crc = 0);
        b = new_burst(REPEAT_SOURCE, REPEAT_SLOT, length, $urandom % 256, 1, 1, $urandom % 32);
        b.bad_crc = bad_crc;
        send_burst(b);
        gen_epoch++;
        traffic_epoch++;
    endtask

    // back to back until one starts 50 ns past the later rise
    task automatic send_repeat_bursts_past(int length);
        obr_tb_burst b;
        real last_rise_ps = flush_rise_ps;
        if (flush_second_lane >= 0 && flush_second_rise_ps > last_rise_ps) begin
            last_rise_ps = flush_second_rise_ps;
        end
        for (int count = 0; count < 200; count++) begin
            real earliest_ps = 1.0e18;
            send_repeat_burst(length, b);
            for (int lane = 0; lane < 4; lane++) begin
                if (b.marker_launch[lane] / 1ps < earliest_ps) begin
                    earliest_ps = b.marker_launch[lane] / 1ps;
                end
            end
            if (earliest_ps > last_rise_ps + REPEAT_AFTER_NS * 1000.0) begin
                break;
            end
        end
    endtask

    // The table's length changes at the boundary that the burst under the old one makes.
    int repeat_length = 0;

    task automatic repeat_switch(int length);
        bit [27:0] plan[64];
        obr_tb_burst b;
        if (length != repeat_length) begin
            repeat_plan(length, plan);
            load_shadow(plan);
            arm_swap();
            send_repeat_burst(repeat_length, b);
            wait_lanes_idle(40.0);
            repeat_length = length;
        end
        send_repeat_burst(length, b);
        drain($sformatf("bursts of %0d payload words", length));
    endtask

    task automatic repeat_tags_case(int family, int index, int length, real lead, real spread, real length_ns,
                                    bit lane_leads, int second_lane, real second_offset_ns, real second_length_ns,
                                    real rise_words, int phase);
        int errors_before = errors;
        int lost_before = flush_bursts_lost;
        int checked_before = flush_bursts_checked;
        int period = length + 3;
        int words_before = (family == 2) ? 52 : 30;
        int near_lane = -1;
        real skews[4];
        real others = 0.0;
        real phase_ps;
        string second_text = "";
        string what;
        obr_tb_burst b;

        // lane 1 against the others, the nearest of them spread words closer
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = lane_leads ? lead : 0.0;
            if (near_lane < 0 && lane != 1 && lane != second_lane) begin
                near_lane = lane;
            end
        end
        skews[1] = lane_leads ? 0.0 : lead;
        skews[near_lane] = lane_leads ? lead - spread : spread;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != 1 && skews[lane] > others) begin
                others = skews[lane];
            end
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);

        flush_lane = 1;
        flush_lead = others - skews[1];
        flush_length_ns = length_ns;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = period * ((words_before + period - 1) / period) + int'($floor(rise_words));
        flush_offset_ps = (rise_words - $floor(rise_words)) * LANE_PS;
        flush_second_lane = second_lane;
        flush_second_offset_ps = second_offset_ns * 1000.0;
        flush_second_length_ns = second_length_ns;
        if (second_lane >= 0) begin
            second_text = $sformatf(", lane %0d reset for %0.1f ns rising %0.1f ns after lane 1", second_lane,
                                    second_length_ns, second_offset_ns);
        end
        what = $sformatf("case %0d: %s, lane 1 %s the others by %0.2f words (lane %0d by %0.2f), reset for %0.1f ns rising %0.2f words after its marker of a burst%s, bursts of %0d payload words, phase %0.0f ps",
                         index, repeat_family_names[family], lane_leads ? "leading" : "lagging", lead, near_lane,
                         lead - spread, length_ns, rise_words, second_text, length, phase_ps);

        // bursts until 50 ns past the later rise on every lane, the first one before the fall
        flush_pending = 1;
        send_repeat_burst(length, b, 1);
        send_repeat_bursts_past(length);
        judge_flush(what);
        flush_bad_crc = 0;
        flush_second_lane = -1;
        repeat_cases[family]++;
        repeat_checked[family] += flush_bursts_checked - checked_before;
        repeat_lost[family] += flush_bursts_lost - lost_before;
        if (flush_bursts_lost != lost_before) begin
            repeat_cases_lost[family]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_repeat_tags();
        bit [27:0] plan[64];
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        model.uncertain_boundaries = 1;
        repeat_length = 0;
        repeat_plan(0, plan);
        bring_up(plan);
        ready_mode = 0;

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        repeat_cases = '{default: 0};
        repeat_cases_lost = '{default: 0};
        repeat_checked = '{default: 0};
        repeat_lost = '{default: 0};
        for (int family = 0; family < REPEAT_FAMILIES; family++) begin
            for (int length = 0; length <= 1; length++) begin
                repeat_switch(length);
                for (int lead_index = 0; lead_index <= 12; lead_index++) begin
                    foreach (sweep_reset_lengths[length_index]) begin
                        int set_index = (length * 13 + lead_index) * 4 + length_index;
                        for (int k = 0; k < REPEAT_PHASES; k++) begin
                            int phase = (set_index * 7 + k * 4) % LANE_PHASES;
                            real lead = 3.0 + 0.25 * lead_index;
                            real spread = 0.25 * ((k + lead_index + family) % 4);
                            real rise_words = ((set_index + 2 * k) % (length + 3)) + 0.25 * (1 + (k + set_index) % 3);
                            bit lane_leads = (family == 0) || (family == 2 && (k + set_index) % 2 == 0);
                            int second_lane = -1;
                            real second_offset_ns = 0.0;
                            real second_length_ns = 32.0;
                            if (family == 2) begin
                                second_lane = (2 + (k + lead_index) % 3) % 4;
                                second_offset_ns = 6.0 * ((k * 5 + set_index * 3) % 9 - 4);
                                second_length_ns = sweep_reset_lengths[(length_index + k + 1) % 4];
                            end
                            if (sweep_phases < LANE_PHASES) begin
                                phase = k % sweep_phases;
                            end
                            if (case_selected(index)) begin
                                repeat_tags_case(family, index, length, lead, spread, sweep_reset_lengths[length_index],
                                                 lane_leads, second_lane, second_offset_ns, second_length_ns,
                                                 rise_words, phase);
                                swept++;
                            end
                            index++;
                        end
                    end
                end
            end
        end
        for (int family = 0; family < REPEAT_FAMILIES; family++) begin
            $display("reset_repeat_tags: %s: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases",
                     repeat_family_names[family], repeat_lost[family], repeat_checked[family], repeat_cases_lost[family],
                     repeat_cases[family]);
            $display("FIGURE reset_repeat_tags_%s_bursts_lost %0d of %0d", repeat_family_names[family],
                     repeat_lost[family], repeat_checked[family]);
            $display("FIGURE reset_repeat_tags_%s_cases_lost %0d of %0d", repeat_family_names[family],
                     repeat_cases_lost[family], repeat_cases[family]);
        end
        $display("reset_repeat_tags: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check",
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_repeat_tags_bursts_lost %0d of %0d", flush_bursts_lost, flush_bursts_checked);
        $display("FIGURE reset_repeat_tags_cases_lost %0d of %0d", flush_cases_lost[FLUSH_LANE], swept);
        flush_every_lane = 0;
    endtask

    // A payload word with the marker pattern in the last words of a lane reset. Lane 2 is reset
    // for 35.9 ns inside burst A (slot 0, 30 payload words, tag 40), and its payload words of A
    // in the last ten lane words before the rise carry the marker pattern. Bursts of 0 to 3
    // payload words follow A back to back: B (slot 6, none, tag 46), C (slot 10, one word), and
    // five more up to the end-of-epoch burst of slot 40. Every burst is a frame of its own.
    // Payload means nothing between a header and its trailer (Marker) and words on a lane in
    // reset are ignored (Resets), so every burst whose words all reach every lane after lane 2
    // has left reset must be delivered. A may be lost, with a bad CRC so that it can never
    // count in BURSTS_OK. Swept:
    //   rise     from 8 words before A's trailer on lane 2 to the word of B's header, a quarter,
    //            a half or three quarters of a word after a lane edge (33 points)
    //   tag      of the pattern: B's plus 0 to 7, older than B's by 1 to 64, or any (10 kinds)
    //   lead     lane 2 leads or lags the others by 0 to 6 words in quarter words (49), one of
    //            them up to 0.75 words closer
    // The product is too long to run whole, so it is sampled. Each tag and lead takes three
    // cases, with rise points and phases picked by fixed strides, which gives 1,470 cases.
    localparam int PAYLOAD_LANE = 2;
    localparam int PAYLOAD_SLOTS = 8;
    localparam real PAYLOAD_RESET_NS = 35.9;
    localparam int PAYLOAD_RISE_FIRST = 24;
    localparam int PAYLOAD_RISE_POINTS = 33;
    localparam int PAYLOAD_TAG_KINDS = 10;
    localparam int PAYLOAD_PICKS = 3;

    int payload_slots[PAYLOAD_SLOTS] = '{0, 6, 10, 14, 19, 25, 33, 40};
    int payload_sources[PAYLOAD_SLOTS] = '{3, 6, 10, 14, 19, 25, 1, 8};
    int payload_lengths[PAYLOAD_SLOTS] = '{30, 0, 1, 2, 0, 3, 1, 2};
    int payload_tag_cases[PAYLOAD_TAG_KINDS];
    int payload_tag_lost[PAYLOAD_TAG_KINDS];

    function automatic string payload_tag_text(int kind);
        if (kind < 8) begin
            return $sformatf("B's tag plus %0d", kind);
        end
        return (kind == 8) ? "older than B's tag" : "any tag";
    endfunction

    function automatic void payload_bursts(output obr_tb_burst bursts[PAYLOAD_SLOTS]);
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            bursts[k] = new_burst(payload_sources[k], payload_slots[k], payload_lengths[k], $urandom % 256, 1, 1,
                                  $urandom % 32);
        end
    endfunction

    task automatic reset_payload_case(int index, int tag_kind, real lead, real spread, real rise_words, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        real skews[4];
        real others = 0.0;
        real phase_ps;
        int near_lane;
        bit [7:0] tag;
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        string what;

        // A's tag is 40: epoch 1, slot 0
        gen_epoch += (5 - gen_epoch % 4) % 4;
        tag = {2'(gen_epoch), 6'(payload_slots[1])};
        if (tag_kind < 8) begin
            tag += 8'(tag_kind);
        end else if (tag_kind == 8) begin
            tag -= 8'(1 + (index * 37) % 64);
        end else begin
            tag = 8'((index * 151 + 89) % 256);
        end

        // lane 2 leads (lead above zero) or lags the others, the nearest of them spread words closer
        for (int lane = 0; lane < 4; lane++) begin
            skews[lane] = (lead > 0.0) ? lead : 0.0;
        end
        near_lane = (PAYLOAD_LANE + 1 + index % 3) % 4;
        skews[PAYLOAD_LANE] = (lead > 0.0) ? 0.0 : -lead;
        if (spread > ((lead > 0.0) ? lead : -lead)) begin
            spread = (lead > 0.0) ? lead : -lead;
        end
        skews[near_lane] = (lead > 0.0) ? lead - spread : spread;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != PAYLOAD_LANE && skews[lane] > others) begin
                others = skews[lane];
            end
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        what = $sformatf("case %0d: lane %0d %s the others by %0.2f words (lane %0d by %0.2f), reset for %0.1f ns rising %0.2f words after its marker of A (%0.2f before A's trailer), payload pattern with tag %h (%s), phase %0.0f ps",
                         index, PAYLOAD_LANE, (lead > 0.0) ? "leading" : "lagging", (lead > 0.0) ? lead : -lead,
                         near_lane, ((lead > 0.0) ? lead : -lead) - spread, PAYLOAD_RESET_NS, rise_words,
                         payload_lengths[0] + 2 - rise_words, tag, payload_tag_text(tag_kind), phase_ps);

        payload_bursts(bursts);

        // A's lane words counted from its marker, the pattern in the ten before the rise
        for (int word = 2; word < payload_lengths[0] + 2; word++) begin
            if (word > rise_words - 10.0 && word < rise_words) begin
                bursts[0].payload[word - 2][64 * PAYLOAD_LANE +: 64] = {MARKER_PATTERN, 8'h00, tag};
            end
        end
        bursts[0].bad_crc = 1;
        flush_lane = PAYLOAD_LANE;
        flush_lead = others - skews[PAYLOAD_LANE];
        flush_length_ns = PAYLOAD_RESET_NS;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = 0;
        flush_offset_ps = rise_words * LANE_PS;
        flush_pending = 1;
        traffic_slot = payload_slots[0];
        send_burst(bursts[0], 0, 0.0, 8.0);
        for (int k = 1; k < PAYLOAD_SLOTS; k++) begin
            traffic_slot = payload_slots[k];
            send_burst(bursts[k]);
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;

        // the pattern words must all have been dropped in the reset
        for (int word = 2; word < payload_lengths[0] + 2; word++) begin
            real word_ps = bursts[0].marker_launch[PAYLOAD_LANE] / 1ps + word * LANE_PS;
            if (word > rise_words - 10.0 && word < rise_words &&
                (word_ps < flush_fall_ps || word_ps > flush_back_ps[PAYLOAD_LANE] - 0.5)) begin
                fail($sformatf("bench: %s: pattern word %0d not taken in the reset", what, word));
            end
        end
        judge_flush(what);
        flush_bad_crc = 0;
        payload_tag_cases[tag_kind]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            payload_tag_lost[tag_kind]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_payload_marker();
        bit [27:0] plan[64];
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            plan[payload_slots[k]] = make_entry(1, payload_sources[k], payload_lengths[k], k == PAYLOAD_SLOTS - 1);
        end
        bring_up(plan);
        ready_mode = 0;
        payload_bursts(bursts);
        foreach (bursts[k]) begin
            send_burst(bursts[k]);
        end
        gen_epoch++;
        traffic_epoch++;
        drain("first epoch");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        payload_tag_cases = '{default: 0};
        payload_tag_lost = '{default: 0};
        for (int tag_kind = 0; tag_kind < PAYLOAD_TAG_KINDS; tag_kind++) begin
            for (int lead_index = -24; lead_index <= 24; lead_index++) begin
                int set_index = tag_kind * 49 + lead_index + 24;
                for (int k = 0; k < PAYLOAD_PICKS; k++) begin
                    int point = (set_index * 7 + k * 10) % PAYLOAD_RISE_POINTS;
                    real rise_words = PAYLOAD_RISE_FIRST + point / 3 + 0.25 * (1 + point % 3);
                    real spread = 0.25 * ((set_index + k) % 4);
                    int phase = (set_index * 11 + k * 8) % LANE_PHASES;
                    if (sweep_phases < LANE_PHASES) begin
                        phase = k % sweep_phases;
                    end
                    if (case_selected(index)) begin
                        reset_payload_case(index, tag_kind, 0.25 * lead_index, spread, rise_words, phase);
                        swept++;
                    end
                    index++;
                end
            end
        end
        for (int tag_kind = 0; tag_kind < PAYLOAD_TAG_KINDS; tag_kind++) begin
            $display("reset_payload_marker: pattern with %s: %0d of %0d cases lost a burst that had to arrive",
                     payload_tag_text(tag_kind), payload_tag_lost[tag_kind], payload_tag_cases[tag_kind]);
        end
        $display("reset_payload_marker: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check",
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_payload_marker_bursts_lost %0d of %0d", flush_bursts_lost, flush_bursts_checked);
        $display("FIGURE reset_payload_marker_cases_lost %0d of %0d", flush_cases_lost[FLUSH_LANE], swept);
        flush_every_lane = 0;
    endtask

    // Lane resets that come before any lane is placed. The design starts from power-up, or
    // from a core reset of 32 to 40 ns with the lanes idle, after which STICKY.core_reset is
    // cleared and the schedule is loaded again and started with a swap. A lane is then reset
    // for 32 to 40 ns, falling from 3.5 words before to half a word after the last lane's
    // marker of the first burst, so that burst cannot start before the reset and the lane has
    // no place when its report is read. The reset lane leads or lags the others by 0 to 6
    // words in quarter words, one of them up to 0.75 words closer. Words on a lane in reset
    // are ignored (Resets), so every burst whose words all reach every lane after the lanes
    // have left reset must be delivered. One case in four starts from power-up, the others
    // from a core reset.
    string unplaced_start_names[2] = '{"core reset", "power-up"};
    int unplaced_cases[2];
    int unplaced_cases_lost[2];

    // The reset lane leads the others (lead above zero) or lags them, and near_lane is spread
    // words closer to it. Returns the latest skew of the other lanes.
    function automatic real lead_skews(int lane, real lead, real spread, int near_lane, output real skews[4]);
        real size = (lead > 0.0) ? lead : -lead;
        real others = 0.0;
        if (spread > size) begin
            spread = size;
        end
        for (int other = 0; other < 4; other++) begin
            skews[other] = (lead > 0.0) ? lead : 0.0;
        end
        skews[lane] = (lead > 0.0) ? 0.0 : size;
        skews[near_lane] = (lead > 0.0) ? lead - spread : spread;
        for (int other = 0; other < 4; other++) begin
            if (other != lane && skews[other] > others) begin
                others = skews[other];
            end
        end
        return others;
    endfunction

    // Power-up, or a core reset with the lanes idle, and the host's restart of the schedule.
    task automatic unplaced_start(bit power_cycle, real reset_ns, bit [27:0] plan[64]);
        if (power_cycle) begin
            restart();
            lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
            for (int lane = 1; lane < 4; lane++) begin
                lane_phase_ps[lane] = lane_phase_ps[0];
            end
            power_up(reset_ns);
            bring_up(plan);
        end else begin
            wait_lanes_idle(20.0);
            core_reset_pulse(reset_ns);
            wait_core_ready();
            read_expect(REG_STICKY, 32'h1, 32'hFFFF_FFFF, "STICKY after the core reset");
            write_expect(REG_STICKY, 32'h1, RESP_OKAY, "STICKY clear");
            model.sticky = 0;
            load_shadow(plan);
            arm_swap();
            check_status("schedule started again");
        end
        ready_mode = 0;
        model.uncertain_boundaries = 1;
    endtask

    function automatic string offset_text(real words, string place);
        if (words < 0.0) begin
            return $sformatf("%0.2f words before %s", -words, place);
        end
        return $sformatf("%0.2f words after %s", words, place);
    endfunction

    function automatic string unplaced_start_text(bit power_cycle, real reset_ns);
        if (power_cycle) begin
            return $sformatf("power-up (resets released %0.1f ns after the lane clocks start)", reset_ns);
        end
        return $sformatf("a core reset of %0.1f ns", reset_ns);
    endfunction

    // Sets the reset of the lane to fall fall_words after the last lane's marker of the next
    // burst, and returns where it rises, in lane words after the lane's own marker.
    function automatic real unplaced_reset(int lane, real lead, real fall_words, real length_ns);
        real last_marker = (lead > 0.0) ? lead : 0.0;
        real rise_words = last_marker + fall_words + length_ns * 1000.0 / LANE_PS;
        flush_lane = lane;
        flush_lead = lead;
        flush_length_ns = length_ns;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = 0;
        flush_offset_ps = rise_words * LANE_PS;
        flush_second_lane = -1;
        return rise_words;
    endfunction

    // One-burst epochs: the table of reset_repeat_tags, slot 47 alone with end_of_epoch, so the
    // tags repeat every four bursts and a reset's last 12 lane edges hold every one of them.
    // Bursts of 0 or 1 payload words run back to back from the first burst to 50 ns past the
    // rise. The sweep takes six cases for each lead, three of each payload.
    localparam int UNPLACED_EPOCH_PICKS = 6;

    task automatic unplaced_epochs_case(int index, bit power_cycle, real start_ns, int length, int lane, real lead,
                                        real spread, real fall_words, real length_ns, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        int near_lane = (lane + 1 + index % 3) % 4;
        real skews[4];
        real others;
        real rise_words;
        real phase_ps;
        bit [27:0] plan[64];
        obr_tb_burst b;
        string what;

        repeat_plan(length, plan);
        unplaced_start(power_cycle, start_ns, plan);
        others = lead_skews(lane, lead, spread, near_lane, skews);
        set_skews(skews);
        sweep_case(phase, phase_ps);
        rise_words = unplaced_reset(lane, others - skews[lane], fall_words, length_ns);
        what = $sformatf("case %0d: after %s, lane %0d %s the others by %0.2f words (lane %0d by %0.2f), reset for %0.1f ns falling %s and rising %0.2f words after its own, bursts of %0d payload words, phase %0.0f ps",
                         index, unplaced_start_text(power_cycle, start_ns), lane, (lead > 0.0) ? "leading" : "lagging",
                         (lead > 0.0) ? lead : -lead, near_lane, (lead > 0.0) ? skews[near_lane] : skews[lane] - skews[near_lane],
                         length_ns, offset_text(fall_words, "the last marker of the first burst"), rise_words, length,
                         phase_ps);

        flush_pending = 1;
        send_repeat_burst(length, b, 1);
        send_repeat_bursts_past(length);
        if (flush_must.size() < 8) begin
            fail($sformatf("bench: %s: only %0d bursts arrived whole after the reset", what, flush_must.size()));
        end
        judge_flush(what);
        flush_bad_crc = 0;
        unplaced_cases[power_cycle]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            unplaced_cases_lost[power_cycle]++;
        end
        note_failed_case(what, errors_before);
    endtask

    function automatic void unplaced_clear();
        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        unplaced_cases = '{0, 0};
        unplaced_cases_lost = '{0, 0};
    endfunction

    function automatic void unplaced_figures(string run, int swept);
        foreach (unplaced_start_names[start]) begin
            $display("%s: after %s: %0d of %0d cases lost a burst that had to arrive", run,
                     unplaced_start_names[start], unplaced_cases_lost[start], unplaced_cases[start]);
        end
        $display("%s: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check", run,
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE %s_bursts_lost %0d of %0d", run, flush_bursts_lost, flush_bursts_checked);
        $display("FIGURE %s_cases_lost %0d of %0d", run, flush_cases_lost[FLUSH_LANE], swept);
    endfunction

    task automatic run_reset_unplaced_epochs();
        bit [27:0] plan[64];
        obr_tb_burst b;
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        model.uncertain_boundaries = 1;
        repeat_plan(0, plan);
        bring_up(plan);
        ready_mode = 0;
        repeat (4) begin
            send_repeat_burst(0, b);
        end
        drain("first bursts");

        unplaced_clear();
        for (int lead_index = -24; lead_index <= 24; lead_index++) begin
            int set_index = lead_index + 24;
            for (int k = 0; k < UNPLACED_EPOCH_PICKS; k++) begin
                int pick = set_index * UNPLACED_EPOCH_PICKS + k;
                bit power_cycle = pick % 4 == 1;
                int length = k % 2;
                int lane = (set_index + 3 * k) % 4;
                real spread = 0.25 * ((set_index + k) % 4);
                real fall_words = -3.5 + 0.25 * ((set_index * 5 + k * 7) % 17);
                real length_ns = 32.0 + (set_index * 3 + k * 5) % 9;
                real start_ns = 32.0 + (set_index + k * 3) % 9;
                int phase = (set_index * 11 + k * 8) % LANE_PHASES;
                if (sweep_phases < LANE_PHASES) begin
                    phase = k % sweep_phases;
                end
                if (case_selected(index)) begin
                    unplaced_epochs_case(index, power_cycle, start_ns, length, lane, 0.25 * lead_index, spread,
                                         fall_words, length_ns, phase);
                    swept++;
                end
                index++;
            end
        end
        unplaced_figures("reset_unplaced_epochs", swept);
        flush_every_lane = 0;
    endtask

    // A payload word with the marker pattern in the last words of the reset, on the first burst
    // A of the table of reset_payload_marker (eight slots, every burst a frame of its own). A's
    // length is set in each case so that its trailer comes 1 word before to 8 words after the
    // first lane word at or after the rise, and its payload words on the reset lane in the last
    // ten lane words before the rise carry the marker pattern, zero in bits 15:8 and a tag:
    //   B's tag        that of the next burst B
    //   ahead of B's   B's tag plus 1 to 16
    //   behind B's     B's tag less 1 to 64
    //   across B's     from behind B's tag to ahead of it, one step a word
    //   unrelated      a different tag in every word
    // Payload means nothing between a header and its trailer (Marker). A may be lost. The sweep
    // takes eight cases for each lead, the tags in turn.
    localparam int UNPLACED_TAG_KINDS = 5;
    localparam int UNPLACED_PATTERN_PICKS = 8;

    string unplaced_tag_names[UNPLACED_TAG_KINDS] = '{"B's tag", "ahead of B's", "behind B's", "across B's",
                                                      "unrelated"};
    int unplaced_tag_cases[UNPLACED_TAG_KINDS];
    int unplaced_tag_lost[UNPLACED_TAG_KINDS];

    task automatic unplaced_pattern_case(int index, bit power_cycle, real start_ns, int tag_kind, int lane, real lead,
                                         real spread, real fall_words, real length_ns, int trailer_words, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        int near_lane = (lane + 1 + index % 3) % 4;
        int a_length;
        int pattern_words[$];
        real skews[4];
        real others;
        real last_marker;
        real rise_words;
        real phase_ps;
        bit [7:0] tag_b;
        bit [7:0] first_tag;
        bit [7:0] last_tag;
        bit [27:0] plan[64];
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        string what;

        // A's length from where the reset rises
        others = lead_skews(lane, lead, spread, near_lane, skews);
        last_marker = (others - skews[lane] > 0.0) ? others - skews[lane] : 0.0;
        rise_words = last_marker + fall_words + length_ns * 1000.0 / LANE_PS;
        a_length = int'($ceil(rise_words)) + trailer_words - 2;
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            plan[payload_slots[k]] = make_entry(1, payload_sources[k], (k == 0) ? a_length : payload_lengths[k],
                                                k == PAYLOAD_SLOTS - 1);
        end
        unplaced_start(power_cycle, start_ns, plan);
        set_skews(skews);
        sweep_case(phase, phase_ps);
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            bursts[k] = new_burst(payload_sources[k], payload_slots[k], (k == 0) ? a_length : payload_lengths[k],
                                  $urandom % 256, 1, 1, $urandom % 32);
        end

        // the pattern in A's payload words among the ten lane words before the rise
        tag_b = bursts[1].tag;
        for (int word = 2; word < a_length + 2; word++) begin
            if (word > rise_words - 10.0 && word < rise_words) begin
                pattern_words.push_back(word);
            end
        end
        foreach (pattern_words[j]) begin
            bit [7:0] tag;
            case (tag_kind)
                0: tag = tag_b;
                1: tag = tag_b + 8'(1 + (index * 5) % 16);
                2: tag = tag_b - 8'(1 + (index * 37) % 64);
                3: begin
                    int below = 1 + index % 32;
                    int span = below + 1 + (index * 7) % 16;
                    tag = tag_b - 8'(below) + 8'((pattern_words.size() > 1) ? span * j / (pattern_words.size() - 1) : 0);
                end
                default: tag = 8'((index * 151 + pattern_words[j] * 97 + 89) % 256);
            endcase
            bursts[0].payload[pattern_words[j] - 2][64 * lane +: 64] = {MARKER_PATTERN, 8'h00, tag};
            if (j == 0) begin
                first_tag = tag;
            end
            last_tag = tag;
        end
        bursts[0].bad_crc = 1;

        void'(unplaced_reset(lane, others - skews[lane], fall_words, length_ns));
        what = $sformatf("case %0d: after %s, lane %0d %s the others by %0.2f words (lane %0d by %0.2f), reset for %0.1f ns falling %s and rising %0.2f words after its own, A's trailer %s, payload pattern tags %h to %h (%s, B's tag %h), phase %0.0f ps",
                         index, unplaced_start_text(power_cycle, start_ns), lane, (lead > 0.0) ? "leading" : "lagging",
                         (lead > 0.0) ? lead : -lead, near_lane, (lead > 0.0) ? skews[near_lane] : skews[lane] - skews[near_lane],
                         length_ns, offset_text(fall_words, $sformatf("the last marker of A (%0d payload words)", a_length)),
                         rise_words, offset_text(a_length + 2 - rise_words, "the rise"), first_tag, last_tag,
                         unplaced_tag_names[tag_kind], tag_b, phase_ps);
        flush_pending = 1;
        traffic_slot = payload_slots[0];
        send_burst(bursts[0]);
        for (int k = 1; k < PAYLOAD_SLOTS; k++) begin
            traffic_slot = payload_slots[k];
            send_burst(bursts[k]);
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;

        // the pattern words must all have been dropped in the reset
        if (pattern_words.size() == 0) begin
            fail($sformatf("bench: %s: no payload word with the pattern", what));
        end
        foreach (pattern_words[j]) begin
            real word_ps = bursts[0].marker_launch[lane] / 1ps + pattern_words[j] * LANE_PS;
            if (word_ps < flush_fall_ps || word_ps > flush_back_ps[lane] - 0.5) begin
                fail($sformatf("bench: %s: pattern word %0d not taken in the reset", what, pattern_words[j]));
            end
        end
        if (flush_must.size() < PAYLOAD_SLOTS - 3) begin
            fail($sformatf("bench: %s: only %0d bursts arrived whole after the reset", what, flush_must.size()));
        end
        judge_flush(what);
        flush_bad_crc = 0;
        unplaced_cases[power_cycle]++;
        unplaced_tag_cases[tag_kind]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            unplaced_cases_lost[power_cycle]++;
            unplaced_tag_lost[tag_kind]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_unplaced_pattern();
        bit [27:0] plan[64];
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        model.uncertain_boundaries = 1;
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            plan[payload_slots[k]] = make_entry(1, payload_sources[k], payload_lengths[k], k == PAYLOAD_SLOTS - 1);
        end
        bring_up(plan);
        ready_mode = 0;
        payload_bursts(bursts);
        foreach (bursts[k]) begin
            send_burst(bursts[k]);
        end
        gen_epoch++;
        traffic_epoch++;
        drain("first epoch");

        unplaced_clear();
        unplaced_tag_cases = '{default: 0};
        unplaced_tag_lost = '{default: 0};
        for (int lead_index = -24; lead_index <= 24; lead_index++) begin
            int set_index = lead_index + 24;
            for (int k = 0; k < UNPLACED_PATTERN_PICKS; k++) begin
                int pick = set_index * UNPLACED_PATTERN_PICKS + k;
                bit power_cycle = pick % 4 == 2;
                int tag_kind = (set_index + k) % UNPLACED_TAG_KINDS;
                int lane = (set_index + 3 * k) % 4;
                real spread = 0.25 * ((set_index + k) % 4);
                real fall_words = -3.5 + 0.25 * ((set_index * 5 + k * 7) % 17);
                real length_ns = 32.0 + (set_index * 3 + k * 5) % 9;
                real start_ns = 32.0 + (set_index + k * 3) % 9;
                int trailer_words = (set_index * 7 + k * 3) % 10 - 1;
                int phase = (set_index * 11 + k * 8) % LANE_PHASES;
                if (sweep_phases < LANE_PHASES) begin
                    phase = k % sweep_phases;
                end
                if (case_selected(index)) begin
                    unplaced_pattern_case(index, power_cycle, start_ns, tag_kind, lane, 0.25 * lead_index, spread,
                                          fall_words, length_ns, trailer_words, phase);
                    swept++;
                end
                index++;
            end
        end
        for (int tag_kind = 0; tag_kind < UNPLACED_TAG_KINDS; tag_kind++) begin
            $display("reset_unplaced_pattern: pattern with %s: %0d of %0d cases lost a burst that had to arrive",
                     unplaced_tag_names[tag_kind], unplaced_tag_lost[tag_kind], unplaced_tag_cases[tag_kind]);
        end
        unplaced_figures("reset_unplaced_pattern", swept);
        flush_every_lane = 0;
    endtask

    // Two lane resets close together while every lane is placed. The first lane is reset for
    // 32 to 40 ns, rising 30 to 36 lane words after its marker of the first burst of the case,
    // and a second lane for 32 to 40 ns, rising 0 to 24 ns after the first. The lanes then
    // hold copies of the second lane's dropped markers until its report is read, while the
    // lane back from the first reset goes on filling. Bursts of 0 or 1 payload words run back
    // to back on the table of reset_repeat_tags. Two families of skew:
    //   lane 0 lagging   lane 0 lags the earliest lane by 5.5 to 6 words, and the other lanes
    //                    lie within half a word of that one. The second reset rises 8 to 16 ns
    //                    after the first, in steps of 0.5 ns.
    //   mixed            every lane 0 to 6 words from the earliest, and the second reset rises
    //                    0 to 24 ns after the first, in steps of 1.5 ns
    // Each family takes every ordered pair of reset lanes at every step, with the reset
    // lengths, the rise within the burst and the phase picked by fixed strides, which gives
    // 816 cases. Every burst whose words all reach every lane after both lanes have left reset
    // must be delivered (Deskew).
    localparam int SECOND_FAMILIES = 2;

    string second_family_names[SECOND_FAMILIES] = '{"lane 0 lagging", "mixed"};
    int second_cases[SECOND_FAMILIES];
    int second_cases_lost[SECOND_FAMILIES];

    task automatic second_lane_case(int index, int family, int length, int first_lane, int second_lane,
                                    real skews[4], real length_ns, real second_length_ns, real second_offset_ns,
                                    real rise_words, int phase);
        int errors_before = errors;
        int lost_before = flush_cases_lost[FLUSH_LANE];
        int period = length + 3;
        real others = 0.0;
        real phase_ps;
        obr_tb_burst b;
        string what;

        for (int lane = 0; lane < 4; lane++) begin
            if (lane != first_lane && skews[lane] > others) begin
                others = skews[lane];
            end
        end
        set_skews(skews);
        sweep_case(phase, phase_ps);
        flush_lane = first_lane;
        flush_lead = others - skews[first_lane];
        flush_length_ns = length_ns;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = period * ((30 + period - 1) / period) + int'($floor(rise_words));
        flush_offset_ps = (rise_words - $floor(rise_words)) * LANE_PS;
        flush_second_lane = second_lane;
        flush_second_offset_ps = second_offset_ns * 1000.0;
        flush_second_length_ns = second_length_ns;
        what = $sformatf("case %0d: %s, lanes 0 to 3 at %0.2f, %0.2f, %0.2f and %0.2f words, lane %0d reset for %0.1f ns rising %0.2f words after its marker of a burst, lane %0d reset for %0.1f ns rising %0.1f ns after lane %0d, bursts of %0d payload words, phase %0.0f ps",
                         index, second_family_names[family], skews[0], skews[1], skews[2], skews[3], first_lane,
                         length_ns, flush_words_ahead + rise_words - $floor(rise_words), second_lane, second_length_ns,
                         second_offset_ns, first_lane, length, phase_ps);

        flush_pending = 1;
        send_repeat_burst(length, b, 1);
        send_repeat_bursts_past(length);
        judge_flush(what);
        flush_bad_crc = 0;
        flush_second_lane = -1;
        second_cases[family]++;
        if (flush_cases_lost[FLUSH_LANE] != lost_before) begin
            second_cases_lost[family]++;
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic run_reset_second_lane();
        bit [27:0] plan[64];
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        model.uncertain_boundaries = 1;
        repeat_length = 0;
        repeat_plan(0, plan);
        bring_up(plan);
        ready_mode = 0;

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        second_cases = '{default: 0};
        second_cases_lost = '{default: 0};
        for (int length = 0; length <= 1; length++) begin
            repeat_switch(length);
            for (int family = 0; family < SECOND_FAMILIES; family++) begin
                for (int step = 0; step <= 16; step++) begin
                    for (int pair = 0; pair < 12; pair++) begin
                        int set_index = ((length * SECOND_FAMILIES + family) * 17 + step) * 12 + pair;
                        int first_lane = pair / 3;
                        int second_lane = (first_lane + 1 + pair % 3) % 4;
                        real second_offset_ns = (family == 0) ? 8.0 + 0.5 * step : 1.5 * step;
                        real length_ns = 32.0 + 0.5 * ((set_index * 7) % 17);
                        real second_length_ns = 32.0 + 0.5 * ((set_index * 11 + 5) % 17);
                        real rise_words = (set_index * 5) % (length + 3) + 0.25 * (1 + (set_index / 12) % 3);
                        int phase = (set_index * 11) % LANE_PHASES;
                        real skews[4];
                        real lowest = 6.0;
                        if (family == 0) begin
                            // lane 0 lags by 6 words in half the cases, by 5.5 or 5.75 in the others
                            real lags[4] = '{6.0, 5.75, 6.0, 5.5};
                            skews[0] = lags[(set_index / 12 + pair) % 4];
                            for (int lane = 1; lane < 4; lane++) begin
                                skews[lane] = 0.25 * ((set_index + 2 * lane) % 3);
                            end
                        end else begin
                            for (int lane = 0; lane < 4; lane++) begin
                                skews[lane] = 0.25 * ((set_index * (5 + 2 * lane) + 7 * lane) % 25);
                            end
                        end
                        for (int lane = 0; lane < 4; lane++) begin
                            if (skews[lane] < lowest) begin
                                lowest = skews[lane];
                            end
                        end
                        for (int lane = 0; lane < 4; lane++) begin
                            skews[lane] -= lowest;
                        end
                        if (sweep_phases < LANE_PHASES) begin
                            phase = set_index % sweep_phases;
                        end
                        if (case_selected(index)) begin
                            second_lane_case(index, family, length, first_lane, second_lane, skews, length_ns,
                                             second_length_ns, second_offset_ns, rise_words, phase);
                            swept++;
                        end
                        index++;
                    end
                end
            end
        end
        foreach (second_family_names[family]) begin
            $display("reset_second_lane: %s: %0d of %0d cases lost a burst that had to arrive",
                     second_family_names[family], second_cases_lost[family], second_cases[family]);
        end
        $display("reset_second_lane: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check",
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_second_lane_bursts_lost %0d of %0d", flush_bursts_lost, flush_bursts_checked);
        $display("FIGURE reset_second_lane_cases_lost %0d of %0d", flush_cases_lost[FLUSH_LANE], swept);
        flush_every_lane = 0;
    endtask

    // One lane reset twice in a row while every lane is placed. The lane is reset for 32 to 40
    // ns, and again for 32 to 40 ns from 0.1 to 6 ns after the first rise, before the deskew can
    // have read the report of the first reset. One case in eight falls again 8 to 12 ns after
    // the rise instead, when that report can have been read. The reset lane leads or lags the
    // others by 0 to 6 words in quarter words, one of them up to 0.75 words closer. Two families:
    //   one-burst    the table of reset_repeat_tags, with bursts of 0 or 1 payload words back
    //                to back from before the first fall to 50 ns past the second rise. The
    //                first rise lies anywhere in a burst period.
    //   eight slots  the table of reset_payload_marker with 80 payload words in A, for two
    //                epochs. The second rise lies from 8 words before A's trailer on the reset
    //                lane to B's header. In four cases of five, A's payload words on that lane
    //                among the last ten before the second rise carry the marker pattern, with
    //                B's tag, B's tag plus 1 to 7, an older tag or a different tag in every word.
    // Every burst whose words all reach every lane after the lane has left its second reset must
    // be delivered (Deskew). Each lead takes eight one-burst cases and six of eight slots, which
    // gives 686 cases.
    localparam int TWICE_FAMILIES = 2;
    localparam int TWICE_EPOCH_PICKS = 4;
    localparam int TWICE_SLOT_PICKS = 6;
    localparam int TWICE_GAPS = 18;
    localparam int TWICE_EARLY_GAPS = 13;
    localparam int TWICE_A_LENGTH = 80;
    localparam int TWICE_RISE_FIRST = 74;
    localparam int TWICE_RISE_POINTS = 33;
    localparam int TWICE_TAG_KINDS = 5;

    // The shortest gap is 0.1 ns, because at zero the pin would not rise at all.
    real twice_gaps[TWICE_GAPS] = '{0.1, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0,
                                    8.0, 9.0, 10.0, 11.0, 12.0};
    string twice_family_names[TWICE_FAMILIES] = '{"one-burst", "eight slots"};
    string twice_tag_names[TWICE_TAG_KINDS] = '{"no pattern", "B's tag", "ahead of B's", "behind B's", "unrelated"};
    int twice_cases[TWICE_FAMILIES];
    int twice_cases_lost[TWICE_FAMILIES];
    int twice_checked[TWICE_FAMILIES];
    int twice_lost[TWICE_FAMILIES];
    int twice_gap_cases[TWICE_GAPS];
    int twice_gap_lost[TWICE_GAPS];
    int twice_tag_cases[TWICE_TAG_KINDS];
    int twice_tag_lost[TWICE_TAG_KINDS];

    // Sets the first reset to rise rise_words after the lane's marker of the next burst, and the
    // second to fall gap_ns after that.
    function automatic void twice_reset(int lane, real lead, real length_ns, real gap_ns, real second_length_ns,
                                        real rise_words);
        flush_lane = lane;
        flush_lead = lead;
        flush_length_ns = length_ns;
        flush_core = 0;
        flush_from_rise = 1;
        flush_bad_crc = 1;
        flush_variant = FLUSH_LANE;
        flush_words_ahead = int'($floor(rise_words));
        flush_offset_ps = (rise_words - $floor(rise_words)) * LANE_PS;
        flush_second_lane = lane;
        flush_second_offset_ps = (gap_ns + second_length_ns) * 1000.0;
        flush_second_length_ns = second_length_ns;
    endfunction

    function automatic string twice_reset_text(real length_ns, real gap_ns, real second_length_ns);
        return $sformatf("reset for %0.1f ns and again for %0.1f ns from %0.1f ns after the rise", length_ns,
                         second_length_ns, gap_ns);
    endfunction

    task automatic twice_judge(int family, int gap_index, int tag_kind, string what, int errors_before);
        int lost_before = flush_bursts_lost;
        int checked_before = flush_bursts_checked;
        int cases_before = flush_cases_lost[FLUSH_LANE];
        judge_flush(what);
        flush_bad_crc = 0;
        flush_second_lane = -1;
        twice_cases[family]++;
        twice_checked[family] += flush_bursts_checked - checked_before;
        twice_lost[family] += flush_bursts_lost - lost_before;
        twice_gap_cases[gap_index]++;
        if (family == 1) begin
            twice_tag_cases[tag_kind]++;
        end
        if (flush_cases_lost[FLUSH_LANE] != cases_before) begin
            twice_cases_lost[family]++;
            twice_gap_lost[gap_index]++;
            if (family == 1) begin
                twice_tag_lost[tag_kind]++;
            end
        end
        note_failed_case(what, errors_before);
    endtask

    task automatic twice_epochs_case(int index, int length, int lane, real lead, real spread, real length_ns,
                                     int gap_index, real second_length_ns, real rise_words, int phase);
        int errors_before = errors;
        int period = length + 3;
        int near_lane = (lane + 1 + index % 3) % 4;
        real gap_ns = twice_gaps[gap_index];
        real skews[4];
        real others;
        real phase_ps;
        obr_tb_burst b;
        string what;

        others = lead_skews(lane, lead, spread, near_lane, skews);
        set_skews(skews);
        sweep_case(phase, phase_ps);
        twice_reset(lane, others - skews[lane], length_ns, gap_ns, second_length_ns,
                    period * ((32 + period - 1) / period) + rise_words);
        what = $sformatf("case %0d: one-burst, lane %0d %s the others by %0.2f words (lane %0d by %0.2f), %s, the first rising %0.2f words after its marker of a burst, bursts of %0d payload words, phase %0.0f ps",
                         index, lane, (lead > 0.0) ? "leading" : "lagging", (lead > 0.0) ? lead : -lead, near_lane,
                         (lead > 0.0) ? skews[near_lane] : skews[lane] - skews[near_lane],
                         twice_reset_text(length_ns, gap_ns, second_length_ns),
                         flush_words_ahead + rise_words - $floor(rise_words), length, phase_ps);

        flush_pending = 1;
        send_repeat_burst(length, b, 1);
        send_repeat_bursts_past(length);
        if (flush_must.size() < 8) begin
            fail($sformatf("bench: %s: only %0d bursts arrived whole after the resets", what, flush_must.size()));
        end
        twice_judge(0, gap_index, 0, what, errors_before);
    endtask

    // One epoch of the eight-slot table, the first burst lead_words ahead.
    task automatic twice_epoch(obr_tb_burst bursts[PAYLOAD_SLOTS], real lead_words);
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            traffic_slot = payload_slots[k];
            send_burst(bursts[k], 0, 0.0, (k == 0) ? lead_words : 4.0);
        end
        gen_epoch++;
        traffic_epoch++;
        traffic_slot = -1;
    endtask

    function automatic void twice_bursts(output obr_tb_burst bursts[PAYLOAD_SLOTS]);
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            bursts[k] = new_burst(payload_sources[k], payload_slots[k], (k == 0) ? TWICE_A_LENGTH : payload_lengths[k],
                                  $urandom % 256, 1, 1, $urandom % 32);
        end
    endfunction

    function automatic void twice_slots_plan(output bit [27:0] plan[64]);
        for (int slot = 0; slot < 64; slot++) begin
            plan[slot] = make_entry(0, 0, 0, 0);
        end
        for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
            plan[payload_slots[k]] = make_entry(1, payload_sources[k], (k == 0) ? TWICE_A_LENGTH : payload_lengths[k],
                                                k == PAYLOAD_SLOTS - 1);
        end
    endfunction

    task automatic twice_slots_case(int index, int lane, real lead, real spread, real length_ns, int gap_index,
                                    real second_length_ns, int point, int tag_kind, int phase);
        int errors_before = errors;
        int near_lane = (lane + 1 + index % 3) % 4;
        int pattern_words[$];
        real gap_ns = twice_gaps[gap_index];
        real rise_words = TWICE_RISE_FIRST + point / 3 + 0.25 * (1 + point % 3);
        real skews[4];
        real others;
        real phase_ps;
        real second_fall_ps;
        bit [7:0] tag_b;
        bit [7:0] first_tag;
        bit [7:0] last_tag;
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        string pattern_text = "no payload pattern";
        string what;

        others = lead_skews(lane, lead, spread, near_lane, skews);
        set_skews(skews);
        sweep_case(phase, phase_ps);
        twice_bursts(bursts);

        // the pattern in A's payload words among the ten lane words before the second rise
        tag_b = bursts[1].tag;
        for (int word = 2; word < TWICE_A_LENGTH + 2; word++) begin
            if (tag_kind > 0 && word > rise_words - 10.0 && word < rise_words) begin
                pattern_words.push_back(word);
            end
        end
        foreach (pattern_words[j]) begin
            bit [7:0] tag;
            case (tag_kind)
                1: tag = tag_b;
                2: tag = tag_b + 8'(1 + (index * 5) % 7);
                3: tag = tag_b - 8'(1 + (index * 37) % 64);
                default: tag = 8'((index * 151 + pattern_words[j] * 97 + 89) % 256);
            endcase
            bursts[0].payload[pattern_words[j] - 2][64 * lane +: 64] = {MARKER_PATTERN, 8'h00, tag};
            if (j == 0) begin
                first_tag = tag;
            end
            last_tag = tag;
        end
        if (pattern_words.size() > 0 && first_tag == last_tag) begin
            pattern_text = $sformatf("payload pattern tag %h (%s, B's tag %h)", first_tag, twice_tag_names[tag_kind],
                                     tag_b);
        end else if (pattern_words.size() > 0) begin
            pattern_text = $sformatf("payload pattern tags %h to %h (%s, B's tag %h)", first_tag, last_tag,
                                     twice_tag_names[tag_kind], tag_b);
        end
        bursts[0].bad_crc = 1;

        twice_reset(lane, others - skews[lane], length_ns, gap_ns, second_length_ns,
                    rise_words - (gap_ns + second_length_ns) * 1000.0 / LANE_PS);
        what = $sformatf("case %0d: eight slots, lane %0d %s the others by %0.2f words (lane %0d by %0.2f), %s, the second rising %0.2f words after its marker of A (%s), %s, phase %0.0f ps",
                         index, lane, (lead > 0.0) ? "leading" : "lagging", (lead > 0.0) ? lead : -lead, near_lane,
                         (lead > 0.0) ? skews[near_lane] : skews[lane] - skews[near_lane],
                         twice_reset_text(length_ns, gap_ns, second_length_ns), rise_words,
                         offset_text(rise_words - TWICE_A_LENGTH - 2, "A's trailer"), pattern_text, phase_ps);

        // A's epoch with the resets, then one whole epoch
        flush_pending = 1;
        twice_epoch(bursts, 8.0);
        twice_bursts(bursts);
        twice_epoch(bursts, 4.0);

        // the pattern words must all have been dropped in the second reset
        second_fall_ps = flush_second_rise_ps - second_length_ns * 1000.0;
        if (tag_kind > 0 && pattern_words.size() == 0) begin
            fail($sformatf("bench: %s: no payload word with the pattern", what));
        end
        foreach (pattern_words[j]) begin
            real word_ps = flush_burst.marker_launch[lane] / 1ps + pattern_words[j] * LANE_PS;
            if (word_ps < second_fall_ps || word_ps > flush_back_ps[lane] - 0.5) begin
                fail($sformatf("bench: %s: pattern word %0d not taken in the second reset", what, pattern_words[j]));
            end
        end
        if (flush_must.size() < PAYLOAD_SLOTS + 3) begin
            fail($sformatf("bench: %s: only %0d bursts arrived whole after the resets", what, flush_must.size()));
        end
        twice_judge(1, gap_index, tag_kind, what, errors_before);
    endtask

    // One case in eight takes a late gap, the others an early one.
    function automatic int twice_gap_index(int pick);
        if (pick % 8 == 7) begin
            return TWICE_EARLY_GAPS + (pick / 8) % (TWICE_GAPS - TWICE_EARLY_GAPS);
        end
        return (pick * 7) % TWICE_EARLY_GAPS;
    endfunction

    task automatic run_reset_twice();
        bit [27:0] plan[64];
        obr_tb_burst b;
        obr_tb_burst bursts[PAYLOAD_SLOTS];
        int index = 0;
        int swept = 0;
        sweep_options();
        case_options();
        flush_every_lane = 1;
        lanes_start(LANE_PS, LANE_PS, LANE_PS, LANE_PS);
        for (int lane = 1; lane < 4; lane++) begin
            lane_phase_ps[lane] = lane_phase_ps[0];
        end
        power_up();
        model.uncertain_boundaries = 1;
        repeat_length = 0;
        repeat_plan(0, plan);
        bring_up(plan);
        ready_mode = 0;
        repeat (4) begin
            send_repeat_burst(0, b);
        end
        drain("first bursts");

        failed_cases = 0;
        flush_cases = '{0, 0, 0, 0};
        flush_cases_lost = '{0, 0, 0, 0};
        flush_bursts_checked = 0;
        flush_bursts_lost = 0;
        twice_cases = '{default: 0};
        twice_cases_lost = '{default: 0};
        twice_checked = '{default: 0};
        twice_lost = '{default: 0};
        twice_gap_cases = '{default: 0};
        twice_gap_lost = '{default: 0};
        twice_tag_cases = '{default: 0};
        twice_tag_lost = '{default: 0};

        // one-burst epochs
        for (int length = 0; length <= 1; length++) begin
            repeat_switch(length);
            for (int lead_index = -24; lead_index <= 24; lead_index++) begin
                int set_index = length * 49 + lead_index + 24;
                for (int k = 0; k < TWICE_EPOCH_PICKS; k++) begin
                    int pick = set_index * TWICE_EPOCH_PICKS + k;
                    int lane = (set_index + 3 * k) % 4;
                    real spread = 0.25 * ((set_index + k) % 4);
                    real length_ns = 32.0 + 0.5 * ((pick * 7) % 17);
                    real second_length_ns = 32.0 + 0.5 * ((pick * 11 + 5) % 17);
                    real rise_words = (set_index + 2 * k) % (length + 3) + 0.25 * (1 + (set_index + k) % 3);
                    int phase = (set_index * 11 + k * 8) % LANE_PHASES;
                    if (sweep_phases < LANE_PHASES) begin
                        phase = k % sweep_phases;
                    end
                    if (case_selected(index)) begin
                        twice_epochs_case(index, length, lane, 0.25 * lead_index, spread, length_ns,
                                          twice_gap_index(pick), second_length_ns, rise_words, phase);
                        swept++;
                    end
                    index++;
                end
            end
        end

        // The swap to the eight-slot table takes effect at the end of the next one-burst epoch.
        twice_slots_plan(plan);
        load_shadow(plan);
        arm_swap();
        send_repeat_burst(repeat_length, b);
        wait_lanes_idle(40.0);
        twice_bursts(bursts);
        twice_epoch(bursts, 4.0);
        drain("eight-slot table");

        for (int lead_index = -24; lead_index <= 24; lead_index++) begin
            int set_index = lead_index + 24;
            for (int k = 0; k < TWICE_SLOT_PICKS; k++) begin
                int pick = set_index * TWICE_SLOT_PICKS + k;
                int lane = (set_index + 3 * k) % 4;
                real spread = 0.25 * ((set_index + k) % 4);
                real length_ns = 32.0 + 0.5 * ((pick * 7 + 3) % 17);
                real second_length_ns = 32.0 + 0.5 * ((pick * 11 + 8) % 17);
                int point = (set_index * 7 + k * 10) % TWICE_RISE_POINTS;
                int tag_kind = (set_index + k) % TWICE_TAG_KINDS;
                int phase = (set_index * 11 + k * 8 + 4) % LANE_PHASES;
                if (sweep_phases < LANE_PHASES) begin
                    phase = k % sweep_phases;
                end
                if (case_selected(index)) begin
                    twice_slots_case(index, lane, 0.25 * lead_index, spread, length_ns, twice_gap_index(pick),
                                     second_length_ns, point, tag_kind, phase);
                    swept++;
                end
                index++;
            end
        end

        foreach (twice_gaps[gap_index]) begin
            $display("reset_twice: second fall %0.1f ns after the first rise: %0d of %0d cases lost a burst that had to arrive",
                     twice_gaps[gap_index], twice_gap_lost[gap_index], twice_gap_cases[gap_index]);
        end
        foreach (twice_tag_names[tag_kind]) begin
            $display("reset_twice: eight slots, %s: %0d of %0d cases lost a burst that had to arrive",
                     twice_tag_names[tag_kind], twice_tag_lost[tag_kind], twice_tag_cases[tag_kind]);
        end
        foreach (twice_family_names[family]) begin
            $display("reset_twice: %s: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases",
                     twice_family_names[family], twice_lost[family], twice_checked[family], twice_cases_lost[family],
                     twice_cases[family]);
        end
        $display("reset_twice: %0d of %0d bursts that had to arrive were lost, in %0d of %0d cases, %0d cases failed a check",
                 flush_bursts_lost, flush_bursts_checked, flush_cases_lost[FLUSH_LANE], swept, failed_cases);
        $display("FIGURE reset_twice_bursts_lost %0d of %0d", flush_bursts_lost, flush_bursts_checked);
        $display("FIGURE reset_twice_cases_lost %0d of %0d", flush_cases_lost[FLUSH_LANE], swept);
        flush_every_lane = 0;
    endtask

    // Open frames that age at a boundary while the epochs behind it are shorter than the sweep
    // over the sources. The first epoch opens frames that never finish and ends with a one-word
    // frame of source 0. The swap is armed, and the second epoch holds only another one-word
    // frame of source 0, so at its end the open frames age and the shadow table, with slot 4
    // alone, becomes active. Bursts of slot 4 then follow, each an epoch of its own.
    //   two     frames of 320 words (40 pages) from sources 30 and 31, then 60 bursts of 8 words
    //           back to back (about 15 core cycles each) that make one 480-word frame of source
    //           5, then four one-burst frames of source 5
    //   single  one frame of 40 words (5 pages) from source 31, then 40 one-word frames of
    //           source 5 with an idle word between them (about 7 core cycles each)
    // FRAMES_AGED and FREE_PAGES must show the aged frames within 125 core cycles of the
    // boundary (Frames and the buffer), and with them gone the schedule rule holds, so no
    // burst may be dropped for lack of pages.
    localparam int AGEING_BOUND_CYCLES = 125;
    // The one-word frame of the second epoch is the first word released at its boundary, and
    // it is on the stream 6 core cycles after the slot check signals the boundary, or later
    // when a write holds its bank (Stream output). The boundary therefore lies no later than 6
    // cycles before the sink takes that word, and the registers are read from 119 cycles after.
    localparam int AGEING_RELEASE_CYCLES = 6;

    int ageing_failed = 0;
    int ageing_bursts_checked = 0;
    int ageing_bursts_lost = 0;

    task automatic ageing_case(bit single);
        bit [27:0] plan_first[64];
        bit [27:0] plan_next[64];
        string what = single ? "single" : "two";
        int errors_before = errors;
        int long_length = single ? 40 : 320;
        int next_length = single ? 1 : 8;
        int next_bursts = single ? 40 : 64;
        int aged_sources[$];
        int frames_before;
        int response;
        bit [31:0] free_pages;
        bit [31:0] aged;
        bit [31:0] delivered;
        int held;
        longint aged_expected;
        realtime released;
        obr_tb_burst b;

        lanes_start(LANE_PS, 1280.05, 1279.95, LANE_PS);
        skew_words = '{0.0, 2.0, 1.0, 3.0};
        power_up();
        if (single) begin
            aged_sources = '{31};
        end else begin
            aged_sources = '{30, 31};
        end
        for (int slot = 0; slot < 64; slot++) begin
            plan_first[slot] = make_entry(0, 0, 0, 0);
            plan_next[slot] = make_entry(0, 0, 0, 0);
        end
        foreach (aged_sources[i]) begin
            plan_first[1 + i] = make_entry(1, aged_sources[i], long_length, 0);
        end
        plan_first[3] = make_entry(1, 0, 1, 1);
        plan_next[4] = make_entry(1, 5, next_length, 1);
        bring_up(plan_first);
        load_shadow(plan_next);
        ready_mode = 0;

        // first epoch: the frames that will age, and a one-word frame
        foreach (aged_sources[i]) begin
            send_burst(new_burst(aged_sources[i], 1 + i, long_length, $urandom % 256, 1, 0, 31));
        end
        send_burst(new_burst(0, 3, 1, $urandom % 256, 1, 1, $urandom % 32));
        gen_epoch++;
        wait_lanes_idle(60.0);
        wait_frames_out();
        arm_swap();
        frames_before = frames_seen;

        fork
            begin
                // second epoch, then the short epochs back to back
                send_burst(new_burst(0, 3, 1, $urandom % 256, 1, 1, $urandom % 32));
                gen_epoch++;
                for (int burst = 0; burst < next_bursts; burst++) begin
                    if (single) begin
                        b = new_burst(5, 4, 1, $urandom % 256, 1, 1, $urandom % 32);
                        send_burst(b, 1);
                    end else if (burst < 60) begin
                        b = new_burst(5, 4, 8, burst, burst == 0, burst == 59, 31);
                        send_burst(b);
                    end else begin
                        b = new_burst(5, 4, 8, 0, 1, 1, $urandom % 32);
                        send_burst(b);
                    end
                    gen_epoch++;
                end
            end
            begin
                wait (frames_seen > frames_before);
                released = $realtime;
                #((AGEING_BOUND_CYCLES - AGEING_RELEASE_CYCLES) * core_period_ps * 1ps);
                held = model.pages_held_high();
                aged_expected = model.count_min[FRAMES_AGED];
                axil_read(REG_FREE_PAGES, free_pages, response);
                if (model.pages_held_high() > held) begin
                    held = model.pages_held_high();
                end
                if (response != RESP_OKAY) begin
                    fail($sformatf("ageing, %s: FREE_PAGES read answered %0d", what, response));
                end else if (free_pages < PAGES - held) begin
                    fail_case($sformatf("ageing, %s: FREE_PAGES read %0d at %0d core cycles after the boundary that ages %0d pages, at least %0d expected (%0d pages held)",
                                        what, free_pages, AGEING_BOUND_CYCLES, long_length / 8 * aged_sources.size(),
                                        PAGES - held, held));
                end
                axil_read(REG_COUNT + 12'(4 * FRAMES_AGED), aged, response);
                if (response != RESP_OKAY) begin
                    fail($sformatf("ageing, %s: FRAMES_AGED read answered %0d", what, response));
                end else if (aged != aged_expected) begin
                    fail_case($sformatf("ageing, %s: FRAMES_AGED read %0d after %0d core cycles from the boundary, expected %0d",
                                        what, aged, AGEING_BOUND_CYCLES, aged_expected));
                end
                $display("ageing, %s: FREE_PAGES %0d and FRAMES_AGED %0d read from %0d core cycles after the boundary, %0d pages held by frames that did not age",
                         what, free_pages, aged, AGEING_BOUND_CYCLES, held);
                $display("FIGURE ageing_short_epochs_%s_free_pages %0d", what, free_pages);
            end
        join

        // the stream must carry every frame, the 480-word one whole
        wait_lanes_idle(80.0);
        wait_frames_out(3000.0);
        axil_read(REG_COUNT + 12'(4 * BURSTS_OK), delivered, response);
        ageing_bursts_checked += int'(model.count_min[BURSTS_OK]);
        if (response == RESP_OKAY && delivered < model.count_min[BURSTS_OK]) begin
            ageing_bursts_lost += int'(model.count_min[BURSTS_OK] - delivered);
            fail_case($sformatf("ageing, %s: %0d of %0d bursts lost (BURSTS_OK %0d)", what,
                                model.count_min[BURSTS_OK] - delivered, model.count_min[BURSTS_OK], delivered));
        end
        drain($sformatf("ageing, %s", what));
        if (errors != errors_before) begin
            ageing_failed++;
            $display("ageing, %s: %0d checks failed", what, errors - errors_before);
        end
    endtask

    task automatic run_ageing_short_epochs();
        name_every_case = 1;
        ageing_case(0);
        restart();
        test_start = $realtime;
        ageing_case(1);
        $display("ageing_short_epochs: %0d of 2 cases failed, %0d of %0d bursts lost", ageing_failed, ageing_bursts_lost,
                 ageing_bursts_checked);
        $display("FIGURE ageing_short_epochs_bursts_checked %0d", ageing_bursts_checked);
        $display("FIGURE ageing_short_epochs_bursts_lost %0d", ageing_bursts_lost);
    endtask

    // Every test has a process of its own, which waits for its turn. Verilator inlines
    // each task into its caller, and with all the tests in one process the bench became
    // one C++ function that took over half an hour to compile.
    typedef enum int {
        TEST_NONE, TEST_WORKLOAD, TEST_DESKEW, TEST_RESETS, TEST_RESET_SWEEP, TEST_SCHEDULE,
        TEST_ERRORS, TEST_PAGES, TEST_BACKPRESSURE, TEST_BACK_TO_BACK, TEST_LANE_RESET, TEST_MARKERS,
        TEST_LEADING_LANE, TEST_LEADING_LANE_ABORT, TEST_LEADING_LANE_HEADER,
        TEST_LEADING_LANE_RESET, TEST_LEADING_LANE_DOUBLE, TEST_STRAY_WORD, TEST_LAGGING_LANE,
        TEST_FULL_BUFFER, TEST_LONG_ABORT, TEST_STRAY_WORDS, TEST_ABORT_BACKLOG, TEST_STRAY_LEAD,
        TEST_LOST_PAIR_STRAY, TEST_DOUBLE_LOSS, TEST_RESET_ABORT, TEST_HELD_MARKER, TEST_RESET_IN_BURST,
        TEST_RESET_FLUSH, TEST_STRAY_FOUR, TEST_REST_DOUBLE, TEST_REST_ARMED, TEST_RESET_FLUSH_HELD,
        TEST_RESET_BETWEEN_EDGES, TEST_RESET_FLUSH_SHORT, TEST_RESET_FLUSH_START, TEST_HELD_SHORT,
        TEST_RESET_FLUSH_SWEEP, TEST_CORE_FLUSH_SWEEP, TEST_RESET_PATTERN, TEST_AGEING_SHORT_EPOCHS,
        TEST_RESET_REPEAT_TAGS, TEST_RESET_PAYLOAD_MARKER, TEST_RESET_UNPLACED_EPOCHS, TEST_RESET_UNPLACED_PATTERN,
        TEST_RESET_SECOND_LANE, TEST_RESET_TWICE
    } test_t;

    test_t test_turn = TEST_NONE;

    // Every process waits on the one event of test_turn. A wait on a condition of its
    // own adds a trigger that Verilator checks in every step, and 25 of them made the
    // runs about a third slower.
    task automatic wait_turn(test_t test);
        while (test_turn != test) begin
            @(test_turn);
        end
    endtask

    initial forever begin wait_turn(TEST_WORKLOAD); run_workload(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_DESKEW); run_deskew(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESETS); run_resets(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_SWEEP); run_reset_sweep(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_SCHEDULE); run_schedule(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_ERRORS); run_errors(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_PAGES); run_pages(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_BACKPRESSURE); run_backpressure(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_BACK_TO_BACK); run_back_to_back(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LANE_RESET); run_lane_reset(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_MARKERS); run_markers(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LEADING_LANE); run_leading_lane(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LEADING_LANE_ABORT); run_leading_lane_abort(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LEADING_LANE_HEADER); run_leading_lane_header(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LEADING_LANE_RESET); run_leading_lane_reset(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LEADING_LANE_DOUBLE); run_leading_lane_double(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_STRAY_WORD); run_stray_word(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LAGGING_LANE); run_lagging_lane(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_FULL_BUFFER); run_full_buffer(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LONG_ABORT); run_long_abort(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_STRAY_WORDS); run_stray_words(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_ABORT_BACKLOG); run_abort_backlog(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_STRAY_LEAD); run_stray_lead(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_LOST_PAIR_STRAY); run_lost_pair_stray(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_DOUBLE_LOSS); run_double_loss(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_ABORT); run_reset_abort(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_HELD_MARKER); run_held_marker(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_IN_BURST); run_reset_in_burst(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_FLUSH); run_reset_flush(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_STRAY_FOUR); run_stray_four(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_REST_DOUBLE); run_rest_double(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_REST_ARMED); run_rest_armed(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_FLUSH_HELD); run_reset_flush_held(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_BETWEEN_EDGES); run_reset_between_edges(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_FLUSH_SHORT); run_reset_flush_short(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_FLUSH_START); run_reset_flush_start(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_HELD_SHORT); run_held_short(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_FLUSH_SWEEP); run_reset_flush_sweep(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_CORE_FLUSH_SWEEP); run_core_flush_sweep(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_PATTERN); run_reset_pattern(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_AGEING_SHORT_EPOCHS); run_ageing_short_epochs(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_REPEAT_TAGS); run_reset_repeat_tags(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_PAYLOAD_MARKER); run_reset_payload_marker(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_UNPLACED_EPOCHS); run_reset_unplaced_epochs(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_UNPLACED_PATTERN); run_reset_unplaced_pattern(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_SECOND_LANE); run_reset_second_lane(); test_turn = TEST_NONE; end
    initial forever begin wait_turn(TEST_RESET_TWICE); run_reset_twice(); test_turn = TEST_NONE; end

    task automatic run_test(string name);
        case (name)
            "workload":            test_turn = TEST_WORKLOAD;
            "deskew":              test_turn = TEST_DESKEW;
            "resets":              test_turn = TEST_RESETS;
            "reset_sweep":         test_turn = TEST_RESET_SWEEP;
            "schedule":            test_turn = TEST_SCHEDULE;
            "errors":              test_turn = TEST_ERRORS;
            "pages":               test_turn = TEST_PAGES;
            "backpressure":        test_turn = TEST_BACKPRESSURE;
            "back_to_back":        test_turn = TEST_BACK_TO_BACK;
            "lane_reset":          test_turn = TEST_LANE_RESET;
            "markers":             test_turn = TEST_MARKERS;
            "leading_lane":        test_turn = TEST_LEADING_LANE;
            "leading_lane_abort":  test_turn = TEST_LEADING_LANE_ABORT;
            "leading_lane_header": test_turn = TEST_LEADING_LANE_HEADER;
            "leading_lane_reset":  test_turn = TEST_LEADING_LANE_RESET;
            "leading_lane_double": test_turn = TEST_LEADING_LANE_DOUBLE;
            "stray_word":          test_turn = TEST_STRAY_WORD;
            "lagging_lane":        test_turn = TEST_LAGGING_LANE;
            "full_buffer":         test_turn = TEST_FULL_BUFFER;
            "long_abort":          test_turn = TEST_LONG_ABORT;
            "stray_words":         test_turn = TEST_STRAY_WORDS;
            "abort_backlog":       test_turn = TEST_ABORT_BACKLOG;
            "stray_lead":          test_turn = TEST_STRAY_LEAD;
            "lost_pair_stray":     test_turn = TEST_LOST_PAIR_STRAY;
            "double_loss":         test_turn = TEST_DOUBLE_LOSS;
            "reset_abort":         test_turn = TEST_RESET_ABORT;
            "held_marker":         test_turn = TEST_HELD_MARKER;
            "reset_in_burst":      test_turn = TEST_RESET_IN_BURST;
            "reset_flush":         test_turn = TEST_RESET_FLUSH;
            "stray_four":          test_turn = TEST_STRAY_FOUR;
            "rest_double":         test_turn = TEST_REST_DOUBLE;
            "rest_armed":          test_turn = TEST_REST_ARMED;
            "reset_flush_held":    test_turn = TEST_RESET_FLUSH_HELD;
            "reset_between_edges": test_turn = TEST_RESET_BETWEEN_EDGES;
            "reset_flush_short":   test_turn = TEST_RESET_FLUSH_SHORT;
            "reset_flush_start":   test_turn = TEST_RESET_FLUSH_START;
            "held_short":          test_turn = TEST_HELD_SHORT;
            "reset_flush_sweep":   test_turn = TEST_RESET_FLUSH_SWEEP;
            "core_flush_sweep":    test_turn = TEST_CORE_FLUSH_SWEEP;
            "reset_pattern":       test_turn = TEST_RESET_PATTERN;
            "ageing_short_epochs": test_turn = TEST_AGEING_SHORT_EPOCHS;
            "reset_repeat_tags":   test_turn = TEST_RESET_REPEAT_TAGS;
            "reset_payload_marker": test_turn = TEST_RESET_PAYLOAD_MARKER;
            "reset_unplaced_epochs": test_turn = TEST_RESET_UNPLACED_EPOCHS;
            "reset_unplaced_pattern": test_turn = TEST_RESET_UNPLACED_PATTERN;
            "reset_second_lane":   test_turn = TEST_RESET_SECOND_LANE;
            "reset_twice":         test_turn = TEST_RESET_TWICE;
            default: fail($sformatf("unknown test %s", name));
        endcase
        wait_turn(TEST_NONE);
    endtask

    // watchdog, which every test of a run gets afresh
    initial begin
        real limit_us = 60.0;
        realtime started;
        void'($value$plusargs("limit_us=%f", limit_us));
        do begin
            started = test_start;
            #(started + limit_us * 1us - $realtime);
        end while (test_start != started);
        fail($sformatf("watchdog: test %s did not finish", test_name));
        $display("BENCH FAIL watchdog after %0.1f us", limit_us);
        $finish;
    end

    // A run takes one test, or several separated by commas, each from power-up.
    initial begin
        string tests;
        string names[$];
        int from = 0;
        int errors_before;
        trace = $test$plusargs("trace");
        model.trace = trace;
        if (!$value$plusargs("test=%s", tests)) begin
            tests = "workload";
        end
        for (int i = 0; i <= tests.len(); i++) begin
            if (i == tests.len() || tests[i] == ",") begin
                names.push_back(tests.substr(from, i - 1));
                from = i + 1;
            end
        end
        if (!crc_self_test()) begin
            fail("CRC functions fail their check values");
        end

        foreach (names[n]) begin
            errors_before = errors;
            if (n > 0) begin
                restart();
            end
            test_name = names[n];
            test_start = $realtime;
            run_test(test_name);
            $display("%s: %0d bursts sent, %0d frames checked, %0d words taken, %0d frames lost to core resets, %0d cut short",
                     test_name, sent_bursts, frames_seen, words_seen, model.lost_must, partial_frames_dropped);
            if (names.size() > 1) begin
                $display("%s: %s", test_name, (errors == errors_before) ? "pass" : "FAIL");
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
