// One-entry page register sent on as two beats, low half first, with its
// target (the slice it goes to) held beside it
module zmc_spine_split #(
    parameter WIDTH = 144,
    parameter TARGET_WIDTH = 3
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    scan_en,
    input  wire                    in_valid,
    output wire                    in_ready,
    input  wire [2*WIDTH-1:0]      in_data,
    input  wire [TARGET_WIDTH-1:0] in_target,
    output wire                    out_valid,
    input  wire                    out_ready,
    output wire                    out_last,
    output wire [WIDTH-1:0]        out_data,
    output reg  [TARGET_WIDTH-1:0] out_target
);

    reg               full;
    reg               second;
    reg [2*WIDTH-1:0] page;
    wire              in_fire;
    wire              out_fire;
    wire              page_clk;

    assign in_ready = !full;
    assign out_valid = full;
    assign out_last = second;
    assign out_data = second ? page[2*WIDTH-1:WIDTH] : page[WIDTH-1:0];
    assign in_fire = in_valid & !full;
    assign out_fire = full & out_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            full <= 1'b0;
            second <= 1'b0;
        end else if (in_fire) begin
            full <= 1'b1;
        end else if (out_fire) begin
            full <= !second;
            second <= !second;
        end
    end

    zmc_clock_gate u_page_gate (
        .clk         (clk),
        .enable      (in_fire | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (page_clk)
    );

    always @(posedge page_clk) begin
        page <= in_data;
        out_target <= in_target;
    end

endmodule
