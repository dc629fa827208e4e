// Cache slice

module atc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out,

    input  wire         lk_valid,
    input  wire [4:0]   lk_ctx,
    input  wire [51:0]  lk_page,
    input  wire         lk_write,
    input  wire [2:0]   lk_tag,
    input  wire [2:0]   lk_port,
    output wire         lk_ready,

    output wire         rsp_valid,
    output wire         rsp_ack,
    output wire [2:0]   rsp_port,
    output wire [2:0]   rsp_tag,
    output wire         rsp_fault,
    output wire [51:0]  rsp_ppn,
    output wire [4:0]   rsp_ctx,
    output wire [15:0]  rsp_page_lo,
    input  wire         rsp_credit,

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

    input  wire         inv_valid,
    input  wire         inv_flush,
    input  wire         inv_all_ctx,
    input  wire [4:0]   inv_ctx,
    input  wire [51:0]  inv_page,
    input  wire [5:0]   inv_size
);


    localparam KIND_LOOKUP = 3'd0;
    localparam KIND_REPLAY = 3'd1;
    localparam KIND_READ   = 3'd2;
    localparam KIND_WRITE  = 3'd3;
    localparam KIND_PROBE  = 3'd4;
    localparam KIND_ACK    = 3'd5;

    assign scan_out = 6'd0;

    // Register the partition reset
    reg  rst_n_local;
    wire reset;

    always @(posedge clk)
        rst_n_local <= rst_n;

    assign reset = ~rst_n_local;

    wire         lk_accept;
    wire         head_valid;
    wire [4:0]   head_ctx;
    wire [51:0]  head_page;
    wire         head_write;
    wire [2:0]   head_tag;
    wire [2:0]   head_port;
    wire         head_flushed;
    wire [3:0]   output_used_base;
    wire         output_room;
    wire [6:0]   park_used_next;
    wire [4:0]   miss_used_next;
    wire [5:0]   free_slot;
    wire [5:0]   link_next;
    wire         flush_left;

    wire         fill_ready;
    wire [3:0]   fill_pick;
    wire [4:0]   pick_ctx;
    wire [51:0]  pick_page;
    wire [51:0]  fill_pick_ppn;
    wire [2:0]   fill_pick_rights;
    wire         fill_take;
    wire         fill_read_request;
    wire         fill_write_request;
    wire [3:0]   fill_entry;
    wire [4:0]   fill_ctx;
    wire [51:0]  fill_page;
    wire [3:0]   fill_way;
    wire [127:0] fill_word;
    wire         fill_finish;
    wire         fill_stale;

    wire         walk_ready;
    wire [3:0]   walk_pick;
    wire [5:0]   walk_head;
    wire [6:0]   walk_count;
    wire         walk_fault;
    wire         walk_take;

    wire         replay_valid;
    wire [3:0]   replay_entry;
    wire [5:0]   replay_slot;
    wire         replay_last;
    wire         replay_fault;
    wire [4:0]   replay_ctx;
    wire [51:0]  replay_page;
    wire [2:0]   replay_port;
    wire [2:0]   replay_tag;
    wire         replay_write;

    wire         inv_flush_q;
    wire         inv_all_ctx_q;
    wire [4:0]   inv_ctx_q;
    wire [51:0]  inv_page_q;
    wire [51:0]  inv_mask_q;
    wire         flush_active;
    wire         flush_pending;
    wire         probe_request;
    wire [7:0]   probe_set;
    wire         probe_first;
    wire         ack_request;

    // Choose the S1 operation
    reg          probe_last_cycle;
    wire         fill_want;
    wire         replay_want;
    wire         others_want;
    wire         probe_go;
    wire         ack_go;
    wire         fill_go;
    wire         replay_go;
    wire         lookup_go;

    assign fill_want = fill_read_request | fill_write_request;
    assign replay_want = replay_valid & output_room;
    assign others_want = fill_want | replay_want | head_valid;

    // Give every other cycle of a walk to the waiting operations
    assign probe_go = probe_request & (~probe_last_cycle | ~others_want);
    assign ack_go = ack_request & output_room;
    assign fill_go = ~probe_go & ~ack_go & fill_want;
    assign replay_go = ~probe_go & ~ack_go & ~fill_want & replay_want;
    assign lookup_go = ~probe_go & ~ack_go & ~fill_want & ~replay_want & head_valid;

    always @(posedge clk) begin
        if (reset)
            probe_last_cycle <= 1'b0;
        else
            probe_last_cycle <= probe_go;
    end

    wire         s1_valid;
    wire [2:0]   s1_kind;
    wire [4:0]   s1_ctx;
    wire [51:0]  s1_page;
    wire         s1_write;
    wire [2:0]   s1_tag;
    wire [2:0]   s1_port;
    wire [3:0]   s1_entry;
    wire         s1_flushed;
    wire         s1_fault;

    assign s1_valid = probe_go | ack_go | fill_go | replay_go | lookup_go;
    assign s1_kind = probe_go ? KIND_PROBE
                   : ack_go ? KIND_ACK
                   : fill_go ? (fill_write_request ? KIND_WRITE : KIND_READ)
                   : replay_go ? KIND_REPLAY
                   : KIND_LOOKUP;
    assign s1_ctx = fill_go ? fill_ctx : replay_go ? replay_ctx : head_ctx;
    assign s1_page = probe_go ? {44'd0, probe_set}
                   : fill_go ? fill_page
                   : replay_go ? replay_page
                   : head_page;
    assign s1_write = replay_go ? replay_write : head_write;
    assign s1_tag = replay_go ? replay_tag : head_tag;
    assign s1_port = replay_go ? replay_port : head_port;
    assign s1_entry = fill_go ? fill_entry : replay_entry;
    assign s1_flushed = flush_active & (s1_ctx == inv_ctx_q);
    assign s1_fault = (replay_go & (replay_fault | s1_flushed)) | (lookup_go & (s1_flushed | head_flushed));

    // Read or write the ways
    wire         read_ways;
    wire         write_pass;
    wire [127:0] way_data [0:3];

    assign read_ways = s1_valid & ~ack_go & ~s1_fault & ~(fill_go & fill_write_request);
    assign write_pass = fill_go & fill_write_request;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            atc_sram_256x128 u_way (
                .clk   (clk),
                .ce    (read_ways | (write_pass & fill_way[w])),
                .we    (write_pass & fill_way[w]),
                .addr  (s1_page[7:0]),
                .wdata (fill_word),
                .rdata (way_data[w])
            );
        end
    endgenerate

    // Register S2
    reg          s2_valid;
    reg  [2:0]   s2_kind;
    reg  [4:0]   s2_ctx;
    reg  [51:0]  s2_page;
    reg          s2_write;
    reg  [2:0]   s2_tag;
    reg  [2:0]   s2_port;
    reg  [3:0]   s2_entry;
    reg  [5:0]   s2_slot;
    reg          s2_last;
    reg          s2_first;
    reg          s2_fault;
    reg  [7:0]   s2_set;
    reg  [51:0]  s2_mask;
    reg          s2_any_ctx;

    always @(posedge clk) begin
        if (reset)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    // Load a probe's compare operands here to keep muxes off the way-data path
    always @(posedge clk) begin
        s2_kind <= s1_kind;
        s2_ctx <= probe_go ? inv_ctx_q : s1_ctx;
        s2_page <= probe_go ? inv_page_q : s1_page;
        s2_set <= s1_page[7:0];
        s2_mask <= probe_go ? inv_mask_q : {52{1'b1}};
        s2_any_ctx <= probe_go & inv_all_ctx_q;
        s2_write <= s1_write;
        s2_tag <= s1_tag;
        s2_port <= s1_port;
        s2_entry <= s1_entry;
        s2_slot <= replay_slot;
        s2_last <= replay_last;
        s2_first <= probe_first;
        s2_fault <= s1_fault;
    end

    // Compare every way and read its state
    wire         s2_probe;
    wire [3:0]   s2_match;
    wire [3:0]   s2_valid_bits;
    wire [2:0]   s2_lru;

    assign s2_probe = s2_valid & (s2_kind == KIND_PROBE);

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_compare
            atc_slice_way_compare u_compare (
                .entry     (way_data[w]),
                .ctx       (s2_ctx),
                .any_ctx   (s2_any_ctx),
                .page      (s2_page),
                .page_mask (s2_mask),
                .match     (s2_match[w])
            );
        end
    endgenerate

    wire         state_write;
    wire [7:0]   state_write_set;
    wire [3:0]   state_write_valid;
    wire [2:0]   state_write_lru;

    atc_slice_way_state u_way_state (
        .clk          (clk),
        .reset        (reset),
        .read_set     (s2_set),
        .read_valid   (s2_valid_bits),
        .read_lru     (s2_lru),
        .write_enable (state_write),
        .write_set    (state_write_set),
        .write_valid  (state_write_valid),
        .write_lru    (state_write_lru)
    );

    // Register S3
    reg          s3_valid;
    reg  [2:0]   s3_kind;
    reg  [4:0]   s3_ctx;
    reg  [51:0]  s3_page;
    reg          s3_write;
    reg  [2:0]   s3_tag;
    reg  [2:0]   s3_port;
    reg  [7:0]   s3_set;
    reg  [3:0]   s3_entry;
    reg  [5:0]   s3_slot;
    reg          s3_last;
    reg          s3_first;
    reg          s3_fault;
    reg  [3:0]   s3_match;
    reg  [3:0]   s3_valid_bits;
    reg  [2:0]   s3_lru;
    reg  [51:0]  s3_ppn [0:3];
    reg  [3:0]   s3_read;
    reg  [3:0]   s3_writable;
    reg  [3:0]   s3_untranslated;

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_kind <= s2_kind;
        s3_ctx <= s2_ctx;
        s3_page <= s2_page;
        s3_set <= s2_set;
        s3_write <= s2_write;
        s3_tag <= s2_tag;
        s3_port <= s2_port;
        s3_entry <= s2_entry;
        s3_slot <= s2_slot;
        s3_last <= s2_last;
        s3_first <= s2_first;
        s3_fault <= s2_fault;
        s3_match <= s2_match;
        s3_valid_bits <= s2_valid_bits;
        s3_lru <= s2_lru;
    end

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_payload
            always @(posedge clk) begin
                s3_ppn[w] <= way_data[w][70:19];
                s3_read[w] <= way_data[w][18];
                s3_writable[w] <= way_data[w][17];
                s3_untranslated[w] <= way_data[w][16];
            end
        end
    endgenerate

    // Select the way and decide
    wire         s3_lookup;
    wire         s3_replay;
    wire         s3_probe;
    wire         s3_read_pass;
    wire         s3_write_pass;
    wire         s3_ack;
    wire [3:0]   hit_way;
    wire         hit;
    wire [51:0]  hit_ppn;
    wire         hit_read;
    wire         hit_writable;
    wire         hit_untranslated;
    wire         allowed;
    wire         answer;
    wire         answer_fault;
    wire         s3_miss;
    wire         s3_rearm;

    assign s3_lookup = s3_valid & (s3_kind == KIND_LOOKUP);
    assign s3_replay = s3_valid & (s3_kind == KIND_REPLAY);
    assign s3_probe = s3_valid & (s3_kind == KIND_PROBE);
    assign s3_read_pass = s3_valid & (s3_kind == KIND_READ);
    assign s3_write_pass = s3_valid & (s3_kind == KIND_WRITE);
    assign s3_ack = s3_valid & (s3_kind == KIND_ACK);

    assign hit_way = s3_match & s3_valid_bits;
    assign hit = |hit_way;
    assign hit_ppn = (s3_ppn[0] & {52{hit_way[0]}})
                   | (s3_ppn[1] & {52{hit_way[1]}})
                   | (s3_ppn[2] & {52{hit_way[2]}})
                   | (s3_ppn[3] & {52{hit_way[3]}});
    assign hit_read = |(s3_read & hit_way);
    assign hit_writable = |(s3_writable & hit_way);
    assign hit_untranslated = |(s3_untranslated & hit_way);

    assign allowed = (s3_write ? hit_writable : hit_read) & ~hit_untranslated;
    assign answer = ((s3_lookup | s3_replay) & (s3_fault | hit)) | s3_ack;
    assign answer_fault = s3_fault | ~allowed;
    assign s3_miss = s3_lookup & ~s3_fault & ~hit;
    assign s3_rearm = s3_replay & ~s3_fault & ~hit;

    // Touch pseudo-LRU and update valid bits
    function [2:0] touch;
        input [2:0] lru;
        input [3:0] way;
        begin
            touch = lru;
            if (way[0] | way[1]) begin
                touch[0] = 1'b1;
                touch[1] = way[0];
            end else if (way[2] | way[3]) begin
                touch[0] = 1'b0;
                touch[2] = way[2];
            end
        end
    endfunction

    wire         touch_hit;

    assign touch_hit = (s3_lookup | s3_replay) & hit;
    assign state_write = s3_probe | touch_hit | s3_write_pass;
    assign state_write_set = s3_set;
    assign state_write_valid = s3_probe ? (s3_valid_bits & ~s3_match)
                             : s3_write_pass ? ((s3_valid_bits & ~fill_way) | (fill_way & {4{~fill_stale}}))
                             : s3_valid_bits;
    assign state_write_lru = touch(s3_lru, s3_write_pass ? fill_way : hit_way);

    // Register S4
    reg          s4_valid;
    reg  [2:0]   s4_kind;
    reg  [4:0]   s4_ctx;
    reg  [51:0]  s4_page;
    reg          s4_write;
    reg  [2:0]   s4_tag;
    reg  [2:0]   s4_port;
    reg  [3:0]   s4_entry;
    reg  [5:0]   s4_slot;
    reg          s4_last;
    reg          s4_first;
    reg          s4_answer;
    reg          s4_fault;
    reg  [51:0]  s4_ppn;
    reg          s4_miss;
    reg          s4_rearm;

    always @(posedge clk) begin
        if (reset) begin
            s4_valid <= 1'b0;
            s4_answer <= 1'b0;
            s4_miss <= 1'b0;
            s4_rearm <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_answer <= answer;
            s4_miss <= s3_miss;
            s4_rearm <= s3_rearm;
        end
    end

    always @(posedge clk) begin
        s4_kind <= s3_kind;
        s4_ctx <= s3_ctx;
        s4_page <= s3_page;
        s4_write <= s3_write;
        s4_tag <= s3_tag;
        s4_port <= s3_port;
        s4_entry <= s3_entry;
        s4_slot <= s3_slot;
        s4_last <= s3_last;
        s4_first <= s3_first;
        s4_fault <= answer_fault & ~s3_ack;
        s4_ppn <= hit_ppn & {52{~answer_fault & ~s3_ack}};
    end

    // Park or answer in S4
    wire         s4_lookup;
    wire         s4_replay;
    wire         s4_probe;
    wire         s4_ack;
    wire         replay_done;
    wire         item_release;

    assign s4_lookup = s4_valid & (s4_kind == KIND_LOOKUP);
    assign s4_replay = s4_valid & (s4_kind == KIND_REPLAY);
    assign s4_probe = s4_valid & (s4_kind == KIND_PROBE);
    assign s4_ack = s4_valid & (s4_kind == KIND_ACK);
    assign replay_done = s4_replay & ~s4_rearm;
    assign item_release = s4_miss | s4_rearm;

    // Connect the units
    atc_slice_input u_input (
        .clk              (clk),
        .reset            (reset),
        .lk_valid         (lk_valid),
        .lk_ctx           (lk_ctx),
        .lk_page          (lk_page),
        .lk_write         (lk_write),
        .lk_tag           (lk_tag),
        .lk_port          (lk_port),
        .lk_ready         (lk_ready),
        .lk_accept        (lk_accept),
        .head_valid       (head_valid),
        .head_ctx         (head_ctx),
        .head_page        (head_page),
        .head_write       (head_write),
        .head_tag         (head_tag),
        .head_port        (head_port),
        .head_flushed     (head_flushed),
        .head_take        (lookup_go),
        .flush_arrive     (inv_valid & inv_flush),
        .flush_arrive_ctx (inv_ctx),
        .flush_pending    (flush_pending),
        .flush_ctx        (inv_ctx_q),
        .lookup_done      (s4_lookup),
        .output_used_base (output_used_base),
        .park_used_next   (park_used_next),
        .miss_used_next   (miss_used_next)
    );

    atc_slice_miss_table u_miss_table (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .search_ctx       (s3_ctx),
        .search_page      (s3_page),
        .miss_valid       (s4_miss),
        .miss_ctx         (s4_ctx),
        .miss_page        (s4_page),
        .miss_write       (s4_write),
        .miss_slot        (free_slot),
        .replay_valid     (s4_replay),
        .replay_rearm     (s4_rearm),
        .replay_last      (s4_last),
        .replay_entry     (s4_entry),
        .replay_slot      (s4_slot),
        .link_next        (link_next),
        .mark_valid       (s4_probe & s4_first),
        .inv_flush        (inv_flush_q),
        .inv_all_ctx      (inv_all_ctx_q),
        .inv_ctx          (inv_ctx_q),
        .inv_page         (inv_page_q),
        .inv_mask         (inv_mask_q),
        .flush_left       (flush_left),
        .treq_valid       (treq_valid),
        .treq_entry       (treq_entry),
        .treq_ctx         (treq_ctx),
        .treq_page        (treq_page),
        .treq_nowrite     (treq_nowrite),
        .treq_ready       (treq_ready),
        .cpl_valid        (cpl_valid),
        .cpl_entry        (cpl_entry),
        .cpl_success      (cpl_success),
        .cpl_ppn          (cpl_ppn),
        .cpl_read         (cpl_read),
        .cpl_write        (cpl_write),
        .cpl_untranslated (cpl_untranslated),
        .miss_pending     (miss_pending),
        .fill_ready       (fill_ready),
        .fill_pick        (fill_pick),
        .fill_ppn         (fill_pick_ppn),
        .fill_rights      (fill_pick_rights),
        .fill_take        (fill_take),
        .fill_finish      (fill_finish),
        .fill_entry       (fill_entry),
        .fill_stale       (fill_stale),
        .walk_ready       (walk_ready),
        .walk_pick        (walk_pick),
        .walk_head        (walk_head),
        .walk_count       (walk_count),
        .walk_fault       (walk_fault),
        .walk_take        (walk_take),
        .pick_ctx         (pick_ctx),
        .pick_page        (pick_page),
        .used_next        (miss_used_next)
    );

    atc_slice_park u_park (
        .clk             (clk),
        .reset           (reset),
        .park_new        (s4_miss),
        .park_again      (s4_rearm),
        .park_again_slot (s4_slot),
        .park_port       (s4_port),
        .park_tag        (s4_tag),
        .park_write      (s4_write),
        .park_next       (link_next),
        .release_valid   (replay_done),
        .release_slot    (s4_slot),
        .free_slot       (free_slot),
        .used_next       (park_used_next),
        .walk_ready      (walk_ready & ~fill_take),
        .walk_pick       (walk_pick),
        .walk_head       (walk_head),
        .walk_count      (walk_count),
        .walk_fault      (walk_fault),
        .walk_ctx        (pick_ctx),
        .walk_page       (pick_page),
        .walk_take       (walk_take),
        .walk_end        (s4_replay & s4_last),
        .replay_valid    (replay_valid),
        .replay_entry    (replay_entry),
        .replay_slot     (replay_slot),
        .replay_last     (replay_last),
        .replay_fault    (replay_fault),
        .replay_ctx      (replay_ctx),
        .replay_page     (replay_page),
        .replay_port     (replay_port),
        .replay_tag      (replay_tag),
        .replay_write    (replay_write),
        .replay_take     (replay_go)
    );

    atc_slice_fill u_fill (
        .clk              (clk),
        .reset            (reset),
        .candidate_ready  (fill_ready),
        .candidate_entry  (fill_pick),
        .candidate_ctx    (pick_ctx),
        .candidate_page   (pick_page),
        .candidate_ppn    (fill_pick_ppn),
        .candidate_rights (fill_pick_rights),
        .take             (fill_take),
        .read_request     (fill_read_request),
        .write_request    (fill_write_request),
        .grant            (fill_go),
        .entry            (fill_entry),
        .ctx              (fill_ctx),
        .page             (fill_page),
        .write_way        (fill_way),
        .write_entry      (fill_word),
        .s1_probe         (probe_go),
        .s1_probe_first   (probe_first),
        .s1_set           (s1_page[7:0]),
        .s2_probe         (s2_probe),
        .s2_probe_first   (s2_first),
        .s2_set           (s2_set),
        .s3_read_pass     (s3_read_pass),
        .s3_write_pass    (s3_write_pass),
        .s3_probe         (s3_probe),
        .s3_set           (s3_set),
        .s3_match         (s3_match),
        .s3_valid         (s3_valid_bits),
        .s3_lru           (s3_lru),
        .s3_read          (s3_read),
        .s3_write         (s3_writable),
        .finish           (fill_finish)
    );

    atc_slice_invalidate u_invalidate (
        .clk           (clk),
        .reset         (reset),
        .inv_valid     (inv_valid),
        .inv_flush     (inv_flush),
        .inv_all_ctx   (inv_all_ctx),
        .inv_ctx       (inv_ctx),
        .inv_page      (inv_page),
        .inv_size      (inv_size),
        .flush         (inv_flush_q),
        .all_ctx       (inv_all_ctx_q),
        .ctx           (inv_ctx_q),
        .page          (inv_page_q),
        .mask          (inv_mask_q),
        .flush_active  (flush_active),
        .flush_pending (flush_pending),
        .probe_request (probe_request),
        .probe_set     (probe_set),
        .probe_first   (probe_first),
        .probe_grant   (probe_go),
        .flush_left    (flush_left),
        .ack_request   (ack_request),
        .ack_grant     (ack_go)
    );

    atc_slice_output u_output (
        .clk           (clk),
        .reset         (reset),
        .lookup_accept (lk_accept),
        .item_admit    (replay_go | ack_go),
        .item_release  (item_release),
        .used_base     (output_used_base),
        .room          (output_room),
        .item_valid    (s4_answer),
        .item_ack      (s4_ack),
        .item_port     (s4_ack ? 3'd0 : s4_port),
        .item_tag      (s4_ack ? 3'd0 : s4_tag),
        .item_fault    (s4_fault),
        .item_ppn      (s4_ppn),
        .item_ctx      (s4_ack ? 5'd0 : s4_ctx),
        .item_page_lo  (s4_ack ? 16'd0 : s4_page[15:0]),
        .rsp_valid     (rsp_valid),
        .rsp_ack       (rsp_ack),
        .rsp_port      (rsp_port),
        .rsp_tag       (rsp_tag),
        .rsp_fault     (rsp_fault),
        .rsp_ppn       (rsp_ppn),
        .rsp_ctx       (rsp_ctx),
        .rsp_page_lo   (rsp_page_lo),
        .rsp_credit    (rsp_credit)
    );

endmodule
