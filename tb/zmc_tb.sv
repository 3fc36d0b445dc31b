// Self-checking testbench of zmc_top
`timescale 1ns/1ps

module zmc_tb;

    // Clocks and resets
    real period_ns = 0.87;
    bit  shift_clocks = 0;
    logic clk_core = 1'b0;
    logic clk_axil = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_axil_n = 1'b0;

    // Test port
    logic        scan_en = 1'b0;
    logic [16:0] scan_in = '0;
    wire  [16:0] scan_out;

    // Host front end
    logic         host_cmd_valid = 1'b0;
    wire          host_cmd_ready;
    logic [127:0] host_cmd_data = '0;
    wire          host_resp_valid;
    logic         host_resp_ready = 1'b1;
    wire  [63:0]  host_resp_data;

    // Read path
    logic         rdp_lkp_valid = 1'b0;
    wire          rdp_lkp_ready;
    logic [63:0]  rdp_lkp_data = '0;
    wire          rdp_res_valid;
    logic         rdp_res_ready = 1'b1;
    wire  [95:0]  rdp_res_data;

    // Flash back end
    logic         fbe_cpl_valid = 1'b0;
    wire          fbe_cpl_ready;
    logic [63:0]  fbe_cpl_data = '0;
    logic         fbe_fill_valid = 1'b0;
    wire          fbe_fill_ready;
    logic [287:0] fbe_fill_data = '0;
    wire          fbe_flush_valid;
    logic         fbe_flush_ready = 1'b1;
    wire  [287:0] fbe_flush_data;

    // AXI4-Lite
    logic        axil_awvalid = 1'b0;
    wire         axil_awready;
    logic [11:0] axil_awaddr = '0;
    logic [2:0]  axil_awprot = '0;
    logic        axil_wvalid = 1'b0;
    wire         axil_wready;
    logic [31:0] axil_wdata = '0;
    logic [3:0]  axil_wstrb = '0;
    wire         axil_bvalid;
    logic        axil_bready = 1'b0;
    wire  [1:0]  axil_bresp;
    logic        axil_arvalid = 1'b0;
    wire         axil_arready;
    logic [11:0] axil_araddr = '0;
    logic [2:0]  axil_arprot = '0;
    wire         axil_rvalid;
    logic        axil_rready = 1'b0;
    wire  [31:0] axil_rdata;
    wire  [1:0]  axil_rresp;

    zmc_top dut (.*);

    // The issue phase is read inside the slices, which a netlist does not
    // keep, so only the RTL file list defines ISSUE_PHASE_CHECK.
`ifdef ISSUE_PHASE_CHECK
    zmc_tb_issue_phase issue_phase ();
`endif

    // Core and AXI clocks share rising edges. Both toggle in one process so
    // that no delta cycle separates them.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            if (shift_clocks) begin
                #5.0;
                clk_core = 1'b1;
                clk_axil = 1'b1;
                #5.0;
                clk_core = 1'b0;
                clk_axil = 1'b0;
            end else begin
                #(period_ns / 2.0);
                clk_core = 1'b1;
                clk_axil = ~clk_axil;
                #(period_ns / 2.0);
                clk_core = 1'b0;
            end
        end
    end

    longint unsigned cycle = 0;

    always @(posedge clk_core) cycle <= cycle + 1;

    // Trace of outputs, for debugging a run
    bit trace_on = 1'b0;
    initial trace_on = $test$plusargs("trace");

    // Error accounting
    int errors = 0;
    longint checks = 0;
    string test_name = "";

    `define TB_ERROR(msg) begin errors++; $error("%0.2f ns, cycle %0d: %s", $realtime, cycle, msg); end
    `define TB_CHECK(cond, msg) begin checks++; if (!(cond)) `TB_ERROR(msg) end

    `include "zmc_tb_model.svh"
    `include "zmc_tb_ports.svh"
    `include "zmc_tb_tests.svh"
    `include "zmc_tb_cases.svh"

    // Watchdog
    longint unsigned watchdog_cycles = 400000;

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (cycle >= watchdog_cycles);
        $display("watchdog: %s still running after %0d core cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // Run selection. Each run has an initial block of its own, which keeps
    // the simulator's generated code in pieces of reasonable size.
    bit run_chosen = 1'b0;
    bit run_known = 1'b0;

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        run_seed = seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        run_chosen = 1'b1;
        #1;
        if (!run_known) begin
            `TB_ERROR($sformatf("unknown test %s", test_name))
            run_end(1'b0);
        end
    end

    function automatic bit run_is(string name);
        if (test_name == name)
            run_known = 1'b1;
        return test_name == name;
    endfunction

    task automatic run_end(bit claimed);
        final_checks();
`ifdef ISSUE_PHASE_CHECK
        errors += issue_phase.report();
`endif
        $display("%s: %0d checks, %0d errors, %0d core cycles", test_name, checks, errors, cycle);
        if (errors == 0 && claimed && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("workload")) begin
            run_workload(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("completions")) begin
            run_completions(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("refusals")) begin
            run_refusals(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("errors")) begin
            run_errors(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("lookups")) begin
            run_lookups(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("resets")) begin
            run_resets(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("config")) begin
            run_config(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("backpressure")) begin
            run_backpressure(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("cases")) begin
            run_cases(claimed);
            run_end(claimed);
        end
    end

    initial begin
        bit claimed;
        wait (run_chosen);
        if (run_is("random")) begin
            run_random(claimed);
            run_end(claimed);
        end
    end

endmodule
