// Flush queue of the slice: four map pages, sent as two beats each.
// Operations take credits at issue for the pages they may push and give back
// what they do not use; a pushed page keeps its credit until flush_ack. A page
// stays in the queue, and answers lookups with retry, until it is acknowledged.
// The flush engine runs while the dirty-line count is above FLUSH_HIGH and
// stops once it is down to FLUSH_LOW, counting its own operations still in
// the pipeline as done.
module zmc_flush_queue (
    input  wire         clk_core,
    input  wire         clk,
    input  wire         reset_n,

    input  wire         cfg_load,
    input  wire [8:0]   cfg_flush_high,
    input  wire [8:0]   cfg_flush_low,
    input  wire [8:0]   dirty_count,
    input  wire         s1_engine,
    output reg          flush_active,

    input  wire [1:0]   iss_credits,
    input  wire [1:0]   s1_credit_return,
    input  wire         s2_credit_return,
    output reg  [2:0]   credits_free,

    input  wire         s2_write_first,
    input  wire         s2_write_second,
    input  wire [1:0]   s2_push_count,
    input  wire [261:0] s2_page_first,
    input  wire [261:0] s2_page_second,

    input  wire [7:0]   s1_slot,
    input  wire [9:0]   s1_page,
    output wire         s1_queue_hit,

    output reg          flush_valid,
    input  wire         flush_ready,
    output reg          flush_last,
    output reg  [143:0] flush_data,
    input  wire         flush_ack,

    output wire         active
);

    // acknowledge strobe, on the free clock so that none is lost while gated
    reg flush_ack_q;

    always @(posedge clk_core) begin
        if (!reset_n)
            flush_ack_q <= 1'b0;
        else
            flush_ack_q <= flush_ack;
    end

    // thresholds and hysteresis
    reg [8:0] flush_high;
    reg [8:0] flush_low;

    always @(posedge clk) begin
        if (cfg_load) begin
            flush_high <= cfg_flush_high;
            flush_low <= cfg_flush_low;
        end
    end

    // flush-engine operations in S1 to S3
    reg s2_engine;
    reg s3_engine;

    always @(posedge clk) begin
        if (!reset_n) begin
            s2_engine <= 1'b0;
            s3_engine <= 1'b0;
        end else begin
            s2_engine <= s1_engine;
            s3_engine <= s2_engine;
        end
    end

    wire [1:0] engine_pending = {1'b0, s1_engine} + {1'b0, s2_engine} + {1'b0, s3_engine};

    // The dirty count takes an operation only after its S3, so the engine
    // decides on the count less its own operations in S1 to S3 to avoid
    // issuing up to two flushes past FLUSH_LOW. The run still ends on the bare
    // count, because an operation may find its line no longer flushable.
    wire [9:0] pending_high = {1'b0, flush_high} + {8'd0, engine_pending};
    wire [9:0] pending_low = {1'b0, flush_low} + {8'd0, engine_pending};
    wire       above_high = {1'b0, dirty_count} > pending_high;
    wire       above_low = {1'b0, dirty_count} > pending_low;
    wire       at_low = dirty_count <= flush_low;

    reg  flush_running;
    wire running_next = flush_running ? !(at_low & !above_high) : above_high;
    wire active_next = running_next & (above_low | above_high);

    always @(posedge clk) begin
        if (!reset_n) begin
            flush_running <= 1'b0;
            flush_active <= 1'b0;
        end else begin
            flush_running <= running_next;
            flush_active <= active_next;
        end
    end

    wire flush_change = (running_next != flush_running) | (active_next != flush_active);

    // credits
    always @(posedge clk) begin
        if (!reset_n)
            credits_free <= 3'd4;
        else
            credits_free <= credits_free - {1'b0, iss_credits} + {1'b0, s1_credit_return} + {2'b00, s2_credit_return} + {2'b00, flush_ack_q};
    end

    // entries: [235:0] extents of 59 bits, [243:236] slot, [253:244] page, [257:254] generation, [261:258] mask
    reg [261:0] entry [0:3];
    reg [3:0]   entry_valid;
    reg [1:0]   write_pointer;
    reg [1:0]   send_pointer;
    reg [1:0]   ack_pointer;
    reg [2:0]   unsent;

    wire [1:0] write_pointer_second = write_pointer + 2'd1;

    always @(posedge clk) begin
        if (s2_write_first)
            entry[write_pointer] <= s2_page_first;
        if (s2_write_second)
            entry[write_pointer_second] <= s2_page_second;
    end

    // lookup match on pages not yet acknowledged
    reg     queue_hit;
    integer i;

    always @(*) begin
        queue_hit = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (entry_valid[i] && (entry[i][243:236] == s1_slot) && (entry[i][253:244] == s1_page))
                queue_hit = 1'b1;
        end
    end

    assign s1_queue_hit = queue_hit;

    // page format of an entry
    function [287:0] entry_page;
        input [261:0] record;
        reg   [7:0]   slot;
        begin
            slot = record[243:236];
            entry_page = {3'b000, record[261:258], record[257:254], record[253:244],
                          slot, slot[2:0] ^ slot[5:3],
                          5'd0, record[235:177], 5'd0, record[176:118],
                          5'd0, record[117:59], 5'd0, record[58:0]};
        end
    endfunction

    wire [287:0] send_page = entry_page(entry[send_pointer]);
    wire [287:0] next_page = entry_page(entry[send_pointer + 2'd1]);

    // output beats
    wire out_free = !flush_valid | flush_ready;
    wire page_sent = flush_valid & flush_ready & flush_last;
    wire [2:0] unsent_after = unsent - {2'b00, page_sent};
    wire [2:0] pushed = {1'b0, s2_push_count};

    always @(posedge clk) begin
        if (!reset_n) begin
            flush_valid <= 1'b0;
            flush_last <= 1'b0;
            send_pointer <= 2'd0;
            unsent <= 3'd0;
        end else begin
            unsent <= unsent_after + pushed;
            if (page_sent)
                send_pointer <= send_pointer + 2'd1;
            if (out_free) begin
                if (flush_valid && !flush_last) begin
                    flush_valid <= 1'b1;
                    flush_last <= 1'b1;
                end else if (unsent_after != 3'd0) begin
                    flush_valid <= 1'b1;
                    flush_last <= 1'b0;
                end else begin
                    flush_valid <= 1'b0;
                    flush_last <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            if (flush_valid && !flush_last)
                flush_data <= send_page[287:144];
            else if (page_sent)
                flush_data <= next_page[143:0];
            else
                flush_data <= send_page[143:0];
        end
    end

    // occupancy, freed in order by acknowledges
    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= 4'b0000;
            write_pointer <= 2'd0;
            ack_pointer <= 2'd0;
        end else begin
            if (s2_push_count != 2'd0)
                entry_valid[write_pointer] <= 1'b1;
            if (s2_push_count == 2'd2)
                entry_valid[write_pointer_second] <= 1'b1;
            if (flush_ack_q) begin
                entry_valid[ack_pointer] <= 1'b0;
                ack_pointer <= ack_pointer + 2'd1;
            end
            write_pointer <= write_pointer + s2_push_count;
        end
    end

    // The hysteresis must be able to switch after a threshold write on an idle slice.
    assign active = flush_valid | (unsent != 3'd0) | flush_ack_q | flush_change;

endmodule
