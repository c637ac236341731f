// ============================================================================
// ahb_regs.v
// AHB-Lite slave, bus side of the register block
// ============================================================================

module ahb_regs (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         rst_n,
    input  wire         scan_en,

    // AHB-Lite
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    // Register handshake to the core side
    output reg          reg_req,
    output reg          reg_write,
    output reg  [11:2]  reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire         reg_ack,
    input  wire         reg_error,
    input  wire [31:0]  reg_rdata,
    input  wire         core_ready
);

    localparam [2:0] BUS_READY = 3'd0;
    localparam [2:0] BUS_PEND  = 3'd1;
    localparam [2:0] BUS_WAIT  = 3'd2;
    localparam [2:0] BUS_ERR1  = 3'd3;
    localparam [2:0] BUS_ERR2  = 3'd4;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire ack_seen;
    wire core_in_reset;
    reg  [1:0] settle;

    sync_bits #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (reg_ack),
        .q     (ack_seen)
    );

    // Synchronized as "in reset", so the value after a bus reset is the
    // optimistic one. An access sent to a core that is in fact in reset is
    // answered with an error acknowledge when the core comes back.
    sync_bits #(
        .WIDTH (1)
    ) u_ready_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (!core_ready),
        .q     (core_in_reset)
    );

    // A stale acknowledge can hide behind the reset synchronizers for two
    // cycles, so no request starts before they have settled.
    always @(posedge hclk) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // A request is never withdrawn before its acknowledge. An access aborted
    // by a core reset is answered on the bus without it, and the handshake
    // still runs to its end behind it.
    reg  returning;
    reg  [1:0] request_age;
    wire handshake_idle = !reg_req && !returning && settle[1];

    reg  [2:0] bus_state;
    wire start  = (bus_state == BUS_PEND) && !core_in_reset && handshake_idle;
    wire answer = reg_req && ack_seen;

    always @(posedge hclk) begin
        if (!rst_n) begin
            reg_req     <= 1'b0;
            returning   <= 1'b0;
            request_age <= 2'd0;
        end else begin
            if (start) begin
                request_age <= 2'd0;
            end else if (request_age != 2'd2) begin
                request_age <= request_age + 2'd1;
            end
            if (start) begin
                reg_req <= 1'b1;
            end else if (answer) begin
                reg_req   <= 1'b0;
                returning <= 1'b1;
            end else if (returning && !ack_seen) begin
                returning <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus
    // ------------------------------------------------------------------------

    // SEQ and NONSEQ are treated alike
    wire unused_htrans = htrans[0];

    wire bus_free   = (bus_state == BUS_READY) || (bus_state == BUS_ERR2);
    wire transfer   = bus_free && hsel && hready && htrans[1];
    wire size_ok    = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    wire accept     = transfer && size_ok && !core_in_reset;

    // A reset status seen in the first two cycles of a request may be a stale
    // pulse from before it, and the core may then act on the request. A later
    // one was sampled after the request rose, so the core will refuse it.
    wire abort      = (bus_state == BUS_WAIT) && core_in_reset && (request_age == 2'd2);
    wire capture    = (bus_state == BUS_WAIT) && answer && !abort;

    always @(posedge hclk) begin
        if (!rst_n) begin
            bus_state <= BUS_READY;
        end else begin
            case (bus_state)
                BUS_READY,
                BUS_ERR2: begin
                    if (accept) begin
                        bus_state <= BUS_PEND;
                    end else if (transfer) begin
                        bus_state <= BUS_ERR1;
                    end else begin
                        bus_state <= BUS_READY;
                    end
                end
                BUS_PEND: begin
                    if (core_in_reset) begin
                        bus_state <= BUS_ERR1;
                    end else if (start) begin
                        bus_state <= BUS_WAIT;
                    end
                end
                BUS_WAIT: begin
                    if (abort) begin
                        bus_state <= BUS_ERR1;
                    end else if (answer) begin
                        bus_state <= reg_error ? BUS_ERR1 : BUS_READY;
                    end
                end
                BUS_ERR1: begin
                    bus_state <= BUS_ERR2;
                end
                default: begin
                    bus_state <= BUS_READY;
                end
            endcase
        end
    end

    // Address phase, then the crossing registers. The crossing registers load
    // only when a request starts, because an aborted request may still be high.
    reg        bus_write;
    reg [11:2] bus_addr;
    wire       address_clk;
    wire       request_clk;
    wire       rdata_clk;

    clock_gate u_address_gate (
        .clk         (hclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    clock_gate u_request_gate (
        .clk         (hclk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    clock_gate u_rdata_gate (
        .clk         (hclk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge address_clk) begin
        bus_write <= hwrite;
        bus_addr  <= haddr[11:2];
    end

    always @(posedge request_clk) begin
        reg_write <= bus_write;
        reg_addr  <= bus_addr;
        reg_wdata <= hwdata;
    end

    always @(posedge rdata_clk) begin
        hrdata <= reg_rdata;
    end

    // Ready is high while the bus reset pin is low, then low until the
    // synchronized reset has released the state machine.
    assign hreadyout = !hresetn || (rst_n && bus_free);
    assign hresp     = hresetn && rst_n && ((bus_state == BUS_ERR1) || (bus_state == BUS_ERR2));

endmodule
