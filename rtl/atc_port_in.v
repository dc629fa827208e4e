// Lookup port input

module atc_port_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         lk_req_valid,
    input  wire [75:0]  lk_req_data,
    output wire         lk_req_ready,

    input  wire [639:0] ctx_pasid,
    input  wire [31:0]  ctx_valid,
    input  wire         enable,
    input  wire         flush_started,
    input  wire [4:0]   flush_started_ctx,

    output reg          accepted,
    output wire         lookup_valid,
    output wire         lookup_blocked,
    output wire [1:0]   lookup_slice,
    output wire [60:0]  lookup_data,
    input  wire         lookup_grant,
    output wire         fault_valid,
    output wire [2:0]   fault_tag,
    input  wire         fault_grant,
    output wire [31:0]  held_ctx
);

    wire        head_valid;
    wire [75:0] head_data;
    wire        head_ready;
    wire        head_load;
    wire [75:0] head_next;

    reg         p2_valid;
    reg         p2_no_context;
    reg  [4:0]  p2_ctx;
    reg  [51:0] p2_page;
    reg         p2_write;
    reg  [2:0]  p2_tag;
    reg  [1:0]  p2_slice;

    // P1 port register and skid entry
    atc_skid_buffer #(
        .WIDTH (76)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (lk_req_valid),
        .in_data   (lk_req_data),
        .in_ready  (lk_req_ready),
        .out_valid (head_valid),
        .out_data  (head_data),
        .out_ready (head_ready),
        .head_load (head_load),
        .head_next (head_next)
    );

    // Keep a second copy of the head's PASID for the upper half of the
    // context compares, which halves the load on each head flop
    wire        copy_clk;
    reg  [19:0] pasid_copy;

    atc_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk) begin
        pasid_copy <= head_next[75:56];
    end

    always @(posedge clk) begin
        if (!rst_n)
            accepted <= 1'b0;
        else
            accepted <= lk_req_valid & lk_req_ready;
    end

    // Match the PASID
    wire        found;
    wire [4:0]  ctx;
    wire [1:0]  ctx_fold;
    wire [51:0] page = head_data[55:4];

    atc_ctx_match u_match (
        .pasid_low   (head_data[75:56]),
        .pasid_high  (pasid_copy),
        .table_pasid (ctx_pasid),
        .eligible    (ctx_valid),
        .found       (found),
        .multiple    (),
        .ctx         (ctx),
        .fold        (ctx_fold)
    );

    // Fold context and page to a slice number
    reg [1:0] page_fold;
    integer k;

    always @(*) begin
        page_fold = 2'b00;
        for (k = 0; k < 26; k = k + 1)
            page_fold = page_fold ^ page[2*k+1 -: 2];
    end

    wire [1:0] slice = page_fold ^ ctx_fold;

    // P2 register
    reg  p2_flushing;
    wire p2_fault = p2_no_context | p2_flushing;
    wire p2_leave = lookup_grant | fault_grant;
    wire p2_load = head_valid & head_ready;

    assign head_ready = ~p2_valid | p2_leave;

    // Mark a waiting lookup whose context starts a flush, one cycle after
    // the start, to keep the table off the crossbar path. A lookup that
    // matched a valid context starts unmarked, since a flush clears VALID in
    // the cycle it sets FLUSH_BUSY. The tracker does not see the flush while
    // such a lookup waits here or in the crossbar, so a lookup that leaves in
    // the cycle of lag still reaches its slice ahead of the broadcast.
    always @(posedge clk) begin
        if (!rst_n | p2_load)
            p2_flushing <= 1'b0;
        else if (flush_started & (p2_ctx == flush_started_ctx))
            p2_flushing <= 1'b1;
    end

    assign held_ctx = {32{p2_valid & ~p2_no_context}} & (32'd1 << p2_ctx);

    always @(posedge clk) begin
        if (!rst_n)
            p2_valid <= 1'b0;
        else if (head_ready)
            p2_valid <= head_valid;
    end

    wire p2_clk;

    atc_clock_gate u_p2_gate (
        .clk       (clk),
        .enable    (p2_load),
        .scan_en   (scan_en),
        .gated_clk (p2_clk)
    );

    always @(posedge p2_clk) begin
        p2_no_context <= ~found | ~enable;
        p2_ctx <= ctx;
        p2_page <= page;
        p2_write <= head_data[3];
        p2_tag <= head_data[2:0];
        p2_slice <= slice;
    end

    // Send to the slice or answer with a fault
    assign lookup_valid = p2_valid & ~p2_no_context;
    assign lookup_blocked = p2_flushing;
    assign lookup_slice = p2_slice;
    assign lookup_data = {p2_ctx, p2_page, p2_write, p2_tag};
    assign fault_valid = p2_valid & p2_fault;
    assign fault_tag = p2_tag;

endmodule
