// Boundary registers, issue arbiter, credits and sweep control of the slice.
// Every input group lands in its own one-entry register, clocked through a leaf
// gate that opens only for a load. On every even cycle one operation is issued
// from these registers: commands, completions, lookups and fills in round robin,
// and the flush engine in slots nobody else wants. The issue choice and the
// macro addresses are combinational from the registers and the stage flops.
module zmc_ingress #(
    parameter WINDOW_BLOCKS = 256
) (
    input  wire         clk_core,
    input  wire         clk_root,
    input  wire         scan_en,
    input  wire         rst_core_n,

    input  wire         cmd_valid,
    output reg          cmd_ready,
    input  wire [51:0]  cmd_data,
    input  wire         cpl_valid,
    output reg          cpl_ready,
    input  wire [60:0]  cpl_data,
    input  wire         lkp_valid,
    output reg          lkp_ready,
    input  wire [41:0]  lkp_data,
    input  wire         fill_valid,
    output reg          fill_ready,
    input  wire         fill_last,
    input  wire [143:0] fill_data,

    input  wire [17:0]  cfg_zone_cap,
    input  wire         cfg_update,
    output wire         cfg_load,

    input  wire [1:0]   aresp_count,
    input  wire [1:0]   lres_count,
    input  wire [2:0]   credits_free,
    input  wire         flush_request,
    input  wire [5:0]   flush_set,
    input  wire [1:0]   flush_way,

    output reg          reset_n,
    output reg          busy,
    output wire         sweep_active,
    output reg  [7:0]   sweep_count,

    output wire         iss_valid,
    output wire [4:0]   iss_kind,
    output wire [7:0]   iss_slot,
    output wire [5:0]   iss_set,
    output wire [1:0]   iss_credits,

    output reg          s1_valid,
    output reg  [4:0]   s1_kind,
    output reg  [7:0]   s1_slot,
    output reg  [5:0]   s1_set,
    output reg  [1:0]   s1_way,
    output reg  [3:0]   s1_opcode,
    output reg  [15:0]  s1_tag,
    output reg  [17:0]  s1_offset,
    output reg  [5:0]   s1_blocks_m1,
    output reg  [34:0]  s1_base,
    output reg  [18:0]  s1_room,
    output reg  [8:0]   s1_window_room,

    output wire [287:0] fill_page,
    output wire         active
);

    localparam KIND_CMD   = 0;
    localparam KIND_CPL   = 1;
    localparam KIND_LKP   = 2;
    localparam KIND_FILL  = 3;
    localparam KIND_FLUSH = 4;

    // reset and configuration strobes
    reg cfg_update_q;

    always @(posedge clk_core) begin
        reset_n <= rst_core_n;
        cfg_update_q <= cfg_update;
    end

    assign cfg_load = cfg_update_q | busy;

    // sweep after reset
    always @(posedge clk_root) begin
        if (!reset_n) begin
            busy <= 1'b1;
            sweep_count <= 8'd0;
        end else if (busy) begin
            sweep_count <= sweep_count + 8'd1;
            if (sweep_count == 8'd255)
                busy <= 1'b0;
        end
    end

    assign sweep_active = busy & reset_n;

    // The issue phase runs on the free clock so that issue stays on even
    // cycles counted from the end of the sweep while the root gate is shut.
    reg phase;

    always @(posedge clk_core) begin
        if (!reset_n || busy)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    wire issue_slot = !phase & !busy & reset_n;

    // boundary registers
    wire force_open = busy | !reset_n;
    wire cmd_load = cmd_valid & cmd_ready;
    wire cpl_load = cpl_valid & cpl_ready;
    wire lkp_load = lkp_valid & lkp_ready;
    wire fill_load0 = fill_valid & fill_ready & !fill_last;
    wire fill_load1 = fill_valid & fill_ready & fill_last;

    wire clk_cmd;
    wire clk_cpl;
    wire clk_lkp;
    wire clk_fill0;
    wire clk_fill1;

    zmc_clock_gate u_cmd_gate (
        .clk         (clk_core),
        .enable      (cmd_load | force_open),
        .test_enable (scan_en),
        .gated_clk   (clk_cmd)
    );

    zmc_clock_gate u_cpl_gate (
        .clk         (clk_core),
        .enable      (cpl_load | force_open),
        .test_enable (scan_en),
        .gated_clk   (clk_cpl)
    );

    zmc_clock_gate u_lkp_gate (
        .clk         (clk_core),
        .enable      (lkp_load | force_open),
        .test_enable (scan_en),
        .gated_clk   (clk_lkp)
    );

    zmc_clock_gate u_fill0_gate (
        .clk         (clk_core),
        .enable      (fill_load0 | force_open),
        .test_enable (scan_en),
        .gated_clk   (clk_fill0)
    );

    zmc_clock_gate u_fill1_gate (
        .clk         (clk_core),
        .enable      (fill_load1 | force_open),
        .test_enable (scan_en),
        .gated_clk   (clk_fill1)
    );

    reg [51:0]  cmd_q;
    reg [60:0]  cpl_q;
    reg [41:0]  lkp_q;
    reg [143:0] fill_beat0_q;
    reg [143:0] fill_beat1_q;

    always @(posedge clk_cmd) begin
        cmd_q <= cmd_data;
    end

    always @(posedge clk_cpl) begin
        cpl_q <= cpl_data;
    end

    always @(posedge clk_lkp) begin
        lkp_q <= lkp_data;
    end

    always @(posedge clk_fill0) begin
        fill_beat0_q <= fill_data;
    end

    always @(posedge clk_fill1) begin
        fill_beat1_q <= fill_data;
    end

    assign fill_page = {fill_beat1_q, fill_beat0_q};

    // register fields
    wire [3:0]  cmd_opcode = cmd_q[3:0];
    wire [15:0] cmd_tag = cmd_q[19:4];
    wire [7:0]  cmd_slot = cmd_q[27:20];
    wire [5:0]  cmd_blocks_m1 = cmd_q[33:28];
    wire [17:0] cmd_offset = cmd_q[51:34];
    wire [7:0]  cpl_slot = cpl_q[7:0];
    wire [17:0] cpl_offset = cpl_q[25:8];
    wire [34:0] cpl_address = cpl_q[60:26];
    wire [15:0] lkp_tag = lkp_q[15:0];
    wire [7:0]  lkp_slot = lkp_q[23:16];
    wire [17:0] lkp_offset = lkp_q[41:24];
    wire [7:0]  fill_slot = fill_page[266:259];
    wire [9:0]  fill_page_number = fill_page[276:267];

    reg       s2_valid;
    reg [4:0] s2_kind;
    reg       s3_valid;

    // occupancy (free clock, so a load is never missed while the root gate is shut)
    reg cmd_full;
    reg cpl_full;
    reg lkp_full;
    reg fill_full;
    reg fill_issued;

    wire issue_cmd;
    wire issue_cpl;
    wire issue_lkp;
    wire issue_fill;
    wire fill_release = s2_valid & s2_kind[KIND_FILL];

    wire cmd_full_next = (cmd_full & !issue_cmd) | cmd_load;
    wire cpl_full_next = (cpl_full & !issue_cpl) | cpl_load;
    wire lkp_full_next = (lkp_full & !issue_lkp) | lkp_load;
    wire fill_full_next = (fill_full & !fill_release) | fill_load1;

    always @(posedge clk_core) begin
        if (!reset_n) begin
            cmd_full <= 1'b0;
            cpl_full <= 1'b0;
            lkp_full <= 1'b0;
            fill_full <= 1'b0;
            fill_issued <= 1'b0;
            cmd_ready <= 1'b0;
            cpl_ready <= 1'b0;
            lkp_ready <= 1'b0;
            fill_ready <= 1'b0;
        end else begin
            cmd_full <= cmd_full_next;
            cpl_full <= cpl_full_next;
            lkp_full <= lkp_full_next;
            fill_full <= fill_full_next;
            fill_issued <= (fill_issued & !fill_release) | issue_fill;
            cmd_ready <= !cmd_full_next & !busy;
            cpl_ready <= !cpl_full_next & !busy;
            lkp_ready <= !lkp_full_next & !busy;
            fill_ready <= !fill_full_next & !busy;
        end
    end

    // requests
    wire [1:0] lres_pending = {1'b0, s1_valid & s1_kind[KIND_LKP]} + {1'b0, s2_valid & s2_kind[KIND_LKP]};
    wire [2:0] lres_load = {1'b0, lres_count} + {1'b0, lres_pending};
    wire [3:0] request;

    assign request[KIND_CMD] = cmd_full & (aresp_count != 2'd2);
    assign request[KIND_CPL] = cpl_full & (credits_free >= 3'd2);
    assign request[KIND_LKP] = lkp_full & (lres_load < 3'd2);
    assign request[KIND_FILL] = fill_full & !fill_issued & (credits_free != 3'd0);

    wire flush_wanted = flush_request & (credits_free != 3'd0);

    // round robin over the first four sources
    reg  [1:0] last_grant;
    wire [1:0] start = last_grant + 2'd1;
    wire [7:0] request_twice = {request, request};
    wire [3:0] rotated = request_twice[{1'b0, start} +: 4];
    reg  [1:0] rotated_first;

    always @(*) begin
        if (rotated[0])
            rotated_first = 2'd0;
        else if (rotated[1])
            rotated_first = 2'd1;
        else if (rotated[2])
            rotated_first = 2'd2;
        else
            rotated_first = 2'd3;
    end

    wire       any_request = |request;
    wire [1:0] winner = rotated_first + start;
    wire [4:0] grant;

    assign grant[3:0] = any_request ? (4'b0001 << winner) : 4'b0000;
    assign grant[KIND_FLUSH] = !any_request & flush_wanted;

    assign iss_valid = issue_slot & (any_request | flush_wanted);
    assign iss_kind = iss_valid ? grant : 5'b00000;

    assign issue_cmd = iss_kind[KIND_CMD];
    assign issue_cpl = iss_kind[KIND_CPL];
    assign issue_lkp = iss_kind[KIND_LKP];
    assign issue_fill = iss_kind[KIND_FILL];

    always @(posedge clk_root) begin
        if (!reset_n)
            last_grant <= 2'd0;
        else if (iss_valid & any_request)
            last_grant <= winner;
    end

    // issued operation
    reg [7:0] slot_mux;

    always @(*) begin
        case (1'b1)
            grant[KIND_CMD]:  slot_mux = cmd_slot;
            grant[KIND_CPL]:  slot_mux = cpl_slot;
            grant[KIND_LKP]:  slot_mux = lkp_slot;
            grant[KIND_FILL]: slot_mux = fill_slot;
            default:          slot_mux = {2'b00, flush_set};
        endcase
    end

    assign iss_slot = slot_mux;
    assign iss_set = slot_mux[5:0];
    assign iss_credits = issue_cpl ? 2'd2 : {1'b0, issue_fill | iss_kind[KIND_FLUSH]};

    // early arithmetic on the boundary registers
    reg [17:0] zone_cap;

    always @(posedge clk_root) begin
        if (cfg_load)
            zone_cap <= cfg_zone_cap;
    end

    wire [6:0]  cmd_blocks = {1'b0, cmd_blocks_m1} + 7'd1;
    wire [18:0] cmd_room = {1'b0, zone_cap} - {12'd0, cmd_blocks};
    wire [8:0]  cmd_window_room = WINDOW_BLOCKS[8:0] - {2'b00, cmd_blocks};
    wire [34:0] cpl_base = cpl_address - {29'd0, cpl_offset[5:0]};

    // stage flops

    always @(posedge clk_root) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s1_kind <= 5'b00000;
            s2_valid <= 1'b0;
            s2_kind <= 5'b00000;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= iss_valid;
            s1_kind <= iss_kind;
            s2_valid <= s1_valid;
            s2_kind <= s1_kind;
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk_root) begin
        if (iss_valid) begin
            s1_slot <= slot_mux;
            s1_set <= slot_mux[5:0];
            s1_way <= flush_way;
            s1_opcode <= cmd_opcode;
            s1_blocks_m1 <= cmd_blocks_m1;
            s1_room <= cmd_room;
            s1_window_room <= cmd_window_room;
            s1_base <= cpl_base;
            s1_tag <= grant[KIND_LKP] ? lkp_tag : cmd_tag;
            case (1'b1)
                grant[KIND_CMD]:  s1_offset <= cmd_offset;
                grant[KIND_CPL]:  s1_offset <= cpl_offset;
                grant[KIND_LKP]:  s1_offset <= lkp_offset;
                default:          s1_offset <= {fill_page_number, 8'd0};
            endcase
        end
    end

    // root gate demand from this unit
    assign active = !reset_n | busy | cfg_update_q | cmd_full | cpl_full | lkp_full | fill_full
                  | s1_valid | s2_valid | s3_valid;

endmodule
