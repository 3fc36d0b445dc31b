// One-entry page register sent on as two beats, low half first, with its
// target (the slice it goes to) held beside it; the beat leaves a register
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
    reg [WIDTH-1:0]   beat;
    reg [WIDTH-1:0]   high_half;
    wire              in_fire;
    wire              out_fire;
    wire              next_beat;
    wire              half_clk;
    wire              beat_clk;

    assign in_ready = !full;
    assign out_valid = full;
    assign out_last = second;
    assign out_data = beat;
    assign in_fire = in_valid & !full;
    assign out_fire = full & out_ready;
    assign next_beat = out_fire & !second;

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

    // The beat leaves from a register of its own, so the wire to the far
    // slices carries no select and takes a whole cycle.
    zmc_clock_gate u_page_gate (
        .clk         (clk),
        .enable      (in_fire | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk) begin
        high_half <= in_data[2*WIDTH-1:WIDTH];
        out_target <= in_target;
    end

    zmc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (in_fire | next_beat | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat <= in_fire ? in_data[WIDTH-1:0] : high_half;
    end

endmodule
