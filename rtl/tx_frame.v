// ============================================================================
// tx_frame.v
// Transmit frame engine with replay window
// ============================================================================

module tx_frame (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  link_state,

    input  wire [15:0] rx_expected_seq,
    input  wire        nak_request,
    input  wire        far_ack_valid,
    input  wire [7:0]  far_ack,
    input  wire        far_nak_valid,
    input  wire [15:0] far_nak_seq,

    input  wire        credit_return,
    input  wire        rob_valid,
    input  wire [56:0] rob_data,
    input  wire [1:0]  rob_status,
    output wire        rob_pop,

    input  wire [15:0] cfg_replay_timeout,

    output reg  [63:0] tx_data,
    output reg         stat_nak_sent,
    output reg         stat_replay
);

    // ------------------------------------------------------------------------
    // Frame types and link states
    // ------------------------------------------------------------------------
    localparam [7:0] TYPE_IDLE      = 8'h00;
    localparam [7:0] TYPE_LINK_INIT = 8'h01;
    localparam [7:0] TYPE_RSP       = 8'h20;
    localparam [7:0] TYPE_ACK       = 8'h30;
    localparam [7:0] TYPE_NAK       = 8'h31;

    localparam [1:0] LINK_SEEN_INIT = 2'd1;
    localparam [1:0] LINK_FLUSH     = 2'd2;
    localparam [1:0] LINK_RUN       = 2'd3;

    localparam [6:0] WINDOW_SIZE = 7'd64;

    // The link state is taken through a register of its own, because it
    // selects most of the frame choice and the window updates.
    reg  [1:0] link;

    always @(posedge clk) begin
        if (!rst_n) begin
            link <= 2'd0;
        end else begin
            link <= link_state;
        end
    end

    wire link_clear = ~link[1];
    wire link_flush = (link == LINK_FLUSH);
    wire link_run   = (link == LINK_RUN);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg        phase;
    reg [2:0]  frame_count;
    reg [9:0]  since_idle;
    reg        nak_pending;
    reg [7:0]  credit_count;
    reg [7:0]  last_ack;
    reg [7:0]  last_credit;

    reg [15:0] next_seq;
    reg [15:0] base_seq;
    reg [6:0]  window_count;
    reg        replay_active;
    reg [15:0] replay_seq;
    reg [6:0]  replay_offset;
    reg        read_issued;
    reg [5:0]  read_slot;
    reg [15:0] timer;
    reg        timer_due;

    wire [1:0]  replay_status;
    wire [56:0] replay_data;

    // ------------------------------------------------------------------------
    // Frame choice
    // ------------------------------------------------------------------------
    wire choice       = ~phase;
    wire idle_due     = &since_idle;
    wire nak_due      = nak_pending;
    wire replay_ready = replay_active & read_issued & (read_slot == replay_seq[5:0]);
    wire new_ready    = ~replay_active & rob_valid & (window_count != WINDOW_SIZE);
    wire ack_due      = (rx_expected_seq[7:0] != last_ack) | (credit_count != last_credit);

    reg  send_init;
    reg  send_nak;
    reg  send_replay;
    reg  send_new;
    reg  send_ack;

    always @(*) begin
        send_init   = 1'b0;
        send_nak    = 1'b0;
        send_replay = 1'b0;
        send_new    = 1'b0;
        send_ack    = 1'b0;
        if (!idle_due && !link_flush) begin
            if (link_clear) begin
                send_init = 1'b1;
            end else if (nak_due) begin
                send_nak = 1'b1;
            end else if (replay_ready) begin
                send_replay = 1'b1;
            end else if (new_ready) begin
                send_new = 1'b1;
            end else if (ack_due) begin
                send_ack = 1'b1;
            end
        end
    end

    wire send_marker = ~(send_nak | send_replay | send_new | send_ack);

    assign rob_pop = choice & send_new;

    // ------------------------------------------------------------------------
    // Frame build
    // ------------------------------------------------------------------------
    reg  [7:0]  frame_type;
    reg  [15:0] frame_seq;
    reg  [7:0]  frame_address;
    reg  [63:0] frame_payload;

    wire [15:0] marker_lane0 = {8'hBC, 2'd0, frame_count, 3'b000};
    wire [15:0] marker_lane1 = {8'hBC, 2'd1, frame_count, 3'b000};
    wire [15:0] marker_lane2 = {8'hBC, 2'd2, frame_count, 3'b000};
    wire [15:0] marker_lane3 = {8'hBC, 2'd3, frame_count, 3'b000};

    always @(*) begin
        frame_type    = TYPE_IDLE;
        frame_seq     = 16'd0;
        frame_address = 8'd0;
        frame_payload = {marker_lane0, marker_lane3, marker_lane2, marker_lane1};
        if (send_init) begin
            frame_type = TYPE_LINK_INIT;
            frame_seq  = {15'd0, link == LINK_SEEN_INIT};
        end else if (send_nak) begin
            frame_type    = TYPE_NAK;
            frame_seq     = rx_expected_seq;
            frame_payload = 64'd0;
        end else if (send_replay) begin
            frame_type    = TYPE_RSP;
            frame_seq     = replay_seq;
            frame_address = {6'd0, replay_status};
            frame_payload = {7'd0, replay_data};
        end else if (send_new) begin
            frame_type    = TYPE_RSP;
            frame_seq     = next_seq;
            frame_address = {6'd0, rob_status};
            frame_payload = {7'd0, rob_data};
        end else if (send_ack) begin
            frame_type    = TYPE_ACK;
            frame_payload = 64'd0;
        end
    end

    wire [111:0] frame_body = {frame_type, frame_seq, rx_expected_seq[7:0], credit_count,
                               frame_address, frame_payload};

    // ------------------------------------------------------------------------
    // Beat registers
    // ------------------------------------------------------------------------
    // Beat 0 leaves straight from the build. The body is held for beat 1,
    // whose CRC is computed while beat 0 is on the pins.
    reg  [111:0] body;
    wire [15:0]  crc;
    wire         body_clk;

    clock_gate u_body_gate (
        .clk         (clk),
        .enable      (choice),
        .test_enable (scan_en),
        .gated_clk   (body_clk)
    );

    always @(posedge body_clk) begin
        body <= frame_body;
    end

    tx_crc u_crc (
        .frame_body (body),
        .crc        (crc)
    );

    always @(posedge clk) begin
        if (choice) begin
            tx_data <= frame_body[111:48];
        end else begin
            tx_data <= {body[47:0], crc};
        end
    end

    // ------------------------------------------------------------------------
    // Replay store
    // ------------------------------------------------------------------------
    wire read_now = phase & link_run & replay_active;

    replay_buffer u_replay (
        .clk          (clk),
        .write_valid  (rob_pop),
        .write_slot   (next_seq[5:0]),
        .write_status (rob_status),
        .write_data   (rob_data),
        .read_valid   (read_now),
        .read_slot    (replay_seq[5:0]),
        .read_status  (replay_status),
        .read_data    (replay_data)
    );

    // ------------------------------------------------------------------------
    // Acknowledge and NAK from the far end
    // ------------------------------------------------------------------------
    // An acknowledge or NAK is registered, checked against the window in the
    // next cycle and applied in the one after. They come at most once a
    // frame, so the base cannot move between check and use. One arriving
    // while the previous is still being applied is dropped to keep that true.
    reg         far_ack_seen;
    reg         far_nak_seen;
    reg  [7:0]  far_ack_value;
    reg  [15:0] far_nak_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            far_ack_seen <= 1'b0;
            far_nak_seen <= 1'b0;
        end else begin
            far_ack_seen <= far_ack_valid;
            far_nak_seen <= far_nak_valid;
        end
    end

    always @(posedge clk) begin
        far_ack_value <= far_ack;
        far_nak_value <= far_nak_seq;
    end

    reg  [6:0]  advance;
    reg         nak_replay;

    // A NAK names a frame of the window when it lies no more than 127 after
    // the base and no more than 127 before the next sequence number. The
    // window is at most 64, so this needs no magnitude compare.
    wire [7:0]  ack_delta  = far_ack_value - base_seq[7:0];
    wire [15:0] nak_delta  = far_nak_value - base_seq;
    wire [15:0] nak_ahead  = next_seq - far_nak_value;
    wire        nak_inside = (nak_delta[15:7] == 9'd0) & ((nak_ahead >> 7) == 16'd0);
    wire        apply_busy = (advance != 7'd0) | nak_replay;
    wire        ack_taken  = far_ack_seen & ~far_nak_seen & link_run & ~apply_busy &
                             (ack_delta != 8'd0) & (ack_delta <= {1'b0, window_count});
    wire        nak_taken  = far_nak_seen & link_run & ~apply_busy & nak_inside;

    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            advance    <= 7'd0;
            nak_replay <= 1'b0;
        end else begin
            if (nak_taken) begin
                advance <= nak_delta[6:0];
            end else if (ack_taken) begin
                advance <= ack_delta[6:0];
            end else begin
                advance <= 7'd0;
            end
            nak_replay <= nak_taken & (far_nak_value != next_seq);
        end
    end

    wire [15:0] base_next   = base_seq + {9'd0, advance};
    wire [6:0]  window_next = window_count - advance + {6'd0, choice & send_new};
    wire        progress    = (advance != 7'd0);

    // ------------------------------------------------------------------------
    // Replay start and position
    // ------------------------------------------------------------------------
    wire timeout = link_run & timer_due & (window_count != 7'd0) & ~progress & ~nak_replay;
    wire replay_start = nak_replay | timeout;

    // The replay position is kept both as a sequence number and as an offset
    // from the window base, so that the end of the replay is a short compare.
    wire        replay_step   = choice & send_replay;
    wire [15:0] replay_after  = replay_seq + 16'd1;
    wire [6:0]  offset_after  = replay_offset + 7'd1;
    wire [15:0] replay_sent   = replay_step ? replay_after : replay_seq;
    wire [6:0]  replay_moved  = replay_step ? offset_after : replay_offset;
    wire        replay_passed = (replay_moved < advance);

    reg         replay_active_next;
    reg  [15:0] replay_seq_next;
    reg  [6:0]  replay_offset_next;

    always @(*) begin
        replay_active_next = replay_active;
        replay_seq_next    = replay_sent;
        replay_offset_next = replay_moved - advance;
        if (nak_replay) begin
            replay_active_next = 1'b1;
            replay_seq_next    = base_next;
            replay_offset_next = 7'd0;
        end else if (timeout) begin
            replay_active_next = 1'b1;
            replay_seq_next    = base_seq;
            replay_offset_next = 7'd0;
        end else if (replay_active) begin
            if (replay_passed) begin
                replay_seq_next    = base_next;
                replay_offset_next = 7'd0;
                replay_active_next = (window_count != advance);
            end else begin
                replay_active_next = (replay_moved != window_count);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window, sequence and replay registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            next_seq      <= 16'd0;
            base_seq      <= 16'd0;
            window_count  <= 7'd0;
            replay_active <= 1'b0;
            replay_seq    <= 16'd0;
            replay_offset <= 7'd0;
        end else begin
            if (choice && send_new) begin
                next_seq <= next_seq + 16'd1;
            end
            base_seq      <= base_next;
            window_count  <= window_next;
            replay_active <= replay_active_next;
            replay_seq    <= replay_seq_next;
            replay_offset <= replay_offset_next;
        end
    end

    // ------------------------------------------------------------------------
    // Replay timer
    // ------------------------------------------------------------------------
    // The timeout compare is registered, so a replay starts one cycle after
    // the count reaches the limit. The limit is held less one, so that the
    // compare can take the present count. A limit of 0 turns the timer off.
    reg  [15:0] timeout_last;
    reg         timeout_off;
    reg  [15:0] timer_next;
    wire        timer_clear = ~link_run | (window_count == 7'd0) | progress | replay_start;

    always @(posedge clk) begin
        timeout_last <= cfg_replay_timeout - 16'd1;
        timeout_off  <= (cfg_replay_timeout == 16'd0);
    end

    always @(*) begin
        if (timer_clear) begin
            timer_next = 16'd0;
        end else if (timer != 16'hFFFF) begin
            timer_next = timer + 16'd1;
        end else begin
            timer_next = timer;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            timer     <= 16'd0;
            timer_due <= 1'b0;
        end else begin
            timer     <= timer_next;
            timer_due <= ~timer_clear & ~timeout_off & (timer >= timeout_last);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_now;
        end
    end

    always @(posedge clk) begin
        if (read_now) begin
            read_slot <= replay_seq[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Frame slot, idle spacing and NAK request
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            phase       <= 1'b0;
            frame_count <= 3'd0;
            since_idle  <= 10'd0;
        end else begin
            phase <= ~phase;
            if (choice) begin
                frame_count <= frame_count + 3'd1;
                if (send_marker) begin
                    since_idle <= 10'd0;
                end else begin
                    since_idle <= since_idle + 10'd1;
                end
            end
        end
    end

    // The NAK request is cleared by the link state as it arrives, not by
    // the registered copy, so that a request in the first cycle of RUN holds.
    always @(posedge clk) begin
        if (!rst_n || link_state != LINK_RUN) begin
            nak_pending <= 1'b0;
        end else begin
            nak_pending <= nak_request | (nak_pending & ~(choice & send_nak));
        end
    end

    // ------------------------------------------------------------------------
    // Credit count and last sent fields
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || link_clear) begin
            credit_count <= 8'd0;
            last_ack     <= 8'd0;
            last_credit  <= 8'd0;
        end else begin
            if (credit_return) begin
                credit_count <= credit_count + 8'd1;
            end
            if (choice && !send_marker) begin
                last_ack    <= rx_expected_seq[7:0];
                last_credit <= credit_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_nak_sent <= 1'b0;
            stat_replay   <= 1'b0;
        end else begin
            stat_nak_sent <= choice & send_nak;
            stat_replay   <= replay_start;
        end
    end

endmodule
