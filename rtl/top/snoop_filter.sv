// Anglerfish-SF snoop filter: four slices behind the request router, in-flight table and response merge.
module snoop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // HOST LINK
  input  logic        host_req_valid,
  input  logic [63:0] host_req_data,
  output logic        host_req_credit,
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [31:0] host_rsp_data,
  output logic        host_bi_valid,
  input  logic        host_bi_ready,
  output logic [63:0] host_bi_data,

  // DEVICE FABRIC
  input  logic        dev_req_valid,
  output logic        dev_req_ready,
  input  logic [63:0] dev_req_data,
  output logic        dev_rsp_valid,
  input  logic        dev_rsp_ready,
  output logic [15:0] dev_rsp_data,

  // MEMORY CONTROLLER
  output logic        meta_req_valid,
  input  logic        meta_req_ready,
  output logic [47:0] meta_req_data,
  input  logic        meta_rsp_valid,
  input  logic [15:0] meta_rsp_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  // The top's own chains, scan_in[11:0], are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [59:0] scan_out
);

  // The slices are hardened with their default depth, so the top's own tables follow it here.
  localparam int PENDING_DEPTH = 15;

  // RESETS
  logic core_rst_n;         // rst_n in clk
  logic core_apb_rst_n;     // presetn in clk, for the core half of the crossing
  logic apb_rst_n;          // presetn in pclk
  logic apb_core_rst_n;     // rst_n in pclk

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_core_apb (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (core_apb_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_rst_apb_core (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_core_rst_n)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[11:0] = '0;

  // REGISTERS
  logic        cross_req;
  logic [3:0]  cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_err;
  logic        bi_sent;                 // a back-invalidate transferred in the cycle before

  logic        status_init_done;
  logic        status_idle;
  logic        bist_busy;
  logic        bist_done;
  logic [21:0] bist_fail;
  logic [3:0]  ecc_corrected;
  logic [3:0]  ecc_uncorrectable;
  logic        proto_err;
  logic [3:0]  inj_done;
  logic        bist_start;
  logic        tracking_lost;
  logic [3:0]  inj_arm;
  logic [1:0]  inj_macro;
  logic        inj_double;
  logic [5:0]  inj_bit_a;
  logic [5:0]  inj_bit_b;
  logic [3:0]  pc_valid;
  logic [3:0]  pc_ready;
  logic [7:0]  pc_set;

  apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .core_rst_n  (apb_core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xreq        (cross_req),
    .xaddr       (cross_addr),
    .xwrite      (cross_write),
    .xwdata      (cross_wdata),
    .xack        (cross_ack),
    .xrdata      (cross_rdata),
    .xerr        (cross_err)
  );

  core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .xrst_n            (core_apb_rst_n),
    .xreq              (cross_req),
    .xaddr             (cross_addr),
    .xwrite            (cross_write),
    .xwdata            (cross_wdata),
    .xack              (cross_ack),
    .xrdata            (cross_rdata),
    .xerr              (cross_err),
    .init_done         (status_init_done),
    .idle              (status_idle),
    .bist_busy         (bist_busy),
    .bist_done_pulse   (bist_done),
    .bist_fail         (bist_fail),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .proto_err         (proto_err),
    .inj_done          (inj_done),
    .bi_sent           (bi_sent),
    .bist_start        (bist_start),
    .tracking_lost     (tracking_lost),
    .inj_arm           (inj_arm),
    .inj_macro         (inj_macro),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .pc_valid          (pc_valid),
    .pc_ready          (pc_ready),
    .pc_set            (pc_set)
  );

  // MEMORY TEST
  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_bit;
  logic       bist_cmp;
  logic       bist_exp;
  logic       bist_clear;

  bist_ctrl u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .start       (bist_start),
    .busy        (bist_busy),
    .done_pulse  (bist_done),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_clear  (bist_clear)
  );

  // RUN CONTROL
  logic [3:0] slice_init_done;
  logic       run;
  logic       dev_accept;
  logic       init_start;
  logic       credit_start;

  top_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_init_done (slice_init_done),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .run             (run),
    .accept          (dev_accept),
    .init_done       (status_init_done),
    .init_start      (init_start),
    .credit_start    (credit_start)
  );

  // HOST INPUT
  logic        host_port_valid;
  logic [63:0] host_port_data;
  logic        host_valid;
  logic [1:0]  host_op;
  logic [15:0] host_tag;
  logic [33:0] host_line;
  logic        host_error;
  logic        host_go;
  logic        host_error_go;
  logic [4:0]  host_ifid;

  top_host_input u_host_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .port_valid      (host_port_valid),
    .port_data       (host_port_data),
    .head_valid      (host_valid),
    .head_op         (host_op),
    .head_tag        (host_tag),
    .head_line       (host_line),
    .head_error      (host_error),
    .head_pop        (host_go || host_error_go),
    .credit_start    (credit_start)
  );

  // BACK-INVALIDATE ACKNOWLEDGE
  logic [6:0]   bi_sent_id;
  logic [3:0]   ack_valid;
  logic [4:0]   ack_entry;
  logic [31:0]  ack_line;
  logic         ack_proto_err;
  logic [3:0]   dv_valid;
  logic [4:0]   dv_entry;

  top_bi_ack #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_bi_ack (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_valid (host_port_valid),
    .port_data  (host_port_data),
    .sent       (bi_sent),
    .sent_id    (bi_sent_id),
    .done_valid (dv_valid),
    .done_entry (dv_entry),
    .ack_valid  (ack_valid),
    .ack_entry  (ack_entry),
    .ack_line   (ack_line),
    .proto_err  (ack_proto_err)
  );

  // DEVICE INPUT
  logic        dev_valid;
  logic [1:0]  dev_op;
  logic [13:0] dev_tag;
  logic [33:0] dev_line;
  logic        dev_error;
  logic        dev_go;
  logic        dev_error_go;
  logic [4:0]  dev_ifid;

  top_dev_input u_dev_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .dev_req_valid (dev_req_valid),
    .dev_req_data  (dev_req_data),
    .dev_req_ready (dev_req_ready),
    .head_valid    (dev_valid),
    .head_op       (dev_op),
    .head_tag      (dev_tag),
    .head_line     (dev_line),
    .head_error    (dev_error),
    .head_pop      (dev_go || dev_error_go),
    .accept        (dev_accept)
  );

  // ROUTER
  logic [3:0]  host_target;
  logic [3:0]  dev_target;
  logic [3:0]  host_space;
  logic [3:0]  dev_space;
  logic [55:0] host_entry;
  logic [55:0] dev_entry;

  for (genvar s = 0; s < 4; s++) begin : g_route
    assign host_target[s] = host_valid && !host_error && (host_line[1:0] == 2'(s));
    assign dev_target[s]  = dev_valid && !dev_error && (dev_line[1:0] == 2'(s));
  end

  assign host_entry = {1'b0, host_op, host_line[33:2], host_tag, host_ifid};
  assign dev_entry  = {1'b1, dev_op, dev_line[33:2], 2'b00, dev_tag, dev_ifid};

  // IN-FLIGHT TABLE
  logic        host_error_space;
  logic        dev_error_space;
  logic        free_host;
  logic [4:0]  free_host_id;
  logic        free_dev;
  logic [4:0]  free_dev_id;
  logic [3:0]  rl_valid;
  logic [19:0] rl_ifid;
  logic        inflight_empty;

  top_inflight u_inflight (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .run              (run),
    .host_valid       (host_valid),
    .host_error       (host_error),
    .host_line        (host_line),
    .host_space       (host_space[host_line[1:0]]),
    .host_go          (host_go),
    .host_error_go    (host_error_go),
    .host_ifid        (host_ifid),
    .dev_valid        (dev_valid),
    .dev_error        (dev_error),
    .dev_line         (dev_line),
    .dev_space        (dev_space[dev_line[1:0]]),
    .dev_go           (dev_go),
    .dev_error_go     (dev_error_go),
    .dev_ifid         (dev_ifid),
    .host_error_space (host_error_space),
    .dev_error_space  (dev_error_space),
    .free_host        (free_host),
    .free_host_id     (free_host_id),
    .free_dev         (free_dev),
    .free_dev_id      (free_dev_id),
    .release_valid    (rl_valid),
    .release_id       (rl_ifid),
    .empty            (inflight_empty)
  );

  // SLICE QUEUES
  logic [3:0]  lk_valid;
  logic [11:0] lk_op;
  logic [127:0] lk_line;
  logic [63:0] lk_tag;
  logic [19:0] lk_ifid;
  logic [3:0]  lk_credit;
  logic [3:0]  queue_empty;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    top_lookup_queue u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .host_target (host_target[s]),
      .host_go     (host_go),
      .host_entry  (host_entry),
      .dev_target  (dev_target[s]),
      .dev_go      (dev_go),
      .dev_entry   (dev_entry),
      .host_space  (host_space[s]),
      .dev_space   (dev_space[s]),
      .lk_valid    (lk_valid[s]),
      .lk_op       (lk_op[3*s +: 3]),
      .lk_line     (lk_line[32*s +: 32]),
      .lk_tag      (lk_tag[16*s +: 16]),
      .lk_ifid     (lk_ifid[5*s +: 5]),
      .lk_credit   (lk_credit[s]),
      .empty       (queue_empty[s])
    );
  end

  // SLICE RESULT PORTS
  logic [3:0]  hr_valid;
  logic [3:0]  hr_ready;
  logic [139:0] hr_word;          // {code, tag, prior, hit, corrected, set, ifid}
  logic [3:0]  dr_valid;
  logic [3:0]  dr_ready;
  logic [107:0] dr_word;          // {code, tag, ifid, pend, entry}
  logic [3:0]  bi_valid;
  logic [3:0]  bi_ready;
  logic [239:0] bi_word;          // {reason, held, entry, way, dev_op, dev_tag, line}
  logic [3:0]  mq_valid;
  logic [3:0]  mq_ready;
  logic [7:0]  mq_op;
  logic [19:0] mq_entry;
  logic [127:0] mq_line;

  // RESPONSE LANDING
  logic [3:0]   host_land_valid;
  logic [139:0] host_land;
  logic [3:0]   dev_land_valid;
  logic [107:0] dev_land;
  logic [3:0]   bi_land_valid;
  logic [239:0] bi_land;
  logic [4:0]   host_pop;
  logic [4:0]   dev_pop;
  logic [3:0]   bi_pop;

  for (genvar s = 0; s < 4; s++) begin : g_landing
    top_rx_fifo #(
      .W     (35),
      .DEPTH (2)
    ) u_host (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .clear       (bist_done),
      .in_valid    (hr_valid[s]),
      .in_data     (hr_word[35*s +: 35]),
      .in_ready    (hr_ready[s]),
      .out_valid   (host_land_valid[s]),
      .out_data    (host_land[35*s +: 35]),
      .out_pop     (host_pop[s])
    );

    top_rx_fifo #(
      .W     (27),
      .DEPTH (2)
    ) u_dev (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .clear       (bist_done),
      .in_valid    (dr_valid[s]),
      .in_data     (dr_word[27*s +: 27]),
      .in_ready    (dr_ready[s]),
      .out_valid   (dev_land_valid[s]),
      .out_data    (dev_land[27*s +: 27]),
      .out_pop     (dev_pop[s])
    );

    // Back-invalidates are rare, so one slot at half rate is enough.
    top_rx_fifo #(
      .W     (60),
      .DEPTH (1)
    ) u_bi (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .clear       (bist_done),
      .in_valid    (bi_valid[s]),
      .in_data     (bi_word[60*s +: 60]),
      .in_ready    (bi_ready[s]),
      .out_valid   (bi_land_valid[s]),
      .out_data    (bi_land[60*s +: 60]),
      .out_pop     (bi_pop[s])
    );
  end

  // TOP ERROR RESPONSES
  logic        host_fault_valid;
  logic [25:0] host_fault;          // {tag, index}
  logic        dev_fault_valid;
  logic [13:0] dev_fault;           // tag

  top_rx_fifo #(
    .W     (26),
    .DEPTH (1)
  ) u_host_fault (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .clear       (bist_done),
    .in_valid    (host_error_go),
    .in_data     ({host_tag, host_line[9:0]}),
    .in_ready    (host_error_space),
    .out_valid   (host_fault_valid),
    .out_data    (host_fault),
    .out_pop     (host_pop[4])
  );

  top_rx_fifo #(
    .W     (14),
    .DEPTH (1)
  ) u_dev_fault (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .clear       (bist_done),
    .in_valid    (dev_error_go),
    .in_data     (dev_tag),
    .in_ready    (dev_error_space),
    .out_valid   (dev_fault_valid),
    .out_data    (dev_fault),
    .out_pop     (dev_pop[4])
  );

  // HOST RESPONSE MERGE
  // Word: {owned, ifid, response}. Error responses own no in-flight entry.
  logic [189:0] host_source;
  logic [37:0]  host_out;

  for (genvar s = 0; s < 4; s++) begin : g_host_source
    assign host_source[38*s +: 38] = {1'b1, host_land[35*s +: 5], host_land[35*s + 5 +: 30], 2'(s)};
  end

  assign host_source[189:152] = {1'b0, 5'd0, 2'd3, host_fault[25:10], 4'd0, host_fault[9:0]};

  top_merge #(
    .N    (5),
    .W    (38),
    .SKID (1'b0)
  ) u_host_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .source_valid ({host_fault_valid, host_land_valid}),
    .source_data  (host_source),
    .source_pop   (host_pop),
    .out_valid    (host_rsp_valid),
    .out_data     (host_out),
    .out_ready    (host_rsp_ready)
  );

  assign host_rsp_data = host_out[31:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_host <= 1'b0;
    end else begin
      free_host <= host_rsp_valid && host_rsp_ready && host_out[37];
    end
  end

  always_ff @(posedge clk) begin
    free_host_id <= host_out[36:32];
  end

  // DEVICE RESPONSE MERGE
  // Word: {owned, slice, entry, pend, ifid, response}.
  logic [149:0] dev_source;
  logic [29:0]  dev_out;

  for (genvar s = 0; s < 4; s++) begin : g_dev_source
    assign dev_source[30*s +: 30] = {1'b1, 2'(s), dev_land[27*s +: 5], dev_land[27*s + 5], dev_land[27*s + 6 +: 5],
                                     dev_land[27*s + 11 +: 16]};
  end

  assign dev_source[149:120] = {1'b0, 2'd0, 5'd0, 1'b0, 5'd0, 2'd3, dev_fault};

  top_merge #(
    .N    (5),
    .W    (30),
    .SKID (1'b0)
  ) u_dev_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .source_valid ({dev_fault_valid, dev_land_valid}),
    .source_data  (dev_source),
    .source_pop   (dev_pop),
    .out_valid    (dev_rsp_valid),
    .out_data     (dev_out),
    .out_ready    (dev_rsp_ready)
  );

  assign dev_rsp_data = dev_out[15:0];

  // A pending result tells its slice at the transfer; any other owned
  // result frees its in-flight entry.
  logic dev_taken;

  assign dev_taken = dev_rsp_valid && dev_rsp_ready && dev_out[29];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_dev <= 1'b0;
      dv_valid <= '0;
    end else begin
      free_dev <= dev_taken && !dev_out[21];
      for (int s = 0; s < 4; s++) begin
        dv_valid[s] <= dev_taken && dev_out[21] && (dev_out[28:27] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    free_dev_id <= dev_out[20:16];
    dv_entry    <= dev_out[26:22];
  end

  // BACK-INVALIDATE MERGE
  // Word as on the port: {reason, held, bi_id, way, dev_op, dev_tag, line}.
  logic [255:0] bi_source;

  for (genvar s = 0; s < 4; s++) begin : g_bi_source
    assign bi_source[64*s +: 64] = {bi_land[60*s + 56 +: 4], 2'(s), bi_land[60*s + 32 +: 24],
                                    bi_land[60*s +: 32], 2'(s)};
  end

  top_merge #(
    .N    (4),
    .W    (64),
    .SKID (1'b0)
  ) u_bi_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .source_valid (bi_land_valid),
    .source_data  (bi_source),
    .source_pop   (bi_pop),
    .out_valid    (host_bi_valid),
    .out_data     (host_bi_data),
    .out_ready    (host_bi_ready)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bi_sent <= 1'b0;
    end else begin
      bi_sent <= host_bi_valid && host_bi_ready;
    end
  end

  always_ff @(posedge clk) begin
    bi_sent_id <= host_bi_data[59:53];
  end

  // METADATA
  logic [3:0]  mr_valid;
  logic [4:0]  mr_entry;
  logic [1:0]  mr_state;
  logic        meta_proto_err;
  logic        meta_empty;
  logic        spill_we;
  logic [6:0]  spill_waddr;
  logic [63:0] spill_wdata;
  logic        spill_re;
  logic [6:0]  spill_raddr;
  logic [63:0] spill_rdata;
  logic        spill_fail;
  logic        refetch_we;
  logic [5:0]  refetch_waddr;
  logic [63:0] refetch_wdata;
  logic        refetch_re;
  logic [5:0]  refetch_raddr;
  logic [63:0] refetch_rdata;
  logic        refetch_fail;

  top_meta_ctrl #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_meta (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .clear          (bist_done),
    .mq_valid       (mq_valid),
    .mq_ready       (mq_ready),
    .mq_op          (mq_op),
    .mq_entry       (mq_entry),
    .mq_line        (mq_line),
    .meta_req_valid (meta_req_valid),
    .meta_req_ready (meta_req_ready),
    .meta_req_data  (meta_req_data),
    .meta_rsp_valid (meta_rsp_valid),
    .meta_rsp_data  (meta_rsp_data),
    .mr_valid       (mr_valid),
    .mr_entry       (mr_entry),
    .mr_state       (mr_state),
    .spill_we       (spill_we),
    .spill_waddr    (spill_waddr),
    .spill_wdata    (spill_wdata),
    .spill_re       (spill_re),
    .spill_raddr    (spill_raddr),
    .spill_rdata    (spill_rdata),
    .refetch_we     (refetch_we),
    .refetch_waddr  (refetch_waddr),
    .refetch_wdata  (refetch_wdata),
    .refetch_re     (refetch_re),
    .refetch_raddr  (refetch_raddr),
    .refetch_rdata  (refetch_rdata),
    .proto_err      (meta_proto_err),
    .empty          (meta_empty)
  );

  queue_ram #(
    .DEPTH (128)
  ) u_spill_ram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .we         (spill_we),
    .waddr      (spill_waddr),
    .wdata      (spill_wdata),
    .re         (spill_re),
    .raddr      (spill_raddr),
    .rdata      (spill_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (spill_fail)
  );

  queue_ram #(
    .DEPTH (64)
  ) u_refetch_ram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .we         (refetch_we),
    .waddr      (refetch_waddr),
    .wdata      (refetch_wdata),
    .re         (refetch_re),
    .raddr      (refetch_raddr),
    .rdata      (refetch_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (refetch_fail)
  );

  // SLICE LINKS
  logic [3:0]  link_tracking_lost;
  logic [3:0]  link_init_start;
  logic [3:0]  link_inj_arm;
  logic [3:0]  link_pc_valid;
  logic [3:0]  link_pc_ready;
  logic [3:0]  link_bist_en;
  logic [3:0]  link_bist_ce;
  logic [3:0]  link_bist_we;
  logic [31:0] link_bist_addr;
  logic [3:0]  link_bist_bit;
  logic [3:0]  link_bist_cmp;
  logic [3:0]  link_bist_exp;
  logic [3:0]  link_bist_clear;
  logic [3:0]  slice_init_done_pin;
  logic [3:0]  slice_idle_pin;
  logic [3:0]  slice_ecc_corrected;
  logic [3:0]  slice_ecc_uncorrectable;
  logic [3:0]  slice_proto_err_pin;
  logic [3:0]  slice_inj_done;
  logic [3:0]  slice_rl_valid;
  logic [19:0] slice_rl_ifid;
  logic [19:0] slice_bist_fail;
  logic [3:0]  slice_idle;
  logic [3:0]  slice_proto_err;
  logic [19:0] slice_fail;

  for (genvar s = 0; s < 4; s++) begin : g_link
    top_slice_link u_link (
      .clk                     (clk),
      .rst_n                   (core_rst_n),
      .tracking_lost           (tracking_lost),
      .init_start              (init_start),
      .inj_arm                 (inj_arm[s]),
      .pc_valid                (pc_valid[s]),
      .pc_ready                (pc_ready[s]),
      .bist_en                 (bist_en),
      .bist_ce                 (bist_ce),
      .bist_we                 (bist_we),
      .bist_addr               (bist_addr),
      .bist_bit                (bist_bit),
      .bist_cmp                (bist_cmp),
      .bist_exp                (bist_exp),
      .bist_clear              (bist_clear),
      .slice_tracking_lost     (link_tracking_lost[s]),
      .slice_init_start        (link_init_start[s]),
      .slice_inj_arm           (link_inj_arm[s]),
      .slice_pc_valid          (link_pc_valid[s]),
      .slice_pc_ready          (link_pc_ready[s]),
      .slice_bist_en           (link_bist_en[s]),
      .slice_bist_ce           (link_bist_ce[s]),
      .slice_bist_we           (link_bist_we[s]),
      .slice_bist_addr         (link_bist_addr[8*s +: 8]),
      .slice_bist_bit          (link_bist_bit[s]),
      .slice_bist_cmp          (link_bist_cmp[s]),
      .slice_bist_exp          (link_bist_exp[s]),
      .slice_bist_clear        (link_bist_clear[s]),
      .slice_init_done         (slice_init_done_pin[s]),
      .slice_idle              (slice_idle_pin[s]),
      .slice_ecc_corrected     (slice_ecc_corrected[s]),
      .slice_ecc_uncorrectable (slice_ecc_uncorrectable[s]),
      .slice_proto_err         (slice_proto_err_pin[s]),
      .slice_inj_done          (slice_inj_done[s]),
      .slice_rl_valid          (slice_rl_valid[s]),
      .slice_rl_ifid           (slice_rl_ifid[5*s +: 5]),
      .slice_bist_fail         (slice_bist_fail[5*s +: 5]),
      .init_done               (slice_init_done[s]),
      .idle                    (slice_idle[s]),
      .ecc_corrected           (ecc_corrected[s]),
      .ecc_uncorrectable       (ecc_uncorrectable[s]),
      .proto_err               (slice_proto_err[s]),
      .inj_done                (inj_done[s]),
      .rl_valid                (rl_valid[s]),
      .rl_ifid                 (rl_ifid[5*s +: 5]),
      .bist_fail               (slice_fail[5*s +: 5])
    );
  end

  assign bist_fail = {refetch_fail, spill_fail, slice_fail};

  // PROTOCOL ERRORS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      proto_err <= 1'b0;
    end else begin
      proto_err <= ack_proto_err || meta_proto_err || (slice_proto_err != '0);
    end
  end

  // IDLE
  // A valid head leaves in its cycle when everything behind it is empty, so
  // a waiting head counts as busy and a memory test start cannot race a
  // request into the slices.
  assign status_idle = inflight_empty && (queue_empty == 4'hF) && (slice_idle == 4'hF)
                       && (host_land_valid == '0) && (dev_land_valid == '0) && (bi_land_valid == '0)
                       && !host_fault_valid && !dev_fault_valid
                       && !host_rsp_valid && !dev_rsp_valid && !host_bi_valid
                       && meta_empty && !host_valid && !dev_valid;

  // SLICES
  snoop_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .lk_valid          (lk_valid[0]),
    .lk_op             (lk_op[2:0]),
    .lk_line           (lk_line[31:0]),
    .lk_tag            (lk_tag[15:0]),
    .lk_ifid           (lk_ifid[4:0]),
    .lk_credit         (lk_credit[0]),
    .ack_valid         (ack_valid[0]),
    .ack_entry         (ack_entry),
    .ack_line          (ack_line),
    .mr_valid          (mr_valid[0]),
    .mr_entry          (mr_entry),
    .mr_state          (mr_state),
    .dv_valid          (dv_valid[0]),
    .dv_entry          (dv_entry),
    .rl_valid          (slice_rl_valid[0]),
    .rl_ifid           (slice_rl_ifid[4:0]),
    .hr_valid          (hr_valid[0]),
    .hr_ready          (hr_ready[0]),
    .hr_code           (hr_word[34:33]),
    .hr_tag            (hr_word[32:17]),
    .hr_prior          (hr_word[16:15]),
    .hr_hit            (hr_word[14]),
    .hr_corrected      (hr_word[13]),
    .hr_set            (hr_word[12:5]),
    .hr_ifid           (hr_word[4:0]),
    .dr_valid          (dr_valid[0]),
    .dr_ready          (dr_ready[0]),
    .dr_code           (dr_word[26:25]),
    .dr_tag            (dr_word[24:11]),
    .dr_ifid           (dr_word[10:6]),
    .dr_pend           (dr_word[5]),
    .dr_entry          (dr_word[4:0]),
    .bi_valid          (bi_valid[0]),
    .bi_ready          (bi_ready[0]),
    .bi_reason         (bi_word[59:58]),
    .bi_held           (bi_word[57:56]),
    .bi_entry          (bi_word[55:51]),
    .bi_way            (bi_word[50:48]),
    .bi_dev_op         (bi_word[47:46]),
    .bi_dev_tag        (bi_word[45:32]),
    .bi_line           (bi_word[31:0]),
    .mq_valid          (mq_valid[0]),
    .mq_ready          (mq_ready[0]),
    .mq_op             (mq_op[1:0]),
    .mq_entry          (mq_entry[4:0]),
    .mq_line           (mq_line[31:0]),
    .tracking_lost     (link_tracking_lost[0]),
    .init_start        (link_init_start[0]),
    .init_done         (slice_init_done_pin[0]),
    .idle              (slice_idle_pin[0]),
    .ecc_corrected     (slice_ecc_corrected[0]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[0]),
    .proto_err         (slice_proto_err_pin[0]),
    .inj_arm           (link_inj_arm[0]),
    .inj_macro         (inj_macro),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_done          (slice_inj_done[0]),
    .pc_valid          (link_pc_valid[0]),
    .pc_ready          (link_pc_ready[0]),
    .pc_set            (pc_set),
    .bist_en           (link_bist_en[0]),
    .bist_ce           (link_bist_ce[0]),
    .bist_we           (link_bist_we[0]),
    .bist_addr         (link_bist_addr[7:0]),
    .bist_bit          (link_bist_bit[0]),
    .bist_cmp          (link_bist_cmp[0]),
    .bist_exp          (link_bist_exp[0]),
    .bist_clear        (link_bist_clear[0]),
    .bist_fail         (slice_bist_fail[4:0])
  );
  snoop_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .lk_valid          (lk_valid[1]),
    .lk_op             (lk_op[5:3]),
    .lk_line           (lk_line[63:32]),
    .lk_tag            (lk_tag[31:16]),
    .lk_ifid           (lk_ifid[9:5]),
    .lk_credit         (lk_credit[1]),
    .ack_valid         (ack_valid[1]),
    .ack_entry         (ack_entry),
    .ack_line          (ack_line),
    .mr_valid          (mr_valid[1]),
    .mr_entry          (mr_entry),
    .mr_state          (mr_state),
    .dv_valid          (dv_valid[1]),
    .dv_entry          (dv_entry),
    .rl_valid          (slice_rl_valid[1]),
    .rl_ifid           (slice_rl_ifid[9:5]),
    .hr_valid          (hr_valid[1]),
    .hr_ready          (hr_ready[1]),
    .hr_code           (hr_word[69:68]),
    .hr_tag            (hr_word[67:52]),
    .hr_prior          (hr_word[51:50]),
    .hr_hit            (hr_word[49]),
    .hr_corrected      (hr_word[48]),
    .hr_set            (hr_word[47:40]),
    .hr_ifid           (hr_word[39:35]),
    .dr_valid          (dr_valid[1]),
    .dr_ready          (dr_ready[1]),
    .dr_code           (dr_word[53:52]),
    .dr_tag            (dr_word[51:38]),
    .dr_ifid           (dr_word[37:33]),
    .dr_pend           (dr_word[32]),
    .dr_entry          (dr_word[31:27]),
    .bi_valid          (bi_valid[1]),
    .bi_ready          (bi_ready[1]),
    .bi_reason         (bi_word[119:118]),
    .bi_held           (bi_word[117:116]),
    .bi_entry          (bi_word[115:111]),
    .bi_way            (bi_word[110:108]),
    .bi_dev_op         (bi_word[107:106]),
    .bi_dev_tag        (bi_word[105:92]),
    .bi_line           (bi_word[91:60]),
    .mq_valid          (mq_valid[1]),
    .mq_ready          (mq_ready[1]),
    .mq_op             (mq_op[3:2]),
    .mq_entry          (mq_entry[9:5]),
    .mq_line           (mq_line[63:32]),
    .tracking_lost     (link_tracking_lost[1]),
    .init_start        (link_init_start[1]),
    .init_done         (slice_init_done_pin[1]),
    .idle              (slice_idle_pin[1]),
    .ecc_corrected     (slice_ecc_corrected[1]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[1]),
    .proto_err         (slice_proto_err_pin[1]),
    .inj_arm           (link_inj_arm[1]),
    .inj_macro         (inj_macro),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_done          (slice_inj_done[1]),
    .pc_valid          (link_pc_valid[1]),
    .pc_ready          (link_pc_ready[1]),
    .pc_set            (pc_set),
    .bist_en           (link_bist_en[1]),
    .bist_ce           (link_bist_ce[1]),
    .bist_we           (link_bist_we[1]),
    .bist_addr         (link_bist_addr[15:8]),
    .bist_bit          (link_bist_bit[1]),
    .bist_cmp          (link_bist_cmp[1]),
    .bist_exp          (link_bist_exp[1]),
    .bist_clear        (link_bist_clear[1]),
    .bist_fail         (slice_bist_fail[9:5])
  );

  snoop_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .lk_valid          (lk_valid[2]),
    .lk_op             (lk_op[8:6]),
    .lk_line           (lk_line[95:64]),
    .lk_tag            (lk_tag[47:32]),
    .lk_ifid           (lk_ifid[14:10]),
    .lk_credit         (lk_credit[2]),
    .ack_valid         (ack_valid[2]),
    .ack_entry         (ack_entry),
    .ack_line          (ack_line),
    .mr_valid          (mr_valid[2]),
    .mr_entry          (mr_entry),
    .mr_state          (mr_state),
    .dv_valid          (dv_valid[2]),
    .dv_entry          (dv_entry),
    .rl_valid          (slice_rl_valid[2]),
    .rl_ifid           (slice_rl_ifid[14:10]),
    .hr_valid          (hr_valid[2]),
    .hr_ready          (hr_ready[2]),
    .hr_code           (hr_word[104:103]),
    .hr_tag            (hr_word[102:87]),
    .hr_prior          (hr_word[86:85]),
    .hr_hit            (hr_word[84]),
    .hr_corrected      (hr_word[83]),
    .hr_set            (hr_word[82:75]),
    .hr_ifid           (hr_word[74:70]),
    .dr_valid          (dr_valid[2]),
    .dr_ready          (dr_ready[2]),
    .dr_code           (dr_word[80:79]),
    .dr_tag            (dr_word[78:65]),
    .dr_ifid           (dr_word[64:60]),
    .dr_pend           (dr_word[59]),
    .dr_entry          (dr_word[58:54]),
    .bi_valid          (bi_valid[2]),
    .bi_ready          (bi_ready[2]),
    .bi_reason         (bi_word[179:178]),
    .bi_held           (bi_word[177:176]),
    .bi_entry          (bi_word[175:171]),
    .bi_way            (bi_word[170:168]),
    .bi_dev_op         (bi_word[167:166]),
    .bi_dev_tag        (bi_word[165:152]),
    .bi_line           (bi_word[151:120]),
    .mq_valid          (mq_valid[2]),
    .mq_ready          (mq_ready[2]),
    .mq_op             (mq_op[5:4]),
    .mq_entry          (mq_entry[14:10]),
    .mq_line           (mq_line[95:64]),
    .tracking_lost     (link_tracking_lost[2]),
    .init_start        (link_init_start[2]),
    .init_done         (slice_init_done_pin[2]),
    .idle              (slice_idle_pin[2]),
    .ecc_corrected     (slice_ecc_corrected[2]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[2]),
    .proto_err         (slice_proto_err_pin[2]),
    .inj_arm           (link_inj_arm[2]),
    .inj_macro         (inj_macro),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_done          (slice_inj_done[2]),
    .pc_valid          (link_pc_valid[2]),
    .pc_ready          (link_pc_ready[2]),
    .pc_set            (pc_set),
    .bist_en           (link_bist_en[2]),
    .bist_ce           (link_bist_ce[2]),
    .bist_we           (link_bist_we[2]),
    .bist_addr         (link_bist_addr[23:16]),
    .bist_bit          (link_bist_bit[2]),
    .bist_cmp          (link_bist_cmp[2]),
    .bist_exp          (link_bist_exp[2]),
    .bist_clear        (link_bist_clear[2]),
    .bist_fail         (slice_bist_fail[14:10])
  );

  snoop_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[59:48]),
    .scan_out          (scan_out[59:48]),
    .lk_valid          (lk_valid[3]),
    .lk_op             (lk_op[11:9]),
    .lk_line           (lk_line[127:96]),
    .lk_tag            (lk_tag[63:48]),
    .lk_ifid           (lk_ifid[19:15]),
    .lk_credit         (lk_credit[3]),
    .ack_valid         (ack_valid[3]),
    .ack_entry         (ack_entry),
    .ack_line          (ack_line),
    .mr_valid          (mr_valid[3]),
    .mr_entry          (mr_entry),
    .mr_state          (mr_state),
    .dv_valid          (dv_valid[3]),
    .dv_entry          (dv_entry),
    .rl_valid          (slice_rl_valid[3]),
    .rl_ifid           (slice_rl_ifid[19:15]),
    .hr_valid          (hr_valid[3]),
    .hr_ready          (hr_ready[3]),
    .hr_code           (hr_word[139:138]),
    .hr_tag            (hr_word[137:122]),
    .hr_prior          (hr_word[121:120]),
    .hr_hit            (hr_word[119]),
    .hr_corrected      (hr_word[118]),
    .hr_set            (hr_word[117:110]),
    .hr_ifid           (hr_word[109:105]),
    .dr_valid          (dr_valid[3]),
    .dr_ready          (dr_ready[3]),
    .dr_code           (dr_word[107:106]),
    .dr_tag            (dr_word[105:92]),
    .dr_ifid           (dr_word[91:87]),
    .dr_pend           (dr_word[86]),
    .dr_entry          (dr_word[85:81]),
    .bi_valid          (bi_valid[3]),
    .bi_ready          (bi_ready[3]),
    .bi_reason         (bi_word[239:238]),
    .bi_held           (bi_word[237:236]),
    .bi_entry          (bi_word[235:231]),
    .bi_way            (bi_word[230:228]),
    .bi_dev_op         (bi_word[227:226]),
    .bi_dev_tag        (bi_word[225:212]),
    .bi_line           (bi_word[211:180]),
    .mq_valid          (mq_valid[3]),
    .mq_ready          (mq_ready[3]),
    .mq_op             (mq_op[7:6]),
    .mq_entry          (mq_entry[19:15]),
    .mq_line           (mq_line[127:96]),
    .tracking_lost     (link_tracking_lost[3]),
    .init_start        (link_init_start[3]),
    .init_done         (slice_init_done_pin[3]),
    .idle              (slice_idle_pin[3]),
    .ecc_corrected     (slice_ecc_corrected[3]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[3]),
    .proto_err         (slice_proto_err_pin[3]),
    .inj_arm           (link_inj_arm[3]),
    .inj_macro         (inj_macro),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_done          (slice_inj_done[3]),
    .pc_valid          (link_pc_valid[3]),
    .pc_ready          (link_pc_ready[3]),
    .pc_set            (pc_set),
    .bist_en           (link_bist_en[3]),
    .bist_ce           (link_bist_ce[3]),
    .bist_we           (link_bist_we[3]),
    .bist_addr         (link_bist_addr[31:24]),
    .bist_bit          (link_bist_bit[3]),
    .bist_cmp          (link_bist_cmp[3]),
    .bist_exp          (link_bist_exp[3]),
    .bist_clear        (link_bist_clear[3]),
    .bist_fail         (slice_bist_fail[19:15])
  );

endmodule
