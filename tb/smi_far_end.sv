// ============================================================================
// smi_far_end.sv
// Far end of one serial link: requests out, responses checked
// ============================================================================

`timescale 1ns/1ps

package smi_far_end_pkg;

    import smi_tb_pkg::*;
    import smi_ref_model_pkg::*;

    // A class, so that the four far ends share one compiled copy
    class smi_far_end_model;

        int port;

        // --------------------------------------------------------------------
        // Link state, used by both sides
        // --------------------------------------------------------------------

        logic [1:0]  link_state;
        logic [15:0] tx_next;          // next new request sequence
        logic [15:0] tx_base;          // oldest unacknowledged request
        logic        replay_active;
        logic [15:0] replay_seq;
        logic [7:0]  credits;
        logic [15:0] rx_expected;
        logic        rx_waiting;
        logic        nak_due;
        int          nak_hold;
        logic        injected_since_accept;
        logic        base_moved;
        request_t    window [WINDOW];

        // Responses as the port sent them, before any loss on the way back
        logic [15:0] rsp_top;          // next response never seen
        logic [15:0] replay_pos;
        logic        in_replay;
        logic        replay_paused;
        logic [15:0] last_fields;      // ack and credit of the last frame other than IDLE
        logic        last_fields_valid;
        logic [15:0] nak_target;
        real         nak_pin_ns;
        request_t    outstanding [$];

        real         cclk_rise_ns;
        real         rxclk_rise_ns;
        real         request_time_ns [256];
        real         quiet_end_ns;

        // Recovery trial: the probe is one WRITE sent again in every frame
        // but IDLE, each copy with its own value, so that the response names
        // the copy that the port accepted.
        int          trial_corrupt_left;
        int          trial_reset_left;
        logic        trial_fault_due;
        logic        probe_sent;
        request_t    probe;
        longint      probe_tags [logic [56:0]];

        // Lost requests make their counters unknown to the model
        function void lose_outstanding();
            foreach (outstanding[i])
                if (outstanding[i].addr[15:12] == 4'd0)
                    model_known[outstanding[i].addr[11:0]] = 1'b0;
            outstanding.delete();
            foreach (send_queue[port][i])
                if (send_queue[port][i].check == CHECK_EXACT && !model_known[send_queue[port][i].addr[11:0]])
                    send_queue[port][i].check = CHECK_NONE;
            fe_outstanding[port] = 0;
        endfunction

        function void restart_link(logic [1:0] state);
            lose_outstanding();
            link_state    = state;
            tx_next       = '0;
            tx_base       = '0;
            replay_active = 1'b0;
            replay_seq    = '0;
            credits       = '0;
            rx_expected   = '0;
            rx_waiting    = 1'b0;
            nak_due       = 1'b0;
            nak_hold      = 0;
            injected_since_accept = 1'b0;
            rsp_top       = '0;
            replay_pos    = '0;
            in_replay     = 1'b0;
            replay_paused = 1'b0;
            last_fields_valid = 1'b0;
            fe_nak_open[port] = 1'b0;
            fe_fault_open[port] = 1'b0;
            fe_state[port] = state;
            fe_trial_state[port] = TRIAL_OFF;
            trial_corrupt_left = 0;
            trial_fault_due    = 1'b0;
            probe_sent         = 1'b0;
            probe_tags.delete();
        endfunction

        // After its own reset the far end ignores received LINK_INIT frames
        // for the quiet time, as the port does, so that leftovers from the
        // old link cannot complete the new exchange.
        function void start_quiet();
            quiet_end_ns = $realtime + real'(fe_quiet_cycles[port]) * cclk_period_ns;
        endfunction

        // Far-end reset, called by the test
        function void far_end_reset();
            fe_restarts[port]++;
            restart_link(LS_SEND_INIT);
            start_quiet();
        endfunction

        function void clear_link();
            link_state    = LS_OFF;
            tx_next       = '0;
            tx_base       = '0;
            replay_active = 1'b0;
            replay_seq    = '0;
            credits       = '0;
            rx_expected   = '0;
            rx_waiting    = 1'b0;
            nak_due       = 1'b0;
            nak_hold      = 0;
            injected_since_accept = 1'b0;
            base_moved    = 1'b0;
            rsp_top       = '0;
            replay_pos    = '0;
            in_replay     = 1'b0;
            replay_paused = 1'b0;
            last_fields   = '0;
            last_fields_valid = 1'b0;
            nak_target    = '0;
            nak_pin_ns    = 0.0;
            cclk_rise_ns  = 0.0;
            rxclk_rise_ns = 0.0;
            quiet_end_ns  = 0.0;
            for (int i = 0; i < WINDOW; i++)
                window[i] = '0;
            for (int i = 0; i < 256; i++)
                request_time_ns[i] = 0.0;
        endfunction

        // --------------------------------------------------------------------
        // Transmit side, on rxclk
        // --------------------------------------------------------------------

        logic [63:0]  beat_ring [128];
        longint       beat_frame [128];
        int           ring_write;
        logic         beat_phase;
        logic [63:0]  second_beat;
        int           frame_count;
        int           frames_since_idle;
        int           idle_spacing;
        int           frames_since_request;
        int           frames_since_advance;
        int           sequenced_sent;
        logic [7:0]   ack_sent;
        logic [7:0]   ack_held;
        int           latency_seq [$];
        int           latency_slot [$];
        int           reset_countdown;

        function void clear_transmit();
            for (int i = 0; i < 128; i++)
                beat_ring[i] = '0;
            ring_write  = 0;
            beat_phase  = 1'b0;
            second_beat = '0;
            frame_count = 0;
            frames_since_idle    = 0;
            idle_spacing         = 1024;
            frames_since_request = 0;
            frames_since_advance = 0;
            sequenced_sent       = 0;
            ack_sent    = '0;
            ack_held    = '0;
            reset_countdown = 0;
            for (int i = 0; i < 128; i++)
                beat_frame[i] = 0;
            trial_corrupt_left = 0;
            trial_reset_left   = 0;
            trial_fault_due    = 1'b0;
            probe_sent         = 1'b0;
        endfunction

        function logic [7:0] ack_now();
            if (fe_hold_ack[port])
                return ack_held;
            ack_held = rx_expected[7:0];
            return rx_expected[7:0];
        endfunction

        function logic [127:0] idle_frame(logic [7:0] ftype, logic seen);
            return make_frame(ftype, {15'd0, seen}, ack_now(), 16'h0000, marker_payload(frame_count[2:0]));
        endfunction

        function logic [127:0] request_frame(request_t req, logic [15:0] seq);
            logic [7:0] ftype;
            case (req.op)
                OP_READ:  ftype = T_READ;
                OP_WRITE: ftype = T_WRITE;
                default:  ftype = T_INC;
            endcase
            return make_frame(ftype, seq, ack_now(), req.addr, req.payload);
        endfunction

        function logic credit_open();
            if (fe_ignore_credits[port])
                return 1'b1;
            return 8'(tx_next[7:0] - credits) < 8'(QUEUE_DEPTH);
        endfunction

        // Injected faults toward the port: a drop sends an IDLE in the frame's
        // place, a corruption flips one payload bit so that the CRC fails.
        function logic [127:0] inject(logic [127:0] frame);
            if (fe_drop_next[port] > 0) begin
                fe_drop_next[port]--;
                fe_drops_injected[port]++;
                fe_fault_seq[port]  = frame[119:104];
                fe_fault_open[port] = 1'b1;
                return idle_frame(T_IDLE, 1'b0);
            end
            sequenced_sent++;
            if (fe_corrupt_next[port] > 0 || (fe_corrupt_every[port] > 0 && sequenced_sent % fe_corrupt_every[port] == 0)) begin
                if (fe_corrupt_next[port] > 0)
                    fe_corrupt_next[port]--;
                fe_crc_injected[port]++;
                fe_fault_seq[port]  = frame[119:104];
                fe_fault_open[port] = 1'b1;
                return frame ^ (128'd1 << 20);
            end
            return frame;
        endfunction

        // --------------------------------------------------------------------
        // Recovery trials
        // --------------------------------------------------------------------

        // Position of the next frame in the IDLE interval, 0 for the IDLE
        function int next_position();
            if (frames_since_idle >= fe_idle_interval[port] - 1)
                return 0;
            return frames_since_idle + 1;
        endfunction

        function int latest_skew();
            int high;
            high = 0;
            for (int l = 0; l < 4; l++)
                if (fe_lane_skew[port][l] > high)
                    high = fe_lane_skew[port][l];
            return high;
        endfunction

        function logic [127:0] probe_copy();
            logic [127:0] frame;
            logic [63:0]  payload;
            int           tries;
            if (!probe_sent) begin
                probe       = '0;
                probe.op    = OP_WRITE;
                probe.addr  = {4'd0, fe_trial_counter[port]};
                probe.check = CHECK_NONE;
                probe.id    = next_request_id++;
                window[tx_next[5:0]] = probe;
                outstanding.push_back(probe);
                fe_outstanding[port] = outstanding.size();
                model_touched[fe_trial_counter[port]] = 1'b1;
                model_known[fe_trial_counter[port]]   = 1'b0;
                tx_next = tx_next + 16'd1;
                fe_req_count[port]++;
                probe_sent = 1'b1;
            end
            tries = 0;
            do begin
                payload = {7'd0, 25'($urandom()), $urandom()};
                frame   = make_frame(T_WRITE, 16'(tx_next - 1), ack_now(), probe.addr, payload);
                tries++;
            end while ((marker_like_words(frame) != 0 || probe_tags.exists(payload[56:0])) && tries < 16);
            probe_tags[payload[56:0]] = fe_frames_tx[port];
            return frame;
        endfunction

        function void probe_answer(logic [1:0] status, logic [56:0] value);
            if (status != ST_OK || !probe_tags.exists(value)) begin
                frame_error($sformatf("probe response status %0d value 0x%015h matches no copy sent", status, value));
            end else begin
                fe_accept_frame[port] = probe_tags[value];
                model_value[fe_trial_counter[port]] = value;
                model_known[fe_trial_counter[port]] = 1'b1;
                model_flaw[fe_trial_counter[port]]  = 2'd0;
            end
            probe_sent = 1'b0;
            probe_tags.delete();
        endfunction

        // A slip or reset lands on the beat named by the trial. Its first
        // frame in error is the one that the port was taking from the lane
        // at that beat.
        function void trial_fault();
            int lane;
            lane = fe_trial_lane[port];
            if (fe_trial_fault[port] == FAULT_SLIP) begin
                fe_fault_frame[port] = beat_frame[(ring_write - fe_link_delay[port] - fe_lane_skew[port][lane]) & 127];
                fe_lane_skew[port][lane] += fe_trial_step[port];
            end else begin
                fe_fault_frame[port] = beat_frame[(ring_write - fe_link_delay[port] - latest_skew()) & 127];
                pin_rx_rst_n[port] = 1'b0;
                trial_reset_left = fe_trial_length[port];
                for (int l = 0; l < 4; l++)
                    fe_lane_skew[port][l] = fe_trial_skew[port][l];
            end
            trial_fault_due = 1'b0;
        endfunction

        function logic [127:0] choose_frame();
            logic [127:0] frame;
            request_t     req;
            logic         sequenced;
            logic         overrun;
            sequenced = 1'b0;
            overrun   = fe_overrun_next[port] && !credit_open();

            if (fe_idle_random[port] == 0)
                idle_spacing = fe_idle_interval[port];
            if (nak_hold > 0)
                nak_hold--;

            if (frames_since_idle >= idle_spacing - 1 && link_state != LS_SEND_INIT && link_state != LS_SEEN_INIT) begin
                frame = idle_frame(T_IDLE, 1'b0);
            end else if (link_state == LS_SEND_INIT || link_state == LS_SEEN_INIT) begin
                frame = idle_frame(T_LINK_INIT, link_state == LS_SEEN_INIT);
            end else if (fe_idle_only[port]) begin
                frame = idle_frame(T_IDLE, 1'b0);
            end else if (fe_bad_type_next[port] > 0) begin
                fe_bad_type_next[port]--;
                frame = make_frame(8'h42, 16'd0, ack_now(), 16'h0000, 64'd0);
            end else if ((nak_due && nak_hold == 0) || fe_nak_now[port] > 0) begin
                if (fe_nak_now[port] > 0)
                    fe_nak_now[port]--;
                nak_due = 1'b0;
                fe_naks_sent[port]++;
                frame = make_frame(T_NAK, rx_expected, ack_now(), 16'h0000, 64'd0);

                // A NAK naming a response already seen must bring its replay
                if (fe_strict[port] && rx_expected != rsp_top) begin
                    fe_nak_open[port] = 1'b1;
                    nak_target = rx_expected;
                    nak_pin_ns = $realtime + real'(fe_link_delay[port]) * cclk_period_ns;
                end
            end else if (fe_trial_state[port] == TRIAL_PROBE && (probe_sent || credit_open())) begin
                frame = probe_copy();
            end else if (replay_active) begin
                frame = request_frame(window[replay_seq[5:0]], replay_seq);
                replay_seq = replay_seq + 16'd1;
                if (replay_seq == tx_next)
                    replay_active = 1'b0;
                sequenced = 1'b1;
            end else if (fe_trial_state[port] == TRIAL_OFF
                         && (credit_open() || overrun) && 16'(tx_next - tx_base) < 16'(WINDOW)
                         && frames_since_request >= gen_spacing[port]
                         && (send_queue[port].size() > 0 || generate_request(port, req))) begin
                if (send_queue[port].size() > 0)
                    req = send_queue[port].pop_front();

                // The overrun request must meet a full queue and be dropped
                if (overrun) begin
                    fe_overrun_next[port] = 1'b0;
                    fe_fault_seq[port]    = tx_next;
                    fe_fault_open[port]   = 1'b1;
                end
                window[tx_next[5:0]] = req;
                outstanding.push_back(req);
                fe_outstanding[port] = outstanding.size();
                frame = request_frame(req, tx_next);
                if (fe_measure_latency[port]) begin
                    latency_seq.push_back(tx_next[7:0]);
                    latency_slot.push_back(ring_write);
                end
                tx_next = tx_next + 16'd1;
                if (int'(8'(tx_next[7:0] - credits)) > fe_credit_use_max[port])
                    fe_credit_use_max[port] = int'(8'(tx_next[7:0] - credits));
                fe_req_count[port]++;
                frames_since_request = 0;
                sequenced = 1'b1;

                if (fe_reset_after_request[port] >= 0) begin
                    reset_countdown = fe_reset_after_request[port] + 1;
                    fe_reset_after_request[port] = -1;
                end
            end else if (ack_now() != ack_sent || fe_fill_ack[port]) begin
                frame = make_frame(T_ACK, 16'd0, ack_now(), 16'h0000, 64'd0);
            end else begin
                frame = idle_frame(T_IDLE, 1'b0);
            end

            if (frame[127:120] == T_IDLE || frame[127:120] == T_LINK_INIT) begin
                frames_since_idle = 0;
                if (fe_idle_random[port] > 0)
                    idle_spacing = $urandom_range(fe_idle_random[port], 1);
            end else begin
                frames_since_idle++;
                ack_sent = frame[103:96];
            end
            if (sequenced)
                frame = inject(frame);

            // Any frame, IDLE included, can be corrupted outside the lane
            // marker words, so that CRC errors can follow each other
            if (fe_corrupt_frames[port] > 0) begin
                fe_corrupt_frames[port]--;
                fe_crc_injected[port]++;
                frame = frame ^ (128'd1 << 100);
            end

            // A trial burst runs on over IDLE frames, which the port may
            // drop unchecked, until its count of other frames is reached
            if (trial_corrupt_left > 0) begin
                if (frame[127:120] != T_IDLE && frame[127:120] != T_LINK_INIT)
                    trial_corrupt_left--;
                fe_trial_burst[port]++;
                fe_crc_injected[port]++;
                frame = frame ^ (128'd1 << 100);
            end
            return frame;
        endfunction

        // One beat toward the port, at the falling edge of rxclk
        function logic [63:0] transmit_step();
            logic [63:0] beat;
            logic [63:0] lanes;
            int          max_skew;
            int          slot;
            logic        second;

            second = beat_phase;
            if (trial_reset_left > 0) begin
                trial_reset_left--;
                if (trial_reset_left == 0)
                    pin_rx_rst_n[port] = 1'b1;
            end

            if (!beat_phase && reset_countdown > 0) begin
                reset_countdown--;
                if (reset_countdown == 0)
                    fe_reset_request[port] = 1'b1;
            end
            if (fe_reset_request[port]) begin
                fe_reset_request[port] = 1'b0;
                far_end_reset();
            end
            if (!fe_enable[port]) begin
                if (link_state != LS_OFF)
                    restart_link(LS_OFF);
            end else if (link_state == LS_OFF) begin
                restart_link(LS_SEND_INIT);
                start_quiet();
            end

            if (!beat_phase) begin
                if (link_state == LS_OFF) begin
                    beat = '0;
                    second_beat = '0;
                end else begin
                    logic [127:0] frame;

                    // trial steps at the frame boundary
                    if (fe_trial_state[port] == TRIAL_DRAIN && link_state == LS_RUN && tx_base == tx_next
                        && !replay_active && credit_open())
                        fe_trial_state[port] = TRIAL_PHASE;
                    if (fe_trial_state[port] == TRIAL_PHASE && next_position() == fe_trial_phase[port]) begin
                        fe_trial_state[port] = TRIAL_PROBE;
                        fe_trial_burst[port] = 0;
                        if (fe_trial_fault[port] == FAULT_CRC) begin
                            trial_corrupt_left   = fe_trial_length[port];
                            fe_fault_frame[port] = fe_frames_tx[port];
                        end else begin
                            trial_fault_due = 1'b1;
                        end
                    end

                    frame = choose_frame();
                    if (marker_like_words(frame) != 0)
                        fe_marker_like[port]++;
                    beat = frame[127:64];
                    second_beat = frame[63:0];
                    frame_count++;
                    fe_frames_tx[port]++;
                    frames_since_request++;
                    frames_since_advance++;
                    if (base_moved || tx_base == tx_next)
                        frames_since_advance = 0;
                    base_moved = 1'b0;
                    if (frames_since_advance > fe_replay_timeout[port] && !replay_active && link_state == LS_RUN) begin
                        replay_active = 1'b1;
                        replay_seq = tx_base;
                        fe_replays[port]++;
                        frames_since_advance = 0;
                    end
                end
            end else begin
                beat = second_beat;
            end
            beat_phase = !beat_phase;

            beat_ring[ring_write & 127]  = beat;
            beat_frame[ring_write & 127] = fe_frames_tx[port] - 1;
            if (trial_fault_due && int'(second) == fe_trial_beat[port])
                trial_fault();
            max_skew = 0;
            for (int l = 0; l < 4; l++) begin
                slot = (ring_write - fe_link_delay[port] - fe_lane_skew[port][l]) & 127;
                lanes[16*l +: 16] = beat_ring[slot][16*l +: 16];
                if (fe_lane_skew[port][l] > max_skew)
                    max_skew = fe_lane_skew[port][l];
            end

            // Arrival of a request's first beat on the latest lane
            while (latency_slot.size() > 0 && ring_write - fe_link_delay[port] - max_skew >= latency_slot[0]) begin
                request_time_ns[latency_seq[0]] = rxclk_rise_ns;
                void'(latency_seq.pop_front());
                void'(latency_slot.pop_front());
            end
            ring_write++;
            return lanes;
        endfunction

        // --------------------------------------------------------------------
        // Receive side, on cclk
        // --------------------------------------------------------------------

        logic [63:0]  tx_ring [64];
        logic         reset_ring [64];
        int           tx_ring_write;
        logic         rx_locked;
        logic         rx_phase;
        logic [63:0]  first_beat;
        real          first_beat_ns;
        real          previous_beat_ns;
        logic [63:0]  previous_beat;
        int           rx_since_idle;
        int           rx_since_marker;
        logic [2:0]   rx_marker_count;
        logic         rx_marker_valid;
        logic [7:0]   rx_credit_seen;
        logic         init_zero_seen;
        int           rx_delay_now;

        function void clear_receive();
            for (int i = 0; i < 64; i++) begin
                tx_ring[i]    = '0;
                reset_ring[i] = 1'b1;
            end
            tx_ring_write    = 0;
            rx_locked        = 1'b0;
            rx_phase         = 1'b0;
            first_beat       = '0;
            first_beat_ns    = 0.0;
            previous_beat_ns = 0.0;
            previous_beat    = '0;
            rx_since_idle    = 0;
            rx_since_marker  = 0;
            rx_marker_count  = '0;
            rx_marker_valid  = 1'b0;
            rx_credit_seen   = '0;
            init_zero_seen   = 1'b0;
            rx_delay_now     = 0;
        endfunction

        function void frame_error(string text);
            bench_error($sformatf("port %0d transmit: %s", port, text));
        endfunction

        function void apply_ack(logic [7:0] ack);
            logic [7:0] count;
            count = ack - tx_base[7:0];
            if (16'(count) <= 16'(tx_next - tx_base)) begin
                if (count != 0)
                    base_moved = 1'b1;
                tx_base = tx_base + 16'(count);
                if (fe_trial_state[port] == TRIAL_PROBE && probe_sent && tx_base == tx_next) begin
                    fe_trial_state[port] = TRIAL_DONE;
                    replay_active = 1'b0;
                end
            end else if (!fe_restart_pending[port]) begin
                frame_error($sformatf("acknowledge 0x%02h outside the window 0x%04h to 0x%04h", ack, tx_base, tx_next));
            end
        endfunction

        function void apply_credit(logic [7:0] credit);
            if (8'(credit - credits) > 8'(tx_next[7:0] - credits))
                frame_error($sformatf("credit count 0x%02h ahead of requests sent (credits 0x%02h, next 0x%04h)",
                                      credit, credits, tx_next));
            else
                credits = credit;
        endfunction

        function void accept_response(logic [127:0] frame);
            request_t req;
            real      latency;
            if (outstanding.size() == 0) begin
                frame_error($sformatf("response 0x%04h answers no request", frame[119:104]));
                return;
            end
            req = outstanding.pop_front();
            fe_outstanding[port] = outstanding.size();
            check_response(port, req, frame[81:80], frame[72:16]);
            if (probe_sent && req.id == probe.id)
                probe_answer(frame[81:80], frame[72:16]);
            if (fe_old_tag[port] >= 0 && frame[72:64] == 9'(fe_old_tag[port]))
                frame_error($sformatf("response 0x%04h carries the value 0x%015h of a request lost to the link restart",
                                      frame[119:104], frame[72:16]));
            if (fe_recover_id[port] >= 0 && int'(req.id) >= fe_recover_id[port]) begin
                fe_recover_frames[port] = fe_frames_tx[port] - fe_recover_mark[port];
                fe_recover_id[port] = -1;
            end
            if (fe_measure_latency[port]) begin
                latency = (first_beat_ns - request_time_ns[frame[111:104]]) / cclk_period_ns;
                fe_latency_count[port]++;
                fe_latency_sum[port] += latency;
                if (latency > fe_latency_max[port])
                    fe_latency_max[port] = latency;
            end
            fe_rsp_count[port]++;
            fe_last_rsp_ns[port] = $realtime;
        endfunction

        function void lose_frame();
            fe_rx_lost[port]++;
            if (link_state == LS_RUN && !rx_waiting) begin
                nak_due    = 1'b1;
                rx_waiting = 1'b1;
                nak_hold   = fe_nak_delay[port];
                fe_nak_delay[port] = 0;
            end
            injected_since_accept = 1'b1;
        endfunction

        // Transmit rules of the port, checked on every frame it sent: an ACK
        // only with a new acknowledge or credit count, no IDLE while one is
        // due, and in strict mode the order and start of every replay.
        function void watch_frame(logic [127:0] frame, int since_idle);
            logic [7:0]  ftype;
            logic [15:0] seq;
            logic [15:0] ahead;
            real         pin_ns;
            real         latency;
            ftype  = frame[127:120];
            seq    = frame[119:104];
            pin_ns = first_beat_ns - real'(fe_link_delay[port]) * cclk_period_ns;

            if (ftype == T_ACK) begin
                fe_ack_frames[port]++;
                if (last_fields_valid && frame[103:88] == last_fields)
                    frame_error($sformatf("ACK with the acknowledge and credit count of the frame before (0x%04h)", last_fields));
            end
            // After an enable fall the port may flush, and in FLUSH it sends
            // IDLE ahead of any ACK
            if (ftype == T_IDLE && last_fields_valid && frame[103:88] != last_fields && since_idle < 1023
                && !fe_restart_pending[port])
                frame_error($sformatf("IDLE while an ACK is due (0x%04h after 0x%04h)", frame[103:88], last_fields));
            if (ftype != T_IDLE) begin
                last_fields = frame[103:88];
                last_fields_valid = 1'b1;
            end

            if (!fe_strict[port]) begin
                if (ftype == T_RSP && 16'(seq - rsp_top) < 16'd32768)
                    rsp_top = seq + 16'd1;
                in_replay = 1'b0;
                return;
            end
            if (ftype != T_RSP) begin
                if (in_replay && ftype != T_NAK && !(ftype == T_IDLE && since_idle >= 1023))
                    replay_paused = 1'b1;
                return;
            end

            ahead = seq - rsp_top;
            if (ahead == 16'd0) begin
                if (in_replay)
                    frame_error($sformatf("new response 0x%04h before the replay reached 0x%04h", seq, 16'(rsp_top - 1)));
                in_replay = 1'b0;
                replay_paused = 1'b0;
                rsp_top = rsp_top + 16'd1;
                fe_new_rsp_ns[port].push_back(pin_ns);
            end else if (ahead < 16'd32768) begin
                frame_error($sformatf("new response 0x%04h skips 0x%04h", seq, rsp_top));
                rsp_top = seq + 16'd1;
            end else begin
                if (!in_replay || seq != 16'(replay_pos + 1)) begin
                    if (in_replay && 16'(seq - replay_pos) < 16'd32768)
                        frame_error($sformatf("replay skips from 0x%04h to 0x%04h", replay_pos, seq));
                    fe_replays_seen[port]++;
                    fe_replay_start_ns[port].push_back(pin_ns);
                    if (fe_nak_open[port] && seq == nak_target) begin
                        latency = (pin_ns - nak_pin_ns) / cclk_period_ns;
                        if (latency > fe_nak_latency_max[port])
                            fe_nak_latency_max[port] = latency;
                        if (latency > NAK_REPLAY_LIMIT)
                            frame_error($sformatf("replay from 0x%04h starts %0.1f cycles after the NAK, limit %0d",
                                                  seq, latency, NAK_REPLAY_LIMIT));
                        fe_nak_open[port] = 1'b0;
                    end
                end else if (replay_paused) begin
                    frame_error($sformatf("replay paused before 0x%04h", seq));
                end
                in_replay = (seq != 16'(rsp_top - 1));
                replay_paused = 1'b0;
                replay_pos = seq;
            end
        endfunction

        function void process_frame(logic [127:0] frame);
            logic [7:0]  ftype;
            logic [15:0] seq;
            logic [15:0] ahead;
            logic [2:0]  count;
            int          since_idle;

            fe_frames_rx[port]++;
            since_idle = rx_since_idle;
            ftype = frame[127:120];
            seq   = frame[119:104];

            if (!crc_good(frame)) begin
                frame_error($sformatf("CRC error in frame %032h", frame));
                rx_locked = 1'b0;
                rx_marker_valid = 1'b0;
                return;
            end
            if (!type_known_tx(ftype)) begin
                frame_error($sformatf("unlisted type 0x%02h", ftype));
                return;
            end
            if (frame[87:82] != 6'd0)
                frame_error($sformatf("address bits 7:2 not zero in type 0x%02h", ftype));

            // IDLE spacing and lane markers
            rx_since_marker++;
            if (ftype == T_IDLE || ftype == T_LINK_INIT) begin
                if (!markers_good(frame, count))
                    frame_error($sformatf("bad lane markers %016h", frame[79:16]));
                else if (rx_marker_valid && count != 3'(rx_marker_count + rx_since_marker))
                    frame_error($sformatf("marker count %0d, expected %0d", count, 3'(rx_marker_count + rx_since_marker)));
                rx_marker_count = count;
                rx_marker_valid = 1'b1;
                rx_since_marker = 0;
                rx_since_idle   = 0;
            end else begin
                rx_since_idle++;
                if (rx_since_idle > fe_max_idle_gap[port])
                    fe_max_idle_gap[port] = rx_since_idle;
                if (rx_since_idle == 1024)
                    frame_error("1,024 frames without IDLE or LINK_INIT");
            end
            if ((ftype == T_IDLE || ftype == T_ACK) && seq != 16'd0)
                frame_error($sformatf("sequence field 0x%04h in type 0x%02h", seq, ftype));

            // After a core reset or an enable fall the port sends LINK_INIT
            // alone, with seen = 0 until it has taken one of ours
            if (fe_init_check[port] == 1 && ftype == T_LINK_INIT && !frame[104]) begin
                fe_init_check[port] = 2;
                init_zero_seen = 1'b1;
            end else if (fe_init_check[port] == 2) begin
                if (ftype != T_LINK_INIT) begin
                    frame_error($sformatf("type 0x%02h before the LINK_INIT exchange", ftype));
                end else if (!frame[104]) begin
                    init_zero_seen = 1'b1;
                end else begin
                    if (!init_zero_seen)
                        frame_error("LINK_INIT with seen = 1 before any with seen = 0");
                    fe_init_check[port] = 0;
                    fe_init_exchanges[port]++;
                end
            end

            if ((link_state == LS_RUN || link_state == LS_SEEN_INIT) && ftype != T_LINK_INIT)
                watch_frame(frame, since_idle);

            // Faults injected on the way back
            if (link_state == LS_RUN && ftype == T_RSP && fe_lose_expected[port] > 0
                && seq == rx_expected && !rx_waiting) begin
                fe_lose_expected[port]--;
                rx_credit_seen = frame[95:88];
                lose_frame();
                return;
            end
            if (link_state == LS_RUN && ftype == T_RSP && fe_lose_seq[port] == int'(seq)
                && seq == rx_expected && !rx_waiting) begin
                fe_lose_seq[port] = -1;
                rx_credit_seen = frame[95:88];
                lose_frame();
                return;
            end
            if (link_state == LS_RUN && ftype != T_LINK_INIT) begin
                if ((fe_lose_every[port] > 0 && fe_frames_rx[port] % fe_lose_every[port] == 0)
                    || (fe_lose_credit_frames[port] && frame[95:88] != rx_credit_seen && frame[88])) begin
                    rx_credit_seen = frame[95:88];
                    lose_frame();
                    return;
                end
            end
            rx_credit_seen = frame[95:88];

            // Link initialization
            if (ftype == T_LINK_INIT) begin
                case (link_state)
                    LS_SEND_INIT:
                        if ($realtime < quiet_end_ns)
                            fe_quiet_ignored[port]++;
                        else
                            restart_link(LS_SEEN_INIT);
                    LS_SEEN_INIT:
                        if (frame[104]) begin
                            link_state = LS_RUN;
                            fe_state[port] = LS_RUN;
                            fe_link_ups[port]++;
                        end
                    LS_RUN:
                        if (!frame[104]) begin
                            if (!fe_restart_allowed[port])
                                frame_error("link restarted by LINK_INIT in RUN");
                            fe_restart_pending[port] = 1'b0;
                            restart_link(LS_SEEN_INIT);
                        end
                    default: ;
                endcase
                return;
            end
            if (link_state == LS_SEND_INIT || link_state == LS_OFF)
                return;
            if (link_state == LS_SEEN_INIT) begin
                link_state = LS_RUN;
                fe_state[port] = LS_RUN;
                fe_link_ups[port]++;
            end

            apply_ack(frame[103:96]);
            apply_credit(frame[95:88]);

            case (ftype)
                T_RSP: begin
                    if (frame[79:73] != 7'd0)
                        frame_error("RSP payload bits 79:73 not zero");
                    ahead = seq - rx_expected;
                    if (ahead == 16'd0) begin
                        accept_response(frame);
                        rx_expected = rx_expected + 16'd1;
                        rx_waiting = 1'b0;
                        injected_since_accept = 1'b0;
                    end else if (ahead < 16'd32768) begin
                        if (!injected_since_accept)
                            frame_error($sformatf("response sequence 0x%04h skips expected 0x%04h", seq, rx_expected));
                        if (!rx_waiting) begin
                            nak_due    = 1'b1;
                            rx_waiting = 1'b1;
                        end
                    end
                end
                T_NAK: begin
                    fe_naks_received[port]++;
                    if (!fe_naks_allowed[port])
                        frame_error($sformatf("NAK 0x%04h with no fault injected", seq));
                    if (fe_strict[port]) begin
                        if (!fe_fault_open[port])
                            frame_error($sformatf("NAK 0x%04h with no fault open", seq));
                        else if (seq != fe_fault_seq[port])
                            frame_error($sformatf("NAK names 0x%04h, expected 0x%04h", seq, fe_fault_seq[port]));
                        fe_fault_open[port] = 1'b0;
                    end
                    if (16'(seq - tx_base) <= 16'(tx_next - tx_base)) begin
                        if (seq != tx_base)
                            base_moved = 1'b1;
                        tx_base = seq;
                        if (seq != tx_next) begin
                            replay_active = 1'b1;
                            replay_seq    = seq;
                            fe_replays[port]++;
                        end
                    end else begin
                        frame_error($sformatf("NAK 0x%04h outside the window 0x%04h to 0x%04h", seq, tx_base, tx_next));
                    end
                end
                default: ;
            endcase
        endfunction

        // One transmit beat of the port, at the falling edge of cclk
        function void receive_step(logic [63:0] tx_data);
            logic [63:0] beat;
            logic        in_reset;
            logic [2:0]  count;

            // A new link delay breaks the beat stream, so the frame phase is
            // found again
            if (fe_link_delay[port] != rx_delay_now) begin
                rx_delay_now    = fe_link_delay[port];
                rx_locked       = 1'b0;
                rx_marker_valid = 1'b0;
            end

            // The link delay applies to the reset window as well
            tx_ring[tx_ring_write & 63]    = tx_data;
            reset_ring[tx_ring_write & 63] = fe_dut_in_reset[port];
            beat = tx_ring[(tx_ring_write - fe_link_delay[port]) & 63];
            in_reset = reset_ring[(tx_ring_write - fe_link_delay[port]) & 63];
            tx_ring_write++;

            if (in_reset) begin
                rx_locked = 1'b0;
                rx_marker_valid = 1'b0;
                rx_since_idle = 0;
                fe_init_check[port] = 2;
                init_zero_seen = 1'b0;
            end else if (!rx_locked) begin
                // Frame phase from the first IDLE or LINK_INIT with a good CRC
                if (crc_good({previous_beat, beat}) && previous_beat[63:57] == 7'd0
                    && markers_good({previous_beat, beat}, count)) begin
                    rx_locked = 1'b1;
                    rx_phase  = 1'b0;
                    first_beat_ns = previous_beat_ns;
                    process_frame({previous_beat, beat});
                end
            end else if (!rx_phase) begin
                first_beat    = beat;
                first_beat_ns = cclk_rise_ns;
                rx_phase      = 1'b1;
            end else begin
                rx_phase = 1'b0;
                process_frame({first_beat, beat});
            end
            previous_beat    = beat;
            previous_beat_ns = cclk_rise_ns;
        endfunction

        function new(int index);
            port = index;
            clear_link();
            clear_transmit();
            clear_receive();
        endfunction

    endclass

endpackage

module smi_far_end #(
    parameter int PORT = 0
) (
    input  logic        rxclk,
    input  logic        cclk,
    output logic [63:0] rx_data,
    input  logic [63:0] tx_data
);

    import smi_far_end_pkg::*;

    smi_far_end_model far_end;

    initial begin
        far_end = new(PORT);
        rx_data = '0;
    end

    always @(posedge cclk)
        far_end.cclk_rise_ns = $realtime;

    always @(posedge rxclk)
        far_end.rxclk_rise_ns = $realtime;

    always @(negedge rxclk)
        rx_data = far_end.transmit_step();

    always @(negedge cclk)
        far_end.receive_step(tx_data);

endmodule
