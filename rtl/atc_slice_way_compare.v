// Way tag compare

module atc_slice_way_compare (
    input  wire [127:0] entry,
    input  wire [4:0]   ctx,
    input  wire         any_ctx,
    input  wire [51:0]  page,
    input  wire [51:0]  page_mask,
    output wire         match
);

    wire [4:0]  entry_ctx;
    wire [51:0] entry_page;
    wire        ctx_match;
    wire        page_match;

    assign entry_ctx = entry[127:123];
    assign entry_page = entry[122:71];

    assign ctx_match = any_ctx | (entry_ctx == ctx);
    assign page_match = ~|((entry_page ^ page) & page_mask);

    assign match = ctx_match & page_match;

endmodule
