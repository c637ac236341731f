// ============================================================================
// tx_crc.v
// CRC-16/CCITT over frame bits 127:16
// ============================================================================

module tx_crc (
    input  wire [111:0] frame_body,
    output reg  [15:0]  crc
);

    integer bit_index;
    reg     feedback;

    // Bit-serial form unrolled by synthesis into an XOR tree
    always @(*) begin
        crc = 16'hFFFF;
        for (bit_index = 111; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc[15] ^ frame_body[bit_index];
            crc      = {crc[14:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 16'h1021;
            end
        end
    end

endmodule
