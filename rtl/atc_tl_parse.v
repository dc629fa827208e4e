// Transaction-layer completion parser

module atc_tl_parse (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tl_rx_valid,
    output wire         tl_rx_ready,
    input  wire [255:0] tl_rx_data,

    input  wire [63:0]  miss_pending,
    output reg  [3:0]   cpl_valid,
    output reg  [3:0]   cpl_entry,
    output reg          cpl_success,
    output reg  [51:0]  cpl_ppn,
    output reg          cpl_read,
    output reg          cpl_write,
    output reg          cpl_untranslated,

    input  wire [639:0] ctx_pasid,
    input  wire [31:0]  ctx_eligible,
    output reg          iq_valid,
    output reg  [15:0]  iq_rid,
    output reg  [4:0]   iq_itag,
    output reg          iq_none,
    output reg          iq_all_ctx,
    output reg  [4:0]   iq_ctx,
    output reg  [51:0]  iq_page,
    output reg  [5:0]   iq_size,
    input  wire         iq_ready,

    output reg          unknown_completion,
    output reg          failed_translation,
    output reg          bad_descriptor
);

    // Keep only the bits that either kind uses
    wire         head_valid;
    wire [102:0] head;
    wire         head_ready;

    atc_skid_buffer #(
        .WIDTH (103)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (tl_rx_valid),
        .in_data   (tl_rx_data[255:153]),
        .in_ready  (tl_rx_ready),
        .out_valid (head_valid),
        .out_data  (head),
        .out_ready (head_ready),
        .head_load (),
        .head_next ()
    );

    // Field positions are offsets from bit 153 of the descriptor
    wire [1:0]  kind = head[102:101];
    wire        is_completion = (kind == 2'b01);
    wire        is_invalidation = (kind == 2'b10);

    wire [5:0]  tag = head[100:95];
    wire        success = head[94];
    wire [51:0] ppn = head[93:42];
    wire        perm_read = head[41];
    wire        perm_write = head[40];
    wire        perm_untranslated = head[39];

    wire [15:0] rid = head[100:85];
    wire [4:0]  itag = head[84:80];
    wire        pasid_present = head[79];
    wire [19:0] pasid = head[78:59];
    wire        covers_all = head[58];
    wire [51:0] page = head[57:6];
    wire [5:0]  size = head[5:0];

    // Check that the tag has a request outstanding. The slice still shows
    // the completion forwarded last cycle as pending, so mask that one out.
    wire last_same = cpl_valid[tag[5:4]] & (cpl_entry == tag[3:0]);
    wire outstanding = miss_pending[tag] & ~last_same;

    wire forward = head_valid & is_completion & outstanding;
    wire invalidation_free = ~iq_valid | iq_ready;

    // Match the invalidation PASID against valid and flushing contexts over
    // two cycles. The request stays at the head while its match vector is
    // registered, and leaves in the second cycle.
    reg  [31:0] match_hit;
    reg         matched;
    wire        match_load = head_valid & is_invalidation & ~matched;
    wire        push = head_valid & is_invalidation & matched & invalidation_free;

    assign head_ready = ~is_invalidation | (matched & invalidation_free);

    always @(posedge clk) begin
        if (!rst_n)
            matched <= 1'b0;
        else
            matched <= match_load | (matched & ~push);
    end

    wire [31:0] hit;

    genvar c;

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_entry
            assign hit[c] = ctx_eligible[c] & (ctx_pasid[20*c+19:20*c] == pasid);
        end
    endgenerate

    wire match_clk;

    atc_clock_gate u_match_gate (
        .clk       (clk),
        .enable    (match_load),
        .scan_en   (scan_en),
        .gated_clk (match_clk)
    );

    always @(posedge match_clk) begin
        match_hit <= hit;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cpl_valid <= 4'd0;
        else
            cpl_valid <= {4{forward}} & (4'd1 << tag[5:4]);
    end

    wire completion_clk;

    atc_clock_gate u_completion_gate (
        .clk       (clk),
        .enable    (forward),
        .scan_en   (scan_en),
        .gated_clk (completion_clk)
    );

    always @(posedge completion_clk) begin
        cpl_entry <= tag[3:0];
        cpl_success <= success;
        cpl_ppn <= ppn;
        cpl_read <= perm_read;
        cpl_write <= perm_write;
        cpl_untranslated <= perm_untranslated;
    end

    // Pick the lowest matching context
    wire       found;
    wire       multiple;
    wire [4:0] ctx;

    atc_ctx_encode u_encode (
        .hit      (match_hit),
        .found    (found),
        .multiple (multiple),
        .ctx      (ctx),
        .fold     ()
    );

    wire all_ctx = ~pasid_present | covers_all | multiple;

    always @(posedge clk) begin
        if (!rst_n)
            iq_valid <= 1'b0;
        else if (invalidation_free)
            iq_valid <= push;
    end

    wire invalidation_clk;

    atc_clock_gate u_invalidation_gate (
        .clk       (clk),
        .enable    (push),
        .scan_en   (scan_en),
        .gated_clk (invalidation_clk)
    );

    always @(posedge invalidation_clk) begin
        iq_rid <= rid;
        iq_itag <= itag;
        iq_none <= ~all_ctx & ~found;
        iq_all_ctx <= all_ctx;
        iq_ctx <= ctx;
        iq_page <= page;
        iq_size <= size;
    end

    // Flag the errors
    always @(posedge clk) begin
        if (!rst_n) begin
            unknown_completion <= 1'b0;
            failed_translation <= 1'b0;
            bad_descriptor <= 1'b0;
        end else begin
            unknown_completion <= head_valid & is_completion & ~outstanding;
            failed_translation <= forward & ~success;
            bad_descriptor <= head_valid & ~is_completion & ~is_invalidation;
        end
    end

endmodule
