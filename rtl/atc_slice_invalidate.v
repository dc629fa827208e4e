// Invalidation engine

module atc_slice_invalidate (
    input  wire        clk,
    input  wire        reset,

    input  wire        inv_valid,
    input  wire        inv_flush,
    input  wire        inv_all_ctx,
    input  wire [4:0]  inv_ctx,
    input  wire [51:0] inv_page,
    input  wire [5:0]  inv_size,

    output wire        flush,
    output wire        all_ctx,
    output wire [4:0]  ctx,
    output wire [51:0] page,
    output wire [51:0] mask,
    output wire        flush_active,
    output wire        flush_pending,

    output wire        probe_request,
    output wire [7:0]  probe_set,
    output wire        probe_first,
    input  wire        probe_grant,

    input  wire        flush_left,
    output wire        ack_request,
    input  wire        ack_grant
);

    localparam IDLE  = 2'd0;
    localparam PROBE = 2'd1;
    localparam ACK   = 2'd2;

    reg [1:0]  state;
    reg        flush_q;
    reg        all_ctx_q;
    reg [4:0]  ctx_q;
    reg [51:0] page_q;
    reg [51:0] mask_q;
    reg        single_q;
    reg [7:0]  set_q;
    reg        first_q;
    reg        flush_active_q;

    // Compare page bits from the range size up
    wire [51:0] size_mask;

    genvar b;
    generate
        for (b = 0; b < 52; b = b + 1) begin : g_mask
            assign size_mask[b] = (inv_size <= b);
        end
    endgenerate

    always @(posedge clk) begin
        if (inv_valid) begin
            flush_q <= inv_flush;
            all_ctx_q <= inv_all_ctx;
            ctx_q <= inv_ctx;
            page_q <= inv_page;
            mask_q <= inv_flush ? 52'd0 : size_mask;
            single_q <= ~inv_flush & (inv_size == 6'd0);
        end
    end

    wire last_probe;

    assign last_probe = single_q | (set_q == 8'd255);

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            first_q <= 1'b0;
            flush_active_q <= 1'b0;
            set_q <= 8'd0;
        end else begin
            case (state)
                IDLE:
                    if (inv_valid) begin
                        state <= PROBE;
                        first_q <= 1'b1;
                        set_q <= (~inv_flush & (inv_size == 6'd0)) ? inv_page[7:0] : 8'd0;
                    end
                PROBE:
                    if (probe_grant) begin
                        first_q <= 1'b0;
                        set_q <= set_q + 8'd1;
                        if (last_probe)
                            state <= ACK;
                    end
                ACK:
                    if (ack_grant)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase

            // Fault lookups of a flushed context from the cycle after its first probe
            if (probe_grant & first_q & flush_q)
                flush_active_q <= 1'b1;
            else if (ack_grant)
                flush_active_q <= 1'b0;
        end
    end

    assign flush = flush_q;
    assign all_ctx = all_ctx_q;
    assign ctx = ctx_q;
    assign page = page_q;
    assign mask = mask_q;
    assign flush_active = flush_active_q;
    assign flush_pending = flush_q & (state != IDLE);

    assign probe_request = (state == PROBE);
    assign probe_set = set_q;
    assign probe_first = first_q;
    assign ack_request = (state == ACK) & ~(flush_q & flush_left);

endmodule
