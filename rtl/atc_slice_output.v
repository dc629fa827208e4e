// Output queue and response lane

module atc_slice_output (
    input  wire        clk,
    input  wire        reset,

    input  wire        lookup_accept,
    input  wire        item_admit,
    input  wire        item_release,
    output wire [3:0]  used_base,
    output wire        room,

    input  wire        item_valid,
    input  wire        item_ack,
    input  wire [2:0]  item_port,
    input  wire [2:0]  item_tag,
    input  wire        item_fault,
    input  wire [51:0] item_ppn,
    input  wire [4:0]  item_ctx,
    input  wire [15:0] item_page_lo,

    output wire        rsp_valid,
    output wire        rsp_ack,
    output wire [2:0]  rsp_port,
    output wire [2:0]  rsp_tag,
    output wire        rsp_fault,
    output wire [51:0] rsp_ppn,
    output wire [4:0]  rsp_ctx,
    output wire [15:0] rsp_page_lo,
    input  wire        rsp_credit
);

    localparam DEPTH = 4'd8;

    reg [80:0] slot [0:7];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;
    reg [3:0]  used;
    reg [2:0]  credit;
    reg        send_q;
    reg [80:0] send_item;

    wire [80:0] new_item;
    wire        queue_empty;
    wire        send;
    wire        from_queue;
    wire        push;

    assign new_item = {item_ack, item_port, item_tag, item_fault, item_ppn, item_ctx, item_page_lo};
    assign queue_empty = (count == 4'd0);

    // Send the oldest item, or the S4 item straight through when the queue is empty
    assign send = (credit != 3'd0) & (~queue_empty | item_valid);
    assign from_queue = (credit != 3'd0) & ~queue_empty;
    assign push = item_valid & ~(send & queue_empty);

    always @(posedge clk) begin
        if (push)
            slot[write_pointer] <= new_item;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (from_queue)
                read_pointer <= read_pointer + 3'd1;
            count <= count + {3'b000, push} - {3'b000, from_queue};
        end
    end

    // Count items queued or promised by operations in flight
    assign used_base = used + {3'b000, item_admit} - {3'b000, item_release} - {3'b000, send};
    assign room = (used < DEPTH);

    always @(posedge clk) begin
        if (reset)
            used <= 4'd0;
        else
            used <= used_base + {3'b000, lookup_accept};
    end

    // Count lane credits
    always @(posedge clk) begin
        if (reset)
            credit <= 3'd4;
        else
            credit <= credit + {2'b00, rsp_credit} - {2'b00, send};
    end

    // Drive the response register
    always @(posedge clk) begin
        if (reset)
            send_q <= 1'b0;
        else
            send_q <= send;
    end

    always @(posedge clk) begin
        if (reset)
            send_item <= 81'd0;
        else if (send)
            send_item <= from_queue ? slot[read_pointer] : new_item;
    end

    assign rsp_valid = send_q;
    assign {rsp_ack, rsp_port, rsp_tag, rsp_fault, rsp_ppn, rsp_ctx, rsp_page_lo} = send_item;

endmodule
