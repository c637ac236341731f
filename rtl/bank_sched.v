// ============================================================================
// bank_sched.v
// Counter bank arbiter, in-flight table and forwarding
// ============================================================================

module bank_sched #(
    parameter RSP_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   slot_valid,
    input  wire [7:0]   slot_op,
    input  wire [35:0]  slot_index,
    input  wire [227:0] slot_data,
    input  wire [23:0]  slot_tag,
    output wire [3:0]   slot_pop,

    input  wire         init_valid,
    input  wire [1:0]   init_op,
    input  wire [8:0]   init_index,
    input  wire [56:0]  init_data,
    input  wire [63:0]  init_flip,
    output wire         init_pop,

    input  wire         rsp_credit,

    output wire         issue_valid,
    output wire         issue_enable,
    output wire [1:0]   issue_op,
    output wire [8:0]   issue_index,
    output wire [56:0]  issue_data,
    output wire         issue_forward,
    output wire         issue_init,
    output wire [1:0]   issue_port,
    output wire [5:0]   issue_tag,
    output wire         issue_flip,
    output wire [1:0]   issue_read,
    output wire [8:0]   write_index
);

    localparam OP_WRITE = 2'd1;
    localparam OP_INC   = 2'd2;

    localparam INIT = 4;

    integer requester;
    integer other;
    integer stage;
    integer row;
    integer column;

    // ------------------------------------------------------------------------
    // Requesters: ports 0 to 3, then the init requester
    // ------------------------------------------------------------------------

    wire [4:0]  request_valid = {init_valid, slot_valid};
    wire [9:0]  request_op    = {init_op, slot_op};
    wire [44:0] request_index = {init_index, slot_index};

    // ------------------------------------------------------------------------
    // In-flight table, S1 to S5
    // ------------------------------------------------------------------------

    // Entry k holds the request issued k cycles ago. Only INC and WRITE
    // entries are marked, because a READ in flight blocks nothing.
    reg  [5:1]  stage_write;
    reg  [5:1]  stage_flip;
    reg         stage_inc;
    reg  [8:0]  stage_index1;
    reg  [8:0]  stage_index2;
    reg  [8:0]  stage_index3;
    reg  [8:0]  stage_index4;
    reg  [8:0]  stage_index5;

    wire [44:0] stage_index = {stage_index5, stage_index4, stage_index3, stage_index2, stage_index1};

    // ------------------------------------------------------------------------
    // Arbiter state
    // ------------------------------------------------------------------------

    reg  [4:0]  waiting;
    reg  [24:0] older;
    reg  [4:0]  turn_mask;
    reg         hold_valid;
    reg  [4:0]  hold_who;
    reg  [3:0]  credits;

    // ------------------------------------------------------------------------
    // Hazard check for every requester
    // ------------------------------------------------------------------------

    reg  [4:0]  in_flight;
    reg  [4:0]  forward_hit;
    reg  [4:0]  claimed;
    reg  [4:0]  overtaken;
    reg  [4:0]  needs_read;
    reg         stop_forward;
    reg  [8:0]  index_r;
    reg  [8:0]  index_o;
    reg  [1:0]  op_r;

    always @(*) begin
        in_flight    = 5'd0;
        forward_hit  = 5'd0;
        claimed      = 5'd0;
        overtaken    = 5'd0;
        needs_read   = 5'd0;
        stop_forward = 1'b0;

        for (requester = 0; requester < 5; requester = requester + 1) begin
            index_r = request_index[9*requester +: 9];
            op_r    = request_op[2*requester +: 2];

            for (stage = 1; stage <= 5; stage = stage + 1) begin
                if (stage_write[stage] && index_r == stage_index[9*stage-9 +: 9]) begin
                    in_flight[requester] = 1'b1;
                end
            end

            forward_hit[requester] = stage_inc && op_r == OP_INC && index_r == stage_index1;

            // A READ or WRITE to the counter of the last INC ends forwarding
            if (request_valid[requester] && op_r != OP_INC && index_r == stage_index1) begin
                stop_forward = 1'b1;
            end

            // A waiting request owns its counter against requests that do not
            // wait, and a waiting INC may not forward past an older waiting
            // READ or WRITE.
            for (other = 0; other < 5; other = other + 1) begin
                index_o = request_index[9*other +: 9];
                if (other != requester && waiting[other] && index_o == index_r) begin
                    if (!waiting[requester]) begin
                        claimed[requester] = 1'b1;
                    end
                    if (waiting[requester] && request_op[2*other +: 2] != OP_INC && older[5*other + requester]) begin
                        overtaken[requester] = 1'b1;
                    end
                end
            end

            needs_read[requester] = op_r != OP_WRITE && !(op_r == OP_INC && forward_hit[requester]);
        end
    end

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------

    // Waiting INCs older than every waiting READ or WRITE of their counter
    // keep forwarding, so the waits stay in age order.
    wire [4:0] forward  = forward_hit & ((waiting & ~overtaken) | (~waiting & ~claimed & {5{~stop_forward}}));
    wire [4:0] blocked  = (in_flight & ~forward) | claimed;

    // Init WRITEs with inverted bits share one flip register, so only one
    // of them may be in flight at a time.
    wire       flip_nonzero = |init_flip;
    wire       flip_busy    = |stage_flip;
    wire       init_flip_stall = init_op == OP_WRITE && flip_nonzero && flip_busy;

    wire       credit_free = credits != 4'd0 || rsp_credit;
    wire [4:0] credit_ok   = {1'b1, {4{credit_free}}};

    wire [4:0] eligible = request_valid & credit_ok & ~blocked & {~init_flip_stall, 4'b1111};
    wire [4:0] slot_ok  = ~needs_read | {5{~stage_write[5]}};
    wire [4:0] ready    = eligible & slot_ok;

    // ------------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------------

    // Precedence is worked out from registers alone, in parallel with the
    // hazard check, so that only a two-level pick follows eligibility. A held
    // choice goes first, then waiting requests, oldest first, then the
    // others in turn order.
    reg  [24:0] beaten_by;
    reg  [24:0] earlier_turn;
    reg  [4:0]  choice;

    always @(*) begin
        for (requester = 0; requester < 5; requester = requester + 1) begin
            for (other = 0; other < 5; other = other + 1) begin
                earlier_turn[5*requester + other] = (turn_mask[other] && !turn_mask[requester]) ||
                                                 (turn_mask[other] == turn_mask[requester] && other < requester);
                beaten_by[5*requester + other] = other != requester &&
                    ((hold_valid && hold_who[other]) ||
                     (!(hold_valid && hold_who[requester]) &&
                      ((waiting[other] && !waiting[requester]) ||
                       (waiting[other] && waiting[requester] && older[5*other + requester]) ||
                       (!waiting[other] && !waiting[requester] && earlier_turn[5*requester + other]))));
            end
        end
        for (requester = 0; requester < 5; requester = requester + 1) begin
            choice[requester] = eligible[requester] && (beaten_by[5*requester +: 5] & eligible) == 5'd0;
        end
    end

    // A choice that lacks only the SRAM read slot is held, and nothing else
    // issues until it has issued.
    wire [4:0] issue = choice & ready;

    // SRAM enables straight from the issue vector, not through the data mux
    reg  [4:0] read_low;
    reg  [4:0] read_high;

    always @(*) begin
        for (requester = 0; requester < 5; requester = requester + 1) begin
            read_low[requester]  = needs_read[requester] && !request_index[9*requester + 8];
            read_high[requester] = needs_read[requester] &&  request_index[9*requester + 8];
        end
    end

    assign issue_read = {(issue & read_high) != 5'd0, (issue & read_low) != 5'd0};

    // A waiting request that goes ahead leaves the turn where it was, so
    // the requests it held back are not pushed behind the others.
    wire       turn_taken = issue_valid && (choice & waiting) == 5'd0;

    assign slot_pop    = issue[3:0];
    assign init_pop    = issue[INIT];
    assign issue_valid  = issue != 5'd0;
    assign issue_enable = request_valid != 5'd0;

    // ------------------------------------------------------------------------
    // Issue mux
    // ------------------------------------------------------------------------

    // The data follows the choice rather than the issue, to keep the slot
    // check off this path. Without an issue the S1 valid stays low.

    reg [1:0]  select_op;
    reg [8:0]  select_index;
    reg [56:0] select_data;
    reg [5:0]  select_tag;
    reg [1:0]  select_port;

    always @(*) begin
        select_op    = 2'd0;
        select_index = 9'd0;
        select_data  = 57'd0;
        select_tag   = 6'd0;
        select_port  = 2'd0;
        for (requester = 0; requester < 4; requester = requester + 1) begin
            if (choice[requester]) begin
                select_op    = select_op    | slot_op[2*requester +: 2];
                select_index = select_index | slot_index[9*requester +: 9];
                select_data  = select_data  | slot_data[57*requester +: 57];
                select_tag   = select_tag   | slot_tag[6*requester +: 6];
                select_port  = select_port  | requester[1:0];
            end
        end
        if (choice[INIT]) begin
            select_op    = select_op    | init_op;
            select_index = select_index | init_index;
            select_data  = select_data  | init_data;
        end
    end

    assign issue_op      = select_op;
    assign issue_index   = select_index;
    assign issue_data    = select_data;
    assign issue_tag     = select_tag;
    assign issue_port    = select_port;
    assign issue_init    = issue[INIT];
    assign issue_forward = (choice & forward) != 5'd0;
    assign issue_flip    = issue[INIT] && init_op == OP_WRITE && flip_nonzero;

    reg  [4:0] writes;
    reg  [4:0] increments;

    always @(*) begin
        for (requester = 0; requester < 5; requester = requester + 1) begin
            writes[requester]     = request_op[2*requester +: 2] == OP_WRITE || request_op[2*requester +: 2] == OP_INC;
            increments[requester] = request_op[2*requester +: 2] == OP_INC;
        end
    end

    wire issue_writes = (issue & writes) != 5'd0;

    // ------------------------------------------------------------------------
    // In-flight table update
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write <= 5'd0;
            stage_flip  <= 5'd0;
            stage_inc   <= 1'b0;
        end else begin
            stage_write <= {stage_write[4:1], issue_writes};
            stage_flip  <= {stage_flip[4:1], issue_flip};
            stage_inc   <= (issue & increments) != 5'd0;
        end
    end

    wire [5:1] index_clock;

    clock_gate u_gate_index1 (.clk(clk), .enable(issue_enable),   .test_enable(scan_en), .gated_clk(index_clock[1]));
    clock_gate u_gate_index2 (.clk(clk), .enable(stage_write[1]), .test_enable(scan_en), .gated_clk(index_clock[2]));
    clock_gate u_gate_index3 (.clk(clk), .enable(stage_write[2]), .test_enable(scan_en), .gated_clk(index_clock[3]));
    clock_gate u_gate_index4 (.clk(clk), .enable(stage_write[3]), .test_enable(scan_en), .gated_clk(index_clock[4]));
    clock_gate u_gate_index5 (.clk(clk), .enable(stage_write[4]), .test_enable(scan_en), .gated_clk(index_clock[5]));

    always @(posedge index_clock[1]) stage_index1 <= select_index;
    always @(posedge index_clock[2]) stage_index2 <= stage_index1;
    always @(posedge index_clock[3]) stage_index3 <= stage_index2;
    always @(posedge index_clock[4]) stage_index4 <= stage_index3;
    always @(posedge index_clock[5]) stage_index5 <= stage_index4;

    assign write_index = stage_index5;

    // ------------------------------------------------------------------------
    // Arbiter state update
    // ------------------------------------------------------------------------

    // A request starts to wait when the in-flight table or an earlier
    // waiting request holds it back. An INC held back only because
    // forwarding was stopped does not wait, so the stopper goes first.
    wire [4:0] start_wait = request_valid & (in_flight | claimed) & ~forward_hit & ~waiting;
    wire [4:0] next_turn  = {|choice[3:0], |choice[2:0], |choice[1:0], choice[0], 1'b0};
    wire       port_issue = issue[3:0] != 4'd0;
    wire [3:0] credits_less = credits - 4'd1;
    wire [3:0] credits_more = credits + 4'd1;

    // Age order among waiting requests. Only pairs that both wait are ever
    // read, and a request that starts to wait rewrites its row and column.
    always @(posedge clk) begin
        for (row = 0; row < 5; row = row + 1) begin
            for (column = 0; column < 5; column = column + 1) begin
                if (start_wait[row]) begin
                    older[5*row + column] <= start_wait[column] && earlier_turn[5*column + row];
                end else if (start_wait[column]) begin
                    older[5*row + column] <= waiting[row];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting    <= 5'd0;
            turn_mask  <= 5'b11111;
            hold_valid <= 1'b0;
            hold_who   <= 5'd0;
            credits    <= RSP_DEPTH[3:0];
        end else begin
            waiting    <= (waiting | start_wait) & request_valid & ~issue;
            hold_valid <= choice != 5'd0 && !issue_valid;
            hold_who   <= choice;
            if (turn_taken) begin
                turn_mask <= next_turn;
            end
            if (port_issue && !rsp_credit) begin
                credits <= credits_less;
            end else if (!port_issue && rsp_credit) begin
                credits <= credits_more;
            end
        end
    end

endmodule
