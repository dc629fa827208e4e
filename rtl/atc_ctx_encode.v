// Lowest context of a match vector

module atc_ctx_encode (
    input  wire [31:0] hit,
    output wire        found,
    output wire        multiple,
    output wire [4:0]  ctx,
    output wire [1:0]  fold
);

    // Carry the slice-hash fold of each context number along with it, so
    // that the hash needs no XOR after the encoder. Node n of level k covers hits [(n+1)*2^k-1 : n*2^k]. Level k holds
    // 32 >> k nodes, stored from offset 64 - (64 >> k).
    wire [62:0] any;
    wire [62:0] more;
    wire [4:0]  index [0:62];
    wire [1:0]  folded [0:62];

    genvar k;
    genvar n;

    // Start from single hits
    generate
        for (n = 0; n < 32; n = n + 1) begin : g_leaf
            localparam [4:0] NUMBER = n;

            assign any[n] = hit[n];
            assign more[n] = 1'b0;
            assign index[n] = 5'd0;
            assign folded[n] = NUMBER[1:0] ^ NUMBER[3:2] ^ {1'b0, NUMBER[4]};
        end
    endgenerate

    // Merge pairs, the lower half first
    generate
        for (k = 1; k < 6; k = k + 1) begin : g_level
            for (n = 0; n < (32 >> k); n = n + 1) begin : g_node
                localparam NODE = 64 - (64 >> k) + n;
                localparam LOW = 64 - (64 >> (k - 1)) + 2 * n;
                localparam HIGH = LOW + 1;

                assign any[NODE] = any[LOW] | any[HIGH];
                assign more[NODE] = more[LOW] | more[HIGH] | (any[LOW] & any[HIGH]);
                assign index[NODE] = any[LOW] ? index[LOW] : (index[HIGH] | (5'd1 << (k - 1)));
                assign folded[NODE] = any[LOW] ? folded[LOW] : folded[HIGH];
            end
        end
    endgenerate

    assign found = any[62];
    assign multiple = more[62];
    assign ctx = index[62];
    assign fold = folded[62];

endmodule
