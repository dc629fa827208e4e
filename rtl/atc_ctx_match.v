// PASID to context match

module atc_ctx_match (
    input  wire [19:0]  pasid,
    input  wire [639:0] table_pasid,
    input  wire [31:0]  eligible,
    output wire         found,
    output wire         multiple,
    output wire [4:0]   ctx,
    output wire [1:0]   fold
);

    wire [31:0] hit;

    genvar c;

    // Compare against every eligible entry
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_entry
            assign hit[c] = eligible[c] & (table_pasid[20*c+19:20*c] == pasid);
        end
    endgenerate

    // Keep the lowest hit
    atc_ctx_encode u_encode (
        .hit      (hit),
        .found    (found),
        .multiple (multiple),
        .ctx      (ctx),
        .fold     (fold)
    );

endmodule
