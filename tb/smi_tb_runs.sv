// ============================================================================
// smi_tb_runs.sv
// Test sequences of the tile testbench
// ============================================================================

`timescale 1ns/1ps

package smi_tb_runs_pkg;

    import smi_tb_pkg::*;
    import smi_ref_model_pkg::*;

    // Tasks live in a class so that each is compiled once rather than at
    // every call.
    class smi_tb_runs;

        logic [3:0] control_now = 4'hF;
        int         init_marks [PORTS];

        // Clock edges are counted by the clock generators, and the sequences
        // wait on the counts.
        task cclk_posedge();
            longint count;
            count = cclk_rises;
            wait (cclk_rises != count);
        endtask

        task hclk_posedge();
            longint count;
            count = hclk_rises;
            wait (hclk_rises != count);
        endtask

        task rx_negedge(int p);
            longint count;
            count = rxclk_falls[p];
            wait (rxclk_falls[p] != count);
        endtask

        task rx_posedge(int p);
            longint count;
            count = rxclk_rises[p];
            wait (rxclk_rises[p] != count);
        endtask

        // --------------------------------------------------------------------
        // Register map
        // --------------------------------------------------------------------

        localparam logic [11:0] R_ID             = 12'h000;
        localparam logic [11:0] R_CONTROL        = 12'h004;
        localparam logic [11:0] R_REPLAY_TIMEOUT = 12'h008;
        localparam logic [11:0] R_STATUS         = 12'h00C;
        localparam logic [11:0] R_INIT_INDEX     = 12'h010;
        localparam logic [11:0] R_INIT_DATA_LO   = 12'h014;
        localparam logic [11:0] R_INIT_DATA_HI   = 12'h018;
        localparam logic [11:0] R_INIT_CMD       = 12'h01C;
        localparam logic [11:0] R_INIT_STATUS    = 12'h020;
        localparam logic [11:0] R_ECC_FLIP       = 12'h024;
        localparam logic [11:0] R_PORT_COUNTS    = 12'h100;
        localparam logic [11:0] R_ECC_COUNTS     = 12'h200;

        localparam int K_CRC_ERRORS    = 0;
        localparam int K_SEQ_ERRORS    = 1;
        localparam int K_NAKS_SENT     = 2;
        localparam int K_NAKS_RECEIVED = 3;
        localparam int K_REPLAYS       = 4;
        localparam int K_REALIGNS      = 5;
        localparam int K_LINK_UPS      = 6;

        localparam logic [31:0] ID_VALUE = 32'h534D4901;

        // --------------------------------------------------------------------
        // Waits
        // --------------------------------------------------------------------

        task cycles(int count);
            repeat (count) cclk_posedge();
        endtask

        task hcycles(int count);
            repeat (count) hclk_posedge();
        endtask

        function longint responses_total();
            longint total;
            total = 0;
            for (int p = 0; p < PORTS; p++)
                total += fe_rsp_count[p];
            return total;
        endfunction

        task wait_links_up(logic [3:0] mask, int limit);
            int waited;
            waited = 0;
            while (waited < limit) begin
                logic up;
                up = 1'b1;
                for (int p = 0; p < PORTS; p++)
                    if (mask[p] && (fe_state[p] != LS_RUN || fe_restart_pending[p]))
                        up = 1'b0;
                if (up)
                    return;
                cycles(10);
                waited += 10;
            end
            for (int p = 0; p < PORTS; p++)
                if (mask[p] && (fe_state[p] != LS_RUN || fe_restart_pending[p]))
                    bench_error($sformatf("port %0d link not up after %0d cycles (far-end state %0d)", p, limit, fe_state[p]));
        endtask

        function logic port_idle(int p);
            return send_queue[p].size() == 0 && (gen_mode[p] == 0 || gen_remaining[p] == 0) && fe_outstanding[p] == 0;
        endfunction

        task stop_traffic();
            for (int p = 0; p < PORTS; p++)
                gen_remaining[p] = 0;
        endtask

        task drain_ports(logic [3:0] mask, int limit);
            int waited;
            logic idle;
            waited = 0;
            do begin
                idle = 1'b1;
                for (int p = 0; p < PORTS; p++)
                    if (mask[p] && !port_idle(p))
                        idle = 1'b0;
                if (!idle) begin
                    cycles(10);
                    waited += 10;
                end
            end while (!idle && waited < limit);
            if (!idle)
                for (int p = 0; p < PORTS; p++)
                    if (mask[p] && !port_idle(p))
                        bench_error($sformatf("port %0d not drained after %0d cycles: %0d queued, %0d outstanding",
                                              p, limit, send_queue[p].size(), fe_outstanding[p]));
            for (int p = 0; p < PORTS; p++)
                if (mask[p])
                    gen_mode[p] = 0;
        endtask

        task drain(int limit);
            drain_ports(4'hF, limit);
        endtask

        // Traffic of one kind on the ports in mask
        task traffic(logic [3:0] mask, int mode, logic [7:0] banks, int read_pct, int write_pct);
            for (int p = 0; p < PORTS; p++) begin
                if (!mask[p])
                    continue;
                gen_mode[p]      = mode;
                gen_remaining[p] = -1;
                gen_bank_mask[p] = banks;
                gen_read_pct[p]  = read_pct;
                gen_write_pct[p] = write_pct;
            end
        endtask

        // Responses per cycle in percent of the given full rate
        task measure_rate(int window, real full_rate, output real percent);
            longint start;
            start = responses_total();
            cycles(window);
            percent = 100.0 * real'(responses_total() - start) / (real'(window) * full_rate);
        endtask

        // --------------------------------------------------------------------
        // AHB-Lite master
        // --------------------------------------------------------------------

        // Pins written after a rising edge reach the design at the next falling
        // edge, half a period from either rising edge
        task ahb_access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
            int   waited;
            logic last_ready;
            logic last_resp;
            hclk_posedge();
            pin_hsel   = 1'b1;
            pin_htrans = 2'b10;
            pin_haddr  = addr;
            pin_hwrite = write;
            pin_hsize  = size;
            waited = 0;
            hclk_posedge();
            while (!pin_hreadyout && waited < 400) begin
                hclk_posedge();
                waited++;
            end
            ahb_data_phase = 1'b1;
            pin_hsel   = 1'b0;
            pin_htrans = 2'b00;
            pin_hwdata = wdata;
            last_ready = 1'b1;
            last_resp  = 1'b0;
            hclk_posedge();
            while (!pin_hreadyout && waited < 400) begin
                last_ready = pin_hreadyout;
                last_resp  = pin_hresp;
                hclk_posedge();
                waited++;
            end
            ahb_data_phase = 1'b0;
            rdata = pin_hrdata;
            error = pin_hresp;
            if (waited >= 400)
                bench_error($sformatf("AHB access to 0x%03h not answered in 400 hclk cycles", addr));
            if (error && (last_ready || !last_resp))
                bench_error($sformatf("AHB ERROR to 0x%03h without its first cycle", addr));
        endtask

        task reg_read(input logic [11:0] addr, output logic [31:0] data);
            logic error;
            ahb_access(1'b0, addr, 3'd2, 32'd0, data, error);
            if (error)
                bench_error($sformatf("read of register 0x%03h answered ERROR", addr));
        endtask

        task reg_write(input logic [11:0] addr, input logic [31:0] data);
            logic [31:0] unused;
            logic        error;
            ahb_access(1'b1, addr, 3'd2, data, unused, error);
            if (error)
                bench_error($sformatf("write of register 0x%03h answered ERROR", addr));
        endtask

        task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
            logic [31:0] data;
            reg_read(addr, data);
            if (data !== expected)
                bench_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
        endtask

        task expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
            logic [31:0] data;
            logic        error;
            ahb_access(write, addr, size, 32'hFFFF_FFFF, data, error);
            if (!error)
                bench_error($sformatf("%s: access to 0x%03h (write %0d, size %0d) not answered ERROR", what, addr, write, size));
        endtask

        // Link enable; a port whose enable falls restarts its link
        task set_control(input logic [31:0] value);
            init_marks = fe_init_exchanges;
            for (int p = 0; p < PORTS; p++)
                if (!value[p] && control_now[p]) begin
                    fe_restart_allowed[p] = 1'b1;
                    fe_restart_pending[p] = 1'b1;
                    fe_init_check[p]      = 1;
                end
            reg_write(R_CONTROL, value);
            control_now = value[3:0];
        endtask

        // The far end keeps the port's quiet time after its own reset
        task set_replay_timeout(input int value);
            reg_write(R_REPLAY_TIMEOUT, 32'(value));
            for (int p = 0; p < PORTS; p++)
                fe_quiet_cycles[p] = value;
        endtask

        function logic [11:0] port_count_addr(int p, int k);
            return R_PORT_COUNTS + 12'(32 * p + 4 * k);
        endfunction

        task port_count(input int p, input int k, output int value);
            logic [31:0] data;
            reg_read(port_count_addr(p, k), data);
            value = data;
            if (data[31:16] != 16'd0)
                bench_error($sformatf("port %0d count %0d reads 0x%08h, above 16 bits", p, k, data));
        endtask

        // Only the port counts named in kinds, bit k for count k
        task clear_port_counts(input logic [6:0] kinds);
            for (int p = 0; p < PORTS; p++)
                for (int k = 0; k < 7; k++)
                    if (kinds[k])
                        reg_write(port_count_addr(p, k), 32'd0);
        endtask

        task clear_ecc_counts();
            for (int b = 0; b < 8; b++)
                reg_write(R_ECC_COUNTS + 12'(4 * b), 32'd0);
        endtask

        task clear_counts();
            for (int p = 0; p < PORTS; p++)
                for (int k = 0; k < 7; k++)
                    reg_write(port_count_addr(p, k), 32'd0);
            for (int b = 0; b < 8; b++)
                reg_write(R_ECC_COUNTS + 12'(4 * b), 32'd0);
        endtask

        task wait_init_done(input int limit_ns);
            logic [31:0] data;
            real         start;
            start = $realtime;
            do
                reg_read(R_STATUS, data);
            while (data[8] && $realtime - start < limit_ns);
            if (data[8])
                bench_error($sformatf("initialization still busy after %0d ns", limit_ns));
        endtask

        // Initialization write with optional codeword bit flips
        task init_write(input logic [11:0] counter, input logic [56:0] value, input logic [14:0] flips);
            reg_write(R_INIT_INDEX, {20'd0, counter});
            reg_write(R_INIT_DATA_LO, value[31:0]);
            reg_write(R_INIT_DATA_HI, {7'd0, value[56:32]});
            reg_write(R_ECC_FLIP, {17'd0, flips});
            reg_write(R_INIT_CMD, 32'd2);
            wait_init_done(4000);
            reg_expect(R_ECC_FLIP, {17'd0, flips & 15'h3F3F}, "flip enables cleared after WRITE");
            model_value[counter] = value;
            model_known[counter] = 1'b1;
            model_flaw[counter]  = 2'(32'(flips[6]) + 32'(flips[14]));
            if (flips[6] && flips[14] && flips[5:0] == flips[13:8])
                model_flaw[counter] = 2'd0;
        endtask

        task init_read(input logic [11:0] counter, output logic [56:0] value, output logic [1:0] status);
            logic [31:0] low;
            logic [31:0] high;
            logic [31:0] stat;
            reg_write(R_INIT_INDEX, {20'd0, counter});
            reg_write(R_INIT_CMD, 32'd1);
            wait_init_done(4000);
            reg_read(R_INIT_DATA_LO, low);
            reg_read(R_INIT_DATA_HI, high);
            reg_read(R_INIT_STATUS, stat);
            value  = {high[24:0], low};
            status = stat[1:0];
            if (high[31:25] != 7'd0 || stat[31:2] != 30'd0)
                bench_error($sformatf("initialization read of 0x%03h: unused bits set (0x%08h, 0x%08h)", counter, high, stat));
        endtask

        // Initialization read checked against the model
        task init_check(input logic [11:0] counter, input string what);
            logic [56:0] value;
            logic [1:0]  status;
            logic [1:0]  expected_status;
            logic [56:0] expected_value;
            init_read(counter, value, status);
            expected_value  = model_value[counter];
            expected_status = ST_OK;
            if (model_flaw[counter] == 2'd1)
                expected_status = ST_CORR;
            if (model_flaw[counter] == 2'd2) begin
                expected_status = ST_UNCORR;
                expected_value  = '0;
            end
            if (model_known[counter] && (value !== expected_value || status !== expected_status))
                bench_error($sformatf("%s: initialization read of 0x%03h gave status %0d value 0x%015h, expected status %0d value 0x%015h",
                                      what, counter, status, value, expected_status, expected_value));
        endtask

        // On an idle tile STATUS bit 8 must fall within 1.0 us of the
        // command. The bound is taken from the end of the INIT_CMD write, and
        // only a STATUS read that starts after it must find bit 8 low.
        localparam real CLEAR_ALL_LIMIT_NS = 1000.0;

        task wait_clear_done(input real issued_ns, input int limit_ns, input logic idle_tile);
            logic [31:0] data;
            real         start_ns;
            logic        late;
            late = 1'b0;
            do begin
                start_ns = $realtime;
                reg_read(R_STATUS, data);
                if (data[8] && start_ns - issued_ns >= CLEAR_ALL_LIMIT_NS)
                    late = 1'b1;
            end while (data[8] && $realtime - issued_ns < limit_ns);
            if (data[8])
                bench_error($sformatf("clear-all still busy after %0d ns", limit_ns));
            if (idle_tile) begin
                $display("FIGURE clear_all_ns %0.0f", $realtime - issued_ns);
                if (late)
                    bench_error($sformatf("clear-all on an idle tile busy %0.0f ns after the command, limit %0.0f ns",
                                          start_ns - issued_ns, CLEAR_ALL_LIMIT_NS));
            end
        endtask

        task clear_all(input int limit_ns, input logic idle_tile = 1'b0);
            reg_write(R_INIT_CMD, 32'd3);
            wait_clear_done($realtime, limit_ns, idle_tile);
        endtask

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        task core_reset_assert();
            init_marks = fe_init_exchanges;
            for (int p = 0; p < PORTS; p++) begin
                fe_dut_in_reset[p]    = 1'b1;
                fe_restart_allowed[p] = 1'b1;
                fe_restart_pending[p] = 1'b1;
            end
            cclk_posedge();
            pin_crst_n = 1'b0;
        endtask

        task core_reset_release();
            cclk_posedge();
            pin_crst_n = 1'b1;
            control_now = 4'hF;
            for (int p = 0; p < PORTS; p++) begin
                fe_dut_in_reset[p] = 1'b0;
                fe_quiet_cycles[p] = 1024;
            end
        endtask

        task bring_up(input logic do_clear);
            model_reset();
            for (int p = 0; p < PORTS; p++) begin
                fe_enable[p] = 1'b1;
                fe_restart_allowed[p] = 1'b1;
            end
            cycles(12);
            hclk_posedge();
            pin_hresetn = 1'b1;
            for (int p = 0; p < PORTS; p++) begin
                rx_negedge(p);
                pin_rx_rst_n[p] = 1'b1;
            end
            core_reset_release();
            wait_links_up(4'hF, 3000);
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            reg_expect(R_ID, ID_VALUE, "identification");
            expect_init_exchanges(4'hF, '{0, 0, 0, 0}, "bring-up");
            if (do_clear) begin
                clear_all(20000, 1'b1);
                model_clear_all();
            end
        endtask

        // Every port sent LINK_INIT alone up to its exchange since the marks
        task expect_init_exchanges(input logic [3:0] mask, input int marks [PORTS], input string what);
            for (int p = 0; p < PORTS; p++)
                if (mask[p] && (fe_init_exchanges[p] <= marks[p] || fe_init_check[p] != 0))
                    bench_error($sformatf("%s: port %0d LINK_INIT exchange not seen by the far end (%0d checked, check state %0d)",
                                          what, p, fe_init_exchanges[p] - marks[p], fe_init_check[p]));
        endtask

        // --------------------------------------------------------------------
        // Checks used by several runs
        // --------------------------------------------------------------------

        // Read back every counter the model knows, each from the port that owns it
        task readback(input int limit);
            int p;
            for (int c = 0; c < COUNTERS; c++) begin
                if (!model_touched[c] || !model_known[c])
                    continue;
                p = (c[8:0] >= 16) ? c[1:0] : c[3:2];
                queue_request(p, OP_READ, {4'd0, c[11:0]}, 64'd0);
            end
            drain(limit);
        endtask

        task expect_count(input int p, input int k, input int expected, input string what);
            int value;
            port_count(p, k, value);
            if (value != expected)
                bench_error($sformatf("%s: port %0d count %0d is %0d, expected %0d", what, p, k, value, expected));
        endtask

        task expect_count_range(input int p, input int k, input int low, input int high, input string what);
            int value;
            port_count(p, k, value);
            if (value < low || value > high)
                bench_error($sformatf("%s: port %0d count %0d is %0d, expected %0d to %0d", what, p, k, value, low, high));
        endtask

        // --------------------------------------------------------------------
        // Common steps
        // --------------------------------------------------------------------

        function void phase(string name);
            $display("%8.2f us  %s", $realtime / 1000.0, name);
        endfunction

        function void queue_expect(int p, logic [1:0] op, logic [11:0] counter, logic [63:0] payload,
                                   logic [56:0] value, logic [1:0] status);
            request_t req;
            req = '0;
            req.op      = op;
            req.addr    = {4'd0, counter};
            req.payload = payload;
            req.check   = CHECK_EXACT;
            req.value   = value;
            req.status  = status;
            req.id      = next_request_id++;
            send_queue[p].push_back(req);
        endfunction

        // Counts of a port that saw no fault
        // Requests that reach a port in SEND_INIT after a core reset may or may
        // not count as sequence errors, so those checks leave SEQ_ERRORS out.
        // A negative realigns leaves REALIGNS unchecked. A search in the
        // middle of traffic can stop at payload words that look like lane
        // markers and end in a second search, so only searches on IDLE and
        // LINK_INIT frames have an exact count.
        task expect_quiet(input int p, input int link_ups, input string what, input logic strict = 1'b1,
                          input int realigns = -1);
            expect_count(p, K_CRC_ERRORS, 0, what);
            if (strict)
                expect_count(p, K_SEQ_ERRORS, 0, what);
            expect_count(p, K_NAKS_SENT, 0, what);
            expect_count(p, K_NAKS_RECEIVED, 0, what);
            expect_count(p, K_REPLAYS, 0, what);
            if (realigns >= 0)
                expect_count(p, K_REALIGNS, realigns, what);
            expect_count(p, K_LINK_UPS, link_ups, what);
        endtask

        task expect_ecc_counts(input int corrected [8], input int uncorrectable [8], input string what);
            logic [31:0] data;
            for (int b = 0; b < 8; b++) begin
                reg_read(R_ECC_COUNTS + 12'(4 * b), data);
                if (data != {16'(uncorrectable[b]), 16'(corrected[b])})
                    bench_error($sformatf("%s: bank %0d ECC count 0x%08h, expected %0d corrected and %0d uncorrectable",
                                          what, b, data, corrected[b], uncorrectable[b]));
            end
        endtask

        task set_skew(input int p, input int l0, input int l1, input int l2, input int l3);
            fe_lane_skew[p][0] = l0;
            fe_lane_skew[p][1] = l1;
            fe_lane_skew[p][2] = l2;
            fe_lane_skew[p][3] = l3;
        endtask

        // Closing read of a hot counter from one port
        task hot_close(input int slot, input int epoch, input int p);
            hot_finish(slot);
            queue_expect(p, OP_READ, hot_counter[slot], 64'd0, hot_final_value(slot, epoch), ST_OK);
            drain(2000);
            model_value[hot_counter[slot]] = hot_final_value(slot, epoch);
            model_known[hot_counter[slot]] = 1'b1;
            model_flaw[hot_counter[slot]]  = 2'd0;
        endtask

        // --------------------------------------------------------------------
        // Workload: every port at full rate over every bank
        // --------------------------------------------------------------------

        task test_workload();
            real rate;
            bring_up(1'b1);
            clear_port_counts(7'b1011111);
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(300);
            measure_rate(2500, 2.0, rate);
            $display("FIGURE tile_rate_pct %0.2f", rate);
            if (rate < 95.0)
                bench_error($sformatf("tile rate %0.2f%% of 2.0 responses a cycle", rate));
            stop_traffic();
            drain(3000);
            readback(8000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 0, "workload", 1'b1, 1);
        endtask

        // --------------------------------------------------------------------
        // Latency, receive clocks 200 ppm fast, no contention
        // --------------------------------------------------------------------

        task test_latency();
            real worst;
            for (int p = 0; p < PORTS; p++) begin
                rx_ppm[p] = 200.0;
                rx_phase_ns[p] = 0.137;
            end
            bring_up(1'b1);
            for (int p = 0; p < PORTS; p++) begin
                traffic(4'(1 << p), 1, 8'(8'b11 << (2 * p)), 50, 25);
                gen_spacing[p] = 19 + 2 * p;
                fe_measure_latency[p] = 1'b1;
            end
            cycles(3000);
            stop_traffic();
            drain(2000);
            worst = 0.0;
            for (int p = 0; p < PORTS; p++) begin
                $display("port %0d latency: %0d requests, mean %0.2f, worst %0.2f cycles",
                         p, fe_latency_count[p], fe_latency_sum[p] / (fe_latency_count[p] > 0 ? fe_latency_count[p] : 1),
                         fe_latency_max[p]);
                if (fe_latency_max[p] > worst)
                    worst = fe_latency_max[p];
                if (fe_latency_count[p] < 40)
                    bench_error($sformatf("port %0d: only %0d latency samples", p, fe_latency_count[p]));
            end
            $display("FIGURE latency_cycles %0.2f", worst);
            if (worst > 30.0)
                bench_error($sformatf("latency %0.2f cycles above the limit of 30", worst));
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "latency", 1'b1, 1);
        endtask

        // --------------------------------------------------------------------
        // Bank rates, hot counters and starvation
        // --------------------------------------------------------------------

        task test_bank_rates();
            real         rate;
            real         start_ns;
            logic [11:0] counter;
            logic [56:0] value;
            logic [1:0]  status;
            bring_up(1'b1);

            // reads of distinct counters in bank 0 from every port
            traffic(4'hF, 1, 8'h01, 100, 0);
            cycles(150);
            measure_rate(600, 1.0, rate);
            $display("FIGURE bank_read_pct %0.2f", rate);
            if (rate < 95.0)
                bench_error($sformatf("bank_read_pct: %0.2f%% of one read a cycle", rate));
            stop_traffic();
            drain(2000);

            // reads of one counter from every port
            for (int p = 0; p < PORTS; p++)
                gen_counter[p] = common_counter(1, 3);
            traffic(4'hF, 4, 8'h02, 100, 0);
            cycles(150);
            measure_rate(600, 1.0, rate);
            $display("FIGURE bank_read_one_pct %0.2f", rate);
            if (rate < 95.0)
                bench_error($sformatf("reads of one counter at %0.2f%% of one a cycle", rate));
            stop_traffic();
            drain(2000);

            // INCs of distinct counters in bank 2
            traffic(4'hF, 2, 8'h04, 0, 0);
            for (int p = 0; p < PORTS; p++)
                gen_bank[p] = 2;
            cycles(150);
            measure_rate(600, 0.5, rate);
            $display("FIGURE bank_inc_pct %0.2f", rate);
            if (rate < 95.0)
                bench_error($sformatf("bank_inc_pct: %0.2f%% of one INC every two cycles", rate));
            stop_traffic();
            drain(2000);

            // back-to-back INCs of one counter from every port
            hot_start(0, common_counter(3, 5), 0);
            traffic(4'hF, 3, 8'h08, 0, 0);
            for (int p = 0; p < PORTS; p++)
                gen_hot_slot[p] = 0;
            cycles(150);
            measure_rate(600, 1.0, rate);
            $display("FIGURE forward_inc_pct %0.2f", rate);
            if (rate < 95.0)
                bench_error($sformatf("forward_inc_pct: %0.2f%% of one INC a cycle", rate));
            stop_traffic();
            drain(2000);
            hot_close(0, 0, 1);

            // ports 0 to 2 forward INCs to one counter while port 3 reads
            // another counter of the same bank
            hot_start(1, common_counter(4, 7), 0);
            traffic(4'b0111, 3, 8'h10, 0, 0);
            for (int p = 0; p < 3; p++)
                gen_hot_slot[p] = 1;
            gen_counter[3] = common_counter(4, 9);
            traffic(4'b1000, 4, 8'h10, 100, 0);
            gen_spacing[3] = 16;
            fe_measure_latency[3] = 1'b1;
            cycles(300);
            counter = common_counter(4, 11);
            start_ns = $realtime;
            init_read(counter, value, status);
            $display("FIGURE init_under_load_ns %0.1f", $realtime - start_ns);
            if (value != 0 || status != ST_OK)
                bench_error($sformatf("initialization read under load gave status %0d value 0x%0h", status, value));
            cycles(800);
            $display("FIGURE starved_read_cycles %0.2f", fe_latency_max[3]);
            if (fe_latency_count[3] < 20 || fe_latency_max[3] > 60.0)
                bench_error($sformatf("port 3 reads beside forwarded INCs: %0d answered, worst %0.1f cycles",
                                      fe_latency_count[3], fe_latency_max[3]));

            // and then reads the forwarded counter itself
            fe_latency_count[3] = 0;
            fe_latency_sum[3]   = 0.0;
            fe_latency_max[3]   = 0.0;
            gen_hot_slot[3] = 1;
            traffic(4'b1000, 3, 8'h10, 100, 0);
            cycles(800);
            stop_traffic();
            drain(2000);
            $display("FIGURE hot_read_cycles %0.2f", fe_latency_max[3]);
            if (fe_latency_count[3] < 20 || fe_latency_max[3] > 60.0)
                bench_error($sformatf("port 3 reads of a counter under forwarded INCs: %0d answered, worst %0.1f cycles",
                                      fe_latency_count[3], fe_latency_max[3]));
            fe_measure_latency[3] = 1'b0;
            gen_spacing[3] = 0;
            hot_close(1, 0, 2);

            bank_walk();
            slot_credits();
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "bank rates", 1'b1, 1);
        endtask

        // --------------------------------------------------------------------
        // Bank slot credits
        // --------------------------------------------------------------------

        // Every port streams READs to a bank of its own, so that each reaches
        // one request every two cycles only while both of its slot credits
        // for that bank keep circulating. Round r puts port p on bank r + p.
        task own_bank_rates(input string what);
            longint start [PORTS];
            real    rate;
            for (int r = 0; r < 8; r++) begin
                for (int p = 0; p < PORTS; p++)
                    traffic(4'(1 << p), 1, 8'(1 << ((r + p) % 8)), 100, 0);
                cycles(60);
                for (int p = 0; p < PORTS; p++)
                    start[p] = fe_rsp_count[p];
                cycles(200);
                for (int p = 0; p < PORTS; p++) begin
                    rate = 100.0 * real'(fe_rsp_count[p] - start[p]) / 100.0;
                    if (rate < 99.0)
                        bench_error($sformatf("%s: port %0d alone on bank %0d at %0.2f%% of one READ every two cycles",
                                              what, p, (r + p) % 8, rate));
                end
                stop_traffic();
                drain(1000);
            end
        endtask

        // A port that spreads its requests over a bank that the other ports
        // keep busy and one that they leave idle gets its busy-bank credits
        // back at varying times, so that a credit return and an issue to the
        // same bank often fall in one cycle. Every credit must survive that,
        // which the full-rate rounds after it show.
        task slot_credits();
            phase("slot credits, one port on each bank");
            own_bank_rates("slot credits");
            phase("slot credits, busy and idle banks");
            for (int r = 0; r < 8; r++) begin
                for (int p = 0; p < PORTS; p++) begin
                    if (p == r % PORTS)
                        traffic(4'(1 << p), 1, 8'(1 << r) | 8'(1 << ((r + 1) % 8)), 100, 0);
                    else
                        traffic(4'(1 << p), 1, 8'(1 << r), 100, 0);
                end
                cycles(200);
                stop_traffic();
                drain(1000);
            end
            own_bank_rates("slot credits after busy banks");
        endtask

        // --------------------------------------------------------------------
        // Address walk and initialization beside INCs
        // --------------------------------------------------------------------

        // Indexes 0x000 and 0x1FF with each of the 9 index bits inverted,
        // in every bank, so that every SRAM address bit of both halves
        // and the three bank bits tell two counters apart
        function void address_walk(ref logic [11:0] walk [$]);
            walk.delete();
            for (int b = 0; b < 8; b++) begin
                walk.push_back({b[2:0], 9'h000});
                walk.push_back({b[2:0], 9'h1FF});
                for (int k = 0; k < 9; k++) begin
                    walk.push_back({b[2:0], 9'(1 << k)});
                    walk.push_back({b[2:0], 9'h1FF ^ 9'(1 << k)});
                end
            end
        endfunction

        task bank_walk();
            logic [11:0] walk [$];
            logic [11:0] quiet_counters [$];
            logic [11:0] counter;
            int          picked;

            // every walk counter written with a value that holds its own
            // address, then all of them read back
            address_walk(walk);
            foreach (walk[i])
                queue_request(i % PORTS, OP_WRITE, {4'd0, walk[i]}, {$urandom(), 20'(i), walk[i]});
            drain(3000);
            foreach (walk[i])
                queue_request((i + 1) % PORTS, OP_READ, {4'd0, walk[i]}, 64'd0);
            drain(3000);

            // Initialization READs and WRITEs in a bank that every port keeps
            // busy with back-to-back INCs to one counter, so that a write
            // slot is taken in nearly every cycle. The READs go to walk
            // counters of both SRAMs, which no port touches meanwhile.
            for (int b = 0; b < 8; b++) begin
                hot_start(0, common_counter(b, 6), 0);
                traffic(4'hF, 3, 8'(1 << b), 0, 0);
                for (int p = 0; p < PORTS; p++)
                    gen_hot_slot[p] = 0;
                quiet_counters.delete();
                foreach (walk[i])
                    if (walk[i][11:9] == b)
                        quiet_counters.push_back(walk[i]);
                cycles(50);
                for (int j = 0; j < 4; j++) begin
                    picked = (3 * b + 5 * j) % quiet_counters.size();
                    init_check(quiet_counters[picked], $sformatf("initialization READ beside INCs in bank %0d", b));
                end
                counter = quiet_counters[(2 * b + 1) % quiet_counters.size()];
                init_write(counter, {$urandom(), $urandom()}, 15'd0);
                init_check(counter, $sformatf("initialization WRITE beside INCs in bank %0d", b));
                stop_traffic();
                drain(2000);
                hot_close(0, 0, 2);
            end

            readback(8000);
        endtask

        // --------------------------------------------------------------------
        // 200 ppm offsets with 4 beats of lane skew, realignment on IDLE frames
        // --------------------------------------------------------------------

        task test_ppm(input real ppm);
            int realigns [PORTS];
            int skews [6][4];
            skews = '{'{0, 0, 2, 0}, '{0, 0, 4, 0}, '{0, 0, 0, 3}, '{3, 0, 0, 0}, '{0, 2, 0, 4}, '{1, 4, 0, 2}};
            for (int p = 0; p < PORTS; p++) begin
                rx_ppm[p] = ppm;
                rx_phase_ns[p] = 0.137;
                fe_idle_interval[p] = 1024;
            end
            set_skew(0, 0, 4, 2, 1);
            set_skew(1, 4, 0, 3, 0);
            set_skew(2, 1, 2, 4, 0);
            set_skew(3, 0, 0, 0, 4);
            bring_up(1'b1);
            clear_port_counts(7'b1011111);

            // three IDLE intervals and more at full rate
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(3 * 2048 + 600);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 0, $sformatf("%0.0f ppm", ppm), 1'b1, 1);

            // Receive resets while the far end sends nothing but IDLE frames,
            // each into a new lane skew and released a little later on every
            // port, so that the searches end and the IDLE drops start at
            // other buffer positions each time
            if (ppm > 0.0) begin
                for (int i = 0; i < 6; i++) begin
                    for (int p = 0; p < PORTS; p++) begin
                        port_count(p, K_REALIGNS, realigns[p]);
                        fe_idle_only[p] = 1'b1;
                        fe_naks_allowed[p] = 1'b1;
                    end
                    cycles(40);
                    for (int p = 0; p < PORTS; p++) begin
                        rx_negedge(p);
                        pin_rx_rst_n[p] = 1'b0;
                    end
                    cycles(8);
                    for (int p = 0; p < PORTS; p++)
                        set_skew(p, skews[i][0], skews[i][1], skews[i][2], skews[i][3]);
                    cycles(8 + i);
                    for (int p = 0; p < PORTS; p++) begin
                        repeat (p + 1) rx_negedge(p);
                        pin_rx_rst_n[p] = 1'b1;
                    end
                    cycles(250);
                    for (int p = 0; p < PORTS; p++)
                        fe_idle_only[p] = 1'b0;
                    traffic(4'hF, 1, 8'hFF, 40, 20);
                    cycles(300);
                    stop_traffic();
                    drain(3000);
                    for (int p = 0; p < PORTS; p++)
                        expect_count(p, K_REALIGNS, realigns[p] + 1,
                                     $sformatf("receive reset into lane skew %0d/%0d/%0d/%0d",
                                               skews[i][0], skews[i][1], skews[i][2], skews[i][3]));
                end
                for (int p = 0; p < PORTS; p++)
                    fe_naks_allowed[p] = 1'b0;
            end
            lane_searches(ppm > 0.0 ? 1 : 0);
        endtask

        // --------------------------------------------------------------------
        // Lane searches among frequent IDLE frames
        // --------------------------------------------------------------------

        // Lane skews of 0 to 4 beats, three bits a lane. The combinations
        // with lanes 0 and 3 at the two extremes come first, then the other
        // ones with a spread of 4, then the rest.
        function void search_skews(ref logic [11:0] list [$]);
            logic [11:0] extreme [$];
            logic [11:0] wide [$];
            logic [11:0] narrow [$];
            int          low;
            int          high;
            int          skew [4];
            for (int code = 0; code < 625; code++) begin
                low  = 4;
                high = 0;
                for (int l = 0; l < 4; l++) begin
                    skew[l] = (code / (5 ** l)) % 5;
                    low  = skew[l] < low ? skew[l] : low;
                    high = skew[l] > high ? skew[l] : high;
                end
                if (low != 0)
                    continue;
                if ((skew[0] == 0 && skew[3] == 4) || (skew[0] == 4 && skew[3] == 0))
                    extreme.push_back({3'(skew[3]), 3'(skew[2]), 3'(skew[1]), 3'(skew[0])});
                else if (high == 4)
                    wide.push_back({3'(skew[3]), 3'(skew[2]), 3'(skew[1]), 3'(skew[0])});
                else
                    narrow.push_back({3'(skew[3]), 3'(skew[2]), 3'(skew[1]), 3'(skew[0])});
            end
            list = {extreme, wide, narrow};
        endfunction

        // Each round sets a new skew on every port under a receive reset,
        // and then corrupts four frames in a row, while requests flow and
        // IDLE frames come every 1 to 4 frames. Every search must end in
        // exactly one realignment with no CRC error after it, and the link
        // must recover and answer every request. Each run first takes its
        // own block of 64 combinations beyond the first 64 of the list, and
        // then its own half of the first 64.
        localparam int SEARCH_ROUNDS = 24;
        localparam int SEARCH_FIRST  = 16;
        localparam int SEARCH_BLOCK  = 8;

        task lane_searches(input int half);
            logic [11:0] list [$];
            logic [11:0] skew;
            int          realigns [PORTS];
            int          crc_errors [PORTS];
            int          index;
            string       skews;

            phase("lane searches among frequent IDLE frames");
            search_skews(list);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REALIGNS, realigns[p]);
                port_count(p, K_CRC_ERRORS, crc_errors[p]);
                fe_idle_random[p]    = 4;
                fe_naks_allowed[p]   = 1'b1;
                fe_replay_timeout[p] = 40;
            end
            traffic(4'hF, 1, 8'hFF, 40, 20);
            skews = "";

            for (int r = 0; r < SEARCH_ROUNDS; r++) begin
                cycles(20);
                for (int p = 0; p < PORTS; p++) begin
                    rx_negedge(p);
                    pin_rx_rst_n[p] = 1'b0;
                end
                cycles(6);
                for (int p = 0; p < PORTS; p++) begin
                    if (r < SEARCH_FIRST)
                        index = (half + 1) * SEARCH_FIRST * PORTS + r * PORTS + p;
                    else
                        index = half * (SEARCH_FIRST / 2) * PORTS + (r - SEARCH_FIRST) * PORTS + p;
                    index = index % list.size();
                    skew  = list[index];
                    set_skew(p, skew[2:0], skew[5:3], skew[8:6], skew[11:9]);
                    skews = {skews, $sformatf(" %0d%0d%0d%0d", skew[2:0], skew[5:3], skew[8:6], skew[11:9])};
                end
                cycles(4 + r % 5);
                for (int p = 0; p < PORTS; p++) begin
                    repeat (p + 1) rx_negedge(p);
                    pin_rx_rst_n[p] = 1'b1;
                end
                cycles(120);
                for (int p = 0; p < PORTS; p++)
                    fe_corrupt_frames[p] = 4;
                cycles(170);

                if ((r + 1) % SEARCH_BLOCK == 0) begin
                    for (int p = 0; p < PORTS; p++) begin
                        expect_count(p, K_REALIGNS, realigns[p] + 2 * SEARCH_BLOCK,
                                     $sformatf("searches with lane skews (port order)%s", skews));
                        expect_count(p, K_CRC_ERRORS, crc_errors[p] + 4 * SEARCH_BLOCK,
                                     $sformatf("searches with lane skews (port order)%s", skews));
                        port_count(p, K_REALIGNS, realigns[p]);
                        port_count(p, K_CRC_ERRORS, crc_errors[p]);
                    end
                    skews = "";
                end
            end

            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++) begin
                fe_idle_random[p]    = 0;
                fe_naks_allowed[p]   = 1'b0;
                fe_replay_timeout[p] = 600;
            end
        endtask

        // --------------------------------------------------------------------
        // Link errors in both directions
        // --------------------------------------------------------------------

        // Error events toward every port, alternately a CRC error and a
        // dropped request, spaced so that each is recovered before the next
        task error_events(input int count);
            for (int event_index = 0; event_index < count; event_index++) begin
                for (int p = 0; p < PORTS; p++)
                    if (event_index % 2 == 0)
                        fe_corrupt_next[p] = 1;
                    else
                        fe_drop_next[p] = 1;
                cycles(150);
                for (int p = 0; p < PORTS; p++)
                    if (fe_fault_open[p] || fe_corrupt_next[p] != 0 || fe_drop_next[p] != 0)
                        bench_error($sformatf("port %0d: no NAK for error event %0d", p, event_index));
            end
        endtask

        task test_link_errors();
            int crc_before [PORTS];
            int naks_sent_before [PORTS];
            int naks_received_before [PORTS];
            int drops_before [PORTS];
            int realigns [PORTS];
            int replays_before [PORTS];
            int value;

            bring_up(1'b1);

            // A shorter replay timeout, written with the links disabled
            phase("replay timeout");
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b1;
            set_control(32'h0);
            set_replay_timeout(300);
            reg_expect(R_REPLAY_TIMEOUT, 32'd300, "replay timeout");
            set_control(32'hF);
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, init_marks, "link enable after the timeout change");
            for (int p = 0; p < PORTS; p++) begin
                fe_restart_allowed[p] = 1'b0;
                fe_naks_allowed[p] = 1'b1;
            end
            clear_port_counts(7'b0001111);
            traffic(4'hF, 1, 8'hFF, 40, 20);

            // Single CRC errors and gaps, each recovered before the next: one
            // NAK naming the frame for every event
            phase("single errors");
            for (int p = 0; p < PORTS; p++) begin
                crc_before[p] = fe_crc_injected[p];
                naks_received_before[p] = fe_naks_received[p];
                fe_strict[p] = 1'b1;
            end
            error_events(6);
            for (int p = 0; p < PORTS; p++) begin
                fe_strict[p] = 1'b0;
                expect_count(p, K_CRC_ERRORS, 3, "single errors");
                expect_count(p, K_NAKS_SENT, 6, "single errors");
                expect_count_range(p, K_SEQ_ERRORS, 3, 1000, "single errors");
                if (fe_naks_received[p] - naks_received_before[p] != 6)
                    bench_error($sformatf("port %0d: %0d NAKs for 6 single errors", p, fe_naks_received[p] - naks_received_before[p]));
            end
            clear_port_counts(7'b0000111);

            // CRC errors toward the port, which also lose the acknowledges they carry
            phase("CRC errors");
            for (int p = 0; p < PORTS; p++) begin
                crc_before[p] = fe_crc_injected[p];
                naks_received_before[p] = fe_naks_received[p];
                naks_sent_before[p] = fe_naks_sent[p];
                fe_corrupt_every[p] = 29;
            end
            cycles(800);
            for (int p = 0; p < PORTS; p++)
                fe_corrupt_every[p] = 0;
            cycles(200);
            for (int p = 0; p < PORTS; p++) begin
                expect_count(p, K_CRC_ERRORS, fe_crc_injected[p] - crc_before[p], "CRC errors");
                expect_count(p, K_NAKS_SENT, fe_naks_received[p] - naks_received_before[p], "NAKs after CRC errors");
                expect_count(p, K_NAKS_RECEIVED, fe_naks_sent[p] - naks_sent_before[p], "NAKs after CRC errors");
                if (fe_crc_injected[p] - crc_before[p] < 4)
                    bench_error($sformatf("port %0d: only %0d CRC errors injected", p, fe_crc_injected[p] - crc_before[p]));
            end
            clear_port_counts(7'b0000111);

            // sequence gaps
            phase("sequence gaps");
            for (int p = 0; p < PORTS; p++) begin
                drops_before[p] = fe_drops_injected[p];
                naks_received_before[p] = fe_naks_received[p];
            end
            for (int i = 0; i < 8; i++) begin
                for (int p = 0; p < PORTS; p++)
                    fe_drop_next[p] = 1 + (i + p) % 2;
                cycles(100);
            end
            cycles(200);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_SEQ_ERRORS, value);
                if (value < 8)
                    bench_error($sformatf("port %0d: %0d sequence errors after 8 gaps", p, value));
                expect_count(p, K_NAKS_SENT, fe_naks_received[p] - naks_received_before[p], "NAKs after gaps");
                expect_count(p, K_CRC_ERRORS, 0, "gaps");
            end
            clear_port_counts(7'b0011000);

            // lost responses, acknowledges and credits on the way back
            phase("frames lost on the way back");
            for (int p = 0; p < PORTS; p++) begin
                naks_sent_before[p] = fe_naks_sent[p];
                fe_lose_every[p] = 31;
            end
            cycles(600);
            for (int p = 0; p < PORTS; p++) begin
                fe_lose_every[p] = 0;
                fe_lose_credit_frames[p] = 1'b1;
            end
            cycles(500);
            for (int p = 0; p < PORTS; p++)
                fe_lose_credit_frames[p] = 1'b0;
            cycles(200);
            for (int p = 0; p < PORTS; p++) begin
                expect_count(p, K_NAKS_RECEIVED, fe_naks_sent[p] - naks_sent_before[p], "NAKs from the far end");
                port_count(p, K_REPLAYS, value);
                if (value < 1)
                    bench_error($sformatf("port %0d: no replay after %0d lost frames", p, fe_rx_lost[p]));
            end
            clear_port_counts(7'b0010000);

            // Acknowledges held back: the window fills and replays 64 frames
            // on the timeout, and IDLE frames keep their spacing meanwhile
            phase("acknowledges held back");
            for (int p = 0; p < PORTS; p++)
                fe_hold_ack[p] = 1'b1;
            cycles(800);
            for (int p = 0; p < PORTS; p++)
                fe_hold_ack[p] = 1'b0;
            cycles(200);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REPLAYS, value);
                if (value < 1)
                    bench_error($sformatf("port %0d: no replay on timeout", p));
                if (fe_max_idle_gap[p] > 1023)
                    bench_error($sformatf("port %0d: %0d frames between IDLE frames", p, fe_max_idle_gap[p]));
            end
            clear_port_counts(7'b0000101);

            // a frame of an unlisted type with a good CRC counts as a CRC error
            phase("unlisted type");
            for (int p = 0; p < PORTS; p++) begin
                naks_received_before[p] = fe_naks_received[p];
                fe_bad_type_next[p] = 1;
            end
            cycles(200);
            for (int p = 0; p < PORTS; p++) begin
                expect_count(p, K_CRC_ERRORS, 1, "unlisted type");
                expect_count(p, K_NAKS_SENT, fe_naks_received[p] - naks_received_before[p], "unlisted type");
            end
            clear_port_counts(7'b0000001);

            // four CRC errors in a row start one alignment search, which ends
            // at the next IDLE; the far end replays on its own timeout
            phase("four CRC errors in a row");
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REALIGNS, realigns[p]);
                fe_replay_timeout[p] = 100;
                fe_ignore_credits[p] = 1'b1;
                fe_corrupt_next[p] = 4;
            end
            for (int i = 0; i < 100; i++) begin
                cycles(2);
                for (int p = 0; p < PORTS; p++)
                    if (fe_corrupt_next[p] == 0)
                        fe_ignore_credits[p] = 1'b0;
            end
            cycles(800);
            for (int p = 0; p < PORTS; p++) begin
                fe_ignore_credits[p] = 1'b0;
                expect_count(p, K_CRC_ERRORS, 4, "four CRC errors in a row");
                expect_count(p, K_REALIGNS, realigns[p] + 1, "four CRC errors in a row");
            end
            clear_port_counts(7'b0000010);

            // a far end that overruns its credits on a busy bank fills the
            // queue, and the requests dropped there are replayed
            phase("credits overrun");
            traffic(4'hF, 1, 8'h01, 100, 0);
            for (int p = 0; p < PORTS; p++)
                fe_ignore_credits[p] = 1'b1;
            cycles(300);
            for (int p = 0; p < PORTS; p++)
                fe_ignore_credits[p] = 1'b0;
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(400);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_SEQ_ERRORS, value);
                if (value < 1)
                    bench_error($sformatf("port %0d: no request dropped with credits overrun", p));
            end
            clear_port_counts(7'b0010000);

            // nothing comes back for a while: both ends replay on timeout
            phase("blackout");
            for (int p = 0; p < PORTS; p++) begin
                replays_before[p] = fe_replays[p];
                fe_lose_every[p] = 1;
            end
            cycles(400);
            for (int p = 0; p < PORTS; p++)
                fe_lose_every[p] = 0;
            cycles(500);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REPLAYS, value);
                if (value < 1 || fe_replays[p] == replays_before[p])
                    bench_error($sformatf("port %0d: replays after a blackout: %0d at the port, %0d at the far end",
                                          p, value, fe_replays[p] - replays_before[p]));
            end

            stop_traffic();
            drain(4000);
            for (int p = 0; p < PORTS; p++) begin
                fe_naks_allowed[p] = 1'b0;
                fe_replay_timeout[p] = 100000;
            end

            // Recovery in both frame phases, with a link delay of p and then
            // p + 1 beats
            relink(0);
            recovery_round("frame phase A");
            relink(1);
            recovery_round("frame phase B");
            readback(8000);
            sequence_wrap();
        endtask

        // --------------------------------------------------------------------
        // Response numbers past 0x8000
        // --------------------------------------------------------------------

        // Sequence numbers restart at 0 with every link and no register moves
        // them, so only a long run reaches bit 15. Every port READs its own
        // two banks back to back until its responses pass 0x8000, and loses
        // response 0x7FFE on the way, so that the replay after its NAK runs
        // from 0x7FFE across 0x8000.
        localparam int WRAP_LOST = 16'h7FFE;

        task sequence_wrap();
            int naks [PORTS];
            int replays [PORTS];
            int waited;
            logic open;

            phase("response numbers past 0x8000");
            cycles(1);   // a wait ahead of the loops, as in payload_searches
            if (watchdog_ns < $realtime + 90000.0)
                watchdog_ns = $realtime + 90000.0;
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_NAKS_RECEIVED, naks[p]);
                port_count(p, K_REPLAYS, replays[p]);
                fe_strict[p] = 1'b1;
                fe_naks_allowed[p] = 1'b1;
                fe_lose_seq[p] = WRAP_LOST;
                traffic(4'(1 << p), 1, 8'(8'b11 << (2 * p)), 100, 0);
            end
            waited = 0;
            do begin
                cycles(500);
                waited += 500;
                open = 1'b0;
                for (int p = 0; p < PORTS; p++)
                    if (fe_lose_seq[p] >= 0)
                        open = 1'b1;
            end while (open && waited < 80000);
            cycles(300);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++) begin
                if (fe_lose_seq[p] >= 0)
                    bench_error($sformatf("port %0d: response 0x%04h not reached after %0d cycles", p, WRAP_LOST, waited));
                if (fe_nak_open[p])
                    bench_error($sformatf("port %0d: no replay after the NAK naming 0x%04h", p, WRAP_LOST));
                expect_count(p, K_NAKS_RECEIVED, naks[p] + 1, "replay across 0x8000");
                expect_count(p, K_REPLAYS, replays[p] + 1, "replay across 0x8000");
                fe_strict[p] = 1'b0;
                fe_naks_allowed[p] = 1'b0;
            end
        endtask

        // --------------------------------------------------------------------
        // ECC single and double errors, also under forwarding
        // --------------------------------------------------------------------

        task test_ecc();
            int          corrected [8];
            int          uncorrectable [8];
            int          single_bits [6];
            int          double_bits [3][2];
            logic [11:0] counter;
            logic [56:0] value;
            int          bank;
            int          p;
            logic [31:0] data;

            single_bits = '{0, 1, 5, 32, 33, 63};
            double_bits = '{'{0, 1}, '{2, 40}, '{33, 63}};
            for (int b = 0; b < 8; b++) begin
                corrected[b] = 0;
                uncorrectable[b] = 0;
            end
            bring_up(1'b1);
            clear_ecc_counts();

            // single errors: read twice, then INC writes clean check bits
            foreach (single_bits[i]) begin
                p = i % PORTS;
                bank = i % 8;
                counter = owned_counter(p, bank, 40 + i);
                value = {$urandom(), $urandom()};
                init_write(counter, value, {8'd0, 1'b1, 6'(single_bits[i])});
                queue_request(p, OP_READ, {4'd0, counter}, 0);
                drain(1000);
                init_check(counter, $sformatf("single error at bit %0d", single_bits[i]));
                queue_request(p, OP_INC, {4'd0, counter}, {$urandom(), $urandom()});
                queue_request(p, OP_READ, {4'd0, counter}, 0);
                drain(1000);
                corrected[bank] += 3;
            end

            // double errors: every access UNCORRECTABLE, INC writes nothing
            foreach (double_bits[i]) begin
                p = (i + 1) % PORTS;
                bank = (i + 3) % 8;
                counter = owned_counter(p, bank, 60 + i);
                value = {$urandom(), $urandom()};
                init_write(counter, value, {1'b1, 6'(double_bits[i][1]), 1'b0, 1'b1, 6'(double_bits[i][0])});
                queue_request(p, OP_READ, {4'd0, counter}, 0);
                queue_request(p, OP_INC, {4'd0, counter}, 64'd5);
                queue_request(p, OP_READ, {4'd0, counter}, 0);
                drain(1000);
                init_check(counter, $sformatf("double error at bits %0d and %0d", double_bits[i][0], double_bits[i][1]));
                uncorrectable[bank] += 4;
                init_write(counter, value, 15'd0);
                queue_request(p, OP_READ, {4'd0, counter}, 0);
                drain(1000);
            end
            expect_ecc_counts(corrected, uncorrectable, "ECC counts");
            reg_write(R_ECC_COUNTS + 12'd4, 32'd1);
            reg_expect(R_ECC_COUNTS + 12'd4, 32'd0, "ECC count cleared by a write");

            // a double error planted under back-to-back INCs stays
            clear_ecc_counts();
            counter = common_counter(5, 2);
            hot_start(0, counter, 0);
            traffic(4'hF, 3, 8'h20, 15, 0);
            for (int q = 0; q < PORTS; q++)
                gen_hot_slot[q] = 0;
            cycles(200);
            init_write(counter, 57'd2 << HOT_EPOCH_LSB, {1'b1, 6'd20, 1'b0, 1'b1, 6'd7});
            hot_poisoned[0] = 1'b1;
            cycles(300);
            stop_traffic();
            drain(2000);
            hot_finish(0);
            if (hot_uncorrected[0] < 8)
                bench_error($sformatf("only %0d UNCORRECTABLE responses after the double error", hot_uncorrected[0]));
            model_known[counter] = 1'b1;
            model_flaw[counter]  = 2'd2;
            init_check(counter, "double error under forwarding");
            queue_request(0, OP_READ, {4'd0, counter}, 0);
            queue_request(1, OP_INC, {4'd0, counter}, 64'd1);
            drain(1000);
            reg_read(R_ECC_COUNTS + 12'd20, data);
            if (data[15:0] != 0 || data[31:16] < 3 || data[31:16] > hot_uncorrected[0] + 3)
                bench_error($sformatf("bank 5 ECC count 0x%08h after %0d UNCORRECTABLE responses", data, hot_uncorrected[0]));
            init_write(counter, 57'd0, 15'd0);

            // a single error planted under back-to-back INCs is corrected once
            clear_ecc_counts();
            counter = common_counter(6, 4);
            hot_start(1, counter, 0);
            hot_add_epoch(1, 3);
            traffic(4'hF, 3, 8'h40, 0, 0);
            for (int q = 0; q < PORTS; q++)
                gen_hot_slot[q] = 1;
            cycles(200);
            init_write(counter, 57'd3 << HOT_EPOCH_LSB, {8'd0, 1'b1, 6'd9});
            cycles(300);
            stop_traffic();
            drain(2000);
            if (hot_corrected[1] != 1)
                bench_error($sformatf("%0d CORRECTED responses after one single error under forwarding", hot_corrected[1]));
            hot_close(1, 3, 3);
            reg_read(R_ECC_COUNTS + 12'd24, data);
            if (data != 32'd1)
                bench_error($sformatf("bank 6 ECC count 0x%08h, expected 1 corrected", data));

            readback(8000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "ecc", 1'b1, 1);
        endtask

        // --------------------------------------------------------------------
        // Receive resets under payloads that look like lane markers
        // --------------------------------------------------------------------

        // Bound on the frames from the end of a receive reset to the response
        // of the first request sent after it: four IDLE intervals of 1,024
        // frames, and 64 frames for the last search, the far end's replay
        // timeout of 40 frames and the response.
        localparam int PAYLOAD_SEARCH_FRAMES = 4 * 1024 + 64;

        // Every request carries the marker word of each lane in that lane's
        // marker position, lane l of request k with count k - l * step. A
        // search started in the middle of the traffic therefore meets
        // payload markers long before the next IDLE, which comes every 1,024
        // frames. Lane 0 holds the newest count with step 1, the oldest with
        // step -1, and a count between the others' with step 2, since counts
        // wrap at 8.
        task payload_searches();
            int     steps [3];
            int     realigns [PORTS];
            int     worst;
            int     waited;
            logic   open;

            // Wait once before the first loop. Verilator 5.046 reads back the
            // value from before the loop for a scalar set ahead of a task's
            // first wait when that wait lies inside a loop.
            cycles(1);
            steps = '{1, 2, -1};
            worst = 0;
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REALIGNS, realigns[p]);
                fe_naks_allowed[p]   = 1'b1;
                fe_replay_timeout[p] = 40;
            end
            foreach (steps[i]) begin
                phase($sformatf("receive resets under lane marker payloads, step %0d", steps[i]));
                for (int p = 0; p < PORTS; p++) begin
                    gen_marker_step[p] = steps[i];
                    traffic(4'(1 << p), 5, 8'hFF, 30, 40);
                end
                cycles(60);
                for (int p = 0; p < PORTS; p++) begin
                    rx_negedge(p);
                    pin_rx_rst_n[p] = 1'b0;
                end
                cycles(6);
                for (int p = 0; p < PORTS; p++) begin
                    repeat (p + 1) rx_negedge(p);
                    pin_rx_rst_n[p] = 1'b1;
                    fe_recover_mark[p] = fe_frames_tx[p];
                    fe_recover_id[p]   = next_request_id;
                end

                waited = 0;
                do begin
                    cycles(32);
                    waited += 16;
                    open = 1'b0;
                    for (int p = 0; p < PORTS; p++)
                        if (fe_recover_id[p] >= 0)
                            open = 1'b1;
                end while (open && waited < PAYLOAD_SEARCH_FRAMES + 64);
                for (int p = 0; p < PORTS; p++) begin
                    if (fe_recover_id[p] >= 0) begin
                        bench_error($sformatf("port %0d: no response within %0d frames of a receive reset under lane marker payloads, step %0d",
                                              p, waited, steps[i]));
                        fe_recover_id[p] = -1;
                        if (waited > worst)
                            worst = waited;
                    end else begin
                        $display("port %0d: first response %0d frames after the receive reset, step %0d", p, fe_recover_frames[p], steps[i]);
                        if (fe_recover_frames[p] > PAYLOAD_SEARCH_FRAMES)
                            bench_error($sformatf("port %0d: first response %0d frames after a receive reset under lane marker payloads, bound %0d",
                                                  p, fe_recover_frames[p], PAYLOAD_SEARCH_FRAMES));
                        if (int'(fe_recover_frames[p]) > worst)
                            worst = int'(fe_recover_frames[p]);
                    end
                end
                stop_traffic();
                drain(4000);
            end
            $display("FIGURE payload_search_frames %0d", worst);
            for (int p = 0; p < PORTS; p++) begin
                expect_count_range(p, K_REALIGNS, realigns[p] + 3, realigns[p] + 1000, "receive resets under lane marker payloads");
                fe_naks_allowed[p]   = 1'b0;
                fe_replay_timeout[p] = 600;
                gen_marker_step[p]   = 1;
            end
        endtask

        // --------------------------------------------------------------------
        // Each reset alone in mid-traffic
        // --------------------------------------------------------------------

        task test_resets();
            int          realigns;
            logic [31:0] data;
            logic        error;
            real         release_ns;

            bring_up(1'b1);
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(300);

            // bus reset alone, then an access in its first cycle after
            reg_write(R_INIT_DATA_LO, 32'h1234_5678);
            hclk_posedge();
            pin_hresetn = 1'b0;
            hcycles(2);
            for (int i = 0; i < 4; i++) begin
                hcycles(1);
                if (!pin_hreadyout)
                    bench_error("hreadyout low during the bus reset");
            end
            pin_hresetn = 1'b1;
            ahb_access(1'b0, R_INIT_DATA_LO, 3'd2, 32'd0, data, error);
            if (error || data != 32'h1234_5678)
                bench_error($sformatf("first access after the bus reset: ERROR %0d, data 0x%08h", error, data));
            reg_expect(R_CONTROL, 32'hF, "control after the bus reset");
            cycles(200);

            // each receive reset alone
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_REALIGNS, realigns);
                fe_naks_allowed[p] = 1'b1;
                rx_negedge(p);
                pin_rx_rst_n[p] = 1'b0;
                repeat (6) rx_posedge(p);
                rx_negedge(p);
                pin_rx_rst_n[p] = 1'b1;
                cycles(600);
                fe_naks_allowed[p] = 1'b0;
                expect_count_range(p, K_REALIGNS, realigns + 1, realigns + 2, $sformatf("receive reset of port %0d", p));
            end
            payload_searches();

            // core reset arriving during a register write
            reg_write(R_INIT_DATA_LO, 32'h0);
            fork
                begin
                    ahb_access(1'b1, R_INIT_DATA_LO, 3'd2, 32'hCAFE_0001, data, error);
                    if (!error)
                        bench_error("write in flight at the core reset not answered ERROR");
                end
                begin
                    wait (ahb_data_phase);
                    core_reset_assert();
                end
            join
            ahb_access(1'b0, R_ID, 3'd2, 32'd0, data, error);
            if (!error)
                bench_error("read during the core reset not answered ERROR");
            ahb_access(1'b1, R_INIT_DATA_LO, 3'd2, 32'h5555_5555, data, error);
            if (!error)
                bench_error("write during the core reset not answered ERROR");
            cycles(10);
            core_reset_release();
            release_ns = $realtime;

            // first cycle after the release: may still be ERROR, must finish
            ahb_access(1'b0, R_ID, 3'd2, 32'd0, data, error);
            if (!error && data != ID_VALUE)
                bench_error($sformatf("first read after the core reset gave 0x%08h", data));
            while ($realtime - release_ns < 4.0 * cclk_period_ns + 4.0 * hclk_period_ns)
                hcycles(1);
            reg_expect(R_INIT_DATA_LO, 32'h0, "writes during the core reset");
            reg_expect(R_CONTROL, 32'hF, "control after the core reset");
            reg_expect(R_REPLAY_TIMEOUT, 32'h400, "replay timeout after the core reset");
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, init_marks, "core reset");
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            cycles(600);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "after the core reset", 1'b0);
            readback(8000);
        endtask

        // --------------------------------------------------------------------
        // Registers, initialization, clear-all against traffic, counts
        // --------------------------------------------------------------------

        task test_registers();
            logic [31:0] data;
            logic [11:0] counter;
            logic [56:0] value;
            logic        error;
            real         start_ns;

            bring_up(1'b0);

            // reset values
            reg_expect(R_CONTROL, 32'hF, "reset value");
            reg_expect(R_REPLAY_TIMEOUT, 32'h400, "reset value");
            reg_expect(R_STATUS, 32'h0, "reset value");
            reg_expect(R_INIT_INDEX, 32'h0, "reset value");
            reg_expect(R_INIT_DATA_LO, 32'h0, "reset value");
            reg_expect(R_INIT_DATA_HI, 32'h0, "reset value");
            reg_expect(R_INIT_STATUS, 32'h0, "reset value");
            reg_expect(R_ECC_FLIP, 32'h0, "reset value");
            for (int p = 0; p < PORTS; p++)
                for (int k = 0; k < 7; k++)
                    expect_count(p, k, (k == K_LINK_UPS || k == K_REALIGNS) ? 1 : 0, "reset value and one alignment");
            for (int b = 0; b < 8; b++)
                reg_expect(R_ECC_COUNTS + 12'(4 * b), 32'h0, "reset value");

            // field widths
            reg_write(R_INIT_INDEX, 32'hFFFF_FFFF);
            reg_expect(R_INIT_INDEX, 32'h0000_0FFF, "field width");
            reg_write(R_INIT_DATA_LO, 32'hFFFF_FFFF);
            reg_expect(R_INIT_DATA_LO, 32'hFFFF_FFFF, "field width");
            reg_write(R_INIT_DATA_HI, 32'hFFFF_FFFF);
            reg_expect(R_INIT_DATA_HI, 32'h01FF_FFFF, "field width");
            reg_write(R_ECC_FLIP, 32'hFFFF_FFFF);
            reg_expect(R_ECC_FLIP, 32'h0000_7F7F, "field width");
            reg_write(R_ECC_FLIP, 32'h0);
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b1;
            set_control(32'h0);
            reg_write(R_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
            reg_expect(R_REPLAY_TIMEOUT, 32'h0000_FFFF, "field width");
            reg_write(R_REPLAY_TIMEOUT, 32'h400);
            set_control(32'hFFFF_FFFF);
            reg_expect(R_CONTROL, 32'hF, "field width");
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, init_marks, "link enable");

            // link enable of one port
            set_control(32'hB);
            cycles(200);
            if (fe_state[2] == LS_RUN)
                bench_error("port 2 link still up with its enable at 0");
            set_control(32'hF);
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'b0100, init_marks, "link enable of port 2");
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            expect_count(2, K_LINK_UPS, 3, "link enable");
            expect_count(0, K_LINK_UPS, 2, "link enable");

            // ERROR answers, with no effect
            reg_write(R_INIT_DATA_LO, 32'h0BAD_F00D);
            expect_error(1'b0, R_ID, 3'd0, "byte read");
            expect_error(1'b0, R_ID, 3'd1, "halfword read");
            expect_error(1'b1, R_INIT_DATA_LO, 3'd1, "halfword write");
            expect_error(1'b1, R_INIT_DATA_LO, 3'd3, "doubleword write");
            expect_error(1'b0, 12'h015, 3'd2, "unaligned read");
            expect_error(1'b1, 12'h016, 3'd2, "unaligned write");
            reg_expect(R_INIT_DATA_LO, 32'h0BAD_F00D, "refused writes");
            expect_error(1'b0, 12'h028, 3'd2, "unmapped");
            expect_error(1'b0, 12'h0FC, 3'd2, "unmapped");
            expect_error(1'b0, 12'h11C, 3'd2, "unmapped port count");
            expect_error(1'b0, 12'h180, 3'd2, "unmapped port count");
            expect_error(1'b0, 12'h220, 3'd2, "unmapped ECC count");
            expect_error(1'b1, 12'h300, 3'd2, "unmapped");
            expect_error(1'b0, 12'hFFC, 3'd2, "unmapped");
            expect_error(1'b1, R_ID, 3'd2, "write to ID");
            expect_error(1'b1, R_STATUS, 3'd2, "write to STATUS");
            expect_error(1'b1, R_INIT_STATUS, 3'd2, "write to INIT_STATUS");
            expect_error(1'b0, R_INIT_CMD, 3'd2, "read of INIT_CMD");
            reg_expect(R_ID, ID_VALUE, "identification after a refused write");

            // clear-all, and a command while busy
            reg_write(R_INIT_CMD, 32'd3);
            start_ns = $realtime;
            reg_read(R_STATUS, data);
            if (!data[8])
                bench_error("STATUS busy not set during clear-all");
            expect_error(1'b1, R_INIT_CMD, 3'd2, "command while busy");
            wait_clear_done(start_ns, 20000, 1'b1);
            model_clear_all();

            // initialization writes and reads against port reads
            for (int i = 0; i < 8; i++) begin
                counter = owned_counter(i % PORTS, i % 8, i);
                value = {$urandom(), $urandom()};
                init_write(counter, value, 15'd0);
                reg_read(R_INIT_STATUS, data);
                if (data != 32'd0)
                    bench_error($sformatf("INIT_STATUS 0x%08h after a WRITE", data));
                queue_request(i % PORTS, OP_READ, {4'd0, counter}, 0);
                queue_request(i % PORTS, OP_INC, {4'd0, counter}, {$urandom(), $urandom()});
            end
            drain(2000);
            for (int i = 0; i < 8; i++)
                init_check(owned_counter(i % PORTS, i % 8, i), "initialization read after INC");

            // initialization reads and writes beside traffic on the same banks
            traffic(4'hF, 1, 8'hFF, 40, 20);
            for (int i = 0; i < 4; i++) begin
                counter = common_counter(i, 12 + i % 4);
                init_write(counter, {$urandom(), $urandom()}, 15'd0);
                init_check(counter, "initialization beside traffic");
            end
            stop_traffic();
            drain(3000);

            // clear-all against INCs and READs to a hot counter
            counter = common_counter(7, 1);
            init_write(counter, 57'd5 << HOT_EPOCH_LSB, 15'd0);
            hot_start(0, counter, 5);
            hot_add_epoch(0, 0);
            traffic(4'hF, 3, 8'h80, 20, 0);
            for (int p = 0; p < PORTS; p++)
                gen_hot_slot[p] = 0;
            cycles(200);
            start_ns = $realtime;
            clear_all(40000);
            $display("FIGURE clear_all_loaded_ns %0.0f", $realtime - start_ns);
            model_clear_all();
            cycles(200);
            stop_traffic();
            drain(2000);
            hot_close(0, 0, 0);
            readback(8000);

            // error counts: CRC errors on port 1, then cleared by a write
            clear_counts();
            fe_naks_allowed[1] = 1'b1;
            traffic(4'b0010, 1, 8'hFF, 40, 20);
            fe_corrupt_next[1] = 3;
            cycles(300);
            fe_corrupt_next[1] = 0;
            cycles(150);
            stop_traffic();
            drain(2000);
            expect_count(1, K_CRC_ERRORS, fe_crc_injected[1], "CRC errors on port 1");
            expect_count(1, K_NAKS_SENT, fe_naks_received[1], "NAKs of port 1");
            reg_write(port_count_addr(1, K_CRC_ERRORS), 32'h1234);
            expect_count(1, K_CRC_ERRORS, 0, "count cleared by a write");
            for (int p = 0; p < PORTS; p++)
                if (p != 1)
                    expect_count(p, K_CRC_ERRORS, 0, "other ports");
            fe_naks_allowed[1] = 1'b0;

            // accesses during a core reset
            core_reset_assert();
            cycles(2);
            ahb_access(1'b0, R_CONTROL, 3'd2, 32'd0, data, error);
            if (!error)
                bench_error("read during the core reset not answered ERROR");
            ahb_access(1'b1, R_INIT_INDEX, 3'd2, 32'h0000_0123, data, error);
            if (!error)
                bench_error("write during the core reset not answered ERROR");
            core_reset_release();
            hcycles(4);
            reg_expect(R_INIT_INDEX, 32'h0, "write during the core reset");
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, init_marks, "core reset");
            for (int p = 0; p < PORTS; p++) begin
                fe_restart_allowed[p] = 1'b0;
                expect_quiet(p, 1, "after the core reset", 1'b0);
            end
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(300);
            stop_traffic();
            drain(2000);
            readback(8000);
        endtask

        // --------------------------------------------------------------------
        // Order: a younger request issues first at a free bank
        // --------------------------------------------------------------------

        task test_order();
            logic [11:0] counter;
            bring_up(1'b1);

            // Each port in turn sends a third of its requests to bank 5 and
            // the rest to bank 3, which the other ports keep busy. Its
            // requests to bank 3 wait for slots while those to bank 5 go
            // ahead, so its responses return up to a queue's depth out of
            // order and its tag ring wraps several times.
            for (int m = 0; m < PORTS; m++) begin
                traffic(4'hF & ~4'(1 << m), 1, 8'h08, 100, 0);
                cycles(100);
                for (int i = 0; i < 240; i++) begin
                    counter = owned_counter(m, (i % 3 == 0) ? 5 : 3, $urandom_range(123));
                    queue_request(m, random_op(m), {4'd0, counter}, {$urandom(), $urandom()});
                end
                if (m == 0) begin
                    // and address errors among them
                    queue_request(0, OP_READ, 16'h1203, 0);
                    queue_request(0, OP_INC, 16'hF000 | 16'(owned_counter(0, 5, 3)), 64'd9);
                    for (int i = 0; i < 60; i++) begin
                        counter = owned_counter(0, (i % 2 == 0) ? 5 : 3, $urandom_range(123));
                        queue_request(0, random_op(0), {4'd0, counter}, {$urandom(), $urandom()});
                    end
                end
                drain_ports(4'(1 << m), 10000);
                stop_traffic();
                drain(2000);
                if (fe_credit_use_max[m] != QUEUE_DEPTH)
                    bench_error($sformatf("port %0d: at most %0d requests held in its queue, expected QUEUE_DEPTH (%0d)",
                                          m, fe_credit_use_max[m], QUEUE_DEPTH));
            end
            if (fe_status_count[0][ST_ADDRERR] != 2)
                bench_error($sformatf("%0d ADDRESS_ERROR responses, expected 2", fe_status_count[0][ST_ADDRERR]));

            // all ports, one bank in four
            traffic(4'hF, 1, 8'h91, 30, 30);
            cycles(600);
            stop_traffic();
            drain(3000);
            readback(8000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "order", 1'b1, 1);
        endtask

        // --------------------------------------------------------------------
        // Link initialization: link delay, start order, far-end reset
        // --------------------------------------------------------------------

        task test_link_init();
            logic [11:0] counter [PORTS];
            int          ups [PORTS];
            int          ignored [PORTS];
            int          restarts [PORTS];
            int          waited;

            // ports 0 and 1 with 24 cycles of link delay each way; far ends 0
            // and 2 start before the core reset ends, 1 and 3 well after
            fe_link_delay[0] = 24;
            fe_link_delay[1] = 24;
            model_reset();
            fe_enable[0] = 1'b1;
            fe_enable[2] = 1'b1;
            cycles(12);
            hclk_posedge();
            pin_hresetn = 1'b1;
            for (int p = 0; p < PORTS; p++) begin
                rx_negedge(p);
                pin_rx_rst_n[p] = 1'b1;
            end
            cycles(100);
            core_reset_release();
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            cycles(200);
            fe_enable[1] = 1'b1;
            fe_enable[3] = 1'b1;
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, '{0, 0, 0, 0}, "start order");
            clear_all(20000);
            model_clear_all();
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(500);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++) begin
                if (fe_link_ups[p] != 1)
                    bench_error($sformatf("port %0d: link came up %0d times", p, fe_link_ups[p]));
                expect_quiet(p, 1, "link delay and start order", 1'b1, 1);
            end

            // far-end reset of ports 0 and 2 with requests queued in the port
            for (int p = 0; p < PORTS; p++) begin
                counter[p] = owned_counter(p, 6, 77);
                queue_request(p, OP_WRITE, {4'd0, counter[p]}, {$urandom(), $urandom()});
            end
            drain(1000);
            traffic(4'b1010, 1, 8'h08, 100, 0);
            traffic(4'b0101, 1, 8'h08, 30, 30);
            cycles(200);
            ignored = fe_quiet_ignored;
            fe_reset_request[0] = 1'b1;
            fe_reset_request[2] = 1'b1;
            cycles(4);
            queue_request(0, OP_READ, {4'd0, counter[0]}, 0);
            queue_request(2, OP_READ, {4'd0, counter[2]}, 0);
            wait_links_up(4'hF, 3000);
            cycles(400);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++) begin
                port_count(p, K_LINK_UPS, ups[p]);
                if (ups[p] != ((p % 2 == 0) ? 2 : 1))
                    bench_error($sformatf("port %0d: %0d link-ups after the far-end reset", p, ups[p]));
                expect_count(p, K_NAKS_SENT, 0, "far-end reset");
                expect_count(p, K_SEQ_ERRORS, 0, "far-end reset");
                if (p % 2 == 0 && fe_quiet_ignored[p] == ignored[p])
                    bench_error($sformatf("port %0d: far end took every LINK_INIT in its quiet time", p));
            end

            // Far-end reset 14 and 18 frames after the first request of a new
            // link on ports 0 and 1, whose link delay is 24 cycles each way.
            // LINK_INIT frames with seen = 1 from the exchange and the
            // response to that request are still on the way back, and the
            // far end ignores them in its quiet time.
            phase("far-end reset behind the exchange");
            for (int p = 0; p < 2; p++) begin
                port_count(p, K_LINK_UPS, ups[p]);
                ignored[p]  = fe_quiet_ignored[p];
                restarts[p] = fe_restarts[p];
            end
            traffic(4'b0011, 1, 8'hFF, 40, 20);
            cycles(100);
            fe_reset_request[0] = 1'b1;
            fe_reset_request[1] = 1'b1;
            cycles(4);
            fe_reset_after_request[0] = 14;
            fe_reset_after_request[1] = 18;
            waited = 0;
            while ((fe_restarts[0] < restarts[0] + 2 || fe_restarts[1] < restarts[1] + 2) && waited < 4000) begin
                cycles(10);
                waited += 10;
            end
            wait_links_up(4'b0011, 3000);
            cycles(300);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < 2; p++) begin
                if (fe_restarts[p] != restarts[p] + 2)
                    bench_error($sformatf("port %0d: %0d far-end resets, expected 2", p, fe_restarts[p] - restarts[p]));
                if (fe_quiet_ignored[p] == ignored[p])
                    bench_error($sformatf("port %0d: far end took every LINK_INIT in its quiet time", p));
                expect_count(p, K_LINK_UPS, ups[p] + 2, "far-end reset behind the exchange");
                expect_count(p, K_NAKS_SENT, 0, "far-end reset behind the exchange");
                expect_count(p, K_SEQ_ERRORS, 0, "far-end reset behind the exchange");
            end

            // the same after a core reset with the link delay
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b1;
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(150);
            core_reset_assert();
            cycles(10);
            core_reset_release();
            wait_links_up(4'hF, 3000);
            expect_init_exchanges(4'hF, init_marks, "core reset with link delay");
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            cycles(400);
            stop_traffic();
            drain(3000);
            for (int p = 0; p < PORTS; p++)
                expect_quiet(p, 1, "after a core reset with link delay", 1'b0);
            readback(8000);
        endtask

        // --------------------------------------------------------------------
        // Link enable falling under traffic
        // --------------------------------------------------------------------

        // Value bits 56:48 of the WRITEs that the link restart loses, which no
        // response may carry after it
        localparam int LOST_TAG = 9'h1A5;
        localparam int NEW_TAG  = 9'h0C3;

        // The other ports keep bank 3 busy with READs, so that the WRITEs of
        // port p to bank 3 fill its queue and wait in the bank's slots when
        // its enable falls. The enable rises again off_cycles after the far
        // end has seen the restart. With hold the far end holds its
        // acknowledges back, so that the port replays on its timeout when the
        // enable falls. A new link delay is set just before the enable rises.
        task enable_round(input int p, input int off_cycles, input logic hold = 1'b0, input int delay = -1);
            string       what;
            longint      answered;
            int          ups;
            int          seq_errors;
            int          naks;
            int          crc_errors;
            int          replays;
            int          waited;

            what = $sformatf("enable of port %0d low for %0d cycles", p, off_cycles);
            if (hold)
                what = {what, ", acknowledges held"};
            phase(what);
            port_count(p, K_LINK_UPS, ups);
            traffic(4'hF & ~4'(1 << p), 1, 8'h08, 100, 0);
            for (int i = 0; i < 32; i++)
                queue_request(p, OP_WRITE, {4'd0, owned_counter(p, 3, i)}, {7'd0, 9'(LOST_TAG), 16'(i), $urandom()});

            // queue full, with responses coming back
            fe_credit_use_max[p] = 0;
            answered = fe_rsp_count[p];
            waited = 0;
            while ((fe_credit_use_max[p] < QUEUE_DEPTH || fe_rsp_count[p] < answered + 3) && waited < 2000) begin
                cycles(2);
                waited += 2;
            end
            if (fe_credit_use_max[p] < QUEUE_DEPTH)
                bench_error($sformatf("%s: queue not full before the enable fell", what));
            if (hold) begin
                port_count(p, K_REPLAYS, replays);
                fe_hold_ack[p] = 1'b1;
                cycles(300);
                expect_count_range(p, K_REPLAYS, replays + 1, replays + 100, {what, ", replay before the enable fell"});
            end

            set_control(32'(4'hF & ~4'(1 << p)));
            fe_hold_ack[p] = 1'b0;
            waited = 0;
            while (fe_restart_pending[p] && waited < 2000) begin
                cycles(2);
                waited += 2;
            end
            if (fe_restart_pending[p])
                bench_error($sformatf("%s: far end saw no LINK_INIT after the enable fell", what));
            fe_old_tag[p] = LOST_TAG;
            for (int i = 0; i < send_queue[p].size(); i++)
                model_known[send_queue[p][i].addr[11:0]] = 1'b0;
            send_queue[p].delete();

            // A longer link delay makes the far end read its last beats
            // again, so it is set once they hold nothing but LINK_INIT.
            cycles(off_cycles);
            if (delay >= 0)
                fe_link_delay[p] = delay;
            set_control(32'hF);
            wait_links_up(4'(1 << p), 3000);
            expect_init_exchanges(4'(1 << p), init_marks, what);
            fe_restart_allowed[p] = 1'b0;
            port_count(p, K_SEQ_ERRORS, seq_errors);
            port_count(p, K_NAKS_SENT, naks);
            port_count(p, K_CRC_ERRORS, crc_errors);

            // Nothing is sent to the port here, so any response now answers
            // no request. Then a WRITE whose value only it carries, and a
            // burst that fills the queue again behind the busy bank.
            cycles(60);
            fe_credit_use_max[p] = 0;
            for (int i = 0; i < 24; i++)
                queue_request(p, OP_WRITE, {4'd0, owned_counter(p, 3, 64 + i)}, {7'd0, 9'(NEW_TAG), 16'(i), $urandom()});
            for (int i = 0; i < 24; i++)
                queue_request(p, OP_READ, {4'd0, owned_counter(p, 3, 64 + i)}, 64'd0);
            drain_ports(4'(1 << p), 4000);
            if (fe_credit_use_max[p] != QUEUE_DEPTH)
                bench_error($sformatf("%s: at most %0d requests held after the restart, expected QUEUE_DEPTH (%0d)",
                                      what, fe_credit_use_max[p], QUEUE_DEPTH));
            stop_traffic();
            drain(2000);
            fe_old_tag[p] = -1;
            expect_count(p, K_LINK_UPS, ups + 1, what);
            expect_count(p, K_SEQ_ERRORS, seq_errors, what);
            expect_count(p, K_NAKS_SENT, naks, what);
            expect_count(p, K_CRC_ERRORS, crc_errors, what);
        endtask

        // The quiet time is cut to 128 cycles, written with every link
        // disabled, so that each round comes back quickly.
        task test_port_disable();
            bring_up(1'b1);
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b1;
            set_control(32'h0);
            set_replay_timeout(128);
            set_control(32'hF);
            wait_links_up(4'hF, 3000);
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            enable_round(1, 0);
            enable_round(2, 200);
            enable_round(0, 0);
            enable_round(3, 400);
            enable_round(2, 100, 1'b1, 24);
            readback(8000);
        endtask

        // --------------------------------------------------------------------
        // Link recovery: NAK per error, replay order and start, ACK frames
        // --------------------------------------------------------------------

        localparam int REPLAY_LIMIT  = 600;
        localparam int TIMEOUT_SLACK = 8;

        // Link delay of delay_base + p beats each way, so that the ports see
        // both frame phases between receive and transmit. The links are
        // disabled while the delay and the replay timeout change.
        task relink(input int delay_base);
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b1;
            set_control(32'h0);
            cycles(40);
            for (int p = 0; p < PORTS; p++)
                fe_link_delay[p] = delay_base + p;
            set_replay_timeout(REPLAY_LIMIT);
            set_control(32'hF);
            wait_links_up(4'hF, REPLAY_LIMIT + 3000);
            expect_init_exchanges(4'hF, init_marks, "link enable with a new link delay");
            for (int p = 0; p < PORTS; p++)
                fe_restart_allowed[p] = 1'b0;
            cycles(20);
            clear_port_counts(7'h7F);
        endtask

        task recovery_round(input string name);
            int naks_before [PORTS];
            int replays_before [PORTS];
            int requests_before [PORTS];
            int acks_before [PORTS];
            int new_mark [PORTS];
            int start_mark [PORTS];
            int starts;
            real first_ns;
            real start_ns;

            // clean traffic: no NAK and no replay
            phase({name, ": clean traffic"});
            traffic(4'hF, 1, 8'hFF, 40, 20);
            cycles(300);
            for (int p = 0; p < PORTS; p++) begin
                expect_quiet(p, 0, {name, ": clean traffic"}, 1'b1, 0);
                fe_strict[p] = 1'b1;
                fe_naks_allowed[p] = 1'b1;
            end

            // one NAK naming the expected request for every error event
            phase({name, ": single errors"});
            for (int p = 0; p < PORTS; p++)
                naks_before[p] = fe_naks_received[p];
            error_events(4);
            for (int p = 0; p < PORTS; p++) begin
                expect_count(p, K_CRC_ERRORS, 2, {name, ": single errors"});
                expect_count(p, K_NAKS_SENT, 4, {name, ": single errors"});
                expect_count_range(p, K_SEQ_ERRORS, 2, 1000, {name, ": single errors"});
                expect_count(p, K_REPLAYS, 0, {name, ": single errors"});
                if (fe_naks_received[p] - naks_before[p] != 4)
                    bench_error($sformatf("%s: port %0d sent %0d NAKs for 4 error events", name, p, fe_naks_received[p] - naks_before[p]));
            end
            clear_port_counts(7'h7F);

            // responses lost on the way back: the port replays from the NAK's
            // target at once and in order, also when a second NAK comes
            // during the replay
            phase({name, ": NAK replays"});
            for (int p = 0; p < PORTS; p++) begin
                naks_before[p] = fe_naks_sent[p];
                replays_before[p] = fe_replays_seen[p];
            end
            for (int event_index = 0; event_index < 4; event_index++) begin
                for (int p = 0; p < PORTS; p++)
                    fe_lose_expected[p] = 1 + event_index % 2;
                cycles(200);
            end
            for (int p = 0; p < PORTS; p++) begin
                if (fe_lose_expected[p] != 0 || fe_nak_open[p])
                    bench_error($sformatf("%s: port %0d replay after a NAK not seen", name, p));
                if (fe_naks_sent[p] - naks_before[p] != 6 || fe_replays_seen[p] - replays_before[p] != 6)
                    bench_error($sformatf("%s: port %0d: %0d NAKs sent and %0d replays seen, expected 6 each",
                                          name, p, fe_naks_sent[p] - naks_before[p], fe_replays_seen[p] - replays_before[p]));
                expect_count(p, K_NAKS_RECEIVED, 6, {name, ": NAK replays"});
                expect_count(p, K_REPLAYS, 6, {name, ": NAK replays"});
                expect_count(p, K_NAKS_SENT, 0, {name, ": NAK replays"});
                $display("FIGURE nak_replay_cycles_port%0d %0.1f", p, fe_nak_latency_max[p]);
            end
            clear_port_counts(7'h7F);

            // NAKs during long replays: the first NAK of each event is held
            // back for 24 frames, so that its replay is longer than a round
            // trip. Every replayed response that is accepted is followed by
            // the loss of the next one, so the later NAKs come while the
            // replay is still going out with new responses waiting behind it.
            phase({name, ": NAKs during replays"});
            for (int p = 0; p < PORTS; p++) begin
                naks_before[p] = fe_naks_sent[p];
                replays_before[p] = fe_replays_seen[p];
            end
            for (int event_index = 0; event_index < 2; event_index++) begin
                for (int p = 0; p < PORTS; p++) begin
                    fe_nak_delay[p] = 24;
                    fe_lose_expected[p] = 4;
                end
                cycles(250);
            end
            for (int p = 0; p < PORTS; p++) begin
                if (fe_lose_expected[p] != 0 || fe_nak_open[p])
                    bench_error($sformatf("%s: port %0d replay after a NAK during a replay not seen", name, p));
                if (fe_naks_sent[p] - naks_before[p] != 8 || fe_replays_seen[p] - replays_before[p] != 8)
                    bench_error($sformatf("%s: port %0d: %0d NAKs sent and %0d replays seen during replays, expected 8 each",
                                          name, p, fe_naks_sent[p] - naks_before[p], fe_replays_seen[p] - replays_before[p]));
                expect_count(p, K_NAKS_RECEIVED, 8, {name, ": NAKs during replays"});
                expect_count(p, K_NAKS_SENT, 0, {name, ": NAKs during replays"});
            end
            clear_port_counts(7'h7F);

            // Full queue: with acknowledges held the window fills, the
            // reorder buffer and queue behind it fill, and one request beyond
            // the credits is dropped. The acknowledges come back in that
            // request's frame, so the replayed copy finds room.
            phase({name, ": full queue"});
            stop_traffic();
            drain(4000);
            cycles(100);
            for (int p = 0; p < PORTS; p++) begin
                naks_before[p] = fe_naks_received[p];
                requests_before[p] = fe_req_count[p];
                fe_hold_ack[p] = 1'b1;
                gen_mode[p] = 1;
                gen_bank_mask[p] = 8'hFF;
                gen_remaining[p] = -1;
            end
            cycles(400);
            for (int p = 0; p < PORTS; p++)
                requests_before[p] = fe_req_count[p];
            cycles(100);
            for (int p = 0; p < PORTS; p++) begin
                if (fe_req_count[p] != requests_before[p])
                    bench_error($sformatf("%s: port %0d credits still open with the window full", name, p));
                gen_remaining[p] = 1;
                fe_overrun_next[p] = 1'b1;
                fe_hold_ack[p] = 1'b0;
            end
            cycles(300);
            drain(4000);
            for (int p = 0; p < PORTS; p++) begin
                if (fe_overrun_next[p] || fe_fault_open[p])
                    bench_error($sformatf("%s: port %0d request beyond the credits not NAKed", name, p));
                if (fe_naks_received[p] - naks_before[p] != 1)
                    bench_error($sformatf("%s: port %0d sent %0d NAKs for one full-queue drop", name, p, fe_naks_received[p] - naks_before[p]));
                expect_count(p, K_SEQ_ERRORS, 1, {name, ": full queue"});
                expect_count(p, K_NAKS_SENT, 1, {name, ": full queue"});
                expect_count(p, K_CRC_ERRORS, 0, {name, ": full queue"});
                expect_count(p, K_REPLAYS, 0, {name, ": full queue"});
            end
            clear_port_counts(7'h7F);

            // replay timeout: acknowledges held with three responses in the
            // window give a replay every REPLAY_TIMEOUT cycles, none earlier
            phase({name, ": replay timeout"});
            cycles(100);
            for (int p = 0; p < PORTS; p++) begin
                new_mark[p] = fe_new_rsp_ns[p].size();
                start_mark[p] = fe_replay_start_ns[p].size();
                fe_hold_ack[p] = 1'b1;
                gen_mode[p] = 1;
                gen_remaining[p] = 3;
            end
            cycles(2 * REPLAY_LIMIT + 150);
            for (int p = 0; p < PORTS; p++)
                fe_hold_ack[p] = 1'b0;
            cycles(100);
            for (int p = 0; p < PORTS; p++) begin
                starts = fe_replay_start_ns[p].size() - start_mark[p];
                if (fe_new_rsp_ns[p].size() - new_mark[p] != 3 || starts != 2) begin
                    bench_error($sformatf("%s: port %0d: %0d new responses and %0d replays, expected 3 and 2",
                                          name, p, fe_new_rsp_ns[p].size() - new_mark[p], starts));
                end else begin
                    first_ns = fe_new_rsp_ns[p][new_mark[p]];
                    for (int r = 0; r < 2; r++) begin
                        start_ns = fe_replay_start_ns[p][start_mark[p] + r];
                        check_timeout(p, (start_ns - first_ns) / cclk_period_ns, name);
                        first_ns = start_ns;
                    end
                end
                expect_count(p, K_REPLAYS, 2, {name, ": replay timeout"});
                expect_count(p, K_NAKS_SENT, 0, {name, ": replay timeout"});
                expect_count(p, K_NAKS_RECEIVED, 0, {name, ": replay timeout"});
            end
            clear_port_counts(7'h7F);

            // an idle link carries IDLE frames, not ACKs
            phase({name, ": idle link"});
            drain(2000);
            cycles(100);
            for (int p = 0; p < PORTS; p++)
                acks_before[p] = fe_ack_frames[p];
            cycles(400);
            for (int p = 0; p < PORTS; p++) begin
                if (fe_ack_frames[p] != acks_before[p])
                    bench_error($sformatf("%s: port %0d sent %0d ACK frames on an idle link", name, p, fe_ack_frames[p] - acks_before[p]));
                fe_strict[p] = 1'b0;
                fe_naks_allowed[p] = 1'b0;
            end
        endtask

        function void check_timeout(int p, real waited, string name);
            if (waited < real'(REPLAY_LIMIT) - 0.5 || waited > real'(REPLAY_LIMIT + TIMEOUT_SLACK))
                bench_error($sformatf("%s: port %0d replay %0.1f cycles after the last acknowledge progress, expected %0d to %0d",
                                      name, p, waited, REPLAY_LIMIT, REPLAY_LIMIT + TIMEOUT_SLACK));
        endfunction

        // --------------------------------------------------------------------
        // Recovery at short IDLE spacings
        // --------------------------------------------------------------------

        // A trial waits until every request is acknowledged and then starts
        // one fault at a chosen frame of the IDLE interval. From that frame
        // the far end sends the probe in every frame but IDLE, so the copy
        // that the port accepts dates the end of the recovery to the frame.
        // The bound is 4 + 6 + N + 1 frames for an IDLE every N frames,
        // counted with the first frame in error and the accepted frame both
        // included. One frame more is allowed, since "within" can be read
        // without the first.
        //
        // The port still takes the frame after the fourth CRC error before
        // its search starts, so every burst runs on for two frames more, and
        // also over the IDLE frames between, which the port may drop
        // unchecked. A burst is therefore dated from its fourth frame before
        // the end.
        localparam int SPACING_TRIALS    = 24;
        localparam int SPACING_TRIALS_V4 = 48;   // IDLE every 4, 7 or 8 frames
        localparam int SPACING_ALLOWANCE = 1;
        localparam int SPACING_GIVE_UP   = 512;

        int          spacing_faults [PORTS];
        int          spacing_worst  [PORTS];
        int          spacing_late   [PORTS];
        int          spacing_lost   [PORTS];
        int          spacing_dropped [PORTS];
        int          spacing_masked [PORTS];
        logic        port_lost      [PORTS];
        logic        probe_written  [PORTS];
        logic [11:0] probe_counter  [PORTS];

        function int reset_skew(int index, int lane);
            int patterns [10][4];
            patterns = '{'{0, 4, 2, 1}, '{4, 0, 3, 0}, '{1, 2, 4, 0}, '{0, 0, 0, 4}, '{4, 4, 0, 0},
                         '{0, 4, 0, 4}, '{3, 1, 4, 0}, '{0, 0, 0, 0}, '{2, 3, 0, 1}, '{4, 1, 0, 3}};
            return patterns[index % 10][lane];
        endfunction

        function string skew_text(int p);
            return $sformatf("%0d%0d%0d%0d", fe_lane_skew[p][0], fe_lane_skew[p][1], fe_lane_skew[p][2], fe_lane_skew[p][3]);
        endfunction

        function logic [63:0] plain_payload();
            logic [63:0] payload;
            do
                payload = random_payload();
            while (!payload_marker_free(payload));
            return payload;
        endfunction

        function void plain_requests(int p, int count);
            logic [11:0] counter;
            logic [1:0]  op;
            for (int i = 0; i < count; i++) begin
                counter = owned_counter(p, $urandom_range(7), $urandom_range(31));
                op = random_op(p);
                if (!model_known[counter])
                    op = OP_WRITE;
                queue_request(p, op, {4'd0, counter}, plain_payload());
            end
        endfunction

        // A far-end restart brings back a port that lost its lanes
        task revive(input int p, input string where);
            int waited;
            cycles(1);
            fe_restart_allowed[p] = 1'b1;
            fe_reset_request[p]   = 1'b1;
            waited = 0;
            while ((fe_reset_request[p] || fe_state[p] != LS_RUN) && waited < 8000) begin
                cycles(10);
                waited += 10;
            end
            fe_restart_allowed[p] = 1'b0;
            probe_written[p] = 1'b0;
            if (fe_state[p] != LS_RUN) begin
                bench_error($sformatf("%s: link not up %0d cycles after a far-end restart, no further trials on the port", where, waited));
                port_lost[p] = 1'b1;
            end
        endtask

        task spacing_trial(input int p, input int spacing, input int t);
            int     combo;
            int     kind;
            int     lane;
            int     step;
            int     waited;
            int     marks;
            int     excess;
            int     bound;
            longint limit;
            longint recovery;
            string  fault;
            string  where;

            cycles(1);

            // traffic, and a read of the last probe counter
            if (probe_written[p])
                queue_request(p, OP_READ, {4'd0, probe_counter[p]}, 64'd0);
            plain_requests(p, 8);
            waited = 0;
            while (send_queue[p].size() > 0 && waited < 3000) begin
                cycles(4);
                waited += 4;
            end
            cycles(t % 7);

            // fault and phase
            combo = (t + 5 * p) % (3 * spacing);
            kind  = combo % 3;
            fe_trial_fault[p]   = kind;
            fe_trial_phase[p]   = combo / 3;
            fe_trial_beat[p]    = (t / 2 + p) % 2;
            fe_trial_counter[p] = owned_counter(p, t % 8, 120);
            case (kind)
                FAULT_CRC: begin
                    fe_trial_length[p] = (t % 4 == 3) ? 8 : 6;
                    fault = $sformatf("CRC burst over %0d frames other than IDLE", fe_trial_length[p]);
                end
                FAULT_SLIP: begin
                    lane = (t + p) % 4;
                    step = ((t / 3) % 2 == 0) ? 1 : -1;
                    if (fe_lane_skew[p][lane] + step < 0 || fe_lane_skew[p][lane] + step > 4)
                        step = -step;
                    fe_trial_lane[p] = lane;
                    fe_trial_step[p] = step;
                    fault = $sformatf("slip of lane %0d by %0d beat", lane, step);
                end
                default: begin
                    fe_trial_length[p] = 5 + t % 5;
                    for (int l = 0; l < 4; l++)
                        fe_trial_skew[p][l] = reset_skew(t + 3 * p, l);
                    fault = $sformatf("receive reset of %0d rxclk cycles into lane skew %0d%0d%0d%0d", fe_trial_length[p],
                                      fe_trial_skew[p][0], fe_trial_skew[p][1], fe_trial_skew[p][2], fe_trial_skew[p][3]);
                end
            endcase
            where = $sformatf("port %0d, IDLE every %0d frames, %0.0f ppm, lane skew %s, %s at frame %0d beat %0d of the IDLE interval",
                              p, spacing, rx_ppm[p], skew_text(p), fault, fe_trial_phase[p], fe_trial_beat[p]);

            // start
            fe_fault_frame[p]  = -1;
            fe_accept_frame[p] = -1;
            marks = fe_marker_like[p];
            fe_trial_state[p]  = TRIAL_DRAIN;
            waited = 0;
            while (fe_fault_frame[p] < 0 && waited < 3000) begin
                cycles(2);
                waited += 2;
            end
            if (fe_fault_frame[p] < 0) begin
                bench_error($sformatf("%s: requests sent since the last recovery still unacknowledged after %0d cycles, so the port lost its lanes again after it",
                                      where, waited));
                spacing_dropped[p]++;
                revive(p, where);
                return;
            end
            spacing_faults[p]++;

            // recovery
            limit = fe_fault_frame[p] + 11 + 3 * spacing + SPACING_GIVE_UP;
            while (!(fe_trial_state[p] == TRIAL_DONE && fe_accept_frame[p] >= 0) && fe_frames_tx[p] < limit)
                cycles(4);
            if (fe_accept_frame[p] < 0) begin
                bench_error($sformatf("%s: no recovery in %0d frames from the first frame in error",
                                      where, fe_frames_tx[p] - fe_fault_frame[p]));
                spacing_lost[p]++;
                revive(p, where);
                return;
            end
            fe_trial_state[p] = TRIAL_OFF;
            probe_written[p]  = 1'b1;
            probe_counter[p]  = fe_trial_counter[p];

            excess = (kind == FAULT_CRC) ? fe_trial_burst[p] - 4 : 0;
            recovery = fe_accept_frame[p] - fe_fault_frame[p] + 1 - excess;
            bound = 4 + 6 + spacing + 1;
            if (fe_marker_like[p] != marks) begin
                spacing_masked[p]++;
                $display("%s: recovery in %0d frames with marker-like words on the link, bound not applied", where, recovery);
            end else if (recovery > bound + SPACING_ALLOWANCE) begin
                spacing_late[p]++;
                bench_error($sformatf("%s: recovery in %0d frames, bound %0d frames and %0d more allowed",
                                      where, recovery, bound, SPACING_ALLOWANCE));
            end
            if (int'(recovery) > spacing_worst[p])
                spacing_worst[p] = int'(recovery);
        endtask

        task spacing_block(input int p, input int spacing);
            int trials;
            cycles(1);
            trials = (spacing inside {4, 7, 8}) ? SPACING_TRIALS_V4 : SPACING_TRIALS;
            for (int t = 0; t < trials && !port_lost[p]; t++)
                spacing_trial(p, spacing, t);
        endtask

        task test_lane_spacing();
            int spacings [8];
            int realigns [PORTS];
            int count;
            int faults;
            int worst;
            int late;
            int lost;
            int dropped;
            int masked;

            spacings = '{4, 7, 8, 2, 3, 5, 6, 16};
            rx_ppm      = '{200.0, -200.0, 0.0, 200.0};
            rx_phase_ns = '{0.137, 0.137, 0.0, 0.411};
            set_skew(0, 0, 4, 2, 1);
            set_skew(1, 4, 0, 3, 0);
            set_skew(2, 1, 2, 4, 0);
            set_skew(3, 0, 0, 0, 4);
            bring_up(1'b1);
            error_print_limit = 400;
            if (watchdog_ns < $realtime + 900000.0)
                watchdog_ns = $realtime + 900000.0;
            for (int p = 0; p < PORTS; p++) begin
                fe_naks_allowed[p] = 1'b1;
                fe_fill_ack[p]     = 1'b1;
                port_lost[p]       = 1'b0;
                probe_written[p]   = 1'b0;
            end

            foreach (spacings[s]) begin
                phase($sformatf("faults with an IDLE every %0d frames, bound %0d frames", spacings[s], 11 + spacings[s]));
                for (int p = 0; p < PORTS; p++) begin
                    fe_idle_interval[p] = spacings[s];
                    spacing_faults[p] = 0;
                    spacing_worst[p]  = 0;
                    spacing_late[p]   = 0;
                    spacing_lost[p]   = 0;
                    spacing_dropped[p] = 0;
                    spacing_masked[p] = 0;
                    port_count(p, K_REALIGNS, realigns[p]);
                end
                fork
                    spacing_block(0, spacings[s]);
                    spacing_block(1, spacings[s]);
                    spacing_block(2, spacings[s]);
                    spacing_block(3, spacings[s]);
                join

                // A burst that runs on past the IDLE of the first search
                // starts a second one, so only the least count is exact
                faults  = 0;
                worst   = 0;
                late    = 0;
                lost    = 0;
                dropped = 0;
                masked  = 0;
                for (int p = 0; p < PORTS; p++) begin
                    port_count(p, K_REALIGNS, count);
                    $display("port %0d: %0d faults, worst recovery %0d frames, %0d late, %0d lost, %0d lost after recovery, %0d with marker-like words, %0d searches",
                             p, spacing_faults[p], spacing_worst[p], spacing_late[p], spacing_lost[p], spacing_dropped[p],
                             spacing_masked[p], 16'(count - realigns[p]));
                    if (16'(count - realigns[p]) < 16'(spacing_faults[p]) || 16'(count - realigns[p]) > 16'(2 * spacing_faults[p]))
                        bench_error($sformatf("port %0d, IDLE every %0d frames: %0d searches for %0d faults, expected %0d to %0d",
                                              p, spacings[s], 16'(count - realigns[p]), spacing_faults[p],
                                              spacing_faults[p], 2 * spacing_faults[p]));
                    faults  += spacing_faults[p];
                    worst    = spacing_worst[p] > worst ? spacing_worst[p] : worst;
                    late    += spacing_late[p];
                    lost    += spacing_lost[p];
                    dropped += spacing_dropped[p];
                    masked  += spacing_masked[p];
                end
                $display("FIGURE lane_spacing_faults_%0d %0d", spacings[s], faults);
                $display("FIGURE lane_spacing_worst_frames_%0d %0d", spacings[s], worst);
                $display("FIGURE lane_spacing_late_%0d %0d", spacings[s], late);
                $display("FIGURE lane_spacing_lost_%0d %0d", spacings[s], lost + dropped);
                $display("FIGURE lane_spacing_masked_%0d %0d", spacings[s], masked);
            end

            // every counter read back at the normal spacing
            for (int p = 0; p < PORTS; p++) begin
                fe_idle_interval[p] = 1024;
                fe_fill_ack[p]      = 1'b0;
            end
            drain(4000);
            readback(12000);
        endtask

        // --------------------------------------------------------------------
        // Run selection
        // --------------------------------------------------------------------

        task run(string name);
            case (name)
                "workload":    test_workload();
                "latency":     test_latency();
                "bank_rates":  test_bank_rates();
                "ppm_fast":    test_ppm(200.0);
                "ppm_slow":    test_ppm(-200.0);
                "link_errors": test_link_errors();
                "ecc":         test_ecc();
                "resets":      test_resets();
                "registers":   test_registers();
                "order":       test_order();
                "link_init":   test_link_init();
                "port_disable": test_port_disable();
                "lane_spacing": test_lane_spacing();
                default:       bench_error($sformatf("unknown test %s", name));
            endcase
        endtask

    endclass

endpackage
