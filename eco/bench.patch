diff --git a/tb/gipping_smi_tb.sv b/tb/gipping_smi_tb.sv
index c7843de..4d05410 100644
--- a/tb/gipping_smi_tb.sv
+++ b/tb/gipping_smi_tb.sv
@@ -161,16 +161,28 @@ module gipping_smi_tb;
         end
     end
 
+    // Between the tests of a combined run a receive clock is brought back
+    // onto the cclk grid at its new phase. It does so while low, with a low
+    // time of at least half a period.
     for (genvar g = 0; g < PORTS; g++) begin : gen_rxclk
         initial begin
             real    ideal_ns;
+            real    half_ns;
+            real    rise_ns;
             longint now_ps;
             rxclk[g] = 1'b0;
             #0.001;
             ideal_ns = rx_phase_ns[g];
             now_ps   = 1;
             forever begin
-                next_edge(ideal_ns, now_ps, cclk_period_ns / (2.0 * (1.0 + rx_ppm[g] * 1.0e-6)));
+                half_ns = cclk_period_ns / (2.0 * (1.0 + rx_ppm[g] * 1.0e-6));
+                if (rx_rephase[g] && !rxclk[g]) begin
+                    rx_rephase[g] = 1'b0;
+                    rise_ns = (real'($rtoi((real'(now_ps) * 0.001 + half_ns - rx_phase_ns[g]) / cclk_period_ns)) + 1.5)
+                              * cclk_period_ns + rx_phase_ns[g];
+                    ideal_ns = rise_ns - half_ns;
+                end
+                next_edge(ideal_ns, now_ps, half_ns);
                 rxclk[g] = !rxclk[g];
                 if (rxclk[g])
                     rxclk_rises[g]++;
@@ -185,6 +197,7 @@ module gipping_smi_tb;
     // ------------------------------------------------------------------------
 
     string      test_name;
+    int         seed;
     smi_tb_runs runs;
 
     function automatic void summary();
@@ -231,8 +244,10 @@ module gipping_smi_tb;
         for (int p = 0; p < PORTS; p++) begin
             rx_ppm[p]      = 0.0;
             rx_phase_ns[p] = 0.0;
+            rx_rephase[p]  = 1'b0;
             far_end_defaults(p);
         end
+        ahb_busy = 1'b0;
         for (int s = 0; s < HOT_SLOTS; s++) begin
             hot_active[s] = 1'b0;
             hot_records[s].delete();
@@ -240,6 +255,11 @@ module gipping_smi_tb;
         end
         model_reset();
 
+        // In Verilator every $urandom of the bench comes from one
+        // generator, and a call with a seed restarts it
+        if ($value$plusargs("seed=%d", seed))
+            void'($urandom(seed));
+
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         $display("run %s, cclk %0.4f ns", test_name, cclk_period_ns);
diff --git a/tb/smi_far_end.sv b/tb/smi_far_end.sv
index 79e3f51..b965f32 100644
--- a/tb/smi_far_end.sv
+++ b/tb/smi_far_end.sv
@@ -155,6 +155,7 @@ package smi_far_end_pkg;
         int           frame_count;
         int           frames_since_idle;
         int           idle_spacing;
+        logic         idle_turn;
         int           frames_since_request;
         int           frames_since_advance;
         int           sequenced_sent;
@@ -173,6 +174,7 @@ package smi_far_end_pkg;
             frame_count = 0;
             frames_since_idle    = 0;
             idle_spacing         = 1024;
+            idle_turn            = 1'b0;
             frames_since_request = 0;
             frames_since_advance = 0;
             sequenced_sent       = 0;
@@ -240,13 +242,25 @@ package smi_far_end_pkg;
         // Recovery trials
         // --------------------------------------------------------------------
 
+        // Spacing of the IDLE interval under way
+        function int current_spacing();
+            if (fe_idle_alternate[port] > 0 && idle_turn)
+                return fe_idle_alternate[port];
+            return fe_idle_interval[port];
+        endfunction
+
         // Position of the next frame in the IDLE interval, 0 for the IDLE
         function int next_position();
-            if (frames_since_idle >= fe_idle_interval[port] - 1)
+            if (frames_since_idle >= current_spacing() - 1)
                 return 0;
             return frames_since_idle + 1;
         endfunction
 
+        // Count of the next IDLE, for a frame other than IDLE now being built
+        function logic [2:0] next_idle_count();
+            return 3'(frame_count + idle_spacing - 1 - frames_since_idle);
+        endfunction
+
         function int latest_skew();
             int high;
             high = 0;
@@ -260,6 +274,8 @@ package smi_far_end_pkg;
             logic [127:0] frame;
             logic [63:0]  payload;
             int           tries;
+            logic         older;
+            logic [15:0]  copy_word;
             if (!probe_sent) begin
                 probe       = '0;
                 probe.op    = OP_WRITE;
@@ -275,16 +291,62 @@ package smi_far_end_pkg;
                 fe_req_count[port]++;
                 probe_sent = 1'b1;
             end
+
+            // The older copy takes the last frame before an IDLE once the
+            // burst is over. The held acknowledge sits one below the copy's
+            // and moves one past it afterwards, so it never goes back.
+            older = fe_probe_kind[port] == PROBE_OLDER_HEADER && fe_hold_ack[port] && fe_copy_frame[port] < 0
+                    && trial_corrupt_left == 0 && frames_since_idle == idle_spacing - 2;
+            if (older) begin
+                copy_word = marker(2, 3'(next_idle_count() - 3'd1));
+                if (ack_held != 8'(copy_word[7:0] - 8'd1))
+                    frame_error($sformatf("acknowledge held at 0x%02h before a copy with 0x%02h", ack_held, copy_word[7:0]));
+                ack_held = copy_word[7:0];
+            end
+
             tries = 0;
             do begin
                 payload = {7'd0, 25'($urandom()), $urandom()};
-                frame   = make_frame(T_WRITE, 16'(tx_next - 1), ack_now(), probe.addr, payload);
+                if (fe_probe_kind[port] == PROBE_MARKERS)
+                    for (int l = 0; l < 4; l++)
+                        if (fe_probe_lanes[port][l])
+                            payload[marker_slot(l) +: 16] = marker(l, next_idle_count());
+                frame = make_frame(T_WRITE, 16'(tx_next - 1), ack_now(), probe.addr, payload);
                 tries++;
-            end while ((marker_like_words(frame) != 0 || probe_tags.exists(payload[56:0])) && tries < 16);
+            end while ((!probe_words_ok(frame) || probe_tags.exists(payload[56:0])) && tries < 16);
             probe_tags[payload[56:0]] = fe_frames_tx[port];
+
+            if (older) begin
+                fe_copy_frame[port] = fe_frames_tx[port];
+                ack_held = 8'(copy_word[7:0] + 8'd1);
+            end
             return frame;
         endfunction
 
+        // Payload bit of the marker word of lane l
+        function int marker_slot(int lane);
+            return (lane == 0) ? 48 : 16 * lane - 16;
+        endfunction
+
+        // Marker-like words only where the probe kind places them: the
+        // header word of lane 2 (sequence and acknowledge) or the payload
+        // words of the chosen lanes
+        function logic probe_words_ok(logic [127:0] frame);
+            logic allowed;
+            for (int l = 0; l < 4; l++)
+                for (int b = 0; b < 2; b++) begin
+                    if (fe_probe_kind[port] == PROBE_HEADER || fe_probe_kind[port] == PROBE_OLDER_HEADER)
+                        allowed = (l == 2 && b == 0);
+                    else if (fe_probe_kind[port] == PROBE_MARKERS)
+                        allowed = fe_probe_lanes[port][l] && (b == 0) == (l == 0);
+                    else
+                        allowed = 1'b0;
+                    if (!allowed && marker_like(frame[64 * (1 - b) + 16 * l +: 16], l))
+                        return 1'b0;
+                end
+            return 1'b1;
+        endfunction
+
         function void probe_answer(logic [1:0] status, logic [56:0] value);
             if (status != ST_OK || !probe_tags.exists(value)) begin
                 frame_error($sformatf("probe response status %0d value 0x%015h matches no copy sent", status, value));
@@ -326,7 +388,7 @@ package smi_far_end_pkg;
             overrun   = fe_overrun_next[port] && !credit_open();
 
             if (fe_idle_random[port] == 0)
-                idle_spacing = fe_idle_interval[port];
+                idle_spacing = current_spacing();
             if (nak_hold > 0)
                 nak_hold--;
 
@@ -400,6 +462,14 @@ package smi_far_end_pkg;
 
             if (frame[127:120] == T_IDLE || frame[127:120] == T_LINK_INIT) begin
                 frames_since_idle = 0;
+                fe_idle_count[port] = frame_count[2:0];
+                if (fe_trial_state[port] != TRIAL_OFF) begin
+                    fe_idle_frames[port].push_back(fe_frames_tx[port]);
+                    if (fe_idle_frames[port].size() > 1024)
+                        void'(fe_idle_frames[port].pop_front());
+                end
+                if (fe_idle_alternate[port] > 0)
+                    idle_turn = !idle_turn;
                 if (fe_idle_random[port] > 0)
                     idle_spacing = $urandom_range(fe_idle_random[port], 1);
             end else begin
@@ -437,6 +507,13 @@ package smi_far_end_pkg;
             int          slot;
             logic        second;
 
+            if (fe_clear[port]) begin
+                fe_clear[port] = 1'b0;
+                clear_link();
+                clear_transmit();
+                clear_receive();
+            end
+
             second = beat_phase;
             if (trial_reset_left > 0) begin
                 trial_reset_left--;
@@ -484,6 +561,7 @@ package smi_far_end_pkg;
                     end
 
                     frame = choose_frame();
+                    fe_seq_next[port] = tx_next;
                     if (marker_like_words(frame) != 0)
                         fe_marker_like[port]++;
                     beat = frame[127:64];
@@ -936,6 +1014,7 @@ package smi_far_end_pkg;
             end
             previous_beat    = beat;
             previous_beat_ns = cclk_rise_ns;
+            fe_rx_expected[port] = rx_expected;
         endfunction
 
         function new(int index);
diff --git a/tb/smi_tb_pkg.sv b/tb/smi_tb_pkg.sv
index 518b546..652a581 100644
--- a/tb/smi_tb_pkg.sv
+++ b/tb/smi_tb_pkg.sv
@@ -214,12 +214,14 @@ package smi_tb_pkg;
     real         hclk_period_ns;
     real         rx_ppm [PORTS];
     real         rx_phase_ns [PORTS];
+    logic        rx_rephase [PORTS];   // receive clock to take up rx_ppm and rx_phase_ns again
 
     // link behaviour
     logic        fe_enable        [PORTS];
     logic        fe_reset_request [PORTS];
     int          fe_idle_interval [PORTS];
     int          fe_idle_random   [PORTS];   // IDLE spacing drawn from 1 to this, 0 off
+    int          fe_idle_alternate [PORTS];  // IDLE spacings alternate between the interval and this, 0 off
     int          fe_link_delay    [PORTS];
     int          fe_lane_skew     [PORTS][4];
     int          fe_replay_timeout [PORTS];
@@ -250,6 +252,7 @@ package smi_tb_pkg;
     int          fe_old_tag       [PORTS];   // value bits 56:48 no response may carry, -1 off
     int          fe_recover_id    [PORTS];   // frames until a response to this id or later, -1 off
     logic        fe_fill_ack      [PORTS];   // ACK frames in place of IDLE when nothing is due
+    logic        fe_clear         [PORTS];   // far end back to its state at time 0
 
     // recovery trials
     int          fe_trial_state   [PORTS];
@@ -261,6 +264,8 @@ package smi_tb_pkg;
     int          fe_trial_step    [PORTS];   // beats added to the slipping lane
     int          fe_trial_skew    [PORTS][4];   // lane skew taken on during the reset
     logic [11:0] fe_trial_counter [PORTS];   // counter written by the probe
+    int          fe_probe_kind    [PORTS];   // one of the PROBE_ kinds
+    logic [3:0]  fe_probe_lanes   [PORTS];   // lanes whose payload word repeats a marker, PROBE_MARKERS
 
     // counts
     longint      fe_rsp_count      [PORTS];
@@ -299,8 +304,13 @@ package smi_tb_pkg;
     longint      fe_recover_frames [PORTS];
     longint      fe_fault_frame    [PORTS];   // first frame in error of the trial
     longint      fe_accept_frame   [PORTS];   // probe copy that the port accepted
+    longint      fe_copy_frame     [PORTS];   // probe copy with the older lane 2 marker, -1 none
     int          fe_trial_burst    [PORTS];   // frames corrupted, IDLE frames included
     int          fe_marker_like    [PORTS];   // frames sent with marker-like words
+    logic [2:0]  fe_idle_count     [PORTS];   // marker count of the last IDLE sent
+    longint      fe_idle_frames    [PORTS][$];   // IDLE frames sent during a trial
+    logic [15:0] fe_seq_next       [PORTS];   // next new request sequence of the far end
+    logic [15:0] fe_rx_expected    [PORTS];   // next response sequence the far end expects
 
     localparam logic [1:0] LS_SEND_INIT = 2'd0;
     localparam logic [1:0] LS_SEEN_INIT = 2'd1;
@@ -317,6 +327,18 @@ package smi_tb_pkg;
     localparam int FAULT_SLIP  = 1;
     localparam int FAULT_RESET = 2;
 
+    // Probe copies: marker-free, with the header word of lane 2 free to
+    // repeat a lane 2 marker, or with marker words in the payload. With
+    // PROBE_OLDER_HEADER only one copy repeats the lane 2 marker, one count
+    // older than the IDLE after it.
+    localparam int PROBE_PLAIN        = 0;
+    localparam int PROBE_HEADER       = 1;
+    localparam int PROBE_MARKERS      = 2;
+    localparam int PROBE_OLDER_HEADER = 3;
+
+    // The register bus is shared by the sequences of all four ports
+    logic        ahb_busy;
+
     function automatic void far_end_defaults(int p);
         gen_mode[p]       = 0;
         gen_remaining[p]  = 0;
@@ -334,6 +356,7 @@ package smi_tb_pkg;
         fe_reset_request[p] = 1'b0;
         fe_idle_interval[p] = 1024;
         fe_idle_random[p]   = 0;
+        fe_idle_alternate[p] = 0;
         fe_link_delay[p]    = 0;
         for (int l = 0; l < 4; l++)
             fe_lane_skew[p][l] = 0;
@@ -365,6 +388,7 @@ package smi_tb_pkg;
         fe_old_tag[p]         = -1;
         fe_recover_id[p]      = -1;
         fe_fill_ack[p]        = 1'b0;
+        fe_clear[p]           = 1'b0;
         fe_trial_state[p]     = TRIAL_OFF;
         fe_trial_fault[p]     = FAULT_CRC;
         fe_trial_phase[p]     = 0;
@@ -375,6 +399,8 @@ package smi_tb_pkg;
         for (int l = 0; l < 4; l++)
             fe_trial_skew[p][l] = 0;
         fe_trial_counter[p]   = '0;
+        fe_probe_kind[p]      = PROBE_PLAIN;
+        fe_probe_lanes[p]     = 4'b1101;
         fe_rsp_count[p]       = 0;
         fe_req_count[p]       = 0;
         fe_frames_rx[p]       = 0;
@@ -412,8 +438,13 @@ package smi_tb_pkg;
         fe_recover_frames[p]  = -1;
         fe_fault_frame[p]     = -1;
         fe_accept_frame[p]    = -1;
+        fe_copy_frame[p]      = -1;
         fe_trial_burst[p]     = 0;
         fe_marker_like[p]     = 0;
+        fe_idle_count[p]      = '0;
+        fe_idle_frames[p].delete();
+        fe_seq_next[p]        = '0;
+        fe_rx_expected[p]     = '0;
     endfunction
 
 endpackage
diff --git a/tb/smi_tb_runs.sv b/tb/smi_tb_runs.sv
index b69b439..674b28b 100644
--- a/tb/smi_tb_runs.sv
+++ b/tb/smi_tb_runs.sv
@@ -178,6 +178,9 @@ package smi_tb_runs_pkg;
             int   waited;
             logic last_ready;
             logic last_resp;
+            while (ahb_busy)
+                hclk_posedge();
+            ahb_busy = 1'b1;
             hclk_posedge();
             pin_hsel   = 1'b1;
             pin_htrans = 2'b10;
@@ -204,6 +207,7 @@ package smi_tb_runs_pkg;
                 waited++;
             end
             ahb_data_phase = 1'b0;
+            ahb_busy = 1'b0;
             rdata = pin_hrdata;
             error = pin_hresp;
             if (waited >= 400)
@@ -2309,6 +2313,8 @@ package smi_tb_runs_pkg;
         // the end.
         localparam int SPACING_TRIALS    = 24;
         localparam int SPACING_TRIALS_V4 = 48;   // IDLE every 4, 7 or 8 frames
+        localparam int SPACING_SIGNOFF    = 6;
+        localparam int SPACING_SIGNOFF_V4 = 12;
         localparam int SPACING_ALLOWANCE = 1;
         localparam int SPACING_GIVE_UP   = 512;
 
@@ -2483,7 +2489,10 @@ package smi_tb_runs_pkg;
         task spacing_block(input int p, input int spacing);
             int trials;
             cycles(1);
-            trials = (spacing inside {4, 7, 8}) ? SPACING_TRIALS_V4 : SPACING_TRIALS;
+            if (signoff_size)
+                trials = (spacing inside {4, 7, 8}) ? SPACING_SIGNOFF_V4 : SPACING_SIGNOFF;
+            else
+                trials = (spacing inside {4, 7, 8}) ? SPACING_TRIALS_V4 : SPACING_TRIALS;
             for (int t = 0; t < trials && !port_lost[p]; t++)
                 spacing_trial(p, spacing, t);
         endtask
@@ -2498,6 +2507,11 @@ package smi_tb_runs_pkg;
             int lost;
             int dropped;
             int masked;
+            int total_faults;
+            int total_worst;
+            int total_late;
+            int total_lost;
+            int total_masked;
 
             spacings = '{4, 7, 8, 2, 3, 5, 6, 16};
             rx_ppm      = '{200.0, -200.0, 0.0, 200.0};
@@ -2516,6 +2530,11 @@ package smi_tb_runs_pkg;
                 port_lost[p]       = 1'b0;
                 probe_written[p]   = 1'b0;
             end
+            total_faults = 0;
+            total_worst  = 0;
+            total_late   = 0;
+            total_lost   = 0;
+            total_masked = 0;
 
             foreach (spacings[s]) begin
                 phase($sformatf("faults with an IDLE every %0d frames, bound %0d frames", spacings[s], 11 + spacings[s]));
@@ -2565,8 +2584,20 @@ package smi_tb_runs_pkg;
                 $display("FIGURE lane_spacing_late_%0d %0d", spacings[s], late);
                 $display("FIGURE lane_spacing_lost_%0d %0d", spacings[s], lost + dropped);
                 $display("FIGURE lane_spacing_masked_%0d %0d", spacings[s], masked);
+                total_faults += faults;
+                total_worst   = worst > total_worst ? worst : total_worst;
+                total_late   += late;
+                total_lost   += lost + dropped;
+                total_masked += masked;
             end
 
+            // totals over the spacings
+            $display("FIGURE lane_spacing_faults %0d", total_faults);
+            $display("FIGURE lane_spacing_worst_frames %0d", total_worst);
+            $display("FIGURE lane_spacing_late %0d", total_late);
+            $display("FIGURE lane_spacing_lost %0d", total_lost);
+            $display("FIGURE lane_spacing_masked %0d", total_masked);
+
             // every counter read back at the normal spacing
             for (int p = 0; p < PORTS; p++) begin
                 fe_idle_interval[p] = 1024;
@@ -2576,11 +2607,577 @@ package smi_tb_runs_pkg;
             readback(12000);
         endtask
 
+        // --------------------------------------------------------------------
+        // Directed lane searches
+        // --------------------------------------------------------------------
+
+        // One fault of a directed case. Skews are three bits a lane, lane 0
+        // lowest, and apply to a receive reset.
+        typedef struct {
+            int          fault;
+            int          phase;
+            int          beat;
+            int          length;
+            int          lane;
+            int          step;
+            logic [11:0] skew;
+        } lane_fault_t;
+
+        // The bound is 4 + 6 + G + 1 frames from the first frame in error,
+        // where G is the gap that follows the last IDLE sent up to 9 frames
+        // after that frame, so that it equals the bound of the lane spacing
+        // run at a fixed spacing. One frame more is allowed, as there. Where
+        // the probe repeats marker words, each search may take that long
+        // and at most three searches may follow one fault.
+        localparam int DIRECTED_WATCH   = 1100;
+        localparam int COPY_SEARCHES    = 3;
+        localparam int DIRECTED_GIVE_UP = 2600;
+
+        int directed_faults    [PORTS];
+        int directed_failed    [PORTS];
+        int directed_worst     [PORTS];
+        int directed_late      [PORTS];
+        int directed_lost      [PORTS];
+        int directed_searches  [PORTS];   // faults with no search or too many
+        int directed_realigned [PORTS];   // faults with a search or CRC error in the watch
+
+        function automatic lane_fault_t crc_burst(int phase, int length);
+            lane_fault_t fault;
+            fault = '{FAULT_CRC, phase, 0, length, 0, 0, 12'd0};
+            return fault;
+        endfunction
+
+        function automatic lane_fault_t lane_slip(int phase, int beat, int lane, int step);
+            lane_fault_t fault;
+            fault = '{FAULT_SLIP, phase, beat, 0, lane, step, 12'd0};
+            return fault;
+        endfunction
+
+        function automatic lane_fault_t rx_reset(int phase, int beat, int length, logic [11:0] skew);
+            lane_fault_t fault;
+            fault = '{FAULT_RESET, phase, beat, length, 0, 0, skew};
+            return fault;
+        endfunction
+
+        function string fault_text(int p, lane_fault_t fault);
+            case (fault.fault)
+                FAULT_CRC:  return $sformatf("CRC burst over %0d frames at frame %0d", fault.length, fault.phase);
+                FAULT_SLIP: return $sformatf("slip of lane %0d by %0d beat at frame %0d beat %0d",
+                                             fault.lane, fault.step, fault.phase, fault.beat);
+                default:    return $sformatf("receive reset of %0d rxclk cycles into lane skew %0d%0d%0d%0d at frame %0d beat %0d",
+                                             fault.length, fault.skew[2:0], fault.skew[5:3], fault.skew[8:6], fault.skew[11:9],
+                                             fault.phase, fault.beat);
+            endcase
+        endfunction
+
+        // Last IDLE sent up to the given frame, and the gap after it
+        function int gap_after(int p, longint frame);
+            int index;
+            index = -1;
+            foreach (fe_idle_frames[p][i])
+                if (fe_idle_frames[p][i] <= frame)
+                    index = i;
+            if (index < 0)
+                return -1;
+            if (index + 1 >= fe_idle_frames[p].size())
+                return int'(fe_frames_tx[p] - fe_idle_frames[p][index]);
+            return int'(fe_idle_frames[p][index + 1] - fe_idle_frames[p][index]);
+        endfunction
+
+        // The acknowledge 0x80 + 8c next to sequence number 0x..BC is the
+        // lane 2 marker of count c in the request's header. Requests are
+        // sent until the far end expects the target response, the
+        // acknowledge is held there, and more requests follow up to sequence
+        // 0x..BB, so that the probe carries sequence 0x..BC.
+        task header_marker(input int p, input logic [7:0] target);
+            int waited;
+            cycles(1);
+            plain_requests(p, int'(8'(target - fe_seq_next[p][7:0])));
+            waited = 0;
+            while (!(port_idle(p) && fe_rx_expected[p][7:0] == target) && waited < 20000) begin
+                cycles(8);
+                waited += 8;
+            end
+            cycles(8);
+            fe_hold_ack[p] = 1'b1;
+            plain_requests(p, int'(8'(8'hBC - target)));
+            while (!port_idle(p) && waited < 20000) begin
+                cycles(8);
+                waited += 8;
+            end
+            if (fe_seq_next[p][7:0] != 8'hBC)
+                bench_error($sformatf("port %0d: sequence 0x%04h after %0d cycles, expected 0x..BC", p, fe_seq_next[p], waited));
+        endtask
+
+        // One fault and its recovery on port p, and then a watch with
+        // traffic in which no search may start and no CRC error may come
+        task directed_trial(input int p, input string name, input lane_fault_t fault, input int watch = DIRECTED_WATCH);
+            int          realigns;
+            int          crc_errors;
+            int          realigns_now;
+            int          crc_now;
+            int          waited;
+            int          gap;
+            int          bound;
+            int          searches;
+            int          most;
+            int          excess;
+            longint      first;
+            longint      recovery;
+            longint      limit;
+            string       where;
+            logic        repeats;
+            logic [15:0] copy_word;
+
+            cycles(1);
+            if (probe_written[p])
+                queue_request(p, OP_READ, {4'd0, probe_counter[p]}, 64'd0);
+            plain_requests(p, 8);
+            waited = 0;
+            while (!port_idle(p) && waited < 4000) begin
+                cycles(4);
+                waited += 4;
+            end
+            copy_word = marker(2, 3'(fe_idle_count[p] - 3'd1));
+            if (fe_probe_kind[p] == PROBE_HEADER)
+                header_marker(p, 8'h80 + {2'd0, fe_idle_count[p], 3'd0});
+            else if (fe_probe_kind[p] == PROBE_OLDER_HEADER)
+                header_marker(p, 8'(copy_word[7:0] - 8'd1));
+
+            fe_trial_fault[p]   = fault.fault;
+            fe_trial_phase[p]   = fault.phase;
+            fe_trial_beat[p]    = fault.beat;
+            fe_trial_length[p]  = fault.length;
+            fe_trial_lane[p]    = fault.lane;
+            fe_trial_step[p]    = fault.step;
+            for (int l = 0; l < 4; l++)
+                fe_trial_skew[p][l] = fault.skew[3 * l +: 3];
+            fe_trial_counter[p] = owned_counter(p, directed_faults[p] % 8, 121);
+            where = $sformatf("%s, port %0d, %0.0f ppm, lane skew %s, %s", name, p, rx_ppm[p], skew_text(p), fault_text(p, fault));
+
+            port_count(p, K_REALIGNS, realigns);
+            port_count(p, K_CRC_ERRORS, crc_errors);
+            fe_fault_frame[p]  = -1;
+            fe_accept_frame[p] = -1;
+            fe_copy_frame[p]   = -1;
+            fe_idle_frames[p].delete();
+            fe_trial_state[p]  = TRIAL_DRAIN;
+            waited = 0;
+            while (fe_fault_frame[p] < 0 && waited < 6000) begin
+                cycles(2);
+                waited += 2;
+            end
+            if (fe_fault_frame[p] < 0) begin
+                bench_error($sformatf("%s: fault not started after %0d cycles", where, waited));
+                directed_failed[p]++;
+                directed_lost[p]++;
+                fe_trial_state[p] = TRIAL_OFF;
+                fe_hold_ack[p] = 1'b0;
+                revive(p, where);
+                return;
+            end
+            directed_faults[p]++;
+
+            // recovery
+            limit = fe_fault_frame[p] + DIRECTED_GIVE_UP;
+            while (!(fe_trial_state[p] == TRIAL_DONE && fe_accept_frame[p] >= 0) && fe_frames_tx[p] < limit)
+                cycles(4);
+            fe_hold_ack[p] = 1'b0;
+            if (fe_accept_frame[p] < 0) begin
+                bench_error($sformatf("%s: no recovery in %0d frames from the first frame in error",
+                                      where, fe_frames_tx[p] - fe_fault_frame[p]));
+                directed_failed[p]++;
+                directed_lost[p]++;
+                directed_worst[p] = DIRECTED_GIVE_UP;
+                fe_trial_state[p] = TRIAL_OFF;
+                revive(p, where);
+                return;
+            end
+            fe_trial_state[p] = TRIAL_OFF;
+            probe_written[p]  = 1'b1;
+            probe_counter[p]  = fe_trial_counter[p];
+
+            excess   = (fault.fault == FAULT_CRC) ? fe_trial_burst[p] - 4 : 0;
+            first    = fe_fault_frame[p] + excess;
+            recovery = fe_accept_frame[p] - first + 1;
+            gap      = gap_after(p, first + 9);
+            port_count(p, K_REALIGNS, realigns_now);
+            port_count(p, K_CRC_ERRORS, crc_now);
+            searches = 16'(realigns_now - realigns);
+            repeats  = fe_probe_kind[p] == PROBE_HEADER || fe_probe_kind[p] == PROBE_MARKERS;
+            most     = repeats ? COPY_SEARCHES : 2;
+            bound    = (!repeats || searches < 1) ? 4 + 6 + gap + 1 : searches * (4 + 6 + gap + 1);
+            $display("%s: recovery in %0d frames, bound %0d, %0d searches", where, recovery, bound, searches);
+            if (int'(recovery) > directed_worst[p])
+                directed_worst[p] = int'(recovery);
+
+            // The older copy must reach the port while it searches. A copy
+            // that is itself accepted arrived after the alignment.
+            if (fe_probe_kind[p] == PROBE_OLDER_HEADER && (fe_copy_frame[p] < 0 || fe_accept_frame[p] <= fe_copy_frame[p])) begin
+                bench_error($sformatf("%s: %s", where, fe_copy_frame[p] < 0 ? "no older copy sent before the recovery"
+                                                                             : "older copy sent after the alignment"));
+                directed_failed[p]++;
+            end
+            if (gap < 0 || recovery > bound + SPACING_ALLOWANCE) begin
+                bench_error($sformatf("%s: recovery in %0d frames, bound %0d frames and %0d more allowed",
+                                      where, recovery, bound, SPACING_ALLOWANCE));
+                directed_failed[p]++;
+                directed_late[p]++;
+            end else if (searches < 1 || searches > most) begin
+                bench_error($sformatf("%s: %0d searches for one fault, expected 1 to %0d", where, searches, most));
+                directed_failed[p]++;
+                directed_searches[p]++;
+            end
+
+            // watch
+            limit = fe_frames_tx[p] + watch;
+            while (fe_frames_tx[p] < limit) begin
+                if (send_queue[p].size() < 4)
+                    plain_requests(p, 8);
+                cycles(32);
+            end
+            port_count(p, K_REALIGNS, realigns);
+            port_count(p, K_CRC_ERRORS, crc_errors);
+            if (realigns != realigns_now || crc_errors != crc_now) begin
+                bench_error($sformatf("%s: %0d searches and %0d CRC errors in the %0d frames after the recovery",
+                                      where, 16'(realigns - realigns_now), 16'(crc_errors - crc_now), watch));
+                directed_failed[p]++;
+                directed_realigned[p]++;
+            end
+        endtask
+
+        task directed_start(input string name);
+            bring_up(1'b1);
+            error_print_limit = 200;
+            for (int p = 0; p < PORTS; p++) begin
+                fe_naks_allowed[p] = 1'b1;
+                fe_fill_ack[p]     = 1'b1;
+                probe_written[p]   = 1'b0;
+                port_lost[p]       = 1'b0;
+                directed_faults[p]    = 0;
+                directed_failed[p]    = 0;
+                directed_worst[p]     = 0;
+                directed_late[p]      = 0;
+                directed_lost[p]      = 0;
+                directed_searches[p]  = 0;
+                directed_realigned[p] = 0;
+            end
+        endtask
+
+        task directed_finish(input string name);
+            int faults;
+            int failed;
+            int worst;
+            int late;
+            int lost;
+            int searches;
+            int realigned;
+            faults    = 0;
+            failed    = 0;
+            worst     = 0;
+            late      = 0;
+            lost      = 0;
+            searches  = 0;
+            realigned = 0;
+            for (int p = 0; p < PORTS; p++) begin
+                faults    += directed_faults[p];
+                failed    += directed_failed[p];
+                worst      = directed_worst[p] > worst ? directed_worst[p] : worst;
+                late      += directed_late[p];
+                lost      += directed_lost[p];
+                searches  += directed_searches[p];
+                realigned += directed_realigned[p];
+                fe_fill_ack[p]       = 1'b0;
+                fe_idle_interval[p]  = 1024;
+                fe_idle_alternate[p] = 0;
+                fe_probe_kind[p]     = PROBE_PLAIN;
+            end
+            $display("FIGURE %s_faults %0d", name, faults);
+            $display("FIGURE %s_failed %0d", name, failed);
+            $display("FIGURE %s_worst_frames %0d", name, worst);
+            $display("FIGURE %s_late %0d", name, late);
+            $display("FIGURE %s_lost %0d", name, lost);
+            $display("FIGURE %s_extra_searches %0d", name, searches);
+            $display("FIGURE %s_realigned %0d", name, realigned);
+            drain(6000);
+            readback(12000);
+        endtask
+
+        // Gaps of 1,024 and 4 frames between IDLE frames in turn, at +200
+        // ppm with lane 0 4 beats late. A CRC burst starts 6 frames before
+        // the IDLE that opens the short gap, so that the search cuts it on
+        // the early lanes only. The early lanes then wait at the next IDLE
+        // while the late lane reads on, and must not be left so full that
+        // the drift of the long gap overflows them. Whether it does depends
+        // on the phase of rxclk, which drifts from one fault to the next.
+        localparam int GAPS_FAULTS  = 4;
+        localparam int GAPS_SIGNOFF = 2;
+
+        task test_lane_gaps();
+            lane_fault_t faults [$];
+            repeat (signoff_size ? GAPS_SIGNOFF : GAPS_FAULTS)
+                faults.push_back(crc_burst(1018, 6));
+            for (int p = 0; p < PORTS; p++) begin
+                rx_ppm[p]      = 200.0;
+                rx_phase_ns[p] = 0.137 * p;
+                set_skew(p, 4, 0, 0, 0);
+                fe_idle_interval[p]  = 1024;
+                fe_idle_alternate[p] = 4;
+            end
+            directed_start("lane_gaps");
+            if (watchdog_ns < $realtime + 2.0e6)
+                watchdog_ns = $realtime + 2.0e6;
+            fork
+                foreach (faults[i]) directed_trial(0, "IDLE gaps of 1,024 and 4 frames", faults[i]);
+                foreach (faults[i]) directed_trial(1, "IDLE gaps of 1,024 and 4 frames", faults[i]);
+                foreach (faults[i]) directed_trial(2, "IDLE gaps of 1,024 and 4 frames", faults[i]);
+                foreach (faults[i]) directed_trial(3, "IDLE gaps of 1,024 and 4 frames", faults[i]);
+            join
+            directed_finish("lane_gaps");
+        endtask
+
+        // Words that repeat lane markers, with an IDLE every 8 frames so that
+        // every IDLE carries the same count. In lane_header the probe copies
+        // carry sequence number 0x..BC and an acknowledge of 0x80 + 8c, which
+        // is the lane 2 marker of the IDLE count c in the header, with no
+        // lane skew. In lane_payload one lane is a frame late and the probe
+        // repeats the markers of the next IDLE on three lanes of the payload.
+        //
+        // At the sign-off size each port takes its own two faults of the
+        // seven, so that the four ports share every fault between them.
+        localparam int COPIES_WATCH   = 64;
+        localparam int COPIES_SIGNOFF = 2;
+
+        task copies_port(input int p, input string name);
+            lane_fault_t faults [$];
+            lane_fault_t fault;
+            int          count;
+            cycles(1);
+            faults = '{crc_burst(2, 6), crc_burst(5, 6), crc_burst(7, 8), rx_reset(3, 0, 6, 12'd0),
+                       rx_reset(6, 1, 8, 12'd0), lane_slip(1, 0, p, 1), lane_slip(4, 1, p, -1)};
+            count = signoff_size ? COPIES_SIGNOFF : faults.size();
+            for (int i = 0; i < count; i++) begin
+                fault = faults[(count * p + i) % faults.size()];
+                if (fault.fault == FAULT_RESET)
+                    for (int l = 0; l < 4; l++)
+                        fault.skew[3 * l +: 3] = 3'(fe_lane_skew[p][l]);
+                if (fault.fault == FAULT_SLIP && fe_lane_skew[p][fault.lane] + fault.step < 0)
+                    fault.step = -fault.step;
+                directed_trial(p, $sformatf("%s, IDLE every %0d frames", name, fe_idle_interval[p]), fault, COPIES_WATCH);
+            end
+        endtask
+
+        task test_lane_copies(input logic header);
+            string name;
+            name = header ? "header word repeating the lane 2 marker" : "payload repeating the next markers";
+            rx_ppm      = '{0.0, 200.0, -200.0, 200.0};
+            rx_phase_ns = '{0.0, 0.137, 0.274, 0.411};
+            for (int p = 0; p < PORTS; p++) begin
+                fe_idle_interval[p] = 8;
+                fe_probe_kind[p]    = header ? PROBE_HEADER : PROBE_MARKERS;
+            end
+            if (header) begin
+                for (int p = 0; p < PORTS; p++)
+                    set_skew(p, 0, 0, 0, 0);
+            end else begin
+                set_skew(0, 2, 0, 0, 0);
+                set_skew(1, 0, 0, 2, 0);
+                set_skew(2, 0, 0, 2, 0);
+                set_skew(3, 0, 2, 0, 0);
+                fe_probe_lanes = '{4'b1101, 4'b1101, 4'b1101, 4'b0111};
+            end
+            directed_start(header ? "lane_header" : "lane_payload");
+            if (watchdog_ns < $realtime + 1.0e6)
+                watchdog_ns = $realtime + 1.0e6;
+            fork
+                copies_port(0, name);
+                copies_port(1, name);
+                copies_port(2, name);
+                copies_port(3, name);
+            join
+            directed_finish(header ? "lane_header" : "lane_payload");
+        endtask
+
+        // Searches at an IDLE every 4 frames that meet a match with a lane
+        // above 10 unread words, which the candidate change of the search
+        // refuses, and whose lanes then overflow. Each port takes one fault
+        // that led there in a random sweep, at +200 ppm, several times with a
+        // receive reset back to the first lane skew in between. The rxclk
+        // phases of the ports are spread over a cycle and drift on from one
+        // fault to the next.
+        localparam int RESTART_REPEATS = 6;
+        localparam int RESTART_SIGNOFF = 2;
+
+        task restart_port(input int p, input logic [11:0] start, input lane_fault_t fault);
+            cycles(1);
+            for (int r = 0; r < (signoff_size ? RESTART_SIGNOFF : RESTART_REPEATS); r++) begin
+                directed_trial(p, "IDLE every 4 frames", fault, 8);
+                directed_trial(p, "IDLE every 4 frames", rx_reset(1, 0, 6, start), 8);
+            end
+        endtask
+
+        task test_lane_restart();
+            logic [11:0] start [PORTS];
+            start = '{12'o0220, 12'o3102, 12'o2214, 12'o1123};
+            for (int p = 0; p < PORTS; p++) begin
+                rx_ppm[p]      = 200.0;
+                rx_phase_ns[p] = 0.2666 * p;
+                set_skew(p, start[p][2:0], start[p][5:3], start[p][8:6], start[p][11:9]);
+                fe_idle_interval[p] = 4;
+            end
+            directed_start("lane_restart");
+            if (watchdog_ns < $realtime + 1.0e6)
+                watchdog_ns = $realtime + 1.0e6;
+            fork
+                restart_port(0, start[0], lane_slip(3, 1, 0, 1));
+                restart_port(1, start[1], lane_slip(3, 1, 0, -1));
+                restart_port(2, start[2], rx_reset(0, 0, 8, 12'o1334));
+                restart_port(3, start[3], rx_reset(2, 1, 5, 12'o1144));
+            join
+            directed_finish("lane_restart");
+        endtask
+
+        // Loops of the released search found by the model of the search, one
+        // port each, with the fault swept over one IDLE interval: an IDLE
+        // every 4 frames with lane 0 a frame early, every 7 frames with no
+        // skew, every 8 frames with lane 0 a frame early, and every 8 frames
+        // after receive resets into lane 0 two beats late.
+        task traces_port(input int p);
+            lane_fault_t faults [$];
+            cycles(1);
+            for (int f = 0; f < fe_idle_interval[p]; f++)
+                if (p == 3)
+                    faults.push_back(rx_reset(f, f % 2, 5 + f % 4, 12'o0002));
+                else
+                    faults.push_back(crc_burst(f, 6));
+            foreach (faults[i])
+                directed_trial(p, $sformatf("model case, IDLE every %0d frames", fe_idle_interval[p]), faults[i], 16);
+        endtask
+
+        // A loop of the fixed search found by the model: an IDLE every 8
+        // frames, no skew, and a CRC burst of 4 frames whose search is under
+        // way when frame 7 arrives. That frame is the one probe copy whose
+        // header repeats the lane 2 marker, with the count before that of
+        // the IDLE. Each port starts the burst at its own frame of 5, 6, 7
+        // and 0, so that the fourth error falls in frames 0 to 3.
+        //
+        // Bursts from frames 1 to 4 are left out. After one from frames 1 to
+        // 3 the port still accepts the next frame and searches too late for
+        // the copy, and one from frame 4 runs into frame 7.
+        localparam int OLDER_WATCH = 32;
+
+        task older_copy_port(input int p);
+            int starts [PORTS];
+            starts = '{5, 6, 7, 0};
+            cycles(1);
+
+            // a slip to no skew, which the port recovers from by itself
+            fe_idle_interval[p] = 8;
+            fe_probe_kind[p]    = PROBE_OLDER_HEADER;
+            set_skew(p, 0, 0, 0, 0);
+            cycles(400);
+
+            directed_trial(p, "older lane 2 copy before the IDLE, IDLE every 8 frames", crc_burst(starts[p], 4), OLDER_WATCH);
+        endtask
+
+        task test_lane_traces();
+            fe_idle_interval = '{4, 7, 8, 8};
+            set_skew(0, 0, 2, 2, 2);
+            set_skew(1, 0, 0, 0, 0);
+            set_skew(2, 0, 2, 2, 2);
+            set_skew(3, 2, 0, 0, 0);
+            directed_start("lane_traces");
+            if (watchdog_ns < $realtime + 1.0e6)
+                watchdog_ns = $realtime + 1.0e6;
+            fork
+                begin traces_port(0); older_copy_port(0); end
+                begin traces_port(1); older_copy_port(1); end
+                begin traces_port(2); older_copy_port(2); end
+                begin traces_port(3); older_copy_port(3); end
+            join
+            directed_finish("lane_traces");
+        endtask
+
         // --------------------------------------------------------------------
         // Run selection
         // --------------------------------------------------------------------
 
+        // Every pin, clock and far end back to its state at time 0, with the
+        // counter values left in the SRAMs
+        task tile_reset();
+            phase("tile reset");
+            for (int p = 0; p < PORTS; p++) begin
+                fe_enable[p]          = 1'b0;
+                fe_dut_in_reset[p]    = 1'b1;
+                fe_restart_allowed[p] = 1'b1;
+                fe_restart_pending[p] = 1'b1;
+            end
+            cclk_posedge();
+            pin_crst_n   = 1'b0;
+            pin_rx_rst_n = 4'h0;
+            wait (!ahb_busy);
+            hclk_posedge();
+            pin_hresetn = 1'b0;
+            pin_hsel    = 1'b0;
+            pin_htrans  = 2'b00;
+            pin_haddr   = '0;
+            pin_hwrite  = 1'b0;
+            pin_hsize   = 3'd2;
+            pin_hwdata  = '0;
+            cycles(16);
+
+            for (int p = 0; p < PORTS; p++) begin
+                far_end_defaults(p);
+                fe_clear[p]    = 1'b1;
+                rx_ppm[p]      = 0.0;
+                rx_phase_ns[p] = 0.0;
+                rx_rephase[p]  = 1'b1;
+            end
+            for (int s = 0; s < HOT_SLOTS; s++) begin
+                hot_active[s] = 1'b0;
+                hot_records[s].delete();
+                hot_epoch_list[s].delete();
+            end
+            model_reset();
+            control_now = 4'hF;
+            error_print_limit = 30;
+            if (watchdog_ns < $realtime + 100000.0)
+                watchdog_ns = $realtime + 100000.0;
+        endtask
+
+        // The long runs of the lane search take a sign-off size with
+        // +size=signoff, and the full size otherwise
+        logic signoff_size = 1'b0;
+
+        // Tests joined by "+" run in order, with a tile reset between them
         task run(string name);
+            string tests [$];
+            string size;
+            int    start;
+            if ($value$plusargs("size=%s", size)) begin
+                if (size == "signoff")
+                    signoff_size = 1'b1;
+                else if (size != "full")
+                    bench_error($sformatf("unknown size %s, expected signoff or full", size));
+            end
+            if (signoff_size)
+                $display("sign-off size");
+            start = 0;
+            for (int i = 0; i <= name.len(); i++)
+                if (i == name.len() || name[i] == "+") begin
+                    tests.push_back(name.substr(start, i - 1));
+                    start = i + 1;
+                end
+            foreach (tests[t]) begin
+                if (t > 0)
+                    tile_reset();
+                if (tests.size() > 1)
+                    phase({"test ", tests[t]});
+                run_one(tests[t]);
+            end
+        endtask
+
+        task run_one(string name);
             case (name)
                 "workload":    test_workload();
                 "latency":     test_latency();
@@ -2595,6 +3192,11 @@ package smi_tb_runs_pkg;
                 "link_init":   test_link_init();
                 "port_disable": test_port_disable();
                 "lane_spacing": test_lane_spacing();
+                "lane_gaps":    test_lane_gaps();
+                "lane_header":  test_lane_copies(1'b1);
+                "lane_payload": test_lane_copies(1'b0);
+                "lane_restart": test_lane_restart();
+                "lane_traces":  test_lane_traces();
                 default:       bench_error($sformatf("unknown test %s", name));
             endcase
         endtask
