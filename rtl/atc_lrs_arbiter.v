// Least-recently-served matrix arbiter

// The matrix scheme follows "ONoC-SPL: Customized Network-on-Chip (NoC)
// Architecture and Prototyping for Data-intensive Computation Applications",
// section II, Matrix-arbiter scheduler. Only the upper triangle is stored,
// and bit (i, j) with i < j is set while requester i wins over requester j.

module atc_lrs_arbiter #(
    parameter N = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] req,
    input  wire         advance,
    output wire [N-1:0] grant
);

    wire [N*N-1:0] wins;

    genvar i;
    genvar j;

    // Grant a requester that no other requester beats
    generate
        for (i = 0; i < N; i = i + 1) begin : g_grant
            wire [N-1:0] beaten;
            for (j = 0; j < N; j = j + 1) begin : g_pair
                if (j < i) begin : g_above
                    assign beaten[j] = req[j] & wins[j*N+i];
                end else if (j > i) begin : g_below
                    assign beaten[j] = req[j] & ~wins[i*N+j];
                end else begin : g_self
                    assign beaten[j] = 1'b0;
                end
            end
            assign grant[i] = req[i] & ~|beaten;
        end
    endgenerate

    // Move the winner behind everyone once its grant is used
    generate
        for (i = 0; i < N; i = i + 1) begin : g_row
            for (j = 0; j < N; j = j + 1) begin : g_col
                if (j > i) begin : g_upper
                    reg win;
                    always @(posedge clk) begin
                        if (!rst_n)
                            win <= 1'b1;
                        else if (advance & grant[i])
                            win <= 1'b0;
                        else if (advance & grant[j])
                            win <= 1'b1;
                    end
                    assign wins[i*N+j] = win;
                end else begin : g_lower
                    assign wins[i*N+j] = 1'b0;
                end
            end
        end
    endgenerate

endmodule
