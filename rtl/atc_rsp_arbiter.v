// Response arbiter and output register of one port

module atc_rsp_arbiter #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [31:0]  lane_request,
    input  wire [255:0] lane_word,
    output wire [3:0]   lane_grant,

    input  wire         fault_valid,
    input  wire [2:0]   fault_tag,
    output wire         fault_grant,

    output reg          lk_rsp_valid,
    output reg  [63:0]  lk_rsp_data
);

    wire [4:0] req;
    wire [4:0] win;

    genvar s;

    // Collect the lane heads for this port
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_lane
            assign req[s] = lane_request[8*s+PORT];
        end
    endgenerate

    assign req[4] = fault_valid;

    atc_lrs_arbiter #(
        .N (5)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .req     (req),
        .advance (1'b1),
        .grant   (win)
    );

    assign lane_grant = win[3:0];
    assign fault_grant = win[4];

    // Select the winning word
    wire [63:0] fault_word = {fault_tag, 1'b1, 60'd0};
    wire [63:0] word = ({64{win[0]}} & lane_word[63:0])
                     | ({64{win[1]}} & lane_word[127:64])
                     | ({64{win[2]}} & lane_word[191:128])
                     | ({64{win[3]}} & lane_word[255:192])
                     | ({64{win[4]}} & fault_word);

    // R2 response register
    always @(posedge clk) begin
        if (!rst_n)
            lk_rsp_valid <= 1'b0;
        else
            lk_rsp_valid <= |win;
    end

    always @(posedge clk) begin
        lk_rsp_data <= word;
    end

endmodule
