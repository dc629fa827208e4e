// Miss table

module atc_slice_miss_table (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [4:0]   search_ctx,
    input  wire [51:0]  search_page,

    input  wire         miss_valid,
    input  wire [4:0]   miss_ctx,
    input  wire [51:0]  miss_page,
    input  wire         miss_write,
    input  wire [5:0]   miss_slot,

    input  wire         replay_valid,
    input  wire         replay_rearm,
    input  wire         replay_last,
    input  wire [3:0]   replay_entry,
    input  wire [5:0]   replay_slot,
    output wire [5:0]   link_next,

    input  wire         mark_valid,
    input  wire         inv_flush,
    input  wire         inv_all_ctx,
    input  wire [4:0]   inv_ctx,
    input  wire [51:0]  inv_page,
    input  wire [51:0]  inv_mask,
    output wire         flush_left,

    output wire         treq_valid,
    output wire [3:0]   treq_entry,
    output wire [4:0]   treq_ctx,
    output wire [51:0]  treq_page,
    output wire         treq_nowrite,
    input  wire         treq_ready,

    input  wire         cpl_valid,
    input  wire [3:0]   cpl_entry,
    input  wire         cpl_success,
    input  wire [51:0]  cpl_ppn,
    input  wire         cpl_read,
    input  wire         cpl_write,
    input  wire         cpl_untranslated,
    output wire [15:0]  miss_pending,

    output wire         fill_ready,
    output wire [3:0]   fill_pick,
    output wire [51:0]  fill_ppn,
    output wire [2:0]   fill_rights,
    input  wire         fill_take,
    input  wire         fill_finish,
    input  wire [3:0]   fill_entry,
    output wire         fill_stale,

    output wire         walk_ready,
    output wire [3:0]   walk_pick,
    output wire [5:0]   walk_head,
    output wire [6:0]   walk_count,
    output wire         walk_fault,
    input  wire         walk_take,

    output wire [4:0]   pick_ctx,
    output wire [51:0]  pick_page,

    output wire [4:0]   used_next
);

    localparam FREE        = 4'd0;
    localparam REQUEST     = 4'd1;
    localparam SENDING     = 4'd2;
    localparam PENDING     = 4'd3;
    localparam FILL_WAIT   = 4'd4;
    localparam FILLING     = 4'd5;
    localparam REPLAY_WAIT = 4'd6;
    localparam FAULT_WAIT  = 4'd7;
    localparam REPLAYING   = 4'd8;

    // Find the lowest set bit
    function [3:0] lowest;
        input [15:0] vector;
        integer i;
        begin
            lowest = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (vector[i])
                    lowest = i[3:0];
        end
    endfunction

    reg  [3:0]  state [0:15];
    reg  [3:0]  state_next [0:15];
    reg  [15:0] pending;
    reg  [15:0] stale;
    reg  [15:0] flush;
    reg  [5:0]  head [0:15];
    reg  [6:0]  count [0:15];
    wire [4:0]  ctx [0:15];
    wire [51:0] page [0:15];
    wire [15:0] write_asked;
    wire [51:0] ppn [0:15];
    wire [2:0]  rights [0:15];

    reg  [3:0]  free_entry;
    reg  [4:0]  used;
    reg  [3:0]  next_turn;
    reg         treq_valid_q;
    reg  [3:0]  treq_entry_q;
    reg  [4:0]  treq_ctx_q;
    reg  [51:0] treq_page_q;
    reg         treq_nowrite_q;

    wire [15:0] mergeable;
    wire [15:0] merge_hit;
    wire [15:0] merge_first;
    wire        merge;
    wire        allocate;
    wire [15:0] allocate_here;
    wire [15:0] park_here;
    wire [15:0] mark_here;
    wire [15:0] cpl_here;
    wire [15:0] treq_load_here;
    wire [15:0] treq_fire_here;
    wire [15:0] fill_take_here;
    wire [15:0] fill_finish_here;
    wire [15:0] walk_take_here;
    wire [15:0] rearm_here;
    wire [15:0] release_here;
    wire [15:0] need_request;
    wire [15:0] fill_candidate;
    wire [15:0] walk_candidate;
    wire [15:0] taken;
    wire [15:0] replaying;

    genvar e;

    // Compare pages in S3 and apply entry states in S4
    reg  [15:0] same_page;
    wire [15:0] same_page_now;
    wire        same_as_ahead;

    assign same_as_ahead = (search_ctx == miss_ctx) & (search_page == miss_page);

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_search
            assign same_page_now[e] = allocate_here[e] ? same_as_ahead
                                    : (ctx[e] == search_ctx) & (page[e] == search_page);
            assign mergeable[e] = ~flush[e]
                                & ((state[e] == REQUEST) | (state[e] == SENDING) | (state[e] == PENDING)
                                 | (state[e] == FILL_WAIT) | (state[e] == FILLING));
            assign merge_hit[e] = mergeable[e]
                                & same_page[e]
                                & (write_asked[e] | ~miss_write);
        end
    endgenerate

    always @(posedge clk)
        same_page <= same_page_now;

    assign merge_first = merge_hit & (~merge_hit + 16'd1);
    assign merge = |merge_hit;
    assign allocate = miss_valid & ~merge;

    // Link the parked lookup ahead of its list
    reg [5:0] merge_head;
    integer k;

    always @* begin
        merge_head = 6'd0;
        for (k = 0; k < 16; k = k + 1)
            merge_head = merge_head | (head[k] & {6{merge_first[k]}});
    end

    assign link_next = replay_rearm ? head[replay_entry] : merge_head;

    // Decode the events of each entry
    wire        treq_load;
    wire        treq_fire;
    wire [15:0] turn_mask;
    wire [15:0] need_late;
    wire [3:0]  treq_pick;

    assign treq_fire = treq_valid_q & treq_ready;
    assign treq_load = ~treq_valid_q | treq_ready;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_event
            assign allocate_here[e] = allocate & (free_entry == e);
            assign park_here[e] = (miss_valid & merge_first[e])
                                | (replay_valid & replay_rearm & (replay_entry == e));
            assign mark_here[e] = mark_valid
                                & (state[e] != FREE)
                                & (inv_all_ctx | (ctx[e] == inv_ctx))
                                & ~|((page[e] ^ inv_page) & inv_mask);
            assign cpl_here[e] = cpl_valid & (cpl_entry == e) & pending[e];
            assign treq_load_here[e] = treq_load & need_request[e] & (treq_pick == e);
            assign treq_fire_here[e] = treq_fire & (treq_entry_q == e);
            assign fill_take_here[e] = fill_take & (fill_pick == e);
            assign fill_finish_here[e] = fill_finish & (fill_entry == e);
            assign walk_take_here[e] = walk_take & (walk_pick == e);
            assign rearm_here[e] = replay_valid & replay_rearm & (replay_entry == e);
            assign release_here[e] = replay_valid & replay_last & (replay_entry == e);
            assign need_request[e] = (state[e] == REQUEST) & ~flush[e];
            assign fill_candidate[e] = (state[e] == FILL_WAIT);
            assign walk_candidate[e] = (state[e] == REPLAY_WAIT) | (state[e] == FAULT_WAIT);
        end
    endgenerate

    // Step each entry
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_state
            wire stale_now;
            wire flush_now;

            assign stale_now = stale[e] | mark_here[e];
            assign flush_now = flush[e] | (mark_here[e] & inv_flush);

            always @* begin
                state_next[e] = state[e];
                case (state[e])
                    FREE:
                        if (allocate_here[e])
                            state_next[e] = REQUEST;
                    REQUEST:
                        if (flush[e])
                            state_next[e] = FAULT_WAIT;
                        else if (treq_load_here[e])
                            state_next[e] = SENDING;
                    SENDING:
                        if (treq_fire_here[e])
                            state_next[e] = PENDING;
                    PENDING:
                        if (cpl_here[e])
                            state_next[e] = (flush_now | ~cpl_success) ? FAULT_WAIT
                                          : stale_now ? REQUEST
                                          : FILL_WAIT;
                    FILL_WAIT:
                        if (fill_take_here[e])
                            state_next[e] = FILLING;
                    FILLING:
                        if (fill_finish_here[e])
                            state_next[e] = flush[e] ? FAULT_WAIT
                                          : stale[e] ? REQUEST
                                          : REPLAY_WAIT;
                    REPLAY_WAIT, FAULT_WAIT:
                        if (walk_take_here[e])
                            state_next[e] = REPLAYING;
                    REPLAYING:
                        if (rearm_here[e])
                            state_next[e] = REQUEST;
                        else if (release_here[e])
                            state_next[e] = FREE;
                    default:
                        state_next[e] = FREE;
                endcase
            end

            assign replaying[e] = (state[e] == REPLAYING);
            assign taken[e] = (state[e] != FREE);

            always @(posedge clk) begin
                if (reset) begin
                    state[e] <= FREE;
                    pending[e] <= 1'b0;
                    stale[e] <= 1'b0;
                    flush[e] <= 1'b0;
                    head[e] <= 6'd0;
                    count[e] <= 7'd0;
                end else begin
                    state[e] <= state_next[e];

                    if (treq_fire_here[e])
                        pending[e] <= 1'b1;
                    else if (cpl_here[e])
                        pending[e] <= 1'b0;

                    // A mark in the cycle of the transfer wins, which costs at most one extra request
                    if (allocate_here[e])
                        stale[e] <= 1'b0;
                    else if (mark_here[e])
                        stale[e] <= 1'b1;
                    else if (treq_fire_here[e])
                        stale[e] <= 1'b0;

                    if (allocate_here[e])
                        flush[e] <= 1'b0;
                    else if (mark_here[e] & inv_flush)
                        flush[e] <= 1'b1;

                    if (walk_take_here[e]) begin
                        count[e] <= 7'd0;
                    end else if (allocate_here[e]) begin
                        head[e] <= miss_slot;
                        count[e] <= 7'd1;
                    end else if (park_here[e]) begin
                        head[e] <= replay_rearm ? replay_slot : miss_slot;
                        count[e] <= count[e] + 7'd1;
                    end
                end
            end

            // Gate the wide fields, which change once per request
            wire allocate_clk;
            wire complete_clk;

            atc_clock_gate u_allocate_gate (
                .clk       (clk),
                .enable    (allocate_here[e]),
                .scan_en   (scan_en),
                .gated_clk (allocate_clk)
            );

            atc_clock_gate u_complete_gate (
                .clk       (clk),
                .enable    (cpl_here[e]),
                .scan_en   (scan_en),
                .gated_clk (complete_clk)
            );

            reg [4:0]  ctx_q;
            reg [51:0] page_q;
            reg        write_q;
            reg [51:0] ppn_q;
            reg [2:0]  rights_q;

            always @(posedge allocate_clk) begin
                ctx_q <= miss_ctx;
                page_q <= miss_page;
                write_q <= miss_write;
            end

            always @(posedge complete_clk) begin
                ppn_q <= cpl_ppn;
                rights_q <= {cpl_read, cpl_write, cpl_untranslated};
            end

            assign ctx[e] = ctx_q;
            assign page[e] = page_q;
            assign write_asked[e] = write_q;
            assign ppn[e] = ppn_q;
            assign rights[e] = rights_q;
        end
    endgenerate

    assign miss_pending = pending;

    // Flushed entries only leave, so a late view of them is safe
    reg flush_left_q;

    always @(posedge clk) begin
        if (reset)
            flush_left_q <= 1'b0;
        else
            flush_left_q <= |(flush & taken);
    end

    assign flush_left = flush_left_q;

    // Pick a free entry and count the used ones
    always @(posedge clk) begin
        if (reset) begin
            free_entry <= 4'd0;
            used <= 5'd0;
        end else begin
            free_entry <= allocate ? lowest(~taken & ~(16'd1 << free_entry)) : lowest(~taken);
            used <= used_next;
        end
    end

    assign used_next = used + {4'd0, allocate} - {4'd0, |(release_here & ~rearm_here & replaying)};

    // Issue requests in round robin
    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_turn
            assign turn_mask[t] = (t >= next_turn);
        end
    endgenerate

    assign need_late = need_request & turn_mask;
    assign treq_pick = (|need_late) ? lowest(need_late) : lowest(need_request);

    always @(posedge clk) begin
        if (reset) begin
            treq_valid_q <= 1'b0;
            next_turn <= 4'd0;
        end else if (treq_load) begin
            treq_valid_q <= |need_request;
            if (|need_request)
                next_turn <= treq_pick + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (treq_load & (|need_request)) begin
            treq_entry_q <= treq_pick;
            treq_ctx_q <= ctx[treq_pick];
            treq_page_q <= page[treq_pick];
            treq_nowrite_q <= ~write_asked[treq_pick];
        end
    end

    assign treq_valid = treq_valid_q;
    assign treq_entry = treq_entry_q;
    assign treq_ctx = treq_ctx_q;
    assign treq_page = treq_page_q;
    assign treq_nowrite = treq_nowrite_q;

    // Offer fill and replay candidates
    assign fill_ready = |fill_candidate;
    assign fill_pick = lowest(fill_candidate);
    assign fill_ppn = ppn[fill_pick];
    assign fill_rights = rights[fill_pick];
    assign fill_stale = stale[fill_entry];

    assign walk_ready = |walk_candidate;
    assign walk_pick = lowest(walk_candidate);
    assign walk_head = head[walk_pick];
    assign walk_count = count[walk_pick];
    assign walk_fault = (state[walk_pick] == FAULT_WAIT);

    // Share one read of the tag, so a walk starts only in a cycle without a fill start
    wire [3:0] pick;

    assign pick = fill_take ? fill_pick : walk_pick;
    assign pick_ctx = ctx[pick];
    assign pick_page = page[pick];

endmodule
