// Stimulus helpers, step engine and traffic generator

// Item builders
function automatic bit [15:0] take_cmd_tag();
    do
        next_cmd_tag++;
    while (cmd_pending.exists(next_cmd_tag));
    cmd_seen.delete(next_cmd_tag);
    cmd_status.delete(next_cmd_tag);
    cmd_assigned.delete(next_cmd_tag);
    return next_cmd_tag;
endfunction

function automatic bit [15:0] take_lookup_tag();
    do
        next_lookup_tag++;
    while (lookup_pending.exists(next_lookup_tag));
    lookup_status.delete(next_lookup_tag);
    lookup_address.delete(next_lookup_tag);
    lookup_gen.delete(next_lookup_tag);
    return next_lookup_tag;
endfunction

function automatic bit [127:0] cmd_word(int op, bit [15:0] tag, int zone, int blocks, int offset);
    bit [127:0] data = '0;
    data[3:0] = 4'(op);
    data[19:4] = tag;
    data[30:20] = 11'(zone);
    data[36:31] = 6'(blocks - 1);
    data[54:37] = 18'(offset);
    return data;
endfunction

function automatic void push_cmd(int op, int zone, int blocks, int offset, int gap, output bit [15:0] tag);
    port_item_t item;
    if (blocks < 1 || blocks > 64)
        `TB_ERROR($sformatf("bench asked for a command of %0d blocks", blocks))
    tag = take_cmd_tag();
    item.data = {160'b0, cmd_word(op, tag, zone, blocks, offset)};
    item.gap = gap;
    if (op == OP_RESET)
        pend_resets[zone]++;
    cmd_queue.push_back(item);
endfunction

function automatic void push_cpl(int zone, int block, bit [34:0] address, int gap);
    port_item_t item;
    item.data = '0;
    item.data[10:0] = 11'(zone);
    item.data[28:11] = 18'(block);
    item.data[63:29] = address;
    item.gap = gap;
    cpl_queue.push_back(item);
endfunction

function automatic void push_lookup(int zone, int block, int gap, output bit [15:0] tag);
    port_item_t item;
    tag = take_lookup_tag();
    item.data = '0;
    item.data[15:0] = tag;
    item.data[26:16] = 11'(zone);
    item.data[44:27] = 18'(block);
    item.gap = gap;
    pend_lookups[zone]++;
    lkp_queue.push_back(item);
endfunction

function automatic void push_fill(bit [287:0] page, int gap);
    port_item_t item;
    item.data = page;
    item.gap = gap;
    pend_fills[page[266:256]]++;
    fill_queue.push_back(item);
endfunction

// Directed sequences are queued as steps and run by one process. Keeping
// the work out of the test thread keeps the simulator's build small, since
// every call made from the test thread is expanded in place.
localparam int SK_CMD = 0;
localparam int SK_CPL = 1;
localparam int SK_CPL_MOVED = 2;
localparam int SK_LOOKUP = 3;
localparam int SK_FILL = 4;
localparam int SK_FILL_STORE = 5;
localparam int SK_SETTLE = 6;
localparam int SK_WAIT = 7;
localparam int SK_FLUSH_READY = 8;
localparam int SK_MARK = 9;
localparam int SK_WAIT_FLUSHES = 10;
localparam int SK_EXPECT_FLUSHES = 11;
localparam int SK_REG_WRITE = 12;
localparam int SK_REG_EXPECT = 13;
localparam int SK_AXI_WRITE = 14;
localparam int SK_AXI_READ = 15;
localparam int SK_COUNTERS = 16;
localparam int SK_POWER_UP = 17;
localparam int SK_LEARN = 18;
localparam int SK_DRAIN = 19;
localparam int SK_FLUSH_ALL = 20;
localparam int SK_CONFIG = 21;
localparam int SK_COUNT_MARK = 22;
localparam int SK_COUNT_EXPECT = 23;

typedef struct {
    int id;
    int kind;
    int op;
    int zone;
    int first;
    int count;
    int offset;
    int expected;
    int expected_offset;
} step_t;

step_t      steps [$];
string      step_labels [int];
bit [287:0] step_pages [int];
int         step_count = 0;
bit         step_busy = 1'b0;
longint     step_mark = 0;
int         last_status = -1;

function automatic void s_push(int kind, int op, int zone, int first, int count, int offset, int expected,
        int expected_offset, string what);
    step_count++;
    steps.push_back('{step_count, kind, op, zone, first, count, offset, expected, expected_offset});
    step_labels[step_count] = what;
endfunction

function automatic void s_cmd(int op, int zone, int blocks, int offset, int expected, int expected_offset = -1);
    s_push(SK_CMD, op, zone, 0, blocks, offset, expected, expected_offset, "");
endfunction

function automatic void s_append(int zone, int blocks, int expected = ST_OK);
    s_push(SK_CMD, OP_APPEND, zone, 0, blocks, 0, expected, -1, "");
endfunction

function automatic void s_complete(int zone, int first, int count, int gap = 0);
    s_push(SK_CPL, 0, zone, first, count, gap, -1, -1, "");
endfunction

// A completion whose address is moved off the group's base
function automatic void s_complete_moved(int zone, int block, int delta);
    s_push(SK_CPL_MOVED, 0, zone, block, 1, delta, -1, -1, "");
endfunction

function automatic void s_lookup(int zone, int block, int expected, string what);
    s_push(SK_LOOKUP, 0, zone, block, 0, 0, expected, -1, what);
endfunction

function automatic void s_fill(bit [287:0] page);
    s_push(SK_FILL, 0, 0, 0, 0, 0, -1, -1, "");
    step_pages[step_count] = page;
endfunction

function automatic void s_fill_store(int zone, int page);
    s_push(SK_FILL_STORE, 0, zone, page, 0, 0, -1, -1, "");
endfunction

function automatic void s_settle(int quiet = 64);
    s_push(SK_SETTLE, 0, 0, 0, quiet, 0, -1, -1, "");
endfunction

function automatic void s_wait(int cycles);
    s_push(SK_WAIT, 0, 0, 0, cycles, 0, -1, -1, "");
endfunction

function automatic void s_flush_ready(bit low);
    s_push(SK_FLUSH_READY, 0, 0, 0, low, 0, -1, -1, "");
endfunction

function automatic void s_mark();
    s_push(SK_MARK, 0, 0, 0, 0, 0, -1, -1, "");
endfunction

function automatic void s_wait_flushes(int count, string what);
    s_push(SK_WAIT_FLUSHES, 0, 0, 0, count, 0, -1, -1, what);
endfunction

function automatic void s_expect_flushes(int count, string what);
    s_push(SK_EXPECT_FLUSHES, 0, 0, 0, count, 0, -1, -1, what);
endfunction

function automatic void s_reg_write(int address, bit [31:0] data);
    s_push(SK_REG_WRITE, 0, 0, address, data, 0, -1, -1, "");
endfunction

function automatic void s_reg_expect(int address, bit [31:0] data, string what);
    s_push(SK_REG_EXPECT, 0, 0, address, data, 0, 0, -1, what);
endfunction

function automatic void s_axi_write(int address, bit [31:0] data, bit [3:0] strobes, int order, int resp,
        string what);
    s_push(SK_AXI_WRITE, order, 0, address, data, strobes, resp, -1, what);
endfunction

function automatic void s_axi_read(int address, bit [31:0] data, int resp, string what);
    s_push(SK_AXI_READ, 0, 0, address, data, 0, resp, -1, what);
endfunction

function automatic void s_counters(string what);
    s_push(SK_COUNTERS, 0, 0, 0, 0, 0, -1, -1, what);
endfunction

function automatic void s_power_up();
    s_push(SK_POWER_UP, 0, 0, 0, 0, 0, -1, -1, "");
    s_push(SK_LEARN, 0, 0, 0, 0, 0, -1, -1, "");
endfunction

function automatic void s_drain();
    s_push(SK_DRAIN, 0, 0, 0, 0, 0, -1, -1, "");
endfunction

function automatic void s_flush_all(string what);
    s_push(SK_FLUSH_ALL, 0, 0, 0, 0, 0, -1, -1, what);
endfunction

function automatic void s_config(string what);
    s_push(SK_CONFIG, 0, 0, 0, 0, 0, -1, -1, what);
endfunction

// A counter read as a mark, and a later read that must be the mark plus delta
function automatic void s_count_mark(int address);
    s_push(SK_COUNT_MARK, 0, 0, address, 0, 0, -1, -1, "");
endfunction

function automatic void s_count_expect(int address, int delta, string what);
    s_push(SK_COUNT_EXPECT, 0, 0, address, delta, 0, -1, -1, what);
endfunction

// The test thread waits here for its queued steps
task automatic run_steps();
    do
        @(posedge clk_core);
    while (steps.size() > 0 || step_busy);
endtask

// Step actions without waiting
function automatic void step_complete(step_t step);
    for (int block = step.first; block < step.first + step.count; block++)
        push_cpl(step.zone, block, address_for(step.zone, block), step.offset);
    drop_from_pool(step.zone, step.first, step.count);
endfunction

function automatic void step_cmd_done(step_t step, bit [15:0] tag, string label);
    string what = $sformatf("%s %s: command op %0d zone %0d blocks %0d offset %0d", test_name, label, step.op,
        step.zone, step.count, step.offset);
    if (!cmd_seen.exists(tag)) begin
        `TB_ERROR({what, ": no response"})
        return;
    end
    if (step.expected >= 0)
        `TB_CHECK(cmd_status[tag] == step.expected,
            $sformatf("%s: status %0d, expected %0d", what, cmd_status[tag], step.expected))
    if (step.expected_offset >= 0)
        `TB_CHECK(cmd_assigned[tag] == step.expected_offset,
            $sformatf("%s: pointer %0d, expected %0d", what, cmd_assigned[tag], step.expected_offset))
    last_status = cmd_status[tag];
    cmd_seen.delete(tag);
    cmd_status.delete(tag);
    cmd_assigned.delete(tag);
endfunction

function automatic void step_lookup_done(step_t step, bit [15:0] tag, string label);
    string what = $sformatf("%s %s: lookup zone %0d block %0d", test_name, label, step.zone, step.first);
    if (!lookup_status.exists(tag)) begin
        `TB_ERROR({what, ": no result"})
        return;
    end
    if (step.expected >= 0)
        `TB_CHECK(lookup_status[tag] == step.expected,
            $sformatf("%s: status %0d, expected %0d", what, lookup_status[tag], step.expected))
    last_status = lookup_status[tag];
    lookup_status.delete(tag);
    lookup_address.delete(tag);
    lookup_gen.delete(tag);
endfunction

function automatic void step_flushes(step_t step, bit exact, string label);
    if (exact)
        `TB_CHECK(flush_count == step_mark + step.count, $sformatf("%s %s: %0d flushes, expected %0d", test_name,
            label, flush_count - step_mark, step.count))
    else
        `TB_CHECK(flush_count >= step_mark + step.count, $sformatf("%s %s: %0d flushes seen, expected %0d",
            test_name, label, flush_count - step_mark, step.count))
endfunction

function automatic void step_axi_done(step_t step, int id, string label);
    bit [31:0] data;
    int resp;
    axi_take(id, data, resp);
    `TB_CHECK(resp == step.expected, $sformatf("%s %s: %s of %h answered %0d, expected %0d", test_name, label,
        step.kind == SK_AXI_READ || step.kind == SK_REG_EXPECT ? "read" : "write", step.first, resp, step.expected))
    if (step.kind == SK_AXI_READ || step.kind == SK_REG_EXPECT)
        `TB_CHECK(data == 32'(step.count), $sformatf("%s %s: read of %h gave %h, expected %h", test_name, label,
            step.first, data, step.count))
    if (step.kind == SK_REG_WRITE)
        reg_written(step.first, step.count, resp);
endfunction

bit [31:0] count_marks [int];

function automatic void step_count_done(step_t step, int id, string label);
    bit [31:0] data;
    int resp;
    axi_take(id, data, resp);
    `TB_CHECK(resp == 0, $sformatf("%s %s: read of %h answered %0d", test_name, label, step.first, resp))
    if (step.kind == SK_COUNT_MARK) begin
        count_marks[step.first] = data;
    end else begin
        `TB_CHECK(data == count_marks[step.first] + 32'(step.count), $sformatf(
            "%s %s: register %h moved by %0d, expected %0d", test_name, label, step.first,
            data - count_marks[step.first], step.count))
    end
endfunction

// The step engine
initial begin
    forever begin
        step_t step;
        string label;
        bit [15:0] tag;
        longint start;
        int id;
        while (steps.size() == 0)
            @(posedge clk_core);
        step_busy = 1'b1;
        step = steps.pop_front();
        label = step_labels[step.id];
        start = cycle;
        case (step.kind)
            SK_CMD: begin
                push_cmd(step.op, step.zone, step.count, step.offset, 0, tag);
                while (!cmd_seen.exists(tag) && cycle < start + 5000)
                    @(posedge clk_core);
                step_cmd_done(step, tag, label);
            end
            SK_CPL:
                step_complete(step);
            SK_CPL_MOVED:
                push_cpl(step.zone, step.first, address_for(step.zone, step.first) + 35'(step.offset), 0);
            SK_LOOKUP: begin
                push_lookup(step.zone, step.first, 0, tag);
                while (!lookup_status.exists(tag) && cycle < start + 5000)
                    @(posedge clk_core);
                step_lookup_done(step, tag, label);
            end
            SK_FILL:
                push_fill(step_pages[step.id], 0);
            SK_FILL_STORE:
                push_fill(store_page(step.zone, step.first, zone_gen[step.zone][3:0]), 0);
            SK_SETTLE:
                settle(step.count);
            SK_WAIT:
                wait_cycles(step.count);
            SK_FLUSH_READY:
                flush_ready_low = step.count != 0;
            SK_MARK:
                step_mark = flush_count;
            SK_WAIT_FLUSHES: begin
                while (flush_count < step_mark + step.count && cycle < start + 12000)
                    @(posedge clk_core);
                step_flushes(step, 1'b0, label);
            end
            SK_EXPECT_FLUSHES:
                step_flushes(step, 1'b1, label);
            SK_REG_WRITE, SK_AXI_WRITE: begin
                if (step.kind == SK_REG_WRITE) begin
                    step.expected = 0;
                    id = axi_submit(1'b1, step.first, step.count, 4'hF, 0);
                end else begin
                    id = axi_submit(1'b1, step.first, step.count, step.offset, step.op);
                end
                axi_wait(id);
                step_axi_done(step, id, label);
                // Commands see the new value from the write response on; the
                // flush thresholds within 16 cycles.
                if (step.kind == SK_REG_WRITE)
                    wait_cycles(16);
            end
            SK_REG_EXPECT, SK_AXI_READ: begin
                id = axi_submit(1'b0, step.first, '0, '0, 0);
                axi_wait(id);
                step_axi_done(step, id, label);
            end
            SK_COUNT_MARK, SK_COUNT_EXPECT: begin
                id = axi_submit(1'b0, step.first, '0, '0, 0);
                axi_wait(id);
                step_count_done(step, id, label);
            end
            SK_COUNTERS:
                check_counters({test_name, " ", label});
            SK_POWER_UP:
                power_up(run_seed);
            SK_LEARN:
                learn_generations();
            SK_DRAIN:
                drain_backend();
            SK_FLUSH_ALL:
                flush_all_and_check_store({test_name, " ", label});
            SK_CONFIG:
                config_expect({test_name, " ", label});
            default: ;
        endcase
        step_labels.delete(step.id);
        step_pages.delete(step.id);
        step_busy = 1'b0;
    end
end

function automatic void drop_from_pool(int zone, int first, int count);
    pool_drop(zone, first, count);
endfunction

function automatic bit inputs_taken();
    return !(cmd_queue.size() || cpl_queue.size() || lkp_queue.size() || fill_queue.size() ||
        host_cmd_valid || fbe_cpl_valid || rdp_lkp_valid || fbe_fill_valid);
endfunction

task automatic wait_inputs_taken(int limit = 20000);
    longint start = cycle;
    while (!inputs_taken() && cycle < start + limit)
        @(posedge clk_core);
    if (!inputs_taken())
        `TB_ERROR("inputs not taken")
endtask

// Settle: every input taken and answered, outputs quiet for a while, then
// every accepted operation has issued.
function automatic bit settled(int quiet);
    return cmd_queue.size() == 0 && cpl_queue.size() == 0 && lkp_queue.size() == 0 && fill_queue.size() == 0 &&
        fill_plans.size() == 0 && !host_cmd_valid && !fbe_cpl_valid && !rdp_lkp_valid && !fbe_fill_valid &&
        cmd_pending.size() == 0 && lookup_pending.size() == 0 &&
        cycle >= last_output_cycle + quiet &&
        cycle >= last_cpl_accept + quiet && cycle >= last_cmd_accept + quiet &&
        cycle >= last_lkp_accept + quiet && cycle >= last_fill_accept + quiet;
endfunction

function automatic void settle_done(bit done);
    if (done) begin
        model_settle();
    end else begin
        `TB_ERROR($sformatf("no settle: %0d commands, %0d lookups unanswered, queued %0d %0d %0d %0d, last output %0d",
            cmd_pending.size(), lookup_pending.size(), cmd_queue.size(), cpl_queue.size(), lkp_queue.size(),
            fill_queue.size(), last_output_cycle))
    end
endfunction

task automatic settle(int quiet = 64);
    longint start = cycle;
    do
        @(posedge clk_core);
    while (!settled(quiet) && cycle < start + 40000);
    settle_done(settled(quiet));
endtask

task automatic wait_flushes(longint count, string what, int limit = 4000);
    longint start = cycle;
    while (flush_count < count && cycle < start + limit)
        @(posedge clk_core);
    if (flush_count < count)
        `TB_ERROR($sformatf("%s: %0d flushes seen, expected %0d", what, flush_count, count))
endtask
// Counters against the model, after a settle
function automatic void counters_compare(string what, int ids [6]);
    bit [31:0] value [6];
    int resp [6];
    string names [6] = '{"CMD_OK", "CMD_RETRY", "CPL_DROPPED", "EXTENT_CONFLICT", "FILL_DROPPED", "LOOKUP_MISS"};
    longint low [6] = '{exp_cmd_ok, exp_cmd_retry, exp_cpl_dropped, exp_conflict_low, exp_fill_dropped_low,
        exp_lookup_miss};
    longint high [6] = '{exp_cmd_ok, exp_cmd_retry, exp_cpl_dropped, exp_conflict_high, exp_fill_dropped_high,
        exp_lookup_miss};
    for (int i = 0; i < 6; i++) begin
        axi_take(ids[i], value[i], resp[i]);
        `TB_CHECK(resp[i] == 0 && longint'(value[i]) >= (low[i] & 32'hFFFF_FFFF) && longint'(value[i]) <= high[i],
            $sformatf("%s: %s read %0d resp %0d, expected %0d..%0d", what, names[i], value[i], resp[i], low[i],
            high[i]))
    end
endfunction

task automatic check_counters(string what);
    int ids [6];
    for (int i = 0; i < 6; i++)
        ids[i] = axi_submit(1'b0, REG_CMD_OK + 4 * i, '0, '0, 0);
    axi_wait(ids[5]);
    counters_compare(what, ids);
endtask

// Generation bits of every zone, learned from one lookup each
task automatic learn_generations();
    for (int zone = 0; zone < ZONES; zone++) begin
        bit [15:0] tag;
        push_lookup(zone, 0, 0, tag);
        while (lkp_queue.size() > 4)
            @(posedge clk_core);
    end
    settle(16);
    generations_learned();
endtask

function automatic void generations_learned();
    for (int zone = 0; zone < ZONES; zone++)
        `TB_CHECK(gen_known4[zone], $sformatf("zone %0d generation not learned", zone))
endfunction

// Power-up: both resets from time zero
task automatic power_up(int seed);
    streams_seed(seed);
    model_power_up();
    wait_cycles(12);
    between_edges();
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    core_in_reset = 1'b0;
    axil_in_reset = 1'b0;
    core_release_cycle = cycle;
    axil_release_cycle = cycle;
    check_sweep = 1'b1;
    wait_core_ready();
endtask

// Traffic generator
bit traffic_on = 1'b0;
bit [7:0] traffic_cmd_slices = 8'hFF;
bit [7:0] traffic_cpl_slices = 8'hFF;
bit [7:0] traffic_lkp_slices = 8'hFF;
int traffic_cmd_percent = 100;
int traffic_cpl_percent = 100;
int traffic_lkp_percent = 100;
int traffic_reset_percent = 0;
int traffic_finish_percent = 0;
int traffic_write_percent = 10;
int traffic_opcode_percent = 0;
int traffic_gap_max = 0;
int traffic_blocks_max = 64;
int traffic_backlog = 1500;
bit traffic_lookup_below = 1'b0;
int traffic_cpl_scatter = 25;
int zone_list [SLICES][256];
int zone_count [SLICES];
int traffic_rotation = 0;

function automatic void zone_pool_fill(int sets_per_slice, int ways);
    for (int slice = 0; slice < SLICES; slice++) begin
        zone_count[slice] = 0;
        for (int i = 0; i < sets_per_slice; i++) begin
            int set = (i * 37 + slice * 5) & 63;
            for (int way = 0; way < ways; way++) begin
                zone_list[slice][zone_count[slice]] = zone_at(slice, way * 64 + set);
                zone_count[slice]++;
            end
        end
    end
endfunction

function automatic int pick_slice(bit [7:0] mask, int stream);
    for (int tries = 0; tries < 8; tries++) begin
        traffic_rotation = (traffic_rotation + 1 + (stream_word(stream) % 3 == 0 ? 1 : 0)) & 7;
        if (mask[traffic_rotation])
            return traffic_rotation;
    end
    for (int slice = 0; slice < SLICES; slice++)
        if (mask[slice])
            return slice;
    return -1;
endfunction

function automatic void traffic_command();
    int slice = pick_slice(traffic_cmd_slices, RS_TRAFFIC);
    int zone;
    int op;
    int blocks;
    int offset;
    int roll;
    bit [15:0] tag;
    if (slice < 0 || zone_count[slice] == 0)
        return;
    zone = zone_list[slice][stream_range(RS_TRAFFIC, 0, zone_count[slice] - 1)];
    blocks = stream_range(RS_TRAFFIC, 1, pool_live[slice] > traffic_backlog ? 1 : traffic_blocks_max);
    roll = stream_range(RS_TRAFFIC, 0, 99);
    op = OP_APPEND;
    offset = 0;
    // Full zones are reset for reuse, as a host would
    if (zone_state[zone] == ZONE_FULL && stream_range(RS_TRAFFIC, 0, 3) == 0)
        roll = 0;
    if (roll < traffic_reset_percent || (roll == 0 && zone_state[zone] == ZONE_FULL)) begin
        if (pend_lookups[zone] == 0 && pend_fills[zone] == 0)
            op = OP_RESET;
    end else if (roll < traffic_reset_percent + traffic_finish_percent) begin
        op = OP_FINISH;
    end else if (roll < traffic_reset_percent + traffic_finish_percent + traffic_opcode_percent) begin
        op = stream_range(RS_TRAFFIC, 4, 15);
    end else if (roll < traffic_reset_percent + traffic_finish_percent + traffic_opcode_percent +
            traffic_write_percent) begin
        op = OP_WRITE;
        offset = zone_wp[zone] + pend_blocks[zone];
        if (stream_range(RS_TRAFFIC, 0, 9) == 0)
            offset += stream_range(RS_TRAFFIC, -3, 3);
        if (offset < 0)
            offset = 0;
    end
    push_cmd(op, zone, blocks, offset, stream_range(RS_TRAFFIC, 0, traffic_gap_max), tag);
endfunction

function automatic void traffic_completion();
    int slice = -1;
    int entry;
    bit any = 1'b0;
    for (int i = 0; i < SLICES; i++)
        if (traffic_cpl_slices[i] && pool_live[i] > 0)
            any = 1'b1;
    if (!any)
        return;
    do
        slice = pick_slice(traffic_cpl_slices, RS_TRAFFIC);
    while (pool_live[slice] == 0);
    // Mostly oldest first, so that durable pointers move and pages finish
    entry = pool_take(slice, stream_range(RS_TRAFFIC, 0, 99) < traffic_cpl_scatter ?
        stream_range(RS_TRAFFIC, 0, POOL_SIZE - 1) : stream_range(RS_TRAFFIC, 0, 7));
    if (entry >= 0)
        push_cpl(entry >> 18, entry & 'h3FFFF, address_for(entry >> 18, entry & 'h3FFFF),
            stream_range(RS_TRAFFIC, 0, traffic_gap_max));
endfunction

function automatic void traffic_lookup();
    int slice = pick_slice(traffic_lkp_slices, RS_TRAFFIC);
    int zone;
    int block;
    int roll;
    int wp;
    int dp;
    bit [15:0] tag;
    if (slice < 0 || zone_count[slice] == 0)
        return;
    zone = zone_list[slice][stream_range(RS_TRAFFIC, 0, zone_count[slice] - 1)];
    if (pend_resets[zone] > 0)
        return;
    wp = zone_wp[zone];
    dp = zone_dp_high[zone];
    roll = stream_range(RS_TRAFFIC, 0, 99);
    if (traffic_lookup_below && dp > 0 && roll < 80)
        block = stream_range(RS_TRAFFIC, 0, dp - 1);
    else if (roll < 45 && dp > 0)
        block = stream_range(RS_TRAFFIC, dp > 600 ? dp - 600 : 0, dp - 1);
    else if (roll < 75 && wp > dp)
        block = stream_range(RS_TRAFFIC, dp, wp - 1);
    else if (roll < 90)
        block = stream_range(RS_TRAFFIC, wp, wp + 64);
    else
        block = stream_range(RS_TRAFFIC, 0, 2 * wp + 1);
    push_lookup(zone, block & 'h3FFFF, stream_range(RS_TRAFFIC, 0, traffic_gap_max), tag);
endfunction

always @(posedge clk_core) begin
    if (traffic_on && !core_in_reset) begin
        if (cmd_queue.size() < 2 && stream_range(RS_TRAFFIC, 0, 99) < traffic_cmd_percent)
            traffic_command();
        if (cpl_queue.size() < 2 && stream_range(RS_TRAFFIC, 0, 99) < traffic_cpl_percent)
            traffic_completion();
        if (lkp_queue.size() < 2 && stream_range(RS_TRAFFIC, 0, 99) < traffic_lkp_percent)
            traffic_lookup();
    end
end

// Drain: complete every appended block, wait for all answers
// Slices in turn, so that no slice holds up the port
function automatic bit drain_push();
    bit left = 1'b0;
    bit any;
    do begin
        any = 1'b0;
        for (int slice = 0; slice < SLICES; slice++) begin
            int entry = pool_take(slice, 0);
            if (entry >= 0) begin
                push_cpl(entry >> 18, entry & 'h3FFFF, address_for(entry >> 18, entry & 'h3FFFF), 0);
                any = 1'b1;
                left = 1'b1;
            end
        end
    end while (any);
    return left;
endfunction

task automatic drain_backend();
    int rounds = 0;
    traffic_on = 1'b0;
    wait_inputs_taken();
    while (drain_push() && rounds < 50) begin
        settle(64);
        rounds++;
    end
    settle(64);
endtask

// Every persisted extent of the current epochs must reach the back end once
// the flush engine is told to write back everything.
function automatic void store_check(string what, longint flushes);
    int missing = 0;
    int checked = 0;
    for (int zone = 0; zone < ZONES; zone++) begin
        int dp = zone_dp_high[zone];
        `TB_CHECK(dp == zone_wp[zone], $sformatf("%s: zone %0d not drained (dp %0d wp %0d)", what, zone, dp,
            zone_wp[zone]))
        for (int group = 0; group * 64 < dp; group++) begin
            longint key = group_key(zone, zone_epoch[zone], group);
            checked++;
            if (!extent_base.exists(key)) begin
                `TB_ERROR($sformatf("%s: zone %0d group %0d persisted without an extent", what, zone, group))
            end else if (!extent_vague[key] &&
                    !store_has(zone, group * 64, zone_gen[zone], gen_known24[zone], extent_base[key])) begin
                missing++;
                if (missing <= 8)
                    `TB_ERROR($sformatf("%s: zone %0d group %0d never reached the back end", what, zone, group))
            end
        end
    end
    $display("%s: %0d groups checked in the back end, %0d flushes to write back", what, checked, flushes);
endfunction

task automatic flush_all_and_check_store(string what);
    longint flushes_before = flush_count;
    longint seen;
    reg_write(REG_FLUSH_LOW, 0);
    reg_write(REG_FLUSH_HIGH, 0);
    do begin
        seen = flush_count;
        wait_cycles(600);
    end while (flush_count != seen);
    store_check(what, flush_count - flushes_before);
    reg_write(REG_FLUSH_HIGH, 192);
    reg_write(REG_FLUSH_LOW, 128);
endtask

// End of run
function automatic void print_outcomes();
    int deepest = 0;
    int written = 0;
    for (int zone = 0; zone < ZONES; zone++) begin
        if (zone_wp[zone] > deepest)
            deepest = zone_wp[zone];
        if (zone_wp[zone] > 0)
            written++;
    end
    $display("zones written %0d, deepest write pointer %0d, capacity %0d, completions %0d", written, deepest,
        cfg_cap, cpl_accept_total);
    $display("responses: ok %0d, capacity %0d, full %0d, offset %0d, busy %0d, opcode %0d, retry %0d",
        status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
        status_seen[6]);
    $display("lookups: mapped %0d, in flight %0d, unwritten %0d, miss %0d, retry %0d; flushes %0d, fills %0d",
        lookup_seen[0], lookup_seen[1], lookup_seen[2], lookup_seen[3], lookup_seen[4], flush_count,
        fill_accept_total);
endfunction

function automatic void final_checks();
    if (!case_mode && resp_count > 0)
        print_outcomes();
    if (retry_notes.size() > 0)
        `TB_ERROR($sformatf("%0d retry answers for pages that never left through fbe_flush (first zone %0d page %0d)",
            retry_notes.size(), retry_notes[0].key >> 10, retry_notes[0].key & 1023))
    if (cmd_pending.size() > 0)
        `TB_ERROR($sformatf("%0d commands never answered", cmd_pending.size()))
    if (lookup_pending.size() > 0)
        `TB_ERROR($sformatf("%0d lookups never answered", lookup_pending.size()))
endfunction

function automatic void print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
endfunction

function automatic longint rate_per_kcycle(longint count, longint cycles);
    return (count * 1000 + cycles / 2) / cycles;
endfunction

`include "zmc_tb_runs.svh"
