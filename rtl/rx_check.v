// ============================================================================
// rx_check.v
// Receive frame check, sequencing and link state
// ============================================================================

module rx_check (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         frame_valid,
    input  wire [127:0] frame,
    input  wire         search_start,
    output reg          realign_request,

    input  wire         cfg_enable,
    input  wire [15:0]  cfg_replay_timeout,

    output reg          rxq_valid,
    output reg  [1:0]   rxq_op,
    output reg  [2:0]   rxq_bank,
    output reg  [8:0]   rxq_index,
    output reg  [63:0]  rxq_data,
    output reg          rxq_addr_error,
    input  wire         queue_full,
    input  wire         queue_empty,
    input  wire         rob_empty,

    output reg  [1:0]   link_state,
    output reg  [15:0]  rx_expected_seq,
    output reg          nak_request,
    output reg          far_ack_valid,
    output reg  [7:0]   far_ack,
    output reg          far_nak_valid,
    output reg  [15:0]  far_nak_seq,

    output reg          stat_crc_error,
    output reg          stat_seq_error,
    output reg          stat_nak_received,
    output reg          stat_link_up
);

    localparam [1:0] SEND_INIT = 2'd0;
    localparam [1:0] SEEN_INIT = 2'd1;
    localparam [1:0] FLUSH     = 2'd2;
    localparam [1:0] RUN       = 2'd3;

    localparam [7:0] TYPE_IDLE      = 8'h00;
    localparam [7:0] TYPE_LINK_INIT = 8'h01;
    localparam [7:0] TYPE_READ      = 8'h10;
    localparam [7:0] TYPE_WRITE     = 8'h11;
    localparam [7:0] TYPE_INC       = 8'h12;
    localparam [7:0] TYPE_ACK       = 8'h30;
    localparam [7:0] TYPE_NAK       = 8'h31;

    // ------------------------------------------------------------------------
    // Stage 1: CRC and decode
    // ------------------------------------------------------------------------

    // The frame register upstream holds a frame for at least two cycles, so
    // stage 2 reads its fields there instead of from a copy.
    wire [15:0] crc_value;
    wire [7:0]  frame_type;
    wire [15:0] frame_seq;

    tx_crc u_crc (
        .frame_body (frame[127:16]),
        .crc        (crc_value)
    );

    assign frame_type = frame[127:120];
    assign frame_seq  = frame[119:104];

    reg        valid_s1;
    reg [3:0]  crc_clean_s1;
    reg        request_s1;
    reg        init_s1;
    reg        ack_s1;
    reg        nak_s1;
    reg        idle_s1;
    reg [1:0]  op_s1;
    reg        offset_zero_s1;
    reg        offset_ahead_s1;
    reg        seq_zero_s1;
    reg        seq_ahead_s1;
    wire       known_s1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_s1 <= 1'b0;
        end else begin
            valid_s1 <= frame_valid;
        end
    end

    wire [15:0] syndrome;
    wire [15:0] seq_offset;

    assign syndrome   = crc_value ^ frame[15:0];
    assign seq_offset = frame_seq - rx_expected_seq;

    // The syndrome is reduced in nibbles here and finished in stage 2
    always @(posedge clk) begin
        crc_clean_s1[0] <= (syndrome[3:0] == 4'd0);
        crc_clean_s1[1] <= (syndrome[7:4] == 4'd0);
        crc_clean_s1[2] <= (syndrome[11:8] == 4'd0);
        crc_clean_s1[3] <= (syndrome[15:12] == 4'd0);
        request_s1      <= (frame_type == TYPE_READ) | (frame_type == TYPE_WRITE) | (frame_type == TYPE_INC);
        init_s1         <= (frame_type == TYPE_LINK_INIT);
        ack_s1          <= (frame_type == TYPE_ACK);
        nak_s1          <= (frame_type == TYPE_NAK);
        idle_s1         <= (frame_type == TYPE_IDLE);
        op_s1           <= {frame_type == TYPE_INC, frame_type == TYPE_WRITE};
        offset_zero_s1  <= (seq_offset == 16'd0);
        offset_ahead_s1 <= (seq_offset != 16'd0) & ~seq_offset[15];
        seq_zero_s1     <= (frame_seq == 16'd0);
        seq_ahead_s1    <= (frame_seq != 16'd0) & ~frame_seq[15];
    end

    // RSP is a transmit type, so the port treats it as unlisted
    assign known_s1 = request_s1 | init_s1 | ack_s1 | nak_s1 | idle_s1;

    // ------------------------------------------------------------------------
    // Stage 2: link state and go-back-N
    // ------------------------------------------------------------------------

    reg        enable_q;
    reg [15:0] timeout_q;
    reg [15:0] quiet_count;
    wire       quiet;
    reg        waiting;
    reg        flush_settled;
    reg [1:0]  crc_run;
    reg [1:0]  state_next;

    wire        crc_ok;
    wire        frame_good;
    wire        frame_bad;
    wire        seen_bit;
    wire        handled;
    wire        seq_match;
    wire        seq_ahead;
    wire        take;
    wire        gap;
    wire        run_error;
    wire        nak_now;
    wire        to_init;

    assign crc_ok     = &crc_clean_s1;
    assign frame_good = valid_s1 & crc_ok & known_s1;
    assign frame_bad  = valid_s1 & ~(crc_ok & known_s1);
    assign seen_bit   = frame[104];

    // A valid frame other than LINK_INIT in SEEN_INIT is handled under RUN
    assign handled = frame_good & enable_q & ~init_s1 & ((link_state == RUN) | (link_state == SEEN_INIT));

    // The expected number is 0 throughout SEEN_INIT, while stage 1 may have
    // compared against the number from before the link restarted.
    assign seq_match = (link_state == SEEN_INIT) ? seq_zero_s1 : offset_zero_s1;
    assign seq_ahead = (link_state == SEEN_INIT) ? seq_ahead_s1 : offset_ahead_s1;

    assign take      = handled & request_s1 & seq_match & ~queue_full;
    assign gap       = handled & request_s1 & ((seq_match & queue_full) | seq_ahead);
    assign run_error = frame_bad & enable_q & (link_state == RUN);
    assign nak_now   = (gap | run_error) & ~waiting;

    // Quiet time after a reset or enable: LINK_INIT frames still on the link
    // from before it must not complete the new exchange.
    assign quiet = |quiet_count;

    always @(*) begin
        state_next = link_state;
        case (link_state)
            SEND_INIT: begin
                if (frame_good & init_s1 & ~quiet) begin
                    state_next = SEEN_INIT;
                end
            end
            SEEN_INIT: begin
                if (frame_good & (~init_s1 | seen_bit)) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (frame_good & init_s1 & ~seen_bit) begin
                    state_next = FLUSH;
                end
            end
            default: begin
                if (flush_settled & queue_empty & rob_empty) begin
                    state_next = SEEN_INIT;
                end
            end
        endcase
        if (!enable_q) begin
            state_next = SEND_INIT;
        end
    end

    assign to_init = (state_next == SEND_INIT) | (state_next == SEEN_INIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q          <= 1'b0;
            quiet_count       <= 16'd0;
            link_state        <= SEND_INIT;
            rx_expected_seq   <= 16'd0;
            waiting           <= 1'b0;
            flush_settled     <= 1'b0;
            crc_run           <= 2'd0;
            realign_request   <= 1'b0;
            rxq_valid         <= 1'b0;
            nak_request       <= 1'b0;
            far_ack_valid     <= 1'b0;
            far_nak_valid     <= 1'b0;
            stat_crc_error    <= 1'b0;
            stat_seq_error    <= 1'b0;
            stat_nak_received <= 1'b0;
            stat_link_up      <= 1'b0;
        end else begin
            enable_q      <= cfg_enable;
            link_state    <= state_next;

            if (!enable_q) begin
                quiet_count <= timeout_q;
            end else if (quiet) begin
                quiet_count <= quiet_count - 16'd1;
            end
            flush_settled <= (link_state == FLUSH);

            if (to_init) begin
                rx_expected_seq <= 16'd0;
                waiting         <= 1'b0;
            end else if (take) begin
                rx_expected_seq <= rx_expected_seq + 16'd1;
                waiting         <= 1'b0;
            end else if (nak_now) begin
                waiting <= 1'b1;
            end

            // Consecutive CRC errors
            realign_request <= 1'b0;
            if (search_start | frame_good) begin
                crc_run <= 2'd0;
            end else if (frame_bad) begin
                crc_run <= crc_run + 2'd1;
                if (crc_run == 2'd3) begin
                    realign_request <= 1'b1;
                end
            end

            rxq_valid         <= take;
            nak_request       <= nak_now & ~to_init;
            far_ack_valid     <= handled;
            far_nak_valid     <= handled & nak_s1;
            stat_crc_error    <= frame_bad;
            stat_seq_error    <= gap;
            stat_nak_received <= handled & nak_s1;
            stat_link_up      <= (state_next == RUN) & (link_state != RUN);
        end
    end

    // Outputs qualified by the pulses above
    always @(posedge clk) begin
        timeout_q      <= cfg_replay_timeout;
        rxq_op         <= op_s1;
        rxq_bank       <= frame[91:89];
        rxq_index      <= frame[88:80];
        rxq_data       <= frame[79:16];
        rxq_addr_error <= |frame[95:92];
        far_ack        <= frame[103:96];
        far_nak_seq    <= frame_seq;
    end

endmodule
