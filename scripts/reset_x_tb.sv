// ============================================================================
// reset_x_tb.sv
// Four-state check of the tile's control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam int PORTS = 4;
    localparam real CCLK_NS = 1.0666;
    localparam real RXCLK_NS = 1.0664;
    localparam real HCLK_NS = 4.0;

    // Cycles after a reset's release before the outputs are judged. The
    // transmit data waits for the first frame built after the reset.
    localparam int BUS_SETTLE = 1;
    localparam int STAT_SETTLE = 8;
    localparam int TX_SETTLE = 32;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        cclk = 1'b0;
    logic        hclk = 1'b0;
    logic [3:0]  rxclk = 4'd0;
    logic        crst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic [3:0]  rx_rst_n = 4'd0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    logic [63:0] rx_data [PORTS];
    wire  [63:0] tx_data [PORTS];
    wire  [79:0] scan_out;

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
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (80'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    always #(CCLK_NS / 2.0) cclk = ~cclk;
    always #(HCLK_NS / 2.0) hclk = ~hclk;

    // Each receive clock lags cclk by a different fraction of a period.
    for (genvar port = 0; port < PORTS; port++) begin : g_rxclk
        initial begin
            #(RXCLK_NS * (port + 1) / 5.0);
            forever #(RXCLK_NS / 2.0) rxclk[port] = ~rxclk[port];
        end
    end

    // ------------------------------------------------------------------------
    // Link loopback
    // ------------------------------------------------------------------------
    // Each port receives its own transmit beats, so that its link can reach
    // RUN. Beats that are still unknown are replaced by zeros, to avoid
    // feeding the bench's own X into the receive path.
    for (genvar port = 0; port < PORTS; port++) begin : g_loop
        initial rx_data[port] = 64'd0;
        always @(posedge cclk) begin
            rx_data[port] <= $isunknown(tx_data[port]) ? 64'd0 : tx_data[port];
        end
    end

    // ------------------------------------------------------------------------
    // Observed outputs
    // ------------------------------------------------------------------------
    // Judging of each group starts a settling time after the first release
    // of its domain's reset and goes on to the end, through later resets.
    logic bus_judged = 1'b0;
    logic stat_judged = 1'b0;
    logic tx_judged = 1'b0;

    wire [PORTS-1:0] req_valid = {dut.u_port3.req_valid, dut.u_port2.req_valid,
                                  dut.u_port1.req_valid, dut.u_port0.req_valid};
    wire [6:0] stat [PORTS];
    assign stat[0] = {dut.u_port0.stat_crc_error, dut.u_port0.stat_seq_error, dut.u_port0.stat_nak_sent,
                      dut.u_port0.stat_nak_received, dut.u_port0.stat_replay, dut.u_port0.stat_realign,
                      dut.u_port0.stat_link_up};
    assign stat[1] = {dut.u_port1.stat_crc_error, dut.u_port1.stat_seq_error, dut.u_port1.stat_nak_sent,
                      dut.u_port1.stat_nak_received, dut.u_port1.stat_replay, dut.u_port1.stat_realign,
                      dut.u_port1.stat_link_up};
    assign stat[2] = {dut.u_port2.stat_crc_error, dut.u_port2.stat_seq_error, dut.u_port2.stat_nak_sent,
                      dut.u_port2.stat_nak_received, dut.u_port2.stat_replay, dut.u_port2.stat_realign,
                      dut.u_port2.stat_link_up};
    assign stat[3] = {dut.u_port3.stat_crc_error, dut.u_port3.stat_seq_error, dut.u_port3.stat_nak_sent,
                      dut.u_port3.stat_nak_received, dut.u_port3.stat_replay, dut.u_port3.stat_realign,
                      dut.u_port3.stat_link_up};

    int unsigned bus_cycles = 0;
    int unsigned hreadyout_unknown = 0;
    int unsigned hresp_unknown = 0;
    int unsigned cclk_cycles = 0;
    int unsigned tx_cycles = 0;
    int unsigned tx_unknown [PORTS];
    int unsigned valid_unknown [PORTS];
    int unsigned stat_unknown [PORTS];
    int unsigned link_up_cycles [PORTS];
    real first_unknown_ns [string];

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            tx_unknown[port] = 0;
            valid_unknown[port] = 0;
            stat_unknown[port] = 0;
            link_up_cycles[port] = 0;
        end
    end

    function automatic void seen_unknown(string name);
        if (!first_unknown_ns.exists(name)) begin
            first_unknown_ns[name] = $realtime;
        end
    endfunction

    always @(posedge hclk) begin
        if (bus_judged) begin
            bus_cycles++;
            if ($isunknown(hreadyout)) begin
                hreadyout_unknown++;
                seen_unknown("hreadyout");
            end
            if ($isunknown(hresp)) begin
                hresp_unknown++;
                seen_unknown("hresp");
            end
        end
    end

    always @(posedge cclk) begin
        if (stat_judged) begin
            cclk_cycles++;
            for (int port = 0; port < PORTS; port++) begin
                if ($isunknown(req_valid[port])) begin
                    valid_unknown[port]++;
                    seen_unknown($sformatf("u_port%0d.req_valid", port));
                end
                if ($isunknown(stat[port])) begin
                    stat_unknown[port]++;
                    seen_unknown($sformatf("u_port%0d.stat", port));
                end
                if (stat[port][0] === 1'b1) begin
                    link_up_cycles[port]++;
                end
            end
        end
        if (tx_judged) begin
            tx_cycles++;
            for (int port = 0; port < PORTS; port++) begin
                if ($isunknown(tx_data[port])) begin
                    tx_unknown[port]++;
                    seen_unknown($sformatf("tx%0d_data", port));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus accesses
    // ------------------------------------------------------------------------
    int unsigned bus_errors = 0;
    int unsigned bus_reads = 0;

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int unsigned waited;
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'd2;
        hwrite = 1'b0;
        hsize  = 3'd2;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hreadyout !== 1'b1 && waited < 200);
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'd0;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hreadyout !== 1'b1 && waited < 200);
        data  = hrdata;
        error = hresp;
        bus_reads++;
        if (error !== 1'b0) begin
            bus_errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic pulse_cclk_reset(int unsigned cycles);
        @(negedge cclk);
        crst_n = 1'b0;
        repeat (cycles) @(negedge cclk);
        crst_n = 1'b1;
    endtask

    task automatic pulse_rx_reset(int port, int unsigned cycles);
        @(negedge rxclk[port]);
        rx_rst_n[port] = 1'b0;
        repeat (cycles) @(negedge rxclk[port]);
        rx_rst_n[port] = 1'b1;
    endtask

    task automatic pulse_bus_reset(int unsigned cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [31:0] data;
    logic        error;

    initial begin
        // Every domain in reset together, released one after the other
        fork
            begin
                repeat (12) @(negedge hclk);
                hresetn = 1'b1;
                repeat (BUS_SETTLE) @(posedge hclk);
                bus_judged = 1'b1;
            end
            begin
                repeat (16) @(negedge cclk);
                crst_n = 1'b1;
                fork
                    begin
                        repeat (STAT_SETTLE) @(posedge cclk);
                        stat_judged = 1'b1;
                    end
                    begin
                        repeat (TX_SETTLE) @(posedge cclk);
                        tx_judged = 1'b1;
                    end
                join
            end
            begin
                repeat (20) @(negedge rxclk[0]);
                rx_rst_n = 4'hF;
            end
        join

        // Register reads, then the links through their quiet time
        bus_read(12'h000, data, error);
        $display("info  ID read 0x%08h, hresp %b", data, error);
        repeat (2500) @(posedge cclk);
        bus_read(12'h004, data, error);
        $display("info  CONTROL read 0x%08h, hresp %b", data, error);

        // Each domain's reset alone
        pulse_cclk_reset(8);
        bus_read(12'h00C, data, error);
        repeat (2000) @(posedge cclk);
        for (int port = 0; port < PORTS; port++) begin
            pulse_rx_reset(port, 8);
            repeat (200) @(posedge cclk);
        end
        fork
            bus_read(12'h000, data, error);
            begin
                repeat (2) @(posedge hclk);
                pulse_bus_reset(6);
            end
        join
        repeat (20) @(posedge hclk);
        bus_read(12'h000, data, error);
        $display("info  ID read after the bus reset 0x%08h, hresp %b", data, error);
        repeat (200) @(posedge cclk);

        report();
        $finish;
    end

    // Watchdog
    initial begin
        #50us;
        $display("FAIL  watchdog: the sequence did not end");
        $display("RESET X DONE");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    function automatic void item(string name, int unsigned unknown, int unsigned cycles);
        string first;
        first = first_unknown_ns.exists(name) ? $sformatf(", first at %0.3f ns", first_unknown_ns[name]) : "";
        $display("%s  %s unknown in %0d of %0d cycles%s", (unknown == 0 && cycles > 0) ? "PASS" : "FAIL",
                 name, unknown, cycles, first);
        $display("FIGURE unknown_cycles_%s %0d", name, unknown);
    endfunction

    function automatic void report();
        item("hreadyout", hreadyout_unknown, bus_cycles);
        item("hresp", hresp_unknown, bus_cycles);
        for (int port = 0; port < PORTS; port++) begin
            item($sformatf("tx%0d_data", port), tx_unknown[port], tx_cycles);
        end
        for (int port = 0; port < PORTS; port++) begin
            item($sformatf("u_port%0d.req_valid", port), valid_unknown[port], cclk_cycles);
            item($sformatf("u_port%0d.stat", port), stat_unknown[port], cclk_cycles);
        end
        for (int port = 0; port < PORTS; port++) begin
            $display("info  port %0d link up pulses: %0d", port, link_up_cycles[port]);
        end
        $display("info  %0d bus reads, %0d answered ERROR", bus_reads, bus_errors);
        $display("FIGURE judged_cclk_cycles %0d", cclk_cycles);
        $display("FIGURE judged_hclk_cycles %0d", bus_cycles);
        $display("RESET X DONE");
    endfunction

endmodule
