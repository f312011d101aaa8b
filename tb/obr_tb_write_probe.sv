// Watches one buffer macro for the write of a word that the latency bench waits for
module obr_tb_write_probe (
    input logic         clk,
    input logic         ce_in,
    input logic         we_in,
    input logic [127:0] wd_in
);
    import obr_tb_pkg::*;

    always @(posedge clk) begin
        if (probe_armed && ce_in && we_in) begin
            if (wd_in == probe_word[127:0]) begin
                probe_low_time = $realtime;
            end
            if (wd_in == probe_word[255:128]) begin
                probe_high_time = $realtime;
            end
        end
    end

endmodule
