// Lowest request first

module atc_tracker_first #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant,
    output wire [WIDTH-1:0] above
);

    function integer levels;
        input integer width;
        integer span;
        begin
            levels = 0;
            span = 1;
            while (span < width) begin
                levels = levels + 1;
                span = span * 2;
            end
        end
    endfunction

    localparam LEVELS = levels(WIDTH);

    wire [WIDTH*(LEVELS+1)-1:0] prefix;
    wire [WIDTH-1:0]            through;

    // Build a log-depth prefix OR
    assign prefix[WIDTH-1:0] = request;

    genvar k;
    genvar i;
    generate
        for (k = 0; k < LEVELS; k = k + 1) begin : stage
            for (i = 0; i < WIDTH; i = i + 1) begin : position
                if (i >= (1 << k)) begin : merge
                    assign prefix[(k+1)*WIDTH+i] = prefix[k*WIDTH+i] | prefix[k*WIDTH+i-(1<<k)];
                end else begin : copy
                    assign prefix[(k+1)*WIDTH+i] = prefix[k*WIDTH+i];
                end
            end
        end
    endgenerate

    assign through = prefix[LEVELS*WIDTH +: WIDTH];

    // Every position above the first request
    assign above = {through[WIDTH-2:0], 1'b0};
    assign grant = request & ~above;

endmodule
