// Invalidation tracker

module atc_tracker #(
    parameter TRACKER_ENTRIES = 64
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

endmodule
