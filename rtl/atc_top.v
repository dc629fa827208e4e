// ATS translation cache and invalidation tracker

module atc_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          hclk,
    input  wire          hresetn,

    input  wire [7:0]    lk_req_valid,
    output wire [7:0]    lk_req_ready,
    input  wire [607:0]  lk_req_data,
    output wire [7:0]    lk_rsp_valid,
    output wire [511:0]  lk_rsp_data,

    input  wire [7:0]    rt_valid,
    input  wire [63:0]   rt_handle,

    output wire          tl_tx_valid,
    input  wire          tl_tx_ready,
    input  wire          tl_tx_np_ready,
    output wire [127:0]  tl_tx_data,
    input  wire          tl_rx_valid,
    output wire          tl_rx_ready,
    input  wire [255:0]  tl_rx_data,

    input  wire          hsel,
    input  wire [31:0]   haddr,
    input  wire [1:0]    htrans,
    input  wire          hwrite,
    input  wire [2:0]    hsize,
    input  wire [2:0]    hburst,
    input  wire [3:0]    hprot,
    input  wire          hmastlock,
    input  wire          hready,
    input  wire [31:0]   hwdata,
    output wire [31:0]   hrdata,
    output wire          hreadyout,
    output wire          hresp,

    output wire          irq,

    input  wire          scan_en,
    input  wire [29:0]   scan_in,
    output wire [29:0]   scan_out
);

endmodule
