// ============================================================================
// gipping_smi_tb.sv
// Self-checking testbench of the Gipping-SMI tile
// ============================================================================

`timescale 1ns/1ps

`include "smi_tb_pkg.sv"
`include "smi_ref_model.sv"
`include "smi_far_end.sv"
`include "smi_tb_runs.sv"

module gipping_smi_tb;

    import smi_tb_pkg::*;
    import smi_ref_model_pkg::*;
    import smi_tb_runs_pkg::*;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        cclk;
    logic        hclk;
    logic [3:0]  rxclk;
    logic        crst_n;
    logic        hresetn;
    logic [3:0]  rx_rst_n;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [63:0] rx_data [PORTS];
    logic [63:0] tx_data [PORTS];
    logic        scan_en;
    logic        test_mode;
    logic [79:0] scan_in;
    logic [79:0] scan_out;

    gipping_smi dut (
        .cclk       (cclk),
        .crst_n     (crst_n),
        .rxclk0     (rxclk[0]),
        .rxclk1     (rxclk[1]),
        .rxclk2     (rxclk[2]),
        .rxclk3     (rxclk[3]),
        .rx0_rst_n  (rx_rst_n[0]),
        .rx1_rst_n  (rx_rst_n[1]),
        .rx2_rst_n  (rx_rst_n[2]),
        .rx3_rst_n  (rx_rst_n[3]),
        .rx0_data   (rx_data[0]),
        .rx1_data   (rx_data[1]),
        .rx2_data   (rx_data[2]),
        .rx3_data   (rx_data[3]),
        .tx0_data   (tx_data[0]),
        .tx1_data   (tx_data[1]),
        .tx2_data   (tx_data[2]),
        .tx3_data   (tx_data[3]),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Far ends
    // ------------------------------------------------------------------------

    for (genvar g = 0; g < PORTS; g++) begin : gen_far
        smi_far_end #(.PORT(g)) u_far (
            .rxclk   (rxclk[g]),
            .cclk    (cclk),
            .rx_data (rx_data[g]),
            .tx_data (tx_data[g])
        );
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Every edge is placed at the nearest picosecond to its ideal time, so
    // the 200 ppm offsets hold on average at any time precision.
    //
    // The test sequences set pin_* variables after a rising edge. Verilator
    // does not propagate a write from class code to the design's inputs, so
    // the generators copy them into the inputs at the next falling edge.
    // Receive clocks without a ppm offset run in phase with cclk, which
    // saves Verilator a scheduling pass at every edge.
    task automatic next_edge(inout real ideal_ns, inout longint now_ps, input real half_ns);
        longint target_ps;
        ideal_ns  = ideal_ns + half_ns;
        target_ps = longint'(ideal_ns * 1000.0);
        #(real'(target_ps - now_ps) * 0.001);
        now_ps = target_ps;
    endtask

    initial begin : gen_cclk
        real    ideal_ns;
        longint now_ps;
        ideal_ns = 0.0;
        now_ps   = 0;
        cclk     = 1'b0;
        #0.001;
        now_ps = 1;
        forever begin
            next_edge(ideal_ns, now_ps, cclk_period_ns / 2.0);
            cclk = !cclk;
            if (cclk) begin
                cclk_rises++;
            end else begin
                cclk_falls++;
                crst_n   = pin_crst_n;
                rx_rst_n = pin_rx_rst_n;
            end
        end
    end

    initial begin : gen_hclk
        real    ideal_ns;
        longint now_ps;
        hclk     = 1'b0;
        #0.3;
        ideal_ns = 0.3;
        now_ps   = 300;
        forever begin
            next_edge(ideal_ns, now_ps, hclk_period_ns / 2.0);
            hclk = !hclk;
            if (hclk) begin
                pin_hrdata    = hrdata;
                pin_hreadyout = hreadyout;
                pin_hresp     = hresp;
                hclk_rises++;
            end else begin
                hclk_falls++;
                hresetn = pin_hresetn;
                hsel    = pin_hsel;
                haddr   = pin_haddr;
                htrans  = pin_htrans;
                hwrite  = pin_hwrite;
                hsize   = pin_hsize;
                hwdata  = pin_hwdata;
            end
        end
    end

    for (genvar g = 0; g < PORTS; g++) begin : gen_rxclk
        initial begin
            real    ideal_ns;
            longint now_ps;
            rxclk[g] = 1'b0;
            #0.001;
            ideal_ns = rx_phase_ns[g];
            now_ps   = 1;
            forever begin
                next_edge(ideal_ns, now_ps, cclk_period_ns / (2.0 * (1.0 + rx_ppm[g] * 1.0e-6)));
                rxclk[g] = !rxclk[g];
                if (rxclk[g])
                    rxclk_rises[g]++;
                else
                    rxclk_falls[g]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    string      test_name;
    smi_tb_runs runs;

    function automatic void summary();
        for (int p = 0; p < PORTS; p++)
            $display("port %0d: %0d requests, %0d responses, status %0d/%0d/%0d/%0d, NAKs %0d sent %0d received, replays %0d, link-ups %0d, longest IDLE gap %0d",
                     p, fe_req_count[p], fe_rsp_count[p],
                     fe_status_count[p][0], fe_status_count[p][1], fe_status_count[p][2], fe_status_count[p][3],
                     fe_naks_sent[p], fe_naks_received[p], fe_replays[p], fe_link_ups[p], fe_max_idle_gap[p]);
        $display("%0d errors, %0.1f us simulated", error_count, $realtime / 1000.0);
    endfunction

    initial begin
        error_count     = 0;
        cclk_rises      = 0;
        cclk_falls      = 0;
        hclk_rises      = 0;
        hclk_falls      = 0;
        for (int p = 0; p < PORTS; p++) begin
            rxclk_rises[p] = 0;
            rxclk_falls[p] = 0;
        end
        next_request_id = 0;
        cclk_period_ns  = 1.0666;
        hclk_period_ns  = 4.0;
        void'($value$plusargs("period_ns=%f", cclk_period_ns));
        crst_n       = 1'b0;
        hresetn      = 1'b0;
        rx_rst_n     = 4'h0;
        hsel         = 1'b0;
        htrans       = 2'b00;
        pin_crst_n   = 1'b0;
        pin_hresetn  = 1'b0;
        pin_rx_rst_n = 4'h0;
        pin_hsel     = 1'b0;
        pin_haddr    = '0;
        pin_htrans   = 2'b00;
        pin_hwrite   = 1'b0;
        pin_hsize    = 3'd2;
        pin_hwdata   = '0;
        ahb_data_phase = 1'b0;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = '0;
        for (int p = 0; p < PORTS; p++) begin
            rx_ppm[p]      = 0.0;
            rx_phase_ns[p] = 0.0;
            far_end_defaults(p);
        end
        for (int s = 0; s < HOT_SLOTS; s++) begin
            hot_active[s] = 1'b0;
            hot_records[s].delete();
            hot_epoch_list[s].delete();
        end
        model_reset();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, cclk %0.4f ns", test_name, cclk_period_ns);
        runs = new();
        runs.run(test_name);

        summary();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        watchdog_ns = 100000.0;
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        while ($realtime < watchdog_ns)
            #(watchdog_ns - $realtime);
        bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        summary();
        $display("BENCH FAIL");
        $finish;
    end

endmodule
