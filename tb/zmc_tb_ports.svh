// Drivers, monitors and protocol checks at the ports of zmc_top

// Input queues, one item a transfer, each with the idle cycles before it
typedef struct {
    bit [287:0] data;
    int         gap;
} port_item_t;

port_item_t cmd_queue [$];
port_item_t cpl_queue [$];
port_item_t lkp_queue [$];
port_item_t fill_queue [$];

longint last_cmd_accept = 0;
longint last_cpl_accept = 0;
longint last_lkp_accept = 0;
longint last_fill_accept = 0;
longint cmd_accept_total = 0;
longint cpl_accept_total = 0;
longint lkp_accept_total = 0;
longint fill_accept_total = 0;

// Directed case replay compares outputs with its files instead of the model
bit     case_mode = 1'b0;

// Reset bookkeeping
bit     core_in_reset = 1'b1;
bit     axil_in_reset = 1'b1;
longint core_assert_cycle = 0;
longint core_release_cycle = 0;
longint axil_assert_cycle = 0;
longint axil_release_cycle = 0;
longint last_sweep_cycles = 0;
longint core_ready_cycle = 0;
bit     core_sweeping = 1'b0;
int     axil_epoch = 0;

// Outputs are excused for a few cycles after a reset is asserted, until
// the synchronizer passes it on.
localparam int RESET_GRACE = 5;

// Scan shift leaves every flop at random, so outputs mean nothing from the
// start of a shift until both resets have ended; output readies stay low.
bit scan_garbage = 1'b0;

function automatic bit core_outputs_excused();
    if (scan_garbage)
        return 1'b1;
    return core_in_reset ? (cycle < core_assert_cycle + RESET_GRACE) : 1'b0;
endfunction

function automatic bit core_quiet_required();
    return core_in_reset && cycle >= core_assert_cycle + RESET_GRACE;
endfunction

function automatic bit core_ready_forbidden();
    if (core_in_reset)
        return cycle >= core_assert_cycle + RESET_GRACE;
    return cycle < core_release_cycle + WINDOW;
endfunction

// Host command driver
always @(posedge clk_core) begin
    bit busy;
    busy = host_cmd_valid;
    if (host_cmd_valid && host_cmd_ready) begin
        busy = 1'b0;
        last_cmd_accept = cycle;
        cmd_accept_total++;
        if (!core_in_reset && !case_mode)
            model_accept_cmd(host_cmd_data);
    end
    if (!busy && !case_mode) begin
        if (cmd_queue.size() > 0 && cmd_queue[0].gap <= 0) begin
            host_cmd_data <= cmd_queue[0].data[127:0];
            host_cmd_valid <= 1'b1;
            void'(cmd_queue.pop_front());
        end else begin
            host_cmd_valid <= 1'b0;
            if (cmd_queue.size() > 0)
                cmd_queue[0].gap--;
        end
    end
end

// Completion driver
always @(posedge clk_core) begin
    bit busy;
    busy = fbe_cpl_valid;
    if (fbe_cpl_valid && fbe_cpl_ready) begin
        busy = 1'b0;
        last_cpl_accept = cycle;
        cpl_accept_total++;
        if (!core_in_reset && !case_mode)
            model_completion(fbe_cpl_data[10:0], fbe_cpl_data[28:11], fbe_cpl_data[63:29]);
    end
    if (!busy && !case_mode) begin
        if (cpl_queue.size() > 0 && cpl_queue[0].gap <= 0) begin
            fbe_cpl_data <= cpl_queue[0].data[63:0];
            fbe_cpl_valid <= 1'b1;
            void'(cpl_queue.pop_front());
        end else begin
            fbe_cpl_valid <= 1'b0;
            if (cpl_queue.size() > 0)
                cpl_queue[0].gap--;
        end
    end
end

// Lookup driver
always @(posedge clk_core) begin
    bit busy;
    busy = rdp_lkp_valid;
    if (rdp_lkp_valid && rdp_lkp_ready) begin
        busy = 1'b0;
        last_lkp_accept = cycle;
        lkp_accept_total++;
        if (!core_in_reset && !case_mode)
            model_accept_lookup(rdp_lkp_data);
    end
    if (!busy && !case_mode) begin
        if (lkp_queue.size() > 0 && lkp_queue[0].gap <= 0) begin
            rdp_lkp_data <= lkp_queue[0].data[63:0];
            rdp_lkp_valid <= 1'b1;
            void'(lkp_queue.pop_front());
        end else begin
            rdp_lkp_valid <= 1'b0;
            if (lkp_queue.size() > 0)
                lkp_queue[0].gap--;
        end
    end
end

// Fill driver
always @(posedge clk_core) begin
    bit busy;
    busy = fbe_fill_valid;
    if (fbe_fill_valid && fbe_fill_ready) begin
        busy = 1'b0;
        last_fill_accept = cycle;
        fill_accept_total++;
        if (!core_in_reset && !case_mode)
            model_fill(fbe_fill_data);
    end
    if (!busy && !case_mode) begin
        if (fill_queue.size() > 0 && fill_queue[0].gap <= 0) begin
            fbe_fill_data <= fill_queue[0].data;
            fbe_fill_valid <= 1'b1;
            void'(fill_queue.pop_front());
        end else begin
            fbe_fill_valid <= 1'b0;
            if (fill_queue.size() > 0)
                fill_queue[0].gap--;
        end
    end
end

// Read path: fills for misses once they are due
always @(posedge clk_core) begin
    while (fill_plans.size() > 0 && fill_plans[0].due <= cycle) begin
        port_item_t item;
        item.data = fill_plans[0].page;
        item.gap = 0;
        fill_queue.push_back(item);
        void'(fill_plans.pop_front());
    end
end

// Output readies
int  resp_ready_percent = 100;
int  result_ready_percent = 100;
int  flush_ready_percent = 100;
bit  resp_ready_low = 1'b0;
bit  result_ready_low = 1'b0;
bit  flush_ready_low = 1'b0;

always @(posedge clk_core) begin
    host_resp_ready <= !scan_garbage && !resp_ready_low && stream_range(RS_READY, 0, 99) < resp_ready_percent;
    rdp_res_ready <= !scan_garbage && !result_ready_low && stream_range(RS_READY, 0, 99) < result_ready_percent;
    fbe_flush_ready <= !scan_garbage && !flush_ready_low && stream_range(RS_READY, 0, 99) < flush_ready_percent;
end

// Output monitors
longint last_output_cycle = 0;

always @(posedge clk_core) begin
    if (host_resp_valid && host_resp_ready) begin
        if (trace_on)
            $display("%0d response tag %h status %0d lba %h", cycle, host_resp_data[15:0], host_resp_data[18:16],
                host_resp_data[63:24]);
        last_output_cycle = cycle;
        if (case_mode && !core_outputs_excused())
            case_check_resp(host_resp_data);
        else if (!core_outputs_excused())
            model_check_response(host_resp_data);
    end
    if (rdp_res_valid && rdp_res_ready) begin
        if (trace_on)
            $display("%0d result zone %0d block %0d status %0d address %h", cycle, rdp_res_data[33:23],
                rdp_res_data[51:34], rdp_res_data[18:16], rdp_res_data[86:52]);
        last_output_cycle = cycle;
        if (case_mode && !core_outputs_excused())
            case_check_result(rdp_res_data);
        else if (!core_outputs_excused())
            model_check_result(rdp_res_data);
    end
    if (fbe_flush_valid && fbe_flush_ready) begin
        last_output_cycle = cycle;
        if (trace_on)
            $display("%0d flush zone %0d page %0d mask %b", cycle, fbe_flush_data[266:256], fbe_flush_data[276:267],
                fbe_flush_data[284:281]);
        // A page taken while the core domain is in reset belongs to the
        // state the reset discards.
        if (case_mode && !core_in_reset)
            case_check_flush(fbe_flush_data);
        else if (!core_in_reset)
            model_check_flush(fbe_flush_data);
    end
end

// Output handshake rules: data held while valid and not ready, nothing
// while in reset, no core-side ready during reset and sweep
bit         held_resp_valid = 1'b0;
bit [63:0]  held_resp_data;
bit         held_result_valid = 1'b0;
bit [95:0]  held_result_data;
bit         held_flush_valid = 1'b0;
bit [287:0] held_flush_data;
bit         check_sweep = 1'b0;

always @(posedge clk_core) begin
    if (!core_in_reset && !core_outputs_excused()) begin
        if (held_resp_valid)
            `TB_CHECK(host_resp_valid && host_resp_data == held_resp_data, "host_resp changed while not taken")
        if (held_result_valid)
            `TB_CHECK(rdp_res_valid && rdp_res_data == held_result_data, "rdp_res changed while not taken")
        if (held_flush_valid)
            `TB_CHECK(fbe_flush_valid && fbe_flush_data == held_flush_data, "fbe_flush changed while not taken")
    end
    held_resp_valid = host_resp_valid && !host_resp_ready;
    held_resp_data = host_resp_data;
    held_result_valid = rdp_res_valid && !rdp_res_ready;
    held_result_data = rdp_res_data;
    held_flush_valid = fbe_flush_valid && !fbe_flush_ready;
    held_flush_data = fbe_flush_data;

    if (core_quiet_required()) begin
        `TB_CHECK(!host_resp_valid && !rdp_res_valid && !fbe_flush_valid,
            $sformatf("output valid while the core domain is in reset (%b%b%b)",
            host_resp_valid, rdp_res_valid, fbe_flush_valid))
    end
    if (core_ready_forbidden()) begin
        `TB_CHECK(!host_cmd_ready && !fbe_cpl_ready && !rdp_lkp_ready && !fbe_fill_ready,
            $sformatf("core-side ready high during reset or sweep (%b%b%b%b)",
            host_cmd_ready, fbe_cpl_ready, rdp_lkp_ready, fbe_fill_ready))
    end
    // Readies rise together, within 272 cycles of the release being sampled
    if (check_sweep && !core_in_reset) begin
        if (host_cmd_ready || fbe_cpl_ready || rdp_lkp_ready || fbe_fill_ready) begin
            check_sweep = 1'b0;
            last_sweep_cycles = cycle - core_release_cycle;
            core_ready_cycle = cycle;
            `TB_CHECK(core_ready_all(), $sformatf("core-side readies rose apart (%b%b%b%b)",
                host_cmd_ready, fbe_cpl_ready, rdp_lkp_ready, fbe_fill_ready))
        end else if (cycle > core_release_cycle + 274) begin
            check_sweep = 1'b0;
            `TB_ERROR("core-side readies still low 272 cycles after reset")
        end
    end
end

// Core-side readiness
function automatic bit core_ready_all();
    return host_cmd_ready && fbe_cpl_ready && rdp_lkp_ready && fbe_fill_ready;
endfunction

task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
endtask

task automatic wait_core_ready();
    longint start = cycle;
    while (!core_ready_all()) begin
        @(posedge clk_core);
        if (cycle > start + 4000) begin
            `TB_ERROR("core-side readies did not rise after reset")
            return;
        end
    end
    checks++;
    if (cycle - core_release_cycle < WINDOW)
        `TB_ERROR($sformatf("host_cmd_ready rose %0d cycles after reset ended, before the sweep",
            cycle - core_release_cycle))
endtask

task automatic drop_core_inputs();
    cmd_queue.delete();
    cpl_queue.delete();
    lkp_queue.delete();
    fill_queue.delete();
    host_cmd_valid = 1'b0;
    fbe_cpl_valid = 1'b0;
    rdp_lkp_valid = 1'b0;
    fbe_fill_valid = 1'b0;
endtask

// Resets are asserted and released away from the clock edge because they
// are asynchronous at the ports.
task automatic between_edges();
    @(posedge clk_core);
    #(shift_clocks ? 3.0 : period_ns * 0.3);
endtask

task automatic core_reset_assert();
    between_edges();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    drop_core_inputs();
    model_core_reset();
endtask

task automatic core_reset_release();
    between_edges();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    check_sweep = 1'b1;
endtask

task automatic axil_reset_assert();
    between_edges();
    rst_axil_n = 1'b0;
    axil_in_reset = 1'b1;
    axil_assert_cycle = cycle;
    axil_epoch++;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
endtask

task automatic axil_reset_release();
    between_edges();
    rst_axil_n = 1'b1;
    axil_in_reset = 1'b0;
    axil_release_cycle = cycle;
endtask

task automatic reset_core(int low_cycles, bit wait_ready);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
    if (wait_ready)
        wait_core_ready();
endtask

task automatic reset_axil(int low_axil_cycles);
    axil_reset_assert();
    wait_cycles(2 * low_axil_cycles);
    axil_reset_release();
endtask

task automatic reset_both(int low_cycles, bit wait_ready);
    between_edges();
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    core_in_reset = 1'b1;
    axil_in_reset = 1'b1;
    core_assert_cycle = cycle;
    axil_assert_cycle = cycle;
    axil_epoch++;
    drop_core_inputs();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    model_config_defaults();
    model_core_reset();
    wait_cycles(low_cycles);
    between_edges();
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    core_in_reset = 1'b0;
    axil_in_reset = 1'b0;
    core_release_cycle = cycle;
    axil_release_cycle = cycle;
    check_sweep = 1'b1;
    if (wait_ready)
        wait_core_ready();
endtask

// AXI4-Lite protocol monitor
longint axil_ready_deadline = 0;
bit     axi_busy = 1'b0;
int  axil_aw_count = 0;
int  axil_w_count = 0;
int  axil_b_count = 0;
int  axil_ar_count = 0;
int  axil_r_count = 0;
int  axil_b_wait = 0;
int  axil_r_wait = 0;
bit  held_b_valid = 1'b0;
bit  [1:0] held_b_resp;
bit  held_r_valid = 1'b0;
bit  [33:0] held_r;

always @(posedge clk_axil) begin
    if (scan_garbage) begin
        axil_aw_count = 0;
        axil_w_count = 0;
        axil_b_count = 0;
        axil_ar_count = 0;
        axil_r_count = 0;
        held_b_valid = 1'b0;
        held_r_valid = 1'b0;
    end else if (axil_in_reset) begin
        axil_aw_count = 0;
        axil_w_count = 0;
        axil_b_count = 0;
        axil_ar_count = 0;
        axil_r_count = 0;
        held_b_valid = 1'b0;
        held_r_valid = 1'b0;
        if (cycle >= axil_assert_cycle + 2 * RESET_GRACE)
            `TB_CHECK(!axil_bvalid && !axil_rvalid && !axil_awready && !axil_wready && !axil_arready,
                "AXI channel active while the AXI domain is in reset")
    end else begin
        if (held_b_valid)
            `TB_CHECK(axil_bvalid && axil_bresp == held_b_resp, "axil_b changed while not taken")
        if (held_r_valid)
            `TB_CHECK(axil_rvalid && {axil_rresp, axil_rdata} == held_r, "axil_r changed while not taken")
        if (axil_awvalid && axil_awready)
            axil_aw_count++;
        if (axil_wvalid && axil_wready)
            axil_w_count++;
        if (axil_arvalid && axil_arready)
            axil_ar_count++;
        // Answers within 4 cycles of the accepting edge
        if (axil_b_count < axil_aw_count && axil_b_count < axil_w_count && !axil_bvalid) begin
            axil_b_wait++;
            `TB_CHECK(axil_b_wait <= 4, "axil_bvalid more than 4 cycles after the write was accepted")
        end else begin
            axil_b_wait = 0;
        end
        if (axil_r_count < axil_ar_count && !axil_rvalid) begin
            axil_r_wait++;
            `TB_CHECK(axil_r_wait <= 4, "axil_rvalid more than 4 cycles after the read address was accepted")
        end else begin
            axil_r_wait = 0;
        end
        if (axil_bvalid && axil_bready) begin
            axil_b_count++;
            `TB_CHECK(axil_b_count <= axil_aw_count && axil_b_count <= axil_w_count,
                "axil_bvalid before the address and data of a write were taken")
        end
        if (axil_rvalid && axil_rready) begin
            axil_r_count++;
            `TB_CHECK(axil_r_count <= axil_ar_count, "axil_rvalid before a read address was taken")
        end
        held_b_valid = axil_bvalid && !axil_bready;
        held_b_resp = axil_bresp;
        held_r_valid = axil_rvalid && !axil_rready;
        held_r = {axil_rresp, axil_rdata};
    end
    if (core_ready_forbidden() && cycle >= core_assert_cycle + 2 * RESET_GRACE)
        `TB_CHECK(!axil_awready && !axil_arready, "axil_awready or axil_arready high while the core domain is in reset or sweeping")

    // Address readies return within 4 AXI cycles of the core-side readies,
    // and of an AXI reset ending while the core domain is up
    if (axil_ready_deadline > 0 && cycle >= axil_ready_deadline) begin
        axil_ready_deadline = 0;
        if (!axi_busy && !axil_in_reset && !core_in_reset)
            `TB_CHECK(axil_awready && axil_arready, "AXI address readies not back 4 AXI cycles after a reset")
    end
end

longint axil_ready_seen_release = 0;
longint axil_ready_seen_core = 0;

// Deadlines, counted from the edge at which each reset's end is sampled
always @(posedge clk_core) begin
    if (core_ready_cycle != axil_ready_seen_core) begin
        axil_ready_seen_core = core_ready_cycle;
        axil_ready_deadline = core_ready_cycle + 2 * 4 + 2;
    end
    if (axil_release_cycle != axil_ready_seen_release && !axil_in_reset && !core_in_reset && !check_sweep &&
            cycle > core_ready_cycle) begin
        axil_ready_seen_release = axil_release_cycle;
        axil_ready_deadline = axil_release_cycle + 2 * (2 + 4) + 2;
    end
end

// AXI4-Lite master, a process serving a queue of requests. order: 0 address
// and data together, 1 address first, 2 data first. An AXI reset abandons
// the request in progress (resp -1).
typedef struct {
    int        id;
    bit        write;
    int        address;
    bit [31:0] data;
    bit [3:0]  strobes;
    int        order;
} axi_request_t;

axi_request_t axi_requests [$];
int           axi_next_id = 0;
int           axi_result_resp [int];
bit [31:0]    axi_result_data [int];
longint       axi_result_cycle [int];

function automatic int axi_submit(bit write, int address, bit [31:0] data, bit [3:0] strobes, int order);
    axi_request_t request;
    request.id = ++axi_next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.order = order;
    axi_requests.push_back(request);
    return request.id;
endfunction

axi_request_t axi_current;
bit     axi_address_done;
bit     axi_data_done;
longint axi_started;
int     axi_master_epoch = 0;

function automatic void axi_finish(int resp, bit [31:0] data);
    axi_result_resp[axi_current.id] = resp;
    axi_result_data[axi_current.id] = data;
    axi_result_cycle[axi_current.id] = cycle;
    axi_busy = 1'b0;
endfunction

always @(posedge clk_axil) begin
    if (axi_busy && (axi_master_epoch != axil_epoch || axil_in_reset)) begin
        axi_finish(-1, '0);
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        axil_arvalid <= 1'b0;
        axil_bready <= 1'b0;
        axil_rready <= 1'b0;
    end else if (axi_busy && axi_current.write) begin
        if (axil_awvalid && axil_awready) begin
            axi_address_done = 1'b1;
            axil_awvalid <= 1'b0;
            if (axi_current.order == 1) begin
                axil_wvalid <= 1'b1;
                axil_wdata <= axi_current.data;
                axil_wstrb <= axi_current.strobes;
            end
        end
        if (axil_wvalid && axil_wready) begin
            axi_data_done = 1'b1;
            axil_wvalid <= 1'b0;
            if (axi_current.order == 2) begin
                axil_awvalid <= 1'b1;
                axil_awaddr <= 12'(axi_current.address);
            end
        end
        if (axil_bvalid && axil_bready) begin
            `TB_CHECK(axi_address_done && axi_data_done, "AXI write answered before both channels were taken")
            axil_bready <= 1'b0;
            axi_finish(axil_bresp, '0);
        end else if (cycle > axi_started + 3000) begin
            `TB_ERROR($sformatf("AXI write to %h not answered", axi_current.address))
            axil_awvalid <= 1'b0;
            axil_wvalid <= 1'b0;
            axi_finish(-2, '0);
        end
    end else if (axi_busy) begin
        if (axil_arvalid && axil_arready)
            axil_arvalid <= 1'b0;
        if (axil_rvalid && axil_rready) begin
            axil_rready <= 1'b0;
            axi_finish(axil_rresp, axil_rdata);
        end else if (cycle > axi_started + 3000) begin
            `TB_ERROR($sformatf("AXI read of %h not answered", axi_current.address))
            axil_arvalid <= 1'b0;
            axi_finish(-2, '0);
        end
    end
    if (!axi_busy && !axil_in_reset && axi_requests.size() > 0) begin
        axi_current = axi_requests.pop_front();
        axi_busy = 1'b1;
        axi_master_epoch = axil_epoch;
        axi_address_done = 1'b0;
        axi_data_done = 1'b0;
        axi_started = cycle;
        if (axi_current.write) begin
            if (axi_current.order != 2) begin
                axil_awvalid <= 1'b1;
                axil_awaddr <= 12'(axi_current.address);
                axil_awprot <= 3'(stream_word(RS_AXI));
            end
            if (axi_current.order != 1) begin
                axil_wvalid <= 1'b1;
                axil_wdata <= axi_current.data;
                axil_wstrb <= axi_current.strobes;
            end
            axil_bready <= 1'b1;
        end else begin
            axil_arvalid <= 1'b1;
            axil_araddr <= 12'(axi_current.address);
            axil_arprot <= 3'(stream_word(RS_AXI));
            axil_rready <= 1'b1;
        end
    end
end

task automatic axi_wait(int id);
    while (!axi_result_resp.exists(id))
        @(posedge clk_axil);
endtask

function automatic void axi_take(int id, output bit [31:0] data, output int resp);
    data = axi_result_data[id];
    resp = axi_result_resp[id];
    axi_result_data.delete(id);
    axi_result_resp.delete(id);
    axi_result_cycle.delete(id);
endfunction

task automatic axi_write(input int address, input bit [31:0] data, input bit [3:0] strobes,
        output int resp, input int order = 0);
    int id = axi_submit(1'b1, address, data, strobes, order);
    bit [31:0] unused;
    axi_wait(id);
    axi_take(id, unused, resp);
endtask

task automatic axi_read(input int address, output bit [31:0] data, output int resp);
    int id = axi_submit(1'b0, address, '0, '0, 0);
    axi_wait(id);
    axi_take(id, data, resp);
endtask

// Register access with checks
localparam int REG_ID          = 'h000;
localparam int REG_ZONE_SHIFT  = 'h004;
localparam int REG_ZONE_CAP    = 'h008;
localparam int REG_FLUSH_HIGH  = 'h00C;
localparam int REG_FLUSH_LOW   = 'h010;
localparam int REG_STATUS      = 'h014;
localparam int REG_CMD_OK      = 'h020;
localparam int REG_CMD_RETRY   = 'h024;
localparam int REG_CPL_DROPPED = 'h028;
localparam int REG_CONFLICT    = 'h02C;
localparam int REG_FILL_DROPPED = 'h030;
localparam int REG_LOOKUP_MISS = 'h034;

localparam bit [31:0] ID_VALUE = 32'h5A4D_4301;

function automatic void reg_written(int address, bit [31:0] data, int resp);
    `TB_CHECK(resp == 0, $sformatf("write to register %h answered %0d", address, resp))
    case (address)
        REG_ZONE_SHIFT: cfg_shift = data[4:0];
        REG_ZONE_CAP:   cfg_cap = data[17:0];
        REG_FLUSH_HIGH: cfg_high = data[8:0];
        REG_FLUSH_LOW:  cfg_low = data[8:0];
        default: ;
    endcase
endfunction

// The new value holds for commands accepted from the write response on, and
// the flush thresholds within 16 cycles.
task automatic reg_write(int address, bit [31:0] data);
    int resp;
    axi_write(address, data, 4'hF, resp);
    reg_written(address, data, resp);
    wait_cycles(16);
endtask

function automatic void reg_compare(int address, bit [31:0] data, int resp, bit [31:0] expected, string what);
    `TB_CHECK(resp == 0 && data == expected,
        $sformatf("%s: register %h read %h resp %0d, expected %h", what, address, data, resp, expected))
endfunction

task automatic reg_expect(int address, bit [31:0] expected, string what);
    bit [31:0] data;
    int resp;
    axi_read(address, data, resp);
    reg_compare(address, data, resp, expected, what);
endtask

task automatic reg_read(int address, output bit [31:0] data);
    int resp;
    axi_read(address, data, resp);
    `TB_CHECK(resp == 0, $sformatf("read of register %h answered %0d", address, resp))
endtask
