// ============================================================================
// replay_buffer.v
// Replay store of 64 response frames
// ============================================================================

module replay_buffer (
    input  wire        clk,

    input  wire        write_valid,
    input  wire [5:0]  write_slot,
    input  wire [1:0]  write_status,
    input  wire [56:0] write_data,

    input  wire        read_valid,
    input  wire [5:0]  read_slot,
    output wire [1:0]  read_status,
    output wire [56:0] read_data
);

    // Frame s owns words 2s and 2s+1, but only word 2s is used, holding the
    // status and value. The single port is written in the choice cycle of a
    // frame slot and read in the other cycle, so a frame gets one access.
    // The sequence, acknowledge and credit fields are rebuilt on replay.
    wire [6:0]  address = write_valid ? {write_slot, 1'b0} : {read_slot, 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_128x64 u_sram (
        .clk   (clk),
        .ce    (write_valid | read_valid),
        .we    (write_valid),
        .addr  (address),
        .wdata ({write_status, 5'd0, write_data}),
        .rdata (read_word)
    );

    assign read_status = read_word[63:62];
    assign read_data   = read_word[56:0];

endmodule
