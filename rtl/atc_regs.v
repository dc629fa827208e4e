// Control and status registers

module atc_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [9:0]   access_addr,
    input  wire [31:0]  access_wdata,
    output reg  [31:0]  access_rdata,

    input  wire         unknown_completion,
    input  wire         unknown_retirement,
    input  wire         failed_translation,
    input  wire         bad_descriptor,
    input  wire [3:0]   lookup_count,
    input  wire [3:0]   fault_count,
    input  wire         miss_sent,
    input  wire         invalidation_sent,

    input  wire         flush_done,
    input  wire [4:0]   flush_done_ctx,
    input  wire [31:0]  flush_hold,

    output reg          enable,
    output reg  [31:0]  ctx_valid,
    output wire [639:0] ctx_pasid,
    output reg  [31:0]  flush_busy,
    output wire [31:0]  ctx_load,
    output wire [19:0]  load_pasid,
    input  wire [639:0] copy_pasid,
    output reg  [31:0]  flush_request,
    output reg          flush_started,
    output reg  [4:0]   flush_started_ctx,
    output reg          irq
);

    localparam [31:0] BLOCK_ID = 32'h4154_4301;

    // Decode the word address
    wire write = access_valid & access_write;
    wire write_ctrl = write & (access_addr == 10'h001);
    wire write_status = write & (access_addr == 10'h002);
    wire write_mask = write & (access_addr == 10'h003);
    wire write_context = write & (access_addr[9:5] == 5'b00010);
    wire [4:0] context_index = access_addr[4:0];

    always @(posedge clk) begin
        if (!rst_n)
            enable <= 1'b0;
        else if (write_ctrl)
            enable <= access_wdata[0];
    end

    // Sticky status, with no flop for reserved bit 4
    reg  [3:0] status_low;
    reg        status_high;
    reg  [3:0] mask_low;
    reg        mask_high;
    wire [5:0] status = {status_high, 1'b0, status_low};
    wire [5:0] irq_mask = {mask_high, 1'b0, mask_low};

    wire       context_refused = write_context & flush_busy[context_index];
    wire [5:0] status_set = {bad_descriptor, 1'b0, context_refused,
                             failed_translation, unknown_retirement, unknown_completion};
    wire [5:0] status_clear = {6{write_status}} & access_wdata[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            status_low <= 4'd0;
            status_high <= 1'b0;
            mask_low <= 4'd0;
            mask_high <= 1'b0;
        end else begin
            status_low <= status_set[3:0] | (status_low & ~status_clear[3:0]);
            status_high <= status_set[5] | (status_high & ~status_clear[5]);
            if (write_mask) begin
                mask_low <= access_wdata[3:0];
                mask_high <= access_wdata[5];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= |(status & irq_mask);
    end

    // Context table. A PASID has no reset, and an entry never written since
    // reset reads 0 through its written flag instead.
    reg  [31:0] written;
    wire [19:0] written_pasid = access_wdata[19:0];
    wire        written_valid = access_wdata[31];

    // Read the addressed entry a cycle ahead, from the copy at this end of
    // the spine. The bridge holds the address for a cycle before the access,
    // and only an access can change an entry.
    reg [19:0] indexed_pasid;

    always @(posedge clk) begin
        indexed_pasid <= copy_pasid[20*context_index +: 20];
    end

    // Compare the write with the addressed entry only
    wire same_pasid = written_valid & (written_pasid == indexed_pasid);

    wire [31:0] finishes;
    wire [31:0] starts;

    genvar c;

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_context
            wire selected = write_context & (context_index == c) & ~flush_busy[c];
            wire load = selected & ~ctx_valid[c];
            wire start_flush = selected & ctx_valid[c] & ~same_pasid;
            wire finish_flush = flush_done & (flush_done_ctx == c);

            assign ctx_load[c] = load;
            assign finishes[c] = finish_flush;
            assign starts[c] = start_flush;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ctx_valid[c] <= 1'b0;
                    flush_busy[c] <= 1'b0;
                    written[c] <= 1'b0;
                end else begin
                    if (load) begin
                        written[c] <= 1'b1;
                        ctx_valid[c] <= written_valid;
                    end else if (start_flush) begin
                        ctx_valid[c] <= 1'b0;
                    end
                    if (start_flush)
                        flush_busy[c] <= 1'b1;
                    else if (finish_flush)
                        flush_busy[c] <= 1'b0;
                end
            end

            wire        entry_clk;
            reg  [19:0] entry;

            atc_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= written_pasid;
            end

            assign ctx_pasid[20*c+19:20*c] = entry;
        end
    endgenerate

    assign load_pasid = written_pasid;

    // Announce each flush start to the ports, which fault their waiting
    // lookups of that context from the next cycle
    always @(posedge clk) begin
        if (!rst_n)
            flush_started <= 1'b0;
        else
            flush_started <= |starts;
    end

    always @(posedge clk) begin
        flush_started_ctx <= context_index;
    end

    // Pass a flush to the tracker one cycle late, and only while no lookup
    // of the context waits in P2 or in a crossbar output register. A lookup
    // can leave P2 in the first cycle of FLUSH_BUSY, because P2 learns of the
    // flush a cycle late, and it can then wait in the crossbar for lk_ready
    // without limit. Holding the flush back keeps the broadcast behind every
    // such lookup.
    always @(posedge clk) begin
        if (!rst_n)
            flush_request <= 32'd0;
        else
            flush_request <= flush_busy & ~finishes & ~flush_hold;
    end

    // Event counters
    wire [31:0] lookups;
    wire [31:0] faults;
    wire [31:0] misses;
    wire [31:0] invalidations;

    atc_event_counter #(
        .STEP_WIDTH (4)
    ) u_lookups (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (lookup_count),
        .count (lookups)
    );

    atc_event_counter #(
        .STEP_WIDTH (4)
    ) u_faults (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (fault_count),
        .count (faults)
    );

    atc_event_counter #(
        .STEP_WIDTH (1)
    ) u_misses (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (miss_sent),
        .count (misses)
    );

    atc_event_counter #(
        .STEP_WIDTH (1)
    ) u_invalidations (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (invalidation_sent),
        .count (invalidations)
    );

    // Read multiplexer
    always @(*) begin
        case (access_addr)
            10'h000: access_rdata = BLOCK_ID;
            10'h001: access_rdata = {31'd0, enable};
            10'h002: access_rdata = {26'd0, status};
            10'h003: access_rdata = {26'd0, irq_mask};
            10'h004: access_rdata = flush_busy;
            10'h008: access_rdata = lookups;
            10'h009: access_rdata = faults;
            10'h00A: access_rdata = misses;
            10'h00B: access_rdata = invalidations;
            default: access_rdata = 32'd0;
        endcase
        if (access_addr[9:5] == 5'b00010)
            access_rdata = {ctx_valid[context_index], 11'd0, indexed_pasid & {20{written[context_index]}}};
    end

endmodule
