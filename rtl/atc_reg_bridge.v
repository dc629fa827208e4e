// Register access handshake, core side

module atc_reg_bridge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        request,
    input  wire [9:0]  held_addr,
    input  wire        held_write,
    input  wire [31:0] held_wdata,
    output reg         acknowledge,
    output reg  [31:0] held_rdata,

    output wire        access_valid,
    output wire        access_write,
    output wire [9:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    wire request_sync;

    atc_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // A request still high when the reset ends predates it, so wait for
    // the request to fall once before serving any.
    reg armed;

    always @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b0;
        else if (!request_sync)
            armed <= 1'b1;
    end

    // Capture the held address in this domain first, so that the crossing
    // ends at plain flops. The access waits one more cycle, in which the
    // register file reads the addressed context entry into a flop.
    reg        captured;
    reg        settled;
    reg  [9:0] address_q;
    reg        write_q;
    wire       capture = armed & request_sync & ~captured & ~acknowledge;

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
            settled <= 1'b0;
        end else begin
            captured <= capture | (captured & ~settled);
            settled <= captured & ~settled;
        end
    end

    wire address_clk;

    atc_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always @(posedge address_clk) begin
        address_q <= held_addr;
        write_q <= held_write;
    end

    // Serve one access per request
    assign access_valid = settled;
    assign access_write = write_q;
    assign access_addr = address_q;
    assign access_wdata = held_wdata;

    always @(posedge clk) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else if (access_valid)
            acknowledge <= 1'b1;
        else if (!request_sync)
            acknowledge <= 1'b0;
    end

    wire read_clk;

    atc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        held_rdata <= access_rdata;
    end

endmodule
