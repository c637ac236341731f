// ============================================================================
// smi_port.v
// Port partition: receive, request queue, reorder, transmit
// ============================================================================

module smi_port #(
    parameter QUEUE_DEPTH = 12,
    parameter SLOT_DEPTH  = 2
) (
    input  wire        cclk,
    input  wire        crst_n,
    input  wire        rxclk,
    input  wire        rx_rst_n,

    input  wire [63:0] rx_data,
    output wire [63:0] tx_data,

    output wire        req_valid,
    output wire [2:0]  req_bank,
    output wire [8:0]  req_index,
    output wire [1:0]  req_op,
    output wire [63:0] req_data,
    output wire [5:0]  req_tag,
    input  wire [7:0]  req_credit,

    input  wire        rsp_valid,
    input  wire [5:0]  rsp_tag,
    input  wire [56:0] rsp_data,
    input  wire [1:0]  rsp_status,

    input  wire        cfg_enable,
    input  wire [15:0] cfg_replay_timeout,

    output wire        stat_crc_error,
    output wire        stat_seq_error,
    output wire        stat_nak_sent,
    output wire        stat_nak_received,
    output wire        stat_replay,
    output wire        stat_realign,
    output wire        stat_link_up,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0] scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire rx_domain_rst_n;

    reset_sync u_rst_core (
        .clk       (cclk),
        .test_mode (test_mode),
        .rst_in_n  (crst_n),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_rst_rx (
        .clk       (rxclk),
        .test_mode (test_mode),
        .rst_in_n  (rx_rst_n),
        .rst_out_n (rx_domain_rst_n)
    );

    // ------------------------------------------------------------------------
    // Receive lanes
    // ------------------------------------------------------------------------

    wire [63:0] lane_select;
    wire [63:0] lane_word;
    wire [3:0]  lane_marker;
    wire [19:0] lane_gray;

    // Only lane 3 carries the frame type in beat 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  lane_filler;
    /* verilator lint_on UNUSEDSIGNAL */

    rx_lane #(
        .LANE (0)
    ) u_lane0 (
        .rxclk           (rxclk),
        .rx_rst_n        (rx_domain_rst_n),
        .cclk            (cclk),
        .crst_n          (core_rst_n),
        .scan_en         (scan_en),
        .pin_word        (rx_data[15:0]),
        .read_select     (lane_select[15:0]),
        .read_word       (lane_word[15:0]),
        .read_marker     (lane_marker[0]),
        .read_filler     (lane_filler[0]),
        .write_gray_sync (lane_gray[4:0])
    );

    rx_lane #(
        .LANE (1)
    ) u_lane1 (
        .rxclk           (rxclk),
        .rx_rst_n        (rx_domain_rst_n),
        .cclk            (cclk),
        .crst_n          (core_rst_n),
        .scan_en         (scan_en),
        .pin_word        (rx_data[31:16]),
        .read_select     (lane_select[31:16]),
        .read_word       (lane_word[31:16]),
        .read_marker     (lane_marker[1]),
        .read_filler     (lane_filler[1]),
        .write_gray_sync (lane_gray[9:5])
    );

    rx_lane #(
        .LANE (2)
    ) u_lane2 (
        .rxclk           (rxclk),
        .rx_rst_n        (rx_domain_rst_n),
        .cclk            (cclk),
        .crst_n          (core_rst_n),
        .scan_en         (scan_en),
        .pin_word        (rx_data[47:32]),
        .read_select     (lane_select[47:32]),
        .read_word       (lane_word[47:32]),
        .read_marker     (lane_marker[2]),
        .read_filler     (lane_filler[2]),
        .write_gray_sync (lane_gray[14:10])
    );

    rx_lane #(
        .LANE (3)
    ) u_lane3 (
        .rxclk           (rxclk),
        .rx_rst_n        (rx_domain_rst_n),
        .cclk            (cclk),
        .crst_n          (core_rst_n),
        .scan_en         (scan_en),
        .pin_word        (rx_data[63:48]),
        .read_select     (lane_select[63:48]),
        .read_word       (lane_word[63:48]),
        .read_marker     (lane_marker[3]),
        .read_filler     (lane_filler[3]),
        .write_gray_sync (lane_gray[19:15])
    );

    // ------------------------------------------------------------------------
    // Alignment and frame check
    // ------------------------------------------------------------------------

    wire         frame_valid;
    wire [127:0] frame;
    wire         realign_request;

    rx_align u_align (
        .clk             (cclk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .rx_reset_n      (rx_domain_rst_n),
        .lane_gray       (lane_gray),
        .lane_word       (lane_word),
        .lane_marker     (lane_marker),
        .beat0_filler    (lane_filler[3]),
        .lane_select     (lane_select),
        .realign_request (realign_request),
        .frame_valid     (frame_valid),
        .frame           (frame),
        .stat_realign    (stat_realign)
    );

    wire        rxq_valid;
    wire [1:0]  rxq_op;
    wire [2:0]  rxq_bank;
    wire [8:0]  rxq_index;
    wire [63:0] rxq_data;
    wire        rxq_addr_error;
    wire        queue_full;
    wire        queue_empty;
    wire        rob_empty;
    wire [1:0]  link_state;
    wire [15:0] rx_expected_seq;
    wire        nak_request;
    wire        far_ack_valid;
    wire [7:0]  far_ack;
    wire        far_nak_valid;
    wire [15:0] far_nak_seq;

    rx_check u_check (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .frame_valid       (frame_valid),
        .frame             (frame),
        .search_start      (stat_realign),
        .realign_request   (realign_request),
        .cfg_enable        (cfg_enable),
        .cfg_replay_timeout (cfg_replay_timeout),
        .rxq_valid         (rxq_valid),
        .rxq_op            (rxq_op),
        .rxq_bank          (rxq_bank),
        .rxq_index         (rxq_index),
        .rxq_data          (rxq_data),
        .rxq_addr_error    (rxq_addr_error),
        .queue_full        (queue_full),
        .queue_empty       (queue_empty),
        .rob_empty         (rob_empty),
        .link_state        (link_state),
        .rx_expected_seq   (rx_expected_seq),
        .nak_request       (nak_request),
        .far_ack_valid     (far_ack_valid),
        .far_ack           (far_ack),
        .far_nak_valid     (far_nak_valid),
        .far_nak_seq       (far_nak_seq),
        .stat_crc_error    (stat_crc_error),
        .stat_seq_error    (stat_seq_error),
        .stat_nak_received (stat_nak_received),
        .stat_link_up      (stat_link_up)
    );

    // ------------------------------------------------------------------------
    // Request queue and reorder buffer
    // ------------------------------------------------------------------------

    wire        credit_return;
    wire        error_valid;
    wire        rob_release;
    wire        rob_hold;
    wire        rob_valid;
    wire [56:0] rob_data;
    wire [1:0]  rob_status;
    wire        rob_pop;

    req_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .SLOT_DEPTH  (SLOT_DEPTH)
    ) u_queue (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .link_state     (link_state),
        .rxq_valid      (rxq_valid),
        .rxq_op         (rxq_op),
        .rxq_bank       (rxq_bank),
        .rxq_index      (rxq_index),
        .rxq_data       (rxq_data),
        .rxq_addr_error (rxq_addr_error),
        .queue_full     (queue_full),
        .queue_empty    (queue_empty),
        .req_valid      (req_valid),
        .req_bank       (req_bank),
        .req_index      (req_index),
        .req_op         (req_op),
        .req_data       (req_data),
        .req_tag        (req_tag),
        .req_credit     (req_credit),
        .credit_return  (credit_return),
        .error_valid    (error_valid),
        .rob_release    (rob_release),
        .rob_hold       (rob_hold)
    );

    reorder_buffer #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_rob (
        .clk         (cclk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .link_state  (link_state),
        .rsp_valid   (rsp_valid),
        .rsp_tag     (rsp_tag),
        .rsp_data    (rsp_data),
        .rsp_status  (rsp_status),
        .req_valid   (req_valid),
        .req_tag     (req_tag),
        .error_valid (error_valid),
        .rob_release (rob_release),
        .rob_hold    (rob_hold),
        .rob_empty   (rob_empty),
        .rob_valid   (rob_valid),
        .rob_data    (rob_data),
        .rob_status  (rob_status),
        .rob_pop     (rob_pop)
    );

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    tx_frame u_tx (
        .clk                (cclk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .rx_expected_seq    (rx_expected_seq),
        .nak_request        (nak_request),
        .far_ack_valid      (far_ack_valid),
        .far_ack            (far_ack),
        .far_nak_valid      (far_nak_valid),
        .far_nak_seq        (far_nak_seq),
        .credit_return      (credit_return),
        .rob_valid          (rob_valid),
        .rob_data           (rob_data),
        .rob_status         (rob_status),
        .rob_pop            (rob_pop),
        .cfg_replay_timeout (cfg_replay_timeout),
        .tx_data            (tx_data),
        .stat_nak_sent      (stat_nak_sent),
        .stat_replay        (stat_replay)
    );

endmodule
