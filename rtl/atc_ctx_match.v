// PASID to context match

module atc_ctx_match (
    input  wire [19:0]  pasid_low,
    input  wire [19:0]  pasid_high,
    input  wire [639:0] table_pasid,
    input  wire [31:0]  eligible,
    output wire         found,
    output wire         multiple,
    output wire [4:0]   ctx,
    output wire [1:0]   fold
);

    wire [31:0] hit;

    genvar c;

    // Compare against every eligible entry, contexts 16 to 31 with the
    // second copy of the PASID
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_entry
            if (c < 16) begin : g_low
                assign hit[c] = eligible[c] & (table_pasid[20*c+19:20*c] == pasid_low);
            end else begin : g_high
                assign hit[c] = eligible[c] & (table_pasid[20*c+19:20*c] == pasid_high);
            end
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
