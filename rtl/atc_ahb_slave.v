// AHB-Lite register slave

module atc_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        core_rst_n,

    input  wire        hsel,
    input  wire [31:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire        hready,
    input  wire [31:0] hwdata,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,

    output reg         request,
    output reg  [9:0]  held_addr,
    output reg         held_write,
    output reg  [31:0] held_wdata,
    input  wire        acknowledge,
    input  wire [31:0] held_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DATA = 2'd1;
    localparam [1:0] HANDSHAKE = 2'd2;
    localparam [1:0] ERROR = 2'd3;

    wire acknowledge_sync;
    wire core_ready;

    atc_sync u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    atc_sync u_core_reset_sync (
        .clk (hclk),
        .d   (core_rst_n),
        .q   (core_ready)
    );

    reg  [1:0] state;
    wire       start = hsel & hready & htrans[1];

    // Transfer state and bus outputs
    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hresp <= 1'b0;
                    if (start) begin
                        hreadyout <= 1'b0;
                        if (core_ready) begin
                            state <= DATA;
                        end else begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end
                    end else begin
                        hreadyout <= 1'b1;
                    end
                end
                DATA: begin
                    if (core_ready) begin
                        state <= HANDSHAKE;
                    end else begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end
                end
                HANDSHAKE: begin
                    if (!core_ready) begin
                        request <= 1'b0;
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (request && acknowledge_sync) begin
                        request <= 1'b0;
                        hreadyout <= 1'b1;
                        state <= IDLE;
                    end else if (!acknowledge_sync) begin
                        request <= 1'b1;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the address phase and the write data
    always @(posedge hclk) begin
        if (state == IDLE && start) begin
            held_addr <= haddr[11:2];
            held_write <= hwrite;
        end
        if (state == DATA)
            held_wdata <= hwdata;
        if (state == HANDSHAKE && request && acknowledge_sync)
            hrdata <= held_rdata;
    end

endmodule
