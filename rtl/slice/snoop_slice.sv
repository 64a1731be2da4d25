// One slice of the snoop filter: tag array, lookup pipeline and pending table.
module snoop_slice #(
  parameter int PENDING_DEPTH = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  // The chains are stitched in the layout flow, which also drives scan_out.
  // Nothing in the function reads the test inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,

  // LOOKUPS
  input  logic        lk_valid,
  input  logic [2:0]  lk_op,
  input  logic [31:0] lk_line,
  input  logic [15:0] lk_tag,
  input  logic [4:0]  lk_ifid,
  output logic        lk_credit,

  // EVENTS
  input  logic        ack_valid,
  input  logic [4:0]  ack_entry,
  input  logic [31:0] ack_line,
  input  logic        mr_valid,
  input  logic [4:0]  mr_entry,
  input  logic [1:0]  mr_state,
  input  logic        dv_valid,
  input  logic [4:0]  dv_entry,
  output logic        rl_valid,
  output logic [4:0]  rl_ifid,

  // HOST RESULT
  output logic        hr_valid,
  input  logic        hr_ready,
  output logic [1:0]  hr_code,
  output logic [15:0] hr_tag,
  output logic [1:0]  hr_prior,
  output logic        hr_hit,
  output logic        hr_corrected,
  output logic [7:0]  hr_set,
  output logic [4:0]  hr_ifid,

  // DEVICE RESULT
  output logic        dr_valid,
  input  logic        dr_ready,
  output logic [1:0]  dr_code,
  output logic [13:0] dr_tag,
  output logic [4:0]  dr_ifid,
  output logic        dr_pend,
  output logic [4:0]  dr_entry,

  // BACK-INVALIDATE
  output logic        bi_valid,
  input  logic        bi_ready,
  output logic [1:0]  bi_reason,
  output logic [1:0]  bi_held,
  output logic [4:0]  bi_entry,
  output logic [2:0]  bi_way,
  output logic [1:0]  bi_dev_op,
  output logic [13:0] bi_dev_tag,
  output logic [31:0] bi_line,

  // METADATA CHANNEL
  output logic        mq_valid,
  input  logic        mq_ready,
  output logic [1:0]  mq_op,
  output logic [4:0]  mq_entry,
  output logic [31:0] mq_line,

  // CONTROL AND STATUS
  input  logic        tracking_lost,
  input  logic        init_start,
  output logic        init_done,
  output logic        idle,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        proto_err,
  input  logic        inj_arm,
  input  logic [1:0]  inj_macro,
  input  logic        inj_double,
  input  logic [5:0]  inj_bit_a,
  input  logic [5:0]  inj_bit_b,
  output logic        inj_done,
  input  logic        pc_valid,
  output logic        pc_ready,
  input  logic [7:0]  pc_set,

  // MEMORY TEST
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  localparam int HR_DEPTH    = 8;
  localparam int DR_DEPTH    = 8;
  localparam int MQ_DEPTH    = 8;
  localparam int BI_DEPTH    = 4;
  localparam int RETRY_DEPTH = 8;

  // SCAN
  assign scan_out = '0;

  // EVENT AND CONTROL INPUTS
  // These are registered at the pins, so the top's share of the period ends
  // here and never reaches the pending table, the scheduler or the
  // write-back registers.
  logic        ack_valid_q;
  logic [4:0]  ack_entry_q;
  logic [31:0] ack_line_q;
  logic        mr_valid_q;
  logic [4:0]  mr_entry_q;
  logic [1:0]  mr_state_q;
  logic        dv_valid_q;
  logic [4:0]  dv_entry_q;
  logic        pc_valid_q;
  logic [7:0]  pc_set_q;
  logic        tracking_lost_q;
  logic        init_start_q;
  logic        inj_arm_q;
  logic [1:0]  inj_macro_q;
  logic        inj_double_q;
  logic [5:0]  inj_bit_a_q;
  logic [5:0]  inj_bit_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q     <= 1'b0;
      mr_valid_q      <= 1'b0;
      dv_valid_q      <= 1'b0;
      pc_valid_q      <= 1'b0;
      tracking_lost_q <= 1'b1;
      init_start_q    <= 1'b0;
      inj_arm_q       <= 1'b0;
    end else begin
      ack_valid_q     <= ack_valid;
      mr_valid_q      <= mr_valid;
      dv_valid_q      <= dv_valid;
      pc_valid_q      <= pc_valid;
      tracking_lost_q <= tracking_lost;
      init_start_q    <= init_start;
      inj_arm_q       <= inj_arm;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry_q  <= ack_entry;
    ack_line_q   <= ack_line;
    mr_entry_q   <= mr_entry;
    mr_state_q   <= mr_state;
    dv_entry_q   <= dv_entry;
    pc_set_q     <= pc_set;
    inj_macro_q  <= inj_macro;
    inj_double_q <= inj_double;
    inj_bit_a_q  <= inj_bit_a;
    inj_bit_b_q  <= inj_bit_b;
  end

  // INPUT QUEUE
  logic        iq_valid;
  logic [55:0] iq_data;
  logic        iq_pop;
  logic [3:0]  iq_count;

  slice_queue #(
    .WIDTH (56),
    .DEPTH (8)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (lk_valid),
    .push_data   ({lk_op, lk_line, lk_tag, lk_ifid}),
    .pop         (iq_pop),
    .head_valid  (iq_valid),
    .head_data   (iq_data),
    .count       (iq_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
    end else begin
      lk_credit <= iq_pop;
    end
  end

  // RETRY BUFFER
  logic        retry_valid;
  logic [55:0] retry_head;
  logic [3:0]  retry_count;
  logic        retry_pop;
  logic        retry_push;
  logic [55:0] retry_data;
  logic        wake;

  slice_retry #(
    .DEPTH (RETRY_DEPTH)
  ) u_retry (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (retry_push),
    .push_data   (retry_data),
    .pop         (retry_pop),
    .wake        (wake),
    .head_valid  (retry_valid),
    .head_data   (retry_head),
    .count       (retry_count)
  );

  // PENDING TABLE
  logic [31:0]              query_line;
  logic [PENDING_DEPTH-1:0] query_match;
  logic [7:0]               query_protect;
  logic                     free_valid;
  logic [4:0]               free_index;
  logic [PENDING_DEPTH-1:0] free_now;
  logic                     pend_all_free;
  logic                     cand_valid;
  logic                     cand_update;
  logic [4:0]               cand_entry;
  logic [31:0]              cand_line;
  logic [2:0]               cand_op;
  logic [15:0]              cand_tag;
  logic [4:0]               cand_ifid;
  logic                     pend_issue;
  logic                     pend_write;
  logic                     pend_new;
  logic [4:0]               pend_entry;
  logic [2:0]               pend_state;
  logic                     pend_send;
  logic                     pend_hold;
  logic [4:0]               pend_wait;
  logic [31:0]              pend_line;
  logic [2:0]               pend_op;
  logic [15:0]              pend_tag;
  logic [4:0]               pend_ifid;
  logic [1:0]               pend_reason;
  logic [1:0]               pend_held;
  logic [2:0]               pend_way;
  logic                     pend_protect;
  logic [1:0]               pend_code;
  logic                     bi_ready_valid;
  logic [4:0]               bi_ready_entry;
  logic [1:0]               bi_ready_reason;
  logic [1:0]               bi_ready_held;
  logic [2:0]               bi_ready_way;
  logic [1:0]               bi_ready_op;
  logic [13:0]              bi_ready_tag;
  logic [31:0]              bi_ready_line;
  logic                     bi_take;
  logic                     dr_ready_valid;
  logic [4:0]               dr_ready_entry;
  logic [1:0]               dr_ready_code;
  logic [13:0]              dr_ready_tag;
  logic [4:0]               dr_ready_ifid;
  logic                     dr_take;

  slice_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .query_line      (query_line),
    .query_match     (query_match),
    .query_protect   (query_protect),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .free_now        (free_now),
    .all_free        (pend_all_free),
    .cand_valid      (cand_valid),
    .cand_update     (cand_update),
    .cand_entry      (cand_entry),
    .cand_line       (cand_line),
    .cand_op         (cand_op),
    .cand_tag        (cand_tag),
    .cand_ifid       (cand_ifid),
    .issue_valid     (pend_issue),
    .issue_entry     (cand_entry),
    .write_valid     (pend_write),
    .write_new       (pend_new),
    .write_entry     (pend_entry),
    .write_state     (pend_state),
    .write_send      (pend_send),
    .write_hold      (pend_hold),
    .write_wait      (pend_wait),
    .write_line      (pend_line),
    .write_op        (pend_op),
    .write_tag       (pend_tag),
    .write_ifid      (pend_ifid),
    .write_reason    (pend_reason),
    .write_held      (pend_held),
    .write_way       (pend_way),
    .write_protect   (pend_protect),
    .write_code      (pend_code),
    .wake            (wake),
    .ack_valid       (ack_valid_q),
    .ack_entry       (ack_entry_q),
    .ack_line        (ack_line_q),
    .mr_valid        (mr_valid_q),
    .mr_entry        (mr_entry_q),
    .mr_state        (mr_state_q),
    .dv_valid        (dv_valid_q),
    .dv_entry        (dv_entry_q),
    .proto_err       (proto_err),
    .bi_ready_valid  (bi_ready_valid),
    .bi_ready_entry  (bi_ready_entry),
    .bi_ready_reason (bi_ready_reason),
    .bi_ready_held   (bi_ready_held),
    .bi_ready_way    (bi_ready_way),
    .bi_ready_op     (bi_ready_op),
    .bi_ready_tag    (bi_ready_tag),
    .bi_ready_line   (bi_ready_line),
    .bi_take         (bi_take),
    .dr_ready_valid  (dr_ready_valid),
    .dr_ready_entry  (dr_ready_entry),
    .dr_ready_code   (dr_ready_code),
    .dr_ready_tag    (dr_ready_tag),
    .dr_ready_ifid   (dr_ready_ifid),
    .dr_take         (dr_take)
  );

  // SCHEDULER
  logic        init_busy;
  logic [3:0]  stage_valid;
  logic [31:0] stage_set;
  logic [3:0]  stage_host;
  logic [3:0]  stage_hr;
  logic [3:0]  stage_dr;
  logic [3:0]  stage_mq;
  logic [3:0]  stage_retry;
  logic        last_device_lookup;
  logic [3:0]  wb_tag_we;
  logic        wb_tag_any;
  logic [7:0]  wb_tag_addr;
  logic [255:0] wb_tag_data;
  logic        wb_plru_we;
  logic [5:0]  wb_plru_addr;
  logic [27:0] wb_plru_data;
  logic [3:0]  hr_count;
  logic [3:0]  dr_count;
  logic [3:0]  mq_count;
  logic [2:0]  bi_count;
  logic        hr_pop;
  logic        dr_pop;
  logic        mq_pop;
  logic        bi_pop;
  logic        dr_side_room;
  logic        bi_room;
  logic        issue;
  logic        issue_lookup;
  logic        issue_replay;
  logic        issue_update;
  logic        issue_clear;
  logic [2:0]  issue_op;
  logic [31:0] issue_line;
  logic [15:0] issue_tag;
  logic [4:0]  issue_ifid;
  logic [4:0]  issue_entry;
  logic        issue_hr;
  logic        issue_dr;
  logic        issue_mq;
  logic        issue_retry;
  logic        read_any;
  logic        read_host;
  logic [7:0]  read_set;

  slice_sched #(
    .HR_DEPTH    (HR_DEPTH),
    .DR_DEPTH    (DR_DEPTH),
    .MQ_DEPTH    (MQ_DEPTH),
    .BI_DEPTH    (BI_DEPTH),
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_busy       (init_busy),
    .cand_valid      (cand_valid),
    .cand_update     (cand_update),
    .cand_entry      (cand_entry),
    .cand_line       (cand_line),
    .cand_op         (cand_op),
    .cand_tag        (cand_tag),
    .cand_ifid       (cand_ifid),
    .retry_valid     (retry_valid),
    .retry_op        (retry_head[55:53]),
    .retry_line      (retry_head[52:21]),
    .retry_tag       (retry_head[20:5]),
    .retry_ifid      (retry_head[4:0]),
    .pc_valid        (pc_valid_q),
    .pc_set          (pc_set_q),
    .iq_valid        (iq_valid),
    .iq_op           (iq_data[55:53]),
    .iq_line         (iq_data[52:21]),
    .iq_tag          (iq_data[20:5]),
    .iq_ifid         (iq_data[4:0]),
    .stage_valid     (stage_valid),
    .stage_set       (stage_set),
    .stage_host      (stage_host),
    .stage_hr        (stage_hr),
    .stage_dr        (stage_dr),
    .stage_mq        (stage_mq),
    .stage_retry     (stage_retry),
    .write_tag_busy  (wb_tag_any),
    .write_plru_busy (wb_plru_we),
    .hr_count        (hr_count),
    .hr_pop          (hr_pop),
    .dr_count        (dr_count),
    .dr_pop          (dr_pop),
    .dr_side_push    (dr_take),
    .mq_count        (mq_count),
    .mq_pop          (mq_pop),
    .bi_count        (bi_count),
    .bi_pop          (bi_pop),
    .bi_push         (bi_take),
    .retry_count     (retry_count),
    .dr_side_room    (dr_side_room),
    .bi_room         (bi_room),
    .issue           (issue),
    .issue_lookup    (issue_lookup),
    .issue_replay    (issue_replay),
    .issue_update    (issue_update),
    .issue_clear     (issue_clear),
    .issue_op        (issue_op),
    .issue_line      (issue_line),
    .issue_tag       (issue_tag),
    .issue_ifid      (issue_ifid),
    .issue_entry     (issue_entry),
    .issue_hr        (issue_hr),
    .issue_dr        (issue_dr),
    .issue_mq        (issue_mq),
    .issue_retry     (issue_retry),
    .iq_pop          (iq_pop),
    .retry_pop       (retry_pop),
    .pend_issue      (pend_issue),
    .pc_ready        (pc_ready),
    .read_any        (read_any),
    .read_host       (read_host),
    .read_set        (read_set)
  );

  // TAG AND PLRU MACROS
  // Each macro input is the write-back register when a write is due, else
  // the set of the operation picked this cycle.
  logic [255:0] tag_rdata;
  logic [27:0]  plru_rdata;
  logic [7:0]   tag_addr;
  logic         tag_read;

  assign tag_addr = wb_tag_any ? wb_tag_addr : read_set;
  assign tag_read = !wb_tag_any && read_any;

  for (genvar m = 0; m < 4; m++) begin : g_tag
    tag_ram u_tag (
      .clk        (clk),
      .rst_n      (rst_n),
      .ce         (wb_tag_we[m] || tag_read),
      .we         (wb_tag_we[m]),
      .addr       (tag_addr),
      .wdata      (wb_tag_data[64*m +: 64]),
      .rdata      (tag_rdata[64*m +: 64]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_bit   (bist_bit),
      .bist_cmp   (bist_cmp),
      .bist_exp   (bist_exp),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[m])
    );
  end

  plru_ram u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (wb_plru_we || read_host),
    .we         (wb_plru_we),
    .addr       (wb_plru_we ? wb_plru_addr : read_set[7:2]),
    .wdata      (wb_plru_data),
    .rdata      (plru_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  // PIPELINE
  logic [3:0]   tag_write;
  logic [7:0]   tag_set;
  logic [255:0] tag_data;
  logic         plru_write;
  logic [5:0]   plru_address;
  logic [27:0]  plru_data;
  logic         hr_push;
  logic [34:0]  hr_data;
  logic         dr_push;
  logic [26:0]  dr_data;
  logic         mq_push;
  logic [38:0]  mq_data;

  slice_pipe #(
    .DEPTH (PENDING_DEPTH)
  ) u_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue              (issue),
    .issue_lookup       (issue_lookup),
    .issue_replay       (issue_replay),
    .issue_update       (issue_update),
    .issue_clear        (issue_clear),
    .issue_op           (issue_op),
    .issue_line         (issue_line),
    .issue_tag          (issue_tag),
    .issue_ifid         (issue_ifid),
    .issue_entry        (issue_entry),
    .issue_hr           (issue_hr),
    .issue_dr           (issue_dr),
    .issue_mq           (issue_mq),
    .issue_retry        (issue_retry),
    .stage_valid        (stage_valid),
    .stage_set          (stage_set),
    .stage_host         (stage_host),
    .stage_hr           (stage_hr),
    .stage_dr           (stage_dr),
    .stage_mq           (stage_mq),
    .stage_retry        (stage_retry),
    .last_device_lookup (last_device_lookup),
    .query_line         (query_line),
    .query_match        (query_match),
    .query_protect      (query_protect),
    .free_now           (free_now),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .pend_write         (pend_write),
    .pend_new           (pend_new),
    .pend_entry         (pend_entry),
    .pend_state         (pend_state),
    .pend_send          (pend_send),
    .pend_hold          (pend_hold),
    .pend_wait          (pend_wait),
    .pend_line          (pend_line),
    .pend_op            (pend_op),
    .pend_tag           (pend_tag),
    .pend_ifid          (pend_ifid),
    .pend_reason        (pend_reason),
    .pend_held          (pend_held),
    .pend_way           (pend_way),
    .pend_protect       (pend_protect),
    .pend_code          (pend_code),
    .wake               (wake),
    .tag_rdata          (tag_rdata),
    .plru_rdata         (plru_rdata),
    .tracking_lost      (tracking_lost_q),
    .tag_write          (tag_write),
    .tag_set            (tag_set),
    .tag_data           (tag_data),
    .plru_write         (plru_write),
    .plru_address       (plru_address),
    .plru_data          (plru_data),
    .hr_push            (hr_push),
    .hr_data            (hr_data),
    .dr_push            (dr_push),
    .dr_data            (dr_data),
    .mq_push            (mq_push),
    .mq_data            (mq_data),
    .retry_push         (retry_push),
    .retry_data         (retry_data),
    .rl_valid           (rl_valid),
    .rl_ifid            (rl_ifid),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable)
  );

  // WRITE-BACK AND INITIALIZATION
  slice_writeback u_writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_start   (init_start_q),
    .tag_write    (tag_write),
    .tag_set      (tag_set),
    .tag_data     (tag_data),
    .plru_write   (plru_write),
    .plru_address (plru_address),
    .plru_data    (plru_data),
    .inj_arm      (inj_arm_q),
    .inj_macro    (inj_macro_q),
    .inj_double   (inj_double_q),
    .inj_bit_a    (inj_bit_a_q),
    .inj_bit_b    (inj_bit_b_q),
    .inj_done     (inj_done),
    .wb_tag_we    (wb_tag_we),
    .wb_tag_any   (wb_tag_any),
    .wb_tag_addr  (wb_tag_addr),
    .wb_tag_data  (wb_tag_data),
    .wb_plru_we   (wb_plru_we),
    .wb_plru_addr (wb_plru_addr),
    .wb_plru_data (wb_plru_data),
    .init_busy    (init_busy),
    .init_done    (init_done)
  );

  // OUTPUT QUEUES
  // Back-invalidates and the results of pending entries are sent from the
  // table. A table result into the device queue waits for a cycle in which
  // the pipeline may not push there itself.
  logic [59:0] bi_head;
  logic [34:0] hr_head;
  logic [26:0] dr_head;
  logic [38:0] mq_head;

  assign bi_take = bi_ready_valid && bi_room;
  assign dr_take = dr_ready_valid && dr_side_room && !last_device_lookup;
  assign hr_pop  = hr_valid && hr_ready;
  assign dr_pop  = dr_valid && dr_ready;
  assign bi_pop  = bi_valid && bi_ready;
  assign mq_pop  = mq_valid && mq_ready;

  slice_queue #(
    .WIDTH (35),
    .DEPTH (HR_DEPTH)
  ) u_host_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (hr_push),
    .push_data   (hr_data),
    .pop         (hr_pop),
    .head_valid  (hr_valid),
    .head_data   (hr_head),
    .count       (hr_count)
  );

  assign {hr_code, hr_tag, hr_prior, hr_hit, hr_corrected, hr_set, hr_ifid} = hr_head;

  slice_queue #(
    .WIDTH (27),
    .DEPTH (DR_DEPTH)
  ) u_device_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (dr_push || dr_take),
    .push_data   (dr_push ? dr_data : {dr_ready_code, dr_ready_tag, dr_ready_ifid, 1'b1, dr_ready_entry}),
    .pop         (dr_pop),
    .head_valid  (dr_valid),
    .head_data   (dr_head),
    .count       (dr_count)
  );

  assign {dr_code, dr_tag, dr_ifid, dr_pend, dr_entry} = dr_head;

  slice_queue #(
    .WIDTH (60),
    .DEPTH (BI_DEPTH)
  ) u_back_invalidate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (bi_take),
    .push_data   ({bi_ready_reason, bi_ready_held, bi_ready_entry, bi_ready_way, bi_ready_op, bi_ready_tag, bi_ready_line}),
    .pop         (bi_pop),
    .head_valid  (bi_valid),
    .head_data   (bi_head),
    .count       (bi_count)
  );

  assign {bi_reason, bi_held, bi_entry, bi_way, bi_dev_op, bi_dev_tag, bi_line} = bi_head;

  slice_queue #(
    .WIDTH (39),
    .DEPTH (MQ_DEPTH)
  ) u_metadata (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (mq_push),
    .push_data   (mq_data),
    .pop         (mq_pop),
    .head_valid  (mq_valid),
    .head_data   (mq_head),
    .count       (mq_count)
  );

  assign {mq_op, mq_entry, mq_line} = mq_head;

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !init_busy
           && (iq_count == '0)
           && (retry_count == '0)
           && (stage_valid == '0)
           && !wb_tag_any
           && !wb_plru_we
           && pend_all_free
           && (hr_count == '0)
           && (dr_count == '0)
           && (bi_count == '0)
           && (mq_count == '0);
    end
  end

endmodule
