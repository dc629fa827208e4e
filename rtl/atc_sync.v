// Two-flop synchronizer

module atc_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    wire first_n;

    // Chain two QN flops, so the two inversions cancel
    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (d),
        .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_n),
        .QN  (q)
    );

endmodule
