// Response lane of one slice

module atc_rsp_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rsp_valid,
    input  wire         rsp_ack,
    input  wire [2:0]   rsp_port,
    input  wire [2:0]   rsp_tag,
    input  wire         rsp_fault,
    input  wire [51:0]  rsp_ppn,
    input  wire [4:0]   rsp_ctx,
    input  wire [15:0]  rsp_page_lo,
    output reg          rsp_credit,

    input  wire         hpush_valid,
    input  wire [7:0]   hpush_handle,

    output wire [7:0]   head_request,
    output wire [63:0]  head_word,
    input  wire         head_grant,

    output reg          lane_ack,
    output reg          alloc_valid,
    output reg  [7:0]   alloc_handle,
    output reg  [4:0]   alloc_ctx,
    output reg  [15:0]  alloc_page_lo
);

    // Item queue, falls through when empty
    wire [80:0] item [0:3];
    reg  [1:0]  item_write_ptr;
    reg  [3:0]  item_read_select;
    reg  [2:0]  item_count;
    reg         queue_empty;

    wire [80:0] incoming = {rsp_ack, rsp_port, rsp_tag, rsp_fault, rsp_ppn, rsp_ctx, rsp_page_lo};
    // Keep the read pointer one-hot, so it selects the head without a decoder
    wire [80:0] stored_head = ({81{item_read_select[0]}} & item[0])
                            | ({81{item_read_select[1]}} & item[1])
                            | ({81{item_read_select[2]}} & item[2])
                            | ({81{item_read_select[3]}} & item[3]);
    wire [80:0] head = queue_empty ? incoming : stored_head;
    wire        head_valid = ~queue_empty | rsp_valid;

    // Keep the stored head's routing fields in flops of their own, with the
    // port decoded, so that each arbiter sees one request wire without the
    // item multiplexer
    reg  [9:0]  stored_route;
    wire [9:0]  incoming_route = {rsp_ack, 8'd1 << rsp_port, rsp_fault};
    wire [9:0]  head_route = queue_empty ? incoming_route : stored_route;

    wire        head_ack = head_route[9];
    wire        head_fault = head_route[0];
    wire [51:0] head_ppn = head[72:21];

    // Write every item, so that the write enable does not wait for
    // arbitration. An item that falls through moves both pointers. The late
    // pop only selects between precomputed counts.
    wire        pop = head_valid & (head_ack | head_grant);
    wire [2:0]  count_pushed = item_count + {2'b00, rsp_valid};
    wire [2:0]  count_popped = count_pushed - 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            item_write_ptr <= 2'd0;
            item_read_select <= 4'b0001;
            item_count <= 3'd0;
            queue_empty <= 1'b1;
        end else begin
            if (rsp_valid)
                item_write_ptr <= item_write_ptr + 2'd1;
            if (pop)
                item_read_select <= {item_read_select[2:0], item_read_select[3]};
            item_count <= pop ? count_popped : count_pushed;
            queue_empty <= pop ? (count_pushed == 3'd1) : (count_pushed == 3'd0);
        end
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_item
            wire        item_clk;
            reg  [80:0] entry;

            atc_clock_gate u_item_gate (
                .clk       (clk),
                .enable    (rsp_valid & (item_write_ptr == k)),
                .scan_en   (scan_en),
                .gated_clk (item_clk)
            );

            always @(posedge item_clk) begin
                entry <= incoming;
            end

            assign item[k] = entry;
        end
    endgenerate

    // Free handle queue, three entries
    reg  [7:0]  handle [0:2];
    reg  [1:0]  handle_write_ptr;
    reg  [1:0]  handle_read_ptr;
    reg  [1:0]  handle_count;

    wire        handle_ready = (handle_count != 2'd0);
    wire        handle_pop = head_grant & ~head_fault;
    wire [1:0]  handles_pushed = handle_count + {1'b0, hpush_valid};
    wire [1:0]  handles_popped = handles_pushed - 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            handle_write_ptr <= 2'd0;
            handle_read_ptr <= 2'd0;
            handle_count <= 2'd0;
        end else begin
            if (hpush_valid)
                handle_write_ptr <= (handle_write_ptr == 2'd2) ? 2'd0 : handle_write_ptr + 2'd1;
            if (handle_pop)
                handle_read_ptr <= (handle_read_ptr == 2'd2) ? 2'd0 : handle_read_ptr + 2'd1;
            handle_count <= handle_pop ? handles_popped : handles_pushed;
        end
    end

    always @(posedge clk) begin
        if (hpush_valid)
            handle[handle_write_ptr] <= hpush_handle;
    end

    reg [7:0] head_handle;

    always @(*) begin
        case (handle_read_ptr)
            2'd1: head_handle = handle[1];
            2'd2: head_handle = handle[2];
            default: head_handle = handle[0];
        endcase
    end

    // Load the routing fields of the next stored head. After a pop it is the
    // second item, or the incoming one when only one was stored.
    wire [80:0] second_item = ({81{item_read_select[3]}} & item[0])
                            | ({81{item_read_select[0]}} & item[1])
                            | ({81{item_read_select[1]}} & item[2])
                            | ({81{item_read_select[2]}} & item[3]);
    wire [9:0]  second_route = {second_item[80], 8'd1 << second_item[79:77], second_item[73]};
    wire [9:0]  route_after_pop = (item_count >= 3'd2) ? second_route : incoming_route;

    always @(posedge clk) begin
        stored_route <= pop ? route_after_pop : head_route;
    end

    // R1 request to the head's port
    assign head_request = {8{head_valid & ~head_ack & (head_fault | handle_ready)}} & head_route[8:1];
    assign head_word = {head[76:74], head_fault, head_fault ? 8'd0 : head_handle, head_fault ? 52'd0 : head_ppn};

    // Return credits, acknowledges and allocations
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_credit <= 1'b0;
            lane_ack <= 1'b0;
            alloc_valid <= 1'b0;
        end else begin
            rsp_credit <= pop;
            lane_ack <= head_valid & head_ack;
            alloc_valid <= handle_pop;
        end
    end

    always @(posedge clk) begin
        alloc_handle <= head_handle;
        alloc_ctx <= head[20:16];
        alloc_page_lo <= head[15:0];
    end

endmodule
