// ============================================================================
// core_regs.v
// Core-clock registers, counter initialization and error counts
// ============================================================================

module core_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Register handshake from the bus side
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:2]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg          reg_error,
    output reg  [31:0]  reg_rdata,
    output wire         core_ready,

    // Configuration
    output reg  [3:0]   cfg_enable,
    output reg  [15:0]  cfg_replay_timeout,

    // Initialization requests, one per bank
    output wire [7:0]   init_valid,
    output wire [1:0]   init_op,
    output wire [71:0]  init_index,
    output wire [56:0]  init_data,
    output wire [63:0]  init_flip,
    input  wire [7:0]   init_pop,
    input  wire [7:0]   init_rsp_valid,
    input  wire [455:0] init_rsp_data,
    input  wire [15:0]  init_rsp_status,

    // Events
    input  wire [3:0]   stat_crc_error,
    input  wire [3:0]   stat_seq_error,
    input  wire [3:0]   stat_nak_sent,
    input  wire [3:0]   stat_nak_received,
    input  wire [3:0]   stat_replay,
    input  wire [3:0]   stat_realign,
    input  wire [3:0]   stat_link_up,
    input  wire [7:0]   ecc_corrected,
    input  wire [7:0]   ecc_uncorrectable
);

    localparam [31:0] ID_VALUE = 32'h534D4901;

    localparam [1:0] CMD_READ  = 2'd1;
    localparam [1:0] CMD_WRITE = 2'd2;
    localparam [1:0] CMD_CLEAR = 2'd3;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire       req_seen;
    reg  [1:0] settle;
    reg        armed;
    wire       access;

    sync_bits #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reg_req),
        .q     (req_seen)
    );

    // The synchronizer restarts from zero with this reset, so the request is
    // trusted only after two cycles. A request that is already high then was
    // raised before or during the reset and is answered with an error.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign core_ready = settle[1];
    assign access     = settle[1] && req_seen && !reg_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed   <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (settle[1] && !req_seen) begin
                armed <= 1'b1;
            end
            if (access) begin
                reg_ack <= 1'b1;
            end else if (!req_seen) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    // The address and write flag are held from before the request rises, so
    // they are registered every cycle and are settled by the time the
    // synchronized request is seen. This keeps the decode off the crossing.
    reg  [9:0] word;
    reg        write_access;

    always @(posedge clk) begin
        word         <= reg_addr;
        write_access <= reg_write;
    end

    wire hit_id             = (word == 10'h000);
    wire hit_control        = (word == 10'h001);
    wire hit_replay_timeout = (word == 10'h002);
    wire hit_status         = (word == 10'h003);
    wire hit_init_index     = (word == 10'h004);
    wire hit_init_data_lo   = (word == 10'h005);
    wire hit_init_data_hi   = (word == 10'h006);
    wire hit_init_cmd       = (word == 10'h007);
    wire hit_init_status    = (word == 10'h008);
    wire hit_ecc_flip       = (word == 10'h009);
    wire hit_port_count     = (word[9:5] == 5'b00010) && (word[2:0] != 3'd7);
    wire hit_ecc_count      = (word[9:3] == 7'b0010000);

    // Port n count k sits at flat index 7n + k
    wire [4:0] port_count_select = {word[4:3], 3'b000} - {2'b00, word[4:3]} + {2'b00, word[2:0]};
    wire [2:0] ecc_count_select  = word[2:0];

    wire mapped = (word[9:4] == 6'd0 && word[3:0] <= 4'd9) || hit_port_count || hit_ecc_count;
    wire read_only = hit_id || hit_status || hit_init_status;

    reg  init_busy;

    wire access_error = !armed
                     || !mapped
                     || (!write_access && hit_init_cmd)
                     || (write_access && read_only)
                     || (write_access && hit_init_cmd && init_busy);

    wire write_strobe = access && write_access && !access_error;

    // ------------------------------------------------------------------------
    // Configuration and initialization registers
    // ------------------------------------------------------------------------

    reg [11:0] init_index_reg;
    reg [31:0] init_data_lo;
    reg [24:0] init_data_hi;
    reg [1:0]  init_status;
    reg [5:0]  flip_bit_a;
    reg        flip_enable_a;
    reg [5:0]  flip_bit_b;
    reg        flip_enable_b;

    wire start_read  = write_strobe && hit_init_cmd && (reg_wdata[1:0] == CMD_READ);
    wire start_write = write_strobe && hit_init_cmd && (reg_wdata[1:0] == CMD_WRITE);
    wire start_clear = write_strobe && hit_init_cmd && (reg_wdata[1:0] == CMD_CLEAR);
    wire start_one   = start_read || start_write;

    reg        clear_mode;
    reg        command_write;
    reg [2:0]  command_bank;

    wire       command_rsp_valid  = init_rsp_valid[command_bank];
    wire [56:0] command_rsp_data  = init_rsp_data[57*command_bank +: 57];
    wire [1:0] command_rsp_status = init_rsp_status[2*command_bank +: 2];
    wire       command_done       = init_busy && !clear_mode && command_rsp_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable         <= 4'hF;
            cfg_replay_timeout <= 16'h0400;
            init_index_reg     <= 12'd0;
            init_data_lo       <= 32'd0;
            init_data_hi       <= 25'd0;
            init_status        <= 2'd0;
            flip_bit_a         <= 6'd0;
            flip_enable_a      <= 1'b0;
            flip_bit_b         <= 6'd0;
            flip_enable_b      <= 1'b0;
        end else begin
            if (write_strobe && hit_control) begin
                cfg_enable <= reg_wdata[3:0];
            end
            if (write_strobe && hit_replay_timeout) begin
                cfg_replay_timeout <= reg_wdata[15:0];
            end
            if (write_strobe && hit_init_index) begin
                init_index_reg <= reg_wdata[11:0];
            end

            // A bus write to the data registers wins over a READ result
            if (write_strobe && hit_init_data_lo) begin
                init_data_lo <= reg_wdata;
            end else if (command_done && !command_write) begin
                init_data_lo <= command_rsp_data[31:0];
            end
            if (write_strobe && hit_init_data_hi) begin
                init_data_hi <= reg_wdata[24:0];
            end else if (command_done && !command_write) begin
                init_data_hi <= command_rsp_data[56:32];
            end
            if (command_done) begin
                init_status <= command_rsp_status;
            end

            if (write_strobe && hit_ecc_flip) begin
                flip_bit_a    <= reg_wdata[5:0];
                flip_enable_a <= reg_wdata[6];
                flip_bit_b    <= reg_wdata[13:8];
                flip_enable_b <= reg_wdata[14];
            end else if (start_write) begin
                flip_enable_a <= 1'b0;
                flip_enable_b <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Initialization requester
    // ------------------------------------------------------------------------

    wire        command_clk;
    reg  [56:0] command_data;
    reg  [5:0]  command_bit_a;
    reg         command_flip_a;
    reg  [5:0]  command_bit_b;
    reg         command_flip_b;

    wire [7:0]  issue_done;
    wire [7:0]  bank_idle;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start_write),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_data   <= {init_data_hi, init_data_lo};
        command_bit_a  <= flip_bit_a;
        command_flip_a <= flip_enable_a;
        command_bit_b  <= flip_bit_b;
        command_flip_b <= flip_enable_b;
    end

    // Each bank's request is raised one cycle after the command registers
    // are loaded. The command reaches every bank across the die, and its
    // paths into the banks are timed over two cycles.
    reg        raise_one;
    reg        raise_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            raise_one   <= 1'b0;
            raise_clear <= 1'b0;
        end else begin
            raise_one   <= start_one;
            raise_clear <= start_clear;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy     <= 1'b0;
            clear_mode    <= 1'b0;
            command_write <= 1'b0;
            command_bank  <= 3'd0;
        end else begin
            if (start_one) begin
                init_busy     <= 1'b1;
                clear_mode    <= 1'b0;
                command_write <= start_write;
                command_bank  <= init_index_reg[11:9];
            end else if (start_clear) begin
                init_busy     <= 1'b1;
                clear_mode    <= 1'b1;
                command_write <= 1'b1;
            end else if (command_done) begin
                init_busy <= 1'b0;
            end else if (init_busy && clear_mode && (&issue_done) && (&bank_idle)) begin
                init_busy  <= 1'b0;
                clear_mode <= 1'b0;
            end
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg        valid;
            reg        done;
            reg  [8:0] index;
            reg  [3:0] outstanding;
            wire       popped = valid && init_pop[bank];
            wire       answer = clear_mode && init_rsp_valid[bank];

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid       <= 1'b0;
                    index       <= 9'd0;
                    done        <= 1'b0;
                    outstanding <= 4'd0;
                end else begin
                    if (start_clear) begin
                        index       <= 9'd0;
                        done        <= 1'b0;
                        outstanding <= 4'd0;
                    end else if (start_one && (init_index_reg[11:9] == bank)) begin
                        index <= init_index_reg[8:0];
                    end else if (raise_clear || (raise_one && command_bank == bank)) begin
                        valid <= 1'b1;
                    end else begin
                        if (popped && (!clear_mode || index == 9'd511)) begin
                            valid <= 1'b0;
                        end
                        if (popped && clear_mode) begin
                            index <= index + 9'd1;
                            if (index == 9'd511) begin
                                done <= 1'b1;
                            end
                        end
                        outstanding <= outstanding + {3'd0, popped && clear_mode} - {3'd0, answer};
                    end
                end
            end

            assign init_valid[bank]        = valid;
            assign issue_done[bank]        = done;
            assign bank_idle[bank]         = (outstanding == 4'd0);
            assign init_index[9*bank +: 9] = index;
        end
    endgenerate

`ifndef SYNTHESIS
    // The constraints time the command registers into the banks over two
    // cycles. That holds only while the registers change when no bank's
    // request is up, neither in the cycle before the change nor in the one
    // after it.
    wire [72:0] command_now = {command_data, command_write, clear_mode, command_bit_a, command_flip_a,
                               command_bit_b, command_flip_b};
    reg  [72:0] command_before;
    reg  [7:0]  valid_before;

    always @(posedge clk) begin
        command_before <= command_now;
        valid_before   <= init_valid;
        if (rst_n && command_now != command_before && (init_valid | valid_before) != 8'd0) begin
            $error("core_regs: init command changed next to a raised bank request");
        end
    end
`endif

    // Request fields shared by every bank
    reg [63:0] flip_pattern;
    integer    position;

    always @(*) begin
        for (position = 0; position < 64; position = position + 1) begin
            flip_pattern[position] = (command_flip_a && command_bit_a == position[5:0])
                                  || (command_flip_b && command_bit_b == position[5:0]);
        end
    end

    assign init_op   = {1'b0, command_write};
    assign init_data = (clear_mode || !command_write) ? 57'd0 : command_data;
    assign init_flip = (clear_mode || !command_write) ? 64'd0 : flip_pattern;

    // ------------------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------------------

    reg  [27:0]  port_event;
    reg  [15:0]  ecc_event;
    wire [511:0] port_counts;
    wire [255:0] ecc_counts;

    // Register the events where they arrive, ahead of the increment
    always @(posedge clk) begin
        if (!rst_n) begin
            port_event <= 28'd0;
            ecc_event  <= 16'd0;
        end else begin
            port_event <= {stat_link_up[3],  stat_realign[3], stat_replay[3], stat_nak_received[3],
                           stat_nak_sent[3], stat_seq_error[3], stat_crc_error[3],
                           stat_link_up[2],  stat_realign[2], stat_replay[2], stat_nak_received[2],
                           stat_nak_sent[2], stat_seq_error[2], stat_crc_error[2],
                           stat_link_up[1],  stat_realign[1], stat_replay[1], stat_nak_received[1],
                           stat_nak_sent[1], stat_seq_error[1], stat_crc_error[1],
                           stat_link_up[0],  stat_realign[0], stat_replay[0], stat_nak_received[0],
                           stat_nak_sent[0], stat_seq_error[0], stat_crc_error[0]};
            ecc_event  <= {ecc_uncorrectable, ecc_corrected};
        end
    end

    // Entries 28 to 31 only pad the read mux to a power of two
    assign port_counts[511:448] = 64'd0;

    genvar count_index;
    generate
        for (count_index = 0; count_index < 28; count_index = count_index + 1) begin : g_port_count
            reg  [15:0] value;
            wire        clear = write_strobe && hit_port_count && (port_count_select == count_index);

            // An event in the cycle of the clearing write is kept
            always @(posedge clk) begin
                if (!rst_n) begin
                    value <= 16'd0;
                end else if (clear) begin
                    value <= {15'd0, port_event[count_index]};
                end else if (port_event[count_index] && value != 16'hFFFF) begin
                    value <= value + 16'd1;
                end
            end

            assign port_counts[16*count_index +: 16] = value;
        end

        for (count_index = 0; count_index < 16; count_index = count_index + 1) begin : g_ecc_count
            localparam integer BANK = count_index % 8;

            reg  [15:0] value;
            wire        clear = write_strobe && hit_ecc_count && (ecc_count_select == BANK[2:0]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    value <= 16'd0;
                end else if (clear) begin
                    value <= {15'd0, ecc_event[count_index]};
                end else if (ecc_event[count_index] && value != 16'hFFFF) begin
                    value <= value + 16'd1;
                end
            end

            assign ecc_counts[16*count_index +: 16] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (hit_port_count) begin
            read_value = {16'd0, port_counts[16*port_count_select +: 16]};
        end else if (hit_ecc_count) begin
            read_value = {ecc_counts[16*{1'b1, ecc_count_select} +: 16], ecc_counts[16*ecc_count_select +: 16]};
        end else begin
            case (word[3:0])
                4'h0:    read_value = ID_VALUE;
                4'h1:    read_value = {28'd0, cfg_enable};
                4'h2:    read_value = {16'd0, cfg_replay_timeout};
                4'h3:    read_value = {23'd0, init_busy, 8'd0};
                4'h4:    read_value = {20'd0, init_index_reg};
                4'h5:    read_value = init_data_lo;
                4'h6:    read_value = {7'd0, init_data_hi};
                4'h8:    read_value = {30'd0, init_status};
                4'h9:    read_value = {17'd0, flip_enable_b, flip_bit_b, 1'b0, flip_enable_a, flip_bit_a};
                default: read_value = 32'd0;
            endcase
        end
    end

    // Answer registers stay unreset, because the bus side may still sample
    // them for an acknowledge that a reset is about to withdraw.
    wire answer_clk;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        reg_error <= access_error;
        reg_rdata <= read_value;
    end

endmodule
