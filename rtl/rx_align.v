// ============================================================================
// rx_align.v
// Lane deskew, filler drop and frame assembly
// ============================================================================

module rx_align (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_reset_n,

    input  wire [19:0]  lane_gray,
    input  wire [63:0]  lane_word,
    input  wire [3:0]   lane_marker,
    input  wire         beat0_filler,
    output wire [63:0]  lane_select,

    input  wire         realign_request,
    output reg          frame_valid,
    output reg  [127:0] frame,
    output reg          stat_realign
);

    localparam [1:0] HOLD    = 2'd0;
    localparam [1:0] SEARCH  = 2'd1;
    localparam [1:0] ALIGNED = 2'd2;

    // A fill above this, two cycles old, means the writer may have passed the
    // reader. Normal operation stays below 9 (3 before a drop plus 4 of skew).
    localparam [4:0] FILL_LIMIT = 5'd12;

    // ------------------------------------------------------------------------
    // Receive reset status
    // ------------------------------------------------------------------------

    wire rx_running;

    sync_bits #(
        .WIDTH (1)
    ) u_sync_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_reset_n),
        .q     (rx_running)
    );

    // ------------------------------------------------------------------------
    // Search and read control
    // ------------------------------------------------------------------------

    reg  [1:0]  mode;
    reg         phase;
    reg         discard;
    reg         settling;
    reg         settling_late;

    wire [3:0]  stopped;
    wire [11:0] marker_count;
    wire [3:0]  visible_one;
    wire [3:0]  visible_three;
    wire [3:0]  lane_lost;
    wire [15:0] newer_than;

    wire        all_stopped;
    wire        counts_equal;
    wire        misaligned;
    wire [19:0] lane_fill;
    reg         spread_ok;
    wire        lost;
    wire        restart;
    wire        drop;
    wire        beat0_take;
    wire        frame_take;

    assign all_stopped  = &stopped;
    assign counts_equal = (marker_count[2:0] == marker_count[5:3])
                        & (marker_count[5:3] == marker_count[8:6])
                        & (marker_count[8:6] == marker_count[11:9]);

    // A lane stopped at a marker that the others passed fills up while they
    // look for the next one. The search then starts again from the write
    // pointers, still as the same realignment event.
    assign lost    = (mode != HOLD) & ~settling & ~settling_late & (|lane_lost);

    // Equal counts on lanes more than 8 words apart belong to frames 8 apart,
    // since true lane skew is at most 4 beats. Such a match starts the search
    // again instead of aligning, still as the same realignment event.
    assign misaligned = (mode == SEARCH) & all_stopped & counts_equal & ~spread_ok;
    assign restart    = rx_running & ((mode == HOLD) | realign_request | lost | misaligned);

    // beat0_filler marks type 0x00 (IDLE) or 0x01 (LINK_INIT) in lane 3
    assign drop       = (mode == ALIGNED) & ~phase & beat0_filler & (&visible_three);
    assign beat0_take = (mode == ALIGNED) & ~phase & (&visible_one) & ~drop;
    assign frame_take = (mode == ALIGNED) & phase & (&visible_one);

    always @(posedge clk) begin
        if (!rst_n) begin
            mode          <= HOLD;
            phase         <= 1'b0;
            discard       <= 1'b0;
            settling      <= 1'b1;
            settling_late <= 1'b1;
            frame_valid   <= 1'b0;
            stat_realign  <= 1'b0;
        end else begin
            settling      <= ~rx_running | restart;
            settling_late <= settling;
            stat_realign  <= restart & (mode != SEARCH);
            frame_valid   <= 1'b0;

            if (!rx_running) begin
                mode <= HOLD;
            end else if (restart) begin
                mode <= SEARCH;
            end else if (mode == SEARCH) begin
                if (all_stopped & counts_equal & spread_ok) begin
                    mode    <= ALIGNED;
                    phase   <= 1'b1;
                    discard <= 1'b1;
                end
            end else if (mode == ALIGNED) begin
                if (beat0_take) begin
                    phase <= 1'b1;
                end
                if (frame_take) begin
                    phase       <= 1'b0;
                    discard     <= 1'b0;
                    frame_valid <= ~discard;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Marker age
    // ------------------------------------------------------------------------

    // Count b is newer than count a when it is 1 to 4 frames ahead. A spread of
    // exactly 4 makes both lanes read on, so no search can stall on it.
    // held_newer[8*l + v] tells whether a lane other than l holds a count newer
    // than v. It depends on registers only and is indexed by the count read.
    wire [31:0] held_newer;

    genvar lane;
    genvar other;
    genvar value;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_age
            for (other = 0; other < 4; other = other + 1) begin : g_other
                wire [2:0] ahead;

                assign ahead = marker_count[3*other +: 3] - marker_count[3*lane +: 3];
                assign newer_than[4*lane + other] = stopped[other] & (ahead != 3'd0) & (ahead <= 3'd4);
            end

            for (value = 0; value < 8; value = value + 1) begin : g_value
                localparam [2:0] VALUE = value;

                wire [3:0] newer_held;

                for (other = 0; other < 4; other = other + 1) begin : g_other
                    wire [2:0] ahead;

                    assign ahead = marker_count[3*other +: 3] - VALUE;
                    assign newer_held[other] = (other != lane) & stopped[other] & (ahead != 3'd0) & (ahead <= 3'd4);
                end

                assign held_newer[8*lane + value] = |newer_held;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam BEAT0_MARK = (lane == 0);

            reg  [4:0]  pointer;
            reg  [15:0] select;
            reg  [4:0]  gray_now;
            reg  [4:0]  gray_next;
            reg  [4:0]  gray_after;
            reg         lane_stopped;
            reg  [2:0]  count;
            reg  [4:0]  write_late;
            reg  [4:0]  gray_late;
            reg  [4:0]  gray_late_next;
            reg  [4:0]  gray_late_after;
            reg  [4:0]  pointer_late;
            reg  [4:0]  fill;

            wire [4:0]  gray_in;
            wire [4:0]  write_bin;
            wire [4:0]  pointer_one;
            wire [4:0]  pointer_two;
            wire [4:0]  pointer_three;
            wire [4:0]  pointer_four;
            wire [4:0]  write_one;
            wire [4:0]  write_two;
            wire [15:0] write_select;
            wire [2:0]  word_count;
            wire [7:0]  stale_by_count;
            wire        marker;
            wire        stale;
            wire        vis_one;
            wire        vis_two;
            wire        vis_three;
            wire        older;
            wire        stop_now;
            wire        pass_now;
            wire        resume;
            wire        jump;
            wire        search_one;
            wire        advance_one;
            wire        advance_two;

            assign gray_in    = lane_gray[5*lane +: 5];
            assign word_count = lane_word[16*lane+3 +: 3];
            assign marker     = lane_marker[lane];

            assign write_bin[4] = gray_in[4];
            assign write_bin[3] = write_bin[4] ^ gray_in[3];
            assign write_bin[2] = write_bin[3] ^ gray_in[2];
            assign write_bin[1] = write_bin[2] ^ gray_in[1];
            assign write_bin[0] = write_bin[1] ^ gray_in[0];

            assign pointer_one   = pointer + 5'd1;
            assign pointer_two   = pointer + 5'd2;
            assign pointer_three = pointer + 5'd3;
            assign pointer_four  = pointer + 5'd4;
            assign write_one     = write_bin + 5'd1;
            assign write_two     = write_bin + 5'd2;
            assign write_select  = 16'd1 << write_late[3:0];

            // Visibility by Gray compare against registered Gray copies of the
            // pointer and the next two, valid while the pointer never passes
            // the synchronized write pointer
            assign vis_one   = (gray_in != gray_now);
            assign vis_two   = vis_one & (gray_in != gray_next);
            assign vis_three = vis_two & (gray_in != gray_after);

            assign older = |newer_than[4*lane +: 4];

            // A marker older than one that another lane holds cannot be the
            // common one. Passing it at once keeps a late lane reading at the
            // writer's pace instead of losing a compare cycle on every frame.
            assign stale_by_count = held_newer[8*lane +: 8];
            assign stale          = stale_by_count[word_count];

            // Lane 0 carries its marker in beat 0, so it stops one word later
            // than the others and every stopped lane points at beat 1.
            assign stop_now = ~lane_stopped & vis_one & marker & ~stale & (~BEAT0_MARK | vis_two);
            assign pass_now = ~lane_stopped & vis_one & (~marker | stale);
            assign resume   = lane_stopped & older;

            // Pointer steps
            assign jump        = ~rx_running | restart;
            assign search_one  = pass_now | (stop_now & BEAT0_MARK) | (resume & ~BEAT0_MARK);
            assign advance_one = (mode == SEARCH) ? search_one : (beat0_take | frame_take);
            assign advance_two = drop;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pointer    <= 5'd0;
                    select     <= 16'd1;
                    gray_now   <= 5'd0;
                    gray_next  <= 5'd1;
                    gray_after <= 5'd3;
                end else if (jump) begin
                    pointer    <= write_late;
                    select     <= write_select;
                    gray_now   <= gray_late;
                    gray_next  <= gray_late_next;
                    gray_after <= gray_late_after;
                end else if (advance_two) begin
                    pointer    <= pointer_two;
                    select     <= {select[13:0], select[15:14]};
                    gray_now   <= gray_after;
                    gray_next  <= pointer_three ^ {1'b0, pointer_three[4:1]};
                    gray_after <= pointer_four ^ {1'b0, pointer_four[4:1]};
                end else if (advance_one) begin
                    pointer    <= pointer_one;
                    select     <= {select[14:0], select[15]};
                    gray_now   <= gray_next;
                    gray_next  <= gray_after;
                    gray_after <= pointer_three ^ {1'b0, pointer_three[4:1]};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    lane_stopped <= 1'b0;
                    count        <= 3'd0;
                end else if (jump) begin
                    lane_stopped <= 1'b0;
                end else if (mode == SEARCH) begin
                    if (stop_now) begin
                        lane_stopped <= 1'b1;
                        count        <= word_count;
                    end
                    if (resume) begin
                        lane_stopped <= 1'b0;
                    end
                end
            end

            // Write pointer one cycle late, in the forms that a restart loads,
            // and the fill check, both kept out of the search loop
            always @(posedge clk) begin
                write_late      <= write_bin;
                gray_late       <= gray_in;
                gray_late_next  <= write_one ^ {1'b0, write_one[4:1]};
                gray_late_after <= write_two ^ {1'b0, write_two[4:1]};
                pointer_late    <= pointer;
                fill            <= write_late - pointer_late;
            end

            assign stopped[lane]              = lane_stopped;
            assign marker_count[3*lane +: 3]  = count;
            assign visible_one[lane]          = vis_one;
            assign visible_three[lane]        = vis_three;
            assign lane_lost[lane]            = (fill > FILL_LIMIT);
            assign lane_fill[5*lane +: 5]     = fill;
            assign lane_select[16*lane +: 16] = select;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane spread
    // ------------------------------------------------------------------------

    integer first;
    integer second;
    reg     spread_wide;

    always @(*) begin
        spread_wide = 1'b0;
        for (first = 0; first < 4; first = first + 1) begin
            for (second = 0; second < 4; second = second + 1) begin
                if ({1'b0, lane_fill[5*first +: 5]} > {1'b0, lane_fill[5*second +: 5]} + 6'd8) begin
                    spread_wide = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        spread_ok <= ~spread_wide;
    end

    // ------------------------------------------------------------------------
    // Frame assembly
    // ------------------------------------------------------------------------

    wire        beat_clk;
    wire        frame_clk;
    reg  [63:0] beat0;

    clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (beat0_take),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat0 <= lane_word;
    end

    // The frame is held until the next frame_take, at least two cycles
    clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (frame_take),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame <= {beat0, lane_word};
    end

endmodule
