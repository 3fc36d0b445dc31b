// Append responses, lookup results and event strobes of the slice.
// Each response port has a two-entry buffer whose head drives the port, so a
// response produced in S1 or S2 always finds room once the issue check passed.
// A new response is always written into the spare entry as well, which keeps
// the ready inputs off the spare's load enable.
module zmc_egress (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         s1_valid,
    input  wire [4:0]   s1_kind,
    input  wire [15:0]  s1_tag,
    input  wire [7:0]   s1_slot,
    input  wire [17:0]  s1_offset,
    input  wire [2:0]   s1_status,
    input  wire [17:0]  s1_position,
    input  wire [3:0]   s1_gen,
    input  wire         s1_cpl_dropped,
    input  wire         s1_fill_dropped,

    input  wire [2:0]   s2_lookup_status,
    input  wire [34:0]  s2_lookup_address,
    input  wire         s2_lookup_miss,
    input  wire         s2_conflict,

    output reg          aresp_valid,
    input  wire         aresp_ready,
    output reg  [44:0]  aresp_data,
    output reg          lres_valid,
    input  wire         lres_ready,
    output reg  [83:0]  lres_data,
    output wire [1:0]   aresp_count,
    output wire [1:0]   lres_count,

    output reg          evt_cmd_ok,
    output reg          evt_cmd_retry,
    output reg          evt_cpl_dropped,
    output reg          evt_extent_conflict,
    output reg          evt_fill_dropped,
    output reg          evt_lookup_miss,

    output wire         active
);

    localparam KIND_CMD = 0;
    localparam KIND_LKP = 2;
    localparam STATUS_OK = 3'd0;
    localparam STATUS_RETRY = 3'd6;

    // append response, formed in S1
    wire        s1_cmd = s1_valid & s1_kind[KIND_CMD];
    wire [44:0] aresp_new = {s1_position, s1_slot, s1_status, s1_tag};

    reg         aresp_spare_valid;
    reg  [44:0] aresp_spare;
    wire        aresp_free = !aresp_valid | aresp_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            aresp_valid <= 1'b0;
            aresp_spare_valid <= 1'b0;
        end else if (aresp_free) begin
            aresp_valid <= aresp_spare_valid | s1_cmd;
            aresp_spare_valid <= aresp_spare_valid & s1_cmd;
        end else if (s1_cmd) begin
            aresp_spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (aresp_free)
            aresp_data <= aresp_spare_valid ? aresp_spare : aresp_new;
        if (s1_cmd)
            aresp_spare <= aresp_new;
    end

    assign aresp_count = {1'b0, aresp_valid} + {1'b0, aresp_spare_valid};

    // lookup result, fields held from S1 and finished in S2
    reg        l2_valid;
    reg [15:0] l2_tag;
    reg [7:0]  l2_slot;
    reg [17:0] l2_offset;
    reg [3:0]  l2_gen;

    always @(posedge clk) begin
        if (!reset_n)
            l2_valid <= 1'b0;
        else
            l2_valid <= s1_valid & s1_kind[KIND_LKP];
    end

    always @(posedge clk) begin
        if (s1_valid & s1_kind[KIND_LKP]) begin
            l2_tag <= s1_tag;
            l2_slot <= s1_slot;
            l2_offset <= s1_offset;
            l2_gen <= s1_gen;
        end
    end

    wire [83:0] lres_new = {s2_lookup_address, l2_offset, l2_slot, l2_gen, s2_lookup_status, l2_tag};

    reg         lres_spare_valid;
    reg  [83:0] lres_spare;
    wire        lres_free = !lres_valid | lres_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            lres_valid <= 1'b0;
            lres_spare_valid <= 1'b0;
        end else if (lres_free) begin
            lres_valid <= lres_spare_valid | l2_valid;
            lres_spare_valid <= lres_spare_valid & l2_valid;
        end else if (l2_valid) begin
            lres_spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (lres_free)
            lres_data <= lres_spare_valid ? lres_spare : lres_new;
        if (l2_valid)
            lres_spare <= lres_new;
    end

    assign lres_count = {1'b0, lres_valid} + {1'b0, lres_spare_valid};

    // event strobes
    always @(posedge clk) begin
        if (!reset_n) begin
            evt_cmd_ok <= 1'b0;
            evt_cmd_retry <= 1'b0;
            evt_cpl_dropped <= 1'b0;
            evt_extent_conflict <= 1'b0;
            evt_fill_dropped <= 1'b0;
            evt_lookup_miss <= 1'b0;
        end else begin
            evt_cmd_ok <= s1_cmd & (s1_status == STATUS_OK);
            evt_cmd_retry <= s1_cmd & (s1_status == STATUS_RETRY);
            evt_cpl_dropped <= s1_cpl_dropped;
            evt_extent_conflict <= s2_conflict;
            evt_fill_dropped <= s1_fill_dropped;
            evt_lookup_miss <= s2_lookup_miss;
        end
    end

    assign active = aresp_valid | lres_valid | evt_cmd_ok | evt_cmd_retry | evt_cpl_dropped
                  | evt_extent_conflict | evt_fill_dropped | evt_lookup_miss;

endmodule
