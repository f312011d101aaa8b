// Shift testbench for the stitched haddock_obr netlist
module scan_shift_tb #(
    parameter int CHAINS = 16,
    parameter int CYCLES = 1024
);

    logic              tester_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [CYCLES];

    // All six clocks shift from one tester edge, with every reset released.
    haddock_obr dut (
        .core_clk       (tester_clock),
        .cfg_clk        (tester_clock),
        .rxclk0         (tester_clock),
        .rxclk1         (tester_clock),
        .rxclk2         (tester_clock),
        .rxclk3         (tester_clock),
        .rst_core_n     (1'b1),
        .rst_cfg_n      (1'b1),
        .rst_rx0_n      (1'b1),
        .rst_rx1_n      (1'b1),
        .rst_rx2_n      (1'b1),
        .rst_rx3_n      (1'b1),
        .rx0_data       ('0),
        .rx0_valid      (1'b0),
        .rx1_data       ('0),
        .rx1_valid      (1'b0),
        .rx2_data       ('0),
        .rx2_valid      (1'b0),
        .rx3_data       ('0),
        .rx3_valid      (1'b0),
        .m_axis_tdata   (),
        .m_axis_tkeep   (),
        .m_axis_tlast   (),
        .m_axis_tid     (),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // shift
    // The netlist has no delays, so scan_in is set a nanosecond ahead of each
    // rising edge and scan_out is read at the falling edge after it.
    initial begin
        string pattern_file;
        string observed_file;
        int observed;
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
            $fatal(1, "usage: +pattern=FILE +observed=FILE");
        end
        $readmemb(pattern_file, pattern);
        observed = $fopen(observed_file, "w");
        if (observed == 0) begin
            $fatal(1, "cannot write %s", observed_file);
        end
        #5;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            #1 tester_clock = 1'b1;
            #2.5 tester_clock = 1'b0;
            $fdisplay(observed, "%b", scan_out);
            #1.5;
        end
        $fclose(observed);
        $finish;
    end

endmodule
