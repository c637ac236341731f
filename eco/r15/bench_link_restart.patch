--- a/tb/smi_far_end.sv
+++ b/tb/smi_far_end.sv
@@ -815,6 +815,12 @@
                 frame_error($sformatf("unlisted type 0x%02h", ftype));
                 return;
             end
+            fe_tx_frame[port]    = frame;
+            fe_tx_frame_ns[port] = first_beat_ns - real'(fe_link_delay[port]) * cclk_period_ns;
+            if (fe_watch[port]) begin
+                fe_watch_frames[port].push_back(frame);
+                fe_watch_ns[port].push_back(fe_tx_frame_ns[port]);
+            end
             if (frame[87:82] != 6'd0)
                 frame_error($sformatf("address bits 7:2 not zero in type 0x%02h", ftype));
 
diff -ruN a/tb/smi_tb_pkg.sv b/tb/smi_tb_pkg.sv
--- a/tb/smi_tb_pkg.sv
+++ b/tb/smi_tb_pkg.sv
@@ -253,6 +253,7 @@
     int          fe_recover_id    [PORTS];   // frames until a response to this id or later, -1 off
     logic        fe_fill_ack      [PORTS];   // ACK frames in place of IDLE when nothing is due
     logic        fe_clear         [PORTS];   // far end back to its state at time 0
+    logic        fe_watch         [PORTS];   // keep every frame from the port in fe_watch_frames
 
     // recovery trials
     int          fe_trial_state   [PORTS];
@@ -311,6 +312,10 @@
     longint      fe_idle_frames    [PORTS][$];   // IDLE frames sent during a trial
     logic [15:0] fe_seq_next       [PORTS];   // next new request sequence of the far end
     logic [15:0] fe_rx_expected    [PORTS];   // next response sequence the far end expects
+    logic [127:0] fe_tx_frame      [PORTS];   // last frame from the port with a good CRC
+    real         fe_tx_frame_ns    [PORTS];   // its first beat at the transmit pins
+    logic [127:0] fe_watch_frames  [PORTS][$];
+    real         fe_watch_ns       [PORTS][$];
 
     localparam logic [1:0] LS_SEND_INIT = 2'd0;
     localparam logic [1:0] LS_SEEN_INIT = 2'd1;
@@ -389,6 +394,7 @@
         fe_recover_id[p]      = -1;
         fe_fill_ack[p]        = 1'b0;
         fe_clear[p]           = 1'b0;
+        fe_watch[p]           = 1'b0;
         fe_trial_state[p]     = TRIAL_OFF;
         fe_trial_fault[p]     = FAULT_CRC;
         fe_trial_phase[p]     = 0;
@@ -445,6 +451,10 @@
         fe_idle_frames[p].delete();
         fe_seq_next[p]        = '0;
         fe_rx_expected[p]     = '0;
+        fe_tx_frame[p]        = '0;
+        fe_tx_frame_ns[p]     = 0.0;
+        fe_watch_frames[p].delete();
+        fe_watch_ns[p].delete();
     endfunction
 
 endpackage
diff -ruN a/tb/smi_tb_runs.sv b/tb/smi_tb_runs.sv
--- a/tb/smi_tb_runs.sv
+++ b/tb/smi_tb_runs.sv
@@ -2081,6 +2081,211 @@
         endtask
 
         // --------------------------------------------------------------------
+        // Link restart: fields of every LINK_INIT up to the next link-up
+        // --------------------------------------------------------------------
+
+        localparam int RESTART_PORT    = 1;
+        localparam int RESTART_ROUNDS  = 4;
+        localparam int RESTART_TIMEOUT = 128;
+
+        localparam int RESTART_ENABLE  = 0;
+        localparam int RESTART_FAR_END = 1;
+
+        // Requests sent by the far end before the link last came up
+        longint link_up_requests;
+
+        // Index of the nearest cclk rise, the first rise being 0
+        function longint cclk_index(real time_ns);
+            return longint'($floor((time_ns - cclk_period_ns / 2.0) / cclk_period_ns + 0.5));
+        endfunction
+
+        // Credit count of the last frame against the requests since link-up
+        task expect_credit(input int p, input string what);
+            logic [7:0] expected;
+            cycles(20);
+            expected = 8'(fe_req_count[p] - link_up_requests);
+            if (fe_tx_frame[p][95:88] !== expected)
+                bench_error($sformatf("%s: port %0d sends credit count %0d, expected %0d",
+                                      what, p, fe_tx_frame[p][95:88], expected));
+        endtask
+
+        task send_requests(input int p, input int count, input string what);
+            gen_mode[p]      = 1;
+            gen_bank_mask[p] = 8'hFF;
+            gen_read_pct[p]  = 40;
+            gen_write_pct[p] = 30;
+            gen_remaining[p] = count;
+            drain_ports(4'(1 << p), 4000);
+            expect_credit(p, what);
+        endtask
+
+        // The enable write starts at an hclk edge early in a cclk cycle, so
+        // that it reaches the port a fixed number of cycles after that edge.
+        // The edge is chosen so that the next cclk rise is cycle slot, modulo
+        // 4, counted from the first beat of a transmit frame. Slots 0 to 3
+        // thus move the restart one cycle each against the frame boundaries.
+        // The window suits hclk at 3.75 cclk cycles. At a clock period whose
+        // edges never fall in it, only the slot is kept after 256 edges.
+        task wait_enable_slot(input int p, input int slot);
+            longint frame;
+            real    position;
+            real    fraction;
+            frame = cclk_index(fe_tx_frame_ns[p]);
+            for (int edges = 0; edges < 1024; edges++) begin
+                hclk_posedge();
+                position = ($realtime - cclk_period_ns / 2.0) / cclk_period_ns;
+                fraction = position - $floor(position);
+                if ((longint'($floor(position)) + 1 - frame) % 4 == slot
+                    && (edges >= 256 || (fraction >= 0.03 && fraction <= 0.22)))
+                    return;
+            end
+            bench_error($sformatf("port %0d: no hclk edge found for restart slot %0d", p, slot));
+        endtask
+
+        task watch_start(input int p);
+            fe_watch_frames[p].delete();
+            fe_watch_ns[p].delete();
+            fe_watch[p] = 1'b1;
+        endtask
+
+        // Every LINK_INIT since the restart must carry a credit count,
+        // acknowledge and sequence number of 0. After an enable fall the seen
+        // bit stays 0 up to quiet_end_ns and never falls once set. After a
+        // far-end reset the port flushes into SEEN_INIT and sends seen = 1
+        // only. The watch ends 40 cycles after the far end is back in RUN,
+        // when the port must have left SEEN_INIT.
+        task watch_finish(input int p, input int kind, input real quiet_end_ns, input string what);
+            logic [127:0] frame;
+            real          sent_ns;
+            int           frames;
+            int           unseen;
+            logic         seen;
+
+            cycles(40);
+            fe_watch[p] = 1'b0;
+            frames = 0;
+            unseen = 0;
+            seen   = 1'b0;
+            for (int i = 0; i < fe_watch_frames[p].size(); i++) begin
+                frame   = fe_watch_frames[p][i];
+                sent_ns = fe_watch_ns[p][i];
+                if (frame[127:120] != T_LINK_INIT)
+                    continue;
+                frames++;
+                if (frame[95:88] != 8'd0)
+                    bench_error($sformatf("%s: LINK_INIT %0d at %0.1f ns carries credit count %0d, expected 0 (frame %032h)",
+                                          what, frames, sent_ns, frame[95:88], frame));
+                if (frame[119:105] != 15'd0 || frame[103:96] != 8'd0 || frame[87:80] != 8'd0)
+                    bench_error($sformatf("%s: LINK_INIT %0d at %0.1f ns has bits 119:105 0x%04h, acknowledge 0x%02h, bits 87:80 0x%02h, expected 0",
+                                          what, frames, sent_ns, frame[119:105], frame[103:96], frame[87:80]));
+                if (kind == RESTART_FAR_END && !frame[104])
+                    bench_error($sformatf("%s: LINK_INIT %0d at %0.1f ns has seen = 0 after the flush", what, frames, sent_ns));
+                if (kind == RESTART_ENABLE && frame[104] && sent_ns < quiet_end_ns)
+                    bench_error($sformatf("%s: LINK_INIT %0d at %0.1f ns has seen = 1 in SEND_INIT", what, frames, sent_ns));
+                if (kind == RESTART_ENABLE && !frame[104] && seen)
+                    bench_error($sformatf("%s: LINK_INIT %0d at %0.1f ns has seen = 0 after seen = 1", what, frames, sent_ns));
+                if (!frame[104])
+                    unseen++;
+                seen = seen | frame[104];
+            end
+            phase($sformatf("%s: %0d LINK_INIT frames checked, %0d with seen = 0", what, frames, unseen));
+
+            if (frames == 0)
+                bench_error($sformatf("%s: no LINK_INIT from port %0d after the restart", what, p));
+            else if (kind == RESTART_ENABLE && unseen == 0)
+                bench_error($sformatf("%s: no LINK_INIT with seen = 0 from port %0d", what, p));
+            if (fe_watch_frames[p].size() > 0 && fe_watch_frames[p][$][127:120] == T_LINK_INIT)
+                bench_error($sformatf("%s: port %0d still in link initialization at the end of the watch", what, p));
+        endtask
+
+        // Enable low for 40 cycles after the far end has seen the restart
+        task enable_restart(input int p, input int slot);
+            string what;
+            real   raised_ns;
+            int    waited;
+
+            what = $sformatf("enable restart of port %0d in slot %0d", p, slot);
+            phase(what);
+            send_requests(p, 40 + slot, what);
+
+            wait_enable_slot(p, slot);
+            watch_start(p);
+            set_control(32'(4'hF & ~4'(1 << p)));
+            waited = 0;
+            while (fe_restart_pending[p] && waited < 2000) begin
+                cycles(2);
+                waited += 2;
+            end
+            if (fe_restart_pending[p])
+                bench_error($sformatf("%s: far end saw no LINK_INIT after the enable fell", what));
+            link_up_requests = fe_req_count[p];
+
+            // The rise can reach the port before the bus write ends, so the
+            // quiet time is counted from the start of the write
+            cycles(40);
+            raised_ns = $realtime;
+            set_control(32'hF);
+            wait_links_up(4'(1 << p), 3000);
+            expect_init_exchanges(4'(1 << p), init_marks, what);
+            fe_restart_allowed[p] = 1'b0;
+            watch_finish(p, RESTART_ENABLE, raised_ns + real'(RESTART_TIMEOUT - 4) * cclk_period_ns, what);
+            send_requests(p, 6, {what, ", after the link-up"});
+        endtask
+
+        task far_end_restart(input int p, input int round);
+            string what;
+            int    restarts;
+            int    waited;
+
+            what = $sformatf("far-end reset of port %0d, round %0d", p, round);
+            phase(what);
+            send_requests(p, 40 + round, what);
+
+            // One rxclk rise is left out, so that the port reads every later
+            // beat one cycle later against its own transmit frames
+            rx_rephase[p] = 1'b1;
+            cycles(20);
+
+            restarts = fe_restarts[p];
+            watch_start(p);
+            fe_reset_request[p] = 1'b1;
+            waited = 0;
+            while (fe_restarts[p] == restarts && waited < 100) begin
+                cycles(2);
+                waited += 2;
+            end
+            link_up_requests = fe_req_count[p];
+            wait_links_up(4'(1 << p), 3000);
+            watch_finish(p, RESTART_FAR_END, 0.0, what);
+            send_requests(p, 6, {what, ", after the link-up"});
+        endtask
+
+        // The quiet time is cut to 128 cycles with every link disabled
+        task test_link_restart();
+            int p;
+            p = RESTART_PORT;
+            bring_up(1'b1);
+            for (int q = 0; q < PORTS; q++)
+                fe_restart_allowed[q] = 1'b1;
+            set_control(32'h0);
+            set_replay_timeout(RESTART_TIMEOUT);
+            set_control(32'hF);
+            wait_links_up(4'hF, 3000);
+            for (int q = 0; q < PORTS; q++)
+                fe_restart_allowed[q] = 1'b0;
+            clear_port_counts(7'h7F);
+            link_up_requests = fe_req_count[p];
+
+            for (int slot = 0; slot < RESTART_ROUNDS; slot++)
+                enable_restart(p, slot);
+            for (int round = 0; round < RESTART_ROUNDS; round++)
+                far_end_restart(p, round);
+
+            expect_quiet(p, 2 * RESTART_ROUNDS, "link restarts", 1'b1, 0);
+            readback(8000);
+        endtask
+
+        // --------------------------------------------------------------------
         // Link recovery: NAK per error, replay order and start, ACK frames
         // --------------------------------------------------------------------
 
@@ -3191,6 +3396,7 @@
                 "order":       test_order();
                 "link_init":   test_link_init();
                 "port_disable": test_port_disable();
+                "link_restart": test_link_restart();
                 "lane_spacing": test_lane_spacing();
                 "lane_gaps":    test_lane_gaps();
                 "lane_header":  test_lane_copies(1'b1);
