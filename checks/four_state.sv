// Four-state reset run of zmc_top: every valid, ready and scan output known after reset
`timescale 1ps/1ps

module four_state_tb;

    localparam int CORE_HALF_PERIOD = 435;
    localparam int RESET_AXIL_CYCLES = 8;
    localparam int SWEEP_LIMIT = 400;
    localparam int IDLE_CYCLES = 128;
    localparam int WATCHDOG_CYCLES = 5000;
    localparam int REPORTED = 20;

    // clocks, rising edges aligned
    logic clk_core = 1'b0;
    logic clk_axil = 1'b0;

    always #CORE_HALF_PERIOD clk_core = ~clk_core;

    initial begin
        #CORE_HALF_PERIOD;
        forever begin
            clk_axil = 1'b1;
            #(2 * CORE_HALF_PERIOD);
            clk_axil = 1'b0;
            #(2 * CORE_HALF_PERIOD);
        end
    end

    // Both resets are asserted from the start, so the first edge of each
    // clock samples them low.
    logic         rst_core_n = 1'b0;
    logic         rst_axil_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    wire  [16:0]  scan_out;

    logic         host_cmd_valid = 1'b0;
    wire          host_cmd_ready;
    logic [127:0] host_cmd_data = '0;
    wire          host_resp_valid;
    logic         host_resp_ready = 1'b1;
    wire  [63:0]  host_resp_data;

    logic         rdp_lkp_valid = 1'b0;
    wire          rdp_lkp_ready;
    logic [63:0]  rdp_lkp_data = '0;
    wire          rdp_res_valid;
    logic         rdp_res_ready = 1'b1;
    wire  [95:0]  rdp_res_data;

    logic         fbe_cpl_valid = 1'b0;
    wire          fbe_cpl_ready;
    logic [63:0]  fbe_cpl_data = '0;
    logic         fbe_fill_valid = 1'b0;
    wire          fbe_fill_ready;
    logic [287:0] fbe_fill_data = '0;
    wire          fbe_flush_valid;
    logic         fbe_flush_ready = 1'b1;
    wire  [287:0] fbe_flush_data;

    logic         axil_awvalid = 1'b0;
    wire          axil_awready;
    logic [11:0]  axil_awaddr = '0;
    logic [2:0]   axil_awprot = '0;
    logic         axil_wvalid = 1'b0;
    wire          axil_wready;
    logic [31:0]  axil_wdata = '0;
    logic [3:0]   axil_wstrb = '0;
    wire          axil_bvalid;
    logic         axil_bready = 1'b1;
    wire  [1:0]   axil_bresp;
    logic         axil_arvalid = 1'b0;
    wire          axil_arready;
    logic [11:0]  axil_araddr = '0;
    logic [2:0]   axil_arprot = '0;
    wire          axil_rvalid;
    logic         axil_rready = 1'b1;
    wire  [31:0]  axil_rdata;
    wire  [1:0]   axil_rresp;

    zmc_top dut (.*);

    // Known outputs. Each clock's outputs are checked from its fourth edge
    // on, half a cycle after the edge.
    int core_edges = 0;
    int axil_edges = 0;
    int core_checked = 0;
    int axil_checked = 0;
    int unknown = 0;

    always @(posedge clk_core)
        core_edges <= core_edges + 1;

    always @(posedge clk_axil)
        axil_edges <= axil_edges + 1;

    task automatic check_known(string name, logic [16:0] value, string clock, int edge_count);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= REPORTED)
                $error("%0s is unknown after %0s edge %0d", name, clock, edge_count);
        end
    endtask

    always @(negedge clk_core) begin
        if (core_edges >= 4) begin
            core_checked++;
            check_known("host_cmd_ready", 17'(host_cmd_ready), "clk_core", core_edges);
            check_known("host_resp_valid", 17'(host_resp_valid), "clk_core", core_edges);
            check_known("rdp_lkp_ready", 17'(rdp_lkp_ready), "clk_core", core_edges);
            check_known("rdp_res_valid", 17'(rdp_res_valid), "clk_core", core_edges);
            check_known("fbe_cpl_ready", 17'(fbe_cpl_ready), "clk_core", core_edges);
            check_known("fbe_fill_ready", 17'(fbe_fill_ready), "clk_core", core_edges);
            check_known("fbe_flush_valid", 17'(fbe_flush_valid), "clk_core", core_edges);
            check_known("scan_out", scan_out, "clk_core", core_edges);
        end
    end

    always @(negedge clk_axil) begin
        if (axil_edges >= 4) begin
            axil_checked++;
            check_known("axil_awready", 17'(axil_awready), "clk_axil", axil_edges);
            check_known("axil_wready", 17'(axil_wready), "clk_axil", axil_edges);
            check_known("axil_bvalid", 17'(axil_bvalid), "clk_axil", axil_edges);
            check_known("axil_arready", 17'(axil_arready), "clk_axil", axil_edges);
            check_known("axil_rvalid", 17'(axil_rvalid), "clk_axil", axil_edges);
        end
    end

    always @(posedge clk_core) begin
        if (core_edges > WATCHDOG_CYCLES)
            $fatal(1, "watchdog: %0d core cycles", core_edges);
    end

    // One request on each port. Data is set on a falling edge and held until
    // the rising edge that finds ready high.
    task automatic send_command(logic [127:0] data);
        @(negedge clk_core);
        host_cmd_data = data;
        host_cmd_valid = 1'b1;
        while (host_cmd_ready !== 1'b1)
            @(negedge clk_core);
        @(negedge clk_core);
        host_cmd_valid = 1'b0;
    endtask

    task automatic send_lookup(logic [63:0] data);
        @(negedge clk_core);
        rdp_lkp_data = data;
        rdp_lkp_valid = 1'b1;
        while (rdp_lkp_ready !== 1'b1)
            @(negedge clk_core);
        @(negedge clk_core);
        rdp_lkp_valid = 1'b0;
    endtask

    task automatic send_completion(logic [63:0] data);
        @(negedge clk_core);
        fbe_cpl_data = data;
        fbe_cpl_valid = 1'b1;
        while (fbe_cpl_ready !== 1'b1)
            @(negedge clk_core);
        @(negedge clk_core);
        fbe_cpl_valid = 1'b0;
    endtask

    task automatic send_fill(logic [287:0] data);
        @(negedge clk_core);
        fbe_fill_data = data;
        fbe_fill_valid = 1'b1;
        while (fbe_fill_ready !== 1'b1)
            @(negedge clk_core);
        @(negedge clk_core);
        fbe_fill_valid = 1'b0;
    endtask

    task automatic axil_write(logic [11:0] address, logic [31:0] data);
        bit address_taken;
        bit data_taken;
        @(negedge clk_axil);
        axil_awaddr = address;
        axil_awvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = 4'hf;
        axil_wvalid = 1'b1;
        while (axil_awvalid || axil_wvalid) begin
            address_taken = axil_awvalid && axil_awready === 1'b1;
            data_taken = axil_wvalid && axil_wready === 1'b1;
            @(negedge clk_axil);
            if (address_taken)
                axil_awvalid = 1'b0;
            if (data_taken)
                axil_wvalid = 1'b0;
        end
        while (axil_bvalid !== 1'b1)
            @(negedge clk_axil);
        $display("AXI write %03h = %08h: bresp %0d", address, data, axil_bresp);
    endtask

    task automatic axil_read(logic [11:0] address);
        @(negedge clk_axil);
        axil_araddr = address;
        axil_arvalid = 1'b1;
        while (axil_arready !== 1'b1)
            @(negedge clk_axil);
        @(negedge clk_axil);
        axil_arvalid = 1'b0;
        while (axil_rvalid !== 1'b1)
            @(negedge clk_axil);
        $display("AXI read %03h: %08h, rresp %0d", address, axil_rdata, axil_rresp);
    endtask

    task automatic await_response();
        while (host_resp_valid !== 1'b1)
            @(negedge clk_core);
        $display("append response: tag %04h, status %0d, LBA %010h",
                 host_resp_data[15:0], host_resp_data[18:16], host_resp_data[63:24]);
        @(negedge clk_core);
    endtask

    task automatic await_result();
        while (rdp_res_valid !== 1'b1)
            @(negedge clk_core);
        $display("lookup result: tag %04h, status %0d", rdp_res_data[15:0], rdp_res_data[18:16]);
        @(negedge clk_core);
    endtask

    localparam logic [10:0] ZONE = 11'd9;

    initial begin
        int release_edge;

        // reset, then the sweep
        repeat (RESET_AXIL_CYCLES)
            @(negedge clk_axil);
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;
        release_edge = core_edges;
        while (host_cmd_ready !== 1'b1) begin
            @(negedge clk_core);
            if (core_edges - release_edge > SWEEP_LIMIT)
                $fatal(1, "host_cmd_ready still low %0d core cycles after the resets", SWEEP_LIMIT);
        end
        $display("host_cmd_ready high %0d core cycles after the resets", core_edges - release_edge);

        // idle
        repeat (IDLE_CYCLES)
            @(negedge clk_core);

        // requests
        axil_read(12'h000);
        axil_write(12'h008, 32'd65536);
        send_command({73'd0, 18'd0, 6'd0, ZONE, 16'h0011, 4'd0});
        await_response();
        send_lookup({19'd0, 18'd0, ZONE, 16'h0021});
        await_result();
        send_completion({35'h123, 18'd0, ZONE});
        repeat (16)
            @(negedge clk_core);
        send_lookup({19'd0, 18'd0, ZONE, 16'h0022});
        await_result();
        send_fill({3'd0, 4'd0, 4'd0, 10'd0, ZONE + 11'd1, 256'd0});

        // idle
        repeat (IDLE_CYCLES)
            @(negedge clk_core);

        if (unknown == 0)
            $display("FOUR-STATE PASS: %0d clk_core and %0d clk_axil cycles checked", core_checked, axil_checked);
        else
            $error("FOUR-STATE FAIL: %0d unknown outputs", unknown);
        $finish;
    end

endmodule
