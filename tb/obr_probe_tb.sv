// Top of make bench: the bench, with the deskew's view copied in for reset_between_edges
module obr_probe_tb;

    obr_tb bench ();

    initial begin
        bench.probe_on = 1'b1;
    end

    always_comb begin
        bench.probe_state = bench.dut.u_deskew.state;
        bench.probe_pop = bench.dut.u_deskew.pop;
        bench.probe_lane_ready = bench.dut.u_deskew.lane_ready;
        bench.probe_head_valid = bench.dut.u_deskew.head_valid;
    end

endmodule
