// Completion window of the slice: one WINDOW_BLOCKS-bit word per zone.
// Bit b mod WINDOW_BLOCKS holds the lap parity of the last block persisted there.
// A completion reads the word in S0, merges its bit and writes it back in S1, and
// registers the bits that differ from the parity the current window expects.
// In S2 two priority encoders find the first gap at or after dp and the first
// one below it, which gives the new durable pointer without a rotator.
module zmc_window #(
    parameter WINDOW_BLOCKS = 256
) (
    input  wire         clk,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_count,

    input  wire         iss_valid,
    input  wire [4:0]   iss_kind,
    input  wire [7:0]   iss_slot,

    input  wire         s1_valid,
    input  wire [4:0]   s1_kind,
    input  wire [7:0]   s1_slot,
    input  wire [17:0]  s1_offset,
    input  wire [17:0]  s1_dp,
    input  wire [17:0]  s1_wp,
    input  wire         s1_below_dp,
    input  wire         s1_below_wp,
    input  wire         s1_reset_ok,

    output wire         s1_cpl_accept,
    output wire         s1_cpl_dropped,

    output wire [17:0]  s2_dp_new,
    output wire         s2_page_cross,
    output wire         s2_reach_wp
);

    localparam KIND_CPL = 1;
    localparam W = WINDOW_BLOCKS;
    localparam LOG = (WINDOW_BLOCKS == 256) ? 8 : 7;

    // macro control
    wire         s0_read = iss_valid & iss_kind[KIND_CPL];
    wire [1:0]   s1_write;
    wire [255:0] write_word;
    wire [255:0] read_word;
    wire [7:0]   ram_addr = sweep_active ? sweep_count : (s1_valid ? s1_slot : iss_slot);
    wire [1:0]   ram_ce = {2{s0_read | sweep_active}} | s1_write;
    wire [1:0]   ram_we = {2{sweep_active}} | s1_write;
    wire [255:0] ram_wdata = sweep_active ? {256{1'b1}} : write_word;

    zmc_ram_256x128 u_window_ram0 (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr),
        .wdata (ram_wdata[127:0]),
        .rdata (read_word[127:0])
    );

    generate
        if (W == 256) begin : g_high
            zmc_ram_256x128 u_window_ram1 (
                .clk   (clk),
                .ce    (ram_ce[1]),
                .we    (ram_we[1]),
                .addr  (ram_addr),
                .wdata (ram_wdata[255:128]),
                .rdata (read_word[255:128])
            );
        end else begin : g_no_high
            assign read_word[255:128] = {128{1'b0}};
        end
    endgenerate

    // S1 merge
    wire [W-1:0]   word = read_word[W-1:0];
    wire [LOG-1:0] position = s1_offset[LOG-1:0];
    wire           parity = s1_offset[LOG];
    wire [W-1:0]   position_bit = {{(W-1){1'b0}}, 1'b1} << position;
    wire           persisted = word[position] == parity;
    wire           is_cpl = s1_valid & s1_kind[KIND_CPL];
    wire           accept = is_cpl & !s1_below_dp & s1_below_wp & !persisted;
    wire [W-1:0]   merged = (word & ~position_bit) | ({W{parity}} & position_bit);

    assign s1_cpl_accept = accept;
    assign s1_cpl_dropped = is_cpl & !accept;

    generate
        if (W == 256) begin : g_write_pair
            assign s1_write[0] = (accept & !position[7]) | s1_reset_ok;
            assign s1_write[1] = (accept & position[7]) | s1_reset_ok;
            assign write_word = is_cpl ? merged : {256{1'b1}};
        end else begin : g_write_single
            assign s1_write[0] = accept | s1_reset_ok;
            assign s1_write[1] = 1'b0;
            assign write_word = {{128{1'b0}}, is_cpl ? merged : {128{1'b1}}};
        end
    endgenerate

    // S1 gaps against the expected parity, split at dp
    wire           dp_parity = s1_dp[LOG];
    wire [LOG-1:0] dp_position = s1_dp[LOG-1:0];
    reg  [W-1:0]   below_dp;
    integer        bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < W; bit_index = bit_index + 1)
            below_dp[bit_index] = bit_index < dp_position;
    end

    wire [W-1:0] gap = merged ^ {W{dp_parity}} ^ below_dp;

    reg [W-1:0] gap_upper;
    reg [W-1:0] gap_lower;
    reg [17:0]  w2_dp;
    reg [17:0]  w2_wp;
    reg         w2_accept;

    always @(posedge clk) begin
        if (is_cpl) begin
            gap_upper <= gap & ~below_dp;
            gap_lower <= gap & below_dp;
            w2_dp <= s1_dp;
            w2_wp <= s1_wp;
        end
    end

    // S2 results mean nothing unless the op in S2 is an accepted completion
    always @(posedge clk) begin
        w2_accept <= accept;
    end

    // S2 scan
    wire           upper_found;
    wire           lower_found;
    wire [LOG-1:0] upper_index;
    wire [LOG-1:0] lower_index;

    zmc_slice_first_one #(
        .WIDTH      (W),
        .INDEX_BITS (LOG)
    ) u_upper_gap (
        .vector (gap_upper),
        .found  (upper_found),
        .index  (upper_index)
    );

    zmc_slice_first_one #(
        .WIDTH      (W),
        .INDEX_BITS (LOG)
    ) u_lower_gap (
        .vector (gap_lower),
        .found  (lower_found),
        .index  (lower_index)
    );

    wire [17-LOG:0] lap = w2_dp[17:LOG];
    wire [17-LOG:0] lap_next = lap + 1'b1;
    reg  [17:0]     dp_new;

    always @(*) begin
        if (upper_found)
            dp_new = {lap, upper_index};
        else if (lower_found)
            dp_new = {lap_next, lower_index};
        else
            dp_new = {lap_next, w2_dp[LOG-1:0]};
    end

    // dp moves into the next page only when it moves into the next lap
    wire lap_crosses_page = (LOG == 8) ? 1'b1 : w2_dp[7];

    assign s2_dp_new = dp_new;
    assign s2_page_cross = w2_accept & !upper_found & lap_crosses_page;
    assign s2_reach_wp = dp_new == w2_wp;

endmodule
