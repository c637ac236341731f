// ============================================================================
// reset_sync.v
// Reset synchronizer, held released in test mode
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    // Assertion and release are both synchronous, because the scan flops
    // have no asynchronous reset. The clock must run while rst_in_n is low.
    always @(posedge clk) begin
        meta   <= rst_in_n;
        stable <= meta;
    end

    // Test mode holds the reset released, so that the scan chains alone set
    // the state and the raw reset reaches nothing but the first stage
    assign rst_out_n = stable | test_mode;

endmodule
