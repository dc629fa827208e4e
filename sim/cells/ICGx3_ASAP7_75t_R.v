// Simulation model of ICGx3_ASAP7_75t_R, the same gate as ICGx1_ASAP7_75t_R with a stronger output

module ICGx3_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
