// Event counters summed over the eight slices
module zmc_counters (
    input  wire        clk_core,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [7:0]  evt_cmd_ok,
    input  wire [7:0]  evt_cmd_retry,
    input  wire [7:0]  evt_cpl_dropped,
    input  wire [7:0]  evt_extent_conflict,
    input  wire [7:0]  evt_fill_dropped,
    input  wire [7:0]  evt_lookup_miss,
    output reg  [31:0] count_cmd_ok,
    output reg  [31:0] count_cmd_retry,
    output reg  [31:0] count_cpl_dropped,
    output reg  [31:0] count_extent_conflict,
    output reg  [31:0] count_fill_dropped,
    output reg  [31:0] count_lookup_miss
);

    function [3:0] ones;
        input [7:0] strobes;
        integer j;
        begin
            ones = 4'd0;
            for (j = 0; j < 8; j = j + 1)
                ones = ones + {3'b0, strobes[j]};
        end
    endfunction

    // strobes from the slices
    reg  [7:0] cmd_ok;
    reg  [7:0] cmd_retry;
    reg  [7:0] cpl_dropped;
    reg  [7:0] extent_conflict;
    reg  [7:0] fill_dropped;
    reg  [7:0] lookup_miss;
    wire       pending;
    wire       count_clk;

    always @(posedge clk_core) begin
        cmd_ok <= evt_cmd_ok;
        cmd_retry <= evt_cmd_retry;
        cpl_dropped <= evt_cpl_dropped;
        extent_conflict <= evt_extent_conflict;
        fill_dropped <= evt_fill_dropped;
        lookup_miss <= evt_lookup_miss;
    end

    assign pending = |{cmd_ok, cmd_retry, cpl_dropped, extent_conflict, fill_dropped, lookup_miss};

    // counters
    zmc_clock_gate u_count_gate (
        .clk         (clk_core),
        .enable      (pending | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!reset_n) begin
            count_cmd_ok <= 32'd0;
            count_cmd_retry <= 32'd0;
            count_cpl_dropped <= 32'd0;
            count_extent_conflict <= 32'd0;
            count_fill_dropped <= 32'd0;
            count_lookup_miss <= 32'd0;
        end else begin
            count_cmd_ok <= count_cmd_ok + {28'd0, ones(cmd_ok)};
            count_cmd_retry <= count_cmd_retry + {28'd0, ones(cmd_retry)};
            count_cpl_dropped <= count_cpl_dropped + {28'd0, ones(cpl_dropped)};
            count_extent_conflict <= count_extent_conflict + {28'd0, ones(extent_conflict)};
            count_fill_dropped <= count_fill_dropped + {28'd0, ones(fill_dropped)};
            count_lookup_miss <= count_lookup_miss + {28'd0, ones(lookup_miss)};
        end
    end

endmodule
