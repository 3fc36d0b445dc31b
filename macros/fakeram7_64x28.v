// Simulation model of the 64 x 28 single-port SRAM macro
module fakeram7_64x28 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output reg  [27:0] rd_out
);

    reg [27:0] mem [0:63];

    // A write replaces the word. The output changes only on a read.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
