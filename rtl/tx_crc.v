// ============================================================================
// tx_crc.v
// CRC-16/CCITT over frame bits 127:16
// ============================================================================

module tx_crc (
    input  wire [111:0] frame_body,
    output wire [15:0]  crc
);

    // Serial CRC of a 112-bit body, used only at elaboration
    function [15:0] serial_crc;
        input [111:0] body;
        input [15:0]  seed;
        integer       bit_index;
        reg   [15:0]  value;
        reg           feedback;
        begin
            value = seed;
            for (bit_index = 111; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = value[15] ^ body[bit_index];
                value    = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
            serial_crc = value;
        end
    endfunction

    // Input bits that feed one CRC bit
    function [111:0] crc_mask;
        input [3:0]   crc_bit;
        integer       bit_index;
        reg   [15:0]  zero_crc;
        reg   [15:0]  unit_crc;
        begin
            zero_crc = serial_crc(112'd0, 16'hFFFF);
            for (bit_index = 0; bit_index < 112; bit_index = bit_index + 1) begin
                unit_crc = serial_crc(112'd1 << bit_index, 16'hFFFF) ^ zero_crc;
                crc_mask[bit_index] = unit_crc[crc_bit];
            end
        end
    endfunction

    localparam [15:0] ZERO_CRC = serial_crc(112'd0, 16'hFFFF);

    // The CRC is linear, so each bit is a balanced XOR of its mask
    genvar crc_bit;
    generate
        for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : g_bit
            localparam [111:0] MASK = crc_mask(crc_bit);
            assign crc[crc_bit] = ^(frame_body & MASK) ^ ZERO_CRC[crc_bit];
        end
    endgenerate

endmodule
