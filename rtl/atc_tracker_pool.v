// Free handle pool

module atc_tracker_pool #(
    parameter ENTRIES = 64
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [3:0]         alloc_valid,
    input  wire [ENTRIES-1:0] retire,

    output reg  [3:0]         hpush_valid,
    output reg  [31:0]        hpush_handle
);

    localparam QUARTER = ENTRIES / 4;

    reg  [ENTRIES-1:0] free;
    reg  [7:0]         fill;
    reg  [1:0]         rotation;
    wire [7:0]         fill_next;
    wire [3:0]         lane_want;
    wire [3:0]         push;
    wire [31:0]        push_handle;
    wire [3:0]         quarter_want;
    wire [3:0]         quarter_found;
    wire [31:0]        quarter_handle;
    wire [ENTRIES-1:0] grant;
    wire [ENTRIES-1:0] take;

    function [7:0] handle_number;
        input integer value;
        begin
            handle_number = value[7:0];
        end
    endfunction

    genvar l;
    genvar q;

    // Top up every lane whose FIFO will hold fewer than three
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            localparam [1:0] LANE = l;

            wire [1:0] fill_after;
            wire [1:0] quarter;

            assign fill_after = fill[2*l +: 2] - {1'b0, alloc_valid[l]};
            assign lane_want[l] = fill_after != 2'd3;

            // Give each lane a different quarter, rotating every cycle
            assign quarter = LANE + rotation;
            assign push[l] = lane_want[l] & quarter_found[quarter];
            assign push_handle[8*l +: 8] = quarter_handle[8*quarter +: 8];
            assign fill_next[2*l +: 2] = fill_after + {1'b0, push[l]};
        end
    endgenerate

    // Find the first free handle of each quarter
    generate
        for (q = 0; q < 4; q = q + 1) begin : section
            localparam [1:0] QUARTER_NUMBER = q;

            wire [1:0] owner;
            reg  [7:0] handle;
            integer    i;

            atc_tracker_first #(
                .WIDTH (QUARTER)
            ) u_first (
                .request (free[q*QUARTER +: QUARTER]),
                .grant   (grant[q*QUARTER +: QUARTER]),
                .above   ()
            );

            always @(*) begin
                handle = 8'd0;
                for (i = 0; i < QUARTER; i = i + 1)
                    if (grant[q*QUARTER+i])
                        handle = handle | handle_number(q * QUARTER + i);
            end

            assign owner = QUARTER_NUMBER - rotation;
            assign quarter_found[q] = |free[q*QUARTER +: QUARTER];
            assign quarter_want[q] = lane_want[owner];
            assign quarter_handle[8*q +: 8] = handle;
            assign take[q*QUARTER +: QUARTER] = grant[q*QUARTER +: QUARTER] & {QUARTER{quarter_want[q]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            free <= {ENTRIES{1'b1}};
            fill <= 8'd0;
            rotation <= 2'd0;
            hpush_valid <= 4'd0;
            hpush_handle <= 32'd0;
        end else begin
            free <= (free & ~take) | retire;
            fill <= fill_next;
            rotation <= rotation + 2'd1;
            hpush_valid <= push;
            hpush_handle <= push_handle;
        end
    end

endmodule
