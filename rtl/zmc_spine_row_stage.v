// Row merge stage beside a slice: the slice's own output and the chain from
// the neighbouring stage share one register through a two-way arbiter. The
// slice sees a registered ready that is never high in the cycle after an
// accepted transfer, and a packet of several beats (last low on all but the
// final one) keeps the stage until its last beat has passed.
module zmc_spine_row_stage #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             own_valid,
    output reg              own_ready,
    input  wire             own_last,
    input  wire [WIDTH-1:0] own_data,
    input  wire             chain_valid,
    output wire             chain_ready,
    input  wire             chain_last,
    input  wire [WIDTH-1:0] chain_data,
    output wire             out_valid,
    input  wire             out_ready,
    output reg              out_last,
    output reg  [WIDTH-1:0] out_data
);

    reg  full;
    reg  own_went_last;
    reg  own_locked;
    reg  chain_locked;

    wire own_fire;
    wire chain_fire;
    wire chain_waiting;
    wire full_next;
    wire own_went_last_next;
    wire own_locked_next;
    wire chain_locked_next;
    wire data_clk;

    assign own_fire = own_valid & own_ready;
    assign chain_ready = !full & !own_locked & !(own_ready & own_valid);
    assign chain_fire = chain_valid & chain_ready;
    assign chain_waiting = chain_valid & !chain_fire;
    assign out_valid = full;

    assign full_next = own_fire | chain_fire | (full & !out_ready);
    assign own_went_last_next = own_fire | (own_went_last & !chain_fire);
    assign own_locked_next = own_fire ? !own_last : own_locked;
    assign chain_locked_next = chain_fire ? !chain_last : chain_locked;

    // arbitration state
    always @(posedge clk) begin
        if (!reset_n) begin
            full <= 1'b0;
            own_went_last <= 1'b0;
            own_locked <= 1'b0;
            chain_locked <= 1'b0;
            own_ready <= 1'b0;
        end else begin
            full <= full_next;
            own_went_last <= own_went_last_next;
            own_locked <= own_locked_next;
            chain_locked <= chain_locked_next;
            own_ready <= !full_next & !chain_locked_next & (own_locked_next | !(chain_waiting & own_went_last_next));
        end
    end

    // stage data
    zmc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (own_fire | chain_fire | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_last <= own_fire ? own_last : chain_last;
        out_data <= own_fire ? own_data : chain_data;
    end

endmodule
