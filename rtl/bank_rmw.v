// ============================================================================
// bank_rmw.v
// Counter bank SRAM pair, ECC and execute pipeline
// ============================================================================

module bank_rmw (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         issue_valid,
    input  wire         issue_enable,
    input  wire [1:0]   issue_op,
    input  wire [8:0]   issue_index,
    input  wire [56:0]  issue_data,
    input  wire         issue_forward,
    input  wire         issue_init,
    input  wire [1:0]   issue_port,
    input  wire [5:0]   issue_tag,
    input  wire         issue_flip,
    input  wire [1:0]   issue_read,
    input  wire [63:0]  init_flip,
    input  wire [8:0]   write_index,

    output reg          rsp_valid,
    output reg  [1:0]   rsp_port,
    output reg  [5:0]   rsp_tag,
    output wire [56:0]  rsp_data,
    output wire [1:0]   rsp_status,

    output reg          init_rsp_valid,
    output wire [56:0]  init_rsp_data,
    output wire [1:0]   init_rsp_status,

    output reg          ecc_corrected,
    output reg          ecc_uncorrectable
);

    localparam OP_WRITE = 2'd1;
    localparam OP_INC   = 2'd2;

    localparam STATUS_OK            = 2'd0;
    localparam STATUS_CORRECTED     = 2'd1;
    localparam STATUS_UNCORRECTABLE = 2'd2;

    // ------------------------------------------------------------------------
    // Pipeline valid and write flags
    // ------------------------------------------------------------------------

    reg s1_valid;
    reg s2_valid;
    reg s3_valid;
    reg s4_valid;
    reg s1_read;
    reg s2_read;
    reg s3_read;
    reg s5_write;


    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s1_read  <= 1'b0;
            s2_read  <= 1'b0;
            s3_read  <= 1'b0;
        end else begin
            s1_valid <= issue_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s1_read  <= issue_read != 2'd0;
            s2_read  <= s1_read;
            s3_read  <= s2_read;
        end
    end

    // ------------------------------------------------------------------------
    // S1 request register
    // ------------------------------------------------------------------------

    wire        s1_clock;
    reg  [1:0]  s1_op;
    reg         s1_forward;
    reg         s1_init;
    reg  [1:0]  s1_port;
    reg  [5:0]  s1_tag;
    reg  [56:0] s1_data;
    reg         s1_bank_half;
    reg         s1_flip;

    // Loaded whenever a request is waiting, because the exact issue is
    // known too late for the gate. s1_valid marks a real issue.
    clock_gate u_gate_s1 (.clk(clk), .enable(issue_enable), .test_enable(scan_en), .gated_clk(s1_clock));

    always @(posedge s1_clock) begin
        s1_op        <= issue_op;
        s1_forward   <= issue_forward;
        s1_init      <= issue_init;
        s1_port      <= issue_port;
        s1_tag       <= issue_tag;
        s1_data      <= issue_data;
        s1_bank_half <= issue_index[8];
        s1_flip      <= issue_flip;
    end

    // ------------------------------------------------------------------------
    // Flip register for init WRITEs
    // ------------------------------------------------------------------------

    wire        flip_clock;
    reg  [63:0] flip_bits;

    clock_gate u_gate_flip (.clk(clk), .enable(issue_flip), .test_enable(scan_en), .gated_clk(flip_clock));

    always @(posedge flip_clock) begin
        flip_bits <= init_flip;
    end

    // ------------------------------------------------------------------------
    // S1 SRAM input register
    // ------------------------------------------------------------------------

    // The scheduler keeps the read slot (issue + 1) and the write slot
    // (issue + 6) apart, so a read issue and an S5 write never coincide.
    reg         sram_ce0;
    reg         sram_ce1;
    reg         sram_we;
    reg  [7:0]  sram_addr;
    reg  [63:0] sram_wdata;
    wire        wdata_clock;
    wire [63:0] write_code;
    reg         s5_flip;

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_ce0 <= 1'b0;
            sram_ce1 <= 1'b0;
            sram_we  <= 1'b0;
        end else begin
            sram_ce0 <= issue_read[0] || (s5_write && !write_index[8]);
            sram_ce1 <= issue_read[1] || (s5_write &&  write_index[8]);
            sram_we  <= s5_write;
        end
    end

    always @(posedge clk) begin
        sram_addr <= s5_write ? write_index[7:0] : issue_index[7:0];
    end

    clock_gate u_gate_wdata (.clk(clk), .enable(s5_write), .test_enable(scan_en), .gated_clk(wdata_clock));

    always @(posedge wdata_clock) begin
        sram_wdata <= write_code ^ (flip_bits & {64{s5_flip}});
    end

    wire [63:0] read_data0;
    wire [63:0] read_data1;

    sram_256x64 u_sram0 (
        .clk   (clk),
        .ce    (sram_ce0),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (read_data0)
    );

    sram_256x64 u_sram1 (
        .clk   (clk),
        .ce    (sram_ce1),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (read_data1)
    );

    // ------------------------------------------------------------------------
    // S2 read capture
    // ------------------------------------------------------------------------

    wire        s2_clock;
    reg  [1:0]  s2_op;
    reg         s2_forward;
    reg         s2_init;
    reg  [1:0]  s2_port;
    reg  [5:0]  s2_tag;
    reg  [56:0] s2_data;
    reg         s2_bank_half;
    reg         s2_flip;

    clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clock));

    always @(posedge s2_clock) begin
        s2_op        <= s1_op;
        s2_forward   <= s1_forward;
        s2_init      <= s1_init;
        s2_port      <= s1_port;
        s2_tag       <= s1_tag;
        s2_data      <= s1_data;
        s2_bank_half <= s1_bank_half;
        s2_flip      <= s1_flip;
    end

    // Macro outputs go through the half select straight into this register
    wire        read_clock;
    reg  [63:0] read_code;

    clock_gate u_gate_read (.clk(clk), .enable(s2_read), .test_enable(scan_en), .gated_clk(read_clock));

    always @(posedge read_clock) begin
        read_code <= s2_bank_half ? read_data1 : read_data0;
    end

    // ------------------------------------------------------------------------
    // S3 decode and correct
    // ------------------------------------------------------------------------

    wire        s3_clock;
    reg  [1:0]  s3_op;
    reg         s3_forward;
    reg         s3_init;
    reg  [1:0]  s3_port;
    reg  [5:0]  s3_tag;
    reg  [56:0] s3_data;
    reg         s3_flip;

    clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clock));

    always @(posedge s3_clock) begin
        s3_op      <= s2_op;
        s3_forward <= s2_forward;
        s3_init    <= s2_init;
        s3_port    <= s2_port;
        s3_tag     <= s2_tag;
        s3_data    <= s2_data;
        s3_flip    <= s2_flip;
    end

    wire [56:0] read_value;
    wire        read_corrected;
    wire        read_uncorrectable;

    secded_decode u_decode (
        .code          (read_code),
        .data          (read_value),
        .corrected     (read_corrected),
        .uncorrectable (read_uncorrectable)
    );

    wire        s3_corrected     = s3_read && read_corrected;
    wire        s3_uncorrectable = s3_read && read_uncorrectable;
    wire [1:0]  s3_status = s3_uncorrectable ? STATUS_UNCORRECTABLE :
                            s3_corrected     ? STATUS_CORRECTED     :
                                               STATUS_OK;

    // ------------------------------------------------------------------------
    // S4 operand register
    // ------------------------------------------------------------------------

    // READ and WRITE go through the adder with a zero addend, so every
    // operation leaves its new value in the result register. An
    // UNCORRECTABLE operand and its addend are zeroed here, and so is the
    // addend of an INC forwarded from an UNCORRECTABLE sum, so the result
    // is already the response value.
    wire        s4_clock;
    reg  [1:0]  s4_op;
    reg         s4_forward;
    reg         s4_init;
    reg  [1:0]  s4_port;
    reg  [5:0]  s4_tag;
    reg  [56:0] s4_value;
    reg  [56:0] s4_addend;
    reg  [1:0]  s4_status;
    reg         s4_flip;
    wire        uncorrectable;

    wire        zero_addend = s3_uncorrectable || (s3_forward && uncorrectable);

    clock_gate u_gate_s4 (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(s4_clock));

    always @(posedge s4_clock) begin
        s4_op      <= s3_op;
        s4_forward <= s3_forward;
        s4_init    <= s3_init;
        s4_port    <= s3_port;
        s4_tag     <= s3_tag;
        s4_value   <= s3_op == OP_WRITE ? s3_data : read_value & {57{~s3_uncorrectable}};
        s4_addend  <= s3_op == OP_INC && !zero_addend ? s3_data : 57'd0;
        s4_status  <= s3_status;
        s4_flip    <= s3_flip;
    end

    // ------------------------------------------------------------------------
    // S4 execute and forwarding loop
    // ------------------------------------------------------------------------

    // The loop is one 2:1 select and the adder, and the select comes
    // straight from a register.
    wire        result_clock;
    reg  [56:0] result_value;
    reg         result_uncorrectable;
    reg  [1:0]  result_status;

    wire [56:0] operand = s4_forward ? result_value : s4_value;
    wire [56:0] sum     = operand + s4_addend;

    assign      uncorrectable = s4_forward ? result_uncorrectable : s4_status == STATUS_UNCORRECTABLE;
    wire [1:0]  status        = !s4_forward            ? s4_status            :
                                result_uncorrectable   ? STATUS_UNCORRECTABLE :
                                                         STATUS_OK;

    clock_gate u_gate_result (.clk(clk), .enable(s4_valid), .test_enable(scan_en), .gated_clk(result_clock));

    always @(posedge result_clock) begin
        result_value         <= sum;
        result_uncorrectable <= uncorrectable;
        result_status        <= status;
        rsp_port             <= s4_port;
        rsp_tag              <= s4_tag;
        s5_flip              <= s4_flip;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid         <= 1'b0;
            init_rsp_valid    <= 1'b0;
            s5_write          <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            rsp_valid         <= s4_valid && !s4_init;
            init_rsp_valid    <= s4_valid && s4_init;
            s5_write          <= s4_valid && (s4_op == OP_WRITE || (s4_op == OP_INC && !uncorrectable));
            ecc_corrected     <= s4_valid && s4_status == STATUS_CORRECTED;
            ecc_uncorrectable <= s4_valid && s4_status == STATUS_UNCORRECTABLE;
        end
    end

    assign rsp_data        = result_value;
    assign rsp_status      = result_status;
    assign init_rsp_data   = result_value;
    assign init_rsp_status = result_status;

    // ------------------------------------------------------------------------
    // S5 encode into the SRAM input register
    // ------------------------------------------------------------------------

    secded_encode u_encode (
        .data (result_value),
        .code (write_code)
    );

endmodule
