// Cache slice

module atc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out,
    input  wire [1:0]   slice_id,

    input  wire         lk_valid,
    input  wire [4:0]   lk_ctx,
    input  wire [51:0]  lk_page,
    input  wire         lk_write,
    input  wire [2:0]   lk_tag,
    input  wire [2:0]   lk_port,
    output wire         lk_ready,

    output wire         rsp_valid,
    output wire         rsp_ack,
    output wire [2:0]   rsp_port,
    output wire [2:0]   rsp_tag,
    output wire         rsp_fault,
    output wire [51:0]  rsp_ppn,
    output wire [4:0]   rsp_ctx,
    output wire [15:0]  rsp_page_lo,
    input  wire         rsp_credit,

    output wire         treq_valid,
    output wire [3:0]   treq_entry,
    output wire [4:0]   treq_ctx,
    output wire [51:0]  treq_page,
    output wire         treq_nowrite,
    input  wire         treq_ready,

    input  wire         cpl_valid,
    input  wire [3:0]   cpl_entry,
    input  wire         cpl_success,
    input  wire [51:0]  cpl_ppn,
    input  wire         cpl_read,
    input  wire         cpl_write,
    input  wire         cpl_untranslated,
    output wire [15:0]  miss_pending,

    input  wire         inv_valid,
    input  wire         inv_flush,
    input  wire         inv_all_ctx,
    input  wire [4:0]   inv_ctx,
    input  wire [51:0]  inv_page,
    input  wire [5:0]   inv_size
);

endmodule
