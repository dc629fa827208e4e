// Park buffer and replay walk

module atc_slice_park (
    input  wire        clk,
    input  wire        reset,

    input  wire        park_new,
    input  wire        park_again,
    input  wire [5:0]  park_again_slot,
    input  wire [2:0]  park_port,
    input  wire [2:0]  park_tag,
    input  wire        park_write,
    input  wire [5:0]  park_next,
    input  wire        release_valid,
    input  wire [5:0]  release_slot,
    output wire [5:0]  free_slot,
    output wire [6:0]  used_next,

    input  wire        walk_ready,
    input  wire [3:0]  walk_pick,
    input  wire [5:0]  walk_head,
    input  wire [6:0]  walk_count,
    input  wire        walk_fault,
    input  wire [4:0]  walk_ctx,
    input  wire [51:0] walk_page,
    output wire        walk_take,
    input  wire        walk_end,

    output wire        replay_valid,
    output wire [3:0]  replay_entry,
    output wire [5:0]  replay_slot,
    output wire        replay_last,
    output wire        replay_fault,
    output wire [4:0]  replay_ctx,
    output wire [51:0] replay_page,
    output wire [2:0]  replay_port,
    output wire [2:0]  replay_tag,
    output wire        replay_write,
    input  wire        replay_take
);

    reg  [63:0] taken;
    reg  [5:0]  free_slot_q;
    reg  [6:0]  used;

    // Store parked lookups
    wire        write_enable;
    wire [5:0]  write_address;
    wire [63:0] write_data;
    wire        read_enable;
    wire [5:0]  read_address;
    wire [63:0] read_data;

    assign write_enable = park_new | park_again;
    assign write_address = park_again ? park_again_slot : free_slot_q;
    assign write_data = {51'd0, park_port, park_tag, park_write, park_next};

    atc_regfile_64x64 u_park (
        .clk   (clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data)
    );

    // Search the free list without this cycle's release, which shows a cycle later, to shorten the path
    wire [63:0] taken_new;
    wire [7:0]  group_free;
    wire [2:0]  group;
    wire [63:0] group_shifted;
    wire [2:0]  member;

    assign taken_new = taken | ({63'd0, park_new} << free_slot_q);

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            assign group_free[g] = ~&taken_new[8 * g + 7:8 * g];
        end
    endgenerate

    // Find the lowest set bit
    function [2:0] lowest8;
        input [7:0] vector;
        integer i;
        begin
            lowest8 = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (vector[i])
                    lowest8 = i[2:0];
        end
    endfunction

    assign group = lowest8(group_free);
    assign group_shifted = taken_new >> {group, 3'b000};
    assign member = lowest8(~group_shifted[7:0]);

    assign used_next = used + {6'd0, park_new} - {6'd0, release_valid};

    always @(posedge clk) begin
        if (reset) begin
            taken <= 64'd0;
            free_slot_q <= 6'd0;
            used <= 7'd0;
        end else begin
            taken <= taken_new & ~({63'd0, release_valid} << release_slot);
            free_slot_q <= {group, member};
            used <= used_next;
        end
    end

    assign free_slot = free_slot_q;

    // Walk one entry's list
    reg         busy;
    reg         word_valid;
    reg  [5:0]  word_slot;
    reg  [6:0]  left;
    reg  [3:0]  entry_q;
    reg         fault_q;
    reg  [4:0]  ctx_q;
    reg  [51:0] page_q;

    wire        more;

    assign walk_take = ~busy & walk_ready;
    assign more = replay_take & (left != 7'd1);
    assign read_enable = walk_take | more;
    assign read_address = walk_take ? walk_head : read_data[5:0];

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (walk_take)
                busy <= 1'b1;
            else if (walk_end)
                busy <= 1'b0;

            if (walk_take)
                word_valid <= 1'b1;
            else if (replay_take & ~more)
                word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (walk_take) begin
            entry_q <= walk_pick;
            fault_q <= walk_fault;
            ctx_q <= walk_ctx;
            page_q <= walk_page;
            left <= walk_count;
            word_slot <= walk_head;
        end else if (replay_take) begin
            left <= left - 7'd1;
            word_slot <= read_data[5:0];
        end
    end

    assign replay_valid = word_valid;
    assign replay_entry = entry_q;
    assign replay_slot = word_slot;
    assign replay_last = (left == 7'd1);
    assign replay_fault = fault_q;
    assign replay_ctx = ctx_q;
    assign replay_page = page_q;
    assign replay_port = read_data[12:10];
    assign replay_tag = read_data[9:7];
    assign replay_write = read_data[6];

endmodule
