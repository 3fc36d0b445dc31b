// Two-entry skid buffer with a registered ready
module zmc_spine_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             hold,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire            in_fire;
    wire            out_free;
    wire            out_load;
    wire            skid_load;
    wire            skid_valid_next;
    wire            out_clk;
    wire            skid_clk;

    // in_ready is low while the skid entry is full, so in_fire and
    // skid_valid are never both set
    assign in_fire = in_valid & in_ready;
    assign out_free = !out_valid | out_ready;
    assign out_load = out_free & (skid_valid | in_fire);
    assign skid_load = in_fire & !out_free;
    assign skid_valid_next = !out_free & (skid_valid | in_fire);

    // control
    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= !out_free | skid_valid | in_fire;
            skid_valid <= skid_valid_next;
            in_ready <= !hold & !skid_valid_next;
        end
    end

    // output entry
    zmc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    // skid entry
    zmc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
