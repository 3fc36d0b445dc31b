// Zone words, command checks and per-set reservation of the slice.
// The zone word is read in S0, checked and updated in S1, given its new durable
// pointer in S2 and written back in S3. The next operation reads the register
// file one edge before that write, so S1 takes the word from the S3 registers
// when both operations name the same slot, and the set's reservation count and
// refused zone the same way when they name the same set.
module zmc_zone_state (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_count,

    input  wire         iss_valid,
    input  wire [4:0]   iss_kind,
    input  wire [7:0]   iss_slot,

    input  wire         s1_valid,
    input  wire [4:0]   s1_kind,
    input  wire [7:0]   s1_slot,
    input  wire [3:0]   s1_opcode,
    input  wire [17:0]  s1_offset,
    input  wire [5:0]   s1_blocks_m1,
    input  wire [18:0]  s1_room,
    input  wire [8:0]   s1_window_room,
    input  wire         s1_cpl_accept,

    input  wire [17:0]  s2_dp_new,
    input  wire         s2_page_cross,
    input  wire         s2_reach_wp,

    output wire [17:0]  s1_wp,
    output wire [17:0]  s1_dp,
    output wire [23:0]  s1_gen,
    output wire         s1_below_dp,
    output wire         s1_below_wp,
    output wire         s1_at_dp,
    output wire         s1_reset_ok,
    output wire [2:0]   s1_status,
    output wire [17:0]  s1_position,

    output wire [9:0]   s2_dp_page,
    output wire [9:0]   s2_last_page,
    output wire         s2_in_flight
);

    localparam KIND_CMD  = 0;
    localparam KIND_CPL  = 1;
    localparam KIND_LKP  = 2;
    localparam KIND_FILL = 3;

    localparam STATE_EMPTY = 2'd0;
    localparam STATE_OPEN  = 2'd1;
    localparam STATE_FULL  = 2'd2;

    localparam STATUS_OK        = 3'd0;
    localparam STATUS_CAPACITY  = 3'd1;
    localparam STATUS_ZONE_FULL = 3'd2;
    localparam STATUS_OFFSET    = 3'd3;
    localparam STATUS_BUSY      = 3'd4;
    localparam STATUS_OPCODE    = 3'd5;
    localparam STATUS_RETRY     = 3'd6;

    // S3 registers, also the S1 bypass source
    reg         z3_valid;
    reg         z3_write;
    reg [7:0]   z3_slot;
    reg [17:0]  z3_wp;
    reg [17:0]  z3_dp;
    reg [1:0]   z3_state;
    reg [23:0]  z3_gen;
    reg [2:0]   z3_reservation;
    reg         z3_refused_valid;
    reg [1:0]   z3_refused_zone;

    wire [63:0] z3_word = {2'b00, z3_gen, z3_state, z3_dp, z3_wp};

    // zone-state register files, slot[7] picks the file
    wire        s0_zone_op = iss_valid & (iss_kind[KIND_CMD] | iss_kind[KIND_CPL] | iss_kind[KIND_LKP] | iss_kind[KIND_FILL]);
    wire        sweep_read = sweep_active & !sweep_count[7];
    wire        sweep_write = sweep_active & (sweep_count != 8'd0) & (sweep_count <= 8'd128);
    wire [6:0]  sweep_write_addr = sweep_count[6:0] - 7'd1;
    wire [63:0] rf0_rdata;
    wire [63:0] rf1_rdata;
    wire [63:0] rf0_sweep_word = {2'b00, rf0_rdata[61:38] + 24'd1, STATE_EMPTY, 18'd0, 18'd0};
    wire [63:0] rf1_sweep_word = {2'b00, rf1_rdata[61:38] + 24'd1, STATE_EMPTY, 18'd0, 18'd0};
    wire        z3_rf_write = z3_valid & z3_write;

    zmc_rf_128x64 u_zone_rf0 (
        .clk   (clk),
        .ren   (sweep_active ? sweep_read : (s0_zone_op & !iss_slot[7])),
        .raddr (sweep_active ? sweep_count[6:0] : iss_slot[6:0]),
        .rdata (rf0_rdata),
        .wen   (sweep_active ? sweep_write : (z3_rf_write & !z3_slot[7])),
        .waddr (sweep_active ? sweep_write_addr : z3_slot[6:0]),
        .wdata (sweep_active ? rf0_sweep_word : z3_word)
    );

    zmc_rf_128x64 u_zone_rf1 (
        .clk   (clk),
        .ren   (sweep_active ? sweep_read : (s0_zone_op & iss_slot[7])),
        .raddr (sweep_active ? sweep_count[6:0] : iss_slot[6:0]),
        .rdata (rf1_rdata),
        .wen   (sweep_active ? sweep_write : (z3_rf_write & z3_slot[7])),
        .waddr (sweep_active ? sweep_write_addr : z3_slot[6:0]),
        .wdata (sweep_active ? rf1_sweep_word : z3_word)
    );

    // S1 zone word
    wire        zone_bypass = z3_valid & (z3_slot == s1_slot);
    wire [63:0] rf_word = s1_slot[7] ? rf1_rdata : rf0_rdata;
    wire [63:0] zone_word = zone_bypass ? z3_word : rf_word;
    wire [17:0] wp = zone_word[17:0];
    wire [17:0] dp = zone_word[35:18];
    wire [1:0]  state = zone_word[37:36];
    wire [23:0] gen = zone_word[61:38];

    assign s1_wp = wp;
    assign s1_dp = dp;
    assign s1_gen = gen;
    assign s1_below_dp = s1_offset < dp;
    assign s1_below_wp = s1_offset < wp;
    assign s1_at_dp = s1_offset == dp;

    // per-set reservation count and refused zone
    reg [2:0] reservation [0:63];
    reg [2:0] refused [0:63];

    reg [2:0] issued_reservation;
    reg [2:0] issued_refused;

    always @(posedge clk) begin
        if (iss_valid) begin
            issued_reservation <= reservation[iss_slot[5:0]];
            issued_refused <= refused[iss_slot[5:0]];
        end
    end

    wire [5:0] s1_set = s1_slot[5:0];
    wire       set_bypass = z3_valid & (z3_slot[5:0] == s1_set);
    wire [2:0] set_reservation = set_bypass ? z3_reservation : issued_reservation;
    wire [2:0] set_refused = set_bypass ? {z3_refused_valid, z3_refused_zone} : issued_refused;
    wire       refused_valid = set_refused[2];
    wire [1:0] refused_zone = set_refused[1:0];

    // command checks
    wire is_cmd = s1_valid & s1_kind[KIND_CMD];
    wire op_append = s1_opcode == 4'd0;
    wire op_write = s1_opcode == 4'd1;
    wire op_reset = s1_opcode == 4'd2;
    wire op_finish = s1_opcode == 4'd3;
    wire op_bad = s1_opcode[3:2] != 2'b00;
    wire op_place = op_append | op_write;

    wire       pointers_equal = dp == wp;
    wire       zone_full = state == STATE_FULL;
    wire       bad_offset = op_write & (s1_offset != wp);
    wire       over_capacity = s1_room[18] | (wp > s1_room[17:0]);
    wire [8:0] in_flight_blocks = wp[8:0] - dp[8:0];
    wire       window_full = in_flight_blocks > s1_window_room;

    // pages the append adds to the set's reservation (0, 1 or 2)
    wire       page_start = wp[7:0] == 8'd0;
    wire       page_carry = wp[7:0] > {2'b11, ~s1_blocks_m1};
    wire [1:0] page_delta = {1'b0, pointers_equal | page_start} + {1'b0, page_carry};
    wire [3:0] reservation_after = {1'b0, set_reservation} + {2'b00, page_delta};
    wire       new_page = page_delta != 2'd0;
    wire       count_refused = reservation_after > 4'd4;
    wire       other_refused = refused_valid & (refused_zone != s1_slot[7:6]);
    wire       reservation_refused = new_page & (other_refused | count_refused);

    wire place_checked = is_cmd & op_place & !zone_full & !bad_offset & !over_capacity & !window_full;
    wire admit = place_checked & !reservation_refused;
    wire record_refused = place_checked & new_page & !other_refused & count_refused;
    wire reset_ok = is_cmd & op_reset & pointers_equal;
    wire finish = is_cmd & op_finish;
    wire clear_refused = (admit | reset_ok | finish) & refused_valid & (refused_zone == s1_slot[7:6]);

    reg [2:0] status;

    always @(*) begin
        if (op_bad)
            status = STATUS_OPCODE;
        else if (op_reset)
            status = pointers_equal ? STATUS_OK : STATUS_BUSY;
        else if (op_finish)
            status = STATUS_OK;
        else if (zone_full)
            status = STATUS_ZONE_FULL;
        else if (bad_offset)
            status = STATUS_OFFSET;
        else if (over_capacity)
            status = STATUS_CAPACITY;
        else if (window_full | reservation_refused)
            status = STATUS_RETRY;
        else
            status = STATUS_OK;
    end

    assign s1_status = status;
    assign s1_position = reset_ok ? 18'd0 : wp;
    assign s1_reset_ok = reset_ok;

    // S1 update
    wire [17:0] wp_placed = wp + {11'd0, s1_blocks_m1} + 18'd1;
    wire        reaches_capacity = wp == s1_room[17:0];
    reg  [1:0]  state_next;

    always @(*) begin
        if (admit)
            state_next = reaches_capacity ? STATE_FULL : STATE_OPEN;
        else if (reset_ok)
            state_next = STATE_EMPTY;
        else if (finish)
            state_next = STATE_FULL;
        else
            state_next = state;
    end

    wire [17:0] wp_next = admit ? wp_placed : (reset_ok ? 18'd0 : wp);
    wire [17:0] dp_next = reset_ok ? 18'd0 : dp;
    wire [23:0] gen_next = (reset_ok & (wp != 18'd0)) ? gen + 24'd1 : gen;
    wire        zone_write = admit | reset_ok | finish | s1_cpl_accept;
    wire [2:0]  refused_next = record_refused ? {1'b1, s1_slot[7:6]} : (clear_refused ? 3'b000 : set_refused);
    wire        s1_zone_op = s1_valid & (s1_kind[KIND_CMD] | s1_kind[KIND_CPL] | s1_kind[KIND_LKP] | s1_kind[KIND_FILL]);

    // S2 registers
    reg         z2_valid;
    reg         z2_write;
    reg         z2_cpl;
    reg [7:0]   z2_slot;
    reg [17:0]  z2_wp;
    reg [17:0]  z2_dp;
    reg [17:0]  z2_wp_old;
    reg [17:0]  z2_dp_old;
    reg [1:0]   z2_state;
    reg [23:0]  z2_gen;
    reg [2:0]   z2_reservation;
    reg [2:0]   z2_refused;

    always @(posedge clk) begin
        if (!reset_n)
            z2_valid <= 1'b0;
        else
            z2_valid <= s1_zone_op;
    end

    always @(posedge clk) begin
        if (s1_zone_op) begin
            z2_write <= zone_write;
            z2_cpl <= s1_cpl_accept;
            z2_slot <= s1_slot;
            z2_wp <= wp_next;
            z2_dp <= dp_next;
            z2_wp_old <= wp;
            z2_dp_old <= dp;
            z2_state <= state_next;
            z2_gen <= gen_next;
            z2_reservation <= set_reservation;
            z2_refused <= refused_next;
        end
    end

    // S2 durable pointer and reservation
    wire        z2_advance = z2_cpl & s2_page_cross;
    wire [17:0] dp_final = z2_cpl ? s2_dp_new : z2_dp;
    wire        in_flight = z2_cpl ? !s2_reach_wp : (z2_dp != z2_wp);
    wire [17:0] wp_last = z2_wp - 18'd1;
    wire [9:0]  last_page = wp_last[17:8];
    wire [9:0]  dp_page = z2_dp[17:8];
    wire [9:0]  dp_page_final = dp_page + {9'd0, z2_advance};
    wire [17:0] wp_old_last = z2_wp_old - 18'd1;
    wire [1:0]  pages_new = !in_flight ? 2'd0 : ((last_page == dp_page_final) ? 2'd1 : 2'd2);
    wire [1:0]  pages_old = (z2_dp_old == z2_wp_old) ? 2'd0 : ((wp_old_last[17:8] == z2_dp_old[17:8]) ? 2'd1 : 2'd2);
    wire [2:0]  reservation_final = z2_reservation + {1'b0, pages_new} - {1'b0, pages_old};

    assign s2_dp_page = dp_page;
    assign s2_last_page = last_page;
    assign s2_in_flight = in_flight;

    always @(posedge clk) begin
        if (!reset_n)
            z3_valid <= 1'b0;
        else
            z3_valid <= z2_valid;
    end

    always @(posedge clk) begin
        if (z2_valid) begin
            z3_write <= z2_write;
            z3_slot <= z2_slot;
            z3_wp <= z2_wp;
            z3_dp <= dp_final;
            z3_state <= z2_state;
            z3_gen <= z2_gen;
            z3_reservation <= reservation_final;
            z3_refused_valid <= z2_refused[2];
            z3_refused_zone <= z2_refused[1:0];
        end
    end

    // S3 set flags, cleared by the sweep
    wire       set_write = sweep_active ? !sweep_count[7] & !sweep_count[6] : z3_valid;
    wire [5:0] set_write_addr = sweep_active ? sweep_count[5:0] : z3_slot[5:0];

    always @(posedge clk) begin
        if (set_write) begin
            reservation[set_write_addr] <= sweep_active ? 3'd0 : z3_reservation;
            refused[set_write_addr] <= sweep_active ? 3'd0 : {z3_refused_valid, z3_refused_zone};
        end
    end

endmodule
