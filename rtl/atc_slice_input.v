// Lookup input queue and admission

module atc_slice_input (
    input  wire        clk,
    input  wire        reset,

    input  wire        lk_valid,
    input  wire [4:0]  lk_ctx,
    input  wire [51:0] lk_page,
    input  wire        lk_write,
    input  wire [2:0]  lk_tag,
    input  wire [2:0]  lk_port,
    output wire        lk_ready,
    output wire        lk_accept,

    output wire        head_valid,
    output wire [4:0]  head_ctx,
    output wire [51:0] head_page,
    output wire        head_write,
    output wire [2:0]  head_tag,
    output wire [2:0]  head_port,
    output wire        head_flushed,
    input  wire        head_take,

    input  wire        flush_arrive,
    input  wire [4:0]  flush_arrive_ctx,
    input  wire        flush_pending,
    input  wire [4:0]  flush_ctx,

    input  wire        lookup_done,
    input  wire [3:0]  output_used_base,
    input  wire [6:0]  park_used_next,
    input  wire [4:0]  miss_used_next
);

    localparam OUTPUT_ROOM = 4'd8;

    reg        ready_q;
    reg [63:0] slot [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;
    reg [4:0]  in_flight;

    assign lk_ready = ready_q;
    assign lk_accept = lk_valid & ready_q;

    // Queue the lookups
    always @(posedge clk) begin
        if (lk_accept)
            slot[write_pointer] <= {lk_ctx, lk_page, lk_write, lk_tag, lk_port};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            if (lk_accept)
                write_pointer <= write_pointer + 2'd1;
            if (head_take)
                read_pointer <= read_pointer + 2'd1;
        end
    end

    assign head_valid = (count != 3'd0);
    assign {head_ctx, head_page, head_write, head_tag, head_port} = slot[read_pointer];

    // Mark queued lookups of a context whose flush has reached the slice.
    // A queued lookup can wait behind fills and replays past the flush's
    // acknowledge, so the S1 check against the active flush alone would miss it.
    reg  [3:0] flushed;
    wire [3:0] slot_flushed;
    wire       accept_flushed;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_flushed
            assign slot_flushed[i] = flush_arrive & (slot[i][63:59] == flush_arrive_ctx);
        end
    endgenerate

    assign accept_flushed = (flush_pending & (lk_ctx == flush_ctx))
                          | (flush_arrive & (lk_ctx == flush_arrive_ctx));

    integer k;

    always @(posedge clk) begin
        if (reset)
            flushed <= 4'd0;
        else
            for (k = 0; k < 4; k = k + 1)
                if (lk_accept & (write_pointer == k[1:0]))
                    flushed[k] <= accept_flushed;
                else if (slot_flushed[k])
                    flushed[k] <= 1'b1;
    end

    assign head_flushed = flushed[read_pointer];

    // Count queued lookups and lookups not yet past S4
    wire [2:0] count_base;
    wire [4:0] in_flight_base;

    assign count_base = count - {2'b00, head_take};
    assign in_flight_base = in_flight - {4'b0000, lookup_done};

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            in_flight <= 5'd0;
        end else begin
            count <= count_base + {2'b00, lk_accept};
            in_flight <= in_flight_base + {4'b0000, lk_accept};
        end
    end

    // Reserve room for every lookup that can still arrive
    wire [7:0] park_need;
    wire [5:0] miss_need;
    wire       ready_idle;
    wire       ready_after_accept;

    assign park_need = {3'b000, in_flight_base} + {1'b0, park_used_next};
    assign miss_need = {1'b0, in_flight_base} + {1'b0, miss_used_next};

    // Keep one output place for replays and acknowledges, so lookups never starve them
    assign ready_idle = (count_base <= 3'd3)
                      & (output_used_base <= OUTPUT_ROOM - 4'd2)
                      & (park_need <= 8'd63)
                      & (miss_need <= 6'd15);

    assign ready_after_accept = (count_base <= 3'd2)
                              & (output_used_base <= OUTPUT_ROOM - 4'd3)
                              & (park_need <= 8'd62)
                              & (miss_need <= 6'd14);

    always @(posedge clk) begin
        if (reset)
            ready_q <= 1'b0;
        else
            ready_q <= lk_accept ? ready_after_accept : ready_idle;
    end

endmodule
