// Checking model: zones, windows, reservations, extents, back-end store and counters

localparam int ZONES  = 2048;
localparam int SLICES = 8;
localparam int SETS   = 512;
localparam int WINDOW = 256;

localparam int ZONE_EMPTY = 0;
localparam int ZONE_OPEN  = 1;
localparam int ZONE_FULL  = 2;

localparam int OP_APPEND = 0;
localparam int OP_WRITE  = 1;
localparam int OP_RESET  = 2;
localparam int OP_FINISH = 3;

localparam int ST_OK       = 0;
localparam int ST_CAPACITY = 1;
localparam int ST_FULL     = 2;
localparam int ST_OFFSET   = 3;
localparam int ST_BUSY     = 4;
localparam int ST_OPCODE   = 5;
localparam int ST_RETRY    = 6;

localparam int LK_MAPPED    = 0;
localparam int LK_INFLIGHT  = 1;
localparam int LK_UNWRITTEN = 2;
localparam int LK_MISS      = 3;
localparam int LK_RETRY     = 4;

// A lookup may still see a page as queued for this many cycles after
// fbe_flush took it, while the acknowledge travels back to the slice.
localparam int ACK_CYCLES = 32;

// Random numbers
// A generator of our own keeps traffic identical across simulators for one seed.
bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
        random_state = 1;
endfunction

function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
endfunction

function automatic int random_range(int low, int high);
    if (high <= low)
        return low;
    return low + int'(random_word() % (high - low + 1));
endfunction

function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
endfunction

// Random streams, one per process, so that the order in which processes run
// within a time step does not change the traffic
bit [63:0] stream_state [6];

localparam int RS_MAIN = 0;
localparam int RS_READY = 1;
localparam int RS_TRAFFIC = 2;
localparam int RS_READ_PATH = 3;
localparam int RS_AXI = 4;

int run_seed = 1;

function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
endfunction

function automatic void streams_seed(int seed);
    run_seed = seed;
    random_seed(seed);
    for (int i = 0; i < 6; i++)
        stream_state[i] = mix64(64'(seed) * 64'd6 + 64'(i) + 64'd1) | 64'd1;
endfunction

function automatic int unsigned stream_word(int stream);
    bit [63:0] state = stream_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    stream_state[stream] = state;
    return state[47:16];
endfunction

function automatic int stream_range(int stream, int low, int high);
    if (high <= low)
        return low;
    return low + int'(stream_word(stream) % (high - low + 1));
endfunction

// Zone hash
function automatic int slice_of(int zone);
    return (zone & 7) ^ ((zone >> 3) & 7) ^ ((zone >> 6) & 7);
endfunction

function automatic int set_of(int zone);
    return slice_of(zone) * 64 + ((zone >> 3) & 63);
endfunction

function automatic int zone_at(int slice, int slot);
    return (slot << 3) | (slice ^ (slot & 7) ^ ((slot >> 3) & 7));
endfunction

function automatic int set_mate(int zone, int way);
    return (zone & 'h1FF) | (way << 9);
endfunction

function automatic int pages_in_flight(longint dp, longint wp);
    if (dp >= wp)
        return 0;
    return int'(((wp - 1) >> 8) - (dp >> 8) + 1);
endfunction

function automatic longint group_key(int zone, int epoch, int group);
    return (longint'(zone) << 44) | (longint'(epoch) << 12) | longint'(group);
endfunction

function automatic int page_key(int zone, int page);
    return (zone << 10) | page;
endfunction

// Configuration as the block should see it
int cfg_shift;
int cfg_cap;
int cfg_high;
int cfg_low;

// Zone model. Write pointers follow the responses, which come back in issue
// order per slice, so they are exact. Durable pointers are bounded: dp_high
// has every completion accepted so far applied, dp_low is what outputs have
// proved.
int  zone_wp       [ZONES];
int  zone_dp_high  [ZONES];
int  zone_dp_low   [ZONES];
int  zone_state    [ZONES];
bit  [255:0] zone_done [ZONES];
int  zone_epoch    [ZONES];
bit  [23:0] zone_gen  [ZONES];
bit  gen_known4    [ZONES];
bit  gen_known24   [ZONES];
bit  [23:0] prev_gen  [ZONES];
bit  prev_known4   [ZONES];
bit  prev_known24  [ZONES];
int  pend_blocks   [ZONES];
int  pend_resets   [ZONES];
int  pend_lookups  [ZONES];
int  pend_fills    [ZONES];

// Possible refused-zone records per set: bit 0 none, bit 1 + way recorded
bit  [4:0] record_mask [SETS];

// Extents the block should hold, and the bases the back end reports
bit  [34:0] extent_base   [longint];
bit         extent_vague  [longint];
bit  [34:0] backend_base  [longint];
int         extent_run    [longint];
longint     extent_run_cycle [longint];
longint     last_settle_cycle = -1;
int         pin_run       [int];
int         pin_run_count = 0;

// Back-end store of flushed pages
typedef struct {
    bit [23:0] gen;
    bit [3:0]  mask;
    bit [34:0] base0;
    bit [34:0] base1;
    bit [34:0] base2;
    bit [34:0] base3;
} stored_page_t;

stored_page_t store [int];
longint       last_flush_cycle [int];
longint       flush_count = 0;

// Lookups answered retry that no flush has explained yet
typedef struct {
    int     key;
    longint accepted;
    bit [15:0] tag;
} retry_note_t;

retry_note_t retry_notes [$];

// Expected counters
longint exp_cmd_ok = 0;
longint exp_cmd_retry = 0;
longint exp_cpl_dropped = 0;
longint exp_conflict_low = 0;
longint exp_conflict_high = 0;
longint exp_fill_dropped_low = 0;
longint exp_fill_dropped_high = 0;
longint exp_lookup_miss = 0;

// Pending commands and lookups, by tag, with per-slice order
typedef struct {
    bit [15:0] tag;
    int        zone;
    int        op;
    int        blocks;
    int        offset;
    int        epoch;
    longint    accepted;
    bit        backend;
    bit [3:0][17:0] dp_low_mates;
} cmd_record_t;

typedef struct {
    bit [15:0] tag;
    int        zone;
    int        offset;
    int        epoch;
    longint    accepted;
    int        wp_low;
    int        dp_low;
} lookup_record_t;

typedef struct {
    int        slice;
    bit [15:0] tag;
} order_t;

cmd_record_t    cmd_pending    [int];
lookup_record_t lookup_pending [int];
order_t         cmd_order      [$];
order_t         lookup_order   [$];

// Results kept for directed tests
int     cmd_status   [int];
int     cmd_assigned [int];
longint cmd_seen     [int];
int     lookup_status  [int];
longint lookup_address [int];
int     lookup_gen     [int];
bit [15:0] next_cmd_tag = 0;
bit [15:0] next_lookup_tag = 0;

// Output counts
longint resp_count = 0;
longint result_count = 0;
longint status_seen [7];
longint lookup_seen [5];

// Read path: misses to be answered with fills
bit  fills_enabled = 1'b0;
int  fill_delay_max = 8;

typedef struct {
    bit [287:0] page;
    longint     due;
    int         zone;
} fill_plan_t;

fill_plan_t fill_plans [$];

// Back end: blocks appended and not yet completed, a ring per slice.
// Entries are zone << 18 | block, or -1 once taken out of turn.
localparam int POOL_SIZE = 32768;

int pool_data [SLICES][POOL_SIZE];
int pool_head [SLICES];
int pool_tail [SLICES];
int pool_live [SLICES];
bit backend_enabled = 1'b1;

function automatic void pool_clear();
    for (int slice = 0; slice < SLICES; slice++) begin
        pool_head[slice] = 0;
        pool_tail[slice] = 0;
        pool_live[slice] = 0;
    end
endfunction

function automatic void pool_add(int slice, int entry);
    if (pool_tail[slice] - pool_head[slice] >= POOL_SIZE) begin
        `TB_ERROR($sformatf("back-end pool of slice %0d overflows", slice))
        return;
    end
    pool_data[slice][pool_tail[slice] % POOL_SIZE] = entry;
    pool_tail[slice]++;
    pool_live[slice]++;
endfunction

// Takes the entry pick places from the oldest, or -1 when the pool is empty
function automatic int pool_take(int slice, int pick);
    int entry;
    int chosen;
    while (pool_head[slice] < pool_tail[slice] && pool_data[slice][pool_head[slice] % POOL_SIZE] < 0)
        pool_head[slice]++;
    if (pool_head[slice] >= pool_tail[slice])
        return -1;
    chosen = pool_head[slice] + pick % (pool_tail[slice] - pool_head[slice]);
    if (pool_data[slice][chosen % POOL_SIZE] < 0)
        chosen = pool_head[slice];
    entry = pool_data[slice][chosen % POOL_SIZE];
    pool_data[slice][chosen % POOL_SIZE] = -1;
    pool_live[slice]--;
    return entry;
endfunction

function automatic void pool_drop(int zone, int first, int count);
    int slice = slice_of(zone);
    for (int i = pool_head[slice]; i < pool_tail[slice]; i++) begin
        int entry = pool_data[slice][i % POOL_SIZE];
        if (entry >= 0 && (entry >> 18) == zone && (entry & 'h3FFFF) >= first && (entry & 'h3FFFF) < first + count) begin
            pool_data[slice][i % POOL_SIZE] = -1;
            pool_live[slice]--;
        end
    end
endfunction

// Model reset
function automatic void model_config_defaults();
    cfg_shift = 18;
    cfg_cap   = 65536;
    cfg_high  = 192;
    cfg_low   = 128;
endfunction

function automatic void model_core_reset();
    for (int zone = 0; zone < ZONES; zone++) begin
        prev_gen[zone]     = zone_gen[zone];
        prev_known4[zone]  = gen_known4[zone];
        prev_known24[zone] = gen_known24[zone];
        zone_gen[zone]     = zone_gen[zone] + 24'd1;
        zone_wp[zone]      = 0;
        zone_dp_high[zone] = 0;
        zone_dp_low[zone]  = 0;
        zone_state[zone]   = ZONE_EMPTY;
        zone_done[zone]    = '0;
        zone_epoch[zone]   = zone_epoch[zone] + 1;
        pend_blocks[zone]  = 0;
        pend_resets[zone]  = 0;
        pend_lookups[zone] = 0;
        pend_fills[zone]   = 0;
    end
    for (int set = 0; set < SETS; set++)
        record_mask[set] = 5'b00001;
    cmd_pending.delete();
    lookup_pending.delete();
    cmd_order.delete();
    lookup_order.delete();
    pool_clear();
    fill_plans.delete();
    retry_notes.delete();
    pin_run.delete();
    last_settle_cycle = -1;
    exp_cmd_ok = 0;
    exp_cmd_retry = 0;
    exp_cpl_dropped = 0;
    exp_conflict_low = 0;
    exp_conflict_high = 0;
    exp_fill_dropped_low = 0;
    exp_fill_dropped_high = 0;
    exp_lookup_miss = 0;
endfunction

// A scan shift writes the macros at random too, so every zone's generation
// is unknown again after it.
function automatic void model_forget_generations();
    for (int zone = 0; zone < ZONES; zone++) begin
        gen_known4[zone]  = 1'b0;
        gen_known24[zone] = 1'b0;
    end
endfunction

function automatic void model_power_up();
    for (int zone = 0; zone < ZONES; zone++) begin
        zone_gen[zone]    = '0;
        gen_known4[zone]  = 1'b0;
        gen_known24[zone] = 1'b0;
        zone_epoch[zone]  = 0;
    end
    model_config_defaults();
    model_core_reset();
endfunction

// Generation knowledge
function automatic void learn_gen4(int zone, int gen4, string where);
    if (gen_known4[zone]) begin
        `TB_CHECK(zone_gen[zone][3:0] == gen4[3:0],
            $sformatf("%s: zone %0d generation bits %0d, expected %0d", where, zone, gen4, zone_gen[zone][3:0]))
    end else begin
        zone_gen[zone][3:0] = gen4[3:0];
        gen_known4[zone] = 1'b1;
    end
endfunction

function automatic void learn_gen24(int zone, bit [23:0] gen, string where);
    if (gen_known24[zone]) begin
        `TB_CHECK(zone_gen[zone] == gen,
            $sformatf("%s: zone %0d generation %h, expected %h", where, zone, gen, zone_gen[zone]))
    end else begin
        if (gen_known4[zone])
            `TB_CHECK(zone_gen[zone][3:0] == gen[3:0],
                $sformatf("%s: zone %0d generation %h, low bits expected %h", where, zone, gen, zone_gen[zone][3:0]))
        zone_gen[zone] = gen;
        gen_known4[zone] = 1'b1;
        gen_known24[zone] = 1'b1;
    end
endfunction

function automatic longint lba_of(int zone, int offset);
    return ((longint'(zone) << cfg_shift) + longint'(offset)) & 40'hFF_FFFF_FFFF;
endfunction

// Back-end base of a group, a hash of the group and the seed. Bases are not
// aligned, so that base plus offset carries.
function automatic bit [34:0] base_for(int zone, int block);
    longint key = group_key(zone, zone_epoch[zone], block >> 6);
    if (!backend_base.exists(key))
        backend_base[key] = 35'(mix64(64'(key) ^ (64'(run_seed) << 56)) % 64'h7_FFFF_FF00);
    return backend_base[key];
endfunction

function automatic bit [34:0] address_for(int zone, int block);
    return base_for(zone, block) + 35'(block & 63);
endfunction

// Pinning runs decide whether a conflicting completion surely meets its extent
function automatic bit page_pinned(int zone, int page, int dp, int wp);
    int first = page * 256;
    int last = first + 256;
    int low = dp > first ? dp : first;
    int high = wp < last ? wp : last;
    return low < high;
endfunction

function automatic void update_pins(int zone, int old_dp);
    int dp = zone_dp_high[zone];
    int wp = zone_wp[zone];
    for (int page = old_dp >> 8; page <= (wp >> 8) && page < 1024; page++) begin
        int key = page_key(zone, page);
        if (!page_pinned(zone, page, dp, wp) && pin_run.exists(key))
            pin_run.delete(key);
    end
endfunction

// Completion as accepted at fbe_cpl. Completions of one slice issue in port
// order and only they move dp, so dp here is the value the slice sees.
function automatic void model_completion(int zone, int block, bit [34:0] address);
    int epoch = zone_epoch[zone];
    int dp = zone_dp_high[zone];
    int old_dp = dp;
    int group = block >> 6;
    int page = block >> 8;
    int pkey = page_key(zone, page);
    longint key = group_key(zone, epoch, group);
    bit [34:0] base = address - 35'(block & 63);

    if (block >= zone_wp[zone] || block < dp || zone_done[zone][block & 255]) begin
        exp_cpl_dropped++;
        return;
    end
    zone_done[zone][block & 255] = 1'b1;

    if (!extent_base.exists(key)) begin
        extent_base[key] = base;
        extent_vague[key] = 1'b0;
    end else if (extent_base[key] != base) begin
        // The extent stays unless the line left the cache in the meantime.
        exp_conflict_high++;
        if (pin_run.exists(pkey) && extent_run.exists(key) && extent_run[key] == pin_run[pkey])
            exp_conflict_low++;
        else
            extent_vague[key] = 1'b1;
    end

    while (dp < zone_wp[zone] && zone_done[zone][dp & 255]) begin
        zone_done[zone][dp & 255] = 1'b0;
        dp++;
    end
    zone_dp_high[zone] = dp;

    if (page_pinned(zone, page, dp, zone_wp[zone])) begin
        if (!pin_run.exists(pkey)) begin
            pin_run_count++;
            pin_run[pkey] = pin_run_count;
        end
        if (!extent_run.exists(key) || extent_run[key] != pin_run[pkey]) begin
            extent_run[key] = pin_run[pkey];
            extent_run_cycle[key] = cycle;
        end
    end
    update_pins(zone, old_dp);
endfunction

// Fill as accepted at fbe_fill
function automatic void model_fill(bit [287:0] page);
    int zone = page[266:256];
    exp_fill_dropped_high++;
    if (gen_known4[zone] && page[280:277] != zone_gen[zone][3:0] && pend_resets[zone] == 0)
        exp_fill_dropped_low++;
    if (pend_fills[zone] > 0)
        pend_fills[zone]--;
endfunction

// Settled: every accepted operation has issued
function automatic void model_settle();
    last_settle_cycle = cycle;
    for (int zone = 0; zone < ZONES; zone++)
        zone_dp_low[zone] = zone_dp_high[zone];
endfunction

// Command accepted at host_cmd
function automatic void model_accept_cmd(bit [127:0] data);
    cmd_record_t record;
    int zone = data[30:20];
    record.tag = data[19:4];
    record.zone = zone;
    record.op = data[3:0];
    record.blocks = int'(data[36:31]) + 1;
    record.offset = data[54:37];
    record.epoch = zone_epoch[zone];
    record.accepted = cycle;
    record.backend = backend_enabled;
    for (int way = 0; way < 4; way++)
        record.dp_low_mates[way] = 18'(zone_dp_low[set_mate(zone, way)]);
    if (cmd_pending.exists(record.tag))
        `TB_ERROR($sformatf("bench reused command tag %h", record.tag))
    cmd_pending[record.tag] = record;
    cmd_order.push_back('{slice_of(zone), record.tag});
    if (record.op == OP_APPEND || record.op == OP_WRITE)
        pend_blocks[zone] += record.blocks;
endfunction

// Append or write against one refused-zone record and the dp bounds
function automatic void append_outcomes(cmd_record_t record, int rec, bit dp_window_ok, bit dp_window_full,
        bit need_true, bit need_false, bit count_refuse, bit count_admit,
        ref bit [6:0] statuses, ref bit [4:0] next_ok, ref bit [4:0] next_retry);
    int way = (record.zone >> 9) & 3;
    bit recorded_other = rec != 0 && rec - 1 != way;
    if (dp_window_full) begin
        statuses[ST_RETRY] = 1'b1;
        next_retry[rec] = 1'b1;
    end
    if (dp_window_ok) begin
        if (count_admit && (!recorded_other || need_false)) begin
            statuses[ST_OK] = 1'b1;
            if (rec != 0 && rec - 1 == way)
                next_ok[0] = 1'b1;
            else
                next_ok[rec] = 1'b1;
        end
        if (count_refuse) begin
            statuses[ST_RETRY] = 1'b1;
            if (rec == 0)
                next_retry[1 + way] = 1'b1;
            else
                next_retry[rec] = 1'b1;
        end
        if (recorded_other && need_true) begin
            statuses[ST_RETRY] = 1'b1;
            next_retry[rec] = 1'b1;
        end
    end
endfunction

// Outputs of one slice come in its issue order
function automatic void order_check(bit command, int slice, bit [15:0] tag);
    int first = -1;
    int found = -1;
    int size = command ? cmd_order.size() : lookup_order.size();
    for (int i = 0; i < size; i++) begin
        order_t entry = command ? cmd_order[i] : lookup_order[i];
        if (entry.slice == slice && first < 0)
            first = i;
        if (entry.tag == tag) begin
            found = i;
            break;
        end
    end
    if (found != first || found < 0)
        `TB_ERROR($sformatf("%s tag %h of slice %0d came out of order", command ? "host_resp" : "rdp_res", tag,
            slice))
    if (found >= 0) begin
        if (command)
            cmd_order.delete(found);
        else
            lookup_order.delete(found);
    end
endfunction

// Response at host_resp
function automatic void model_check_response(bit [63:0] data);
    bit [15:0] tag = data[15:0];
    int status = data[18:16];
    longint lba = data[63:24];
    cmd_record_t record;
    int zone;
    int slice;
    int set;
    int wp;
    int dp_low;
    int dp_high;
    int offset;
    bit [6:0] statuses;
    bit [4:0] next_ok;
    bit [4:0] next_retry;
    string what;

    resp_count++;
    `TB_CHECK(data[23:19] == 0, $sformatf("host_resp tag %h: bits [23:19] are %b", tag, data[23:19]))
    if (!cmd_pending.exists(tag)) begin
        `TB_ERROR($sformatf("host_resp with tag %h that no pending command has", tag))
        return;
    end
    record = cmd_pending[tag];
    cmd_pending.delete(tag);
    zone = record.zone;
    slice = slice_of(zone);
    set = set_of(zone);
    order_check(1'b1, slice, tag);
    if (record.op == OP_APPEND || record.op == OP_WRITE)
        pend_blocks[zone] -= record.blocks;
    if (record.op == OP_RESET && pend_resets[zone] > 0)
        pend_resets[zone]--;
    if (status < 7)
        status_seen[status]++;
    cmd_status[tag] = status;
    cmd_assigned[tag] = int'((lba - (longint'(zone) << cfg_shift)) & 40'hFF_FFFF_FFFF);
    cmd_seen[tag] = cycle;

    wp = zone_wp[zone];
    dp_low = record.dp_low_mates[(zone >> 9) & 3];
    dp_high = zone_dp_high[zone];
    statuses = '0;
    next_ok = '0;
    next_retry = '0;
    what = $sformatf("command tag %h op %0d zone %0d blocks %0d offset %0d (wp %0d, dp %0d..%0d, state %0d)",
        tag, record.op, zone, record.blocks, record.offset, wp, dp_low, dp_high, zone_state[zone]);

    if (record.op > OP_FINISH) begin
        statuses[ST_OPCODE] = 1'b1;
    end else if (record.op == OP_RESET) begin
        if (dp_low < wp)
            statuses[ST_BUSY] = 1'b1;
        if (dp_high == wp)
            statuses[ST_OK] = 1'b1;
    end else if (record.op == OP_FINISH) begin
        statuses[ST_OK] = 1'b1;
    end else if (zone_state[zone] == ZONE_FULL) begin
        statuses[ST_FULL] = 1'b1;
    end else if (record.op == OP_WRITE && record.offset != wp) begin
        statuses[ST_OFFSET] = 1'b1;
    end else if (wp + record.blocks > cfg_cap) begin
        statuses[ST_CAPACITY] = 1'b1;
    end else begin
        int new_wp = wp + record.blocks;
        bit window_full = new_wp - dp_low > WINDOW;
        bit window_ok = new_wp - dp_high <= WINDOW;
        bit crosses = ((new_wp - 1) >> 8) != ((wp - 1) >> 8);
        bit need_true = crosses || dp_high == wp;
        bit need_false = !crosses && dp_low < wp;
        int count_max = 0;
        int count_min = 0;
        for (int way = 0; way < 4; way++) begin
            int mate = set_mate(zone, way);
            int mate_wp = mate == zone ? new_wp : zone_wp[mate];
            int mate_low = mate == zone ? dp_low : int'(record.dp_low_mates[way]);
            count_max += pages_in_flight(mate_low, mate_wp);
            count_min += pages_in_flight(zone_dp_high[mate], mate_wp);
        end
        for (int rec = 0; rec < 5; rec++)
            if (record_mask[set][rec])
                append_outcomes(record, rec, window_ok, window_full, need_true, need_false,
                    count_max > 4, count_min <= 4, statuses, next_ok, next_retry);
    end

    if (trace_on)
        $display("%0d %s: status %0d, legal %b, record %b", cycle, what, status, statuses, record_mask[set]);
    if (status > 6 || !statuses[status]) begin
        `TB_ERROR($sformatf("%s: status %0d, legal %b", what, status, statuses))
        record_mask[set] = 5'b11111;
    end

    // Effect of what the block answered
    offset = wp;
    if (status == ST_OK) begin
        exp_cmd_ok++;
        case (record.op)
            OP_APPEND, OP_WRITE: begin
                record_mask[set] = next_ok;
                zone_wp[zone] = wp + record.blocks;
                zone_state[zone] = zone_wp[zone] == cfg_cap ? ZONE_FULL : ZONE_OPEN;
                if (zone_wp[zone] - WINDOW > zone_dp_low[zone])
                    zone_dp_low[zone] = zone_wp[zone] - WINDOW;
                if (record.backend)
                    for (int block = wp; block < wp + record.blocks; block++)
                        pool_add(slice, (zone << 18) | block);
            end
            OP_RESET: begin
                `TB_CHECK(zone_dp_high[zone] == wp, $sformatf("%s: reset ok with completions outstanding", what))
                for (int rec = 1; rec < 5; rec++)
                    if (record_mask[set][rec] && rec - 1 == ((zone >> 9) & 3)) begin
                        record_mask[set][rec] = 1'b0;
                        record_mask[set][0] = 1'b1;
                    end
                prev_gen[zone] = zone_gen[zone];
                prev_known4[zone] = gen_known4[zone];
                prev_known24[zone] = gen_known24[zone];
                if (wp > 0)
                    zone_gen[zone] = zone_gen[zone] + 24'd1;
                zone_wp[zone] = 0;
                zone_dp_high[zone] = 0;
                zone_dp_low[zone] = 0;
                zone_done[zone] = '0;
                zone_state[zone] = ZONE_EMPTY;
                zone_epoch[zone]++;
                offset = 0;
            end
            OP_FINISH: begin
                for (int rec = 1; rec < 5; rec++)
                    if (record_mask[set][rec] && rec - 1 == ((zone >> 9) & 3)) begin
                        record_mask[set][rec] = 1'b0;
                        record_mask[set][0] = 1'b1;
                    end
                zone_state[zone] = ZONE_FULL;
            end
            default: ;
        endcase
    end else if (status == ST_RETRY) begin
        exp_cmd_retry++;
        if (record.op <= OP_WRITE)
            record_mask[set] = next_retry;
    end
    if (record_mask[set] == 0)
        record_mask[set] = 5'b11111;

    `TB_CHECK(lba == lba_of(zone, offset), $sformatf("%s: status %0d LBA %h, expected %h", what, status, lba,
        lba_of(zone, offset)))
endfunction

// Lookup accepted at rdp_lkp
function automatic void model_accept_lookup(bit [63:0] data);
    lookup_record_t record;
    int zone = data[26:16];
    record.tag = data[15:0];
    record.zone = zone;
    record.offset = data[44:27];
    record.epoch = zone_epoch[zone];
    record.accepted = cycle;
    record.wp_low = zone_wp[zone];
    record.dp_low = zone_dp_low[zone];
    if (lookup_pending.exists(record.tag))
        `TB_ERROR($sformatf("bench reused lookup tag %h", record.tag))
    lookup_pending[record.tag] = record;
    lookup_order.push_back('{slice_of(zone), record.tag});
endfunction

function automatic bit store_has(int zone, int block, bit [23:0] gen, bit check_gen, bit [34:0] base);
    int key = page_key(zone, block >> 8);
    int index = (block >> 6) & 3;
    bit [34:0] stored;
    if (!store.exists(key))
        return 1'b0;
    if (!store[key].mask[index])
        return 1'b0;
    if (check_gen && store[key].gen != gen)
        return 1'b0;
    case (index)
        0: stored = store[key].base0;
        1: stored = store[key].base1;
        2: stored = store[key].base2;
        default: stored = store[key].base3;
    endcase
    return stored == base;
endfunction

function automatic bit [287:0] store_page(int zone, int page, int gen4);
    bit [287:0] result = '0;
    int key = page_key(zone, page);
    if (store.exists(key)) begin
        stored_page_t entry = store[key];
        if (entry.mask[0]) result[63:0]    = {5'b0, entry.gen, entry.base0};
        if (entry.mask[1]) result[127:64]  = {5'b0, entry.gen, entry.base1};
        if (entry.mask[2]) result[191:128] = {5'b0, entry.gen, entry.base2};
        if (entry.mask[3]) result[255:192] = {5'b0, entry.gen, entry.base3};
        result[284:281] = entry.mask;
    end
    result[266:256] = 11'(zone);
    result[276:267] = 10'(page);
    result[280:277] = 4'(gen4);
    return result;
endfunction

// Lookup result at rdp_res
function automatic void model_check_result(bit [95:0] data);
    bit [15:0] tag = data[15:0];
    int status = data[18:16];
    int gen4 = data[22:19];
    int zone = data[33:23];
    int offset = data[51:34];
    bit [34:0] address = data[86:52];
    lookup_record_t record;
    int slice;
    int wp_low;
    int wp_high;
    int dp_low;
    int dp_high;
    bit [4:0] legal;
    string what;

    result_count++;
    `TB_CHECK(data[95:87] == 0, $sformatf("rdp_res tag %h: bits [95:87] are %h", tag, data[95:87]))
    if (!lookup_pending.exists(tag)) begin
        `TB_ERROR($sformatf("rdp_res with tag %h that no pending lookup has", tag))
        return;
    end
    record = lookup_pending[tag];
    lookup_pending.delete(tag);
    slice = slice_of(record.zone);
    order_check(1'b0, slice, tag);
    if (pend_lookups[record.zone] > 0)
        pend_lookups[record.zone]--;
    if (status < 5)
        lookup_seen[status]++;
    lookup_status[tag] = status;
    lookup_address[tag] = address;
    lookup_gen[tag] = gen4;
    if (status == LK_MISS)
        exp_lookup_miss++;

    what = $sformatf("lookup tag %h zone %0d block %0d", tag, record.zone, record.offset);
    `TB_CHECK(zone == record.zone && offset == record.offset,
        $sformatf("%s: result names zone %0d block %0d", what, zone, offset))
    `TB_CHECK(status <= LK_RETRY, $sformatf("%s: status %0d", what, status))
    `TB_CHECK(status == LK_MAPPED || address == 0, $sformatf("%s: status %0d with address %h", what, status, address))
    zone = record.zone;
    offset = record.offset;

    // A zone reset between acceptance and issue leaves either epoch legal.
    if (record.epoch != zone_epoch[zone])
        return;
    learn_gen4(zone, gen4, what);

    wp_low = record.wp_low;
    wp_high = zone_wp[zone] + pend_blocks[zone];
    dp_low = record.dp_low;
    dp_high = zone_dp_high[zone];
    what = $sformatf("%s (wp %0d..%0d, dp %0d..%0d)", what, wp_low, wp_high, dp_low, dp_high);
    if (pend_resets[zone] > 0)
        wp_low = 0;

    legal = '0;
    if (offset >= wp_low)
        legal[LK_UNWRITTEN] = 1'b1;
    if (offset >= dp_low && offset < wp_high)
        legal[LK_INFLIGHT] = 1'b1;
    if (offset < dp_high) begin
        // The line must hold the extent when the page has stayed pinned since
        // a completion of the group that issued before the lookup.
        int pkey = page_key(zone, offset >> 8);
        longint gkey = group_key(zone, record.epoch, offset >> 6);
        bit pinned = offset < dp_low && pin_run.exists(pkey) && extent_run.exists(gkey) &&
            extent_run[gkey] == pin_run[pkey] && extent_run_cycle[gkey] < last_settle_cycle &&
            last_settle_cycle <= record.accepted;
        legal[LK_MAPPED] = 1'b1;
        if (!pinned) begin
            legal[LK_MISS] = 1'b1;
            legal[LK_RETRY] = 1'b1;
        end
    end
    `TB_CHECK(status <= LK_RETRY && legal[status], $sformatf("%s: status %0d, legal %b", what, status, legal))

    if (status == LK_MAPPED && offset < dp_high) begin
        longint key = group_key(zone, record.epoch, offset >> 6);
        if (!extent_base.exists(key)) begin
            `TB_ERROR($sformatf("%s: mapped to %h but no completion wrote its group", what, address))
        end else if (!extent_vague[key]) begin
            `TB_CHECK(address == extent_base[key] + 35'(offset & 63),
                $sformatf("%s: mapped to %h, expected %h", what, address, extent_base[key] + 35'(offset & 63)))
        end
    end
    if (status == LK_MISS && offset < dp_high) begin
        longint key = group_key(zone, record.epoch, offset >> 6);
        // A page leaves the flush queue only once fbe_flush took it, so a
        // miss below dp finds its extent in the back end.
        if (extent_base.exists(key) && !extent_vague[key])
            `TB_CHECK(store_has(zone, offset, zone_gen[zone], gen_known24[zone], extent_base[key]),
                $sformatf("%s: miss, but the back end never received the extent", what))
    end
    if (status == LK_RETRY) begin
        int key = page_key(zone, offset >> 8);
        if (!(last_flush_cycle.exists(key) && last_flush_cycle[key] + ACK_CYCLES >= record.accepted)) begin
            retry_note_t note;
            note.key = key;
            note.accepted = record.accepted;
            note.tag = tag;
            retry_notes.push_back(note);
        end
    end
    if (status == LK_MAPPED || status == LK_MISS || status == LK_RETRY) begin
        if (zone_dp_low[zone] < offset + 1)
            zone_dp_low[zone] = offset + 1;
    end

    // Read path answers a miss with the page from the back end
    if (status == LK_MISS && fills_enabled) begin
        fill_plan_t plan;
        plan.page = store_page(zone, offset >> 8, gen4);
        plan.due = cycle + stream_range(RS_READ_PATH, 1, fill_delay_max);
        plan.zone = zone;
        pend_fills[zone]++;
        fill_plans.push_back(plan);
    end
endfunction

// Flush at fbe_flush
function automatic void model_check_flush(bit [287:0] data);
    int zone = data[266:256];
    int page = data[276:267];
    int gen4 = data[280:277];
    bit [3:0] mask = data[284:281];
    int key = page_key(zone, page);
    int epoch;
    bit [23:0] gen;
    bit gen_known;
    bit current;
    bit [23:0] flush_gen;
    string what;

    flush_count++;
    last_flush_cycle[key] = cycle;
    what = $sformatf("flush zone %0d page %0d gen %0d mask %b", zone, page, gen4, mask);
    `TB_CHECK(data[287:285] == 0, $sformatf("%s: bits [287:285] are %b", what, data[287:285]))
    `TB_CHECK(mask != 0, $sformatf("%s: no extent valid", what))

    // Retry answers that this flush explains
    for (int i = retry_notes.size() - 1; i >= 0; i--)
        if (retry_notes[i].key == key && cycle + ACK_CYCLES >= retry_notes[i].accepted)
            retry_notes.delete(i);

    // Current epoch, or the one before a zone reset that found it queued
    current = 1'b1;
    if (gen_known4[zone] && zone_gen[zone][3:0] != gen4[3:0]) begin
        if (prev_known4[zone] && prev_gen[zone][3:0] == gen4[3:0] && zone_epoch[zone] > 0) begin
            current = 1'b0;
        end else begin
            `TB_ERROR($sformatf("%s: generation matches neither the zone's %0d nor its last",
                what, zone_gen[zone][3:0]))
            return;
        end
    end
    if (current)
        learn_gen4(zone, gen4, what);
    epoch = current ? zone_epoch[zone] : zone_epoch[zone] - 1;
    flush_gen = '0;

    for (int index = 0; index < 4; index++) begin
        bit [63:0] extent = data[64 * index +: 64];
        longint gkey = group_key(zone, epoch, page * 4 + index);
        int first = page * 256 + index * 64;
        `TB_CHECK(extent[63:59] == 0, $sformatf("%s: extent %0d bits [63:59] are %b", what, index, extent[63:59]))
        if (!mask[index])
            continue;
        if (current) begin
            learn_gen24(zone, extent[58:35], what);
        end else if (prev_known24[zone]) begin
            `TB_CHECK(extent[58:35] == prev_gen[zone],
                $sformatf("%s: extent %0d generation %h, expected %h", what, index, extent[58:35], prev_gen[zone]))
        end
        flush_gen = extent[58:35];
        if (!extent_base.exists(gkey)) begin
            `TB_ERROR($sformatf("%s: extent %0d for a group that no completion wrote", what, index))
        end else begin
            if (!extent_vague[gkey])
                `TB_CHECK(extent[34:0] == extent_base[gkey],
                    $sformatf("%s: extent %0d base %h, expected %h", what, index, extent[34:0], extent_base[gkey]))
            if (current)
                `TB_CHECK(first < zone_dp_high[zone],
                    $sformatf("%s: extent %0d above the durable pointer %0d", what, index, zone_dp_high[zone]))
        end
    end

    // Store: merge under the mask within a generation, replace otherwise
    if (mask != 0) begin
        stored_page_t entry;
        bit merge = store.exists(key) && store[key].gen == flush_gen;
        if (merge)
            entry = store[key];
        else
            entry = '{default: '0};
        entry.gen = flush_gen;
        if (mask[0]) entry.base0 = data[34:0];
        if (mask[1]) entry.base1 = data[98:64];
        if (mask[2]) entry.base2 = data[162:128];
        if (mask[3]) entry.base3 = data[226:192];
        entry.mask = merge ? (entry.mask | mask) : mask;
        store[key] = entry;
    end
endfunction
