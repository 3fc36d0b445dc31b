// Zone map cache top level: spine logic and the eight slices
module zmc_top (
    input  wire         clk_core,
    input  wire         clk_axil,
    input  wire         rst_core_n,
    input  wire         rst_axil_n,

    input  wire         host_cmd_valid,
    output wire         host_cmd_ready,
    input  wire [127:0] host_cmd_data,
    output wire         host_resp_valid,
    input  wire         host_resp_ready,
    output wire [63:0]  host_resp_data,

    input  wire         rdp_lkp_valid,
    output wire         rdp_lkp_ready,
    input  wire [63:0]  rdp_lkp_data,
    output wire         rdp_res_valid,
    input  wire         rdp_res_ready,
    output wire [95:0]  rdp_res_data,

    input  wire         fbe_cpl_valid,
    output wire         fbe_cpl_ready,
    input  wire [63:0]  fbe_cpl_data,
    input  wire         fbe_fill_valid,
    output wire         fbe_fill_ready,
    input  wire [287:0] fbe_fill_data,
    output wire         fbe_flush_valid,
    input  wire         fbe_flush_ready,
    output wire [287:0] fbe_flush_data,

    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire [2:0]   axil_awprot,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    input  wire [2:0]   axil_arprot,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,

    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // resets
    wire       core_reset_n;
    wire       axil_reset_n;
    reg  [7:0] slice_reset_n;
    reg        core_busy;

    zmc_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_reset_n)
    );

    zmc_reset_sync u_axil_reset_sync (
        .clk       (clk_axil),
        .rst_in_n  (rst_axil_n),
        .rst_out_n (axil_reset_n)
    );

    // Each slice gets the synchronized reset through its own register,
    // placed beside the slice, so the reset net is never one long wire.
    always @(posedge clk_core) begin
        slice_reset_n <= {8{core_reset_n}};
    end

    // slice buses
    wire [7:0]       slice_cmd_valid;
    wire [7:0]       slice_cmd_ready;
    wire [8*52-1:0]  slice_cmd_data;
    wire [7:0]       slice_cpl_valid;
    wire [7:0]       slice_cpl_ready;
    wire [8*61-1:0]  slice_cpl_data;
    wire [7:0]       slice_lkp_valid;
    wire [7:0]       slice_lkp_ready;
    wire [8*42-1:0]  slice_lkp_data;
    wire [7:0]       slice_fill_valid;
    wire [7:0]       slice_fill_ready;
    wire [7:0]       slice_fill_last;
    wire [8*144-1:0] slice_fill_data;
    wire [7:0]       slice_aresp_valid;
    wire [7:0]       slice_aresp_ready;
    wire [8*45-1:0]  slice_aresp_data;
    wire [7:0]       slice_lres_valid;
    wire [7:0]       slice_lres_ready;
    wire [8*84-1:0]  slice_lres_data;
    wire [7:0]       slice_flush_valid;
    wire [7:0]       slice_flush_ready;
    wire [7:0]       slice_flush_last;
    wire [8*144-1:0] slice_flush_data;
    wire [7:0]       slice_flush_ack;
    wire [8*18-1:0]  slice_cfg_zone_cap;
    wire [8*9-1:0]   slice_cfg_flush_high;
    wire [8*9-1:0]   slice_cfg_flush_low;
    wire [7:0]       slice_cfg_update;
    wire [7:0]       slice_evt_cmd_ok;
    wire [7:0]       slice_evt_cmd_retry;
    wire [7:0]       slice_evt_cpl_dropped;
    wire [7:0]       slice_evt_extent_conflict;
    wire [7:0]       slice_evt_fill_dropped;
    wire [7:0]       slice_evt_lookup_miss;
    wire [7:0]       slice_busy;

    // Core-side port readies stay low from reset until every slice has
    // finished its sweep.
    always @(posedge clk_core) begin
        core_busy <= !core_reset_n | (|slice_busy);
    end

    // configuration and counters
    wire [4:0]  cfg_zone_shift;
    wire [17:0] cfg_zone_cap;
    wire [8:0]  cfg_flush_high;
    wire [8:0]  cfg_flush_low;
    wire        cfg_update;
    wire [31:0] count_cmd_ok;
    wire [31:0] count_cmd_retry;
    wire [31:0] count_cpl_dropped;
    wire [31:0] count_extent_conflict;
    wire [31:0] count_fill_dropped;
    wire [31:0] count_lookup_miss;

    zmc_regs u_regs (
        .clk_axil              (clk_axil),
        .clk_core              (clk_core),
        .axil_reset_n          (axil_reset_n),
        .core_reset_n          (core_reset_n),
        .core_busy             (core_busy),
        .scan_en               (scan_en),
        .axil_awvalid          (axil_awvalid),
        .axil_awready          (axil_awready),
        .axil_awaddr           (axil_awaddr),
        .axil_wvalid           (axil_wvalid),
        .axil_wready           (axil_wready),
        .axil_wdata            (axil_wdata),
        .axil_wstrb            (axil_wstrb),
        .axil_bvalid           (axil_bvalid),
        .axil_bready           (axil_bready),
        .axil_bresp            (axil_bresp),
        .axil_arvalid          (axil_arvalid),
        .axil_arready          (axil_arready),
        .axil_araddr           (axil_araddr),
        .axil_rvalid           (axil_rvalid),
        .axil_rready           (axil_rready),
        .axil_rdata            (axil_rdata),
        .axil_rresp            (axil_rresp),
        .count_cmd_ok          (count_cmd_ok),
        .count_cmd_retry       (count_cmd_retry),
        .count_cpl_dropped     (count_cpl_dropped),
        .count_extent_conflict (count_extent_conflict),
        .count_fill_dropped    (count_fill_dropped),
        .count_lookup_miss     (count_lookup_miss),
        .cfg_zone_shift        (cfg_zone_shift),
        .cfg_zone_cap          (cfg_zone_cap),
        .cfg_flush_high        (cfg_flush_high),
        .cfg_flush_low         (cfg_flush_low),
        .cfg_update            (cfg_update)
    );

    zmc_counters u_counters (
        .clk_core              (clk_core),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .evt_cmd_ok            (slice_evt_cmd_ok),
        .evt_cmd_retry         (slice_evt_cmd_retry),
        .evt_cpl_dropped       (slice_evt_cpl_dropped),
        .evt_extent_conflict   (slice_evt_extent_conflict),
        .evt_fill_dropped      (slice_evt_fill_dropped),
        .evt_lookup_miss       (slice_evt_lookup_miss),
        .count_cmd_ok          (count_cmd_ok),
        .count_cmd_retry       (count_cmd_retry),
        .count_cpl_dropped     (count_cpl_dropped),
        .count_extent_conflict (count_extent_conflict),
        .count_fill_dropped    (count_fill_dropped),
        .count_lookup_miss     (count_lookup_miss)
    );

    // requests to the slices
    zmc_distributor u_distributor (
        .clk_core             (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .hold                 (core_busy),
        .host_cmd_valid       (host_cmd_valid),
        .host_cmd_ready       (host_cmd_ready),
        .host_cmd_data        (host_cmd_data),
        .fbe_cpl_valid        (fbe_cpl_valid),
        .fbe_cpl_ready        (fbe_cpl_ready),
        .fbe_cpl_data         (fbe_cpl_data),
        .rdp_lkp_valid        (rdp_lkp_valid),
        .rdp_lkp_ready        (rdp_lkp_ready),
        .rdp_lkp_data         (rdp_lkp_data),
        .fbe_fill_valid       (fbe_fill_valid),
        .fbe_fill_ready       (fbe_fill_ready),
        .fbe_fill_data        (fbe_fill_data),
        .cfg_zone_cap         (cfg_zone_cap),
        .cfg_flush_high       (cfg_flush_high),
        .cfg_flush_low        (cfg_flush_low),
        .cfg_update           (cfg_update),
        .slice_cmd_valid      (slice_cmd_valid),
        .slice_cmd_ready      (slice_cmd_ready),
        .slice_cmd_data       (slice_cmd_data),
        .slice_cpl_valid      (slice_cpl_valid),
        .slice_cpl_ready      (slice_cpl_ready),
        .slice_cpl_data       (slice_cpl_data),
        .slice_lkp_valid      (slice_lkp_valid),
        .slice_lkp_ready      (slice_lkp_ready),
        .slice_lkp_data       (slice_lkp_data),
        .slice_fill_valid     (slice_fill_valid),
        .slice_fill_ready     (slice_fill_ready),
        .slice_fill_last      (slice_fill_last),
        .slice_fill_data      (slice_fill_data),
        .slice_cfg_zone_cap   (slice_cfg_zone_cap),
        .slice_cfg_flush_high (slice_cfg_flush_high),
        .slice_cfg_flush_low  (slice_cfg_flush_low),
        .slice_cfg_update     (slice_cfg_update)
    );

    // responses from the slices
    zmc_merger u_merger (
        .clk_core          (clk_core),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .cfg_zone_shift    (cfg_zone_shift),
        .slice_aresp_valid (slice_aresp_valid),
        .slice_aresp_ready (slice_aresp_ready),
        .slice_aresp_data  (slice_aresp_data),
        .slice_lres_valid  (slice_lres_valid),
        .slice_lres_ready  (slice_lres_ready),
        .slice_lres_data   (slice_lres_data),
        .slice_flush_valid (slice_flush_valid),
        .slice_flush_ready (slice_flush_ready),
        .slice_flush_last  (slice_flush_last),
        .slice_flush_data  (slice_flush_data),
        .slice_flush_ack   (slice_flush_ack),
        .host_resp_valid   (host_resp_valid),
        .host_resp_ready   (host_resp_ready),
        .host_resp_data    (host_resp_data),
        .rdp_res_valid     (rdp_res_valid),
        .rdp_res_ready     (rdp_res_ready),
        .rdp_res_data      (rdp_res_data),
        .fbe_flush_valid   (fbe_flush_valid),
        .fbe_flush_ready   (fbe_flush_ready),
        .fbe_flush_data    (fbe_flush_data)
    );

    // Scan chains run through the four slices of a row in order. The flow
    // inserts the spine flops ahead of them, and chain 16 on clk_axil.
    wire [7:0] scan_north_0;
    wire [7:0] scan_north_1;
    wire [7:0] scan_north_2;
    wire [7:0] scan_south_4;
    wire [7:0] scan_south_5;
    wire [7:0] scan_south_6;

    assign scan_out[16] = scan_in[16];

    // north row, west to east
    zmc_slice u_slice0 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[0]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[7:0]),
        .scan_out            (scan_north_0),
        .cmd_valid           (slice_cmd_valid[0]),
        .cmd_ready           (slice_cmd_ready[0]),
        .cmd_data            (slice_cmd_data[0*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[0]),
        .cpl_ready           (slice_cpl_ready[0]),
        .cpl_data            (slice_cpl_data[0*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[0]),
        .lkp_ready           (slice_lkp_ready[0]),
        .lkp_data            (slice_lkp_data[0*42 +: 42]),
        .fill_valid          (slice_fill_valid[0]),
        .fill_ready          (slice_fill_ready[0]),
        .fill_last           (slice_fill_last[0]),
        .fill_data           (slice_fill_data[0*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[0]),
        .aresp_ready         (slice_aresp_ready[0]),
        .aresp_data          (slice_aresp_data[0*45 +: 45]),
        .lres_valid          (slice_lres_valid[0]),
        .lres_ready          (slice_lres_ready[0]),
        .lres_data           (slice_lres_data[0*84 +: 84]),
        .flush_valid         (slice_flush_valid[0]),
        .flush_ready         (slice_flush_ready[0]),
        .flush_last          (slice_flush_last[0]),
        .flush_data          (slice_flush_data[0*144 +: 144]),
        .flush_ack           (slice_flush_ack[0]),
        .cfg_zone_cap        (slice_cfg_zone_cap[0*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[0*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[0*9 +: 9]),
        .cfg_update          (slice_cfg_update[0]),
        .evt_cmd_ok          (slice_evt_cmd_ok[0]),
        .evt_cmd_retry       (slice_evt_cmd_retry[0]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[0]),
        .evt_extent_conflict (slice_evt_extent_conflict[0]),
        .evt_fill_dropped    (slice_evt_fill_dropped[0]),
        .evt_lookup_miss     (slice_evt_lookup_miss[0]),
        .busy                (slice_busy[0])
    );

    zmc_slice u_slice1 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[1]),
        .scan_en             (scan_en),
        .scan_in             (scan_north_0),
        .scan_out            (scan_north_1),
        .cmd_valid           (slice_cmd_valid[1]),
        .cmd_ready           (slice_cmd_ready[1]),
        .cmd_data            (slice_cmd_data[1*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[1]),
        .cpl_ready           (slice_cpl_ready[1]),
        .cpl_data            (slice_cpl_data[1*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[1]),
        .lkp_ready           (slice_lkp_ready[1]),
        .lkp_data            (slice_lkp_data[1*42 +: 42]),
        .fill_valid          (slice_fill_valid[1]),
        .fill_ready          (slice_fill_ready[1]),
        .fill_last           (slice_fill_last[1]),
        .fill_data           (slice_fill_data[1*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[1]),
        .aresp_ready         (slice_aresp_ready[1]),
        .aresp_data          (slice_aresp_data[1*45 +: 45]),
        .lres_valid          (slice_lres_valid[1]),
        .lres_ready          (slice_lres_ready[1]),
        .lres_data           (slice_lres_data[1*84 +: 84]),
        .flush_valid         (slice_flush_valid[1]),
        .flush_ready         (slice_flush_ready[1]),
        .flush_last          (slice_flush_last[1]),
        .flush_data          (slice_flush_data[1*144 +: 144]),
        .flush_ack           (slice_flush_ack[1]),
        .cfg_zone_cap        (slice_cfg_zone_cap[1*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[1*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[1*9 +: 9]),
        .cfg_update          (slice_cfg_update[1]),
        .evt_cmd_ok          (slice_evt_cmd_ok[1]),
        .evt_cmd_retry       (slice_evt_cmd_retry[1]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[1]),
        .evt_extent_conflict (slice_evt_extent_conflict[1]),
        .evt_fill_dropped    (slice_evt_fill_dropped[1]),
        .evt_lookup_miss     (slice_evt_lookup_miss[1]),
        .busy                (slice_busy[1])
    );

    zmc_slice u_slice2 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[2]),
        .scan_en             (scan_en),
        .scan_in             (scan_north_1),
        .scan_out            (scan_north_2),
        .cmd_valid           (slice_cmd_valid[2]),
        .cmd_ready           (slice_cmd_ready[2]),
        .cmd_data            (slice_cmd_data[2*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[2]),
        .cpl_ready           (slice_cpl_ready[2]),
        .cpl_data            (slice_cpl_data[2*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[2]),
        .lkp_ready           (slice_lkp_ready[2]),
        .lkp_data            (slice_lkp_data[2*42 +: 42]),
        .fill_valid          (slice_fill_valid[2]),
        .fill_ready          (slice_fill_ready[2]),
        .fill_last           (slice_fill_last[2]),
        .fill_data           (slice_fill_data[2*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[2]),
        .aresp_ready         (slice_aresp_ready[2]),
        .aresp_data          (slice_aresp_data[2*45 +: 45]),
        .lres_valid          (slice_lres_valid[2]),
        .lres_ready          (slice_lres_ready[2]),
        .lres_data           (slice_lres_data[2*84 +: 84]),
        .flush_valid         (slice_flush_valid[2]),
        .flush_ready         (slice_flush_ready[2]),
        .flush_last          (slice_flush_last[2]),
        .flush_data          (slice_flush_data[2*144 +: 144]),
        .flush_ack           (slice_flush_ack[2]),
        .cfg_zone_cap        (slice_cfg_zone_cap[2*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[2*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[2*9 +: 9]),
        .cfg_update          (slice_cfg_update[2]),
        .evt_cmd_ok          (slice_evt_cmd_ok[2]),
        .evt_cmd_retry       (slice_evt_cmd_retry[2]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[2]),
        .evt_extent_conflict (slice_evt_extent_conflict[2]),
        .evt_fill_dropped    (slice_evt_fill_dropped[2]),
        .evt_lookup_miss     (slice_evt_lookup_miss[2]),
        .busy                (slice_busy[2])
    );

    zmc_slice u_slice3 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[3]),
        .scan_en             (scan_en),
        .scan_in             (scan_north_2),
        .scan_out            (scan_out[7:0]),
        .cmd_valid           (slice_cmd_valid[3]),
        .cmd_ready           (slice_cmd_ready[3]),
        .cmd_data            (slice_cmd_data[3*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[3]),
        .cpl_ready           (slice_cpl_ready[3]),
        .cpl_data            (slice_cpl_data[3*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[3]),
        .lkp_ready           (slice_lkp_ready[3]),
        .lkp_data            (slice_lkp_data[3*42 +: 42]),
        .fill_valid          (slice_fill_valid[3]),
        .fill_ready          (slice_fill_ready[3]),
        .fill_last           (slice_fill_last[3]),
        .fill_data           (slice_fill_data[3*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[3]),
        .aresp_ready         (slice_aresp_ready[3]),
        .aresp_data          (slice_aresp_data[3*45 +: 45]),
        .lres_valid          (slice_lres_valid[3]),
        .lres_ready          (slice_lres_ready[3]),
        .lres_data           (slice_lres_data[3*84 +: 84]),
        .flush_valid         (slice_flush_valid[3]),
        .flush_ready         (slice_flush_ready[3]),
        .flush_last          (slice_flush_last[3]),
        .flush_data          (slice_flush_data[3*144 +: 144]),
        .flush_ack           (slice_flush_ack[3]),
        .cfg_zone_cap        (slice_cfg_zone_cap[3*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[3*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[3*9 +: 9]),
        .cfg_update          (slice_cfg_update[3]),
        .evt_cmd_ok          (slice_evt_cmd_ok[3]),
        .evt_cmd_retry       (slice_evt_cmd_retry[3]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[3]),
        .evt_extent_conflict (slice_evt_extent_conflict[3]),
        .evt_fill_dropped    (slice_evt_fill_dropped[3]),
        .evt_lookup_miss     (slice_evt_lookup_miss[3]),
        .busy                (slice_busy[3])
    );

    // south row, west to east
    zmc_slice u_slice4 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[4]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[15:8]),
        .scan_out            (scan_south_4),
        .cmd_valid           (slice_cmd_valid[4]),
        .cmd_ready           (slice_cmd_ready[4]),
        .cmd_data            (slice_cmd_data[4*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[4]),
        .cpl_ready           (slice_cpl_ready[4]),
        .cpl_data            (slice_cpl_data[4*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[4]),
        .lkp_ready           (slice_lkp_ready[4]),
        .lkp_data            (slice_lkp_data[4*42 +: 42]),
        .fill_valid          (slice_fill_valid[4]),
        .fill_ready          (slice_fill_ready[4]),
        .fill_last           (slice_fill_last[4]),
        .fill_data           (slice_fill_data[4*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[4]),
        .aresp_ready         (slice_aresp_ready[4]),
        .aresp_data          (slice_aresp_data[4*45 +: 45]),
        .lres_valid          (slice_lres_valid[4]),
        .lres_ready          (slice_lres_ready[4]),
        .lres_data           (slice_lres_data[4*84 +: 84]),
        .flush_valid         (slice_flush_valid[4]),
        .flush_ready         (slice_flush_ready[4]),
        .flush_last          (slice_flush_last[4]),
        .flush_data          (slice_flush_data[4*144 +: 144]),
        .flush_ack           (slice_flush_ack[4]),
        .cfg_zone_cap        (slice_cfg_zone_cap[4*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[4*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[4*9 +: 9]),
        .cfg_update          (slice_cfg_update[4]),
        .evt_cmd_ok          (slice_evt_cmd_ok[4]),
        .evt_cmd_retry       (slice_evt_cmd_retry[4]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[4]),
        .evt_extent_conflict (slice_evt_extent_conflict[4]),
        .evt_fill_dropped    (slice_evt_fill_dropped[4]),
        .evt_lookup_miss     (slice_evt_lookup_miss[4]),
        .busy                (slice_busy[4])
    );

    zmc_slice u_slice5 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[5]),
        .scan_en             (scan_en),
        .scan_in             (scan_south_4),
        .scan_out            (scan_south_5),
        .cmd_valid           (slice_cmd_valid[5]),
        .cmd_ready           (slice_cmd_ready[5]),
        .cmd_data            (slice_cmd_data[5*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[5]),
        .cpl_ready           (slice_cpl_ready[5]),
        .cpl_data            (slice_cpl_data[5*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[5]),
        .lkp_ready           (slice_lkp_ready[5]),
        .lkp_data            (slice_lkp_data[5*42 +: 42]),
        .fill_valid          (slice_fill_valid[5]),
        .fill_ready          (slice_fill_ready[5]),
        .fill_last           (slice_fill_last[5]),
        .fill_data           (slice_fill_data[5*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[5]),
        .aresp_ready         (slice_aresp_ready[5]),
        .aresp_data          (slice_aresp_data[5*45 +: 45]),
        .lres_valid          (slice_lres_valid[5]),
        .lres_ready          (slice_lres_ready[5]),
        .lres_data           (slice_lres_data[5*84 +: 84]),
        .flush_valid         (slice_flush_valid[5]),
        .flush_ready         (slice_flush_ready[5]),
        .flush_last          (slice_flush_last[5]),
        .flush_data          (slice_flush_data[5*144 +: 144]),
        .flush_ack           (slice_flush_ack[5]),
        .cfg_zone_cap        (slice_cfg_zone_cap[5*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[5*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[5*9 +: 9]),
        .cfg_update          (slice_cfg_update[5]),
        .evt_cmd_ok          (slice_evt_cmd_ok[5]),
        .evt_cmd_retry       (slice_evt_cmd_retry[5]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[5]),
        .evt_extent_conflict (slice_evt_extent_conflict[5]),
        .evt_fill_dropped    (slice_evt_fill_dropped[5]),
        .evt_lookup_miss     (slice_evt_lookup_miss[5]),
        .busy                (slice_busy[5])
    );

    zmc_slice u_slice6 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[6]),
        .scan_en             (scan_en),
        .scan_in             (scan_south_5),
        .scan_out            (scan_south_6),
        .cmd_valid           (slice_cmd_valid[6]),
        .cmd_ready           (slice_cmd_ready[6]),
        .cmd_data            (slice_cmd_data[6*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[6]),
        .cpl_ready           (slice_cpl_ready[6]),
        .cpl_data            (slice_cpl_data[6*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[6]),
        .lkp_ready           (slice_lkp_ready[6]),
        .lkp_data            (slice_lkp_data[6*42 +: 42]),
        .fill_valid          (slice_fill_valid[6]),
        .fill_ready          (slice_fill_ready[6]),
        .fill_last           (slice_fill_last[6]),
        .fill_data           (slice_fill_data[6*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[6]),
        .aresp_ready         (slice_aresp_ready[6]),
        .aresp_data          (slice_aresp_data[6*45 +: 45]),
        .lres_valid          (slice_lres_valid[6]),
        .lres_ready          (slice_lres_ready[6]),
        .lres_data           (slice_lres_data[6*84 +: 84]),
        .flush_valid         (slice_flush_valid[6]),
        .flush_ready         (slice_flush_ready[6]),
        .flush_last          (slice_flush_last[6]),
        .flush_data          (slice_flush_data[6*144 +: 144]),
        .flush_ack           (slice_flush_ack[6]),
        .cfg_zone_cap        (slice_cfg_zone_cap[6*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[6*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[6*9 +: 9]),
        .cfg_update          (slice_cfg_update[6]),
        .evt_cmd_ok          (slice_evt_cmd_ok[6]),
        .evt_cmd_retry       (slice_evt_cmd_retry[6]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[6]),
        .evt_extent_conflict (slice_evt_extent_conflict[6]),
        .evt_fill_dropped    (slice_evt_fill_dropped[6]),
        .evt_lookup_miss     (slice_evt_lookup_miss[6]),
        .busy                (slice_busy[6])
    );

    zmc_slice u_slice7 (
        .clk_core            (clk_core),
        .rst_core_n          (slice_reset_n[7]),
        .scan_en             (scan_en),
        .scan_in             (scan_south_6),
        .scan_out            (scan_out[15:8]),
        .cmd_valid           (slice_cmd_valid[7]),
        .cmd_ready           (slice_cmd_ready[7]),
        .cmd_data            (slice_cmd_data[7*52 +: 52]),
        .cpl_valid           (slice_cpl_valid[7]),
        .cpl_ready           (slice_cpl_ready[7]),
        .cpl_data            (slice_cpl_data[7*61 +: 61]),
        .lkp_valid           (slice_lkp_valid[7]),
        .lkp_ready           (slice_lkp_ready[7]),
        .lkp_data            (slice_lkp_data[7*42 +: 42]),
        .fill_valid          (slice_fill_valid[7]),
        .fill_ready          (slice_fill_ready[7]),
        .fill_last           (slice_fill_last[7]),
        .fill_data           (slice_fill_data[7*144 +: 144]),
        .aresp_valid         (slice_aresp_valid[7]),
        .aresp_ready         (slice_aresp_ready[7]),
        .aresp_data          (slice_aresp_data[7*45 +: 45]),
        .lres_valid          (slice_lres_valid[7]),
        .lres_ready          (slice_lres_ready[7]),
        .lres_data           (slice_lres_data[7*84 +: 84]),
        .flush_valid         (slice_flush_valid[7]),
        .flush_ready         (slice_flush_ready[7]),
        .flush_last          (slice_flush_last[7]),
        .flush_data          (slice_flush_data[7*144 +: 144]),
        .flush_ack           (slice_flush_ack[7]),
        .cfg_zone_cap        (slice_cfg_zone_cap[7*18 +: 18]),
        .cfg_flush_high      (slice_cfg_flush_high[7*9 +: 9]),
        .cfg_flush_low       (slice_cfg_flush_low[7*9 +: 9]),
        .cfg_update          (slice_cfg_update[7]),
        .evt_cmd_ok          (slice_evt_cmd_ok[7]),
        .evt_cmd_retry       (slice_evt_cmd_retry[7]),
        .evt_cpl_dropped     (slice_evt_cpl_dropped[7]),
        .evt_extent_conflict (slice_evt_extent_conflict[7]),
        .evt_fill_dropped    (slice_evt_fill_dropped[7]),
        .evt_lookup_miss     (slice_evt_lookup_miss[7]),
        .busy                (slice_busy[7])
    );

endmodule
