// Issue phase of the eight slices, read from inside the RTL
`timescale 1ns/1ps

module zmc_tb_issue_phase;

    localparam int SLICES = 8;
    localparam int SWEEP_CYCLES = 256;

    // Issue strobes and the reset at each slice port
    wire [SLICES-1:0] issue = {
        zmc_tb.dut.u_slice7.u_ingress.iss_valid, zmc_tb.dut.u_slice6.u_ingress.iss_valid,
        zmc_tb.dut.u_slice5.u_ingress.iss_valid, zmc_tb.dut.u_slice4.u_ingress.iss_valid,
        zmc_tb.dut.u_slice3.u_ingress.iss_valid, zmc_tb.dut.u_slice2.u_ingress.iss_valid,
        zmc_tb.dut.u_slice1.u_ingress.iss_valid, zmc_tb.dut.u_slice0.u_ingress.iss_valid};
    wire [SLICES-1:0] slice_reset_n = {
        zmc_tb.dut.u_slice7.rst_core_n, zmc_tb.dut.u_slice6.rst_core_n,
        zmc_tb.dut.u_slice5.rst_core_n, zmc_tb.dut.u_slice4.rst_core_n,
        zmc_tb.dut.u_slice3.rst_core_n, zmc_tb.dut.u_slice2.rst_core_n,
        zmc_tb.dut.u_slice1.rst_core_n, zmc_tb.dut.u_slice0.rst_core_n};

    // The slice registers its reset port once more, and the sweep ends 256
    // edges after that register rises. Nothing is checked until a reset has
    // reached the slice, and after a shift until the next reset.
    bit     armed [SLICES];
    logic   out_of_reset [SLICES];
    longint since [SLICES];
    longint checked [SLICES];
    int     failures = 0;

    initial
        for (int slice = 0; slice < SLICES; slice++) begin
            armed[slice] = 1'b0;
            since[slice] = 0;
            checked[slice] = 0;
        end

    always @(posedge zmc_tb.clk_core) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            if (zmc_tb.scan_en !== 1'b0)
                armed[slice] = 1'b0;

            if (armed[slice] && issue[slice] !== 1'b0) begin
                checked[slice]++;
                if (out_of_reset[slice] !== 1'b1 || since[slice] < SWEEP_CYCLES) begin
                    failures++;
                    $error("%0.2f ns, cycle %0d: slice %0d issued in reset or in its sweep", $realtime,
                        zmc_tb.cycle, slice);
                end else if ((since[slice] - SWEEP_CYCLES) % 2 != 0) begin
                    failures++;
                    $error("%0.2f ns, cycle %0d: slice %0d issued on odd cycle %0d after its sweep", $realtime,
                        zmc_tb.cycle, slice, since[slice] - SWEEP_CYCLES);
                end
            end

            if (out_of_reset[slice] === 1'b1)
                since[slice]++;
            else
                since[slice] = 0;
            out_of_reset[slice] = slice_reset_n[slice];
            if (slice_reset_n[slice] === 1'b0)
                armed[slice] = 1'b1;
        end
    end

    // A slice that never issued leaves the check unproven, so the run fails.
    function automatic int report();
        longint total = 0;
        longint least = checked[0];
        int missing = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
            total += checked[slice];
            if (checked[slice] < least)
                least = checked[slice];
            if (checked[slice] == 0) begin
                missing++;
                $error("issue phase: slice %0d never issued, so its phase went unchecked", slice);
            end
        end
        $display("issue phase: %0d issues checked, at least %0d a slice, %0d on a wrong cycle", total, least,
            failures);
        return failures + missing;
    endfunction

endmodule
