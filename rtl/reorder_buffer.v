// ============================================================================
// reorder_buffer.v
// Response store, released in tag order
// ============================================================================

module reorder_buffer #(
    parameter QUEUE_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  link_state,

    input  wire        rsp_valid,
    input  wire [5:0]  rsp_tag,
    input  wire [56:0] rsp_data,
    input  wire [1:0]  rsp_status,

    input  wire        req_valid,
    input  wire [5:0]  req_tag,
    input  wire        error_valid,
    output reg         rob_release,
    output reg         rob_hold,
    output wire        rob_empty,

    output reg         rob_valid,
    output reg  [56:0] rob_data,
    output reg  [1:0]  rob_status,
    input  wire        rob_pop
);

    // ------------------------------------------------------------------------
    // Sizes and link states
    // ------------------------------------------------------------------------
    localparam TAG_COUNT = 2 * QUEUE_DEPTH;

    localparam [1:0] LINK_RUN = 2'd3;
    localparam [1:0] ADDRESS_ERROR = 2'd3;

    wire link_clear = ~link_state[1];
    wire link_run   = (link_state == LINK_RUN);

    integer t;
    genvar  tag;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        input_valid;
    reg [5:0]  input_tag;
    reg [58:0] input_word;
    wire       input_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= rsp_valid;
        end
    end

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_tag  <= rsp_tag;
        input_word <= {rsp_status, rsp_data};
    end

    // ------------------------------------------------------------------------
    // Tag state
    // ------------------------------------------------------------------------
    // pending: issued to a bank, response not back. stale: pending from
    // before a flush or link restart, so its response is dropped. done:
    // response or address error held for release.
    reg [TAG_COUNT-1:0] pending;
    reg [TAG_COUNT-1:0] stale;
    reg [TAG_COUNT-1:0] done;
    reg [TAG_COUNT-1:0] error;
    reg [5:0]           head;
    reg [TAG_COUNT-1:0] head_hit;

    wire [TAG_COUNT-1:0] response_hit = input_valid ? ({{(TAG_COUNT-1){1'b0}}, 1'b1} << input_tag)
                                                    : {TAG_COUNT{1'b0}};
    wire [TAG_COUNT-1:0] issue_hit    = req_valid ? ({{(TAG_COUNT-1){1'b0}}, 1'b1} << req_tag)
                                                  : {TAG_COUNT{1'b0}};
    wire [TAG_COUNT-1:0] error_hit    = error_valid ? ({{(TAG_COUNT-1){1'b0}}, 1'b1} << req_tag)
                                                    : {TAG_COUNT{1'b0}};

    // The bypass to the release register is taken only while no stale tag
    // exists, which keeps the stale lookup off the release path. A response
    // that cannot bypass is stored and released in the next cycle.
    wire response_live = input_valid & link_run & ~|(stale & response_hit);
    wire tag_match     = input_valid & (input_tag == head);
    wire bypass        = tag_match & link_run & ~rob_hold;
    wire head_ready    = |(done & head_hit) | bypass;
    wire release_now   = link_run & head_ready & (~rob_valid | rob_pop);
    wire [TAG_COUNT-1:0] store_hit   = response_live ? response_hit : {TAG_COUNT{1'b0}};
    wire [TAG_COUNT-1:0] release_hit = release_now ? head_hit : {TAG_COUNT{1'b0}};

    // A request that issues as FLUSH begins shows on req_valid a cycle
    // before it is pending, so it counts here too.
    assign rob_empty = ~|pending & ~req_valid & ~error_valid &
                       (~link_run | (~|done & ~rob_valid));

    wire [TAG_COUNT-1:0] stale_next = (link_run ? stale : (stale | pending)) & ~response_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending  <= {TAG_COUNT{1'b0}};
            stale    <= {TAG_COUNT{1'b0}};
            rob_hold <= 1'b0;
        end else begin
            pending  <= (pending | issue_hit) & ~response_hit;
            stale    <= stale_next;
            rob_hold <= |stale_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            done     <= {TAG_COUNT{1'b0}};
            error    <= {TAG_COUNT{1'b0}};
            head     <= 6'd0;
            head_hit <= {{(TAG_COUNT-1){1'b0}}, 1'b1};
        end else begin
            done  <= (done | store_hit | error_hit) & ~release_hit;
            error <= (error | error_hit) & ~release_hit;
            if (release_now) begin
                head     <= (head == TAG_COUNT - 1) ? 6'd0 : head + 6'd1;
                head_hit <= {head_hit[TAG_COUNT-2:0], head_hit[TAG_COUNT-1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response storage, one clock gate per tag
    // ------------------------------------------------------------------------
    wire [58:0] word [0:TAG_COUNT-1];

    generate
        for (tag = 0; tag < TAG_COUNT; tag = tag + 1) begin : g_word
            wire        word_clk;
            reg  [58:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (store_hit[tag]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                stored <= input_word;
            end

            assign word[tag] = stored;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Release register
    // ------------------------------------------------------------------------
    reg [58:0] head_word;

    wire head_error = |(error & head_hit);

    always @(*) begin
        head_word = {59{1'b0}};
        for (t = 0; t < TAG_COUNT; t = t + 1) begin
            head_word = head_word | ({59{head_hit[t]}} & word[t]);
        end
        if (head_error) begin
            head_word = {ADDRESS_ERROR, 57'd0};
        end else if (bypass) begin
            head_word = input_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !link_run) begin
            rob_valid   <= 1'b0;
            rob_release <= 1'b0;
        end else begin
            rob_valid   <= release_now | (rob_valid & ~rob_pop);
            rob_release <= release_now;
        end
    end

    wire release_clk;

    clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_now),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always @(posedge release_clk) begin
        rob_status <= head_word[58:57];
        rob_data   <= head_word[56:0];
    end

endmodule
