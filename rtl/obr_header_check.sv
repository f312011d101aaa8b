// Header CRC-8 check (polynomial 0x07, bytes from bits 7:0 up, MSB first)
module obr_header_check (
    input  logic [47:0] header,
    output logic        check_ok
);

    localparam logic [7:0] POLY = 8'h07;

    // Same mask trick as the burst CRC: one XOR tree per check bit.
    typedef logic [39:0] term_t;

    function automatic term_t [7:0] check_terms();
        term_t [7:0] terms;
        term_t feedback;

        terms = '0;
        for (int b = 0; b < 5; b++) begin
            for (int k = 7; k >= 0; k--) begin
                feedback = terms[7] ^ (term_t'(1) << (8 * b + k));
                for (int j = 7; j > 0; j--) begin
                    terms[j] = terms[j - 1] ^ (POLY[j] ? feedback : '0);
                end
                terms[0] = POLY[0] ? feedback : '0;
            end
        end

        return terms;
    endfunction

    localparam term_t [7:0] TERMS = check_terms();

    logic [7:0] expected;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            expected[j] = ^(TERMS[j] & header[39:0]);
        end
    end

    assign check_ok = expected == header[47:40];

endmodule
