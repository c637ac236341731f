// ============================================================================
// secded_decode.v
// SEC-DED (64,57) syndrome check and single-bit correction
// ============================================================================

module secded_decode (
    input  wire [63:0] code,
    output reg  [56:0] data,
    output reg         corrected,
    output reg         uncorrectable
);

    integer    position;
    integer    data_bit;
    integer    check;
    reg [5:0]  syndrome;
    reg        parity;
    reg [63:0] flip;

    always @(*) begin

        // Syndrome and overall parity
        syndrome = 6'd0;
        for (check = 0; check < 6; check = check + 1) begin
            for (position = 1; position < 64; position = position + 1) begin
                if (((position >> check) & 1) != 0) begin
                    syndrome[check] = syndrome[check] ^ code[position];
                end
            end
        end
        parity = ^code;

        // Odd parity means one error, at the syndrome position
        for (position = 0; position < 64; position = position + 1) begin
            flip[position] = parity & (syndrome == position[5:0]);
        end
        corrected     = parity;
        uncorrectable = !parity && (syndrome != 6'd0);

        // Data extraction
        data     = 57'd0;
        data_bit = 0;
        for (position = 1; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                data[data_bit] = code[position] ^ flip[position];
                data_bit       = data_bit + 1;
            end
        end
    end

endmodule
