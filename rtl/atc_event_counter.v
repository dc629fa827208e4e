// Event counter, 32 bits

module atc_event_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [STEP_WIDTH-1:0] step,
    output wire [31:0]           count
);

    reg [STEP_WIDTH-1:0] step_q;
    reg [7:0]            low;
    reg [7:0]            low_shown;
    reg                  carry;
    reg [7:0]            byte1;
    reg [7:0]            byte2;
    reg [7:0]            byte3;
    reg                  byte1_full;
    reg                  byte2_full;

    wire [8:0] low_sum = {1'b0, low} + {{(9-STEP_WIDTH){1'b0}}, step_q};

    // Carry into the upper bytes a cycle late, and show the low byte a cycle
    // late too, so that a read always sees one consistent value. Registered
    // all-ones flags keep each byte's increment to 8 bits.
    wire       step1 = carry;
    wire       step2 = carry & byte1_full;
    wire       step3 = carry & byte1_full & byte2_full;
    wire [7:0] byte1_next = step1 ? byte1 + 8'd1 : byte1;
    wire [7:0] byte2_next = step2 ? byte2 + 8'd1 : byte2;

    always @(posedge clk) begin
        if (!rst_n) begin
            step_q <= {STEP_WIDTH{1'b0}};
            low <= 8'd0;
            low_shown <= 8'd0;
            carry <= 1'b0;
            byte1 <= 8'd0;
            byte2 <= 8'd0;
            byte3 <= 8'd0;
            byte1_full <= 1'b0;
            byte2_full <= 1'b0;
        end else begin
            step_q <= step;
            low <= low_sum[7:0];
            low_shown <= low;
            carry <= low_sum[8];
            byte1 <= byte1_next;
            byte2 <= byte2_next;
            if (step3)
                byte3 <= byte3 + 8'd1;
            byte1_full <= &byte1_next;
            byte2_full <= &byte2_next;
        end
    end

    assign count = {byte3, byte2, byte1, low_shown};

endmodule
