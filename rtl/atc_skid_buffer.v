// Two-entry input buffer

module atc_skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready,
    output wire             head_load,
    output wire [WIDTH-1:0] head_next
);

    reg             ready_q;
    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire take = in_valid & ready_q;
    wire pop = head_valid & out_ready;
    wire head_free = ~head_valid | pop;
    wire skid_load = take & (skid_valid | ~head_free);
    wire skid_valid_next = skid_load | (skid_valid & ~head_free);
    wire head_valid_next = head_free ? (skid_valid | take) : 1'b1;

    // Assume a transfer in every ready cycle, so ready needs no input pin
    wire [1:0] worst_count = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, ready_q} - {1'b0, pop};

    // Track occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            ready_q <= (worst_count <= 2'd1);
        end
    end

    // Gate the data clocks. The enables ignore the input valid, so the
    // pins see only a multiplexer before their flops.
    wire head_clk;
    wire skid_clk;

    atc_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_free),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    atc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~skid_valid | head_free),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    // Head takes the skid entry first
    assign head_load = head_free;
    assign head_next = skid_valid ? skid_data : in_data;

    always @(posedge head_clk) begin
        head_data <= head_next;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    assign in_ready = ready_q;
    assign out_valid = head_valid;
    assign out_data = head_data;

endmodule
