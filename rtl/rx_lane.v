// ============================================================================
// rx_lane.v
// Receive lane pin register and elastic buffer
// ============================================================================

module rx_lane #(
    parameter LANE = 0
) (
    input  wire        rxclk,
    input  wire        rx_rst_n,
    input  wire        cclk,
    input  wire        crst_n,
    input  wire        scan_en,

    input  wire [15:0] pin_word,

    input  wire [15:0] read_select,
    output wire [15:0] read_word,
    output wire        read_marker,
    output wire        read_filler,
    output wire [4:0]  write_gray_sync
);

    localparam [1:0] LANE_ID = LANE;

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------

    reg [15:0] pin_reg;

    always @(posedge rxclk) begin
        pin_reg <= pin_word;
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    reg  [4:0] write_ptr;
    reg  [4:0] write_gray;
    wire [4:0] write_ptr_next;

    assign write_ptr_next = write_ptr + 5'd1;

    // The Gray copy moves on the same edge as the entry that it makes visible
    always @(posedge rxclk) begin
        if (!rx_rst_n) begin
            write_ptr  <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            write_ptr  <= write_ptr_next;
            write_gray <= write_ptr_next ^ {1'b0, write_ptr_next[4:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------

    // The marker and filler flags are decoded here, where there is time, so
    // that the cclk search loop sees them straight out of the read mux.
    wire        pin_marker;
    wire        pin_filler;
    wire [17:0] pin_entry;
    wire [287:0] entries;

    assign pin_marker = (pin_reg[15:8] == 8'hBC) & (pin_reg[7:6] == LANE_ID) & (pin_reg[2:0] == 3'd0);
    assign pin_filler = (pin_reg[15:9] == 7'd0);
    assign pin_entry  = {pin_filler, pin_marker, pin_reg};

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg [17:0] word;

            clock_gate u_gate (
                .clk         (rxclk),
                .enable      (rx_rst_n & (write_ptr[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= pin_entry;
            end

            assign entries[18*entry +: 18] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // An entry is read only after its Gray pointer has passed the synchronizer,
    // so this mux is a qualified crossing from rxclk into cclk. The select is
    // one-hot to keep a decoder out of the cclk search loop.
    reg     [17:0] read_entry;
    integer        index;

    always @(*) begin
        read_entry = 18'd0;
        for (index = 0; index < 16; index = index + 1) begin
            read_entry = read_entry | (entries[18*index +: 18] & {18{read_select[index]}});
        end
    end

    assign {read_filler, read_marker, read_word} = read_entry;

    sync_bits #(
        .WIDTH (5)
    ) u_sync_write (
        .clk   (cclk),
        .rst_n (crst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

endmodule
