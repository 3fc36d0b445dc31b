// Two-flop reset synchronizer, active low
module zmc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // No flop in the kit's scan library has an asynchronous reset, so the
    // reset is sampled like any other input and used synchronously after this.
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = stage2;

endmodule
