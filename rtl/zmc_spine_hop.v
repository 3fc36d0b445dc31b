// One-entry spine register, ready is the inverted full flag
module zmc_spine_hop #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg  full;
    wire in_fire;
    wire data_clk;

    assign in_ready = !full;
    assign out_valid = full;
    assign in_fire = in_valid & !full;

    always @(posedge clk) begin
        if (!reset_n)
            full <= 1'b0;
        else if (in_fire)
            full <= 1'b1;
        else if (out_ready)
            full <= 1'b0;
    end

    zmc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_fire | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
