// Access log and retirement decode

module atc_tracker_log #(
    parameter ENTRIES = 64
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire [3:0]         alloc_valid,
    input  wire [31:0]        alloc_handle,
    input  wire [19:0]        alloc_ctx,
    input  wire [63:0]        alloc_page_lo,

    input  wire [7:0]         rt_valid,
    input  wire [63:0]        rt_handle,
    output reg                rt_unknown,

    input  wire               compare_all_ctx,
    input  wire [4:0]         compare_ctx,
    input  wire [15:0]        compare_page,
    input  wire [15:0]        page_care,

    output wire [ENTRIES-1:0] match,
    output wire [ENTRIES-1:0] retire
);

    reg  [3:0]         lane_valid;
    reg  [31:0]        lane_handle;
    reg  [19:0]        lane_ctx;
    reg  [63:0]        lane_page;
    reg  [7:0]         port_valid;
    reg  [63:0]        port_handle;
    reg  [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] write;
    wire [ENTRIES-1:0] named;
    wire [ENTRIES-1:0] entry_match;
    wire [ENTRIES-1:0] alloc_match;
    wire [3:0]         lane_match;
    wire [7:0]         out_of_range;
    wire [7:0]         repeated;

    genvar l;
    genvar j;
    genvar p;
    genvar q;

    // Register allocations and retirements at the inputs
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
            port_valid <= 8'd0;
        end else begin
            lane_valid <= alloc_valid;
            port_valid <= rt_valid;
        end
    end

    always @(posedge clk) begin
        lane_handle <= alloc_handle;
        lane_ctx <= alloc_ctx;
        lane_page <= alloc_page_lo;
        port_handle <= rt_handle;
    end

    // Compare each lane's allocation
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            wire ctx_hit;
            wire page_hit;

            assign ctx_hit = compare_all_ctx | (lane_ctx[5*l +: 5] == compare_ctx);
            assign page_hit = ~|(page_care & (lane_page[16*l +: 16] ^ compare_page));
            assign lane_match[l] = ctx_hit & page_hit;
        end
    endgenerate

    // Log entries
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : entry
            localparam [7:0] HANDLE = j;

            reg  [4:0]  ctx;
            reg  [15:0] page;
            wire [3:0]  lane_hit;
            wire [7:0]  port_hit;
            wire        entry_clk;
            wire        ctx_hit;
            wire        page_hit;

            // Decode allocations and retirements of this handle
            for (l = 0; l < 4; l = l + 1) begin : lane_decode
                assign lane_hit[l] = lane_valid[l] & (lane_handle[8*l +: 8] == HANDLE);
            end

            for (p = 0; p < 8; p = p + 1) begin : port_decode
                assign port_hit[p] = port_valid[p] & (port_handle[8*p +: 8] == HANDLE);
            end

            assign write[j] = |lane_hit;
            assign named[j] = |port_hit;

            // Capture the allocating lane's context and page
            atc_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (write[j]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                ctx <= ({5{lane_hit[0]}} & lane_ctx[4:0])
                     | ({5{lane_hit[1]}} & lane_ctx[9:5])
                     | ({5{lane_hit[2]}} & lane_ctx[14:10])
                     | ({5{lane_hit[3]}} & lane_ctx[19:15]);
                page <= ({16{lane_hit[0]}} & lane_page[15:0])
                      | ({16{lane_hit[1]}} & lane_page[31:16])
                      | ({16{lane_hit[2]}} & lane_page[47:32])
                      | ({16{lane_hit[3]}} & lane_page[63:48]);
            end

            // Compare the entry
            assign ctx_hit = compare_all_ctx | (ctx == compare_ctx);
            assign page_hit = ~|(page_care & (page ^ compare_page));
            assign entry_match[j] = valid[j] & ctx_hit & page_hit;
            assign alloc_match[j] = |(lane_hit & lane_match);
        end
    endgenerate

    // A retirement counts only for an allocated handle
    assign retire = named & valid;
    assign match = (entry_match | alloc_match) & ~retire;

    always @(posedge clk) begin
        if (!rst_n)
            valid <= {ENTRIES{1'b0}};
        else
            valid <= (valid & ~retire) | write;
    end

    // Flag retirements that name no allocated handle
    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            wire [7:0] same;

            for (q = 0; q < 8; q = q + 1) begin : earlier
                if (q < p) begin : compare
                    assign same[q] = port_valid[q] & (port_handle[8*q +: 8] == port_handle[8*p +: 8]);
                end else begin : none
                    assign same[q] = 1'b0;
                end
            end

            assign out_of_range[p] = port_valid[p] & ({24'd0, port_handle[8*p +: 8]} >= ENTRIES);
            assign repeated[p] = port_valid[p] & (|same);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            rt_unknown <= 1'b0;
        else
            rt_unknown <= (|out_of_range) | (|repeated) | (|(named & ~valid));
    end

endmodule
