// Valid and pseudo-LRU bits

module atc_slice_way_state (
    input  wire       clk,
    input  wire       reset,

    input  wire [7:0] read_set,
    output wire [3:0] read_valid,
    output wire [2:0] read_lru,

    input  wire       write_enable,
    input  wire [7:0] write_set,
    input  wire [3:0] write_valid,
    input  wire [2:0] write_lru
);

    reg [3:0] valid [0:255];
    reg [2:0] lru [0:255];

    // Write one set per cycle
    genvar s;
    generate
        for (s = 0; s < 256; s = s + 1) begin : g_set
            always @(posedge clk) begin
                if (reset) begin
                    valid[s] <= 4'b0000;
                    lru[s] <= 3'b000;
                end else if (write_enable && write_set == s) begin
                    valid[s] <= write_valid;
                    lru[s] <= write_lru;
                end
            end
        end
    endgenerate

    // Bypass the set being written by S3
    wire bypass;

    assign bypass = write_enable && (write_set == read_set);
    assign read_valid = bypass ? write_valid : valid[read_set];
    assign read_lru = bypass ? write_lru : lru[read_set];

endmodule
