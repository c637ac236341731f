// ============================================================================
// smi_tb_pkg.sv
// Frames, CRC, pins and far-end state of the testbench
// ============================================================================

`timescale 1ns/1ps

package smi_tb_pkg;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int PORTS       = 4;
    localparam int COUNTERS    = 4096;
    localparam int QUEUE_DEPTH = 12;
    localparam int WINDOW      = 64;

    // Replay after a NAK, from its first beat at the receive pins to the
    // first beat of the replay at the transmit pins, in cycles
    localparam int NAK_REPLAY_LIMIT = 30;

    localparam logic [7:0] T_IDLE      = 8'h00;
    localparam logic [7:0] T_LINK_INIT = 8'h01;
    localparam logic [7:0] T_READ      = 8'h10;
    localparam logic [7:0] T_WRITE     = 8'h11;
    localparam logic [7:0] T_INC       = 8'h12;
    localparam logic [7:0] T_RSP       = 8'h20;
    localparam logic [7:0] T_ACK       = 8'h30;
    localparam logic [7:0] T_NAK       = 8'h31;

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_INC   = 2'd2;

    localparam logic [1:0] ST_OK      = 2'd0;
    localparam logic [1:0] ST_CORR    = 2'd1;
    localparam logic [1:0] ST_UNCORR  = 2'd2;
    localparam logic [1:0] ST_ADDRERR = 2'd3;

    localparam int CHECK_EXACT  = 0;
    localparam int CHECK_HOT    = 1;
    localparam int CHECK_STATUS = 2;
    localparam int CHECK_NONE   = 3;

    localparam int HOT_SLOTS = 4;

    // Per-port addends of hot counters: each port owns a 12-bit digit below
    // bit 48 and bits 56:48 name the epoch, so a value tells which INCs of
    // every port the bank served before it.
    localparam int HOT_DIGIT = 12;
    localparam int HOT_EPOCH_LSB = 48;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  op;
        logic [15:0] addr;
        logic [63:0] payload;
        logic [2:0]  check;
        logic [56:0] value;
        logic [1:0]  status;
        logic [2:0]  hot_slot;
        logic        must_uncorr;
        logic [31:0] id;
    } request_t;

    typedef struct packed {
        logic [1:0]  port;
        logic        is_inc;
        logic [8:0]  epoch;
        logic [47:0] digits;
    } hot_record_t;

    // ------------------------------------------------------------------------
    // Run bookkeeping
    // ------------------------------------------------------------------------

    int error_count;
    int error_print_limit = 30;

    // A run may move the watchdog on before a long phase
    real watchdog_ns;

    function automatic void bench_error(string text);
        error_count++;
        if (error_count <= error_print_limit)
            $display("ERROR at %0.1f ns: %s", $realtime, text);
        if (error_count == error_print_limit)
            $display("ERROR further errors not printed");
    endfunction

    // ------------------------------------------------------------------------
    // CRC-16/CCITT, bit 127 first
    // ------------------------------------------------------------------------

    function automatic logic [15:0] crc16(input logic [111:0] body);
        logic [15:0] crc;
        logic        feedback;
        crc = 16'hFFFF;
        for (int i = 111; i >= 0; i--) begin
            feedback = crc[15] ^ body[i];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic logic [127:0] seal(input logic [127:0] frame);
        return {frame[127:16], crc16(frame[127:16])};
    endfunction

    function automatic logic crc_good(input logic [127:0] frame);
        return crc16(frame[127:16]) == frame[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Frame building
    // ------------------------------------------------------------------------

    function automatic logic [15:0] marker(input int lane, input logic [2:0] count);
        return {8'hBC, lane[1:0], count, 3'b000};
    endfunction

    function automatic logic [63:0] marker_payload(input logic [2:0] count);
        return {marker(0, count), marker(3, count), marker(2, count), marker(1, count)};
    endfunction

    function automatic logic [127:0] make_frame(input logic [7:0] ftype, input logic [15:0] seq,
                                                input logic [7:0] ack, input logic [15:0] addr,
                                                input logic [63:0] payload);
        return seal({ftype, seq, ack, addr, payload, 16'h0000});
    endfunction

    function automatic logic markers_good(input logic [127:0] frame, output logic [2:0] count);
        count = frame[69:67];
        return frame[79:16] == marker_payload(frame[69:67]);
    endfunction

    function automatic logic type_known_tx(input logic [7:0] ftype);
        return ftype inside {T_IDLE, T_LINK_INIT, T_RSP, T_ACK, T_NAK};
    endfunction

    // Words that repeat the marker of the lane they travel on, any count
    function automatic logic marker_like(input logic [15:0] word, input int lane);
        return word[15:8] == 8'hBC && word[7:6] == lane[1:0] && word[2:0] == 3'd0;
    endfunction

    function automatic logic payload_marker_free(input logic [63:0] payload);
        return !marker_like(payload[63:48], 0) && !marker_like(payload[47:32], 3)
            && !marker_like(payload[31:16], 2) && !marker_like(payload[15:0], 1);
    endfunction

    // Marker-like words of a frame, the markers of IDLE and LINK_INIT left out
    function automatic int marker_like_words(input logic [127:0] frame);
        int   count;
        logic framing;
        count   = 0;
        framing = frame[127:120] == T_IDLE || frame[127:120] == T_LINK_INIT;
        for (int l = 0; l < 4; l++) begin
            if (!(framing && l == 0) && marker_like(frame[64 + 16 * l +: 16], l))
                count++;
            if (!(framing && l != 0) && marker_like(frame[16 * l +: 16], l))
                count++;
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Far-end configuration and counts, one entry per port
    // ------------------------------------------------------------------------

    // traffic
    int          gen_mode      [PORTS];   // 0 queue only, 1 random, 2 bank walk, 3 hot counter, 4 one counter,
                                          // 5 random with lane marker words as payload
    int          gen_remaining [PORTS];   // requests still to generate, -1 unlimited
    logic [7:0]  gen_bank_mask [PORTS];
    int          gen_read_pct  [PORTS];
    int          gen_write_pct [PORTS];
    int          gen_bank      [PORTS];
    int          gen_counter   [PORTS];
    int          gen_hot_slot  [PORTS];
    int          gen_walk      [PORTS];
    int          gen_spacing   [PORTS];   // minimum frames between new requests
    int          gen_marker_step [PORTS];   // lane l of request k carries count k - l * step
    request_t    send_queue    [PORTS][$];

    // Pins driven by the test sequences, and bus outputs sampled at each
    // rising edge of hclk
    logic        pin_crst_n;
    logic        pin_hresetn;
    logic [3:0]  pin_rx_rst_n;
    logic        pin_hsel;
    logic [11:0] pin_haddr;
    logic [1:0]  pin_htrans;
    logic        pin_hwrite;
    logic [2:0]  pin_hsize;
    logic [31:0] pin_hwdata;
    logic [31:0] pin_hrdata;
    logic        pin_hreadyout;
    logic        pin_hresp;
    logic        ahb_data_phase;

    real         cclk_period_ns;
    longint      cclk_rises;
    longint      cclk_falls;
    longint      hclk_rises;
    longint      hclk_falls;
    longint      rxclk_rises [PORTS];
    longint      rxclk_falls [PORTS];
    real         hclk_period_ns;
    real         rx_ppm [PORTS];
    real         rx_phase_ns [PORTS];

    // link behaviour
    logic        fe_enable        [PORTS];
    logic        fe_reset_request [PORTS];
    int          fe_idle_interval [PORTS];
    int          fe_idle_random   [PORTS];   // IDLE spacing drawn from 1 to this, 0 off
    int          fe_link_delay    [PORTS];
    int          fe_lane_skew     [PORTS][4];
    int          fe_replay_timeout [PORTS];
    logic        fe_naks_allowed  [PORTS];
    logic        fe_restart_allowed [PORTS];
    logic        fe_restart_pending [PORTS];
    logic        fe_hold_ack      [PORTS];
    logic        fe_idle_only     [PORTS];
    logic        fe_dut_in_reset  [PORTS];
    int          fe_corrupt_next  [PORTS];   // sequenced frames to corrupt toward the port
    int          fe_drop_next     [PORTS];   // sequenced frames to drop toward the port
    int          fe_corrupt_every [PORTS];   // every Nth sequenced frame toward the port
    int          fe_corrupt_frames [PORTS];  // frames of any type to corrupt toward the port
    int          fe_lose_every    [PORTS];   // every Nth frame from the port is lost
    logic        fe_lose_credit_frames [PORTS];
    int          fe_nak_now       [PORTS];
    int          fe_bad_type_next [PORTS];   // frames of an unlisted type, good CRC
    logic        fe_ignore_credits [PORTS];
    logic        fe_measure_latency [PORTS];
    int          fe_init_check    [PORTS];   // 0 off, 1 armed by an enable fall, 2 LINK_INIT only
    logic        fe_strict        [PORTS];   // NAK target, replay order and NAK latency checked
    int          fe_lose_expected [PORTS];   // expected responses to lose, one after each accept
    logic        fe_overrun_next  [PORTS];   // send one request beyond the credits
    int          fe_nak_delay     [PORTS];   // frames to hold back the next NAK after a loss
    int          fe_quiet_cycles  [PORTS];   // LINK_INIT ignored for this long after a far-end reset
    int          fe_reset_after_request [PORTS];   // frames from the next new request to a reset, -1 off
    int          fe_lose_seq      [PORTS];   // response sequence number to lose once, -1 off
    int          fe_old_tag       [PORTS];   // value bits 56:48 no response may carry, -1 off
    int          fe_recover_id    [PORTS];   // frames until a response to this id or later, -1 off
    logic        fe_fill_ack      [PORTS];   // ACK frames in place of IDLE when nothing is due

    // recovery trials
    int          fe_trial_state   [PORTS];
    int          fe_trial_fault   [PORTS];
    int          fe_trial_phase   [PORTS];   // frame of the IDLE interval, 0 for the IDLE itself
    int          fe_trial_beat    [PORTS];   // beat of that frame at which a slip or reset starts
    int          fe_trial_length  [PORTS];   // non-IDLE frames corrupted, or rxclk cycles in reset
    int          fe_trial_lane    [PORTS];
    int          fe_trial_step    [PORTS];   // beats added to the slipping lane
    int          fe_trial_skew    [PORTS][4];   // lane skew taken on during the reset
    logic [11:0] fe_trial_counter [PORTS];   // counter written by the probe

    // counts
    longint      fe_rsp_count      [PORTS];
    longint      fe_req_count      [PORTS];
    longint      fe_frames_rx      [PORTS];
    int          fe_link_ups       [PORTS];
    int          fe_restarts       [PORTS];
    int          fe_naks_sent      [PORTS];
    int          fe_naks_received  [PORTS];
    int          fe_crc_injected   [PORTS];
    int          fe_drops_injected [PORTS];
    int          fe_rx_lost        [PORTS];
    int          fe_replays        [PORTS];
    int          fe_port_replays   [PORTS];
    int          fe_max_idle_gap   [PORTS];
    int          fe_status_count   [PORTS][4];
    logic [1:0]  fe_state          [PORTS];
    int          fe_outstanding    [PORTS];
    real         fe_latency_max    [PORTS];
    real         fe_latency_sum    [PORTS];
    int          fe_latency_count  [PORTS];
    real         fe_last_rsp_ns    [PORTS];
    int          fe_credit_use_max [PORTS];
    int          fe_init_exchanges [PORTS];
    logic [15:0] fe_fault_seq      [PORTS];   // frame dropped or corrupted toward the port
    logic        fe_fault_open     [PORTS];   // no NAK has named it yet
    int          fe_ack_frames     [PORTS];
    int          fe_replays_seen   [PORTS];   // replay starts seen in the responses
    real         fe_replay_start_ns [PORTS][$];
    real         fe_new_rsp_ns     [PORTS][$];
    logic        fe_nak_open       [PORTS];   // a NAK whose replay has not arrived
    real         fe_nak_latency_max [PORTS];
    longint      fe_frames_tx      [PORTS];
    int          fe_quiet_ignored  [PORTS];   // LINK_INIT frames ignored in the quiet time
    longint      fe_recover_mark   [PORTS];
    longint      fe_recover_frames [PORTS];
    longint      fe_fault_frame    [PORTS];   // first frame in error of the trial
    longint      fe_accept_frame   [PORTS];   // probe copy that the port accepted
    int          fe_trial_burst    [PORTS];   // frames corrupted, IDLE frames included
    int          fe_marker_like    [PORTS];   // frames sent with marker-like words

    localparam logic [1:0] LS_SEND_INIT = 2'd0;
    localparam logic [1:0] LS_SEEN_INIT = 2'd1;
    localparam logic [1:0] LS_RUN       = 2'd2;
    localparam logic [1:0] LS_OFF       = 2'd3;

    localparam int TRIAL_OFF   = 0;
    localparam int TRIAL_DRAIN = 1;   // requests stop until all are acknowledged
    localparam int TRIAL_PHASE = 2;   // waiting for the frame of the fault
    localparam int TRIAL_PROBE = 3;   // probe copies in every frame but IDLE
    localparam int TRIAL_DONE  = 4;   // probe acknowledged

    localparam int FAULT_CRC   = 0;
    localparam int FAULT_SLIP  = 1;
    localparam int FAULT_RESET = 2;

    function automatic void far_end_defaults(int p);
        gen_mode[p]       = 0;
        gen_remaining[p]  = 0;
        gen_bank_mask[p]  = 8'hFF;
        gen_read_pct[p]   = 40;
        gen_write_pct[p]  = 20;
        gen_bank[p]       = 0;
        gen_counter[p]    = 0;
        gen_hot_slot[p]   = 0;
        gen_walk[p]       = 0;
        gen_spacing[p]    = 0;
        gen_marker_step[p] = 1;
        send_queue[p].delete();
        fe_enable[p]        = 1'b0;
        fe_reset_request[p] = 1'b0;
        fe_idle_interval[p] = 1024;
        fe_idle_random[p]   = 0;
        fe_link_delay[p]    = 0;
        for (int l = 0; l < 4; l++)
            fe_lane_skew[p][l] = 0;
        fe_replay_timeout[p]  = 600;
        fe_naks_allowed[p]    = 1'b0;
        fe_restart_allowed[p] = 1'b0;
        fe_restart_pending[p] = 1'b0;
        fe_hold_ack[p]        = 1'b0;
        fe_idle_only[p]       = 1'b0;
        fe_dut_in_reset[p]    = 1'b1;
        fe_corrupt_next[p]    = 0;
        fe_drop_next[p]       = 0;
        fe_corrupt_every[p]   = 0;
        fe_corrupt_frames[p]  = 0;
        fe_lose_every[p]      = 0;
        fe_lose_credit_frames[p] = 1'b0;
        fe_nak_now[p]         = 0;
        fe_bad_type_next[p]   = 0;
        fe_ignore_credits[p]  = 1'b0;
        fe_measure_latency[p] = 1'b0;
        fe_init_check[p]      = 0;
        fe_strict[p]          = 1'b0;
        fe_lose_expected[p]   = 0;
        fe_overrun_next[p]    = 1'b0;
        fe_nak_delay[p]       = 0;
        fe_quiet_cycles[p]    = 1024;
        fe_reset_after_request[p] = -1;
        fe_lose_seq[p]        = -1;
        fe_old_tag[p]         = -1;
        fe_recover_id[p]      = -1;
        fe_fill_ack[p]        = 1'b0;
        fe_trial_state[p]     = TRIAL_OFF;
        fe_trial_fault[p]     = FAULT_CRC;
        fe_trial_phase[p]     = 0;
        fe_trial_beat[p]      = 0;
        fe_trial_length[p]    = 4;
        fe_trial_lane[p]      = 0;
        fe_trial_step[p]      = 1;
        for (int l = 0; l < 4; l++)
            fe_trial_skew[p][l] = 0;
        fe_trial_counter[p]   = '0;
        fe_rsp_count[p]       = 0;
        fe_req_count[p]       = 0;
        fe_frames_rx[p]       = 0;
        fe_link_ups[p]        = 0;
        fe_restarts[p]        = 0;
        fe_naks_sent[p]       = 0;
        fe_naks_received[p]   = 0;
        fe_crc_injected[p]    = 0;
        fe_drops_injected[p]  = 0;
        fe_rx_lost[p]         = 0;
        fe_replays[p]         = 0;
        fe_port_replays[p]    = 0;
        fe_max_idle_gap[p]    = 0;
        for (int s = 0; s < 4; s++)
            fe_status_count[p][s] = 0;
        fe_state[p]           = LS_OFF;
        fe_outstanding[p]     = 0;
        fe_latency_max[p]     = 0.0;
        fe_latency_sum[p]     = 0.0;
        fe_latency_count[p]   = 0;
        fe_last_rsp_ns[p]     = 0.0;
        fe_credit_use_max[p]  = 0;
        fe_init_exchanges[p]  = 0;
        fe_fault_seq[p]       = '0;
        fe_fault_open[p]      = 1'b0;
        fe_ack_frames[p]      = 0;
        fe_replays_seen[p]    = 0;
        fe_replay_start_ns[p].delete();
        fe_new_rsp_ns[p].delete();
        fe_nak_open[p]        = 1'b0;
        fe_nak_latency_max[p] = 0.0;
        fe_frames_tx[p]       = 0;
        fe_quiet_ignored[p]   = 0;
        fe_recover_mark[p]    = 0;
        fe_recover_frames[p]  = -1;
        fe_fault_frame[p]     = -1;
        fe_accept_frame[p]    = -1;
        fe_trial_burst[p]     = 0;
        fe_marker_like[p]     = 0;
    endfunction

endpackage
