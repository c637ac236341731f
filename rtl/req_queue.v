// ============================================================================
// req_queue.v
// Request queue, tags and bank issue
// ============================================================================

module req_queue #(
    parameter QUEUE_DEPTH = 16,
    parameter SLOT_DEPTH  = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  link_state,

    input  wire        rxq_valid,
    input  wire [1:0]  rxq_op,
    input  wire [2:0]  rxq_bank,
    input  wire [8:0]  rxq_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] rxq_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        rxq_addr_error,
    output wire        queue_full,
    output wire        queue_empty,

    output reg         req_valid,
    output reg  [2:0]  req_bank,
    output reg  [8:0]  req_index,
    output reg  [1:0]  req_op,
    output wire [63:0] req_data,
    output reg  [5:0]  req_tag,
    input  wire [7:0]  req_credit,
    output reg         credit_return,

    output reg         error_valid,
    input  wire        rob_release,
    input  wire        rob_hold
);

    // ------------------------------------------------------------------------
    // Sizes and link states
    // ------------------------------------------------------------------------
    localparam TAG_COUNT    = 2 * QUEUE_DEPTH;
    localparam COUNT_WIDTH  = $clog2(QUEUE_DEPTH + 1);
    localparam CREDIT_WIDTH = $clog2(SLOT_DEPTH + 1);

    // Entry fields. The bank is held both binary and one-hot, because the
    // one-hot copy shortens the credit check in the issue path.
    localparam INDEX_LSB   = 57;
    localparam BANK_LSB    = 66;
    localparam OP_LSB      = 69;
    localparam TAG_LSB     = 71;
    localparam SELECT_LSB  = 77;
    localparam ERROR_BIT   = 85;
    localparam ENTRY_WIDTH = 86;
    localparam PAIR_COUNT  = QUEUE_DEPTH * QUEUE_DEPTH;

    localparam [1:0] LINK_FLUSH = 2'd2;
    localparam [1:0] LINK_RUN   = 2'd3;

    wire link_clear = ~link_state[1];
    wire link_flush = (link_state == LINK_FLUSH);
    wire link_run   = (link_state == LINK_RUN);

    integer i;
    integer j;
    genvar  slot;
    genvar  row;
    genvar  column;
    genvar  bank;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------
    reg  [QUEUE_DEPTH-1:0] valid;
    wire [ENTRY_WIDTH-1:0] entry [0:QUEUE_DEPTH-1];

    // older[i*QUEUE_DEPTH+j] is set when entry i arrived before entry j. Only
    // pairs with i < j are stored, and only pairs of valid entries are read.
    wire [PAIR_COUNT-1:0]  older;

    reg  [5:0]             next_tag;
    reg  [COUNT_WIDTH-1:0] outstanding;
    reg                    leave_enable;

    assign queue_empty = ~|valid;
    assign queue_full  = &valid;

    // ------------------------------------------------------------------------
    // Free entry for an arriving request
    // ------------------------------------------------------------------------
    reg  [QUEUE_DEPTH-1:0] write_slot;
    reg                    free_seen;

    always @(*) begin
        write_slot = {QUEUE_DEPTH{1'b0}};
        free_seen  = 1'b0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            if (!valid[i] && !free_seen) begin
                write_slot[i] = rxq_valid;
                free_seen     = 1'b1;
            end
        end
    end

    wire accept = rxq_valid & free_seen;

    // ------------------------------------------------------------------------
    // Oldest ready entry
    // ------------------------------------------------------------------------
    // credit_two and credit_one are registered per entry from the credit
    // count of its bank. The issue of the previous cycle is not yet taken
    // from that count, so it is subtracted here (same_bank).
    reg  [QUEUE_DEPTH-1:0] credit_two;
    reg  [QUEUE_DEPTH-1:0] credit_one;
    reg  [QUEUE_DEPTH-1:0] ready;
    reg  [QUEUE_DEPTH-1:0] grant;
    reg                    blocked;
    reg                    same_bank;
    wire [7:0]             issued_bank;

    always @(*) begin
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            same_bank = |(entry[i][SELECT_LSB+:8] & issued_bank);
            ready[i]  = valid[i] & leave_enable &
                        (entry[i][ERROR_BIT] | credit_two[i] | (credit_one[i] & ~same_bank));
        end
    end

    always @(*) begin
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            blocked = 1'b0;
            for (j = 0; j < QUEUE_DEPTH; j = j + 1) begin
                if (j < i) begin
                    blocked = blocked | (ready[j] & older[j*QUEUE_DEPTH+i]);
                end else if (j > i) begin
                    blocked = blocked | (ready[j] & ~older[i*QUEUE_DEPTH+j]);
                end
            end
            grant[i] = ready[i] & ~blocked;
        end
    end

    wire issue_any = |ready;

    // Granted entry, one-hot AND-OR
    reg  [ENTRY_WIDTH-1:0] granted;

    always @(*) begin
        granted = {ENTRY_WIDTH{1'b0}};
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            granted = granted | ({ENTRY_WIDTH{grant[i]}} & entry[i]);
        end
    end

    wire granted_error = granted[ERROR_BIT];

    // ------------------------------------------------------------------------
    // Entry storage, one clock gate per entry
    // ------------------------------------------------------------------------
    wire [7:0]             two_next;
    wire [7:0]             one_next;
    wire [7:0]             arriving_select = rxq_addr_error ? 8'd0 : (8'd1 << rxq_bank);
    wire [ENTRY_WIDTH-1:0] arriving        = {rxq_addr_error, arriving_select, next_tag, rxq_op,
                                              rxq_bank, rxq_index, rxq_data[56:0]};

    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
            wire                   entry_clk;
            reg  [ENTRY_WIDTH-1:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_slot[slot]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= arriving;
            end

            assign entry[slot] = stored;

            always @(posedge clk) begin
                if (write_slot[slot]) begin
                    credit_two[slot] <= |(arriving_select & two_next);
                    credit_one[slot] <= |(arriving_select & one_next);
                end else begin
                    credit_two[slot] <= |(stored[SELECT_LSB+:8] & two_next);
                    credit_one[slot] <= |(stored[SELECT_LSB+:8] & one_next);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Valid bits and age order
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || link_clear || link_flush) begin
            valid <= {QUEUE_DEPTH{1'b0}};
        end else begin
            valid <= (valid & ~grant) | write_slot;
        end
    end

    generate
        for (row = 0; row < QUEUE_DEPTH; row = row + 1) begin : g_age_row
            for (column = 0; column < QUEUE_DEPTH; column = column + 1) begin : g_age_column
                if (row < column) begin : g_pair
                    reg first;

                    always @(posedge clk) begin
                        if (write_slot[row]) begin
                            first <= 1'b0;
                        end else if (write_slot[column]) begin
                            first <= 1'b1;
                        end
                    end

                    assign older[row*QUEUE_DEPTH+column] = first;
                end else begin : g_unused
                    assign older[row*QUEUE_DEPTH+column] = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tags and the issued-unreleased limit
    // ------------------------------------------------------------------------
    reg [COUNT_WIDTH-1:0] outstanding_next;

    always @(*) begin
        outstanding_next = outstanding;
        if (issue_any && !rob_release) begin
            outstanding_next = outstanding + 1'b1;
        end else if (!issue_any && rob_release) begin
            outstanding_next = outstanding - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            next_tag    <= 6'd0;
            outstanding <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (accept) begin
                next_tag <= (next_tag == TAG_COUNT - 1) ? 6'd0 : next_tag + 6'd1;
            end
            outstanding <= outstanding_next;
        end
    end

    // The issue enable is registered to keep the link state off the issue
    // path. A request can still issue in the first cycle of FLUSH or of a link
    // restart, which the reorder buffer handles like any request in flight.
    always @(posedge clk) begin
        if (!rst_n) begin
            leave_enable <= 1'b0;
        end else begin
            leave_enable <= link_run & ~rob_hold & (outstanding_next != QUEUE_DEPTH);
        end
    end

    // ------------------------------------------------------------------------
    // Bank slot credits
    // ------------------------------------------------------------------------
    // The credits follow the request slots in the crossbar, which a link
    // restart does not empty, so only the core reset sets them. A credit is
    // taken in the cycle after its issue (req_select, the one-hot bank of the
    // last issue), which keeps the grant off the counters.
    reg  [7:0] req_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_select <= 8'd0;
        end else begin
            req_select <= granted[SELECT_LSB+:8];
        end
    end

    assign issued_bank = req_select;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_credit
            reg  [CREDIT_WIDTH-1:0] count;
            reg  [CREDIT_WIDTH-1:0] count_next;

            always @(*) begin
                count_next = count;
                if (req_credit[bank] && !issued_bank[bank]) begin
                    count_next = count + 1'b1;
                end else if (!req_credit[bank] && issued_bank[bank]) begin
                    count_next = count - 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= SLOT_DEPTH;
                end else begin
                    count <= count_next;
                end
            end

            assign two_next[bank] = (count_next > 1);
            assign one_next[bank] = (count_next != 0);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid     <= 1'b0;
            error_valid   <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            req_valid     <= issue_any & ~granted_error;
            error_valid   <= issue_any & granted_error;
            credit_return <= issue_any;
        end
    end

    wire       output_clk;
    reg [56:0] req_payload;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (issue_any),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        req_tag     <= granted[TAG_LSB+:6];
        req_op      <= granted[OP_LSB+:2];
        req_bank    <= granted[BANK_LSB+:3];
        req_index   <= granted[INDEX_LSB+:9];
        req_payload <= granted[56:0];
    end

    assign req_data = {7'd0, req_payload};

endmodule
