// Transaction-layer request formatter

module atc_tl_format (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   treq_valid,
    input  wire [15:0]  treq_entry,
    input  wire [19:0]  treq_ctx,
    input  wire [207:0] treq_page,
    input  wire [3:0]   treq_nowrite,
    output wire [3:0]   treq_ready,

    input  wire         icpl_valid,
    input  wire [15:0]  icpl_rid,
    input  wire [4:0]   icpl_itag,
    output wire         icpl_ready,

    input  wire [639:0] ctx_pasid,

    output reg          tl_tx_valid,
    input  wire         tl_tx_ready,
    input  wire         tl_tx_np_ready,
    output wire [127:0] tl_tx_data,

    output reg          sent_request,
    output reg          sent_completion
);

    wire [4:0]   head_valid;
    wire [247:0] request_head;
    wire [20:0]  completion_head;
    wire [4:0]   pop;

    genvar s;

    // Hold each slice's request
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            atc_hold_buffer #(
                .WIDTH (62)
            ) u_buffer (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (treq_valid[s]),
                .in_data   ({treq_entry[4*s+3:4*s], treq_ctx[5*s+4:5*s], treq_page[52*s+51:52*s], treq_nowrite[s]}),
                .in_ready  (treq_ready[s]),
                .out_valid (head_valid[s]),
                .out_data  (request_head[62*s+61:62*s]),
                .out_ready (pop[s])
            );
        end
    endgenerate

    // Hold the tracker's completion
    atc_hold_buffer #(
        .WIDTH (21)
    ) u_completion_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (icpl_valid),
        .in_data   ({icpl_rid, icpl_itag}),
        .in_ready  (icpl_ready),
        .out_valid (head_valid[4]),
        .out_data  (completion_head),
        .out_ready (pop[4])
    );

    // Sample the readies at the pins
    reg ready_q;
    reg np_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            np_ready_q <= 1'b0;
        end else begin
            ready_q <= tl_tx_ready;
            np_ready_q <= tl_tx_np_ready;
        end
    end

    // Learn one cycle late whether the last descriptor transferred
    reg  [4:0] chosen;
    reg        out_request;
    reg  [2:0] out_source;
    reg        last_valid;
    reg        last_request;
    reg  [2:0] last_source;

    wire accepted = last_valid & (last_request ? np_ready_q : ready_q);

    genvar k;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_pop
            assign pop[k] = accepted & (last_source == k);
        end
    endgenerate

    // Offer no entry whose fate is still unknown, and a request only after
    // the link last showed non-posted credit, so a completion never waits
    // behind a request that cannot go. An entry is chosen one cycle, shown
    // the next, and its fate is known in the third.
    wire [4:0] eligible;
    wire [4:0] win;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_eligible
            wire shown = tl_tx_valid & (out_source == k);
            if (k < 4) begin : g_request
                assign eligible[k] = head_valid[k] & ~chosen[k] & ~shown & ~pop[k] & np_ready_q;
            end else begin : g_completion
                assign eligible[k] = head_valid[k] & ~chosen[k] & ~shown & ~pop[k];
            end
        end
    endgenerate

    atc_lrs_arbiter #(
        .N (5)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .req     (eligible),
        .advance (1'b1),
        .grant   (win)
    );

    // Register the choice and the chosen request's context, then build the
    // descriptor from the chosen buffer, which holds its entry until the
    // link takes it
    reg  [4:0] chosen_ctx;
    wire [4:0] win_ctx = ({5{win[0]}} & request_head[57:53])
                       | ({5{win[1]}} & request_head[119:115])
                       | ({5{win[2]}} & request_head[181:177])
                       | ({5{win[3]}} & request_head[243:239]);

    always @(posedge clk) begin
        if (!rst_n)
            chosen <= 5'd0;
        else
            chosen <= win;
    end

    always @(posedge clk) begin
        chosen_ctx <= win_ctx;
    end

    wire [61:0] request_pick = ({62{chosen[0]}} & request_head[61:0])
                             | ({62{chosen[1]}} & request_head[123:62])
                             | ({62{chosen[2]}} & request_head[185:124])
                             | ({62{chosen[3]}} & request_head[247:186]);
    wire [1:0]  request_slice = {chosen[2] | chosen[3], chosen[1] | chosen[3]};
    wire [19:0] request_pasid = ctx_pasid[20*chosen_ctx +: 20];
    wire [31:0] itag_vector = 32'd1 << completion_head[4:0];

    wire [80:0] request_descriptor = {2'b01, request_slice, request_pick[61:58], request_pasid, request_pick[52:0]};
    wire [80:0] completion_descriptor = {2'b10, completion_head[20:5], itag_vector, 31'd0};

    reg [80:0] descriptor;

    always @(posedge clk) begin
        if (!rst_n) begin
            tl_tx_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            tl_tx_valid <= |chosen;
            last_valid <= tl_tx_valid;
        end
    end

    wire descriptor_clk;

    atc_clock_gate u_descriptor_gate (
        .clk       (clk),
        .enable    (|chosen),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor <= chosen[4] ? completion_descriptor : request_descriptor;
    end

    always @(posedge clk) begin
        out_request <= ~chosen[4];
        out_source <= {chosen[4], chosen[2] | chosen[3], chosen[1] | chosen[3]};
        last_request <= out_request;
        last_source <= out_source;
    end

    assign tl_tx_data = {descriptor, 47'd0};

    // Count what the link took
    always @(posedge clk) begin
        if (!rst_n) begin
            sent_request <= 1'b0;
            sent_completion <= 1'b0;
        end else begin
            sent_request <= accepted & last_request;
            sent_completion <= accepted & ~last_request;
        end
    end

endmodule
