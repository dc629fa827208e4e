// One-entry buffer

module atc_hold_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    wire take = in_valid & in_ready;
    wire valid_next = (out_valid & ~out_ready) | take;

    // Ready only while empty, at most every other cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= valid_next;
            in_ready <= ~valid_next;
        end
    end

    wire data_clk;

    atc_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
