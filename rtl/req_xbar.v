// ============================================================================
// req_xbar.v
// Request crossbar with per-port bank slot queues
// ============================================================================

module req_xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Partition side
    input  wire [3:0]    req_valid,
    input  wire [11:0]   req_bank,
    input  wire [35:0]   req_index,
    input  wire [7:0]    req_op,
    input  wire [227:0]  req_data,
    input  wire [23:0]   req_tag,
    output reg  [31:0]   req_credit,

    // Bank side
    output wire [31:0]   slot_valid,
    output wire [63:0]   slot_op,
    output wire [287:0]  slot_index,
    output wire [1823:0] slot_data,
    output wire [191:0]  slot_tag,
    input  wire [31:0]   slot_pop
);

    localparam ENTRY_BITS = 74;

    wire [31:0] credit_next;

    genvar port;
    genvar bank;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank

                // Slot queue of two entries
                wire                  write = req_valid[port] && (req_bank[3*port +: 3] == bank);
                wire                  pop;
                wire [ENTRY_BITS-1:0] incoming;
                wire [ENTRY_BITS-1:0] head;
                wire                  entry0_clk;
                wire                  entry1_clk;
                reg  [ENTRY_BITS-1:0] entry0;
                reg  [ENTRY_BITS-1:0] entry1;
                reg                   write_ptr;
                reg                   read_ptr;
                reg  [1:0]            count;

                assign incoming = {req_op[2*port +: 2],
                                   req_index[9*port +: 9],
                                   req_data[57*port +: 57],
                                   req_tag[6*port +: 6]};

                // The pop comes late from the bank's schedule decision, so it
                // moves only the read pointer and never steers entry data.
                assign pop = slot_pop[4*bank + port] && (count != 2'd0);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        write_ptr <= 1'b0;
                        read_ptr  <= 1'b0;
                        count     <= 2'd0;
                    end else begin
                        if (write) begin
                            write_ptr <= ~write_ptr;
                        end
                        if (pop) begin
                            read_ptr <= ~read_ptr;
                        end
                        count <= count + {1'b0, write} - {1'b0, pop};
                    end
                end

                clock_gate u_gate0 (
                    .clk         (clk),
                    .enable      (write && !write_ptr),
                    .test_enable (scan_en),
                    .gated_clk   (entry0_clk)
                );

                clock_gate u_gate1 (
                    .clk         (clk),
                    .enable      (write && write_ptr),
                    .test_enable (scan_en),
                    .gated_clk   (entry1_clk)
                );

                always @(posedge entry0_clk) begin
                    entry0 <= incoming;
                end

                always @(posedge entry1_clk) begin
                    entry1 <= incoming;
                end

                // Head to the bank
                assign head = read_ptr ? entry1 : entry0;

                assign slot_valid[4*bank + port]             = (count != 2'd0);
                assign slot_op[8*bank + 2*port +: 2]         = head[73:72];
                assign slot_index[36*bank + 9*port +: 9]     = head[71:63];
                assign slot_data[228*bank + 57*port +: 57]   = head[62:6];
                assign slot_tag[24*bank + 6*port +: 6]       = head[5:0];
                assign credit_next[8*port + bank]            = pop;

            end
        end
    endgenerate

    // Slot credits back to the partitions
    always @(posedge clk) begin
        if (!rst_n) begin
            req_credit <= 32'd0;
        end else begin
            req_credit <= credit_next;
        end
    end

endmodule
