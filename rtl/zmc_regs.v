// AXI4-Lite register block on clk_axil. Address and data are taken
// independently, one write and one read at a time, and every register is
// decoded from captured copies, so responses leave one cycle after the last
// request beat. Configuration takes its reset values only while both clock
// domains are in reset, and a configuration write is passed to clk_core as a
// toggle that is turned back into a one-cycle update strobe there.
module zmc_regs (
    input  wire        clk_axil,
    input  wire        clk_core,
    input  wire        axil_reset_n,
    input  wire        core_reset_n,
    input  wire        core_busy,
    input  wire        scan_en,

    input  wire        axil_awvalid,
    output reg         axil_awready,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_wvalid,
    output reg         axil_wready,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    output reg         axil_bvalid,
    input  wire        axil_bready,
    output reg  [1:0]  axil_bresp,
    input  wire        axil_arvalid,
    output reg         axil_arready,
    input  wire [11:0] axil_araddr,
    output reg         axil_rvalid,
    input  wire        axil_rready,
    output reg  [31:0] axil_rdata,
    output reg  [1:0]  axil_rresp,

    input  wire [31:0] count_cmd_ok,
    input  wire [31:0] count_cmd_retry,
    input  wire [31:0] count_cpl_dropped,
    input  wire [31:0] count_extent_conflict,
    input  wire [31:0] count_fill_dropped,
    input  wire [31:0] count_lookup_miss,

    output reg  [4:0]  cfg_zone_shift,
    output reg  [17:0] cfg_zone_cap,
    output reg  [8:0]  cfg_flush_high,
    output reg  [8:0]  cfg_flush_low,
    output reg         cfg_update
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // channel state
    reg         aw_full;
    reg         w_full;
    reg         ar_full;
    reg  [9:0]  aw_word;
    reg  [17:0] w_data;
    reg  [2:0]  w_strb;
    reg  [9:0]  ar_word;

    wire        aw_fire;
    wire        w_fire;
    wire        ar_fire;
    wire        write_now;
    wire        read_now;
    wire        aw_full_next;
    wire        w_full_next;
    wire        bvalid_next;
    wire        rvalid_next;
    wire        config_reset;
    wire        data_clk;

    assign aw_fire = axil_awvalid & axil_awready;
    assign w_fire = axil_wvalid & axil_wready;
    assign ar_fire = axil_arvalid & axil_arready;
    assign write_now = aw_full & w_full;
    assign read_now = ar_full;

    assign aw_full_next = aw_fire | (aw_full & !write_now);
    assign w_full_next = w_fire | (w_full & !write_now);
    assign bvalid_next = write_now | (axil_bvalid & !axil_bready);
    assign rvalid_next = read_now | (axil_rvalid & !axil_rready);

    assign config_reset = !axil_reset_n & !core_reset_n;

    always @(posedge clk_axil) begin
        if (!axil_reset_n) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            ar_full <= 1'b0;
            axil_bvalid <= 1'b0;
            axil_rvalid <= 1'b0;
            axil_awready <= 1'b0;
            axil_wready <= 1'b0;
            axil_arready <= 1'b0;
        end else begin
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            ar_full <= ar_fire;
            axil_bvalid <= bvalid_next;
            axil_rvalid <= rvalid_next;
            axil_awready <= !core_busy & !aw_full_next & !bvalid_next;
            axil_wready <= !w_full_next & !bvalid_next;
            axil_arready <= !core_busy & !ar_fire & !rvalid_next;
        end
    end

    // decode
    reg  [31:0] read_value;
    reg         read_mapped;
    wire        write_mapped;
    wire        write_config;

    always @(*) begin
        read_mapped = 1'b1;
        case (ar_word)
            10'h000: read_value = 32'h5A4D4301;
            10'h001: read_value = {27'd0, cfg_zone_shift};
            10'h002: read_value = {14'd0, cfg_zone_cap};
            10'h003: read_value = {23'd0, cfg_flush_high};
            10'h004: read_value = {23'd0, cfg_flush_low};
            10'h005: read_value = {31'd0, core_busy};
            10'h008: read_value = count_cmd_ok;
            10'h009: read_value = count_cmd_retry;
            10'h00A: read_value = count_cpl_dropped;
            10'h00B: read_value = count_extent_conflict;
            10'h00C: read_value = count_fill_dropped;
            10'h00D: read_value = count_lookup_miss;
            default: begin
                read_value = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    assign write_mapped = (aw_word <= 10'h005) | ((aw_word >= 10'h008) & (aw_word <= 10'h00D));
    assign write_config = (aw_word == 10'h002) | (aw_word == 10'h003) | (aw_word == 10'h004);

    // request and response data, clocked only around AXI activity
    zmc_clock_gate u_data_gate (
        .clk         (clk_axil),
        .enable      (axil_awvalid | axil_wvalid | axil_arvalid | aw_full | w_full | ar_full | !axil_reset_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (aw_fire)
            aw_word <= axil_awaddr[11:2];
        if (w_fire)
            w_data <= axil_wdata[17:0];
        if (w_fire)
            w_strb <= axil_wstrb[2:0];
        if (ar_fire)
            ar_word <= axil_araddr[11:2];
        if (write_now)
            axil_bresp <= write_mapped ? OKAY : SLVERR;
        if (read_now)
            axil_rdata <= read_value;
        if (read_now)
            axil_rresp <= read_mapped ? OKAY : SLVERR;
    end

    // configuration
    always @(posedge data_clk) begin
        if (config_reset) begin
            cfg_zone_shift <= 5'd18;
            cfg_zone_cap <= 18'd65536;
            cfg_flush_high <= 9'd192;
            cfg_flush_low <= 9'd128;
        end else if (write_now & axil_reset_n) begin
            if ((aw_word == 10'h001) & w_strb[0])
                cfg_zone_shift <= w_data[4:0];
            if ((aw_word == 10'h002) & w_strb[0])
                cfg_zone_cap[7:0] <= w_data[7:0];
            if ((aw_word == 10'h002) & w_strb[1])
                cfg_zone_cap[15:8] <= w_data[15:8];
            if ((aw_word == 10'h002) & w_strb[2])
                cfg_zone_cap[17:16] <= w_data[17:16];
            if ((aw_word == 10'h003) & w_strb[0])
                cfg_flush_high[7:0] <= w_data[7:0];
            if ((aw_word == 10'h003) & w_strb[1])
                cfg_flush_high[8] <= w_data[8];
            if ((aw_word == 10'h004) & w_strb[0])
                cfg_flush_low[7:0] <= w_data[7:0];
            if ((aw_word == 10'h004) & w_strb[1])
                cfg_flush_low[8] <= w_data[8];
        end
    end

    // update toggle into clk_core
    reg update_toggle;
    reg update_seen;
    reg update_last;

    always @(posedge clk_axil) begin
        if (config_reset)
            update_toggle <= 1'b0;
        else if (write_now & axil_reset_n & write_config)
            update_toggle <= !update_toggle;
    end

    // An AXI cycle spans two core cycles, so the level is compared with its
    // value one core cycle earlier to give a single-cycle strobe.
    always @(posedge clk_core) begin
        update_seen <= update_toggle;
        update_last <= update_seen;
        cfg_update <= update_seen ^ update_last;
    end

endmodule
