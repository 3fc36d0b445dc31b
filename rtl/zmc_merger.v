// Response mergers from the eight slices to the host, read-path and back-end
// ports. Append responses wait in a spine register beside each slice and
// cross the spine as the slice sent them. At the west port each one gets its
// zone and LBA, and an eight-way round-robin arbiter picks one of them for
// the host_resp output register. Lookup results and flush beats
// merge along each row through a stage beside every slice, lookups toward
// the middle of the north edge and flushes toward the east port, where the
// two beats of a page are joined and its acceptance is acknowledged to the
// slice that sent it.
module zmc_merger (
    input  wire             clk_core,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire [4:0]       cfg_zone_shift,

    input  wire [7:0]       slice_aresp_valid,
    output wire [7:0]       slice_aresp_ready,
    input  wire [8*45-1:0]  slice_aresp_data,
    input  wire [7:0]       slice_lres_valid,
    output wire [7:0]       slice_lres_ready,
    input  wire [8*84-1:0]  slice_lres_data,
    input  wire [7:0]       slice_flush_valid,
    output wire [7:0]       slice_flush_ready,
    input  wire [7:0]       slice_flush_last,
    input  wire [8*144-1:0] slice_flush_data,
    output wire [7:0]       slice_flush_ack,

    output wire             host_resp_valid,
    input  wire             host_resp_ready,
    output wire [63:0]      host_resp_data,
    output wire             rdp_res_valid,
    input  wire             rdp_res_ready,
    output wire [95:0]      rdp_res_data,
    output wire             fbe_flush_valid,
    input  wire             fbe_flush_ready,
    output wire [287:0]     fbe_flush_data
);

    integer i;

    // zone shift, core copy
    reg [4:0] zone_shift;

    always @(posedge clk_core) begin
        zone_shift <= cfg_zone_shift;
    end

    // append responses: spine register beside each slice, zone and LBA at the west port
    wire [7:0]      append_valid;
    wire [7:0]      append_ready;
    wire [8*59-1:0] append_word;
    wire [7:0]      append_grant;
    wire            append_skid_ready;
    wire            append_advance;
    reg  [58:0]     append_pick;
    wire [58:0]     append_out;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_append
            localparam [2:0] SLICE = k;

            wire [44:0] held;
            wire [7:0]  slot;
            wire [10:0] zone;
            wire [39:0] lba;

            zmc_spine_hop #(.WIDTH(45)) u_spine_aresp (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (slice_aresp_valid[k]),
                .in_ready  (slice_aresp_ready[k]),
                .in_data   (slice_aresp_data[k*45 +: 45]),
                .out_valid (append_valid[k]),
                .out_ready (append_ready[k]),
                .out_data  (held)
            );

            // The slice index is the arbiter way, so it needs no wire. Each way
            // forms its own LBA, which keeps the shift and the add in parallel
            // with the arbitration.
            assign slot = held[26:19];
            assign zone = {slot, slot[2:0] ^ slot[5:3] ^ SLICE};
            assign lba = ({29'b0, zone} << zone_shift) + {22'b0, held[44:27]};
            assign append_word[k*59 +: 59] = {lba, held[18:0]};
            assign append_ready[k] = append_grant[k] & append_skid_ready;
        end
    endgenerate

    // west port arbitration
    zmc_spine_arbiter #(.WAYS(8)) u_append_arbiter (
        .clk     (clk_core),
        .reset_n (reset_n),
        .request (append_valid),
        .advance (append_advance),
        .grant   (append_grant)
    );

    assign append_advance = (|append_valid) & append_skid_ready;

    always @(*) begin
        append_pick = 59'b0;
        for (i = 0; i < 8; i = i + 1)
            append_pick = append_pick | ({59{append_grant[i]}} & append_word[i*59 +: 59]);
    end

    zmc_spine_skid #(.WIDTH(59)) u_host_resp (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (1'b0),
        .in_valid  (|append_valid),
        .in_ready  (append_skid_ready),
        .in_data   (append_pick),
        .out_valid (host_resp_valid),
        .out_ready (host_resp_ready),
        .out_data  (append_out)
    );

    assign host_resp_data = {append_out[58:19], 5'b0, append_out[18:0]};

    // lookup results: row stages, merged toward the middle
    wire [7:0]      lookup_valid;
    wire [7:0]      lookup_ready;
    wire [8*87-1:0] lookup_data;
    wire [7:0]      lookup_chain_ready;
    wire [3:0]      lookup_end_valid;
    wire [3:0]      lookup_grant;
    wire            lookup_skid_ready;
    wire            lookup_advance;
    reg  [86:0]     lookup_pick;
    wire [86:0]     lookup_out;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lookup
            localparam INNER = (k == 1) || (k == 2) || (k == 5) || (k == 6);
            localparam SOURCE = (k == 1) ? 0 : (k == 2) ? 3 : (k == 5) ? 4 : 7;
            localparam [2:0] SLICE = k;

            wire [83:0] lres;
            wire [7:0]  slot;
            wire [10:0] zone;
            wire        chain_valid;
            wire [86:0] chain_data;
            wire        unused_last;

            assign lres = slice_lres_data[k*84 +: 84];
            assign slot = lres[30:23];
            assign zone = {slot, slot[2:0] ^ slot[5:3] ^ SLICE};

            if (INNER) begin : g_inner
                assign chain_valid = lookup_valid[SOURCE];
                assign chain_data = lookup_data[SOURCE*87 +: 87];
            end else begin : g_outer
                assign chain_valid = 1'b0;
                assign chain_data = 87'b0;
            end

            zmc_spine_row_stage #(.WIDTH(87)) u_stage (
                .clk         (clk_core),
                .reset_n     (reset_n),
                .scan_en     (scan_en),
                .own_valid   (slice_lres_valid[k]),
                .own_ready   (slice_lres_ready[k]),
                .own_last    (1'b1),
                .own_data    ({lres[83:31], zone, lres[22:0]}),
                .chain_valid (chain_valid),
                .chain_ready (lookup_chain_ready[k]),
                .chain_last  (1'b1),
                .chain_data  (chain_data),
                .out_valid   (lookup_valid[k]),
                .out_ready   (lookup_ready[k]),
                .out_last    (unused_last),
                .out_data    (lookup_data[k*87 +: 87])
            );
        end
    endgenerate

    assign lookup_ready[0] = lookup_chain_ready[1];
    assign lookup_ready[3] = lookup_chain_ready[2];
    assign lookup_ready[4] = lookup_chain_ready[5];
    assign lookup_ready[7] = lookup_chain_ready[6];

    // middle of the north edge
    assign lookup_end_valid = {lookup_valid[6], lookup_valid[5], lookup_valid[2], lookup_valid[1]};

    zmc_spine_arbiter #(.WAYS(4)) u_lookup_arbiter (
        .clk     (clk_core),
        .reset_n (reset_n),
        .request (lookup_end_valid),
        .advance (lookup_advance),
        .grant   (lookup_grant)
    );

    assign lookup_advance = (|lookup_end_valid) & lookup_skid_ready;
    assign lookup_ready[1] = lookup_grant[0] & lookup_skid_ready;
    assign lookup_ready[2] = lookup_grant[1] & lookup_skid_ready;
    assign lookup_ready[5] = lookup_grant[2] & lookup_skid_ready;
    assign lookup_ready[6] = lookup_grant[3] & lookup_skid_ready;

    always @(*) begin
        lookup_pick = ({87{lookup_grant[0]}} & lookup_data[1*87 +: 87]);
        lookup_pick = lookup_pick | ({87{lookup_grant[1]}} & lookup_data[2*87 +: 87]);
        lookup_pick = lookup_pick | ({87{lookup_grant[2]}} & lookup_data[5*87 +: 87]);
        lookup_pick = lookup_pick | ({87{lookup_grant[3]}} & lookup_data[6*87 +: 87]);
    end

    zmc_spine_skid #(.WIDTH(87)) u_rdp_res (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (1'b0),
        .in_valid  (|lookup_end_valid),
        .in_ready  (lookup_skid_ready),
        .in_data   (lookup_pick),
        .out_valid (rdp_res_valid),
        .out_ready (rdp_res_ready),
        .out_data  (lookup_out)
    );

    assign rdp_res_data = {9'b0, lookup_out};

    // flush beats: row stages, merged toward the east, slice index alongside
    wire [7:0]       flush_valid;
    wire [7:0]       flush_ready;
    wire [7:0]       flush_last;
    wire [8*147-1:0] flush_data;
    wire [7:0]       flush_chain_ready;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_flush
            localparam [2:0] SLICE = k;

            wire [143:0] beat;
            wire [143:0] own_beat;
            wire         chain_valid;
            wire         chain_last;
            wire [146:0] chain_data;

            // beat 1 carries the zone's low bits without the slice index
            assign beat = slice_flush_data[k*144 +: 144];
            assign own_beat[143:115] = beat[143:115];
            assign own_beat[114:112] = slice_flush_last[k] ? (beat[114:112] ^ SLICE) : beat[114:112];
            assign own_beat[111:0] = beat[111:0];

            if ((k == 0) || (k == 4)) begin : g_row_start
                assign chain_valid = 1'b0;
                assign chain_last = 1'b0;
                assign chain_data = 147'b0;
            end else begin : g_row_next
                assign chain_valid = flush_valid[k-1];
                assign chain_last = flush_last[k-1];
                assign chain_data = flush_data[(k-1)*147 +: 147];
                assign flush_ready[k-1] = flush_chain_ready[k];
            end

            zmc_spine_row_stage #(.WIDTH(147)) u_stage (
                .clk         (clk_core),
                .reset_n     (reset_n),
                .scan_en     (scan_en),
                .own_valid   (slice_flush_valid[k]),
                .own_ready   (slice_flush_ready[k]),
                .own_last    (slice_flush_last[k]),
                .own_data    ({SLICE, own_beat}),
                .chain_valid (chain_valid),
                .chain_ready (flush_chain_ready[k]),
                .chain_last  (chain_last),
                .chain_data  (chain_data),
                .out_valid   (flush_valid[k]),
                .out_ready   (flush_ready[k]),
                .out_last    (flush_last[k]),
                .out_data    (flush_data[k*147 +: 147])
            );
        end
    endgenerate

    // east port: one row at a time, a page's two beats together
    reg          east_held;
    reg          east_from_south;
    reg          east_south_first;
    reg  [143:0] east_beat0;
    wire         pick_south;
    wire         pick_valid;
    wire [146:0] pick_data;
    wire         take;
    wire         page_valid;
    wire         page_ready;
    wire         beat0_clk;
    wire [290:0] page_out;

    assign pick_south = east_held ? east_from_south : (flush_valid[7] & (!flush_valid[3] | east_south_first));
    assign pick_valid = pick_south ? flush_valid[7] : flush_valid[3];
    assign pick_data = pick_south ? flush_data[7*147 +: 147] : flush_data[3*147 +: 147];
    assign take = pick_valid & (!east_held | page_ready);
    assign flush_ready[3] = take & !pick_south;
    assign flush_ready[7] = take & pick_south;
    assign page_valid = east_held & pick_valid;

    always @(posedge clk_core) begin
        if (!reset_n) begin
            east_held <= 1'b0;
            east_from_south <= 1'b0;
            east_south_first <= 1'b0;
        end else if (take & !east_held) begin
            east_held <= 1'b1;
            east_from_south <= pick_south;
        end else if (take) begin
            east_held <= 1'b0;
            east_south_first <= !east_from_south;
        end
    end

    zmc_clock_gate u_beat0_gate (
        .clk         (clk_core),
        .enable      ((take & !east_held) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (beat0_clk)
    );

    always @(posedge beat0_clk) begin
        east_beat0 <= pick_data[143:0];
    end

    zmc_spine_skid #(.WIDTH(291)) u_fbe_flush (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (1'b0),
        .in_valid  (page_valid),
        .in_ready  (page_ready),
        .in_data   ({pick_data, east_beat0}),
        .out_valid (fbe_flush_valid),
        .out_ready (fbe_flush_ready),
        .out_data  (page_out)
    );

    assign fbe_flush_data = page_out[287:0];

    // flush acknowledgement back to the sending slice
    reg       ack_strobe;
    reg [2:0] ack_slice;
    reg [7:0] ack_central;
    reg [7:0] ack_spine;

    always @(posedge clk_core) begin
        ack_slice <= page_out[290:288];
    end

    always @(posedge clk_core) begin
        if (!reset_n) begin
            ack_strobe <= 1'b0;
            ack_central <= 8'b0;
            ack_spine <= 8'b0;
        end else begin
            ack_strobe <= fbe_flush_valid & fbe_flush_ready;
            ack_central <= {8{ack_strobe}} & (8'b1 << ack_slice);
            ack_spine <= ack_central;
        end
    end

    assign slice_flush_ack = ack_spine;

endmodule
