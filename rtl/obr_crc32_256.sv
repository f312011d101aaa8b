// CRC-32 next state over one 256-bit word, bytes 0 to 31 in order
module obr_crc32_256 (
    input  logic [31:0]  state,
    input  logic [255:0] data,
    output logic [31:0]  next_state
);

    localparam logic [31:0] POLY = 32'hEDB8_8320;

    // Each next-state bit is the parity of a fixed set of inputs. We find the
    // sets by running the reflected shift register on masks instead of bits,
    // so that synthesis sees one flat XOR tree per bit.
    typedef logic [287:0] term_t;

    function automatic term_t [31:0] crc_terms();
        term_t [31:0] terms;
        term_t feedback;

        for (int j = 0; j < 32; j++) begin
            terms[j] = term_t'(1) << (256 + j);
        end

        for (int k = 0; k < 256; k++) begin
            feedback = terms[0] ^ (term_t'(1) << k);
            for (int j = 0; j < 31; j++) begin
                terms[j] = terms[j + 1] ^ (POLY[j] ? feedback : '0);
            end
            terms[31] = POLY[31] ? feedback : '0;
        end

        return terms;
    endfunction

    localparam term_t [31:0] TERMS = crc_terms();

    logic [287:0] inputs;

    assign inputs = {state, data};

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            next_state[j] = ^(TERMS[j] & inputs);
        end
    end

endmodule
