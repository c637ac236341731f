// ============================================================================
// gipping_smi.v
// Tile top: port partitions, crossbars, banks and registers
// ============================================================================

module gipping_smi (
    input  wire         cclk,
    input  wire         crst_n,

    // Receive and transmit links
    input  wire         rxclk0,
    input  wire         rxclk1,
    input  wire         rxclk2,
    input  wire         rxclk3,
    input  wire         rx0_rst_n,
    input  wire         rx1_rst_n,
    input  wire         rx2_rst_n,
    input  wire         rx3_rst_n,
    input  wire [63:0]  rx0_data,
    input  wire [63:0]  rx1_data,
    input  wire [63:0]  rx2_data,
    input  wire [63:0]  rx3_data,
    output wire [63:0]  tx0_data,
    output wire [63:0]  tx1_data,
    output wire [63:0]  tx2_data,
    output wire [63:0]  tx3_data,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [79:0]  scan_in,
    output wire [79:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire bus_rst_n;

    reset_sync u_rst_core (
        .clk       (cclk),
        .test_mode (test_mode),
        .rst_in_n  (crst_n),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_rst_bus (
        .clk       (hclk),
        .test_mode (test_mode),
        .rst_in_n  (hresetn),
        .rst_out_n (bus_rst_n)
    );

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------

    wire [3:0]    port_req_valid;
    wire [11:0]   port_req_bank;
    wire [35:0]   port_req_index;
    wire [7:0]    port_req_op;
    wire [255:0]  port_req_data;
    wire [23:0]   port_req_tag;
    wire [31:0]   port_req_credit;
    wire [3:0]    port_rsp_valid;
    wire [23:0]   port_rsp_tag;
    wire [227:0]  port_rsp_data;
    wire [7:0]    port_rsp_status;

    wire [3:0]    cfg_enable;
    wire [15:0]   cfg_replay_timeout;

    wire [3:0]    stat_crc_error;
    wire [3:0]    stat_seq_error;
    wire [3:0]    stat_nak_sent;
    wire [3:0]    stat_nak_received;
    wire [3:0]    stat_replay;
    wire [3:0]    stat_realign;
    wire [3:0]    stat_link_up;

    smi_port u_port0 (
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rxclk              (rxclk0),
        .rx_rst_n           (rx0_rst_n),
        .rx_data            (rx0_data),
        .tx_data            (tx0_data),
        .req_valid          (port_req_valid[0]),
        .req_bank           (port_req_bank[2:0]),
        .req_index          (port_req_index[8:0]),
        .req_op             (port_req_op[1:0]),
        .req_data           (port_req_data[63:0]),
        .req_tag            (port_req_tag[5:0]),
        .req_credit         (port_req_credit[7:0]),
        .rsp_valid          (port_rsp_valid[0]),
        .rsp_tag            (port_rsp_tag[5:0]),
        .rsp_data           (port_rsp_data[56:0]),
        .rsp_status         (port_rsp_status[1:0]),
        .cfg_enable         (cfg_enable[0]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .stat_crc_error     (stat_crc_error[0]),
        .stat_seq_error     (stat_seq_error[0]),
        .stat_nak_sent      (stat_nak_sent[0]),
        .stat_nak_received  (stat_nak_received[0]),
        .stat_replay        (stat_replay[0]),
        .stat_realign       (stat_realign[0]),
        .stat_link_up       (stat_link_up[0]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:0]),
        .scan_out           (scan_out[11:0])
    );

    smi_port u_port1 (
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rxclk              (rxclk1),
        .rx_rst_n           (rx1_rst_n),
        .rx_data            (rx1_data),
        .tx_data            (tx1_data),
        .req_valid          (port_req_valid[1]),
        .req_bank           (port_req_bank[5:3]),
        .req_index          (port_req_index[17:9]),
        .req_op             (port_req_op[3:2]),
        .req_data           (port_req_data[127:64]),
        .req_tag            (port_req_tag[11:6]),
        .req_credit         (port_req_credit[15:8]),
        .rsp_valid          (port_rsp_valid[1]),
        .rsp_tag            (port_rsp_tag[11:6]),
        .rsp_data           (port_rsp_data[113:57]),
        .rsp_status         (port_rsp_status[3:2]),
        .cfg_enable         (cfg_enable[1]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .stat_crc_error     (stat_crc_error[1]),
        .stat_seq_error     (stat_seq_error[1]),
        .stat_nak_sent      (stat_nak_sent[1]),
        .stat_nak_received  (stat_nak_received[1]),
        .stat_replay        (stat_replay[1]),
        .stat_realign       (stat_realign[1]),
        .stat_link_up       (stat_link_up[1]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[23:12]),
        .scan_out           (scan_out[23:12])
    );

    smi_port u_port2 (
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rxclk              (rxclk2),
        .rx_rst_n           (rx2_rst_n),
        .rx_data            (rx2_data),
        .tx_data            (tx2_data),
        .req_valid          (port_req_valid[2]),
        .req_bank           (port_req_bank[8:6]),
        .req_index          (port_req_index[26:18]),
        .req_op             (port_req_op[5:4]),
        .req_data           (port_req_data[191:128]),
        .req_tag            (port_req_tag[17:12]),
        .req_credit         (port_req_credit[23:16]),
        .rsp_valid          (port_rsp_valid[2]),
        .rsp_tag            (port_rsp_tag[17:12]),
        .rsp_data           (port_rsp_data[170:114]),
        .rsp_status         (port_rsp_status[5:4]),
        .cfg_enable         (cfg_enable[2]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .stat_crc_error     (stat_crc_error[2]),
        .stat_seq_error     (stat_seq_error[2]),
        .stat_nak_sent      (stat_nak_sent[2]),
        .stat_nak_received  (stat_nak_received[2]),
        .stat_replay        (stat_replay[2]),
        .stat_realign       (stat_realign[2]),
        .stat_link_up       (stat_link_up[2]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[35:24]),
        .scan_out           (scan_out[35:24])
    );

    smi_port u_port3 (
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rxclk              (rxclk3),
        .rx_rst_n           (rx3_rst_n),
        .rx_data            (rx3_data),
        .tx_data            (tx3_data),
        .req_valid          (port_req_valid[3]),
        .req_bank           (port_req_bank[11:9]),
        .req_index          (port_req_index[35:27]),
        .req_op             (port_req_op[7:6]),
        .req_data           (port_req_data[255:192]),
        .req_tag            (port_req_tag[23:18]),
        .req_credit         (port_req_credit[31:24]),
        .rsp_valid          (port_rsp_valid[3]),
        .rsp_tag            (port_rsp_tag[23:18]),
        .rsp_data           (port_rsp_data[227:171]),
        .rsp_status         (port_rsp_status[7:6]),
        .cfg_enable         (cfg_enable[3]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .stat_crc_error     (stat_crc_error[3]),
        .stat_seq_error     (stat_seq_error[3]),
        .stat_nak_sent      (stat_nak_sent[3]),
        .stat_nak_received  (stat_nak_received[3]),
        .stat_replay        (stat_replay[3]),
        .stat_realign       (stat_realign[3]),
        .stat_link_up       (stat_link_up[3]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[47:36]),
        .scan_out           (scan_out[47:36])
    );

    // The top's own chains are stitched in the layout
    assign scan_out[79:48] = 32'd0;

    wire [31:0] unused_scan_in = scan_in[79:48];

    // Payload bits 63:57 carry nothing past the partition
    wire [27:0]  unused_req_data_high;
    wire [227:0] slot_source_data;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_req_data
            assign slot_source_data[57*port +: 57]   = port_req_data[64*port +: 57];
            assign unused_req_data_high[7*port +: 7] = port_req_data[64*port + 57 +: 7];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request crossbar
    // ------------------------------------------------------------------------

    wire [31:0]   slot_valid;
    wire [63:0]   slot_op;
    wire [287:0]  slot_index;
    wire [1823:0] slot_data;
    wire [191:0]  slot_tag;
    wire [31:0]   slot_pop;

    req_xbar u_req_xbar (
        .clk        (cclk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req_valid  (port_req_valid),
        .req_bank   (port_req_bank),
        .req_index  (port_req_index),
        .req_op     (port_req_op),
        .req_data   (slot_source_data),
        .req_tag    (port_req_tag),
        .req_credit (port_req_credit),
        .slot_valid (slot_valid),
        .slot_op    (slot_op),
        .slot_index (slot_index),
        .slot_data  (slot_data),
        .slot_tag   (slot_tag),
        .slot_pop   (slot_pop)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [7:0]    init_valid;
    wire [1:0]    init_op;
    wire [71:0]   init_index;
    wire [56:0]   init_data;
    wire [63:0]   init_flip;
    wire [7:0]    init_pop;
    wire [7:0]    init_rsp_valid;
    wire [455:0]  init_rsp_data;
    wire [15:0]   init_rsp_status;

    wire [7:0]    bank_rsp_valid;
    wire [15:0]   bank_rsp_port;
    wire [47:0]   bank_rsp_tag;
    wire [455:0]  bank_rsp_data;
    wire [15:0]   bank_rsp_status;
    wire [7:0]    rsp_credit;

    wire [7:0]    ecc_corrected;
    wire [7:0]    ecc_uncorrectable;

    bank u_bank0 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[3:0]),
        .slot_op           (slot_op[7:0]),
        .slot_index        (slot_index[35:0]),
        .slot_data         (slot_data[227:0]),
        .slot_tag          (slot_tag[23:0]),
        .slot_pop          (slot_pop[3:0]),
        .init_valid        (init_valid[0]),
        .init_op           (init_op),
        .init_index        (init_index[8:0]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[0]),
        .init_rsp_valid    (init_rsp_valid[0]),
        .init_rsp_data     (init_rsp_data[56:0]),
        .init_rsp_status   (init_rsp_status[1:0]),
        .rsp_valid         (bank_rsp_valid[0]),
        .rsp_port          (bank_rsp_port[1:0]),
        .rsp_tag           (bank_rsp_tag[5:0]),
        .rsp_data          (bank_rsp_data[56:0]),
        .rsp_status        (bank_rsp_status[1:0]),
        .rsp_credit        (rsp_credit[0]),
        .ecc_corrected     (ecc_corrected[0]),
        .ecc_uncorrectable (ecc_uncorrectable[0])
    );

    bank u_bank1 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[7:4]),
        .slot_op           (slot_op[15:8]),
        .slot_index        (slot_index[71:36]),
        .slot_data         (slot_data[455:228]),
        .slot_tag          (slot_tag[47:24]),
        .slot_pop          (slot_pop[7:4]),
        .init_valid        (init_valid[1]),
        .init_op           (init_op),
        .init_index        (init_index[17:9]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[1]),
        .init_rsp_valid    (init_rsp_valid[1]),
        .init_rsp_data     (init_rsp_data[113:57]),
        .init_rsp_status   (init_rsp_status[3:2]),
        .rsp_valid         (bank_rsp_valid[1]),
        .rsp_port          (bank_rsp_port[3:2]),
        .rsp_tag           (bank_rsp_tag[11:6]),
        .rsp_data          (bank_rsp_data[113:57]),
        .rsp_status        (bank_rsp_status[3:2]),
        .rsp_credit        (rsp_credit[1]),
        .ecc_corrected     (ecc_corrected[1]),
        .ecc_uncorrectable (ecc_uncorrectable[1])
    );

    bank u_bank2 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[11:8]),
        .slot_op           (slot_op[23:16]),
        .slot_index        (slot_index[107:72]),
        .slot_data         (slot_data[683:456]),
        .slot_tag          (slot_tag[71:48]),
        .slot_pop          (slot_pop[11:8]),
        .init_valid        (init_valid[2]),
        .init_op           (init_op),
        .init_index        (init_index[26:18]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[2]),
        .init_rsp_valid    (init_rsp_valid[2]),
        .init_rsp_data     (init_rsp_data[170:114]),
        .init_rsp_status   (init_rsp_status[5:4]),
        .rsp_valid         (bank_rsp_valid[2]),
        .rsp_port          (bank_rsp_port[5:4]),
        .rsp_tag           (bank_rsp_tag[17:12]),
        .rsp_data          (bank_rsp_data[170:114]),
        .rsp_status        (bank_rsp_status[5:4]),
        .rsp_credit        (rsp_credit[2]),
        .ecc_corrected     (ecc_corrected[2]),
        .ecc_uncorrectable (ecc_uncorrectable[2])
    );

    bank u_bank3 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[15:12]),
        .slot_op           (slot_op[31:24]),
        .slot_index        (slot_index[143:108]),
        .slot_data         (slot_data[911:684]),
        .slot_tag          (slot_tag[95:72]),
        .slot_pop          (slot_pop[15:12]),
        .init_valid        (init_valid[3]),
        .init_op           (init_op),
        .init_index        (init_index[35:27]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[3]),
        .init_rsp_valid    (init_rsp_valid[3]),
        .init_rsp_data     (init_rsp_data[227:171]),
        .init_rsp_status   (init_rsp_status[7:6]),
        .rsp_valid         (bank_rsp_valid[3]),
        .rsp_port          (bank_rsp_port[7:6]),
        .rsp_tag           (bank_rsp_tag[23:18]),
        .rsp_data          (bank_rsp_data[227:171]),
        .rsp_status        (bank_rsp_status[7:6]),
        .rsp_credit        (rsp_credit[3]),
        .ecc_corrected     (ecc_corrected[3]),
        .ecc_uncorrectable (ecc_uncorrectable[3])
    );

    bank u_bank4 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[19:16]),
        .slot_op           (slot_op[39:32]),
        .slot_index        (slot_index[179:144]),
        .slot_data         (slot_data[1139:912]),
        .slot_tag          (slot_tag[119:96]),
        .slot_pop          (slot_pop[19:16]),
        .init_valid        (init_valid[4]),
        .init_op           (init_op),
        .init_index        (init_index[44:36]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[4]),
        .init_rsp_valid    (init_rsp_valid[4]),
        .init_rsp_data     (init_rsp_data[284:228]),
        .init_rsp_status   (init_rsp_status[9:8]),
        .rsp_valid         (bank_rsp_valid[4]),
        .rsp_port          (bank_rsp_port[9:8]),
        .rsp_tag           (bank_rsp_tag[29:24]),
        .rsp_data          (bank_rsp_data[284:228]),
        .rsp_status        (bank_rsp_status[9:8]),
        .rsp_credit        (rsp_credit[4]),
        .ecc_corrected     (ecc_corrected[4]),
        .ecc_uncorrectable (ecc_uncorrectable[4])
    );

    bank u_bank5 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[23:20]),
        .slot_op           (slot_op[47:40]),
        .slot_index        (slot_index[215:180]),
        .slot_data         (slot_data[1367:1140]),
        .slot_tag          (slot_tag[143:120]),
        .slot_pop          (slot_pop[23:20]),
        .init_valid        (init_valid[5]),
        .init_op           (init_op),
        .init_index        (init_index[53:45]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[5]),
        .init_rsp_valid    (init_rsp_valid[5]),
        .init_rsp_data     (init_rsp_data[341:285]),
        .init_rsp_status   (init_rsp_status[11:10]),
        .rsp_valid         (bank_rsp_valid[5]),
        .rsp_port          (bank_rsp_port[11:10]),
        .rsp_tag           (bank_rsp_tag[35:30]),
        .rsp_data          (bank_rsp_data[341:285]),
        .rsp_status        (bank_rsp_status[11:10]),
        .rsp_credit        (rsp_credit[5]),
        .ecc_corrected     (ecc_corrected[5]),
        .ecc_uncorrectable (ecc_uncorrectable[5])
    );

    bank u_bank6 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[27:24]),
        .slot_op           (slot_op[55:48]),
        .slot_index        (slot_index[251:216]),
        .slot_data         (slot_data[1595:1368]),
        .slot_tag          (slot_tag[167:144]),
        .slot_pop          (slot_pop[27:24]),
        .init_valid        (init_valid[6]),
        .init_op           (init_op),
        .init_index        (init_index[62:54]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[6]),
        .init_rsp_valid    (init_rsp_valid[6]),
        .init_rsp_data     (init_rsp_data[398:342]),
        .init_rsp_status   (init_rsp_status[13:12]),
        .rsp_valid         (bank_rsp_valid[6]),
        .rsp_port          (bank_rsp_port[13:12]),
        .rsp_tag           (bank_rsp_tag[41:36]),
        .rsp_data          (bank_rsp_data[398:342]),
        .rsp_status        (bank_rsp_status[13:12]),
        .rsp_credit        (rsp_credit[6]),
        .ecc_corrected     (ecc_corrected[6]),
        .ecc_uncorrectable (ecc_uncorrectable[6])
    );

    bank u_bank7 (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .slot_valid        (slot_valid[31:28]),
        .slot_op           (slot_op[63:56]),
        .slot_index        (slot_index[287:252]),
        .slot_data         (slot_data[1823:1596]),
        .slot_tag          (slot_tag[191:168]),
        .slot_pop          (slot_pop[31:28]),
        .init_valid        (init_valid[7]),
        .init_op           (init_op),
        .init_index        (init_index[71:63]),
        .init_data         (init_data),
        .init_flip         (init_flip),
        .init_pop          (init_pop[7]),
        .init_rsp_valid    (init_rsp_valid[7]),
        .init_rsp_data     (init_rsp_data[455:399]),
        .init_rsp_status   (init_rsp_status[15:14]),
        .rsp_valid         (bank_rsp_valid[7]),
        .rsp_port          (bank_rsp_port[15:14]),
        .rsp_tag           (bank_rsp_tag[47:42]),
        .rsp_data          (bank_rsp_data[455:399]),
        .rsp_status        (bank_rsp_status[15:14]),
        .rsp_credit        (rsp_credit[7]),
        .ecc_corrected     (ecc_corrected[7]),
        .ecc_uncorrectable (ecc_uncorrectable[7])
    );

    // ------------------------------------------------------------------------
    // Response crossbar
    // ------------------------------------------------------------------------

    rsp_xbar u_rsp_xbar (
        .clk             (cclk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bank_rsp_valid  (bank_rsp_valid),
        .bank_rsp_port   (bank_rsp_port),
        .bank_rsp_tag    (bank_rsp_tag),
        .bank_rsp_data   (bank_rsp_data),
        .bank_rsp_status (bank_rsp_status),
        .rsp_credit      (rsp_credit),
        .rsp_valid       (port_rsp_valid),
        .rsp_tag         (port_rsp_tag),
        .rsp_data        (port_rsp_data),
        .rsp_status      (port_rsp_status)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    wire          reg_req;
    wire          reg_write;
    wire [11:2]   reg_addr;
    wire [31:0]   reg_wdata;
    wire          reg_ack;
    wire          reg_error;
    wire [31:0]   reg_rdata;
    wire          core_ready;

    ahb_regs u_ahb (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .rst_n      (bus_rst_n),
        .scan_en    (scan_en),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_error  (reg_error),
        .reg_rdata  (reg_rdata),
        .core_ready (core_ready)
    );

    core_regs u_core_regs (
        .clk                (cclk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_error          (reg_error),
        .reg_rdata          (reg_rdata),
        .core_ready         (core_ready),
        .cfg_enable         (cfg_enable),
        .cfg_replay_timeout (cfg_replay_timeout),
        .init_valid         (init_valid),
        .init_op            (init_op),
        .init_index         (init_index),
        .init_data          (init_data),
        .init_flip          (init_flip),
        .init_pop           (init_pop),
        .init_rsp_valid     (init_rsp_valid),
        .init_rsp_data      (init_rsp_data),
        .init_rsp_status    (init_rsp_status),
        .stat_crc_error     (stat_crc_error),
        .stat_seq_error     (stat_seq_error),
        .stat_nak_sent      (stat_nak_sent),
        .stat_nak_received  (stat_nak_received),
        .stat_replay        (stat_replay),
        .stat_realign       (stat_realign),
        .stat_link_up       (stat_link_up),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable)
    );

endmodule
