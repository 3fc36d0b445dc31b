// Scan shift through every chain of a final netlist at once, then the first access after scan
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 17;
`else
    localparam int CHAINS = 8;
`endif
    localparam int COMPARED = 256;
    localparam int MAX_CYCLES = 8192;
    localparam int RESET_CYCLES = 16;
    localparam int SWEEP_LIMIT = 400;
    localparam int RESPONSE_LIMIT = 64;

    // Clocks from a count of 5 ns half periods. In shift both clocks run at
    // 10 ns. Afterwards clk_axil runs at half the core rate, with its rising
    // edges on core rising edges.
    int   half_periods = 0;
    bit   shift_mode = 1'b1;
    logic clk_core = 1'b0;
    logic clk_axil = 1'b0;

    always #5 begin
        half_periods++;
        clk_core = half_periods[0];
        clk_axil = shift_mode ? half_periods[0] : half_periods % 4 == 1 || half_periods % 4 == 2;
    end

    logic              rst_core_n = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    logic         rst_axil_n = 1'b1;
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
`else
    logic         cmd_valid = 1'b0;
    wire          cmd_ready;
    logic [51:0]  cmd_data = '0;
    logic         cpl_valid = 1'b0;
    wire          cpl_ready;
    logic [60:0]  cpl_data = '0;
    logic         lkp_valid = 1'b0;
    wire          lkp_ready;
    logic [41:0]  lkp_data = '0;
    logic         fill_valid = 1'b0;
    wire          fill_ready;
    logic         fill_last = 1'b0;
    logic [143:0] fill_data = '0;
    wire          aresp_valid;
    logic         aresp_ready = 1'b1;
    wire  [44:0]  aresp_data;
    wire          lres_valid;
    logic         lres_ready = 1'b1;
    wire  [83:0]  lres_data;
    wire          flush_valid;
    logic         flush_ready = 1'b1;
    wire          flush_last;
    wire  [143:0] flush_data;
    logic         flush_ack = 1'b0;
    logic [17:0]  cfg_zone_cap = 18'd65536;
    logic [8:0]   cfg_flush_high = 9'd192;
    logic [8:0]   cfg_flush_low = 9'd128;
    logic         cfg_update = 1'b0;
    wire          evt_cmd_ok;
    wire          evt_cmd_retry;
    wire          evt_cpl_dropped;
    wire          evt_extent_conflict;
    wire          evt_fill_dropped;
    wire          evt_lookup_miss;
    wire          busy;

    zmc_slice dut (.*);
`endif

    logic [31:0] lengths [CHAINS];
    bit          sent [CHAINS][MAX_CYCLES];
    bit          seen [CHAINS][MAX_CYCLES];
    int          failed = 0;

    // Cycles after which the pattern returns in the given polarity, or -1
    function automatic int find_delay(int chain, int cycles, bit inverted);
        for (int delay = 1; delay + 64 <= cycles; delay++) begin
            bit match = 1'b1;
            for (int edge_count = delay; edge_count <= cycles && match; edge_count++)
                match = seen[chain][edge_count] == (sent[chain][edge_count - delay] ^ inverted);
            if (match)
                return delay;
        end
        return -1;
    endfunction

    task automatic shift_chains();
        string chain_file;
        int    longest;
        int    cycles;
        int    delay;
        int    mismatches [CHAINS];
        int    unknown [CHAINS];
        int    first_mismatch [CHAINS];

        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "no +chains=FILE given");
        for (int chain = 0; chain < CHAINS; chain++)
            lengths[chain] = 0;
        $readmemh(chain_file, lengths);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] == 0)
                $fatal(1, "chain %0d has no length in %s", chain, chain_file);
            if (lengths[chain] > longest)
                longest = lengths[chain];
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_mismatch[chain] = -1;
        end
        cycles = longest + COMPARED;
        if (cycles >= MAX_CYCLES)
            $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);

        // pattern
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle <= cycles; cycle++)
                sent[chain][cycle] = 1'($urandom);

        // Bit k is presented before rising edge k + 1. After e edges the last
        // flop of a chain of n holds bit e - n, through n inverting outputs.
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = sent[chain][0];
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            @(posedge clk_core);
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][edge_count] = scan_out[chain];
                if (edge_count >= lengths[chain] && edge_count < lengths[chain] + COMPARED
                        && scan_out[chain] !== (sent[chain][edge_count - lengths[chain]] ^ lengths[chain][0])) begin
                    if (mismatches[chain] == 0)
                        first_mismatch[chain] = edge_count;
                    mismatches[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown[chain]++;
                end
                scan_in[chain] = sent[chain][edge_count];
            end
        end

        // results
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("chain %0d: %0d flops, %0s, %0d bits returned", chain, lengths[chain],
                         lengths[chain][0] ? "inverted" : "not inverted", COMPARED);
            end else begin
                failed++;
                $display("chain %0d: %0d flops expected, %0d of %0d bits wrong (%0d unknown), first after edge %0d",
                         chain, lengths[chain], mismatches[chain], COMPARED, unknown[chain], first_mismatch[chain]);
                for (int polarity = 0; polarity < 2; polarity++) begin
                    delay = find_delay(chain, cycles, polarity[0]);
                    if (delay > 0)
                        $display("chain %0d: the pattern comes out after %0d cycles, %0s", chain, delay,
                                 polarity ? "inverted" : "not inverted");
                end
            end
        end
        $display("%0d of %0d chains shifted in %0d cycles", CHAINS - failed, CHAINS, cycles);
    endtask

    // Shift leaves random values, so both resets are asserted together, with
    // scan_en low and the functional clocks, before the first access.
    task automatic leave_scan();
        int released;

        @(negedge clk_core);
        scan_en = 1'b0;
        while (half_periods % 4 != 0)
            @(negedge clk_core);
        shift_mode = 1'b0;
        rst_core_n = 1'b0;
`ifdef SCAN_TOP
        rst_axil_n = 1'b0;
`endif
        repeat (RESET_CYCLES)
            @(negedge clk_core);
        while (half_periods % 4 != 0)
            @(negedge clk_core);
        rst_core_n = 1'b1;
`ifdef SCAN_TOP
        rst_axil_n = 1'b1;
`endif
        released = half_periods / 2;
`ifdef SCAN_TOP
        while (host_cmd_ready !== 1'b1 || axil_arready !== 1'b1) begin
`else
        while (cmd_ready !== 1'b1) begin
`endif
            @(negedge clk_core);
            if (half_periods / 2 - released > SWEEP_LIMIT)
                $fatal(1, "the sweep after scan did not end within %0d core cycles", SWEEP_LIMIT);
        end
        $display("ready %0d core cycles after the resets", half_periods / 2 - released);
    endtask

    localparam logic [10:0] ZONE = 11'd9;
    localparam logic [15:0] TAG = 16'h0011;

`ifdef SCAN_TOP
    task automatic first_access();
        int waited;

        // ID register
        @(negedge clk_axil);
        axil_araddr = 12'h000;
        axil_arvalid = 1'b1;
        @(negedge clk_axil);
        axil_arvalid = 1'b0;
        waited = 0;
        while (axil_rvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
            @(negedge clk_axil);
            waited++;
        end
        $display("first AXI read after scan: ID %08h, rresp %0d", axil_rdata, axil_rresp);
        if (axil_rvalid !== 1'b1 || axil_rdata !== 32'h5A4D4301 || axil_rresp !== 2'd0) begin
            failed++;
            $display("the first AXI read did not return the ID with OKAY");
        end

        // append of one block to zone 9
        @(negedge clk_core);
        host_cmd_data = {73'd0, 18'd0, 6'd0, ZONE, TAG, 4'd0};
        host_cmd_valid = 1'b1;
        @(negedge clk_core);
        host_cmd_valid = 1'b0;
        waited = 0;
        while (host_resp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        $display("first append after scan: tag %04h, status %0d, LBA %010h",
                 host_resp_data[15:0], host_resp_data[18:16], host_resp_data[63:24]);
        if (host_resp_valid !== 1'b1 || host_resp_data[18:0] !== {3'd0, TAG} || host_resp_data[63:24] !== 40'(ZONE) << 18) begin
            failed++;
            $display("the first append was not answered ok at offset 0 of zone %0d", ZONE);
        end
    endtask
`else
    task automatic first_access();
        int waited;

        // append of one block to slot 9
        @(negedge clk_core);
        cmd_data = {18'd0, 6'd0, 8'(ZONE), TAG, 4'd0};
        cmd_valid = 1'b1;
        @(negedge clk_core);
        cmd_valid = 1'b0;
        waited = 0;
        while (aresp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        $display("first append after scan: tag %04h, status %0d, slot %0d, offset %0d",
                 aresp_data[15:0], aresp_data[18:16], aresp_data[26:19], aresp_data[44:27]);
        if (aresp_valid !== 1'b1 || aresp_data !== {18'd0, 8'(ZONE), 3'd0, TAG}) begin
            failed++;
            $display("the first append was not answered ok at offset 0 of slot %0d", ZONE);
        end
    endtask
`endif

    initial begin
        shift_chains();
        leave_scan();
        first_access();
        if (failed == 0)
            $display("SCAN PASS: %0d chains, first access after scan", CHAINS);
        else
            $fatal(1, "SCAN FAIL: %0d of the results above wrong", failed);
        $finish;
    end

endmodule
