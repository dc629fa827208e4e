// Lookup crossbar, 8 ports to 4 slices

module atc_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   port_valid,
    input  wire [7:0]   port_blocked,
    input  wire [15:0]  port_slice,
    input  wire [487:0] port_data,
    output wire [7:0]   port_grant,

    input  wire [3:0]   slice_ready,
    output wire [3:0]   lk_valid,
    output wire [19:0]  lk_ctx,
    output wire [207:0] lk_page,
    output wire [3:0]   lk_write,
    output wire [11:0]  lk_tag,
    output wire [11:0]  lk_port,

    output wire [31:0]  held_ctx
);

    wire [31:0] grant;
    wire [127:0] held;

    genvar s;
    genvar p;
    genvar c;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            wire [7:0]  req;
            wire [7:0]  win;
            wire [60:0] pick [0:7];
            wire [2:0]  pick_port [0:7];
            reg         out_valid;
            reg  [63:0] out_data;
            wire        out_free = ~out_valid | slice_ready[s];
            wire        send = out_free & ~|(win & port_blocked);

            // Request the hashed slice. A full output register and a flush of
            // the lookup's context only cancel the winner, to keep the late
            // signals off the multiplexer select.
            for (p = 0; p < 8; p = p + 1) begin : g_req
                assign req[p] = port_valid[p] & (port_slice[2*p+1:2*p] == s);
            end

            atc_lrs_arbiter #(
                .N (8)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .req     (req),
                .advance (send),
                .grant   (win)
            );

            // Select the winner with an AND-OR multiplexer
            for (p = 0; p < 8; p = p + 1) begin : g_mux
                if (p == 0) begin : g_first
                    assign pick[p] = {61{win[p]}} & port_data[61*p+60:61*p];
                    assign pick_port[p] = {3{win[p]}} & p;
                end else begin : g_next
                    assign pick[p] = pick[p-1] | ({61{win[p]}} & port_data[61*p+60:61*p]);
                    assign pick_port[p] = pick_port[p-1] | ({3{win[p]}} & p);
                end
            end

            // Register the lookup for the slice, holding it while lk_ready is low
            always @(posedge clk) begin
                if (!rst_n)
                    out_valid <= 1'b0;
                else if (out_free)
                    out_valid <= (|win) & send;
            end

            wire out_clk;

            atc_clock_gate u_out_gate (
                .clk       (clk),
                .enable    (out_free),
                .scan_en   (scan_en),
                .gated_clk (out_clk)
            );

            always @(posedge out_clk) begin
                out_data <= {pick[7], pick_port[7]};
            end

            assign lk_valid[s] = out_valid;
            assign lk_ctx[5*s+4:5*s] = out_data[63:59];
            assign lk_page[52*s+51:52*s] = out_data[58:7];
            assign lk_write[s] = out_data[6];
            assign lk_tag[3*s+2:3*s] = out_data[5:3];
            assign lk_port[3*s+2:3*s] = out_data[2:0];
            assign grant[8*s+7:8*s] = win & {8{send}};

            // Name the context waiting here
            for (c = 0; c < 32; c = c + 1) begin : g_held
                assign held[32*s+c] = out_valid & (out_data[63:59] == c);
            end
        end
    endgenerate

    // Tell each port whether it won
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            assign port_grant[p] = grant[p] | grant[8+p] | grant[16+p] | grant[24+p];
        end
    endgenerate

    assign held_ctx = held[31:0] | held[63:32] | held[95:64] | held[127:96];

endmodule
