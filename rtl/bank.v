// ============================================================================
// bank.v
// Counter bank: scheduler and read-modify-write pipeline
// ============================================================================

module bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   slot_valid,
    input  wire [7:0]   slot_op,
    input  wire [35:0]  slot_index,
    input  wire [227:0] slot_data,
    input  wire [23:0]  slot_tag,
    output wire [3:0]   slot_pop,

    input  wire         init_valid,
    input  wire [1:0]   init_op,
    input  wire [8:0]   init_index,
    input  wire [56:0]  init_data,
    input  wire [63:0]  init_flip,
    output wire         init_pop,
    output wire         init_rsp_valid,
    output wire [56:0]  init_rsp_data,
    output wire [1:0]   init_rsp_status,

    output wire         rsp_valid,
    output wire [1:0]   rsp_port,
    output wire [5:0]   rsp_tag,
    output wire [56:0]  rsp_data,
    output wire [1:0]   rsp_status,
    input  wire         rsp_credit,

    output wire         ecc_corrected,
    output wire         ecc_uncorrectable
);

    wire        issue_valid;
    wire        issue_enable;
    wire [1:0]  issue_op;
    wire [8:0]  issue_index;
    wire [56:0] issue_data;
    wire        issue_forward;
    wire        issue_init;
    wire [1:0]  issue_port;
    wire [5:0]  issue_tag;
    wire        issue_flip;
    wire [1:0]  issue_read;
    wire [8:0]  write_index;

    bank_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .slot_valid    (slot_valid),
        .slot_op       (slot_op),
        .slot_index    (slot_index),
        .slot_data     (slot_data),
        .slot_tag      (slot_tag),
        .slot_pop      (slot_pop),
        .init_valid    (init_valid),
        .init_op       (init_op),
        .init_index    (init_index),
        .init_data     (init_data),
        .init_flip     (init_flip),
        .init_pop      (init_pop),
        .rsp_credit    (rsp_credit),
        .issue_valid   (issue_valid),
        .issue_enable  (issue_enable),
        .issue_op      (issue_op),
        .issue_index   (issue_index),
        .issue_data    (issue_data),
        .issue_forward (issue_forward),
        .issue_init    (issue_init),
        .issue_port    (issue_port),
        .issue_tag     (issue_tag),
        .issue_flip    (issue_flip),
        .issue_read    (issue_read),
        .write_index   (write_index)
    );

    bank_rmw u_rmw (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_enable      (issue_enable),
        .issue_op          (issue_op),
        .issue_index       (issue_index),
        .issue_data        (issue_data),
        .issue_forward     (issue_forward),
        .issue_init        (issue_init),
        .issue_port        (issue_port),
        .issue_tag         (issue_tag),
        .issue_flip        (issue_flip),
        .issue_read        (issue_read),
        .init_flip         (init_flip),
        .write_index       (write_index),
        .rsp_valid         (rsp_valid),
        .rsp_port          (rsp_port),
        .rsp_tag           (rsp_tag),
        .rsp_data          (rsp_data),
        .rsp_status        (rsp_status),
        .init_rsp_valid    (init_rsp_valid),
        .init_rsp_data     (init_rsp_data),
        .init_rsp_status   (init_rsp_status),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable)
    );

endmodule
