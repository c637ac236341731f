// ============================================================================
// rsp_xbar.v
// Response crossbar with per-bank response queues
// ============================================================================

module rsp_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Bank side
    input  wire [7:0]   bank_rsp_valid,
    input  wire [15:0]  bank_rsp_port,
    input  wire [47:0]  bank_rsp_tag,
    input  wire [455:0] bank_rsp_data,
    input  wire [15:0]  bank_rsp_status,
    output reg  [7:0]   rsp_credit,

    // Partition side
    output wire [3:0]   rsp_valid,
    output wire [23:0]  rsp_tag,
    output wire [227:0] rsp_data,
    output wire [7:0]   rsp_status
);

    localparam PAYLOAD_BITS = 65;
    localparam STORE_DEPTH  = 7;

    // Candidates and grants
    wire [7:0]                candidate_valid;
    wire [15:0]               candidate_port;
    wire [8*PAYLOAD_BITS-1:0] candidate_payload;
    wire [31:0]               grant;
    wire [7:0]                take;

    genvar bank;
    genvar port;
    genvar entry;

    // ------------------------------------------------------------------------
    // Response queues
    // ------------------------------------------------------------------------

    // Each queue is a head register in front of a seven-entry store, eight
    // entries in all. An arriving response competes at once while the head is
    // empty, so an idle queue adds no cycle.
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue

            wire                    in_valid = bank_rsp_valid[bank];
            wire [1:0]              in_port  = bank_rsp_port[2*bank +: 2];
            wire [PAYLOAD_BITS-1:0] in_payload;
            wire                    store_nonempty;
            wire                    store_write;
            wire                    store_read;
            wire                    head_load_possible;
            wire                    head_clk;
            wire [PAYLOAD_BITS+1:0] head_refill;
            wire [PAYLOAD_BITS+1:0] head_next;
            reg                     head_valid;
            reg  [PAYLOAD_BITS+1:0] head;
            reg  [2:0]              write_ptr;
            reg  [2:0]              read_ptr;
            reg  [2:0]              count;
            wire [STORE_DEPTH*(PAYLOAD_BITS+2)-1:0] store;
            reg  [PAYLOAD_BITS+1:0] store_head;

            assign in_payload = {bank_rsp_tag[6*bank +: 6],
                                 bank_rsp_data[57*bank +: 57],
                                 bank_rsp_status[2*bank +: 2]};

            assign candidate_valid[bank]                                 = head_valid || in_valid;
            assign candidate_port[2*bank +: 2]                           = head_valid ? head[PAYLOAD_BITS+1:PAYLOAD_BITS] : in_port;
            assign candidate_payload[PAYLOAD_BITS*bank +: PAYLOAD_BITS]  = head_valid ? head[PAYLOAD_BITS-1:0] : in_payload;

            assign store_nonempty = (count != 3'd0);

            // Next state for either outcome of the grant, which arrives late
            // and only picks between the two.
            wire [2:0] write_step    = (write_ptr == STORE_DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
            wire [2:0] read_step     = (read_ptr == STORE_DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
            wire       kept_valid    = head_valid || in_valid;
            wire       kept_write    = head_valid && in_valid;
            wire [2:0] kept_count    = count + {2'd0, kept_write};
            wire       taken_valid   = head_valid && (store_nonempty || in_valid);
            wire       taken_write   = head_valid && store_nonempty && in_valid;
            wire [2:0] taken_count   = (head_valid && store_nonempty && !in_valid) ? count - 3'd1 : count;

            assign store_write = take[bank] ? taken_write : kept_write;
            assign store_read  = take[bank] && head_valid && store_nonempty;

            // Queue control
            always @(posedge clk) begin
                if (!rst_n) begin
                    head_valid <= 1'b0;
                    write_ptr  <= 3'd0;
                    read_ptr   <= 3'd0;
                    count      <= 3'd0;
                end else begin
                    head_valid <= take[bank] ? taken_valid : kept_valid;
                    write_ptr  <= store_write ? write_step : write_ptr;
                    read_ptr   <= store_read ? read_step : read_ptr;
                    count      <= take[bank] ? taken_count : kept_count;
                end
            end

            // Head register. The gate enable is a superset known early in the
            // cycle; the late grant only selects between hold and refill.
            assign head_load_possible = head_valid ? (store_nonempty || in_valid) : in_valid;
            always @(*) begin
                case (read_ptr)
                    3'd0:    store_head = store[0*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    3'd1:    store_head = store[1*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    3'd2:    store_head = store[2*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    3'd3:    store_head = store[3*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    3'd4:    store_head = store[4*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    3'd5:    store_head = store[5*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                    default: store_head = store[6*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2];
                endcase
            end

            assign head_refill        = (head_valid && store_nonempty) ? store_head : {in_port, in_payload};
            assign head_next          = (head_valid && !take[bank]) ? head : head_refill;

            clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load_possible),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            always @(posedge head_clk) begin
                head <= head_next;
            end

            // Store entries. An entry is written whenever a response arrives
            // behind a valid head; the pointer moves only on a real write, and
            // a free slot is the only one ever overwritten.
            for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin : g_entry
                wire                    entry_clk;
                reg  [PAYLOAD_BITS+1:0] slot;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (in_valid && head_valid && (write_ptr == entry)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    slot <= {in_port, in_payload};
                end

                assign store[entry*(PAYLOAD_BITS+2) +: PAYLOAD_BITS+2] = slot;
            end

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port

            wire [7:0]              port_request;
            reg  [63:0]             ahead;
            wire [7:0]              port_grant;
            wire [7:0]              above_grant;
            reg  [PAYLOAD_BITS-1:0] selected;
            integer                 index;
            integer                 other;
            integer                 source;
            wire                    any_request;
            wire                    out_clk;
            reg  [7:0]              priority_mask;
            reg                     out_valid;
            reg  [PAYLOAD_BITS-1:0] out_payload;

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_request
                assign port_request[bank] = candidate_valid[bank] && (candidate_port[2*bank +: 2] == port);
            end

            // Round robin: banks above the last grant first, then the lowest
            // index. The order comes from the mask register alone, so each
            // grant is one AND-OR deep behind the requests.
            always @(*) begin
                for (index = 0; index < 8; index = index + 1) begin
                    for (other = 0; other < 8; other = other + 1) begin
                        ahead[8*index + other] = (other != index)
                            && ((priority_mask[other] && !priority_mask[index])
                             || (priority_mask[other] == priority_mask[index] && other < index));
                    end
                end
            end

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_grant
                assign port_grant[bank] = port_request[bank] && ((port_request & ahead[8*bank +: 8]) == 8'd0);
            end

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_above
                if (bank == 0) begin : g_none
                    assign above_grant[bank] = 1'b0;
                end else begin : g_some
                    assign above_grant[bank] = (port_grant[bank-1:0] != {bank{1'b0}});
                end
            end

            assign any_request = (port_request != 8'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    priority_mask <= 8'd0;
                end else if (any_request) begin
                    priority_mask <= above_grant;
                end
            end

            assign grant[8*port +: 8] = port_grant;

            // One-hot select of the granted payload
            always @(*) begin
                selected = {PAYLOAD_BITS{1'b0}};
                for (source = 0; source < 8; source = source + 1) begin
                    selected = selected | ({PAYLOAD_BITS{port_grant[source]}} & candidate_payload[PAYLOAD_BITS*source +: PAYLOAD_BITS]);
                end
            end

            // Output register
            always @(posedge clk) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= any_request;
                end
            end

            clock_gate u_out_gate (
                .clk         (clk),
                .enable      (any_request),
                .test_enable (scan_en),
                .gated_clk   (out_clk)
            );

            always @(posedge out_clk) begin
                out_payload <= selected;
            end

            assign rsp_valid[port]          = out_valid;
            assign rsp_tag[6*port +: 6]     = out_payload[64:59];
            assign rsp_data[57*port +: 57]  = out_payload[58:2];
            assign rsp_status[2*port +: 2]  = out_payload[1:0];

        end
    endgenerate

    // Pop and credit
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_take
            assign take[bank] = grant[bank] || grant[8 + bank] || grant[16 + bank] || grant[24 + bank];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_credit <= 8'd0;
        end else begin
            rsp_credit <= take;
        end
    end

endmodule
