// ============================================================================
// smi_ref_model.sv
// Reference model of the tile at transaction level
// ============================================================================

`timescale 1ns/1ps

package smi_ref_model_pkg;

    import smi_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Reference model of the counters
    // ------------------------------------------------------------------------

    logic [56:0] model_value [COUNTERS];
    logic        model_known [COUNTERS];
    logic [1:0]  model_flaw  [COUNTERS];   // 0 clean, 1 single, 2 double error
    logic        model_touched [COUNTERS];

    function automatic void model_reset();
        for (int c = 0; c < COUNTERS; c++) begin
            model_value[c]   = '0;
            model_known[c]   = 1'b0;
            model_flaw[c]    = 2'd0;
            model_touched[c] = 1'b0;
        end
    endfunction

    function automatic void model_clear_all();
        for (int c = 0; c < COUNTERS; c++) begin
            model_value[c] = '0;
            model_known[c] = 1'b1;
            model_flaw[c]  = 2'd0;
        end
    endfunction

    // Fill in the expected response and update the model, in request order
    function automatic void model_apply(inout request_t req);
        int c;
        c = req.addr[11:0];
        req.check  = CHECK_EXACT;
        req.status = ST_OK;
        req.value  = '0;
        if (req.addr[15:12] != 4'd0) begin
            req.status = ST_ADDRERR;
            return;
        end
        model_touched[c] = 1'b1;
        if (!model_known[c] && req.op != OP_WRITE)
            req.check = CHECK_NONE;
        case (req.op)
            OP_READ: begin
                req.value = model_value[c];
                if (model_flaw[c] == 2'd1)
                    req.status = ST_CORR;
                if (model_flaw[c] == 2'd2) begin
                    req.status = ST_UNCORR;
                    req.value  = '0;
                end
            end
            OP_WRITE: begin
                if (model_flaw[c] != 2'd0)
                    req.check = CHECK_STATUS;
                model_value[c] = req.payload[56:0];
                model_known[c] = 1'b1;
                model_flaw[c]  = 2'd0;
                req.value = model_value[c];
            end
            default: begin
                if (model_flaw[c] == 2'd2) begin
                    req.status = ST_UNCORR;
                    req.value  = '0;
                end else begin
                    if (model_flaw[c] == 2'd1)
                        req.status = ST_CORR;
                    model_value[c] = model_value[c] + req.payload[56:0];
                    model_flaw[c]  = 2'd0;
                    req.value = model_value[c];
                end
            end
        endcase
        if (req.check == CHECK_STATUS)
            req.status = ST_OK;
    endfunction

    // ------------------------------------------------------------------------
    // Counter ownership
    // ------------------------------------------------------------------------

    // Indices 0 to 15 of every bank are kept for tests in which several
    // requesters meet on one counter. Above them, port p owns the indices
    // whose two low bits equal p.
    function automatic logic [11:0] owned_counter(int p, int bank, int slot);
        int index;
        index = 16 + 4 * (slot % 124) + p;
        return {bank[2:0], index[8:0]};
    endfunction

    function automatic logic [11:0] common_counter(int bank, int index);
        return {bank[2:0], index[8:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Request generation
    // ------------------------------------------------------------------------

    int next_request_id;

    function automatic logic [63:0] random_payload();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [1:0] random_op(int p);
        int roll;
        roll = $urandom_range(99);
        if (roll < gen_read_pct[p])
            return OP_READ;
        if (roll < gen_read_pct[p] + gen_write_pct[p])
            return OP_WRITE;
        return OP_INC;
    endfunction

    function automatic int random_bank(int p);
        int bank;
        if (gen_bank_mask[p] == 8'h00)
            return 0;
        do
            bank = $urandom_range(7);
        while (!gen_bank_mask[p][bank]);
        return bank;
    endfunction

    function automatic request_t exact_request(logic [1:0] op, logic [15:0] addr, logic [63:0] payload);
        request_t req;
        req = '0;
        req.op      = op;
        req.addr    = addr;
        req.payload = payload;
        req.id      = next_request_id++;
        model_apply(req);
        return req;
    endfunction

    function automatic void queue_request(int p, logic [1:0] op, logic [15:0] addr, logic [63:0] payload);
        send_queue[p].push_back(exact_request(op, addr, payload));
    endfunction

    // Payload words that each lane takes for its own lane marker. Lane l of
    // request k carries count k - l * step, so that lanes stopping at the
    // first marker they read settle on different requests.
    function automatic logic [63:0] marker_words(int p);
        logic [2:0] k;
        int         step;
        k    = 3'(gen_walk[p]);
        step = gen_marker_step[p];
        gen_walk[p]++;
        return {marker(0, k), marker(3, 3'(k - 3 * step)), marker(2, 3'(k - 2 * step)), marker(1, 3'(k - step))};
    endfunction

    function automatic logic [63:0] hot_addend(int p);
        return 64'd1 << (HOT_DIGIT * p);
    endfunction

    function automatic logic generate_request(int p, output request_t req);
        logic [11:0] counter;
        logic [1:0]  op;
        int          bank;
        req = '0;
        if (gen_remaining[p] == 0 || gen_mode[p] == 0)
            return 1'b0;
        if (gen_remaining[p] > 0)
            gen_remaining[p]--;
        case (gen_mode[p])
            1: begin
                bank = random_bank(p);
                counter = owned_counter(p, bank, $urandom_range(31));
                op = random_op(p);
                if (!model_known[counter])
                    op = OP_WRITE;
                req = exact_request(op, {4'd0, counter}, random_payload());
            end
            2: begin
                counter = owned_counter(p, gen_bank[p], gen_walk[p]);
                gen_walk[p]++;
                op = random_op(p);
                if (!model_known[counter])
                    op = OP_WRITE;
                req = exact_request(op, {4'd0, counter}, random_payload());
            end
            3: begin
                op = random_op(p);
                if (op == OP_WRITE)
                    op = OP_INC;
                req = hot_request(p, gen_hot_slot[p], op);
            end
            5: begin
                bank = random_bank(p);
                counter = owned_counter(p, bank, $urandom_range(31));
                op = random_op(p);
                if (!model_known[counter])
                    op = OP_WRITE;
                req = exact_request(op, {4'd0, counter}, marker_words(p));
            end
            default: begin
                req = exact_request(OP_READ, {4'd0, gen_counter[p][11:0]}, 64'd0);
            end
        endcase
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Hot counters: several ports on one counter, order checked afterwards
    // ------------------------------------------------------------------------

    localparam int EPOCHS = 512;

    logic [11:0]  hot_counter     [HOT_SLOTS];
    logic         hot_active      [HOT_SLOTS];
    logic         hot_poisoned    [HOT_SLOTS];
    int           hot_inc_sent    [HOT_SLOTS][PORTS];
    int           hot_epoch_incs  [HOT_SLOTS][PORTS][EPOCHS];
    int           hot_last_epoch  [HOT_SLOTS][PORTS];
    logic         hot_uncorr_seen [HOT_SLOTS][PORTS];
    int           hot_corrected   [HOT_SLOTS];
    int           hot_uncorrected [HOT_SLOTS];
    int           hot_epoch_rank  [HOT_SLOTS][EPOCHS];
    int           hot_epoch_list  [HOT_SLOTS][$];
    hot_record_t  hot_records     [HOT_SLOTS][$];

    function automatic void hot_start(int slot, logic [11:0] counter, int epoch);
        hot_counter[slot]  = counter;
        hot_active[slot]   = 1'b1;
        hot_poisoned[slot] = 1'b0;
        hot_corrected[slot]   = 0;
        hot_uncorrected[slot] = 0;
        hot_records[slot].delete();
        hot_epoch_list[slot].delete();
        for (int e = 0; e < EPOCHS; e++)
            hot_epoch_rank[slot][e] = -1;
        for (int p = 0; p < PORTS; p++) begin
            hot_inc_sent[slot][p] = 0;
            for (int e = 0; e < EPOCHS; e++)
                hot_epoch_incs[slot][p][e] = 0;
            hot_last_epoch[slot][p]  = epoch;
            hot_uncorr_seen[slot][p] = 1'b0;
        end
        hot_add_epoch(slot, epoch);
    endfunction

    // Epochs are entered in the order added (a clear-all or an
    // initialization write starts a new one)
    function automatic void hot_add_epoch(int slot, int epoch);
        hot_epoch_rank[slot][epoch] = hot_epoch_list[slot].size();
        hot_epoch_list[slot].push_back(epoch);
    endfunction

    function automatic request_t hot_request(int p, int slot, logic [1:0] op);
        request_t req;
        req = '0;
        req.op       = op;
        req.addr     = {4'd0, hot_counter[slot]};
        req.payload  = (op == OP_INC) ? hot_addend(p) : 64'd0;
        req.check    = CHECK_HOT;
        req.hot_slot = slot[2:0];
        req.must_uncorr = hot_poisoned[slot];
        req.id       = next_request_id++;
        if (op == OP_INC)
            hot_inc_sent[slot][p]++;
        model_touched[hot_counter[slot]] = 1'b1;
        model_known[hot_counter[slot]] = 1'b0;
        return req;
    endfunction

    function automatic int hot_digit(logic [56:0] value, int p);
        return int'((value >> (HOT_DIGIT * p)) & ((57'd1 << HOT_DIGIT) - 1));
    endfunction

    function automatic void hot_check(int p, request_t req, logic [1:0] status, logic [56:0] value);
        int          slot;
        int          epoch;
        int          own;
        hot_record_t record;
        slot = req.hot_slot;
        if (status == ST_UNCORR) begin
            hot_uncorrected[slot]++;
            hot_uncorr_seen[slot][p] = 1'b1;
            if (value != 0)
                bench_error($sformatf("port %0d hot counter %0d: UNCORRECTABLE with value 0x%0h", p, slot, value));
            return;
        end
        if (req.must_uncorr)
            bench_error($sformatf("port %0d hot counter %0d: status %0d after a double-bit error was planted", p, slot, status));
        if (hot_uncorr_seen[slot][p])
            bench_error($sformatf("port %0d hot counter %0d: status %0d after UNCORRECTABLE, so the error was erased", p, slot, status));
        if (status == ST_CORR)
            hot_corrected[slot]++;
        else if (status != ST_OK)
            bench_error($sformatf("port %0d hot counter %0d: status %0d", p, slot, status));

        epoch = int'(value[56:HOT_EPOCH_LSB]);
        if (hot_epoch_rank[slot][epoch] < 0) begin
            bench_error($sformatf("port %0d hot counter %0d: value 0x%0h is in no expected epoch", p, slot, value));
            return;
        end
        if (hot_epoch_rank[slot][epoch] < hot_epoch_rank[slot][hot_last_epoch[slot][p]])
            bench_error($sformatf("port %0d hot counter %0d: epoch %0d seen after epoch %0d", p, slot, epoch, hot_last_epoch[slot][p]));
        hot_last_epoch[slot][p] = epoch;
        if (req.op == OP_INC)
            hot_epoch_incs[slot][p][epoch]++;
        own = hot_epoch_incs[slot][p][epoch];
        if (hot_digit(value, p) != own)
            bench_error($sformatf("port %0d hot counter %0d: value 0x%0h shows %0d own INCs, expected %0d",
                                  p, slot, value, hot_digit(value, p), own));
        for (int q = 0; q < PORTS; q++)
            if (hot_digit(value, q) > hot_inc_sent[slot][q])
                bench_error($sformatf("port %0d hot counter %0d: value 0x%0h shows %0d INCs of port %0d, only %0d sent",
                                      p, slot, value, hot_digit(value, q), q, hot_inc_sent[slot][q]));
        record.port   = p[1:0];
        record.is_inc = (req.op == OP_INC);
        record.epoch  = epoch[8:0];
        record.digits = value[47:0];
        hot_records[slot].push_back(record);
    endfunction

    function automatic logic digits_le(logic [47:0] a, logic [47:0] b);
        for (int q = 0; q < PORTS; q++)
            if (a[HOT_DIGIT*q +: HOT_DIGIT] > b[HOT_DIGIT*q +: HOT_DIGIT])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int digits_sum(logic [47:0] a);
        int sum;
        sum = 0;
        for (int q = 0; q < PORTS; q++)
            sum += int'(a[HOT_DIGIT*q +: HOT_DIGIT]);
        return sum;
    endfunction

    // Every state that a response shows must lie on one serial order. Within
    // an epoch the state after s INCs is unique, no two INCs show the same
    // state, and states grow digit by digit as s grows.
    function automatic void hot_finish(int slot);
        logic [47:0] state_at [];
        logic        seen_at  [];
        logic        inc_at   [];
        logic [47:0] previous;
        int          epoch;
        int          total;
        int          errors;
        int          limit;
        errors = 0;
        limit = PORTS * (1 << HOT_DIGIT);
        state_at = new[limit];
        seen_at  = new[limit];
        inc_at   = new[limit];
        foreach (hot_epoch_list[slot][k]) begin
            epoch = hot_epoch_list[slot][k];
            for (int s = 0; s < limit; s++) begin
                seen_at[s] = 1'b0;
                inc_at[s]  = 1'b0;
            end
            foreach (hot_records[slot][i]) begin
                if (hot_records[slot][i].epoch != epoch)
                    continue;
                total = digits_sum(hot_records[slot][i].digits);
                if (seen_at[total] && state_at[total] != hot_records[slot][i].digits) begin
                    if (errors < 5)
                        bench_error($sformatf("hot counter %0d epoch %0d: states 0x%0h and 0x%0h both follow %0d INCs",
                                              slot, epoch, state_at[total], hot_records[slot][i].digits, total));
                    errors++;
                end else if (seen_at[total] && inc_at[total] && hot_records[slot][i].is_inc) begin
                    if (errors < 5)
                        bench_error($sformatf("hot counter %0d epoch %0d: two INCs returned state 0x%0h",
                                              slot, epoch, state_at[total]));
                    errors++;
                end
                seen_at[total]  = 1'b1;
                state_at[total] = hot_records[slot][i].digits;
                inc_at[total]   = inc_at[total] | hot_records[slot][i].is_inc;
            end
            previous = '0;
            for (int s = 0; s < limit; s++) begin
                if (!seen_at[s])
                    continue;
                if (!digits_le(previous, state_at[s])) begin
                    if (errors < 5)
                        bench_error($sformatf("hot counter %0d epoch %0d: states 0x%0h and 0x%0h are on no common order",
                                              slot, epoch, previous, state_at[s]));
                    errors++;
                end
                previous = state_at[s];
            end
        end
        hot_active[slot] = 1'b0;
    endfunction

    // Expected value after every INC of an epoch, for the closing read
    function automatic logic [56:0] hot_final_value(int slot, int epoch);
        logic [56:0] value;
        value = 57'(epoch) << HOT_EPOCH_LSB;
        for (int p = 0; p < PORTS; p++)
            value += 57'(hot_epoch_incs[slot][p][epoch]) << (HOT_DIGIT * p);
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Response check
    // ------------------------------------------------------------------------

    function automatic void check_response(int p, request_t req, logic [1:0] status, logic [56:0] value);
        fe_status_count[p][status]++;
        case (req.check)
            CHECK_EXACT: begin
                if (status != req.status || value != req.value)
                    bench_error($sformatf("port %0d request %0d (op %0d, address 0x%04h): got status %0d value 0x%015h, expected status %0d value 0x%015h",
                                          p, req.id, req.op, req.addr, status, value, req.status, req.value));
            end
            CHECK_STATUS: begin
                if (value != req.value)
                    bench_error($sformatf("port %0d request %0d (op %0d, address 0x%04h): got value 0x%015h, expected 0x%015h",
                                          p, req.id, req.op, req.addr, value, req.value));
                if (status == ST_ADDRERR)
                    bench_error($sformatf("port %0d request %0d: ADDRESS_ERROR on a valid address", p, req.id));
            end
            CHECK_HOT:
                hot_check(p, req, status, value);
            default: ;
        endcase
    endfunction

endpackage
