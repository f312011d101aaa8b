// Latency from the last lane's marker to payload word 0 in its bank macro
module latency_tb;
    import obr_tb_pkg::*;

    localparam real LANE_PS = 1280.0;

    real period_ns;
    real core_period_ps;
    real limit_cycles;
    logic core_clk = 0;
    logic cfg_clk = 0;
    logic rst_n = 0;

    // lanes
    typedef struct {
        longint lane_edge;
        bit [63:0] word;
    } lane_entry_t;

    real lane_period_ps[4] = '{1279.872, 1280.128, 1280.03, 1279.95};
    real lane_phase_ps[4] = '{1100.0, 1433.0, 1791.0, 2017.0};
    longint lane_edge_index[4] = '{-1, -1, -1, -1};
    lane_entry_t lane_entries[4][$];
    logic [3:0] lane_clock = 4'b0000;
    logic [63:0] lane_data[4];
    logic [3:0] lane_valid = 4'b0000;
    longint lane_next[4] = '{8, 8, 8, 8};

    // stream and register port
    logic [255:0] m_axis_tdata;
    logic [31:0] m_axis_tkeep;
    logic m_axis_tlast;
    logic [4:0] m_axis_tid;
    logic m_axis_tvalid;
    logic [11:0] awaddr = '0;
    logic awvalid = 0;
    logic awready;
    logic [31:0] wdata = '0;
    logic wvalid = 0;
    logic wready;
    logic [1:0] bresp;
    logic bvalid;
    logic bready = 0;
    logic arready;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic rvalid;
    logic [15:0] scan_out;

    haddock_obr dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .rxclk0         (lane_clock[0]),
        .rxclk1         (lane_clock[1]),
        .rxclk2         (lane_clock[2]),
        .rxclk3         (lane_clock[3]),
        .rst_core_n     (rst_n),
        .rst_cfg_n      (rst_n),
        .rst_rx0_n      (rst_n),
        .rst_rx1_n      (rst_n),
        .rst_rx2_n      (rst_n),
        .rst_rx3_n      (rst_n),
        .rx0_data       (lane_data[0]),
        .rx0_valid      (lane_valid[0]),
        .rx1_data       (lane_data[1]),
        .rx1_valid      (lane_valid[1]),
        .rx2_data       (lane_data[2]),
        .rx2_valid      (lane_valid[2]),
        .rx3_data       (lane_data[3]),
        .rx3_valid      (lane_valid[3]),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (4'b1111),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (12'h000),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // This bench may look inside the design: a probe on every buffer macro
    // reports when payload word 0 is written.
    bind fakeram_256x128 obr_tb_write_probe write_probe (
        .clk   (clk),
        .ce_in (ce_in),
        .we_in (we_in),
        .wd_in (wd_in)
    );

    // clocks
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

    function automatic real lane_time(int lane, longint lane_edge);
        return lane_phase_ps[lane] + lane_edge * lane_period_ps[lane];
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
        initial begin
            real now_ps;
            lane_data[lane] = '0;
            for (longint j = 0; ; j++) begin
                now_ps = $realtime / 1ps;
                #((lane_time(lane, j) - now_ps) * 1ps);
                lane_clock[lane] = 1;
                lane_edge_index[lane] = j;
                #100ps;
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

    // Lane n starts the burst on its first edge at least skew[n] words after the
    // reference. Returns the launch time of the last lane's marker.
    function automatic real place_burst(obr_tb_burst b, int skew[4], real reference_ps);
        bit [63:0] words[$];
        real last_marker_ps = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
            longint lane_edge = lane_next[lane];
            while (lane_time(lane, lane_edge) < reference_ps + skew[lane] * LANE_PS) begin
                lane_edge++;
            end
            if (lane_time(lane, lane_edge) > last_marker_ps) begin
                last_marker_ps = lane_time(lane, lane_edge);
            end
            b.lane_words(lane, words);
            foreach (words[w]) begin
                lane_entry_t entry;
                entry.lane_edge = lane_edge + w;
                entry.word = words[w];
                lane_entries[lane].push_back(entry);
            end
            lane_next[lane] = lane_edge + words.size();
        end
        return last_marker_ps;
    endfunction

    task automatic register_write(bit [11:0] address, bit [31:0] data);
        @(posedge cfg_clk);
        #100ps;
        awaddr = address;
        wdata = data;
        awvalid = 1;
        wvalid = 1;
        do begin
            @(posedge cfg_clk);
        end while (!(awready && wready));
        #100ps;
        awvalid = 0;
        wvalid = 0;
        bready = 1;
        do begin
            @(posedge cfg_clk);
        end while (!bvalid);
        #100ps;
        bready = 0;
        if (bresp != 2'b00) begin
            fail($sformatf("register write to %h answered %0d", address, bresp));
        end
    endtask

    initial begin
        int skews[4][4] = '{'{0, 0, 0, 0}, '{0, 6, 0, 0}, '{3, 0, 6, 1}, '{6, 6, 6, 0}};
        int lengths[60];
        real worst = 0.0;
        real total = 0.0;
        int measured = 0;
        int worst_burst = -1;
        int burst_id = 0;

        if (!$value$plusargs("limit=%f", limit_cycles)) begin
            limit_cycles = 14.0;
        end
        #40ns;
        rst_n = 1;
        #20ns;

        // 60 slots, one end of epoch, so nothing is released while bursts arrive
        for (int slot = 0; slot < 64; slot++) begin
            lengths[slot % 60] = 1 + (slot * 7) % 6;
            register_write(REG_SHADOW + 12'(4 * slot),
                           {4'h0, make_entry(slot < 60, slot % 32, lengths[slot % 60], slot == 59)});
        end
        register_write(REG_CONTROL, 32'h1);
        #50ns;

        for (int epoch = 0; epoch < 4; epoch++) begin
            for (int slot = 0; slot < 60; slot++) begin
                obr_tb_burst b;
                real launch_ps;
                real written_ps;
                real now_ps;
                real latency;
                b = new(burst_id, slot % 32, slot, lengths[slot], 0, 1, 1, 31, epoch);
                now_ps = $realtime / 1ps;
                burst_id++;
                probe_word = b.payload[0];
                probe_low_time = 0;
                probe_high_time = 0;
                probe_armed = 1;
                launch_ps = place_burst(b, skews[epoch], now_ps + (4 + $urandom % 3) * LANE_PS + ($urandom % 1000));
                #((launch_ps - now_ps) * 1ps + 200ns);
                if (probe_low_time == 0 || probe_high_time == 0) begin
                    fail($sformatf("payload word 0 of burst %0d never reached a buffer macro", b.id));
                    continue;
                end
                written_ps = ((probe_low_time > probe_high_time) ? probe_low_time : probe_high_time) / 1ps;
                latency = (written_ps - launch_ps) / core_period_ps;
                total += latency;
                measured++;
                if (latency > worst) begin
                    worst = latency;
                    worst_burst = b.id;
                end
            end
            probe_armed = 0;
            #1500ns;
        end

        $display("latency: %0d bursts, mean %0.2f, worst %0.2f core cycles (burst %0d)",
                 measured, total / measured, worst, worst_burst);
        $display("LATENCY_WORST_CYCLES %0.2f", worst);
        if (worst > limit_cycles) begin
            fail($sformatf("worst latency %0.2f core cycles is above %0.2f", worst, limit_cycles));
        end
        if (errors == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("LATENCY FAIL");
        end
        $finish;
    end

    initial begin
        #400us;
        $display("LATENCY FAIL watchdog");
        $finish;
    end

endmodule
