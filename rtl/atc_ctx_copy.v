// Context table copy for the transaction-layer units

module atc_ctx_copy (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [31:0]  ctx_load,
    input  wire [19:0]  load_pasid,
    input  wire [31:0]  ctx_eligible,

    output wire [639:0] copy_pasid,
    output reg  [31:0]  copy_eligible
);

    // Follow the eligible bits one cycle late. A flush keeps VALID or
    // FLUSH_BUSY set in every cycle, so the lag never opens a gap in which a
    // flushing context matches nothing.
    always @(posedge clk) begin
        if (!rst_n)
            copy_eligible <= 32'd0;
        else
            copy_eligible <= ctx_eligible;
    end

    // Write each PASID with the master entry, from the same register write.
    // Taking the narrow write bus, not the master's outputs, lets this copy
    // sit next to its readers.
    genvar c;

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_context
            wire        entry_clk;
            reg  [19:0] entry;

            atc_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (ctx_load[c]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= load_pasid;
            end

            assign copy_pasid[20*c+19:20*c] = entry;
        end
    endgenerate

endmodule
