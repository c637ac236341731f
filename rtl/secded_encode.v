// ============================================================================
// secded_encode.v
// SEC-DED (64,57) codeword generation
// ============================================================================

module secded_encode (
    input  wire [56:0] data,
    output reg  [63:0] code
);

    integer position;
    integer data_bit;
    integer check;

    always @(*) begin
        code     = 64'd0;
        data_bit = 0;

        // Data bits, lowest first, skip powers of two
        for (position = 1; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                code[position] = data[data_bit];
                data_bit       = data_bit + 1;
            end
        end

        // Hamming check bits
        for (check = 0; check < 6; check = check + 1) begin
            for (position = 1; position < 64; position = position + 1) begin
                if (((position >> check) & 1) != 0) begin
                    code[1 << check] = code[1 << check] ^ code[position];
                end
            end
        end

        // Overall even parity
        code[0] = ^code[63:1];
    end

endmodule
