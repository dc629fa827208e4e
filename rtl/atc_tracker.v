// Invalidation tracker

module atc_tracker #(
    parameter TRACKER_ENTRIES = 56
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out,

    input  wire         iq_valid,
    input  wire [15:0]  iq_rid,
    input  wire [4:0]   iq_itag,
    input  wire         iq_none,
    input  wire         iq_all_ctx,
    input  wire [4:0]   iq_ctx,
    input  wire [51:0]  iq_page,
    input  wire [5:0]   iq_size,
    output wire         iq_ready,

    input  wire [31:0]  flush_req,
    output wire         flush_done,
    output wire [4:0]   flush_done_ctx,

    output wire         inv_valid,
    output wire         inv_flush,
    output wire         inv_all_ctx,
    output wire [4:0]   inv_ctx,
    output wire [51:0]  inv_page,
    output wire [5:0]   inv_size,

    input  wire [3:0]   lane_ack,
    input  wire [3:0]   alloc_valid,
    input  wire [31:0]  alloc_handle,
    input  wire [19:0]  alloc_ctx,
    input  wire [63:0]  alloc_page_lo,
    output wire [3:0]   hpush_valid,
    output wire [31:0]  hpush_handle,

    input  wire [7:0]   rt_valid,
    input  wire [63:0]  rt_handle,
    output wire         rt_unknown,

    output wire         icpl_valid,
    output wire [15:0]  icpl_rid,
    output wire [4:0]   icpl_itag,
    input  wire         icpl_ready
);

    wire [85:0]                push_entry;
    wire                       read_request;
    wire                       head_valid;
    wire [85:0]                head_entry;
    wire                       head_take;
    wire                       queue_nonempty;
    wire [4:0]                 flush_ctx;
    wire                       compare_all_ctx;
    wire [4:0]                 compare_ctx;
    wire [15:0]                compare_page;
    wire [15:0]                page_care;
    wire [32:0]                target;
    wire                       compare;
    wire                       rid_write;
    wire                       none_valid;
    wire                       none_accept;
    wire [TRACKER_ENTRIES-1:0] match;
    wire [TRACKER_ENTRIES-1:0] retire;
    reg                        reset_n;

    // Register the partition reset
    always @(posedge clk)
        reset_n <= rst_n;

    assign scan_out = 5'd0;
    assign flush_done_ctx = flush_ctx;

    // Invalidation queue
    assign push_entry = {iq_size, iq_page, iq_none, iq_all_ctx, iq_ctx, iq_itag, iq_rid};

    atc_tracker_queue u_queue (
        .clk            (clk),
        .rst_n          (reset_n),
        .push_valid     (iq_valid),
        .push_entry     (push_entry),
        .push_ready     (iq_ready),
        .read_request   (read_request),
        .head_valid     (head_valid),
        .head_entry     (head_entry),
        .head_take      (head_take),
        .queue_nonempty (queue_nonempty)
    );

    // Broadcast sequencer
    atc_tracker_control u_control (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .queue_nonempty  (queue_nonempty),
        .read_request    (read_request),
        .head_valid      (head_valid),
        .head_entry      (head_entry),
        .head_take       (head_take),
        .flush_req       (flush_req),
        .flush_done      (flush_done),
        .flush_ctx       (flush_ctx),
        .inv_valid       (inv_valid),
        .inv_flush       (inv_flush),
        .inv_all_ctx     (inv_all_ctx),
        .inv_ctx         (inv_ctx),
        .inv_page        (inv_page),
        .inv_size        (inv_size),
        .compare_all_ctx (compare_all_ctx),
        .compare_ctx     (compare_ctx),
        .compare_page    (compare_page),
        .page_care       (page_care),
        .target          (target),
        .lane_ack        (lane_ack),
        .compare         (compare),
        .rid_write       (rid_write),
        .none_valid      (none_valid),
        .none_accept     (none_accept)
    );

    // Access log
    atc_tracker_log #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_log (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .alloc_valid     (alloc_valid),
        .alloc_handle    (alloc_handle),
        .alloc_ctx       (alloc_ctx),
        .alloc_page_lo   (alloc_page_lo),
        .rt_valid        (rt_valid),
        .rt_handle       (rt_handle),
        .rt_unknown      (rt_unknown),
        .compare_all_ctx (compare_all_ctx),
        .compare_ctx     (compare_ctx),
        .compare_page    (compare_page),
        .page_care       (page_care),
        .match           (match),
        .retire          (retire)
    );

    // Drain vectors
    atc_tracker_drain #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_drain (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .match       (match),
        .retire      (retire),
        .compare     (compare),
        .target      (target),
        .rid_write   (rid_write),
        .rid_itag    (head_entry[20:16]),
        .rid_value   (head_entry[15:0]),
        .none_valid  (none_valid),
        .none_rid    (head_entry[15:0]),
        .none_itag   (head_entry[20:16]),
        .none_accept (none_accept),
        .icpl_valid  (icpl_valid),
        .icpl_rid    (icpl_rid),
        .icpl_itag   (icpl_itag),
        .icpl_ready  (icpl_ready),
        .flush_done  (flush_done)
    );

    // Handle pool
    atc_tracker_pool #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pool (
        .clk          (clk),
        .rst_n        (reset_n),
        .alloc_valid  (alloc_valid),
        .retire       (retire),
        .hpush_valid  (hpush_valid),
        .hpush_handle (hpush_handle)
    );

endmodule
