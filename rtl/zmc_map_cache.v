// Extent-map cache of the slice: 64 sets of four 256-bit lines, one map page each.
// Tags are read in S0 and compared, updated and written in S1, where the hit or
// victim line is also read. S2 merges and writes the line, answers lookups and
// hands pages to the flush queue. Pin, dirty and LRU flags live in flops and are
// written in S3, so S1 takes them from the S3 registers when the set matches.
// A small finder walks the sets for dirty unpinned lines for the flush engine.
module zmc_map_cache (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_count,

    input  wire         iss_valid,
    input  wire [4:0]   iss_kind,
    input  wire [5:0]   iss_set,

    input  wire         s1_valid,
    input  wire [4:0]   s1_kind,
    input  wire [7:0]   s1_slot,
    input  wire [5:0]   s1_set,
    input  wire [1:0]   s1_way,
    input  wire [17:0]  s1_offset,
    input  wire [34:0]  s1_base,
    input  wire [23:0]  s1_gen,
    input  wire         s1_below_dp,
    input  wire         s1_below_wp,
    input  wire         s1_at_dp,
    input  wire         s1_reset_ok,
    input  wire         s1_cpl_accept,
    input  wire         s1_queue_hit,
    input  wire [287:0] fill_page,

    input  wire         s2_page_cross,
    input  wire         s2_in_flight,
    input  wire [9:0]   s2_dp_page,
    input  wire [9:0]   s2_last_page,

    input  wire         flush_active,
    output wire         flush_request,
    output wire [5:0]   flush_set,
    output wire [1:0]   flush_way,

    output wire         s1_fill_dropped,
    output wire [1:0]   s1_credit_return,

    output wire [2:0]   s2_lookup_status,
    output wire [34:0]  s2_lookup_address,
    output wire         s2_lookup_miss,
    output wire         s2_conflict,
    output wire         s2_credit_return,
    output wire         s2_write_first,
    output wire         s2_write_second,
    output wire [1:0]   s2_push_count,
    output wire [261:0] s2_page_first,
    output wire [261:0] s2_page_second,

    output reg  [8:0]   dirty_count,
    output wire         active
);

    localparam KIND_CMD   = 0;
    localparam KIND_CPL   = 1;
    localparam KIND_LKP   = 2;
    localparam KIND_FILL  = 3;
    localparam KIND_FLUSH = 4;

    localparam LOOKUP_MAPPED    = 3'd0;
    localparam LOOKUP_IN_FLIGHT = 3'd1;
    localparam LOOKUP_UNWRITTEN = 3'd2;
    localparam LOOKUP_MISS      = 3'd3;
    localparam LOOKUP_RETRY     = 3'd4;

    localparam AGES_INIT = 8'b00_01_10_11;

    // most recent use of one way
    function [7:0] touch_ages;
        input [7:0] ages;
        input [1:0] way;
        integer w;
        reg [1:0] way_age;
        begin
            way_age = ages[way*2 +: 2];
            for (w = 0; w < 4; w = w + 1) begin
                if (w[1:0] == way)
                    touch_ages[w*2 +: 2] = 2'd0;
                else if (ages[w*2 +: 2] < way_age)
                    touch_ages[w*2 +: 2] = ages[w*2 +: 2] + 2'd1;
                else
                    touch_ages[w*2 +: 2] = ages[w*2 +: 2];
            end
        end
    endfunction

    // least recent way among candidates, {found, way}
    function [2:0] oldest_way;
        input [3:0] candidates;
        input [7:0] ages;
        integer w;
        reg       found;
        reg [1:0] way;
        reg [1:0] best_age;
        begin
            found = 1'b0;
            way = 2'd0;
            best_age = 2'd0;
            for (w = 0; w < 4; w = w + 1) begin
                if (candidates[w] && (!found || ages[w*2 +: 2] > best_age)) begin
                    found = 1'b1;
                    way = w[1:0];
                    best_age = ages[w*2 +: 2];
                end
            end
            oldest_way = {found, way};
        end
    endfunction

    // lowest way among candidates, {found, way}
    function [2:0] first_way;
        input [3:0] candidates;
        begin
            if (candidates[0])
                first_way = 3'b100;
            else if (candidates[1])
                first_way = 3'b101;
            else if (candidates[2])
                first_way = 3'b110;
            else
                first_way = {candidates[3], 2'b11};
        end
    endfunction

    // generation bits [3:0] of the first valid extent
    function [3:0] line_gen;
        input [255:0] line;
        input [3:0]   mask;
        begin
            if (mask[0])
                line_gen = line[38:35];
            else if (mask[1])
                line_gen = line[102:99];
            else if (mask[2])
                line_gen = line[166:163];
            else
                line_gen = line[230:227];
        end
    endfunction

    function [2:0] count_ones;
        input [3:0] bits;
        begin
            count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
        end
    endfunction

    // S3 registers, also the S1 bypass source
    reg        m3_valid;
    reg [5:0]  m3_set;
    reg [3:0]  m3_pin;
    reg [3:0]  m3_dirty;
    reg [7:0]  m3_ages;
    reg [3:0]  m3_dirty_delta;

    // S2 registers used by the macro controls
    reg        m2_data_write_low;
    reg        m2_data_write_high;
    reg [5:0]  m2_set;
    reg [1:0]  m2_way;
    reg [255:0] line_new;

    // tag macros, one per way
    wire [111:0] tag_rdata;
    reg  [3:0]   tag_write;
    reg  [27:0]  tag_wdata;
    wire         sweep_tags = sweep_active & (sweep_count[7:6] == 2'b00);
    wire         s0_tag_read = iss_valid;

    // An op in S1 never shares its cycle with an issue, so S1 owns the address then.
    wire [5:0]   tag_addr = sweep_active ? sweep_count[5:0] : (s1_valid ? s1_set : iss_set);

    wire [27:0]  tag_ram_wdata = sweep_active ? 28'd0 : tag_wdata;

    zmc_ram_64x28 u_tag_ram0 (
        .clk   (clk),
        .ce    (sweep_tags | s0_tag_read | tag_write[0]),
        .we    (sweep_tags | tag_write[0]),
        .addr  (tag_addr),
        .wdata (tag_ram_wdata),
        .rdata (tag_rdata[27:0])
    );

    zmc_ram_64x28 u_tag_ram1 (
        .clk   (clk),
        .ce    (sweep_tags | s0_tag_read | tag_write[1]),
        .we    (sweep_tags | tag_write[1]),
        .addr  (tag_addr),
        .wdata (tag_ram_wdata),
        .rdata (tag_rdata[55:28])
    );

    zmc_ram_64x28 u_tag_ram2 (
        .clk   (clk),
        .ce    (sweep_tags | s0_tag_read | tag_write[2]),
        .we    (sweep_tags | tag_write[2]),
        .addr  (tag_addr),
        .wdata (tag_ram_wdata),
        .rdata (tag_rdata[83:56])
    );

    zmc_ram_64x28 u_tag_ram3 (
        .clk   (clk),
        .ce    (sweep_tags | s0_tag_read | tag_write[3]),
        .we    (sweep_tags | tag_write[3]),
        .addr  (tag_addr),
        .wdata (tag_ram_wdata),
        .rdata (tag_rdata[111:84])
    );

    // S1 flags of the set
    reg [3:0] pin_flags [0:63];
    reg [3:0] dirty_flags [0:63];
    reg [7:0] lru_ages [0:63];

    // The flags are read at issue. The only write they can miss is the S3 write
    // of the op just ahead, which the bypass supplies.
    reg [3:0] issued_pin;
    reg [3:0] issued_dirty;
    reg [7:0] issued_ages;

    always @(posedge clk) begin
        if (iss_valid) begin
            issued_pin <= pin_flags[iss_set];
            issued_dirty <= dirty_flags[iss_set];
            issued_ages <= lru_ages[iss_set];
        end
    end

    wire       flag_bypass = m3_valid & (m3_set == s1_set);
    wire [3:0] pin = flag_bypass ? m3_pin : issued_pin;
    wire [3:0] dirty = flag_bypass ? m3_dirty : issued_dirty;
    wire [7:0] ages = flag_bypass ? m3_ages : issued_ages;

    // S1 tag compare
    wire [1:0] zone = s1_slot[7:6];
    wire [9:0] page = s1_offset[17:8];
    wire [1:0] extent = s1_offset[7:6];
    wire [3:0] extent_bit = 4'b0001 << extent;
    reg  [3:0] valid;
    reg  [3:0] own;
    reg  [3:0] hit;
    integer    w;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            valid[w] = tag_rdata[w*28];
            own[w] = valid[w] & (tag_rdata[w*28+1 +: 2] == zone);
            hit[w] = own[w] & (tag_rdata[w*28+3 +: 10] == page);
        end
    end

    wire [2:0]  hit_pick = first_way(hit);
    wire        hit_any = hit_pick[2];
    wire [1:0]  hit_way = hit_pick[1:0];
    wire [27:0] hit_tag = tag_rdata[hit_way*28 +: 28];
    wire [3:0]  hit_mask = hit_tag[16:13];

    // victim: invalid way, then least recent clean unpinned, then dirty unpinned
    wire [2:0] invalid_pick = first_way(~valid);
    wire [2:0] clean_pick = oldest_way(valid & ~pin & ~dirty, ages);
    wire [2:0] dirty_pick = oldest_way(valid & ~pin & dirty, ages);
    wire       victim_found = invalid_pick[2] | clean_pick[2] | dirty_pick[2];
    wire       victim_dirty = !invalid_pick[2] & !clean_pick[2] & dirty_pick[2];
    wire [1:0] victim_way = invalid_pick[2] ? invalid_pick[1:0] : (clean_pick[2] ? clean_pick[1:0] : dirty_pick[1:0]);

    // fill checks
    wire [3:0] fill_mask = fill_page[284:281];
    wire       fill_header_ok = fill_page[280:277] == s1_gen[3:0];
    reg  [3:0] fill_gen_ok;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1)
            fill_gen_ok[w] = fill_page[w*64+35 +: 24] == s1_gen;
    end

    wire [3:0] fill_usable = fill_mask & fill_gen_ok;
    wire [3:0] fill_new = fill_usable & ~hit_mask;

    // S1 decision
    wire is_cmd = s1_valid & s1_kind[KIND_CMD];
    wire is_cpl = s1_valid & s1_kind[KIND_CPL];
    wire is_lkp = s1_valid & s1_kind[KIND_LKP];
    wire is_fill = s1_valid & s1_kind[KIND_FILL];
    wire is_flush = s1_valid & s1_kind[KIND_FLUSH];

    reg       touch;
    reg       data_read_low;
    reg       data_read_high;
    reg       alloc;
    reg       victim_flush;
    reg       set_extent;
    reg       check_extent;
    reg [3:0] take;
    reg [3:0] new_mask;
    reg       fill_dropped;
    reg [2:0] lookup_status;
    reg       flush_ok;
    reg [3:0] drop;
    reg       may_finish;
    reg [1:0] credit_return;

    // The way is chosen without waiting for the completion checks, so the data
    // read address does not depend on them.
    wire [1:0] line_way = is_flush ? s1_way : (hit_any ? hit_way : victim_way);

    always @(*) begin
        touch = 1'b0;
        alloc = 1'b0;
        victim_flush = 1'b0;
        set_extent = 1'b0;
        check_extent = 1'b0;
        take = 4'b0000;
        new_mask = hit_mask;
        fill_dropped = 1'b0;
        lookup_status = LOOKUP_MISS;
        flush_ok = 1'b0;
        drop = 4'b0000;
        may_finish = 1'b0;
        credit_return = 2'd0;
        tag_write = 4'b0000;
        data_read_low = 1'b0;
        data_read_high = 1'b0;

        // completion
        if (is_cpl) begin
            data_read_low = hit_any | victim_dirty;
            data_read_high = hit_any | victim_dirty;
            if (s1_cpl_accept && hit_any) begin
                touch = 1'b1;
                set_extent = !hit_mask[extent];
                check_extent = hit_mask[extent];
                new_mask = hit_mask | extent_bit;
                tag_write[hit_way] = !hit_mask[extent];
            end else if (s1_cpl_accept && victim_found) begin
                touch = 1'b1;
                alloc = 1'b1;
                victim_flush = victim_dirty;
                set_extent = 1'b1;
                new_mask = extent_bit;
                tag_write[victim_way] = 1'b1;
            end
            may_finish = touch & s1_at_dp;
            credit_return = 2'd2 - {1'b0, victim_flush} - {1'b0, may_finish};
        end

        // fill
        if (is_fill) begin
            if (!fill_header_ok) begin
                fill_dropped = 1'b1;
            end else if (hit_any) begin
                take = fill_new;
                new_mask = hit_mask | fill_new;
                touch = |fill_new;
                tag_write[hit_way] = |fill_new;
                data_read_low = |fill_new[1:0];
                data_read_high = |fill_new[3:2];
            end else if (|fill_usable) begin
                if (victim_found) begin
                    take = fill_usable;
                    new_mask = fill_usable;
                    touch = 1'b1;
                    alloc = 1'b1;
                    victim_flush = victim_dirty;
                    tag_write[victim_way] = 1'b1;
                    data_read_low = victim_dirty;
                    data_read_high = victim_dirty;
                end else begin
                    fill_dropped = 1'b1;
                end
            end
            credit_return = {1'b0, !victim_flush};
        end

        // lookup
        if (is_lkp) begin
            if (!s1_below_wp) begin
                lookup_status = LOOKUP_UNWRITTEN;
            end else if (!s1_below_dp) begin
                lookup_status = LOOKUP_IN_FLIGHT;
            end else if (hit_any && hit_mask[extent]) begin
                lookup_status = LOOKUP_MAPPED;
                touch = 1'b1;
                data_read_low = !extent[1];
                data_read_high = extent[1];
            end else if (s1_queue_hit) begin
                lookup_status = LOOKUP_RETRY;
            end else begin
                lookup_status = LOOKUP_MISS;
            end
        end

        // zone reset drops every line of the zone, dirty or not
        if (is_cmd && s1_reset_ok) begin
            drop = own;
            tag_write = own;
        end

        // flush engine
        if (is_flush) begin
            flush_ok = valid[s1_way] & dirty[s1_way] & !pin[s1_way];
            data_read_low = flush_ok;
            data_read_high = flush_ok;
            credit_return = {1'b0, !flush_ok};
        end

        tag_wdata = (is_cmd) ? 28'd0 : {11'd0, new_mask, page, zone, 1'b1};
    end

    assign s1_fill_dropped = fill_dropped;

    // data macros: line bits [127:0] and [255:128], address {set, way}
    wire [255:0] data_rdata;
    wire         data_write = m2_data_write_low | m2_data_write_high;
    wire [7:0]   data_addr = data_write ? {m2_set, m2_way} : {s1_set, line_way};

    zmc_ram_256x128 u_data_ram0 (
        .clk   (clk),
        .ce    (data_read_low | m2_data_write_low),
        .we    (m2_data_write_low),
        .addr  (data_addr),
        .wdata (line_new[127:0]),
        .rdata (data_rdata[127:0])
    );

    zmc_ram_256x128 u_data_ram1 (
        .clk   (clk),
        .ce    (data_read_high | m2_data_write_high),
        .we    (m2_data_write_high),
        .addr  (data_addr),
        .wdata (line_new[255:128]),
        .rdata (data_rdata[255:128])
    );

    assign s1_credit_return = credit_return;

    // tag fields kept for S2: valid, zone, page and mask of every way
    reg [67:0] tag_fields;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1)
            tag_fields[w*17 +: 17] = tag_rdata[w*28 +: 17];
    end

    // S2 registers
    reg         m2_valid;
    reg [4:0]   m2_kind;
    reg [7:0]   m2_slot;
    reg [1:0]   m2_extent;
    reg [5:0]   m2_block;
    reg [34:0]  m2_base;
    reg [23:0]  m2_gen;
    reg         m2_zone_op;
    reg         m2_touch;
    reg         m2_alloc;
    reg         m2_set_extent;
    reg         m2_check_extent;
    reg [3:0]   m2_take;
    reg         m2_victim_flush;
    reg         m2_flush_ok;
    reg         m2_may_finish;
    reg         m2_line_dirty;
    reg [2:0]   m2_lookup_status;
    reg [3:0]   m2_drop;
    reg [3:0]   m2_pin;
    reg [3:0]   m2_dirty;
    reg [7:0]   m2_ages;
    reg [67:0]  m2_old_tags;
    reg [3:0]   m2_tag_write;
    reg [16:0]  m2_new_tag;
    reg [9:0]   m2_page;

    wire        line_dirty = alloc ? is_cpl : (dirty[line_way] | set_extent);

    always @(posedge clk) begin
        if (!reset_n) begin
            m2_valid <= 1'b0;
            m2_kind <= 5'b00000;
            m2_data_write_low <= 1'b0;
            m2_data_write_high <= 1'b0;
        end else begin
            m2_valid <= s1_valid;
            m2_kind <= s1_valid ? s1_kind : 5'b00000;
            m2_data_write_low <= touch & (alloc | (set_extent & !extent[1]) | (|take[1:0]));
            m2_data_write_high <= touch & (alloc | (set_extent & extent[1]) | (|take[3:2]));
        end
    end

    always @(posedge clk) begin
        if (s1_valid) begin
            m2_slot <= s1_slot;
            m2_set <= s1_set;
            m2_extent <= extent;
            m2_block <= s1_offset[5:0];
            m2_base <= s1_base;
            m2_gen <= s1_gen;
            m2_zone_op <= !s1_kind[KIND_FLUSH];
            m2_touch <= touch;
            m2_way <= line_way;
            m2_alloc <= alloc;
            m2_set_extent <= set_extent;
            m2_check_extent <= check_extent;
            m2_take <= take;
            m2_victim_flush <= victim_flush;
            m2_flush_ok <= flush_ok;
            m2_may_finish <= may_finish;
            m2_line_dirty <= line_dirty;
            m2_lookup_status <= lookup_status;
            m2_drop <= drop;
            m2_pin <= pin;
            m2_dirty <= dirty;
            m2_ages <= ages;
            m2_old_tags <= tag_fields;
            m2_tag_write <= tag_write;
            m2_new_tag <= tag_wdata[16:0];
            m2_page <= page;
        end
    end

    // S2 tags before and after this operation
    wire [16:0] old_tag = m2_old_tags[m2_way*17 +: 17];
    wire [1:0]  m2_old_zone = old_tag[2:1];
    wire [9:0]  m2_old_page = old_tag[12:3];
    wire [3:0]  m2_old_mask = old_tag[16:13];
    reg  [67:0] m2_tags;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1)
            m2_tags[w*17 +: 17] = m2_tag_write[w] ? m2_new_tag : m2_old_tags[w*17 +: 17];
    end

    // S2 line merge
    wire [255:0] old_line = data_rdata;
    wire [63:0]  completion_extent = {5'd0, m2_gen, m2_base};
    wire         m2_cpl = m2_valid & m2_kind[KIND_CPL];
    wire         m2_fill = m2_valid & m2_kind[KIND_FILL];
    wire         m2_lkp = m2_valid & m2_kind[KIND_LKP];

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (m2_cpl && m2_set_extent && (m2_extent == w[1:0]))
                line_new[w*64 +: 64] = completion_extent;
            else if (m2_fill && m2_take[w])
                line_new[w*64 +: 64] = {5'd0, fill_page[w*64 +: 59]};
            else if (m2_alloc)
                line_new[w*64 +: 64] = 64'd0;
            else
                line_new[w*64 +: 64] = old_line[w*64 +: 64];
        end
    end

    wire [63:0] old_extent = old_line[m2_extent*64 +: 64];

    assign s2_conflict = m2_cpl & m2_check_extent & (old_extent[34:0] != m2_base);
    assign s2_lookup_status = m2_lookup_status;
    assign s2_lookup_address = (m2_lookup_status == LOOKUP_MAPPED) ? old_extent[34:0] + {29'd0, m2_block} : 35'd0;
    assign s2_lookup_miss = m2_lkp & (m2_lookup_status == LOOKUP_MISS);

    // S2 pages for the flush queue
    wire finish_push = m2_may_finish & s2_page_cross & m2_line_dirty;
    wire old_push = m2_victim_flush | m2_flush_ok;

    reg [235:0] old_extents;
    reg [235:0] new_extents;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            old_extents[w*59 +: 59] = old_line[w*64 +: 59];
            new_extents[w*59 +: 59] = line_new[w*64 +: 59];
        end
    end

    wire [261:0] old_page_record = {m2_old_mask, line_gen(old_line, m2_old_mask), m2_old_page, m2_old_zone, m2_set, old_extents};
    wire [261:0] new_page_record = {m2_new_tag[16:13], m2_gen[3:0], m2_page, m2_slot, new_extents};

    assign s2_page_first = old_push ? old_page_record : new_page_record;
    assign s2_page_second = new_page_record;
    assign s2_write_first = m2_valid & (old_push | m2_may_finish);
    assign s2_write_second = m2_valid & m2_victim_flush & m2_may_finish;
    assign s2_push_count = {1'b0, m2_valid & old_push} + {1'b0, m2_valid & finish_push};
    assign s2_credit_return = m2_valid & m2_may_finish & !finish_push;

    // S2 flags
    reg [3:0] pin_next;
    reg [3:0] dirty_next;
    reg       tag_valid;
    reg [1:0] tag_zone;
    reg [9:0] tag_page;
    reg [3:0] tag_mask;
    reg       page_in_range;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            tag_valid = m2_tags[w*17];
            tag_zone = m2_tags[w*17+1 +: 2];
            tag_page = m2_tags[w*17+3 +: 10];
            tag_mask = m2_tags[w*17+13 +: 4];
            page_in_range = (tag_page <= s2_last_page) & (s2_page_cross ? (tag_page > s2_dp_page) : (tag_page >= s2_dp_page));

            if (!tag_valid)
                pin_next[w] = 1'b0;
            else if (m2_zone_op && (tag_zone == m2_slot[7:6]))
                pin_next[w] = (tag_mask != 4'd0) & s2_in_flight & page_in_range;
            else
                pin_next[w] = m2_pin[w];

            if (!tag_valid || m2_drop[w])
                dirty_next[w] = 1'b0;
            else if (m2_touch && (m2_way == w[1:0]) && m2_cpl)
                dirty_next[w] = m2_line_dirty & !finish_push;
            else if (m2_touch && (m2_way == w[1:0]) && m2_alloc)
                dirty_next[w] = 1'b0;
            else if (m2_flush_ok && (m2_way == w[1:0]))
                dirty_next[w] = 1'b0;
            else
                dirty_next[w] = m2_dirty[w];
        end
    end

    wire [7:0] ages_next = m2_touch ? touch_ages(m2_ages, m2_way) : m2_ages;
    wire [3:0] dirty_delta = {1'b0, count_ones(dirty_next)} - {1'b0, count_ones(m2_dirty)};

    always @(posedge clk) begin
        if (!reset_n)
            m3_valid <= 1'b0;
        else
            m3_valid <= m2_valid;
    end

    always @(posedge clk) begin
        if (m2_valid) begin
            m3_set <= m2_set;
            m3_pin <= pin_next;
            m3_dirty <= dirty_next;
            m3_ages <= ages_next;
            m3_dirty_delta <= dirty_delta;
        end
    end

    // S3 flag write, or set initialization during the sweep
    wire       flag_write = sweep_active ? (sweep_count[7:6] == 2'b00) : m3_valid;
    wire [5:0] flag_addr = sweep_active ? sweep_count[5:0] : m3_set;

    always @(posedge clk) begin
        if (flag_write) begin
            pin_flags[flag_addr] <= sweep_active ? 4'd0 : m3_pin;
            dirty_flags[flag_addr] <= sweep_active ? 4'd0 : m3_dirty;
            lru_ages[flag_addr] <= sweep_active ? AGES_INIT : m3_ages;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            dirty_count <= 9'd0;
        else if (m3_valid)
            dirty_count <= dirty_count + {{5{m3_dirty_delta[3]}}, m3_dirty_delta};
    end

    // flush engine candidate finder
    reg       candidate_valid;
    reg [5:0] candidate_set;
    reg [1:0] candidate_way;
    reg [5:0] finder_set;
    reg [6:0] finder_idle;

    wire [3:0] finder_lines = dirty_flags[finder_set] & ~pin_flags[finder_set];
    wire [2:0] finder_pick = first_way(finder_lines);
    wire       candidate_taken = iss_valid & iss_kind[KIND_FLUSH];
    wire       finder_searching = flush_active & !candidate_valid & !finder_idle[6];

    always @(posedge clk) begin
        if (!reset_n || sweep_active) begin
            candidate_valid <= 1'b0;
            finder_set <= 6'd0;
            finder_idle <= 7'd0;
        end else begin
            if (candidate_taken) begin
                candidate_valid <= 1'b0;
                finder_set <= finder_set + 6'd1;
            end else if (finder_searching) begin
                if (finder_pick[2]) begin
                    candidate_valid <= 1'b1;
                end else begin
                    finder_set <= finder_set + 6'd1;
                    finder_idle <= finder_idle + 7'd1;
                end
            end
            if (m3_valid)
                finder_idle <= 7'd0;
        end
    end

    always @(posedge clk) begin
        if (finder_searching) begin
            candidate_set <= finder_set;
            candidate_way <= finder_pick[1:0];
        end
    end

    assign flush_request = flush_active & candidate_valid;
    assign flush_set = candidate_set;
    assign flush_way = candidate_way;
    assign active = flush_active & (candidate_valid | !finder_idle[6]);

endmodule
