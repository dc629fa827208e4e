// Fill engine

module atc_slice_fill (
    input  wire         clk,
    input  wire         reset,

    input  wire         candidate_ready,
    input  wire [3:0]   candidate_entry,
    input  wire [4:0]   candidate_ctx,
    input  wire [51:0]  candidate_page,
    input  wire [51:0]  candidate_ppn,
    input  wire [2:0]   candidate_rights,
    output wire         take,

    output wire         read_request,
    output wire         write_request,
    input  wire         grant,
    output wire [3:0]   entry,
    output wire [4:0]   ctx,
    output wire [51:0]  page,
    output wire [3:0]   write_way,
    output wire [127:0] write_entry,

    input  wire         s1_probe,
    input  wire         s1_probe_first,
    input  wire [7:0]   s1_set,
    input  wire         s2_probe,
    input  wire         s2_probe_first,
    input  wire [7:0]   s2_set,

    input  wire         s3_read_pass,
    input  wire         s3_write_pass,
    input  wire         s3_probe,
    input  wire [7:0]   s3_set,
    input  wire [3:0]   s3_match,
    input  wire [3:0]   s3_valid,
    input  wire [2:0]   s3_lru,
    input  wire [3:0]   s3_read,
    input  wire [3:0]   s3_write,
    output wire         finish
);

    localparam IDLE       = 3'd0;
    localparam READ       = 3'd1;
    localparam READ_WAIT  = 3'd2;
    localparam WRITE      = 3'd3;
    localparam WRITE_WAIT = 3'd4;

    reg [2:0]  state;
    reg [3:0]  entry_q;
    reg [4:0]  ctx_q;
    reg [51:0] page_q;
    reg [51:0] ppn_q;
    reg [2:0]  rights_q;
    reg [3:0]  way_q;
    reg        merge_q;
    reg        merge_read_q;
    reg        merge_write_q;

    assign take = (state == IDLE) & candidate_ready;

    // Choose the way holding the page, else an invalid way, else the pseudo-LRU victim
    wire [3:0] same;
    wire [3:0] empty;
    wire [3:0] empty_first;
    wire [3:0] victim;
    wire [3:0] chosen;

    assign same = s3_match & s3_valid;
    assign empty = ~s3_valid;
    assign empty_first = empty & (~empty + 4'd1);
    assign victim = s3_lru[0] ? (s3_lru[2] ? 4'b1000 : 4'b0100)
                              : (s3_lru[1] ? 4'b0010 : 4'b0001);
    assign chosen = (|same) ? same : (|empty) ? empty_first : victim;

    // Hold the write pass while the first probe, or a probe of its set, is in S2 or S3.
    // The stale mark and the merge flag are then settled before the valid bit is written.
    reg probe_ahead;

    always @(posedge clk) begin
        if (reset)
            probe_ahead <= 1'b0;
        else
            probe_ahead <= (s1_probe & (s1_probe_first | (s1_set == page_q[7:0])))
                         | (s2_probe & (s2_probe_first | (s2_set == page_q[7:0])));
    end

    assign read_request = (state == READ);
    assign write_request = (state == WRITE) & ~probe_ahead;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (candidate_ready)
                        state <= READ;
                READ:
                    if (grant)
                        state <= READ_WAIT;
                READ_WAIT:
                    if (s3_read_pass)
                        state <= WRITE;
                WRITE:
                    if (grant)
                        state <= WRITE_WAIT;
                WRITE_WAIT:
                    if (s3_write_pass)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (take) begin
            entry_q <= candidate_entry;
            ctx_q <= candidate_ctx;
            page_q <= candidate_page;
            ppn_q <= candidate_ppn;
            rights_q <= candidate_rights;
        end
    end

    // Keep the old rights of a valid way with the same tag, unless a probe clears that way first
    always @(posedge clk) begin
        if (state == READ_WAIT && s3_read_pass) begin
            way_q <= chosen;
            merge_q <= |same;
            merge_read_q <= |(same & s3_read);
            merge_write_q <= |(same & s3_write);
        end else if (s3_probe && s3_set == page_q[7:0] && |(s3_match & s3_valid & way_q)) begin
            merge_q <= 1'b0;
        end
    end

    wire read_right;
    wire write_right;

    assign read_right = rights_q[2] | (merge_q & merge_read_q);
    assign write_right = rights_q[1] | (merge_q & merge_write_q);

    assign entry = entry_q;
    assign ctx = ctx_q;
    assign page = page_q;
    assign write_way = way_q;
    assign write_entry = {ctx_q, page_q, ppn_q, read_right, write_right, rights_q[0], 16'd0};
    assign finish = s3_write_pass;

endmodule
