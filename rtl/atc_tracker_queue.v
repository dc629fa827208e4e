// Invalidation queue

module atc_tracker_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [85:0] push_entry,
    output reg         push_ready,

    input  wire        read_request,
    output reg         head_valid,
    output wire [85:0] head_entry,
    input  wire        head_take,
    output wire        queue_nonempty
);

    reg  [5:0]  count;
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    wire [5:0]  count_next;
    wire        push;
    wire        read;
    wire        access;
    wire [4:0]  address;
    wire [91:0] write_word;
    wire [91:0] read_word;

    assign queue_nonempty = |count;

    assign push = push_valid & push_ready;

    // Read the head only in a cycle without a push
    assign read = rst_n & read_request & queue_nonempty & ~push;

    assign count_next = count + {5'd0, push} - {5'd0, head_take};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 6'd0;
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            head_valid <= 1'b0;
            push_ready <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer + {4'd0, push};
            read_pointer <= read_pointer + {4'd0, head_take};
            head_valid <= read;
            // Count this cycle's push, so a push sent while ready always fits
            push_ready <= count_next < 6'd32;
        end
    end

    // Queue memories
    assign access = push | read;
    assign address = push ? write_pointer : read_pointer;
    assign write_word = {6'd0, push_entry};

    atc_sram_32x46 u_queue_low (
        .clk   (clk),
        .ce    (access),
        .we    (push),
        .addr  (address),
        .wdata (write_word[45:0]),
        .rdata (read_word[45:0])
    );

    atc_sram_32x46 u_queue_high (
        .clk   (clk),
        .ce    (access),
        .we    (push),
        .addr  (address),
        .wdata (write_word[91:46]),
        .rdata (read_word[91:46])
    );

    assign head_entry = read_word[85:0];

endmodule
