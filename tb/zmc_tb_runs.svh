// The runs, one task each

// Port rates per slice over a window of cycles
longint rate_start = -1;
longint rate_end = -1;
longint rate_ops [SLICES];
longint rate_fills [SLICES];

always @(posedge clk_core) begin
    if (cycle >= rate_start && cycle < rate_end) begin
        if (host_cmd_valid && host_cmd_ready)
            rate_ops[slice_of(host_cmd_data[30:20])]++;
        if (fbe_cpl_valid && fbe_cpl_ready)
            rate_ops[slice_of(fbe_cpl_data[10:0])]++;
        if (rdp_lkp_valid && rdp_lkp_ready)
            rate_ops[slice_of(rdp_lkp_data[26:16])]++;
        if (fbe_fill_valid && fbe_fill_ready)
            rate_fills[slice_of(fbe_fill_data[266:256])]++;
    end
end

task automatic measure_rates(int cycles);
    for (int slice = 0; slice < SLICES; slice++) begin
        rate_ops[slice] = 0;
        rate_fills[slice] = 0;
    end
    rate_start = cycle + 1;
    rate_end = rate_start + cycles;
    while (cycle <= rate_end)
        @(posedge clk_core);
endtask

// Append latency, from the edge that captures host_cmd to the edge that
// raises host_resp_valid
bit        latency_armed = 1'b0;
bit [15:0] latency_tag;
longint    latency_accept = -1;
longint    latency_seen = -1;

always @(posedge clk_core) begin
    if (latency_armed) begin
        if (host_cmd_valid && host_cmd_ready && host_cmd_data[19:4] == latency_tag)
            latency_accept = cycle;
        if (host_resp_valid && host_resp_data[15:0] == latency_tag && latency_seen < 0)
            latency_seen = cycle;
    end
end

task automatic measure_latency(output longint worst);
    worst = 0;
    for (int i = 0; i < 16; i++) begin
        int zone = zone_at(i & 7, 200 + i);
        bit [15:0] tag;
        longint start = cycle;
        settle(16 + (i & 1));
        latency_accept = -1;
        latency_seen = -1;
        tag = take_cmd_tag();
        latency_tag = tag;
        latency_armed = 1'b1;
        begin
            port_item_t item;
            item.data = {160'b0, cmd_word(OP_APPEND, tag, zone, 8, 0)};
            item.gap = 0;
            cmd_queue.push_back(item);
        end
        while (latency_seen < 0 && cycle < start + 2000)
            @(posedge clk_core);
        latency_armed = 1'b0;
        if (latency_seen < 0 || latency_accept < 0) begin
            `TB_ERROR("uncontended append not answered")
        end else if (latency_seen - 1 - latency_accept > worst) begin
            worst = latency_seen - 1 - latency_accept;
        end
    end
    checks++;
endtask

function automatic void traffic_defaults();
    traffic_cmd_slices = 8'hFF;
    traffic_cpl_slices = 8'hFF;
    traffic_lkp_slices = 8'hFF;
    traffic_cmd_percent = 100;
    traffic_cpl_percent = 100;
    traffic_lkp_percent = 100;
    traffic_reset_percent = 0;
    traffic_finish_percent = 0;
    traffic_write_percent = 10;
    traffic_opcode_percent = 0;
    traffic_gap_max = 0;
    traffic_blocks_max = 64;
    resp_ready_percent = 100;
    result_ready_percent = 100;
    flush_ready_percent = 100;
    resp_ready_low = 1'b0;
    result_ready_low = 1'b0;
    flush_ready_low = 1'b0;
endfunction

// Back-to-back completions to one zone, with appends only as the window needs
task automatic one_zone_phase(int zone, int warm, int window, output longint rate);
    int next_block = zone_wp[zone];
    longint stop;
    bit [15:0] tag;
    backend_enabled = 1'b0;
    rate = 0;
    rate_start = cycle + warm;
    rate_end = rate_start + window;
    for (int slice = 0; slice < SLICES; slice++)
        rate_ops[slice] = 0;
    stop = rate_end + 8;
    while (cycle < stop) begin
        @(posedge clk_core);
        while (cpl_queue.size() < 2 && next_block < zone_wp[zone]) begin
            push_cpl(zone, next_block, address_for(zone, next_block), 0);
            next_block++;
        end
        if (pend_blocks[zone] == 0 && cmd_queue.size() == 0 && zone_wp[zone] - next_block < 160 &&
                zone_wp[zone] + 64 - zone_dp_high[zone] <= WINDOW)
            push_cmd(OP_APPEND, zone, 64, 0, 0, tag);
    end
    rate = rate_ops[slice_of(zone)];
    wait_inputs_taken();
    settle(32);
    while (next_block < zone_wp[zone]) begin
        push_cpl(zone, next_block, address_for(zone, next_block), 0);
        next_block++;
    end
    settle(32);
    backend_enabled = 1'b1;
endtask

task automatic run_workload(output bit claimed);
    longint latency;
    longint least = 1000000;
    longint with_fills;
    longint one_zone;
    longint load_ops;
    longint load_start;
    s_power_up();
    run_steps();
    zone_pool_fill(8, 4);
    traffic_defaults();

    measure_latency(latency);
    $display("uncontended append latency %0d cycles", latency);

    // Full load on every slice through every port, misses filled. Appends
    // are short so that the back end, at one completion a cycle, keeps up.
    fills_enabled = 1'b1;
    traffic_blocks_max = 2;
    traffic_reset_percent = 1;
    traffic_finish_percent = 0;
    print_figure("load_start_ns", longint'($realtime));
    load_start = cycle;
    traffic_on = 1'b1;
    wait_cycles(1000);
    measure_rates(2000);
    load_ops = 0;
    for (int slice = 0; slice < SLICES; slice++)
        load_ops += rate_ops[slice];
    wait_cycles(1000);
    traffic_on = 1'b0;
    print_figure("load_end_ns", longint'($realtime));
    $display("full load: %0d ports transfers per 1000 cycles over all slices", rate_per_kcycle(load_ops, 2000));
    traffic_reset_percent = 0;
    s_drain();
    run_steps();
    s_counters("after full load");
    run_steps();

    // Each slice offered more than it takes, no fill offered
    fills_enabled = 1'b0;
    traffic_blocks_max = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
        longint rate;
        traffic_cmd_slices = 8'(1 << slice);
        traffic_cpl_slices = 8'(1 << slice);
        traffic_lkp_slices = 8'(1 << slice);
        traffic_on = 1'b1;
        wait_cycles(300);
        measure_rates(2000);
        traffic_on = 1'b0;
        rate = rate_per_kcycle(rate_ops[slice], 2000);
        $display("slice %0d saturated: %0d operations per 1000 cycles", slice, rate);
        if (rate < least)
            least = rate;
        wait_inputs_taken();
    end

    // The same with a fill returned for every miss, for the record. Four
    // zones of one set first write two pages each, eight pages for four
    // ways, and lookups then go below their durable pointers.
    backend_enabled = 1'b0;
    for (int way = 0; way < 4; way++) begin
        zone_list[0][way] = set_mate(zone_at(0, 5), way);
        for (int i = 0; i < 4; i++)
            s_append(zone_list[0][way], 64);
    end
    for (int way = 0; way < 4; way++)
        s_complete(zone_list[0][way], 0, 256);
    s_settle();
    for (int way = 0; way < 4; way++) begin
        s_append(zone_list[0][way], 64);
        s_complete(zone_list[0][way], 256, 64);
    end
    s_settle();
    run_steps();
    backend_enabled = 1'b1;
    zone_count[0] = 4;
    fills_enabled = 1'b1;
    traffic_lookup_below = 1'b1;
    traffic_cmd_slices = 8'h01;
    traffic_cpl_slices = 8'h01;
    traffic_lkp_slices = 8'h01;
    traffic_on = 1'b1;
    wait_cycles(300);
    measure_rates(2000);
    traffic_on = 1'b0;
    traffic_lookup_below = 1'b0;
    with_fills = rate_per_kcycle(rate_ops[0], 2000);
    $display("slice 0 saturated with fills: %0d operations and %0d fills per 1000 cycles", with_fills,
        rate_per_kcycle(rate_fills[0], 2000));
    wait_inputs_taken();
    fills_enabled = 1'b0;
    zone_pool_fill(8, 4);
    s_drain();
    run_steps();

    // Back-to-back completions to one zone
    one_zone_phase(zone_at(5, 77), 300, 2000, one_zone);
    one_zone = rate_per_kcycle(one_zone, 2000);
    $display("one zone, back-to-back completions: %0d operations per 1000 cycles", one_zone);
    if (one_zone < least)
        least = one_zone;
    s_drain();
    run_steps();
    s_counters("after saturation");
    run_steps();

    // Idle: traffic stopped and drained, clocks running
    settle(64);
    print_figure("idle_start_ns", longint'($realtime));
    wait_cycles(2000);
    print_figure("idle_end_ns", longint'($realtime));
    `TB_CHECK(cycle > last_output_cycle + 2000, "outputs while idle")

    s_flush_all("workload");

    run_steps();
    settle(32);
    s_counters("workload end");
    run_steps();

    print_figure("slice_ops_per_kcycle", least);
    print_figure("append_latency_cycles", latency);
    print_figure("slice_ops_with_fills_per_kcycle", with_fills);
    claimed = 1'b1;
endtask


function automatic void shuffle_blocks(ref int blocks [$]);
    for (int i = blocks.size() - 1; i > 0; i--) begin
        int j = random_range(0, i);
        int held = blocks[i];
        blocks[i] = blocks[j];
        blocks[j] = held;
    end
endfunction

function automatic void expect_pointers(int zone, int wp, int dp, string what);
    `TB_CHECK(zone_wp[zone] == wp && zone_dp_high[zone] == dp,
        $sformatf("%s: zone %0d at wp %0d dp %0d, expected %0d and %0d", what, zone, zone_wp[zone],
        zone_dp_high[zone], wp, dp))
endfunction

function automatic void expect_stored(int zone, int block, string what);
    longint key = group_key(zone, zone_epoch[zone], block >> 6);
    `TB_CHECK(extent_base.exists(key) && store_has(zone, block, zone_gen[zone], 1'b1, extent_base[key]),
        $sformatf("%s: extent of zone %0d block %0d not in the back end", what, zone, block))
endfunction

// Completions: order, duplicates, spurious, outside the window, conflicts
task automatic run_completions(output bit claimed);
    int zone = zone_at(3, 21);
    int other = zone_at(6, 140);
    int mate = set_mate(zone_at(3, 21), 2);
    int order [$];
    s_power_up();
    run_steps();
    backend_enabled = 1'b0;

    // In order, back to back: one whole page, which then goes to the back end
    for (int i = 0; i < 4; i++)
        s_append(zone, 64);
    s_mark();
    s_complete(zone, 0, 256);
    s_settle();
    s_wait_flushes(1, "finished page");
    s_lookup(zone, 17, LK_MAPPED, "in order");
    s_lookup(zone, 255, LK_MAPPED, "in order");
    s_lookup(zone, 256, LK_UNWRITTEN, "in order");
    run_steps();
    expect_pointers(zone, 256, 256, "in order");
    expect_stored(zone, 0, "finished page");
    expect_stored(zone, 255, "finished page");

    // Out of order within the window
    s_append(zone, 64);
    s_append(zone, 64);
    s_complete(zone, 300, 1);
    s_settle();
    s_lookup(zone, 300, LK_INFLIGHT, "persisted above a hole");
    s_lookup(zone, 256, LK_INFLIGHT, "hole at dp");
    run_steps();
    for (int block = 256; block < 384; block++)
        if (block != 300)
            order.push_back(block);
    shuffle_blocks(order);
    foreach (order[i])
        s_complete(zone, order[i], 1, i & 1);
    s_settle();
    s_lookup(zone, 300, LK_MAPPED, "out of order");
    s_lookup(zone, 383, LK_MAPPED, "out of order");
    run_steps();
    expect_pointers(zone, 384, 384, "out of order");

    // Reverse order over the next lap of the window
    for (int i = 0; i < 4; i++)
        s_append(zone, 64);
    s_mark();
    for (int block = 639; block >= 384; block--)
        s_complete(zone, block, 1);
    s_settle();
    s_expect_flushes(1, "page finished by its last completion");
    s_lookup(zone, 500, LK_MAPPED, "reverse");
    s_lookup(zone, 600, LK_MAPPED, "reverse");
    run_steps();
    expect_pointers(zone, 640, 640, "reverse");

    // Duplicates: below dp, and persisted above dp
    s_complete(zone, 300, 1);
    s_append(zone, 64);
    s_complete(zone, 660, 1);
    s_complete(zone, 660, 1);
    s_settle();
    s_lookup(zone, 660, LK_INFLIGHT, "persisted above dp");

    // Spurious: a zone never written, at wp, beyond wp
    s_complete(other, 0, 1);
    s_complete(zone, 704, 1);
    s_complete(zone, 900, 1);
    s_settle();
    s_lookup(other, 0, LK_UNWRITTEN, "spurious completion");
    s_lookup(zone, 704, LK_UNWRITTEN, "completion at wp");

    // Conflicting base while the page is pinned: counted, base kept
    s_complete_moved(zone, 661, 'h40);
    s_settle();
    for (int block = 640; block < 704; block++)
        if (block != 660 && block != 661)
            s_complete(zone, block, 1);
    s_settle();
    s_lookup(zone, 661, LK_MAPPED, "conflicting completion");
    s_lookup(zone, 640, LK_MAPPED, "conflicting completion");

    // Back-to-back to two zones of one set, interleaved
    s_append(mate, 64);
    s_append(zone, 64);
    for (int i = 0; i < 64; i++) begin
        s_complete(mate, i, 1);
        s_complete(zone, 704 + i, 1);
    end
    s_settle();
    s_counters("completions");
    run_steps();
    expect_pointers(zone, 768, 768, "interleaved");
    expect_pointers(mate, 64, 64, "interleaved");
    `TB_CHECK(exp_cpl_dropped == 5 && exp_conflict_low == 1,
        $sformatf("completions: model counted %0d dropped, %0d conflicts", exp_cpl_dropped, exp_conflict_low))

    // Reset once everything is persisted
    s_cmd(OP_RESET, zone, 1, 0, ST_OK, 0);
    s_lookup(zone, 0, LK_UNWRITTEN, "after zone reset");
    s_append(zone, 8);
    s_complete(zone, 0, 8);
    s_settle();
    s_lookup(zone, 3, LK_MAPPED, "after zone reset");
    run_steps();
    dp_scan();
    backend_enabled = 1'b1;
    s_flush_all("completions");
    run_steps();
    claimed = 1'b1;
endtask

// Lookups whose results are checked together at the end of a phase
typedef struct {
    bit [15:0] tag;
    int        zone;
    int        block;
    int        expected;
} scan_lookup_t;

scan_lookup_t scan_lookups [$];

function automatic void scan_lookup(int zone, int block, int expected);
    scan_lookup_t entry;
    push_lookup(zone, block, 0, entry.tag);
    entry.zone = zone;
    entry.block = block;
    entry.expected = expected;
    scan_lookups.push_back(entry);
endfunction

// Requests of different ports accepted 16 cycles apart are taken in order
task automatic scan_gap();
    wait_inputs_taken();
    wait_cycles(17);
endtask

task automatic scan_check(string what);
    settle(16);
    foreach (scan_lookups[i]) begin
        scan_lookup_t entry = scan_lookups[i];
        `TB_CHECK(lookup_status.exists(entry.tag) && lookup_status[entry.tag] == entry.expected,
            $sformatf("%s: lookup zone %0d block %0d answered %0d, expected %0d", what, entry.zone, entry.block,
            lookup_status.exists(entry.tag) ? lookup_status[entry.tag] : -1, entry.expected))
    end
    scan_lookups.delete();
endtask

// Block of the next lap, counted from its start, where the window of each
// slice wraps onto a hole
int wrap_points [SLICES] = '{195, 1, 64, 127, 128, 254, 63, 200};

// The durable pointer after every completion of one lap in order, in a zone
// of every slice at once, then a wrap of the window onto a hole in the
// next lap
task automatic dp_scan();
    int zones [SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
        zones[slice] = zone_at(slice, 180);
        for (int i = 0; i < 4; i++)
            s_append(zones[slice], 64);
    end
    run_steps();
    for (int block = 0; block < 256; block++) begin
        for (int slice = 0; slice < SLICES; slice++)
            push_cpl(zones[slice], block, address_for(zones[slice], block), 0);
        scan_gap();
        for (int slice = 0; slice < SLICES; slice++) begin
            scan_lookup(zones[slice], block, LK_MAPPED);
            if (block < 255)
                scan_lookup(zones[slice], block + 1, LK_INFLIGHT);
        end
        scan_gap();
    end
    scan_check("completions, durable pointer in order");

    // dp waits at block 511 while the next lap is persisted up to the wrap
    // point, then its own completion takes it there
    for (int slice = 0; slice < SLICES; slice++) begin
        for (int i = 0; i < 4; i++)
            s_append(zones[slice], 64);
        s_complete(zones[slice], 256, 255);
    end
    s_settle(16);
    for (int slice = 0; slice < SLICES; slice++) begin
        for (int i = 0; i < 3; i++)
            s_append(zones[slice], 64);
        s_append(zones[slice], 63);
        s_complete(zones[slice], 512, wrap_points[slice]);
    end
    s_settle(16);
    run_steps();
    for (int slice = 0; slice < SLICES; slice++)
        push_cpl(zones[slice], 511, address_for(zones[slice], 511), 0);
    scan_gap();
    for (int slice = 0; slice < SLICES; slice++) begin
        scan_lookup(zones[slice], 511 + wrap_points[slice], LK_MAPPED);
        scan_lookup(zones[slice], 512 + wrap_points[slice], LK_INFLIGHT);
    end
    scan_check("completions, durable pointer across the window's end");
    for (int slice = 0; slice < SLICES; slice++)
        s_complete(zones[slice], 512 + wrap_points[slice], 255 - wrap_points[slice]);
    s_settle();
    run_steps();
    for (int slice = 0; slice < SLICES; slice++)
        expect_pointers(zones[slice], 767, 767, "completions across the window's end");
endtask

// Refusals: window full, reservations with the starving zone, capacity
task automatic run_refusals(output bit claimed);
    int zone = zone_at(1, 10);
    int mates [4];
    int cap_zone = zone_at(2, 99);
    int cap_window = zone_at(2, 98);
    s_power_up();
    run_steps();
    backend_enabled = 1'b0;
    for (int way = 0; way < 4; way++)
        mates[way] = set_mate(zone_at(4, 33), way);

    // Window full: wp + n - dp above 256
    for (int i = 0; i < 4; i++)
        s_append(zone, 64);
    s_append(zone, 1, ST_RETRY);
    s_complete(zone, 1, 1);
    s_settle();
    s_append(zone, 1, ST_RETRY);
    s_complete(zone, 0, 1);
    s_settle();
    s_append(zone, 3, ST_RETRY);
    s_append(zone, 2);
    s_append(zone, 1, ST_RETRY);
    s_cmd(OP_WRITE, zone, 1, 258, ST_RETRY);
    s_complete(zone, 2, 62);
    s_settle();
    s_append(zone, 64, ST_RETRY);
    s_append(zone, 62);
    s_append(zone, 1, ST_RETRY);
    s_complete(zone, 64, 256);
    s_settle();
    run_steps();
    expect_pointers(zone, 320, 320, "window");

    // Reservations: mates 0 and 1 take two pages each
    for (int way = 0; way < 2; way++) begin
        s_append(mates[way], 64);
        s_append(mates[way], 64);
        s_append(mates[way], 64);
        s_append(mates[way], 8);
        s_complete(mates[way], 0, 200);
        s_settle();
        s_append(mates[way], 64);
    end
    // The sum would pass 4: mate 2 is recorded, mate 3 only refused
    s_append(mates[2], 1, ST_RETRY);
    s_append(mates[3], 1, ST_RETRY);
    s_complete(mates[0], 200, 64);
    s_settle();
    // Sum 2, but mate 2 is recorded: new pages of the others are refused,
    // appends inside a zone's pages are not
    s_append(mates[3], 1, ST_RETRY);
    s_append(mates[0], 1, ST_RETRY);
    s_append(mates[1], 8);
    s_append(mates[2], 1);
    s_append(mates[3], 1);
    // Sum 4: mate 0 is refused and recorded, mate 2 needs no new page
    s_append(mates[0], 1, ST_RETRY);
    s_append(mates[2], 1);
    // A finish of the recorded zone clears the record
    s_cmd(OP_FINISH, mates[0], 1, 0, ST_OK, 264);
    s_complete(mates[3], 0, 1);
    s_settle();
    s_append(mates[3], 1);
    // So does an ok reset of the recorded zone
    s_complete(mates[1], 200, 72);
    s_settle();
    s_cmd(OP_RESET, mates[0], 1, 0, ST_OK, 0);
    s_append(mates[0], 1);
    s_append(mates[1], 64);
    for (int i = 0; i < 3; i++)
        s_append(mates[2], 64);
    s_append(mates[2], 62);
    s_complete(mates[2], 0, 10);
    s_settle();
    s_append(mates[2], 1, ST_RETRY);
    s_complete(mates[2], 10, 246);
    s_settle();
    for (int i = 0; i < 3; i++)
        s_append(mates[3], 64);
    s_append(mates[3], 62);
    s_append(mates[3], 1, ST_RETRY);
    s_cmd(OP_RESET, mates[2], 1, 0, ST_OK, 0);
    s_append(mates[3], 1);
    run_steps();
    expect_pointers(mates[3], 257, 1, "reservations");
    expect_pointers(mates[1], 336, 272, "reservations");
    s_complete(mates[0], 0, 1);
    s_complete(mates[1], 272, 64);
    s_complete(mates[3], 1, 256);
    s_settle();

    // Capacity, checked after a full zone and a bad offset
    s_reg_write(REG_ZONE_CAP, 300);
    for (int i = 0; i < 4; i++)
        s_append(cap_zone, 64);
    s_complete(cap_zone, 0, 256);
    s_settle();
    s_append(cap_zone, 64, ST_CAPACITY);
    s_cmd(OP_WRITE, cap_zone, 64, 255, ST_OFFSET);
    s_cmd(OP_WRITE, cap_zone, 45, 256, ST_CAPACITY);
    s_append(cap_zone, 44);
    s_append(cap_zone, 1, ST_FULL);
    s_cmd(OP_WRITE, cap_zone, 1, 17, ST_FULL);
    s_complete(cap_zone, 256, 44);
    s_settle();
    s_cmd(OP_RESET, cap_zone, 1, 0, ST_OK, 0);
    s_append(cap_zone, 64);
    s_complete(cap_zone, 0, 64);
    // Capacity comes before the window
    for (int i = 0; i < 4; i++)
        s_append(cap_window, 64);
    s_append(cap_window, 45, ST_CAPACITY);
    s_append(cap_window, 44, ST_RETRY);
    s_complete(cap_window, 0, 256);
    s_settle();
    s_reg_write(REG_ZONE_CAP, 65536);
    run_steps();

    for (int slice = 0; slice < SLICES; slice++) begin
        record_set(slice);
        run_steps();
    end
    s_counters("refusals");
    run_steps();
    backend_enabled = 1'b1;
    claimed = 1'b1;
endtask

// The refused-zone record in set 50 of a slice. Zones 0 and 1 hold two
// pages each, zone 2 is recorded and zone 3 refused. Once zone 0 is down to
// one page, zone 2 is admitted past the record and zone 3 is not.
function automatic void record_set(int slice);
    int zones [4];
    for (int way = 0; way < 4; way++)
        zones[way] = zone_at(slice, way * 64 + 50);
    for (int i = 0; i < 4; i++) begin
        s_append(zones[0], 64);
        s_append(zones[1], 64);
    end
    s_complete(zones[0], 0, 252);
    s_complete(zones[1], 0, 4);
    s_settle(16);
    s_append(zones[0], 4);
    s_append(zones[1], 4);
    s_append(zones[2], 1, ST_RETRY);
    s_append(zones[3], 1, ST_RETRY);
    s_complete(zones[0], 252, 4);
    s_settle(16);
    s_append(zones[3], 1, ST_RETRY);
    s_append(zones[2], 1);
    s_append(zones[3], 1, ST_RETRY);
    s_complete(zones[0], 256, 4);
    s_complete(zones[1], 4, 256);
    s_complete(zones[2], 0, 1);
    s_settle(16);
    s_append(zones[3], 1);
    s_complete(zones[3], 0, 1);
    s_settle(16);
endfunction

// Zone full, bad offset, busy reset, bad opcode, finish
task automatic run_errors(output bit claimed);
    int zone = zone_at(7, 3);
    s_power_up();
    run_steps();
    backend_enabled = 1'b0;

    // Finish an empty zone, then a reset that keeps the generation
    s_cmd(OP_FINISH, zone, 1, 0, ST_OK, 0);
    s_append(zone, 1, ST_FULL);
    s_cmd(OP_RESET, zone, 1, 0, ST_OK, 0);
    s_lookup(zone, 0, LK_UNWRITTEN, "reset of an empty zone");

    // Bad write offset
    s_cmd(OP_WRITE, zone, 16, 0, ST_OK, 0);
    s_cmd(OP_WRITE, zone, 16, 17, ST_OFFSET, 16);
    s_cmd(OP_WRITE, zone, 16, 0, ST_OFFSET, 16);
    s_cmd(OP_WRITE, zone, 16, 16, ST_OK, 16);
    s_cmd(OP_APPEND, zone, 10, 5, ST_OK, 32);

    // Busy reset while blocks are in flight
    s_cmd(OP_RESET, zone, 1, 0, ST_BUSY, 42);
    s_complete(zone, 0, 30);
    s_settle();
    s_cmd(OP_RESET, zone, 1, 0, ST_BUSY, 42);
    s_complete(zone, 31, 11);
    s_settle();
    s_cmd(OP_RESET, zone, 1, 0, ST_BUSY, 42);
    s_complete(zone, 30, 1);
    s_settle();

    // Bad opcodes leave the zone alone
    for (int op = 4; op < 16; op++)
        s_cmd(op, zone, 1 + op, 0, ST_OPCODE, 42);
    s_append(zone, 20);

    // Finish an open zone with blocks in flight
    s_cmd(OP_FINISH, zone, 1, 0, ST_OK, 62);
    s_append(zone, 1, ST_FULL);
    s_cmd(OP_WRITE, zone, 1, 62, ST_FULL, 62);
    s_cmd(OP_RESET, zone, 1, 0, ST_BUSY, 62);
    s_lookup(zone, 50, LK_INFLIGHT, "finished zone");
    s_complete(zone, 42, 20);
    s_settle();
    s_lookup(zone, 50, LK_MAPPED, "finished zone");
    s_cmd(OP_FINISH, zone, 1, 0, ST_OK, 62);
    s_cmd(OP_RESET, zone, 1, 0, ST_OK, 0);
    // The generation moved because wp was above zero
    s_lookup(zone, 0, LK_UNWRITTEN, "reset of a written zone");
    s_append(zone, 5);
    s_complete(zone, 0, 5);
    s_settle();
    s_lookup(zone, 4, LK_MAPPED, "new generation");

    // Each check against a zone of every slice
    for (int slice = 0; slice < SLICES; slice++) begin
        int target = zone_at(slice, 250);
        s_append(target, 3);
        s_cmd(9, target, 3, 0, ST_OPCODE, 3);
        s_cmd(OP_WRITE, target, 3, 4, ST_OFFSET, 3);
        s_cmd(OP_RESET, target, 3, 0, ST_BUSY, 3);
        s_cmd(OP_FINISH, target, 3, 0, ST_OK, 3);
        s_append(target, 1, ST_FULL);
        s_complete(target, 0, 3);
    end
    s_settle();
    s_counters("errors");
    run_steps();
    backend_enabled = 1'b1;
    claimed = 1'b1;
endtask

// A pinned line: one block of a fresh page persisted, the rest in flight
function automatic void s_pin_line(int zone, int first);
    s_append(zone, 64);
    s_complete(zone, first, 1);
    s_settle();
endfunction

// Lookups against cached, evicted, queued and in-transit pages, and fills
task automatic run_lookups(output bit claimed);
    int mates [4];
    int zone;
    int wrap_mates [4];
    int wrap;
    bit [287:0] stale_page;
    bit [31:0] value;
    s_power_up();
    run_steps();
    backend_enabled = 1'b0;
    for (int way = 0; way < 4; way++) begin
        mates[way] = set_mate(zone_at(6, 12), way);
        wrap_mates[way] = set_mate(zone_at(2, 77), way);
    end
    zone = mates[0];
    wrap = wrap_mates[0];

    // Unwritten, in flight, mapped
    s_lookup(zone, 0, LK_UNWRITTEN, "fresh zone");
    for (int i = 0; i < 4; i++)
        s_append(zone, 64);
    s_lookup(zone, 10, LK_INFLIGHT, "appended");
    s_lookup(zone, 256, LK_UNWRITTEN, "beyond wp");
    s_mark();
    s_complete(zone, 0, 256);
    s_settle();
    s_wait_flushes(1, "finished page");
    s_lookup(zone, 10, LK_MAPPED, "persisted");

    // Page 1 dirty and unpinned, page 0 resident and clean
    s_append(zone, 64);
    s_complete(zone, 256, 64);
    s_settle();
    s_fill_store(zone, 0);
    s_settle();
    s_lookup(zone, 300, LK_MAPPED, "dirty line");

    // Mates pin three lines. The third needs a way and takes the clean one.
    s_pin_line(mates[1], 0);
    s_pin_line(mates[2], 0);
    s_mark();
    s_pin_line(mates[3], 0);
    s_expect_flushes(0, "eviction of a clean line");
    s_lookup(zone, 10, LK_MISS, "clean line evicted");
    s_lookup(zone, 300, LK_MAPPED, "dirty line kept");

    // Page 0 filled with the flush port stopped: page 1 is the dirty victim
    // and waits in the flush queue.
    s_flush_ready(1'b1);
    s_wait(4);
    s_fill_store(zone, 0);
    s_settle();
    s_lookup(zone, 10, LK_MAPPED, "filled");
    s_lookup(zone, 300, LK_RETRY, "queued for flush");
    s_wait(50);
    s_lookup(zone, 301, LK_RETRY, "still queued");
    run_steps();
    `TB_CHECK(fbe_flush_valid, "evicted dirty page not offered at fbe_flush")
    s_mark();
    s_flush_ready(1'b0);
    s_wait_flushes(1, "evicted dirty page");
    s_lookup(zone, 302, -1, "in transit");
    run_steps();
    `TB_CHECK(last_status == LK_RETRY || last_status == LK_MISS, $sformatf("in transit: lookup answered %0d",
        last_status))
    s_wait(64);
    s_lookup(zone, 300, LK_MISS, "written back");

    // Page 1 filled from the back end: page 0 is the clean victim
    s_fill_store(zone, 1);
    s_settle();
    s_lookup(zone, 300, LK_MAPPED, "refilled");
    s_lookup(zone, 10, LK_MISS, "evicted again");
    run_steps();

    // A stale header generation: dropped and counted
    s_fill(store_page(zone, 0, zone_gen[zone][3:0] + 4'd1));
    s_settle();
    s_lookup(zone, 10, LK_MISS, "stale fill");

    // A lookup racing its completion: in flight or mapped
    s_append(mates[1], 1);
    s_complete(mates[1], 1, 1);
    s_lookup(mates[1], 1, -1, "race");
    run_steps();
    `TB_CHECK(last_status == LK_INFLIGHT || last_status == LK_MAPPED, $sformatf("race: lookup answered %0d",
        last_status))

    // Sixteen rounds of one zone: the header generation wraps, the extent
    // generation does not
    for (int i = 0; i < 4; i++)
        s_append(wrap, 64);
    s_mark();
    s_complete(wrap, 0, 256);
    s_settle();
    s_wait_flushes(1, "round 0 page");
    run_steps();
    `TB_CHECK(gen_known24[wrap], "round 0 generation not learned")
    stale_page = store_page(wrap, 0, zone_gen[wrap][3:0]);
    s_cmd(OP_RESET, wrap, 1, 0, ST_OK, 0);
    for (int round = 1; round < 16; round++) begin
        s_append(wrap, 1);
        s_complete(wrap, 0, 1);
        s_settle();
        s_cmd(OP_RESET, wrap, 1, 0, ST_OK, 0);
    end
    s_lookup(wrap, 0, LK_UNWRITTEN, "after sixteen rounds");
    run_steps();
    `TB_CHECK(zone_gen[wrap][3:0] == stale_page[280:277], "generation bits did not wrap")
    for (int i = 0; i < 4; i++)
        s_append(wrap, 64);
    s_mark();
    s_complete(wrap, 0, 256);
    s_settle();
    s_wait_flushes(1, "round 16 page");
    // Page 0 evicted by page 1 of the zone once three mates are pinned
    s_pin_line(wrap_mates[1], 0);
    s_pin_line(wrap_mates[2], 0);
    s_pin_line(wrap_mates[3], 0);
    s_append(wrap, 64);
    s_complete(wrap, 256, 1);
    s_settle();
    s_lookup(wrap, 10, LK_MISS, "round 16 page evicted");
    s_complete(wrap, 257, 63);
    s_settle();
    // The late fill of round 0 carries matching header bits
    s_fill(stale_page);
    s_settle();
    s_lookup(wrap, 10, LK_MISS, "late fill of round 0");
    s_fill_store(wrap, 0);
    s_settle();
    s_lookup(wrap, 10, LK_MAPPED, "fill of round 16");
    for (int way = 1; way < 4; way++)
        s_complete(wrap_mates[way], 1, 63);
    s_complete(mates[1], 2, 63);
    for (int way = 2; way < 4; way++)
        s_complete(mates[way], 1, 63);
    s_settle();
    s_counters("lookups");
    run_steps();
    s_reg_expect(REG_FILL_DROPPED, 1, "one fill dropped by its header");
    run_steps();
    `TB_CHECK(exp_lookup_miss >= 6, $sformatf("lookups: %0d misses, expected at least 6", exp_lookup_miss))
    backend_enabled = 1'b1;
    s_flush_all("lookups");
    run_steps();

    // Victim order, queued pages and fills in three sets of every slice.
    // The flush engine writes back the four lines of set 40 and one of set
    // 42 first, so that they start clean.
    backend_enabled = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
            s_append(way_zone(slice, 40, way), 1);
            s_complete(way_zone(slice, 40, way), 0, 1);
        end
        s_append(way_zone(slice, 42, 1), 1);
        s_complete(way_zone(slice, 42, 1), 0, 1);
    end
    s_settle();
    s_flush_all("clean lines");
    run_steps();
    for (int slice = 0; slice < SLICES; slice++) begin
        victim_sets(slice);
        run_steps();
    end
    s_counters("victim sets");
    backend_enabled = 1'b1;
    s_flush_all("victim sets");
    run_steps();

    backend_enabled = 1'b0;
    idle_zone_line(zone_at(4, 30));
    run_steps();
    s_counters("idle zone line");
    backend_enabled = 1'b1;
    s_flush_all("idle zone line");
    run_steps();
    claimed = 1'b1;
endtask

// A line is pinned only while its zone has blocks in flight in its page.
// Zone A has its only block persisted, so dp and wp are both in page 0, and
// the other three ways hold pages with blocks in flight. B's next page must
// take A's way, with the flush port open, and no completion may be dropped.
// This is the model run protocol_pin_when_idle at full size.
function automatic void idle_zone_line(int base);
    int a = set_mate(base, 0);
    int b = set_mate(base, 1);
    int c = set_mate(base, 2);
    int d = set_mate(base, 3);
    s_append(a, 1);
    s_complete(a, 0, 1);
    for (int i = 0; i < 4; i++)
        s_append(b, 64);
    s_complete(b, 0, 1);
    s_append(c, 64);
    s_complete(c, 0, 1);
    s_append(d, 64);
    s_complete(d, 0, 1);
    s_settle(16);
    s_lookup(a, 0, LK_MAPPED, "idle zone's line cached");
    s_count_mark(REG_CPL_DROPPED);
    s_mark();
    s_append(b, 1);
    s_complete(b, 256, 1);
    s_settle(16);
    s_wait_flushes(1, "idle zone's line evicted");
    s_wait(2 * ACK_CYCLES);
    s_count_expect(REG_CPL_DROPPED, 0, "completion that needs the idle zone's way");
    s_lookup(a, 0, LK_MISS, "idle zone's page written back");
    s_complete(b, 1, 255);
    s_complete(c, 1, 63);
    s_complete(d, 1, 63);
    s_settle(32);
    s_lookup(b, 256, LK_MAPPED, "page that took the idle zone's way");
endfunction

function automatic int way_zone(int slice, int set, int way);
    return zone_at(slice, way * 64 + set);
endfunction

function automatic void victim_sets(int slice);
    int clean [4];
    int dirty [4];
    int pinned [4];
    int other = zone_at((slice + 1) % SLICES, 250);
    for (int way = 0; way < 4; way++) begin
        clean[way] = way_zone(slice, 40, way);
        dirty[way] = way_zone(slice, 41, way);
        pinned[way] = way_zone(slice, 42, way);
    end

    // Dirty unpinned lines, one extent each
    for (int way = 0; way < 4; way++) begin
        s_append(dirty[way], 1);
        s_complete(dirty[way], 0, 1);
    end
    s_settle(16);

    // Clean lines used in the order 2, 1, 0, 3. The next page of zone 0
    // pins its first line and takes the way of line 2.
    s_lookup(clean[2], 0, LK_MAPPED, "clean line used");
    s_lookup(clean[1], 0, LK_MAPPED, "clean line used");
    s_lookup(clean[0], 0, LK_MAPPED, "clean line used");
    s_lookup(clean[3], 0, LK_MAPPED, "clean line used");
    for (int i = 0; i < 4; i++)
        s_append(clean[0], 64);
    s_complete(clean[0], 256, 1);
    s_settle(16);
    s_lookup(clean[2], 0, LK_MISS, "least recently used clean line evicted");
    s_lookup(clean[3], 0, LK_MAPPED, "clean line kept");
    s_lookup(clean[1], 0, LK_MAPPED, "clean line kept");

    // Dirty lines used in the order 3, 0, 1, 2, and the next page of zone
    // 2. Line 3 is evicted into a stopped flush port and answers retry
    // until its page is taken.
    s_lookup(dirty[3], 0, LK_MAPPED, "dirty line used");
    s_lookup(dirty[0], 0, LK_MAPPED, "dirty line used");
    s_lookup(dirty[1], 0, LK_MAPPED, "dirty line used");
    s_lookup(dirty[2], 0, LK_MAPPED, "dirty line used");
    s_flush_ready(1'b1);
    s_mark();
    for (int i = 0; i < 4; i++)
        s_append(dirty[2], 64);
    s_complete(dirty[2], 256, 1);
    s_settle(16);
    s_lookup(dirty[3], 0, LK_RETRY, "least recently used dirty line in the flush queue");
    s_lookup(clean[2], 0, LK_MISS, "same page of another zone while a page is queued");
    s_lookup(dirty[1], 0, LK_MAPPED, "dirty line kept");
    s_lookup(dirty[0], 0, LK_MAPPED, "dirty line kept");
    s_expect_flushes(0, "flush port stopped");
    s_flush_ready(1'b0);
    s_wait_flushes(1, "evicted dirty line");
    s_wait(2 * ACK_CYCLES);
    s_lookup(dirty[3], 0, LK_MISS, "evicted dirty line written back");

    // Both evicted pages filled back to back, then a fill that changes
    // nothing for the next slice. They evict the older of the two lines
    // left unpinned in each set, clean line 3 and dirty line 1.
    s_count_mark(REG_FILL_DROPPED);
    s_fill_store(clean[2], 0);
    s_fill_store(dirty[3], 0);
    s_fill(store_page(other, 5, zone_gen[other][3:0]));
    s_settle(16);
    s_wait(2 * ACK_CYCLES);
    s_count_expect(REG_FILL_DROPPED, 0, "fills taken into victims");
    s_lookup(clean[3], 0, LK_MISS, "clean line evicted by a fill");
    s_lookup(dirty[1], 0, LK_MISS, "dirty line evicted by a fill");
    s_lookup(clean[2], 0, LK_MAPPED, "filled back");
    s_lookup(dirty[3], 0, LK_MAPPED, "filled back");
    s_lookup(clean[1], 0, LK_MAPPED, "clean line kept");
    s_lookup(dirty[0], 0, LK_MAPPED, "dirty line kept");

    // Set 42: every way pinned when the fill comes, the last line pinned by
    // a completion in extent 2 alone
    s_append(pinned[3], 64);
    s_complete(pinned[3], 1, 1);
    for (int i = 0; i < 4; i++)
        s_append(pinned[2], 64);
    s_complete(pinned[2], 0, 2);
    s_settle(16);
    s_append(pinned[2], 2);
    s_complete(pinned[2], 257, 1);
    for (int i = 0; i < 4; i++)
        s_append(pinned[0], 64);
    s_complete(pinned[0], 130, 1);
    s_settle(16);
    s_count_mark(REG_FILL_DROPPED);
    s_fill_store(pinned[1], 0);
    s_settle(16);
    s_count_expect(REG_FILL_DROPPED, 1, "fill with every way pinned");
    s_lookup(pinned[1], 0, LK_MISS, "fill with every way pinned");

    // Everything persisted, then the same fill finds a way
    s_complete(clean[0], 1, 255);
    s_complete(dirty[2], 1, 255);
    s_complete(pinned[3], 0, 1);
    s_complete(pinned[3], 2, 62);
    s_complete(pinned[2], 2, 255);
    s_complete(pinned[0], 0, 130);
    s_complete(pinned[0], 131, 125);
    s_settle(32);
    s_fill_store(pinned[1], 0);
    s_settle(16);
    s_count_expect(REG_FILL_DROPPED, 1, "fill once the lines are unpinned");
    s_lookup(pinned[1], 0, LK_MAPPED, "fill once the lines are unpinned");
endfunction

// Program every configuration register away from its reset value
task automatic config_nondefault(int shift, int cap);
    s_reg_write(REG_ZONE_SHIFT, shift);
    s_reg_write(REG_ZONE_CAP, cap);
    s_reg_write(REG_FLUSH_HIGH, 100);
    s_reg_write(REG_FLUSH_LOW, 60);
    run_steps();
endtask

function automatic void config_compare(string what, int ids [6]);
    bit [31:0] expected [6] = '{cfg_shift, cfg_cap, cfg_high, cfg_low, ID_VALUE, 0};
    int addresses [6] = '{REG_ZONE_SHIFT, REG_ZONE_CAP, REG_FLUSH_HIGH, REG_FLUSH_LOW, REG_ID, REG_STATUS};
    for (int i = 0; i < 6; i++) begin
        bit [31:0] data;
        int resp;
        axi_take(ids[i], data, resp);
        reg_compare(addresses[i], data, resp, expected[i], what);
    end
endfunction

task automatic config_expect(string what);
    int ids [6];
    int addresses [6] = '{REG_ZONE_SHIFT, REG_ZONE_CAP, REG_FLUSH_HIGH, REG_FLUSH_LOW, REG_ID, REG_STATUS};
    for (int i = 0; i < 6; i++)
        ids[i] = axi_submit(1'b0, addresses[i], '0, '0, 0);
    axi_wait(ids[5]);
    config_compare(what, ids);
endtask

// First transfer on each core port after a reset, against the cycle the
// ports opened, all in one process
bit     watch_first = 1'b0;
longint first_ready = -1;
longint first_taken [4];

always @(posedge clk_core) begin
    if (watch_first && !core_in_reset) begin
        if (host_cmd_ready && first_ready < 0)
            first_ready = cycle;
        if (host_cmd_valid && host_cmd_ready && first_taken[0] < 0)
            first_taken[0] = cycle;
        if (rdp_lkp_valid && rdp_lkp_ready && first_taken[1] < 0)
            first_taken[1] = cycle;
        if (fbe_cpl_valid && fbe_cpl_ready && first_taken[2] < 0)
            first_taken[2] = cycle;
        if (fbe_fill_valid && fbe_fill_ready && first_taken[3] < 0)
            first_taken[3] = cycle;
    end
end

// A transfer on every core port, offered before the ports open
function automatic void first_cycle_accesses(int zone);
    bit [15:0] tag;
    int spare = set_mate(zone, 3);
    watch_first = 1'b1;
    first_ready = -1;
    for (int port = 0; port < 4; port++)
        first_taken[port] = -1;
    push_cmd(OP_APPEND, zone, 4, 0, 0, tag);
    push_lookup(zone, 0, 0, tag);
    push_cpl(set_mate(zone, 1), 0, 35'h123, 0);
    push_fill(store_page(spare, 0, zone_gen[spare][3:0]), 0);
endfunction

function automatic void first_cycle_checked(int zone, string what);
    `TB_CHECK(zone_wp[zone] == 4, $sformatf("%s: first append after reset not at block 0", what))
    for (int port = 0; port < 4; port++)
        `TB_CHECK(first_taken[port] == first_ready, $sformatf("%s: port %0d took its first transfer at cycle %0d, ready at %0d",
            what, port, first_taken[port], first_ready))
    watch_first = 1'b0;
endfunction

task automatic first_cycle_results(int zone, string what);
    settle(32);
    first_cycle_checked(zone, what);
endtask

function automatic void start_random_traffic(bit with_resets);
    traffic_defaults();
    zone_pool_fill(8, 4);
    fills_enabled = 1'b1;
    traffic_reset_percent = with_resets ? 4 : 0;
    traffic_finish_percent = with_resets ? 1 : 0;
    traffic_opcode_percent = 1;
    traffic_gap_max = 1;
    resp_ready_percent = 80;
    result_ready_percent = 80;
    flush_ready_percent = 80;
    traffic_on = 1'b1;
endfunction

function automatic void expect_axi(string what, bit [31:0] data, int resp, bit [31:0] expected);
    `TB_CHECK(resp == 0 && data == expected, $sformatf("%s: read %h resp %0d, expected %h", what, data, resp,
        expected))
endfunction

// Core reset alone, AXI reset alone and both, idle and mid-traffic, each
// followed by a transfer offered in the first cycle the port can take it
task automatic run_resets(output bit claimed);
    int zone = zone_at(4, 140);
    bit [31:0] data;
    int resp;
    int id;
    s_power_up();
    run_steps();
    config_nondefault(10, 600);

    // R1: slices idle with dirty lines, reset, an append in the first ready cycle
    backend_enabled = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
        s_append(zone_at(slice, 30), 40);
        s_complete(zone_at(slice, 30), 0, 40);
    end
    s_append(zone, 40);
    s_complete(zone, 0, 40);
    s_settle(200);
    run_steps();
    backend_enabled = 1'b1;
    core_reset_assert();
    wait_cycles(8);
    first_cycle_accesses(zone);
    core_reset_release();
    wait_core_ready();
    first_cycle_results(zone, "idle core reset");
    for (int slice = 0; slice < SLICES; slice++)
        s_cmd(OP_APPEND, zone_at(slice, 30), 1, 0, ST_OK, 0);
    s_settle();
    s_counters("after idle core reset");
    run_steps();
    s_config("configuration kept by a core reset");
    run_steps();

    // Core reset alone in mid-traffic, with a read waiting for the sweep
    start_random_traffic(1'b1);
    wait_cycles(1500);
    core_reset_assert();
    traffic_on = 1'b0;
    wait_cycles(4);
    id = axi_submit(1'b0, REG_ZONE_SHIFT, '0, '0, 0);
    first_cycle_accesses(zone);
    core_reset_release();
    wait_core_ready();
    axi_wait(id);
    axi_take(id, data, resp);
    expect_axi("read across a core reset", data, resp, 10);
    first_cycle_results(zone, "core reset in traffic");
    traffic_on = 1'b1;
    wait_cycles(1000);
    s_drain();
    run_steps();
    s_counters("after core reset in traffic");
    run_steps();
    s_config("configuration kept by a core reset in traffic");
    run_steps();

    // AXI reset alone in mid-traffic: the read in progress is dropped, the
    // core side runs on with the programmed geometry
    start_random_traffic(1'b1);
    wait_cycles(800);
    id = axi_submit(1'b0, REG_CMD_OK, '0, '0, 0);
    wait_cycles(3);
    axil_reset_assert();
    axi_wait(id);
    axi_take(id, data, resp);
    `TB_CHECK(resp == -1 || resp == 0, "read cut by an AXI reset answered an error")
    wait_cycles(16);
    // Offered while the reset is still asserted, so taken in the first cycle
    id = axi_submit(1'b0, REG_ZONE_SHIFT, '0, '0, 0);
    axil_reset_release();
    axi_wait(id);
    axi_take(id, data, resp);
    expect_axi("first read after an AXI reset", data, resp, 10);
    s_reg_expect(REG_ZONE_CAP, 600, "ZONE_CAP across an AXI reset");
    run_steps();
    wait_cycles(1500);
    s_drain();
    run_steps();
    s_counters("after AXI reset in traffic");
    run_steps();
    s_axi_write(REG_FLUSH_HIGH, 100, 4'hF, 0, 0, "first write after an AXI reset");
    run_steps();

    // Scan shift, then both resets together: defaults come back
    s_settle();
    run_steps();
    scan_shift(40);
    both_resets_assert();
    wait_cycles(2);
    shift_clocks = 1'b0;
    wait_cycles(8);
    first_cycle_accesses(zone);
    id = axi_submit(1'b0, REG_ZONE_SHIFT, '0, '0, 0);
    both_resets_release();
    wait_core_ready();
    axi_wait(id);
    axi_take(id, data, resp);
    expect_axi("first read after both resets", data, resp, 18);
    first_cycle_results(zone, "both resets");
    s_config("defaults after both resets");
    run_steps();
    s_counters("after both resets");
    run_steps();

    // Both resets in mid-traffic
    start_random_traffic(1'b0);
    wait_cycles(1000);
    reset_both(8, 1'b1);
    zone_pool_fill(8, 4);
    wait_cycles(800);
    s_drain();
    run_steps();
    s_counters("after both resets in traffic");
    run_steps();
    s_flush_all("resets");
    run_steps();
    claimed = 1'b1;
endtask

// Shift at 10 ns with scan_en high. The RTL holds no scan cells, so there
// this exercises only the clock gates' test enable and the change of
// clocks; in a stitched netlist every flop shifts. With +scan_en_low the
// netlist stays in functional mode and only the clocks change.
task automatic scan_shift(int cycles);
    bit held = $test$plusargs("scan_en_low");
    shift_clocks = 1'b1;
    between_edges();
    scan_garbage = 1'b1;
    model_forget_generations();
    scan_en = !held;
    repeat (cycles) begin
        bit [16:0] pattern;
        between_edges();
        pattern = 17'(random_word());
        scan_in = held ? '0 : pattern;
    end
    between_edges();
    scan_en = 1'b0;
    scan_in = '0;
endtask

task automatic both_resets_assert();
    between_edges();
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    core_in_reset = 1'b1;
    axil_in_reset = 1'b1;
    core_assert_cycle = cycle;
    axil_assert_cycle = cycle;
    axil_epoch++;
    drop_core_inputs();
    model_config_defaults();
    model_core_reset();
endtask

task automatic both_resets_release();
    between_edges();
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    core_in_reset = 1'b0;
    axil_in_reset = 1'b0;
    core_release_cycle = cycle;
    axil_release_cycle = cycle;
    check_sweep = 1'b1;
    scan_garbage = 1'b0;
endtask

int ro_registers [] = '{REG_ID, REG_STATUS, REG_CMD_OK, REG_CMD_RETRY, REG_CPL_DROPPED, REG_CONFLICT,
    REG_FILL_DROPPED, REG_LOOKUP_MISS};
int unmapped [] = '{'h018, 'h01C, 'h038, 'h03C, 'h040, 'h100, 'h800, 'hFFC};
int shifts [] = '{4, 9, 12, 18, 22, 29};

function automatic void expect_resp(string what, int resp, int expected);
    `TB_CHECK(resp == expected, $sformatf("%s: answered %0d, expected %0d", what, resp, expected))
endfunction

// Register map, strobes, errors and the effect of each setting
task automatic run_config(output bit claimed);
    bit [31:0] data;
    int resp;
    s_power_up();
    run_steps();

    // Reset values
    s_config("reset values");
    run_steps();
    s_counters("reset values");
    run_steps();

    // R1: FLUSH_HIGH lowered while slice 3 is idle with six dirty lines
    backend_enabled = 1'b0;
    for (int i = 0; i < 6; i++) begin
        s_append(zone_at(3, 40 + i), 64);
        s_complete(zone_at(3, 40 + i), 0, 64);
    end
    s_settle(300);
    s_mark();
    s_reg_write(REG_FLUSH_LOW, 2);
    s_reg_write(REG_FLUSH_HIGH, 4);
    s_wait(300);
    s_expect_flushes(4, "FLUSH_HIGH 4 with six dirty lines");
    s_reg_write(REG_FLUSH_LOW, 0);
    s_wait(200);
    s_expect_flushes(4, "FLUSH_LOW lowered while the engine is stopped");
    s_reg_write(REG_FLUSH_HIGH, 0);
    s_wait(300);
    s_expect_flushes(6, "FLUSH_HIGH 0");
    s_reg_write(REG_FLUSH_HIGH, 192);
    s_reg_write(REG_FLUSH_LOW, 128);
    run_steps();
    for (int i = 0; i < 6; i++)
        expect_stored(zone_at(3, 40 + i), 0, "flush engine");
    // Another six, stopping at three
    for (int i = 0; i < 6; i++) begin
        s_append(zone_at(3, 40 + i), 64);
        s_complete(zone_at(3, 40 + i), 64, 64);
    end
    s_settle(300);
    s_mark();
    s_reg_write(REG_FLUSH_LOW, 3);
    s_reg_write(REG_FLUSH_HIGH, 5);
    s_wait(300);
    s_expect_flushes(3, "FLUSH_HIGH 5 and FLUSH_LOW 3 with six dirty lines");
    s_reg_write(REG_FLUSH_HIGH, 192);
    s_reg_write(REG_FLUSH_LOW, 128);
    run_steps();

    // Field widths
    s_reg_write(REG_ZONE_SHIFT, 32'hFFFF_FFFF);
    s_reg_expect(REG_ZONE_SHIFT, 32'h1F, "ZONE_SHIFT width");
    s_reg_write(REG_ZONE_CAP, 32'hFFFF_FFFF);
    s_reg_expect(REG_ZONE_CAP, 32'h3FFFF, "ZONE_CAP width");
    s_reg_write(REG_FLUSH_HIGH, 32'hFFFF_FFFF);
    s_reg_expect(REG_FLUSH_HIGH, 32'h1FF, "FLUSH_HIGH width");
    s_reg_write(REG_FLUSH_LOW, 32'hFFFF_FFFF);
    s_reg_expect(REG_FLUSH_LOW, 32'h1FF, "FLUSH_LOW width");

    // Byte strobes
    s_reg_write(REG_ZONE_CAP, 0);
    s_axi_write(REG_ZONE_CAP, 32'h0001_2345, 4'b0001, 0, 0, "byte 0 strobe");
    s_reg_expect(REG_ZONE_CAP, 32'h0000_0045, "byte 0 strobe");
    s_axi_write(REG_ZONE_CAP, 32'h0003_6700, 4'b0010, 0, 0, "byte 1 strobe");
    s_reg_expect(REG_ZONE_CAP, 32'h0000_6745, "byte 1 strobe");
    s_axi_write(REG_ZONE_CAP, 32'hFF02_0000, 4'b0100, 0, 0, "byte 2 strobe");
    s_reg_expect(REG_ZONE_CAP, 32'h0002_6745, "byte 2 strobe");
    s_axi_write(REG_ZONE_CAP, 32'h0000_0000, 4'b1000, 0, 0, "byte 3 strobe");
    s_reg_expect(REG_ZONE_CAP, 32'h0002_6745, "byte 3 strobe");
    s_axi_write(REG_ZONE_CAP, 32'h0000_0000, 4'b0000, 0, 0, "no strobe");
    s_reg_expect(REG_ZONE_CAP, 32'h0002_6745, "no strobe");
    s_axi_write(REG_FLUSH_HIGH, 32'h0000_0100, 4'b0010, 0, 0, "FLUSH_HIGH by bytes");
    s_axi_write(REG_FLUSH_HIGH, 32'h0000_00C0, 4'b0001, 0, 0, "FLUSH_HIGH by bytes");
    s_reg_expect(REG_FLUSH_HIGH, 32'h1C0, "FLUSH_HIGH by bytes");
    s_axi_write(REG_ZONE_SHIFT, 32'h0000_000C, 4'b1110, 0, 0, "ZONE_SHIFT byte 0 not strobed");
    s_reg_expect(REG_ZONE_SHIFT, 32'h1F, "ZONE_SHIFT byte 0 not strobed");

    // Channel orders
    s_axi_write(REG_FLUSH_LOW, 32'h55, 4'hF, 1, 0, "address first");
    s_reg_expect(REG_FLUSH_LOW, 32'h55, "address first");
    s_axi_write(REG_FLUSH_LOW, 32'h66, 4'hF, 2, 0, "data first");
    s_reg_expect(REG_FLUSH_LOW, 32'h66, "data first");

    // Read-only registers ignore writes with OKAY
    foreach (ro_registers[i])
        s_axi_write(ro_registers[i], 32'hA5A5_A5A5, 4'hF, 0, 0, "write to a read-only register");
    s_reg_expect(REG_ID, ID_VALUE, "ID after a write");
    s_reg_expect(REG_STATUS, 0, "STATUS after a write");
    s_counters("counters after writes");

    // Unmapped addresses: SLVERR, zero data, writes ignored
    foreach (unmapped[i]) begin
        s_axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 2, "write to an unmapped address");
        s_axi_read(unmapped[i], 0, 2, "read of an unmapped address");
    end
    s_reg_expect(REG_FLUSH_LOW, 32'h66, "after unmapped writes");
    s_reg_expect(REG_ZONE_CAP, 32'h0002_6745, "after unmapped writes");
    s_reg_expect(REG_FLUSH_HIGH, 32'h1C0, "after unmapped writes");
    // Word addresses: bits [1:0] do not select
    s_reg_expect(REG_ID + 3, ID_VALUE, "ID at a byte address");
    s_reg_expect(REG_FLUSH_LOW + 2, 32'h66, "FLUSH_LOW at a byte address");
    s_reg_write(REG_FLUSH_HIGH, 192);
    s_reg_write(REG_FLUSH_LOW, 128);
    run_steps();

    // ZONE_SHIFT and ZONE_CAP seen in the answers
    reg_write(REG_FLUSH_HIGH, 192);
    reg_write(REG_FLUSH_LOW, 128);
    foreach (shifts[i]) begin
        int zone = zone_at(i & 7, 255 - i);
        s_reg_write(REG_ZONE_SHIFT, shifts[i]);
        s_reg_write(REG_ZONE_CAP, shifts[i] >= 16 ? 65536 : (1 << shifts[i]));
        s_append(zone, 7);
        s_append(zone, 9);
        s_cmd(OP_FINISH, zone, 1, 0, ST_OK, 16);
        s_complete(zone, 0, 16);
    end
    s_settle();
    s_reg_write(REG_ZONE_SHIFT, 29);
    s_reg_write(REG_ZONE_CAP, 100);
    s_append(2047, 64);
    s_append(2047, 37, ST_CAPACITY);
    s_append(2047, 36);
    s_append(2047, 1, ST_FULL);
    s_complete(2047, 0, 100);
    s_settle();
    // A lower capacity from the write response on
    s_reg_write(REG_ZONE_CAP, 50);
    s_cmd(OP_RESET, 2047, 1, 0, ST_OK, 0);
    s_append(2047, 60, ST_CAPACITY);
    s_append(2047, 50);
    s_append(2047, 1, ST_FULL);
    s_complete(2047, 0, 50);
    s_settle();
    s_reg_write(REG_ZONE_CAP, 65536);
    s_reg_write(REG_ZONE_SHIFT, 18);
    s_counters("config");
    run_steps();
    backend_enabled = 1'b1;

    // The flush engine competing with traffic for issue slots, and lookups
    // below dp reading the lines it writes back
    s_reg_write(REG_FLUSH_LOW, 0);
    s_reg_write(REG_FLUSH_HIGH, 1);
    run_steps();
    start_random_traffic(1'b0);
    traffic_lookup_below = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    traffic_lookup_below = 1'b0;
    traffic_defaults();
    s_drain();
    s_reg_write(REG_FLUSH_HIGH, 192);
    s_reg_write(REG_FLUSH_LOW, 128);
    s_counters("flush engine in traffic");
    run_steps();
    s_flush_all("config");
    run_steps();
    claimed = 1'b1;
endtask

// Back-pressure on every output, a full flush queue, issue spacing
task automatic run_backpressure(output bit claimed);
    int zone = zone_at(2, 5);
    int set_zones [4];
    longint stalled;
    s_power_up();
    run_steps();
    backend_enabled = 1'b0;

    // R4: appends to one zone three cycles apart, then at other spacings
    for (int gap = 0; gap <= 4; gap++) begin
        bit [15:0] tag;
        for (int i = 0; i < 12; i++)
            push_cmd(OP_APPEND, zone, 1 + (i & 3), 0, gap == 4 ? 2 : gap, tag);
        settle(16);
    end
    s_complete(zone, 0, zone_wp[zone]);
    s_settle();
    run_steps();

    // Pairs taken back to back after an idle spell: two zones of one slice,
    // then two slices
    for (int pair = 0; pair < 8; pair++) begin
        bit [15:0] tag;
        int first_zone = zone_at(7, 20 + pair);
        int second_zone = pair < 4 ? zone_at(7, 120 + pair) : zone_at(3, 120 + pair);
        wait_cycles(pair & 1);
        // An odd number of earlier transfers half way through
        if (pair == 2 || pair == 6) begin
            push_cmd(OP_APPEND, zone_at(1, 200 + pair), 1, 0, 0, tag);
            s_settle(48);
            run_steps();
            s_complete(zone_at(1, 200 + pair), 0, 1);
        end
        push_cmd(OP_APPEND, first_zone, 8, 0, 0, tag);
        push_cmd(OP_APPEND, second_zone, 64, 0, 0, tag);
        s_settle(48);
        run_steps();
        s_complete(first_zone, 0, zone_wp[first_zone]);
        s_complete(second_zone, 0, zone_wp[second_zone]);
        s_settle(48);
        run_steps();
    end

    // R3: four dirty unpinned lines in one set, A the least recently used.
    // With the flush port stopped, B's new page evicts A. A's last block then
    // misses, evicts C and finishes its page in one operation, two pages in
    // all, and D's finishing completion finds one credit and waits.
    for (int way = 0; way < 4; way++) begin
        set_zones[way] = set_mate(zone_at(5, 9), way);
        for (int k = 0; k < 3; k++)
            s_append(set_zones[way], 64);
        s_append(set_zones[way], 63);
        s_complete(set_zones[way], 0, 255);
        s_settle(32);
    end
    s_mark();
    s_flush_ready(1'b1);
    s_append(set_zones[1], 1);
    s_append(set_zones[1], 64);
    s_complete(set_zones[1], 256, 1);
    s_settle(32);
    s_append(set_zones[0], 1);
    s_complete(set_zones[0], 255, 1);
    s_settle(32);
    s_append(set_zones[3], 1);
    s_complete(set_zones[3], 255, 1);
    s_complete(set_zones[1], 257, 63);
    s_wait(300);
    run_steps();
    stalled = fbe_cpl_ready ? 0 : 1;
    // Commands and lookups of the slice go on while completions wait
    s_append(zone_at(5, 200), 3);
    s_lookup(zone_at(5, 200), 1, LK_INFLIGHT, "lookup while completions wait for flush credits");
    s_lookup(set_zones[0], 100, LK_RETRY, "evicted page in the stopped flush queue");
    s_lookup(set_zones[2], 100, LK_RETRY, "evicted page in the stopped flush queue");
    s_lookup(set_zones[3], 100, LK_MAPPED, "page whose finishing completion waits");
    s_expect_flushes(0, "flush port stopped");
    run_steps();
    `TB_CHECK(stalled && !fbe_cpl_ready, "completions never waited for flush credits")
    s_flush_ready(1'b0);
    s_wait_flushes(4, "pages queued behind a stopped flush port");
    s_complete(set_zones[1], 255, 1);
    s_complete(zone_at(5, 200), 0, 3);
    s_settle();
    s_expect_flushes(5, "pages queued behind a stopped flush port");
    s_lookup(set_zones[0], 100, LK_MISS, "written back");
    run_steps();
    for (int way = 0; way < 4; way++)
        expect_stored(set_zones[way], 0, "page queued behind a stopped flush port");
    expect_stored(set_zones[0], 255, "page finished by a missing completion");
    expect_stored(set_zones[3], 255, "page finished after waiting for credits");
    // Random back-pressure on every output, two crowded slices
    traffic_defaults();
    zone_pool_fill(8, 4);
    backend_enabled = 1'b1;
    fills_enabled = 1'b1;
    traffic_cmd_slices = 8'h24;
    traffic_cpl_slices = 8'h24;
    traffic_lkp_slices = 8'hFF;
    traffic_gap_max = 1;
    resp_ready_percent = 40;
    result_ready_percent = 40;
    flush_ready_percent = 30;
    traffic_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
        wait_cycles(400);
        resp_ready_low = phase == 1;
        result_ready_low = phase == 2;
        flush_ready_low = phase == 3 || phase == 4;
        wait_cycles(200);
        resp_ready_low = 1'b0;
        result_ready_low = 1'b0;
        flush_ready_low = 1'b0;
    end
    traffic_on = 1'b0;
    traffic_defaults();
    s_drain();
    run_steps();
    s_counters("random back-pressure");
    run_steps();

    window_limit_phase();
    s_drain();
    run_steps();
    s_counters("backpressure");
    run_steps();
    s_flush_all("backpressure");
    run_steps();
    claimed = 1'b1;
endtask

// R5: a zone at its window limit is retried while other slices take
// commands and its own slice takes back-to-back completions
task automatic window_limit_phase();
    int full_zone = zone_at(6, 3);
    int busy_zone = zone_at(6, 4);
    int next_block = 0;
    longint retries;
    backend_enabled = 1'b0;
    for (int i = 0; i < 4; i++) begin
        s_append(full_zone, 64);
        s_append(busy_zone, 64);
    end
    s_settle();
    run_steps();
    backend_enabled = 1'b1;
    zone_pool_fill(8, 4);
    zone_list[6][0] = full_zone;
    zone_count[6] = 1;
    traffic_cmd_slices = 8'hFF;
    traffic_cpl_slices = 8'h00;
    traffic_lkp_slices = 8'h00;
    traffic_blocks_max = 2;
    retries = exp_cmd_retry;
    traffic_on = 1'b1;
    rate_start = cycle + 200;
    rate_end = rate_start + 2000;
    for (int slice = 0; slice < SLICES; slice++)
        rate_ops[slice] = 0;
    while (cycle < rate_end) begin
        @(posedge clk_core);
        next_block = busy_zone_feed(busy_zone, next_block);
    end
    traffic_on = 1'b0;
    traffic_blocks_max = 64;
    wait_inputs_taken();
    s_settle();
    run_steps();
    window_limit_rates(retries);
    drop_from_pool(busy_zone, 0, 1 << 18);
    s_complete(busy_zone, next_block, zone_wp[busy_zone] - next_block);
    s_complete(full_zone, 0, 256);
    s_settle();
    run_steps();
endtask

function automatic int busy_zone_feed(int zone, int next_block);
    bit [15:0] tag;
    while (cpl_queue.size() < 2 && next_block < zone_wp[zone]) begin
        push_cpl(zone, next_block, address_for(zone, next_block), 0);
        next_block++;
    end
    if (zone_wp[zone] - next_block < 64 && pend_blocks[zone] == 0 && zone_wp[zone] + 64 - zone_dp_high[zone] <= WINDOW)
        push_cmd(OP_APPEND, zone, 64, 0, 0, tag);
    return next_block;
endfunction

function automatic void window_limit_rates(longint retries);
    longint rate = rate_per_kcycle(rate_ops[6], 2000);
    longint others = 0;
    for (int slice = 0; slice < SLICES; slice++)
        if (slice != 6)
            others += rate_ops[slice];
    others = rate_per_kcycle(others, 2000);
    $display("zone at its window limit: its slice takes %0d operations per 1000 cycles, other slices %0d commands",
        rate, others);
    `TB_CHECK(exp_cmd_retry > retries + 50, "zone at its window limit was not retried")
    `TB_CHECK(rate >= 495, $sformatf("slice with a zone at its window limit takes %0d operations per 1000 cycles",
        rate))
    `TB_CHECK(others >= 300, $sformatf("other slices got %0d commands per 1000 cycles", others))
endfunction

// Constrained random traffic
task automatic run_random(output bit claimed);
    int shift;
    int cap;
    int high;
    int low;
    int reset_segment;
    s_power_up();
    run_steps();

    shift = random_range(10, 29);
    cap = shift >= 16 ? 65536 : (1 << shift);
    if (random_percent(70))
        cap = random_range(200, cap < 700 ? cap : 700);
    high = random_range(8, 192);
    low = random_range(0, high);
    $display("random: ZONE_SHIFT %0d ZONE_CAP %0d FLUSH_HIGH %0d FLUSH_LOW %0d", shift, cap, high, low);
    s_reg_write(REG_ZONE_SHIFT, shift);
    s_reg_write(REG_ZONE_CAP, cap);
    s_reg_write(REG_FLUSH_HIGH, high);
    s_reg_write(REG_FLUSH_LOW, low);
    run_steps();

    traffic_defaults();
    // Few sets with all four zones keep the reservations under pressure
    zone_pool_fill(random_percent(60) ? 1 : random_range(2, 4), 4);
    fills_enabled = 1'b1;
    reset_segment = random_percent(50) ? random_range(1, 6) : -1;
    for (int segment = 0; segment < 8; segment++) begin
        random_segment_settings();
        // Every other segment goes deep: no resets or finishes, long appends
        if (segment % 2 == 0) begin
            bit [7:0] pair = 8'(1 << random_range(0, 7)) | 8'(1 << random_range(0, 7));
            traffic_reset_percent = 0;
            traffic_finish_percent = 0;
            traffic_blocks_max = 64;
            traffic_lookup_below = 1'b1;
            traffic_cmd_slices = pair;
            traffic_cpl_slices = pair;
            traffic_lkp_slices = pair;
            traffic_cpl_percent = 100;
            traffic_gap_max = 0;
            traffic_cpl_scatter = 5;
        end
        traffic_on = 1'b1;
        for (int step = 0; step < 4; step++) begin
            wait_cycles(random_range(200, 500));
            flush_ready_low = random_percent(20);
            resp_ready_low = random_percent(10);
            result_ready_low = random_percent(10);
            wait_cycles(random_range(10, 150));
            flush_ready_low = 1'b0;
            resp_ready_low = 1'b0;
            result_ready_low = 1'b0;
        end
        if (segment == reset_segment) begin
            $display("random: core reset at cycle %0d", cycle);
            reset_core(8, 1'b1);
        end else if (random_percent(50)) begin
            traffic_on = 1'b0;
            wait_inputs_taken();
            s_settle();
            run_steps();
            s_counters("random segment");
            run_steps();
        end
    end
    traffic_on = 1'b0;
    traffic_defaults();
    traffic_lookup_below = 1'b0;
    s_drain();
    run_steps();
    s_counters("random end");
    run_steps();
    s_flush_all("random");
    run_steps();
    claimed = 1'b1;
endtask

function automatic void random_segment_settings();
    traffic_cmd_slices = random_percent(30) ? 8'(random_word()) | 8'h01 : 8'hFF;
    traffic_cpl_slices = random_percent(30) ? 8'(random_word()) | 8'h01 : 8'hFF;
    traffic_lkp_slices = random_percent(30) ? 8'(random_word()) | 8'h01 : 8'hFF;
    traffic_cmd_percent = random_range(30, 100);
    traffic_cpl_percent = random_range(30, 100);
    traffic_lkp_percent = random_range(10, 100);
    traffic_reset_percent = random_range(0, 2);
    traffic_finish_percent = random_range(0, 1);
    traffic_lookup_below = random_percent(50);
    traffic_write_percent = random_range(0, 30);
    traffic_opcode_percent = random_range(0, 2);
    traffic_gap_max = random_range(0, 3);
    traffic_blocks_max = random_percent(40) ? 64 : random_range(1, 8);
    resp_ready_percent = random_range(40, 100);
    result_ready_percent = random_range(40, 100);
    flush_ready_percent = random_range(20, 100);
    fill_delay_max = random_range(1, 40);
    traffic_cpl_scatter = 25;
endfunction
