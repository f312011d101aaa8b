// Four-state reset check of haddock_obr
module reset_xsim_tb;

    timeunit 1ns;
    timeprecision 1fs;

    localparam realtime CORE_PERIOD = 0.94117;
    localparam realtime LANE_PERIOD = 1.27987;
    localparam realtime RESET_LENGTH = 32.0;
    localparam int WATCH_CYCLES = 256;
    localparam int CONTROL_OUTPUTS = 12;

    // clocks
    // cfg_clk rises on every second rising edge of core_clk. Both periods are
    // whole femtoseconds, so the edges never drift apart.
    logic       core_clk = 1'b0;
    logic       cfg_clk = 1'b0;
    logic [3:0] rxclk = '0;

    initial begin
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #(CORE_PERIOD / 2);
        forever begin
            cfg_clk = ~cfg_clk;
            #(CORE_PERIOD);
        end
    end

    // The lane clocks start at different phases, because they are unrelated
    // to each other and to the core.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            #(0.13 + 0.29 * lane);
            forever begin
                rxclk[lane] = ~rxclk[lane];
                #(LANE_PERIOD / 2);
            end
        end
    end

    // resets and idle inputs
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic [3:0]  rst_rx_n;
    logic [63:0] rx_data [4];
    logic [3:0]  rx_valid;
    logic        m_axis_tready;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in;

    initial begin
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        rst_rx_n = '0;
        for (int lane = 0; lane < 4; lane++) begin
            rx_data[lane] = '0;
        end
        rx_valid = '0;
        m_axis_tready = 1'b1;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
    end

    // design
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
    logic [4:0]   m_axis_tid;
    logic         m_axis_tvalid;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic [15:0]  scan_out;

    haddock_obr dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .rxclk0         (rxclk[0]),
        .rxclk1         (rxclk[1]),
        .rxclk2         (rxclk[2]),
        .rxclk3         (rxclk[3]),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_rx0_n      (rst_rx_n[0]),
        .rst_rx1_n      (rst_rx_n[1]),
        .rst_rx2_n      (rst_rx_n[2]),
        .rst_rx3_n      (rst_rx_n[3]),
        .rx0_data       (rx_data[0]),
        .rx0_valid      (rx_valid[0]),
        .rx1_data       (rx_data[1]),
        .rx1_valid      (rx_valid[1]),
        .rx2_data       (rx_data[2]),
        .rx2_valid      (rx_valid[2]),
        .rx3_data       (rx_data[3]),
        .rx3_valid      (rx_valid[3]),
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // control outputs
    // The data buses (m_axis_tdata, s_axil_rdata) may hold X while their
    // valid is low, so they are left out.
    string output_name [CONTROL_OUTPUTS] = '{
        "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "m_axis_tid",
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
        "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "scan_out"
    };

    logic [CONTROL_OUTPUTS-1:0] unknown;

    always_comb begin
        unknown[0] = $isunknown(m_axis_tvalid);
        unknown[1] = $isunknown(m_axis_tlast);
        unknown[2] = $isunknown(m_axis_tkeep);
        unknown[3] = $isunknown(m_axis_tid);
        unknown[4] = $isunknown(s_axil_awready);
        unknown[5] = $isunknown(s_axil_wready);
        unknown[6] = $isunknown(s_axil_bvalid);
        unknown[7] = $isunknown(s_axil_bresp);
        unknown[8] = $isunknown(s_axil_arready);
        unknown[9] = $isunknown(s_axil_rvalid);
        unknown[10] = $isunknown(s_axil_rresp);
        unknown[11] = $isunknown(scan_out);
    end

    // edge counts, to prove that every clock ran during the reset
    int clock_edges [6];

    always @(posedge core_clk) clock_edges[0]++;
    always @(posedge cfg_clk) clock_edges[1]++;
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
        always @(posedge rxclk[lane]) clock_edges[2 + lane]++;
    end

    // sampling
    // Outputs are sampled on every falling edge of core_clk, half a core cycle
    // after the edge that moves them. cfg_clk edges fall on core rising edges,
    // so the cfg outputs are sampled mid-cycle too.
    bit        watching;
    int        samples;
    int        unknown_samples [CONTROL_OUTPUTS];
    real       first_unknown [CONTROL_OUTPUTS];
    string     first_value [CONTROL_OUTPUTS];

    function automatic string output_value(input int index);
        case (index)
            0: return $sformatf("%b", m_axis_tvalid);
            1: return $sformatf("%b", m_axis_tlast);
            2: return $sformatf("%b", m_axis_tkeep);
            3: return $sformatf("%b", m_axis_tid);
            4: return $sformatf("%b", s_axil_awready);
            5: return $sformatf("%b", s_axil_wready);
            6: return $sformatf("%b", s_axil_bvalid);
            7: return $sformatf("%b", s_axil_bresp);
            8: return $sformatf("%b", s_axil_arready);
            9: return $sformatf("%b", s_axil_rvalid);
            10: return $sformatf("%b", s_axil_rresp);
            default: return $sformatf("%b", scan_out);
        endcase
    endfunction

    task automatic sample();
        samples++;
        for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
            if (unknown[i]) begin
                if (unknown_samples[i] == 0) begin
                    first_unknown[i] = $realtime;
                    first_value[i] = output_value(i);
                end
                unknown_samples[i]++;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (watching) begin
            sample();
        end
    end

    // sequence
    int    clock_failures;
    string unknown_names;

    initial begin
        $timeformat(-9, 3, " ns", 10);
        clock_failures = 0;
        unknown_names = "";

        // The last sample inside the reset shows what the ports offer at the
        // moment of release. Every port must already refuse transfers then.
        #(RESET_LENGTH - 0.001);
        sample();
        for (int clock = 0; clock < 6; clock++) begin
            if (clock_edges[clock] < 3) begin
                $display("RESET_XSIM: clock %0d had only %0d rising edges during the reset", clock, clock_edges[clock]);
                clock_failures++;
            end
        end
        #0.001;

        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        rst_rx_n = '1;
        watching = 1'b1;
        repeat (WATCH_CYCLES) @(posedge core_clk);
        watching = 1'b0;

        $display("RESET_XSIM: reset held %.1f ns, %0d samples from its end to %.3f ns", RESET_LENGTH, samples, $realtime);
        $display("RESET_XSIM: %-16s %8s  %s", "output", "unknown", "first unknown");
        for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
            if (unknown_samples[i] == 0) begin
                $display("RESET_XSIM: %-16s %8d", output_name[i], 0);
            end else begin
                $display("RESET_XSIM: %-16s %8d  %.3f ns, %s", output_name[i], unknown_samples[i], first_unknown[i], first_value[i]);
                unknown_names = {unknown_names, " ", output_name[i]};
            end
        end

        if (unknown_names == "" && clock_failures == 0 && samples >= WATCH_CYCLES) begin
            $display("RESET_XSIM PASS: %0d control outputs known at every one of %0d samples", CONTROL_OUTPUTS, samples);
            $finish;
        end else begin
            if (unknown_names != "") begin
                $display("RESET_XSIM FAIL: unknown after reset:%s", unknown_names);
            end else begin
                $display("RESET_XSIM FAIL: %0d clocks did not run, %0d samples", clock_failures, samples);
            end
            $fatal(1);
        end
    end

endmodule
