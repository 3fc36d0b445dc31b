// Zone-hash distributor from the host, read-path and back-end ports to the
// eight slices. Each port has a two-entry skid buffer, then one central
// register per slice and one spine register beside the slice, both one entry
// deep, where the bus is cut down to the slice's fields. Fill pages are split
// into two beats at the east port by one central page register shared by all
// slices, so only a beat crosses the spine. Configuration reaches every slice
// through its own spine register.
module zmc_distributor (
    input  wire            clk_core,
    input  wire            reset_n,
    input  wire            scan_en,
    input  wire            hold,

    input  wire            host_cmd_valid,
    output wire            host_cmd_ready,
    input  wire [127:0]    host_cmd_data,
    input  wire            fbe_cpl_valid,
    output wire            fbe_cpl_ready,
    input  wire [63:0]     fbe_cpl_data,
    input  wire            rdp_lkp_valid,
    output wire            rdp_lkp_ready,
    input  wire [63:0]     rdp_lkp_data,
    input  wire            fbe_fill_valid,
    output wire            fbe_fill_ready,
    input  wire [287:0]    fbe_fill_data,

    input  wire [17:0]     cfg_zone_cap,
    input  wire [8:0]      cfg_flush_high,
    input  wire [8:0]      cfg_flush_low,
    input  wire            cfg_update,

    output wire [7:0]      slice_cmd_valid,
    input  wire [7:0]      slice_cmd_ready,
    output wire [8*52-1:0] slice_cmd_data,
    output wire [7:0]      slice_cpl_valid,
    input  wire [7:0]      slice_cpl_ready,
    output wire [8*61-1:0] slice_cpl_data,
    output wire [7:0]      slice_lkp_valid,
    input  wire [7:0]      slice_lkp_ready,
    output wire [8*42-1:0] slice_lkp_data,
    output wire [7:0]      slice_fill_valid,
    input  wire [7:0]      slice_fill_ready,
    output wire [7:0]      slice_fill_last,
    output wire [8*144-1:0] slice_fill_data,

    output wire [8*18-1:0] slice_cfg_zone_cap,
    output wire [8*9-1:0]  slice_cfg_flush_high,
    output wire [8*9-1:0]  slice_cfg_flush_low,
    output wire [7:0]      slice_cfg_update
);

    // port skid buffers
    wire         cmd_valid;
    wire         cmd_ready;
    wire [54:0]  cmd_data;
    wire         cpl_valid;
    wire         cpl_ready;
    wire [63:0]  cpl_data;
    wire         lkp_valid;
    wire         lkp_ready;
    wire [44:0]  lkp_data;
    wire         fill_valid;
    wire         fill_ready;
    wire [287:0] fill_data;

    zmc_spine_skid #(.WIDTH(55)) u_cmd_skid (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (hold),
        .in_valid  (host_cmd_valid),
        .in_ready  (host_cmd_ready),
        .in_data   (host_cmd_data[54:0]),
        .out_valid (cmd_valid),
        .out_ready (cmd_ready),
        .out_data  (cmd_data)
    );

    zmc_spine_skid #(.WIDTH(64)) u_cpl_skid (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (hold),
        .in_valid  (fbe_cpl_valid),
        .in_ready  (fbe_cpl_ready),
        .in_data   (fbe_cpl_data),
        .out_valid (cpl_valid),
        .out_ready (cpl_ready),
        .out_data  (cpl_data)
    );

    zmc_spine_skid #(.WIDTH(45)) u_lkp_skid (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (hold),
        .in_valid  (rdp_lkp_valid),
        .in_ready  (rdp_lkp_ready),
        .in_data   (rdp_lkp_data[44:0]),
        .out_valid (lkp_valid),
        .out_ready (lkp_ready),
        .out_data  (lkp_data)
    );

    zmc_spine_skid #(.WIDTH(288)) u_fill_skid (
        .clk       (clk_core),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .hold      (hold),
        .in_valid  (fbe_fill_valid),
        .in_ready  (fbe_fill_ready),
        .in_data   (fbe_fill_data),
        .out_valid (fill_valid),
        .out_ready (fill_ready),
        .out_data  (fill_data)
    );

    // zone hash
    wire [10:0] cmd_zone;
    wire [10:0] cpl_zone;
    wire [10:0] lkp_zone;
    wire [10:0] fill_zone;
    wire [2:0]  cmd_slice;
    wire [2:0]  cpl_slice;
    wire [2:0]  lkp_slice;
    wire [2:0]  fill_slice;

    assign cmd_zone = cmd_data[30:20];
    assign cpl_zone = cpl_data[10:0];
    assign lkp_zone = lkp_data[26:16];
    assign fill_zone = fill_data[266:256];

    assign cmd_slice = cmd_zone[2:0] ^ cmd_zone[5:3] ^ cmd_zone[8:6];
    assign cpl_slice = cpl_zone[2:0] ^ cpl_zone[5:3] ^ cpl_zone[8:6];
    assign lkp_slice = lkp_zone[2:0] ^ lkp_zone[5:3] ^ lkp_zone[8:6];
    assign fill_slice = fill_zone[2:0] ^ fill_zone[5:3] ^ fill_zone[8:6];

    // fields kept for the slice
    wire [51:0]  cmd_fields;
    wire [60:0]  cpl_fields;
    wire [41:0]  lkp_fields;

    assign cmd_fields = {cmd_data[54:31], cmd_zone[10:3], cmd_data[19:0]};
    assign cpl_fields = {cpl_data[63:11], cpl_zone[10:3]};
    assign lkp_fields = {lkp_data[44:27], lkp_zone[10:3], lkp_data[15:0]};

    // central registers, one per slice and channel
    wire [7:0]      central_cmd_valid;
    wire [7:0]      central_cmd_ready;
    wire [8*52-1:0] central_cmd_data;
    wire [7:0]      central_cpl_valid;
    wire [7:0]      central_cpl_ready;
    wire [8*61-1:0] central_cpl_data;
    wire [7:0]      central_lkp_valid;
    wire [7:0]      central_lkp_ready;
    wire [8*42-1:0] central_lkp_data;

    assign cmd_ready = central_cmd_ready[cmd_slice];
    assign cpl_ready = central_cpl_ready[cpl_slice];
    assign lkp_ready = central_lkp_ready[lkp_slice];

    // spine side of the central registers
    wire [7:0] spine_cmd_ready;
    wire [7:0] spine_cpl_ready;
    wire [7:0] spine_lkp_ready;
    wire [7:0] spine_fill_ready;

    // fill pages, split into beats at the east port
    wire         beat_valid;
    wire         beat_ready;
    wire         beat_last;
    wire [143:0] beat_data;
    wire [2:0]   beat_slice;

    zmc_spine_split #(.WIDTH(144), .TARGET_WIDTH(3)) u_fill_split (
        .clk        (clk_core),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .in_valid   (fill_valid),
        .in_ready   (fill_ready),
        .in_data    (fill_data),
        .in_target  (fill_slice),
        .out_valid  (beat_valid),
        .out_ready  (beat_ready),
        .out_last   (beat_last),
        .out_data   (beat_data),
        .out_target (beat_slice)
    );

    assign beat_ready = spine_fill_ready[beat_slice];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slice
            wire         cfg_clk;
            reg  [17:0]  zone_cap;
            reg  [8:0]   flush_high;
            reg  [8:0]   flush_low;
            reg          update;

            // command
            zmc_spine_hop #(.WIDTH(52)) u_central_cmd (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (cmd_valid & (cmd_slice == k)),
                .in_ready  (central_cmd_ready[k]),
                .in_data   (cmd_fields),
                .out_valid (central_cmd_valid[k]),
                .out_ready (spine_cmd_ready[k]),
                .out_data  (central_cmd_data[k*52 +: 52])
            );

            zmc_spine_hop #(.WIDTH(52)) u_spine_cmd (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (central_cmd_valid[k]),
                .in_ready  (spine_cmd_ready[k]),
                .in_data   (central_cmd_data[k*52 +: 52]),
                .out_valid (slice_cmd_valid[k]),
                .out_ready (slice_cmd_ready[k]),
                .out_data  (slice_cmd_data[k*52 +: 52])
            );

            // completion
            zmc_spine_hop #(.WIDTH(61)) u_central_cpl (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (cpl_valid & (cpl_slice == k)),
                .in_ready  (central_cpl_ready[k]),
                .in_data   (cpl_fields),
                .out_valid (central_cpl_valid[k]),
                .out_ready (spine_cpl_ready[k]),
                .out_data  (central_cpl_data[k*61 +: 61])
            );

            zmc_spine_hop #(.WIDTH(61)) u_spine_cpl (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (central_cpl_valid[k]),
                .in_ready  (spine_cpl_ready[k]),
                .in_data   (central_cpl_data[k*61 +: 61]),
                .out_valid (slice_cpl_valid[k]),
                .out_ready (slice_cpl_ready[k]),
                .out_data  (slice_cpl_data[k*61 +: 61])
            );

            // lookup
            zmc_spine_hop #(.WIDTH(42)) u_central_lkp (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (lkp_valid & (lkp_slice == k)),
                .in_ready  (central_lkp_ready[k]),
                .in_data   (lkp_fields),
                .out_valid (central_lkp_valid[k]),
                .out_ready (spine_lkp_ready[k]),
                .out_data  (central_lkp_data[k*42 +: 42])
            );

            zmc_spine_hop #(.WIDTH(42)) u_spine_lkp (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (central_lkp_valid[k]),
                .in_ready  (spine_lkp_ready[k]),
                .in_data   (central_lkp_data[k*42 +: 42]),
                .out_valid (slice_lkp_valid[k]),
                .out_ready (slice_lkp_ready[k]),
                .out_data  (slice_lkp_data[k*42 +: 42])
            );

            // fill beat
            zmc_spine_hop #(.WIDTH(145)) u_spine_fill (
                .clk       (clk_core),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (beat_valid & (beat_slice == k)),
                .in_ready  (spine_fill_ready[k]),
                .in_data   ({beat_last, beat_data}),
                .out_valid (slice_fill_valid[k]),
                .out_ready (slice_fill_ready[k]),
                .out_data  ({slice_fill_last[k], slice_fill_data[k*144 +: 144]})
            );

            // configuration, reloaded on every update and throughout reset
            zmc_clock_gate u_cfg_gate (
                .clk         (clk_core),
                .enable      (cfg_update | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (cfg_clk)
            );

            always @(posedge cfg_clk) begin
                zone_cap <= cfg_zone_cap;
                flush_high <= cfg_flush_high;
                flush_low <= cfg_flush_low;
            end

            always @(posedge clk_core) begin
                if (!reset_n)
                    update <= 1'b0;
                else
                    update <= cfg_update;
            end

            assign slice_cfg_zone_cap[k*18 +: 18] = zone_cap;
            assign slice_cfg_flush_high[k*9 +: 9] = flush_high;
            assign slice_cfg_flush_low[k*9 +: 9] = flush_low;
            assign slice_cfg_update[k] = update;
        end
    endgenerate

endmodule
