// Zone map cache slice: 256 zones, their completion windows and their extent-map cache.
// One operation is issued every two cycles and passes four stages (S0 read, S1
// check and merge, S2 scan and line write, S3 write-back). Everything but the
// boundary registers runs on the root-gated clock, which is enabled from flops.
module zmc_slice #(
    parameter WINDOW_BLOCKS = 256
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [51:0]  cmd_data,
    input  wire         cpl_valid,
    output wire         cpl_ready,
    input  wire [60:0]  cpl_data,
    input  wire         lkp_valid,
    output wire         lkp_ready,
    input  wire [41:0]  lkp_data,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire         fill_last,
    input  wire [143:0] fill_data,

    output wire         aresp_valid,
    input  wire         aresp_ready,
    output wire [44:0]  aresp_data,
    output wire         lres_valid,
    input  wire         lres_ready,
    output wire [83:0]  lres_data,
    output wire         flush_valid,
    input  wire         flush_ready,
    output wire         flush_last,
    output wire [143:0] flush_data,
    input  wire         flush_ack,

    input  wire [17:0]  cfg_zone_cap,
    input  wire [8:0]   cfg_flush_high,
    input  wire [8:0]   cfg_flush_low,
    input  wire         cfg_update,

    output wire         evt_cmd_ok,
    output wire         evt_cmd_retry,
    output wire         evt_cpl_dropped,
    output wire         evt_extent_conflict,
    output wire         evt_fill_dropped,
    output wire         evt_lookup_miss,

    output wire         busy
);

    localparam KIND_FLUSH = 4;

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // root clock gate
    wire clk_root;
    wire ingress_active;
    wire cache_active;
    wire queue_active;
    wire egress_active;

    zmc_clock_gate u_root_gate (
        .clk         (clk_core),
        .enable      (ingress_active | cache_active | queue_active | egress_active),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    // ingress and issue
    wire         cfg_load;
    wire         reset_n;
    wire         sweep_active;
    wire [7:0]   sweep_count;
    wire [1:0]   aresp_count;
    wire [1:0]   lres_count;
    wire [2:0]   credits_free;
    wire         flush_request;
    wire [5:0]   flush_set;
    wire [1:0]   flush_way;
    wire         iss_valid;
    wire [4:0]   iss_kind;
    wire [7:0]   iss_slot;
    wire [5:0]   iss_set;
    wire [1:0]   iss_credits;
    wire         s1_valid;
    wire [4:0]   s1_kind;
    wire [7:0]   s1_slot;
    wire [5:0]   s1_set;
    wire [1:0]   s1_way;
    wire [3:0]   s1_opcode;
    wire [15:0]  s1_tag;
    wire [17:0]  s1_offset;
    wire [5:0]   s1_blocks_m1;
    wire [34:0]  s1_base;
    wire [18:0]  s1_room;
    wire [8:0]   s1_window_room;
    wire [287:0] fill_page;

    zmc_ingress #(
        .WINDOW_BLOCKS (WINDOW_BLOCKS)
    ) u_ingress (
        .clk_core       (clk_core),
        .clk_root       (clk_root),
        .scan_en        (scan_en),
        .rst_core_n     (rst_core_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .lkp_valid      (lkp_valid),
        .lkp_ready      (lkp_ready),
        .lkp_data       (lkp_data),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_last      (fill_last),
        .fill_data      (fill_data),
        .cfg_zone_cap   (cfg_zone_cap),
        .cfg_update     (cfg_update),
        .cfg_load       (cfg_load),
        .aresp_count    (aresp_count),
        .lres_count     (lres_count),
        .credits_free   (credits_free),
        .flush_request  (flush_request),
        .flush_set      (flush_set),
        .flush_way      (flush_way),
        .reset_n        (reset_n),
        .busy           (busy),
        .sweep_active   (sweep_active),
        .sweep_count    (sweep_count),
        .iss_valid      (iss_valid),
        .iss_kind       (iss_kind),
        .iss_slot       (iss_slot),
        .iss_set        (iss_set),
        .iss_credits    (iss_credits),
        .s1_valid       (s1_valid),
        .s1_kind        (s1_kind),
        .s1_slot        (s1_slot),
        .s1_set         (s1_set),
        .s1_way         (s1_way),
        .s1_opcode      (s1_opcode),
        .s1_tag         (s1_tag),
        .s1_offset      (s1_offset),
        .s1_blocks_m1   (s1_blocks_m1),
        .s1_base        (s1_base),
        .s1_room        (s1_room),
        .s1_window_room (s1_window_room),
        .fill_page      (fill_page),
        .active         (ingress_active)
    );

    // zone state
    wire [17:0] s1_wp;
    wire [17:0] s1_dp;
    wire [23:0] s1_gen;
    wire        s1_below_dp;
    wire        s1_below_wp;
    wire        s1_at_dp;
    wire        s1_reset_ok;
    wire [2:0]  s1_status;
    wire [17:0] s1_position;
    wire        s1_cpl_accept;
    wire        s1_cpl_dropped;
    wire [17:0] s2_dp_new;
    wire        s2_page_cross;
    wire        s2_reach_wp;
    wire [9:0]  s2_dp_page;
    wire [9:0]  s2_last_page;
    wire        s2_in_flight;

    zmc_zone_state u_zone_state (
        .clk            (clk_root),
        .reset_n        (reset_n),
        .sweep_active   (sweep_active),
        .sweep_count    (sweep_count),
        .iss_valid      (iss_valid),
        .iss_kind       (iss_kind),
        .iss_slot       (iss_slot),
        .s1_valid       (s1_valid),
        .s1_kind        (s1_kind),
        .s1_slot        (s1_slot),
        .s1_opcode      (s1_opcode),
        .s1_offset      (s1_offset),
        .s1_blocks_m1   (s1_blocks_m1),
        .s1_room        (s1_room),
        .s1_window_room (s1_window_room),
        .s1_cpl_accept  (s1_cpl_accept),
        .s2_dp_new      (s2_dp_new),
        .s2_page_cross  (s2_page_cross),
        .s2_reach_wp    (s2_reach_wp),
        .s1_wp          (s1_wp),
        .s1_dp          (s1_dp),
        .s1_gen         (s1_gen),
        .s1_below_dp    (s1_below_dp),
        .s1_below_wp    (s1_below_wp),
        .s1_at_dp       (s1_at_dp),
        .s1_reset_ok    (s1_reset_ok),
        .s1_status      (s1_status),
        .s1_position    (s1_position),
        .s2_dp_page     (s2_dp_page),
        .s2_last_page   (s2_last_page),
        .s2_in_flight   (s2_in_flight)
    );

    // completion window
    zmc_window #(
        .WINDOW_BLOCKS (WINDOW_BLOCKS)
    ) u_window (
        .clk            (clk_root),
        .sweep_active   (sweep_active),
        .sweep_count    (sweep_count),
        .iss_valid      (iss_valid),
        .iss_kind       (iss_kind),
        .iss_slot       (iss_slot),
        .s1_valid       (s1_valid),
        .s1_kind        (s1_kind),
        .s1_slot        (s1_slot),
        .s1_offset      (s1_offset),
        .s1_dp          (s1_dp),
        .s1_wp          (s1_wp),
        .s1_below_dp    (s1_below_dp),
        .s1_below_wp    (s1_below_wp),
        .s1_reset_ok    (s1_reset_ok),
        .s1_cpl_accept  (s1_cpl_accept),
        .s1_cpl_dropped (s1_cpl_dropped),
        .s2_dp_new      (s2_dp_new),
        .s2_page_cross  (s2_page_cross),
        .s2_reach_wp    (s2_reach_wp)
    );

    // map cache
    wire         s1_queue_hit;
    wire         flush_active;
    wire         s1_fill_dropped;
    wire [1:0]   s1_credit_return;
    wire [2:0]   s2_lookup_status;
    wire [34:0]  s2_lookup_address;
    wire         s2_lookup_miss;
    wire         s2_conflict;
    wire         s2_credit_return;
    wire         s2_write_first;
    wire         s2_write_second;
    wire [1:0]   s2_push_count;
    wire [261:0] s2_page_first;
    wire [261:0] s2_page_second;
    wire [8:0]   dirty_count;

    zmc_map_cache u_map_cache (
        .clk               (clk_root),
        .reset_n           (reset_n),
        .sweep_active      (sweep_active),
        .sweep_count       (sweep_count),
        .iss_valid         (iss_valid),
        .iss_kind          (iss_kind),
        .iss_set           (iss_set),
        .s1_valid          (s1_valid),
        .s1_kind           (s1_kind),
        .s1_slot           (s1_slot),
        .s1_set            (s1_set),
        .s1_way            (s1_way),
        .s1_offset         (s1_offset),
        .s1_base           (s1_base),
        .s1_gen            (s1_gen),
        .s1_below_dp       (s1_below_dp),
        .s1_below_wp       (s1_below_wp),
        .s1_at_dp          (s1_at_dp),
        .s1_reset_ok       (s1_reset_ok),
        .s1_cpl_accept     (s1_cpl_accept),
        .s1_queue_hit      (s1_queue_hit),
        .fill_page         (fill_page),
        .s2_page_cross     (s2_page_cross),
        .s2_in_flight      (s2_in_flight),
        .s2_dp_page        (s2_dp_page),
        .s2_last_page      (s2_last_page),
        .flush_active      (flush_active),
        .flush_request     (flush_request),
        .flush_set         (flush_set),
        .flush_way         (flush_way),
        .s1_fill_dropped   (s1_fill_dropped),
        .s1_credit_return  (s1_credit_return),
        .s2_lookup_status  (s2_lookup_status),
        .s2_lookup_address (s2_lookup_address),
        .s2_lookup_miss    (s2_lookup_miss),
        .s2_conflict       (s2_conflict),
        .s2_credit_return  (s2_credit_return),
        .s2_write_first    (s2_write_first),
        .s2_write_second   (s2_write_second),
        .s2_push_count     (s2_push_count),
        .s2_page_first     (s2_page_first),
        .s2_page_second    (s2_page_second),
        .dirty_count       (dirty_count),
        .active            (cache_active)
    );

    // flush queue and flush engine control
    zmc_flush_queue u_flush_queue (
        .clk_core         (clk_core),
        .clk              (clk_root),
        .reset_n          (reset_n),
        .cfg_load         (cfg_load),
        .cfg_flush_high   (cfg_flush_high),
        .cfg_flush_low    (cfg_flush_low),
        .dirty_count      (dirty_count),
        .s1_engine        (s1_valid & s1_kind[KIND_FLUSH]),
        .flush_active     (flush_active),
        .iss_credits      (iss_credits),
        .s1_credit_return (s1_credit_return),
        .s2_credit_return (s2_credit_return),
        .credits_free     (credits_free),
        .s2_write_first   (s2_write_first),
        .s2_write_second  (s2_write_second),
        .s2_push_count    (s2_push_count),
        .s2_page_first    (s2_page_first),
        .s2_page_second   (s2_page_second),
        .s1_slot          (s1_slot),
        .s1_page          (s1_offset[17:8]),
        .s1_queue_hit     (s1_queue_hit),
        .flush_valid      (flush_valid),
        .flush_ready      (flush_ready),
        .flush_last       (flush_last),
        .flush_data       (flush_data),
        .flush_ack        (flush_ack),
        .active           (queue_active)
    );

    // responses and events
    zmc_egress u_egress (
        .clk                 (clk_root),
        .reset_n             (reset_n),
        .s1_valid            (s1_valid),
        .s1_kind             (s1_kind),
        .s1_tag              (s1_tag),
        .s1_slot             (s1_slot),
        .s1_offset           (s1_offset),
        .s1_status           (s1_status),
        .s1_position         (s1_position),
        .s1_gen              (s1_gen[3:0]),
        .s1_cpl_dropped      (s1_cpl_dropped),
        .s1_fill_dropped     (s1_fill_dropped),
        .s2_lookup_status    (s2_lookup_status),
        .s2_lookup_address   (s2_lookup_address),
        .s2_lookup_miss      (s2_lookup_miss),
        .s2_conflict         (s2_conflict),
        .aresp_valid         (aresp_valid),
        .aresp_ready         (aresp_ready),
        .aresp_data          (aresp_data),
        .lres_valid          (lres_valid),
        .lres_ready          (lres_ready),
        .lres_data           (lres_data),
        .aresp_count         (aresp_count),
        .lres_count          (lres_count),
        .evt_cmd_ok          (evt_cmd_ok),
        .evt_cmd_retry       (evt_cmd_retry),
        .evt_cpl_dropped     (evt_cpl_dropped),
        .evt_extent_conflict (evt_extent_conflict),
        .evt_fill_dropped    (evt_fill_dropped),
        .evt_lookup_miss     (evt_lookup_miss),
        .active              (egress_active)
    );

endmodule
