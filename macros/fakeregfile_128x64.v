// Simulation model of the 128 x 64 register file macro (one read, one write port)
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    integer bit_index;

    // A read on the edge of a write to the same word returns the old word.
    always @(posedge wclk) begin
        if (wen_in) begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                if (wmask_in[bit_index])
                    mem[waddr_in][bit_index] <= wdata_in[bit_index];
            end
        end
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
