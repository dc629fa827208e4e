// ATS translation cache and invalidation tracker

module atc_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          hclk,
    input  wire          hresetn,

    input  wire [7:0]    lk_req_valid,
    output wire [7:0]    lk_req_ready,
    input  wire [607:0]  lk_req_data,
    output wire [7:0]    lk_rsp_valid,
    output wire [511:0]  lk_rsp_data,

    input  wire [7:0]    rt_valid,
    input  wire [63:0]   rt_handle,

    output wire          tl_tx_valid,
    input  wire          tl_tx_ready,
    input  wire          tl_tx_np_ready,
    output wire [127:0]  tl_tx_data,
    input  wire          tl_rx_valid,
    output wire          tl_rx_ready,
    input  wire [255:0]  tl_rx_data,

    input  wire          hsel,
    input  wire [31:0]   haddr,
    input  wire [1:0]    htrans,
    input  wire          hwrite,
    input  wire [2:0]    hsize,
    input  wire [2:0]    hburst,
    input  wire [3:0]    hprot,
    input  wire          hmastlock,
    input  wire          hready,
    input  wire [31:0]   hwdata,
    output wire [31:0]   hrdata,
    output wire          hreadyout,
    output wire          hresp,

    output wire          irq,

    input  wire          scan_en,
    input  wire [36:0]   scan_in,
    output wire [36:0]   scan_out
);

    // Core reset synchronizer
    wire core_rst_n;

    atc_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    // Give each partition its own reset flop beside its pins, so that the
    // partition's reset does not hang on the end of the top's reset tree
    reg [4:0] partition_rst_n;

    always @(posedge clk) begin
        partition_rst_n <= {5{core_rst_n}};
    end

    // Register file outputs
    wire         enable;
    wire [31:0]  ctx_valid;
    wire [639:0] ctx_pasid;
    wire [31:0]  flush_busy;
    wire [31:0]  ctx_load;
    wire [19:0]  load_pasid;
    wire [639:0] copy_pasid;
    wire [31:0]  copy_eligible;
    wire [31:0]  flush_request;
    wire         flush_started;
    wire [4:0]   flush_started_ctx;

    // Lookup ports
    wire [7:0]   accepted;
    wire [7:0]   port_valid;
    wire [7:0]   port_blocked;
    wire [15:0]  port_slice;
    wire [487:0] port_data;
    wire [7:0]   port_grant;
    wire [7:0]   fault_valid;
    wire [23:0]  fault_tag;
    wire [7:0]   fault_grant;
    wire [255:0] port_held_ctx;

    genvar p;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            atc_port_in u_port (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .lk_req_valid   (lk_req_valid[p]),
                .lk_req_data    (lk_req_data[76*p+75:76*p]),
                .lk_req_ready   (lk_req_ready[p]),
                .ctx_pasid      (ctx_pasid),
                .ctx_valid      (ctx_valid),
                .enable         (enable),
                .flush_started     (flush_started),
                .flush_started_ctx (flush_started_ctx),
                .accepted       (accepted[p]),
                .lookup_valid   (port_valid[p]),
                .lookup_blocked (port_blocked[p]),
                .lookup_slice   (port_slice[2*p+1:2*p]),
                .lookup_data    (port_data[61*p+60:61*p]),
                .lookup_grant   (port_grant[p]),
                .fault_valid    (fault_valid[p]),
                .fault_tag      (fault_tag[3*p+2:3*p]),
                .fault_grant    (fault_grant[p]),
                .held_ctx       (port_held_ctx[32*p+31:32*p])
            );
        end
    endgenerate

    // Request crossbar
    wire [3:0]   lk_valid;
    wire [19:0]  lk_ctx;
    wire [207:0] lk_page;
    wire [3:0]   lk_write;
    wire [11:0]  lk_tag;
    wire [11:0]  lk_port;
    wire [3:0]   lk_ready;
    wire [31:0]  xbar_held_ctx;

    atc_xbar u_xbar (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .port_valid   (port_valid),
        .port_blocked (port_blocked),
        .port_slice   (port_slice),
        .port_data    (port_data),
        .port_grant   (port_grant),
        .slice_ready  (lk_ready),
        .lk_valid     (lk_valid),
        .lk_ctx       (lk_ctx),
        .lk_page      (lk_page),
        .lk_write     (lk_write),
        .lk_tag       (lk_tag),
        .lk_port      (lk_port),
        .held_ctx     (xbar_held_ctx)
    );

    // Contexts of lookups that have matched but not yet reached a slice
    reg [31:0] held_ctx;
    integer    n;

    always @(*) begin
        held_ctx = xbar_held_ctx;
        for (n = 0; n < 8; n = n + 1)
            held_ctx = held_ctx | port_held_ctx[32*n +: 32];
    end

    // Slice outputs and shared slice inputs
    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_ack;
    wire [11:0]  rsp_port;
    wire [11:0]  rsp_tag;
    wire [3:0]   rsp_fault;
    wire [207:0] rsp_ppn;
    wire [19:0]  rsp_ctx;
    wire [63:0]  rsp_page_lo;
    wire [3:0]   rsp_credit;
    wire [3:0]   treq_valid;
    wire [15:0]  treq_entry;
    wire [19:0]  treq_ctx;
    wire [207:0] treq_page;
    wire [3:0]   treq_nowrite;
    wire [3:0]   treq_ready;
    wire [3:0]   cpl_valid;
    wire [3:0]   cpl_entry;
    wire         cpl_success;
    wire [51:0]  cpl_ppn;
    wire         cpl_read;
    wire         cpl_write;
    wire         cpl_untranslated;
    wire [63:0]  miss_pending;
    wire         inv_valid;
    wire         inv_flush;
    wire         inv_all_ctx;
    wire [4:0]   inv_ctx;
    wire [51:0]  inv_page;
    wire [5:0]   inv_size;

    // Cache slices
    atc_slice u_slice0 (
        .clk              (clk),
        .rst_n            (partition_rst_n[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5:0]),
        .scan_out         (scan_out[5:0]),
        .lk_valid         (lk_valid[0]),
        .lk_ctx           (lk_ctx[4:0]),
        .lk_page          (lk_page[51:0]),
        .lk_write         (lk_write[0]),
        .lk_tag           (lk_tag[2:0]),
        .lk_port          (lk_port[2:0]),
        .lk_ready         (lk_ready[0]),
        .rsp_valid        (rsp_valid[0]),
        .rsp_ack          (rsp_ack[0]),
        .rsp_port         (rsp_port[2:0]),
        .rsp_tag          (rsp_tag[2:0]),
        .rsp_fault        (rsp_fault[0]),
        .rsp_ppn          (rsp_ppn[51:0]),
        .rsp_ctx          (rsp_ctx[4:0]),
        .rsp_page_lo      (rsp_page_lo[15:0]),
        .rsp_credit       (rsp_credit[0]),
        .treq_valid       (treq_valid[0]),
        .treq_entry       (treq_entry[3:0]),
        .treq_ctx         (treq_ctx[4:0]),
        .treq_page        (treq_page[51:0]),
        .treq_nowrite     (treq_nowrite[0]),
        .treq_ready       (treq_ready[0]),
        .cpl_valid        (cpl_valid[0]),
        .cpl_entry        (cpl_entry),
        .cpl_success      (cpl_success),
        .cpl_ppn          (cpl_ppn),
        .cpl_read         (cpl_read),
        .cpl_write        (cpl_write),
        .cpl_untranslated (cpl_untranslated),
        .miss_pending     (miss_pending[15:0]),
        .inv_valid        (inv_valid),
        .inv_flush        (inv_flush),
        .inv_all_ctx      (inv_all_ctx),
        .inv_ctx          (inv_ctx),
        .inv_page         (inv_page),
        .inv_size         (inv_size)
    );

    atc_slice u_slice1 (
        .clk              (clk),
        .rst_n            (partition_rst_n[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:6]),
        .scan_out         (scan_out[11:6]),
        .lk_valid         (lk_valid[1]),
        .lk_ctx           (lk_ctx[9:5]),
        .lk_page          (lk_page[103:52]),
        .lk_write         (lk_write[1]),
        .lk_tag           (lk_tag[5:3]),
        .lk_port          (lk_port[5:3]),
        .lk_ready         (lk_ready[1]),
        .rsp_valid        (rsp_valid[1]),
        .rsp_ack          (rsp_ack[1]),
        .rsp_port         (rsp_port[5:3]),
        .rsp_tag          (rsp_tag[5:3]),
        .rsp_fault        (rsp_fault[1]),
        .rsp_ppn          (rsp_ppn[103:52]),
        .rsp_ctx          (rsp_ctx[9:5]),
        .rsp_page_lo      (rsp_page_lo[31:16]),
        .rsp_credit       (rsp_credit[1]),
        .treq_valid       (treq_valid[1]),
        .treq_entry       (treq_entry[7:4]),
        .treq_ctx         (treq_ctx[9:5]),
        .treq_page        (treq_page[103:52]),
        .treq_nowrite     (treq_nowrite[1]),
        .treq_ready       (treq_ready[1]),
        .cpl_valid        (cpl_valid[1]),
        .cpl_entry        (cpl_entry),
        .cpl_success      (cpl_success),
        .cpl_ppn          (cpl_ppn),
        .cpl_read         (cpl_read),
        .cpl_write        (cpl_write),
        .cpl_untranslated (cpl_untranslated),
        .miss_pending     (miss_pending[31:16]),
        .inv_valid        (inv_valid),
        .inv_flush        (inv_flush),
        .inv_all_ctx      (inv_all_ctx),
        .inv_ctx          (inv_ctx),
        .inv_page         (inv_page),
        .inv_size         (inv_size)
    );

    atc_slice u_slice2 (
        .clk              (clk),
        .rst_n            (partition_rst_n[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[17:12]),
        .scan_out         (scan_out[17:12]),
        .lk_valid         (lk_valid[2]),
        .lk_ctx           (lk_ctx[14:10]),
        .lk_page          (lk_page[155:104]),
        .lk_write         (lk_write[2]),
        .lk_tag           (lk_tag[8:6]),
        .lk_port          (lk_port[8:6]),
        .lk_ready         (lk_ready[2]),
        .rsp_valid        (rsp_valid[2]),
        .rsp_ack          (rsp_ack[2]),
        .rsp_port         (rsp_port[8:6]),
        .rsp_tag          (rsp_tag[8:6]),
        .rsp_fault        (rsp_fault[2]),
        .rsp_ppn          (rsp_ppn[155:104]),
        .rsp_ctx          (rsp_ctx[14:10]),
        .rsp_page_lo      (rsp_page_lo[47:32]),
        .rsp_credit       (rsp_credit[2]),
        .treq_valid       (treq_valid[2]),
        .treq_entry       (treq_entry[11:8]),
        .treq_ctx         (treq_ctx[14:10]),
        .treq_page        (treq_page[155:104]),
        .treq_nowrite     (treq_nowrite[2]),
        .treq_ready       (treq_ready[2]),
        .cpl_valid        (cpl_valid[2]),
        .cpl_entry        (cpl_entry),
        .cpl_success      (cpl_success),
        .cpl_ppn          (cpl_ppn),
        .cpl_read         (cpl_read),
        .cpl_write        (cpl_write),
        .cpl_untranslated (cpl_untranslated),
        .miss_pending     (miss_pending[47:32]),
        .inv_valid        (inv_valid),
        .inv_flush        (inv_flush),
        .inv_all_ctx      (inv_all_ctx),
        .inv_ctx          (inv_ctx),
        .inv_page         (inv_page),
        .inv_size         (inv_size)
    );

    atc_slice u_slice3 (
        .clk              (clk),
        .rst_n            (partition_rst_n[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:18]),
        .scan_out         (scan_out[23:18]),
        .lk_valid         (lk_valid[3]),
        .lk_ctx           (lk_ctx[19:15]),
        .lk_page          (lk_page[207:156]),
        .lk_write         (lk_write[3]),
        .lk_tag           (lk_tag[11:9]),
        .lk_port          (lk_port[11:9]),
        .lk_ready         (lk_ready[3]),
        .rsp_valid        (rsp_valid[3]),
        .rsp_ack          (rsp_ack[3]),
        .rsp_port         (rsp_port[11:9]),
        .rsp_tag          (rsp_tag[11:9]),
        .rsp_fault        (rsp_fault[3]),
        .rsp_ppn          (rsp_ppn[207:156]),
        .rsp_ctx          (rsp_ctx[19:15]),
        .rsp_page_lo      (rsp_page_lo[63:48]),
        .rsp_credit       (rsp_credit[3]),
        .treq_valid       (treq_valid[3]),
        .treq_entry       (treq_entry[15:12]),
        .treq_ctx         (treq_ctx[19:15]),
        .treq_page        (treq_page[207:156]),
        .treq_nowrite     (treq_nowrite[3]),
        .treq_ready       (treq_ready[3]),
        .cpl_valid        (cpl_valid[3]),
        .cpl_entry        (cpl_entry),
        .cpl_success      (cpl_success),
        .cpl_ppn          (cpl_ppn),
        .cpl_read         (cpl_read),
        .cpl_write        (cpl_write),
        .cpl_untranslated (cpl_untranslated),
        .miss_pending     (miss_pending[63:48]),
        .inv_valid        (inv_valid),
        .inv_flush        (inv_flush),
        .inv_all_ctx      (inv_all_ctx),
        .inv_ctx          (inv_ctx),
        .inv_page         (inv_page),
        .inv_size         (inv_size)
    );

    // Response lanes
    wire [3:0]   lane_ack;
    wire [3:0]   alloc_valid;
    wire [31:0]  alloc_handle;
    wire [19:0]  alloc_ctx;
    wire [63:0]  alloc_page_lo;
    wire [3:0]   hpush_valid;
    wire [31:0]  hpush_handle;
    wire [31:0]  head_request;
    wire [255:0] head_word;
    wire [31:0]  lane_grant;
    wire [3:0]   head_grant;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_lane
            assign head_grant[s] = lane_grant[s] | lane_grant[4+s] | lane_grant[8+s] | lane_grant[12+s]
                                 | lane_grant[16+s] | lane_grant[20+s] | lane_grant[24+s] | lane_grant[28+s];

            atc_rsp_lane u_lane (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .rsp_valid     (rsp_valid[s]),
                .rsp_ack       (rsp_ack[s]),
                .rsp_port      (rsp_port[3*s+2:3*s]),
                .rsp_tag       (rsp_tag[3*s+2:3*s]),
                .rsp_fault     (rsp_fault[s]),
                .rsp_ppn       (rsp_ppn[52*s+51:52*s]),
                .rsp_ctx       (rsp_ctx[5*s+4:5*s]),
                .rsp_page_lo   (rsp_page_lo[16*s+15:16*s]),
                .rsp_credit    (rsp_credit[s]),
                .hpush_valid   (hpush_valid[s]),
                .hpush_handle  (hpush_handle[8*s+7:8*s]),
                .head_request  (head_request[8*s+7:8*s]),
                .head_word     (head_word[64*s+63:64*s]),
                .head_grant    (head_grant[s]),
                .lane_ack      (lane_ack[s]),
                .alloc_valid   (alloc_valid[s]),
                .alloc_handle  (alloc_handle[8*s+7:8*s]),
                .alloc_ctx     (alloc_ctx[5*s+4:5*s]),
                .alloc_page_lo (alloc_page_lo[16*s+15:16*s])
            );
        end
    endgenerate

    // Response arbiters and output registers
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_response
            atc_rsp_arbiter #(
                .PORT (p)
            ) u_arbiter (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .lane_request (head_request),
                .lane_word    (head_word),
                .lane_grant   (lane_grant[4*p+3:4*p]),
                .fault_valid  (fault_valid[p]),
                .fault_tag    (fault_tag[3*p+2:3*p]),
                .fault_grant  (fault_grant[p]),
                .lk_rsp_valid (lk_rsp_valid[p]),
                .lk_rsp_data  (lk_rsp_data[64*p+63:64*p])
            );
        end
    endgenerate

    // Retirement port registers
    reg [7:0]  rt_valid_q;
    reg [63:0] rt_handle_q;

    always @(posedge clk) begin
        if (!core_rst_n)
            rt_valid_q <= 8'd0;
        else
            rt_valid_q <= rt_valid;
    end

    always @(posedge clk) begin
        rt_handle_q <= rt_handle;
    end

    // Invalidation tracker
    wire         iq_valid;
    wire [15:0]  iq_rid;
    wire [4:0]   iq_itag;
    wire         iq_none;
    wire         iq_all_ctx;
    wire [4:0]   iq_ctx;
    wire [51:0]  iq_page;
    wire [5:0]   iq_size;
    wire         iq_ready;
    wire         flush_done;
    wire [4:0]   flush_done_ctx;
    wire         rt_unknown;
    wire         icpl_valid;
    wire [15:0]  icpl_rid;
    wire [4:0]   icpl_itag;
    wire         icpl_ready;

    atc_tracker u_tracker (
        .clk            (clk),
        .rst_n          (partition_rst_n[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[28:24]),
        .scan_out       (scan_out[28:24]),
        .iq_valid       (iq_valid),
        .iq_rid         (iq_rid),
        .iq_itag        (iq_itag),
        .iq_none        (iq_none),
        .iq_all_ctx     (iq_all_ctx),
        .iq_ctx         (iq_ctx),
        .iq_page        (iq_page),
        .iq_size        (iq_size),
        .iq_ready       (iq_ready),
        .flush_req      (flush_request),
        .flush_done     (flush_done),
        .flush_done_ctx (flush_done_ctx),
        .inv_valid      (inv_valid),
        .inv_flush      (inv_flush),
        .inv_all_ctx    (inv_all_ctx),
        .inv_ctx        (inv_ctx),
        .inv_page       (inv_page),
        .inv_size       (inv_size),
        .lane_ack       (lane_ack),
        .alloc_valid    (alloc_valid),
        .alloc_handle   (alloc_handle),
        .alloc_ctx      (alloc_ctx),
        .alloc_page_lo  (alloc_page_lo),
        .hpush_valid    (hpush_valid),
        .hpush_handle   (hpush_handle),
        .rt_valid       (rt_valid_q),
        .rt_handle      (rt_handle_q),
        .rt_unknown     (rt_unknown),
        .icpl_valid     (icpl_valid),
        .icpl_rid       (icpl_rid),
        .icpl_itag      (icpl_itag),
        .icpl_ready     (icpl_ready)
    );

    // Context table copy at the transaction-layer end of the spine
    atc_ctx_copy u_copy (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ctx_load      (ctx_load),
        .load_pasid    (load_pasid),
        .ctx_eligible  (ctx_valid | flush_busy),
        .copy_pasid    (copy_pasid),
        .copy_eligible (copy_eligible)
    );

    // Request formatter
    wire miss_sent;
    wire invalidation_sent;

    atc_tl_format u_format (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .treq_valid      (treq_valid),
        .treq_entry      (treq_entry),
        .treq_ctx        (treq_ctx),
        .treq_page       (treq_page),
        .treq_nowrite    (treq_nowrite),
        .treq_ready      (treq_ready),
        .icpl_valid      (icpl_valid),
        .icpl_rid        (icpl_rid),
        .icpl_itag       (icpl_itag),
        .icpl_ready      (icpl_ready),
        .ctx_pasid       (copy_pasid),
        .tl_tx_valid     (tl_tx_valid),
        .tl_tx_ready     (tl_tx_ready),
        .tl_tx_np_ready  (tl_tx_np_ready),
        .tl_tx_data      (tl_tx_data),
        .sent_request    (miss_sent),
        .sent_completion (invalidation_sent)
    );

    // Completion parser
    wire unknown_completion;
    wire failed_translation;
    wire bad_descriptor;

    atc_tl_parse u_parse (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .tl_rx_valid        (tl_rx_valid),
        .tl_rx_ready        (tl_rx_ready),
        .tl_rx_data         (tl_rx_data),
        .miss_pending       (miss_pending),
        .cpl_valid          (cpl_valid),
        .cpl_entry          (cpl_entry),
        .cpl_success        (cpl_success),
        .cpl_ppn            (cpl_ppn),
        .cpl_read           (cpl_read),
        .cpl_write          (cpl_write),
        .cpl_untranslated   (cpl_untranslated),
        .ctx_pasid          (copy_pasid),
        .ctx_eligible       (copy_eligible),
        .iq_valid           (iq_valid),
        .iq_rid             (iq_rid),
        .iq_itag            (iq_itag),
        .iq_none            (iq_none),
        .iq_all_ctx         (iq_all_ctx),
        .iq_ctx             (iq_ctx),
        .iq_page            (iq_page),
        .iq_size            (iq_size),
        .iq_ready           (iq_ready),
        .unknown_completion (unknown_completion),
        .failed_translation (failed_translation),
        .bad_descriptor     (bad_descriptor)
    );

    // Count accepted lookups and fault responses
    reg [3:0] lookup_count;
    reg [3:0] fault_count;
    integer   i;

    always @(*) begin
        lookup_count = 4'd0;
        fault_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            lookup_count = lookup_count + {3'd0, accepted[i]};
            fault_count = fault_count + {3'd0, lk_rsp_valid[i] & lk_rsp_data[64*i+60]};
        end
    end

    // Registers and the fabric handshake
    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;
    wire        request;
    wire [9:0]  held_addr;
    wire        held_write;
    wire [31:0] held_wdata;
    wire        acknowledge;
    wire [31:0] held_rdata;

    atc_regs u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .access_rdata       (access_rdata),
        .unknown_completion (unknown_completion),
        .unknown_retirement (rt_unknown),
        .failed_translation (failed_translation),
        .bad_descriptor     (bad_descriptor),
        .lookup_count       (lookup_count),
        .fault_count        (fault_count),
        .miss_sent          (miss_sent),
        .invalidation_sent  (invalidation_sent),
        .flush_done         (flush_done),
        .flush_done_ctx     (flush_done_ctx),
        .flush_hold         (held_ctx),
        .enable             (enable),
        .ctx_valid          (ctx_valid),
        .ctx_pasid          (ctx_pasid),
        .flush_busy         (flush_busy),
        .ctx_load           (ctx_load),
        .load_pasid         (load_pasid),
        .copy_pasid         (copy_pasid),
        .flush_request      (flush_request),
        .flush_started      (flush_started),
        .flush_started_ctx  (flush_started_ctx),
        .irq                (irq)
    );

    atc_reg_bridge u_bridge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .request      (request),
        .held_addr    (held_addr),
        .held_write   (held_write),
        .held_wdata   (held_wdata),
        .acknowledge  (acknowledge),
        .held_rdata   (held_rdata),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    // Reset the slave from the pin itself, since AHB-Lite releases hresetn synchronously to hclk and a
    // manager may start a transfer at the first edge after it rises
    atc_ahb_slave u_ahb (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .core_rst_n  (core_rst_n),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hready      (hready),
        .hwdata      (hwdata),
        .hrdata      (hrdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .request     (request),
        .held_addr   (held_addr),
        .held_write  (held_write),
        .held_wdata  (held_wdata),
        .acknowledge (acknowledge),
        .held_rdata  (held_rdata)
    );

    // Tie off the top's own chains until they are stitched
    assign scan_out[36:29] = 8'd0;

endmodule
