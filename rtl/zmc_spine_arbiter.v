// Round-robin arbiter, the way after the last grant goes first
module zmc_spine_arbiter #(
    parameter WAYS = 8
) (
    input  wire            clk,
    input  wire            reset_n,
    input  wire [WAYS-1:0] request,
    input  wire            advance,
    output wire [WAYS-1:0] grant
);

    reg  [WAYS-1:0] after_last;
    wire [WAYS-1:0] masked;
    wire [WAYS-1:0] masked_grant;
    wire [WAYS-1:0] plain_grant;
    wire [WAYS-1:0] grant_up;
    wire [WAYS-1:0] grant_and_below;

    // lowest set bit of a vector is x & -x
    assign masked = request & after_last;
    assign masked_grant = masked & (~masked + {{(WAYS-1){1'b0}}, 1'b1});
    assign plain_grant = request & (~request + {{(WAYS-1){1'b0}}, 1'b1});
    assign grant = (|masked) ? masked_grant : plain_grant;

    assign grant_up = {grant[WAYS-2:0], 1'b0};
    assign grant_and_below = grant_up - {{(WAYS-1){1'b0}}, 1'b1};

    always @(posedge clk) begin
        if (!reset_n)
            after_last <= {WAYS{1'b0}};
        else if (advance)
            after_last <= ~grant_and_below;
    end

endmodule
