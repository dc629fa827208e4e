// Drain vectors and completions

module atc_tracker_drain #(
    parameter ENTRIES = 64
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire [ENTRIES-1:0] match,
    input  wire [ENTRIES-1:0] retire,
    input  wire               compare,
    input  wire [32:0]        target,

    input  wire               rid_write,
    input  wire [4:0]         rid_itag,
    input  wire [15:0]        rid_value,

    input  wire               none_valid,
    input  wire [15:0]        none_rid,
    input  wire [4:0]         none_itag,
    output wire               none_accept,

    output reg                icpl_valid,
    output reg  [15:0]        icpl_rid,
    output reg  [4:0]         icpl_itag,
    input  wire               icpl_ready,

    output reg                flush_done
);

    reg  [33*ENTRIES-1:0] drain;
    reg  [32:0]           busy;
    reg  [32:0]           armed;
    reg  [32:0]           empty;
    reg  [31:0]           rotate_mask;
    reg  [31:0]           grant_q;
    reg                   grant_valid;
    reg  [15:0]           pick_rid;
    reg  [4:0]            pick_itag;
    wire [32:0]           write;
    wire [32:0]           ready;
    wire [32:0]           done;
    wire [31:0]           request;
    wire [31:0]           masked;
    wire [31:0]           grant_masked;
    wire [31:0]           above_masked;
    wire [31:0]           grant_plain;
    wire [31:0]           above_plain;
    wire [31:0]           grant;
    wire [511:0]          rid_table;
    wire                  use_masked;
    wire                  slot_free;
    wire                  take_pick;
    wire                  load_grant;
    integer               v;

    assign write = {33{compare}} & target;

    // Load on compare, clear on retirement. The vectors have no reset,
    // because a compare overwrites the whole vector before it is armed.
    always @(posedge clk) begin
        for (v = 0; v < 33; v = v + 1) begin
            if (write[v])
                drain[v*ENTRIES +: ENTRIES] <= match;
            else
                drain[v*ENTRIES +: ENTRIES] <= drain[v*ENTRIES +: ENTRIES] & ~retire;
        end
    end

    // Register emptiness one cycle behind the vectors
    always @(posedge clk) begin
        for (v = 0; v < 33; v = v + 1)
            empty[v] <= ~|drain[v*ENTRIES +: ENTRIES];
    end

    // Arm a vector once its empty flag reflects the compare
    assign ready = armed & empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 33'd0;
            armed <= 33'd0;
        end else begin
            busy <= (busy | write) & ~done;
            armed <= busy & ~write & ~done;
        end
    end

    // Round-robin over the ready ITags, one cycle ahead of the output
    assign request = ready[31:0] & ~grant_q;
    assign masked = request & rotate_mask;
    assign use_masked = |masked;

    atc_tracker_first #(
        .WIDTH (32)
    ) u_first_masked (
        .request (masked),
        .grant   (grant_masked),
        .above   (above_masked)
    );

    atc_tracker_first #(
        .WIDTH (32)
    ) u_first_plain (
        .request (request),
        .grant   (grant_plain),
        .above   (above_plain)
    );

    assign grant = use_masked ? grant_masked : grant_plain;

    always @(*) begin
        pick_rid = 16'd0;
        pick_itag = 5'd0;
        for (v = 0; v < 32; v = v + 1) begin
            pick_rid = pick_rid | ({16{grant_q[v]}} & rid_table[16*v +: 16]);
            if (grant_q[v])
                pick_itag = pick_itag | v[4:0];
        end
    end

    // An entry without a context goes ahead of drained ITags
    assign slot_free = ~icpl_valid | icpl_ready;
    assign none_accept = none_valid & slot_free;
    assign take_pick = slot_free & ~none_valid & grant_valid;
    assign load_grant = ~grant_valid | take_pick;
    assign done = {ready[32], {32{take_pick}} & grant_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            icpl_valid <= 1'b0;
            icpl_rid <= 16'd0;
            icpl_itag <= 5'd0;
            grant_q <= 32'd0;
            grant_valid <= 1'b0;
            rotate_mask <= 32'd0;
            flush_done <= 1'b0;
        end else begin
            flush_done <= ready[32];
            if (slot_free) begin
                icpl_valid <= none_valid | grant_valid;
                icpl_rid <= none_valid ? none_rid : pick_rid;
                icpl_itag <= none_valid ? none_itag : pick_itag;
            end
            if (load_grant) begin
                grant_q <= grant;
                grant_valid <= |request;
            end
            if (load_grant & (|request))
                rotate_mask <= use_masked ? above_masked : above_plain;
        end
    end

    // Requester IDs by ITag
    genvar t;
    generate
        for (t = 0; t < 32; t = t + 1) begin : requester
            localparam [4:0] ITAG = t;

            reg  [15:0] rid;
            wire        rid_clk;

            atc_clock_gate u_rid_gate (
                .clk       (clk),
                .enable    (rid_write & (rid_itag == ITAG)),
                .scan_en   (scan_en),
                .gated_clk (rid_clk)
            );

            always @(posedge rid_clk)
                rid <= rid_value;

            assign rid_table[16*t +: 16] = rid;
        end
    endgenerate

endmodule
