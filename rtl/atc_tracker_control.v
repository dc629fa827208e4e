// Invalidation and flush sequencer

module atc_tracker_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        queue_nonempty,
    output wire        read_request,
    input  wire        head_valid,
    input  wire [85:0] head_entry,
    output wire        head_take,

    input  wire [31:0] flush_req,
    input  wire        flush_done,
    output reg  [4:0]  flush_ctx,

    output reg         inv_valid,
    output reg         inv_flush,
    output reg         inv_all_ctx,
    output reg  [4:0]  inv_ctx,
    output reg  [51:0] inv_page,
    output reg  [5:0]  inv_size,
    output reg         compare_all_ctx,
    output reg  [4:0]  compare_ctx,
    output reg  [15:0] compare_page,
    output reg  [15:0] page_care,
    output reg  [32:0] target,

    input  wire [3:0]  lane_ack,
    output wire        compare,

    output wire        rid_write,
    output wire        none_valid,
    input  wire        none_accept
);

    reg         active;
    reg  [3:0]  ack_in;
    reg  [3:0]  ack_seen;
    reg         prefer_flush;
    reg         flush_running;
    reg  [31:0] flush_busy;
    reg  [1:0]  flush_done_q;
    reg  [4:0]  flush_pick;
    reg  [4:0]  flush_next;
    reg         flush_waiting;
    reg  [15:0] head_care;
    reg  [31:0] head_target;
    wire [4:0]  head_itag;
    wire [4:0]  head_ctx;
    wire        head_all_ctx;
    wire        head_none;
    wire [51:0] head_page;
    wire [5:0]  head_size;
    wire        idle;
    wire [31:0] done_mask;
    wire [31:0] flush_wait;
    wire [31:0] flush_grant;
    wire        start_flush;
    wire        take_normal;
    wire        load;
    wire        broadcast_clk;
    integer     i;

    assign head_itag = head_entry[20:16];
    assign head_ctx = head_entry[25:21];
    assign head_all_ctx = head_entry[26];
    assign head_none = head_entry[27];
    assign head_page = head_entry[79:28];
    assign head_size = head_entry[85:80];

    // Skip the context whose flush has just finished, while its busy bit
    // falls. The request and the choice are registered, so the mask covers
    // the done cycle and two more.
    assign done_mask = {31'd0, flush_done | (|flush_done_q)} << flush_ctx;
    assign flush_wait = flush_busy & ~done_mask;

    atc_tracker_first #(
        .WIDTH (32)
    ) u_flush_first (
        .request (flush_wait),
        .grant   (flush_grant),
        .above   ()
    );

    always @(*) begin
        flush_pick = 5'd0;
        for (i = 0; i < 32; i = i + 1)
            if (flush_grant[i])
                flush_pick = flush_pick | i[4:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_next <= 5'd0;
            flush_waiting <= 1'b0;
        end else begin
            flush_next <= flush_pick;
            flush_waiting <= |flush_wait;
        end
    end

    // Alternate flushes and queue entries when both wait
    assign idle = ~active & ~head_valid;
    assign start_flush = idle & ~flush_running & flush_waiting & (prefer_flush | ~queue_nonempty);
    assign read_request = idle & queue_nonempty & ~start_flush;

    // Consume the head
    assign take_normal = head_valid & ~head_none;
    assign none_valid = head_valid & head_none;
    assign head_take = take_normal | (none_valid & none_accept);
    assign rid_write = take_normal;
    assign load = start_flush | take_normal;

    // Decode the head's range and ITag
    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            head_care[i] = head_size <= i[5:0];
        for (i = 0; i < 32; i = i + 1)
            head_target[i] = head_itag == i[4:0];
    end

    // Wait for all four acknowledges. They are registered at the input like
    // the allocations and retirements, so all three keep their cycle order.
    assign compare = active & (&(ack_seen | ack_in));

    always @(posedge clk) begin
        if (!rst_n) begin
            inv_valid <= 1'b0;
            active <= 1'b0;
            ack_in <= 4'd0;
            ack_seen <= 4'd0;
            prefer_flush <= 1'b0;
            flush_running <= 1'b0;
            flush_busy <= 32'd0;
            flush_done_q <= 2'd0;
            flush_ctx <= 5'd0;
        end else begin
            inv_valid <= load;
            active <= (active & ~compare) | load;
            ack_in <= lane_ack;
            ack_seen <= (active & ~compare) ? (ack_seen | ack_in) : 4'd0;
            flush_running <= (flush_running & ~flush_done) | start_flush;
            flush_busy <= flush_req;
            flush_done_q <= {flush_done_q[0], flush_done};
            if (start_flush) begin
                prefer_flush <= 1'b0;
                flush_ctx <= flush_next;
            end else if (head_take) begin
                prefer_flush <= 1'b1;
            end
        end
    end

    // Broadcast registers. The log compares against its own copy of the
    // fields, to keep the output flops free of the wide fan-out.
    atc_clock_gate u_broadcast_gate (
        .clk       (clk),
        .enable    (load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (broadcast_clk)
    );

    always @(posedge broadcast_clk) begin
        if (!rst_n) begin
            inv_flush <= 1'b0;
            inv_all_ctx <= 1'b0;
            inv_ctx <= 5'd0;
            inv_page <= 52'd0;
            inv_size <= 6'd0;
            compare_all_ctx <= 1'b0;
            compare_ctx <= 5'd0;
            compare_page <= 16'd0;
            page_care <= 16'd0;
            target <= 33'd0;
        end else if (start_flush) begin
            inv_flush <= 1'b1;
            inv_all_ctx <= 1'b0;
            inv_ctx <= flush_next;
            inv_page <= 52'd0;
            inv_size <= 6'd52;
            compare_all_ctx <= 1'b0;
            compare_ctx <= flush_next;
            compare_page <= 16'd0;
            page_care <= 16'd0;
            target <= {1'b1, 32'd0};
        end else begin
            inv_flush <= 1'b0;
            inv_all_ctx <= head_all_ctx;
            inv_ctx <= head_ctx;
            inv_page <= head_page;
            inv_size <= head_size;
            compare_all_ctx <= head_all_ctx;
            compare_ctx <= head_ctx;
            compare_page <= head_page[15:0];
            page_care <= head_care;
            target <= {1'b0, head_target};
        end
    end

endmodule
