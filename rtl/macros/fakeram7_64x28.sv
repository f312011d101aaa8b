// Simulation model of the kit macro fakeram7_64x28
module fakeram7_64x28 (
    output logic [27:0] rd_out,
    input  logic [5:0]  addr_in,
    input  logic        we_in,
    input  logic [27:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [27:0] mem [0:63];

    // An unknown write enable or address spoils the whole array, as in the kit's models.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int i = 0; i < 64; i++) begin
                    mem[i] <= 'x;
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
