`timescale 1ns/1ps

module snoop_filter_tb;

  // CLOCKS
  real  period_ns = 1.111;
  real  clk_high_ns = 0.556;
  real  clk_low_ns = 0.555;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // pclk starts 3.3 ns late so that its edges drift against clk
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        host_req_valid = 1'b0;
  logic [63:0] host_req_data = '0;
  wire         host_req_credit;
  wire         host_rsp_valid;
  logic        host_rsp_ready = 1'b0;
  wire  [31:0] host_rsp_data;
  wire         host_bi_valid;
  logic        host_bi_ready = 1'b0;
  wire  [63:0] host_bi_data;
  logic        dev_req_valid = 1'b0;
  wire         dev_req_ready;
  logic [63:0] dev_req_data = '0;
  wire         dev_rsp_valid;
  logic        dev_rsp_ready = 1'b0;
  wire  [15:0] dev_rsp_data;
  wire         meta_req_valid;
  logic        meta_req_ready = 1'b0;
  wire  [47:0] meta_req_data;
  logic        meta_rsp_valid = 1'b0;
  logic [15:0] meta_rsp_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [59:0] scan_out;

  snoop_filter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .host_req_valid  (host_req_valid),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_bi_valid   (host_bi_valid),
    .host_bi_ready   (host_bi_ready),
    .host_bi_data    (host_bi_data),
    .dev_req_valid   (dev_req_valid),
    .dev_req_ready   (dev_req_ready),
    .dev_req_data    (dev_req_data),
    .dev_rsp_valid   (dev_rsp_valid),
    .dev_rsp_ready   (dev_rsp_ready),
    .dev_rsp_data    (dev_rsp_data),
    .meta_req_valid  (meta_req_valid),
    .meta_req_ready  (meta_req_ready),
    .meta_req_data   (meta_req_data),
    .meta_rsp_valid  (meta_rsp_valid),
    .meta_rsp_data   (meta_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (60'd0),
    .scan_out        (scan_out)
  );

  bi_count_cases u_bi_count (.clk(clk), .pclk(pclk), .rst_n(rst_n), .bi_valid(host_bi_valid), .bi_ready(host_bi_ready));

  // REGISTER MAP
  // Pending entries a slice holds, as the specification sets PENDING_DEPTH
  localparam int PENDING_DEPTH = 15;

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_CONTROL       = 12'h008;
  localparam bit [11:0] REG_BIST_FAIL     = 12'h00C;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam bit [11:0] REG_ECC_UNCORR    = 12'h014;
  localparam bit [11:0] REG_ERR_INJECT    = 12'h018;
  localparam bit [11:0] REG_POISON_CLEAR  = 12'h01C;
  localparam bit [31:0] ID_VALUE          = 32'h5346_0002;

  localparam int STATUS_INIT_DONE      = 0;
  localparam int STATUS_BIST_BUSY      = 1;
  localparam int STATUS_BIST_DONE      = 2;
  localparam int STATUS_TRACKING_LOST  = 3;
  localparam int STATUS_PROTOCOL_ERROR = 4;
  localparam int STATUS_BIST_REFUSED   = 5;
  localparam int STATUS_BIST_PASS      = 6;

  // OPS
  localparam bit [1:0] RD_SHARED = 2'd0;
  localparam bit [1:0] RD_OWN    = 2'd1;
  localparam bit [1:0] EVICT     = 2'd2;
  localparam bit [1:0] DEV_READ  = 2'd0;
  localparam bit [1:0] DEV_WRITE = 2'd1;
  localparam bit [1:0] DEV_RDOWN = 2'd2;

  localparam int HIT_BOUND = 11;

  // BENCH STATE
  bench_rng    rng;
  snoop_ref    model;
  host_agent   host;
  device_agent device;
  memory_agent memory;

  string  test_name = "";
  string  case_name = "setup";
  int     failures = 0;
  int     case_start_failures = 0;
  int     printed_errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 400000;
  longint watchdog_limit = 20000;
  bit     bench_ready = 1'b0;
  bit     finished = 1'b0;
  bit     trace = 1'b0;
  bit [63:0] seed = 64'd1;

  // back-pressure: per-mille chance of ready, or held low
  int host_rsp_ready_pm = 1000;
  int host_bi_ready_pm = 1000;
  int dev_rsp_ready_pm = 1000;
  int meta_req_ready_pm = 1000;
  bit host_rsp_hold = 1'b0;
  bit host_bi_hold = 1'b0;
  bit dev_rsp_hold = 1'b0;
  bit meta_req_hold = 1'b0;

  // expected outcomes, where the order of lookups is determined
  snoop_ref::result_t host_expect[bit [15:0]];
  snoop_ref::result_t device_expect[bit [13:0]];
  snoop_ref::meta_t   expected_meta[$];
  bit check_hit_bound = 1'b0;
  int worst_hit_latency = 0;

  // LOGS
  typedef struct {
    bit [31:0] data;
    bit [1:0]  op;
    bit [45:0] line;
    longint    sent;
    longint    at;
  } host_log_t;

  typedef struct {
    bit [63:0] data;
    longint    at;
  } bi_log_t;

  typedef struct {
    bit [15:0] data;
    bit [1:0]  op;
    bit [47:0] line;
    longint    accepted;
    longint    at;
  } device_log_t;

  typedef struct {
    bit [47:0] data;
    longint    at;
  } meta_log_t;

  bit          logging = 1'b1;
  host_log_t   host_log[$];
  bi_log_t     bi_log[$];
  device_log_t device_log[$];
  meta_log_t   meta_log[$];

  // COUNTERS
  longint host_requests = 0;
  longint device_requests = 0;
  longint bis_seen = 0;
  longint meta_requests = 0;
  longint host_by_slice[4] = '{0, 0, 0, 0};
  longint device_by_slice[4] = '{0, 0, 0, 0};
  longint device_done_by_slice[4] = '{0, 0, 0, 0};

  // RESET AND BIST MONITOR
  bit     core_in_reset = 1'b1;
  int     reset_edges = 0;
  longint release_edge = 0;
  bit     bist_window = 1'b0;
  bit     meta_seq_known = 1'b0;
  bit [4:0] meta_seq_next = '0;
  bit [13:0] bi_open[bit [6:0]];

  // filter outputs waiting for ready must hold
  bit        hold_host_rsp = 1'b0;
  bit        hold_host_bi = 1'b0;
  bit        hold_dev_rsp = 1'b0;
  bit        hold_meta_req = 1'b0;
  bit [31:0] held_host_rsp = '0;
  bit [63:0] held_host_bi = '0;
  bit [15:0] held_dev_rsp = '0;
  bit [47:0] held_meta_req = '0;

  // next-cycle drive values
  bit        next_host_valid;
  bit [63:0] next_host_data;
  bit        next_dev_valid;
  bit [63:0] next_dev_data;
  bit        next_meta_rsp_valid;
  bit [15:0] next_meta_rsp_data;

  // REPORTING
  function automatic void fail(string message);
    failures++;
    if (printed_errors < 60) begin
      $display("ERROR [cycle %0d] %s: %s", cycle, case_name, message);
      printed_errors++;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_start_failures = failures;
    printed_errors = 0;
    $display("CASE %s start [cycle %0d]", name, cycle);
  endfunction

  function automatic void case_end();
    $display("CASE %s %s [cycle %0d]", case_name,
             (failures == case_start_failures) ? "PASS" : "FAIL", cycle);
    case_name = test_name;
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("RUN %s ended at cycle %0d with %0d failed checks", test_name, cycle, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d bench checks failed", failures);
      $finish;
    end
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // LINE FIELDS
  function automatic bit [33:0] make_line(int slice, int set, int tag);
    return {24'(tag), 8'(set), 2'(slice)};
  endfunction

  function automatic string line_text(bit [33:0] line);
    return $sformatf("%h (slice %0d set %0d)", line, line[1:0], line[9:2]);
  endfunction

  // CYCLE ENGINE
  // Every neighbour samples the filter's outputs and moves on the rising edge
  // of clk; the test sequence works on the falling edge, so the two never race.
  always @(posedge clk) begin
    if (bench_ready && !finished) begin
      cycle = cycle + 1;
      if (!rst_n) begin
        core_reset_edge();
        host_req_valid <= 1'b0;
        host_req_data <= '0;
        dev_req_valid <= 1'b0;
        dev_req_data <= '0;
        host_rsp_ready <= 1'b0;
        host_bi_ready <= 1'b0;
        dev_rsp_ready <= 1'b0;
        meta_req_ready <= 1'b0;
        meta_rsp_valid <= 1'b0;
        meta_rsp_data <= '0;
      end else begin
        run_edge();
        host_req_valid <= next_host_valid;
        host_req_data <= next_host_data;
        dev_req_valid <= next_dev_valid;
        dev_req_data <= next_dev_data;
        host_rsp_ready <= !host_rsp_hold && rng.chance(host_rsp_ready_pm);
        host_bi_ready <= !host_bi_hold && rng.chance(host_bi_ready_pm);
        dev_rsp_ready <= !dev_rsp_hold && rng.chance(dev_rsp_ready_pm);
        meta_req_ready <= !meta_req_hold && rng.chance(meta_req_ready_pm);
        meta_rsp_valid <= next_meta_rsp_valid;
        meta_rsp_data <= next_meta_rsp_data;
      end
      if (cycle - last_progress > watchdog_limit) begin
        fail($sformatf("watchdog: nothing moved on any port for %0d cycles", watchdog_limit));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("cycle limit of %0d reached", cycle_limit));
        finish_run();
      end
    end
  end

  // The neighbours share rst_n: they drop credits, transfers and outstanding
  // reads, and the host keeps its cache.
  function automatic void core_reset_edge();
    if (!core_in_reset) begin
      core_in_reset = 1'b1;
      reset_edges = 0;
      host.core_reset();
      device.core_reset();
      memory.core_reset();
      bi_open.delete();
      host_expect.delete();
      device_expect.delete();
      meta_seq_known = 1'b0;
      hold_host_rsp = 1'b0;
      hold_host_bi = 1'b0;
      hold_dev_rsp = 1'b0;
      hold_meta_req = 1'b0;
    end
    reset_edges++;
    // two synchronizer edges and one for the output flops
    if (reset_edges > 4) begin
      if (host_req_credit) fail("host_req_credit high in core reset");
      if (dev_req_ready) fail("dev_req_ready high in core reset");
      if (host_rsp_valid || host_bi_valid || dev_rsp_valid || meta_req_valid)
        fail("a valid output is high in core reset");
    end
    progress();
  endfunction

  function automatic void run_edge();
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge = cycle;
    end

    // initialization alone takes 256 cycles after the release
    if (cycle - release_edge < 256) begin
      if (host_req_credit) fail("credit returned before initialization can have ended");
      if (dev_req_ready) fail("dev_req_ready high before initialization can have ended");
    end
    if (bist_window) begin
      if (host_req_credit) fail("credit returned during BIST");
      if (dev_req_ready) fail("dev_req_ready high during BIST");
    end

    // a four-state simulator shows what two-state ones hide
    if ($isunknown({host_req_credit, host_rsp_valid, host_bi_valid, dev_req_ready, dev_rsp_valid, meta_req_valid}) &&
        cycle - release_edge > 4)
      fail("a credit, ready or valid output is unknown after the reset");
    check_holds();
    if (trace) trace_edge();
    if (host_req_credit) take_credit();
    if (host_req_valid) take_host_word();
    if (host_rsp_valid && host_rsp_ready) take_host_response();
    if (host_bi_valid && host_bi_ready) take_bi();
    if (dev_req_valid && dev_req_ready) take_device_request();
    if (dev_rsp_valid && dev_rsp_ready) take_device_response();
    if (meta_req_valid && meta_req_ready) take_meta_request();
    if (meta_rsp_valid) progress();

    next_host_valid = host.pick(cycle, next_host_data);
    if (host.last_ack_valid) mark_acknowledged(host.last_ack_id);
    next_dev_valid = device.pick(next_dev_data);
    next_meta_rsp_valid = memory.respond(cycle + 1, next_meta_rsp_data);

    hold_host_rsp = host_rsp_valid && !host_rsp_ready;
    held_host_rsp = host_rsp_data;
    hold_host_bi = host_bi_valid && !host_bi_ready;
    held_host_bi = host_bi_data;
    hold_dev_rsp = dev_rsp_valid && !dev_rsp_ready;
    held_dev_rsp = dev_rsp_data;
    hold_meta_req = meta_req_valid && !meta_req_ready;
    held_meta_req = meta_req_data;
  endfunction

  function automatic void trace_edge();
    if (host_req_valid) $display("TRACE %0d host_req %h", cycle, host_req_data);
    if (host_rsp_valid && host_rsp_ready) $display("TRACE %0d host_rsp %h", cycle, host_rsp_data);
    if (host_bi_valid && host_bi_ready) $display("TRACE %0d host_bi %h", cycle, host_bi_data);
    if (dev_req_valid && dev_req_ready) $display("TRACE %0d dev_req %h", cycle, dev_req_data);
    if (dev_rsp_valid && dev_rsp_ready) $display("TRACE %0d dev_rsp %h", cycle, dev_rsp_data);
    if (meta_req_valid && meta_req_ready) $display("TRACE %0d meta_req %h", cycle, meta_req_data);
    if (meta_rsp_valid) $display("TRACE %0d meta_rsp %h", cycle, meta_rsp_data);
  endfunction

  function automatic void check_holds();
    if (hold_host_rsp && (!host_rsp_valid || host_rsp_data != held_host_rsp))
      fail("host_rsp_ valid or data changed before the transfer");
    if (hold_host_bi && (!host_bi_valid || host_bi_data != held_host_bi))
      fail("host_bi_ valid or data changed before the transfer");
    if (hold_dev_rsp && (!dev_rsp_valid || dev_rsp_data != held_dev_rsp))
      fail("dev_rsp_ valid or data changed before the transfer");
    if (hold_meta_req && (!meta_req_valid || meta_req_data != held_meta_req))
      fail("meta_req_ valid or data changed before the transfer");
  endfunction

  function automatic void take_credit();
    host.credits++;
    host.credits_returned++;
    if (host.credits_returned > 64'd8 + 64'(host.requests_sent))
      fail($sformatf("credit %0d returned with only %0d requests sent: more than the eight buffer slots",
                     host.credits_returned, host.requests_sent));
    progress();
  endfunction

  function automatic void take_host_word();
    if (host_req_data[63:62] != 2'd3) begin
      host_requests++;
      host_by_slice[host_req_data[1:0]]++;
    end
    progress();
  endfunction

  function automatic void mark_acknowledged(bit [6:0] id);
    device_agent::request_t request;
    bit [13:0] tag;
    if (!bi_open.exists(id)) return;
    tag = bi_open[id];
    bi_open.delete(id);
    if (device.outstanding.exists(tag)) begin
      request = device.outstanding[tag];
      request.acked = 1'b1;
      device.outstanding[tag] = request;
    end
  endfunction

  function automatic void take_host_response();
    host_agent::request_t request;
    snoop_ref::result_t expect_result;
    host_log_t entry;
    bit [31:0] data;
    bit [15:0] tag;
    bit [1:0] code;
    bit [1:0] prior;
    bit hit;
    bit corrected;
    bit [1:0] wanted;
    longint latency;
    data = host_rsp_data;
    code = data[31:30];
    tag = data[29:14];
    prior = data[13:12];
    hit = data[11];
    corrected = data[10];
    progress();
    if (!host.outstanding.exists(tag)) begin
      fail($sformatf("host response %h carries tag %h of no outstanding request", data, tag));
      return;
    end
    request = host.outstanding[tag];
    host.outstanding.delete(tag);
    latency = cycle - request.sent;
    wanted = request.expect_error ? 2'd3 : request.op;
    if (code != wanted)
      fail($sformatf("host tag %h op %0d line %h: code %0d, expected %0d", tag, request.op, request.line, code, wanted));
    if (data[9:0] != request.line[9:0])
      fail($sformatf("host tag %h: index %h, line %h", tag, data[9:0], request.line));
    if (code == 2'd3) begin
      if (prior != 2'd0 || hit || corrected)
        fail($sformatf("host tag %h: Error response with prior %0d hit %0d corrected %0d", tag, prior, hit, corrected));
    end else begin
      if (prior == 2'd3) fail($sformatf("host tag %h: prior 3", tag));
      if (hit != (prior != 2'd0))
        fail($sformatf("host tag %h: hit %0d disagrees with prior %0d", tag, hit, prior));
    end

    // no grant while the device response for the line waits; an Error
    // response made no lookup and holds no line
    if ((code == 2'd0 || code == 2'd1) && dev_rsp_valid && device.outstanding.exists(dev_rsp_data[13:0]) &&
        !device.outstanding[dev_rsp_data[13:0]].expect_error &&
        device.outstanding[dev_rsp_data[13:0]].line[33:0] == request.line[33:0])
      fail($sformatf("host granted line %s while the device response for it had not transferred",
                     line_text(request.line[33:0])));

    if (host_expect.exists(tag)) begin
      expect_result = host_expect[tag];
      host_expect.delete(tag);
      if (code != expect_result.code || prior != expect_result.prior || hit != expect_result.hit ||
          corrected != expect_result.corrected)
        fail($sformatf("host tag %h op %0d line %s: code %0d prior %0d hit %0d corrected %0d, model %0d %0d %0d %0d",
                       tag, request.op, line_text(request.line[33:0]), code, prior, hit, corrected,
                       expect_result.code, expect_result.prior, expect_result.hit, expect_result.corrected));
      if (check_hit_bound && expect_result.hit) begin
        if (latency > longint'(worst_hit_latency)) worst_hit_latency = int'(latency);
        if (latency > longint'(HIT_BOUND))
          fail($sformatf("host hit took %0d cycles port to port, bound %0d", latency, HIT_BOUND));
      end
    end

    if (code == 2'd0) host.take_grant(request.line[33:0], 1'b0);
    if (code == 2'd1) host.take_grant(request.line[33:0], 1'b1);
    if (logging) begin
      entry.data = data;
      entry.op = request.op;
      entry.line = request.line;
      entry.sent = request.sent;
      entry.at = cycle;
      host_log.push_back(entry);
    end
  endfunction

  function automatic void take_bi();
    device_agent::request_t request;
    snoop_ref::result_t expect_result;
    bi_log_t entry;
    bit [63:0] data;
    bit [1:0] reason;
    bit [1:0] held;
    bit [6:0] id;
    bit [2:0] way;
    bit [1:0] dev_op;
    bit [13:0] dev_tag;
    bit [33:0] line;
    data = host_bi_data;
    reason = data[63:62];
    held = data[61:60];
    id = data[59:53];
    way = data[52:50];
    dev_op = data[49:48];
    dev_tag = data[47:34];
    line = data[33:0];
    bis_seen++;
    progress();

    if (bi_open.exists(id)) fail($sformatf("back-invalidate reuses bi_id %h before its acknowledgement", id));
    if (id[6:5] != line[1:0]) fail($sformatf("back-invalidate bi_id %h names slice %0d for line %s", id, id[6:5], line_text(line)));
    if (!device.outstanding.exists(dev_tag)) begin
      fail($sformatf("back-invalidate of %s names device tag %h of no outstanding request", line_text(line), dev_tag));
    end else begin
      request = device.outstanding[dev_tag];
      if (request.line[33:0] != line || request.op != dev_op)
        fail($sformatf("back-invalidate of %s op %0d does not match device tag %h (%h op %0d)",
                       line_text(line), dev_op, dev_tag, request.line, request.op));
      request.bis++;
      device.outstanding[dev_tag] = request;
      if (request.bis > 1) fail($sformatf("second back-invalidate for device tag %h", dev_tag));
    end

    case (reason)
      2'd0: if (!(held == 2'd1 || held == 2'd2) || dev_op == DEV_READ) fail($sformatf("reason 0 with held %0d op %0d", held, dev_op));
      2'd1: if (held != 2'd2 || dev_op != DEV_READ) fail($sformatf("reason 1 with held %0d op %0d", held, dev_op));
      2'd2: begin
        if (held == 2'd3 || way != 3'd0) fail($sformatf("reason 2 with held %0d way %0d", held, way));
        if (held == 2'd1 && dev_op == DEV_READ) fail("reason 2 held shared for a device read");
      end
      default: if (held != 2'd0) fail($sformatf("reason 3 with held %0d", held));
    endcase

    // a tracked or spilled state must come from a grant
    if ((reason == 2'd0 || reason == 2'd1 || (reason == 2'd2 && held != 2'd0)) && !host.granted_ever.exists(line) &&
        !memory.forced.exists(line))
      fail($sformatf("back-invalidate reason %0d held %0d for %s, a line the host was never granted", reason, held, line_text(line)));
    if ((reason == 2'd0 || reason == 2'd1) && held == 2'd2 && !host.exclusive_ever.exists(line))
      fail($sformatf("back-invalidate held exclusive for %s, never granted exclusive", line_text(line)));

    if (device_expect.exists(dev_tag)) begin
      expect_result = device_expect[dev_tag];
      if (expect_result.kind != snoop_ref::RESULT_BI)
        fail($sformatf("unexpected back-invalidate for device tag %h line %s", dev_tag, line_text(line)));
      else if (reason != expect_result.reason || held != expect_result.held || way != expect_result.way)
        fail($sformatf("back-invalidate for %s: reason %0d held %0d way %0d, model %0d %0d %0d",
                       line_text(line), reason, held, way, expect_result.reason, expect_result.held, expect_result.way));
    end

    bi_open[id] = dev_tag;
    host.take_bi(id, line, cycle);
    if (logging) begin
      entry.data = data;
      entry.at = cycle;
      bi_log.push_back(entry);
    end
  endfunction

  function automatic void take_device_request();
    device.accepted(cycle);
    device_requests++;
    device_by_slice[dev_req_data[1:0]]++;
    progress();
  endfunction

  function automatic void take_device_response();
    device_agent::request_t request;
    snoop_ref::result_t expect_result;
    device_log_t entry;
    bit [15:0] data;
    bit [1:0] code;
    bit [13:0] tag;
    bit [1:0] host_state;
    data = dev_rsp_data;
    code = data[15:14];
    tag = data[13:0];
    progress();
    if (!device.outstanding.exists(tag)) begin
      fail($sformatf("device response %h carries tag %h of no outstanding request", data, tag));
      return;
    end
    request = device.outstanding[tag];
    device.outstanding.delete(tag);
    device_done_by_slice[request.line[1:0]]++;
    host_state = host.state_of(request.line[33:0]);

    if (request.expect_error) begin
      if (code != 2'd3) fail($sformatf("device tag %h op %0d line %h: code %0d, expected Error", tag, request.op, request.line, code));
      if (request.bis != 0) fail($sformatf("device tag %h: Error after a back-invalidate", tag));
    end else begin
      if (code == 2'd3) fail($sformatf("device tag %h op %0d line %s: Error", tag, request.op, line_text(request.line[33:0])));
      if (code == 2'd2 && request.op != DEV_READ) fail($sformatf("device tag %h: DoneShared for op %0d", tag, request.op));
      if (code == 2'd1 && !(request.bis == 1 && request.acked))
        fail($sformatf("device tag %h: DoneAfterBI without an acknowledged back-invalidate", tag));
      if (code != 2'd1 && request.bis != 0)
        fail($sformatf("device tag %h: code %0d after a back-invalidate", tag, code));
      // the host may keep a shared copy only under DoneShared
      if (code == 2'd2 && host_state == 2'd2)
        fail($sformatf("device tag %h: DoneShared for %s while the host holds it exclusive", tag, line_text(request.line[33:0])));
      if (code != 2'd2 && host_state != 2'd0)
        fail($sformatf("device tag %h op %0d: code %0d for %s while the host holds it (state %0d)",
                       tag, request.op, code, line_text(request.line[33:0]), host_state));
    end

    if (device_expect.exists(tag)) begin
      expect_result = device_expect[tag];
      device_expect.delete(tag);
      if (code != expect_result.code)
        fail($sformatf("device tag %h op %0d line %s: code %0d, model %0d", tag, request.op,
                       line_text(request.line[33:0]), code, expect_result.code));
      if (expect_result.kind == snoop_ref::RESULT_BI && request.bis == 0)
        fail($sformatf("device tag %h: the model expects a back-invalidate", tag));
    end

    if (logging) begin
      entry.data = data;
      entry.op = request.op;
      entry.line = request.line;
      entry.accepted = request.accepted;
      entry.at = cycle;
      device_log.push_back(entry);
    end
  endfunction

  function automatic bit device_line_open(bit [33:0] line);
    foreach (device.outstanding[t])
      if (!device.outstanding[t].expect_error && device.outstanding[t].line[33:0] == line) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_meta_request();
    meta_log_t entry;
    bit [47:0] data;
    bit [1:0] op;
    bit [4:0] seq;
    bit [1:0] slice;
    bit [4:0] number;
    bit [33:0] line;
    data = meta_req_data;
    op = data[47:46];
    seq = data[45:41];
    slice = data[40:39];
    number = data[38:34];
    line = data[33:0];
    meta_requests++;
    progress();
    if (meta_seq_known && seq != meta_seq_next)
      fail($sformatf("metadata request seq %0d, expected %0d", seq, meta_seq_next));
    meta_seq_known = 1'b1;
    meta_seq_next = seq + 5'd1;
    if (slice != line[1:0]) fail($sformatf("metadata request from slice %0d for %s", slice, line_text(line)));
    if (op == 2'd0) begin
      if (memory.entry_busy(slice, number))
        fail($sformatf("second metadata read for slice %0d entry %0d", slice, number));
      if (!device_line_open(line)) fail($sformatf("metadata read of %s with no device request open", line_text(line)));
    end else if (op != 2'd3) begin
      if (!host.granted_ever.exists(line)) fail($sformatf("spill of %s, never granted to the host", line_text(line)));
      if (op == 2'd2 && !host.exclusive_ever.exists(line))
        fail($sformatf("exclusive spill of %s, never granted exclusive", line_text(line)));
    end
    memory.accept(data, cycle);
    if (logging) begin
      entry.data = data;
      entry.at = cycle;
      meta_log.push_back(entry);
    end
  endfunction

  // APB MASTER
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit completed);
    int waited;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    if (!presetn) return;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (!presetn) return;
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) break;
      if (apb_pready) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    progress();
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed) fail($sformatf("APB read of %h abandoned", address));
    else if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (!completed) fail($sformatf("APB write of %h abandoned", address));
    else if (error) fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_status_bit(input int position, input bit value, input string what);
    expect_register(REG_STATUS, 32'd1 << position, {31'd0, value} << position, what);
  endtask

  // SEQUENCE STEPS
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_init(int limit = 4000);
    int waited;
    waited = 0;
    while (host.credits_returned < 8) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("initialization never ended: the eight credits did not come");
        return;
      end
    end
    expect_status_bit(STATUS_INIT_DONE, 1'b1, "init_done after the credits");
  endtask

  task automatic start_up(real length_ns = 100.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    rst_n = 1'b1;
    model.core_reset();
    wait_init();
  endtask

  task automatic clear_tracking_lost();
    reg_write(REG_CONTROL, 32'h2);
    model.tracking_lost = 1'b0;
    expect_status_bit(STATUS_TRACKING_LOST, 1'b0, "tracking_lost after its clear");
  endtask

  task automatic core_reset_pulse(real length_ns = 50.0);
    rst_n = 1'b0;
    model.core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  function automatic bit all_quiet();
    return host.outstanding.size() == 0 && host.queue.size() == 0 && host.acks.size() == 0 &&
           device.pending() == 0 && memory.responses.size() == 0 &&
           !host_rsp_valid && !host_bi_valid && !dev_rsp_valid && !meta_req_valid;
  endfunction

  task automatic wait_quiet(int limit = 6000);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 24) begin
      tick();
      waited++;
      if (all_quiet()) idle++;
      else idle = 0;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: host %0d queued %0d open %0d acks, device %0d, reads %0d",
                       limit, host.queue.size(), host.outstanding.size(), host.acks.size(), device.pending(),
                       memory.responses.size()));
        return;
      end
    end
    progress();
  endtask

  // Metadata requests of one line keep their order; lines may interleave.
  function automatic void check_meta();
    snoop_ref::meta_t remaining[$];
    bit found;
    remaining = expected_meta;
    foreach (meta_log[i]) begin
      found = 1'b0;
      for (int j = 0; j < remaining.size(); j++) begin
        if (remaining[j].line == meta_log[i].data[33:0]) begin
          if (remaining[j].op != meta_log[i].data[47:46])
            fail($sformatf("metadata op %0d for %s, model expects op %0d next", meta_log[i].data[47:46],
                           line_text(meta_log[i].data[33:0]), remaining[j].op));
          remaining.delete(j);
          found = 1'b1;
          break;
        end
      end
      if (!found) fail($sformatf("metadata op %0d for %s not expected by the model", meta_log[i].data[47:46],
                                 line_text(meta_log[i].data[33:0])));
    end
    foreach (remaining[j])
      fail($sformatf("metadata op %0d for %s expected by the model, not seen", remaining[j].op, line_text(remaining[j].line)));
    foreach (expected_meta[j]) begin
      if (model.meta_state(expected_meta[j].line) != memory.state_of(expected_meta[j].line))
        fail($sformatf("metadata of %s holds %0d, model %0d", line_text(expected_meta[j].line),
                       memory.state_of(expected_meta[j].line), model.meta_state(expected_meta[j].line)));
    end
    expected_meta.delete();
    meta_log.delete();
  endfunction

  function automatic void clear_logs();
    host_log.delete();
    bi_log.delete();
    device_log.delete();
    meta_log.delete();
    expected_meta.delete();
  endfunction

  function automatic void check_expectations_met();
    foreach (host_expect[t]) fail($sformatf("no response for host tag %h", t));
    foreach (device_expect[t]) fail($sformatf("no response for device tag %h", t));
    host_expect.delete();
    device_expect.delete();
  endfunction

  task automatic settle(int limit = 6000);
    wait_quiet(limit);
    check_meta();
    check_expectations_met();
  endtask

  // queue a host request with the model's prediction
  task automatic expect_host(input bit [1:0] op, input bit [33:0] line, output bit [15:0] tag);
    snoop_ref::result_t result;
    result = model.host_lookup(op, line);
    if (result.kind == snoop_ref::RESULT_RETRY) fail($sformatf("bench: no victim for %s in the model", line_text(line)));
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    tag = host.request(op, {12'd0, line});
    host_expect[tag] = result;
  endtask

  // queue a device request with the model's prediction; the update after a
  // back-invalidate is applied to the model now unless the test applies it
  task automatic expect_device(input bit [1:0] op, input bit [33:0] line, output bit [13:0] tag,
                               input int status = 0, input bit update_now = 1'b1);
    snoop_ref::result_t result;
    snoop_ref::result_t refetched;
    result = model.device_lookup(op, line);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    if (result.kind == snoop_ref::RESULT_REFETCH) begin
      if (status != 0) memory.next_status = status;
      refetched = model.device_refetch(op, line, 2'(status));
      result.kind = refetched.kind;
      result.code = refetched.code;
      result.reason = refetched.reason;
      result.held = refetched.held;
      result.way = '0;
    end
    if (result.kind == snoop_ref::RESULT_BI && update_now) begin
      model.bi_update(line);
      foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    end
    tag = device.request(op, {14'd0, line});
    device_expect[tag] = result;
  endtask

  task automatic host_op(bit [1:0] op, bit [33:0] line);
    bit [15:0] tag;
    expect_host(op, line, tag);
    settle();
  endtask

  task automatic device_op(bit [1:0] op, bit [33:0] line, int status = 0);
    bit [13:0] tag;
    expect_device(op, line, tag, status);
    settle();
  endtask

  task automatic model_update(bit [33:0] line);
    model.bi_update(line);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
  endtask

  function automatic bit host_done(bit [15:0] tag);
    return !host.outstanding.exists(tag) && !host.queued_tag(tag);
  endfunction

  function automatic bit device_done(bit [13:0] tag);
    return !device.tag_used(tag);
  endfunction

  task automatic wait_host(bit [15:0] tag, int limit, string what);
    int waited;
    waited = 0;
    while (!host_done(tag)) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: no host response after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_device(bit [13:0] tag, int limit, string what);
    int waited;
    waited = 0;
    while (!device_done(tag)) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: no device response after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic int bi_count(bit [33:0] line);
    int count;
    count = 0;
    foreach (bi_log[i]) if (bi_log[i].data[33:0] == line) count++;
    return count;
  endfunction

  task automatic wait_bi(bit [33:0] line, int limit, string what);
    int waited;
    waited = 0;
    while (bi_count(line) == 0) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: no back-invalidate of %s after %0d cycles", what, line_text(line), limit));
        return;
      end
    end
  endtask

  function automatic longint host_response_edge(bit [15:0] tag);
    foreach (host_log[i]) if (host_log[i].data[29:14] == tag) return host_log[i].at;
    return -1;
  endfunction

  function automatic longint device_response_edge(bit [13:0] tag);
    foreach (device_log[i]) if (device_log[i].data[13:0] == tag) return device_log[i].at;
    return -1;
  endfunction

  function automatic longint bi_edge(bit [33:0] line);
    foreach (bi_log[i]) if (bi_log[i].data[33:0] == line) return bi_log[i].at;
    return -1;
  endfunction

  function automatic void set_back_pressure(int per_mille);
    host_rsp_ready_pm = per_mille;
    host_bi_ready_pm = per_mille;
    dev_rsp_ready_pm = per_mille;
    meta_req_ready_pm = per_mille;
  endfunction

  // RANDOM TRAFFIC ON A LINE POOL
  bit [33:0] pool[$];
  int        error_per_mille = 0;

  function automatic void build_pool(int slices, int first_set, int sets, int tags, int tag_base);
    pool.delete();
    for (int s = 0; s < slices; s++)
      for (int set = 0; set < sets; set++)
        for (int t = 0; t < tags; t++)
          pool.push_back(make_line((s * 3) % 4, first_set + set, tag_base + t));
  endfunction

  function automatic bit [33:0] pool_line();
    return pool[rng.range(0, pool.size() - 1)];
  endfunction

  function automatic void random_host_request();
    bit [33:0] line;
    int roll;
    line = pool_line();
    roll = rng.range(0, 999);
    if (roll < error_per_mille) begin
      void'(host.request(2'(rng.range(0, 2)), {12'h010, line}));
    end else if (roll < 200 && host.state_of(line) != 2'd0 && !host.line_busy(line)) begin
      void'(host.request(EVICT, {12'd0, line}));
    end else if (roll < 550) begin
      void'(host.request(RD_OWN, {12'd0, line}));
    end else begin
      void'(host.request(RD_SHARED, {12'd0, line}));
    end
  endfunction

  function automatic void random_device_request();
    bit [33:0] line;
    int roll;
    line = pool_line();
    roll = rng.range(0, 999);
    if (roll < error_per_mille / 2) void'(device.request(2'd3, {14'd0, line}));
    else if (roll < error_per_mille) void'(device.request(DEV_READ, {14'h0100, line}));
    else if (roll < 500) void'(device.request(DEV_READ, {14'd0, line}));
    else if (roll < 800) void'(device.request(DEV_WRITE, {14'd0, line}));
    else void'(device.request(DEV_RDOWN, {14'd0, line}));
  endfunction

  // Offers requests on both ports for a number of cycles; nothing is queued
  // while the core is in reset.
  task automatic random_traffic(int cycles, int host_depth = 3, int device_depth = 2);
    repeat (cycles) begin
      if (rst_n) begin
        while (host.queue.size() < host_depth) random_host_request();
        while (device.queue.size() < device_depth) random_device_request();
      end
      tick();
    end
  endtask

  // Device writes to every pool line: any ownership that the filter lost
  // shows as a Done while the host still holds the line.
  task automatic sweep_pool_with_writes();
    foreach (pool[i]) begin
      void'(device.request(DEV_WRITE, {14'd0, pool[i]}));
      wait_quiet();
    end
    foreach (pool[i]) begin
      if (host.state_of(pool[i]) != 2'd0)
        fail($sformatf("host still holds %s after a device write", line_text(pool[i])));
    end
  endtask

  // host flush: evict every held line, then the filter may stop assuming
  task automatic flush_host_with_model();
    bit [33:0] lines[$];
    bit [15:0] tag;
    foreach (host.holds[line]) lines.push_back(line);
    foreach (lines[i]) expect_host(EVICT, lines[i], tag);
    settle();
  endtask

  // A case that leaves requests open would spoil the cases after it, so the
  // core is reset, the host flushed and the model started afresh.
  task automatic recover();
    if (all_quiet()) return;
    note("requests left open: core reset before the next case");
    case_name = "recovery";
    host.hold_acks = 1'b0;
    host_rsp_hold = 1'b0;
    host_bi_hold = 1'b0;
    dev_rsp_hold = 1'b0;
    meta_req_hold = 1'b0;
    set_back_pressure(1000);
    logging = 1'b1;
    rst_n = 1'b0;
    model.core_reset();
    tick(3);
    host.queue.delete();
    device.queue.delete();
    #50.0;
    rst_n = 1'b1;
    wait_init();
    clear_logs();
    sync_model_meta();
    flush_host_with_model();
    reg_write(REG_CONTROL, 32'hC);
    clear_tracking_lost();
    case_name = test_name;
  endtask

  task automatic close_case();
    case_end();
    recover();
  endtask

  // MODEL RESYNC
  bit traffic_stop = 1'b0;

  function automatic void sync_model_meta();
    model.meta.delete();
    foreach (memory.store[line]) model.meta[line] = memory.store[line];
  endfunction

  // TESTS: DIRECTED
  // Each case and each test runs in a fork of its own, which the simulator
  // compiles to a function of its own. As one process the bench took the C++
  // compiler over half an hour.
  task automatic test_directed();
    start_up();
    clear_tracking_lost();
    fork case_register_map(); join
    fork case_outcome_tables(); join
    fork case_dev_read_shared_hit(); join
    fork case_error_responses(); join
    fork case_same_line_tie(); join
    fork case_bi_rerequest_same_set(); join
    fork case_spill_refetch_race(); join
    fork case_request_under_bi(); join
    fork case_grant_before_bi(); join
    fork case_dev_rsp_before_grant(); join
    fork case_shared_rsp_before_grant(); join
    fork case_protocol_errors(); join
    fork case_bist_refused(); join
    fork case_hits_with_full_pending(); join
    fork case_victims_all_held(); join
    fork case_park_order(); join
    fork case_evict_under_bi(); join
    fork case_same_set_stream(); join
    fork case_park_race(); join
    fork case_retry_overflow(); join
    fork case_retry_victims(); join
    fork case_meta_backpressure(); join
    fork case_pending_overflow(); join
    fork case_wide_tags(); join
    fork case_park_every_entry(); join
    fork case_inflight_one_free(); join
    fork case_meta_queue_full(); join
    fork case_victims_held_every_entry(); join
    fork case_park_in_lower_entry(); join
    fork case_victim_wait_idle(); join
    fork case_poison_clear_race(); join
    fork u_bi_count.cases(); join
  endtask

  // addresses outside the map and unaligned ones end with pslverr
  task automatic case_register_map();
    bit [31:0] data;
    bit error;
    bit completed;
    bit [11:0] bad[$];
    case_begin("register_map");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h7F, 32'h1, "STATUS after the start-up");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads 0");
    expect_register(REG_BIST_FAIL, 32'h003F_FFFF, 32'h0, "BIST_FAIL before any BIST");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'h0, "ECC_CORRECTED after reset");
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'h0, "ECC_UNCORRECTABLE after reset");
    expect_register(REG_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT arm after reset");
    bad = '{12'h022, 12'h024, 12'h100, 12'hFFC, 12'h001, 12'h006, 12'h00B};
    foreach (bad[i]) begin
      apb_access(1'b0, bad[i], 32'h0, data, error, completed);
      if (!completed || !error) fail($sformatf("read of %h: completed %0d pslverr %0d", bad[i], completed, error));
      apb_access(1'b1, bad[i], 32'hFFFF_FFFF, data, error, completed);
      if (!completed || !error) fail($sformatf("write of %h: completed %0d pslverr %0d", bad[i], completed, error));
    end
    expect_register(REG_STATUS, 32'h7F, 32'h1, "STATUS after the refused accesses");
    close_case();
  endtask

  // every row of the host and device outcome tables, with the victim rules
  task automatic case_outcome_tables();
    bit [33:0] line_a;
    bit [33:0] line_c;
    bit [33:0] fills[$];
    bit [33:0] spilled_shared[$];
    bit [33:0] spilled_exclusive[$];
    case_begin("outcome_tables");
    clear_logs();
    check_hit_bound = 1'b1;

    line_a = make_line(1, 5, 'h100);
    host_op(RD_SHARED, line_a);
    host_op(RD_SHARED, line_a);
    host_op(RD_OWN, line_a);
    host_op(RD_SHARED, line_a);
    host_op(RD_OWN, line_a);
    device_op(DEV_READ, line_a);
    host_op(RD_SHARED, line_a);
    device_op(DEV_READ, line_a);
    device_op(DEV_WRITE, line_a);
    host_op(RD_OWN, line_a);
    device_op(DEV_WRITE, line_a);
    host_op(RD_OWN, line_a);
    device_op(DEV_RDOWN, line_a);
    host_op(RD_SHARED, line_a);
    device_op(DEV_RDOWN, line_a);
    host_op(RD_OWN, line_a);
    host_op(EVICT, line_a);
    host_op(RD_SHARED, line_a);
    host_op(EVICT, line_a);

    // misses with no metadata
    line_c = make_line(3, 12, 'h101);
    device_op(DEV_READ, line_c);
    device_op(DEV_WRITE, line_c);
    device_op(DEV_RDOWN, line_c);

    // a full set, PLRU touches, then victims and spills
    for (int t = 0; t < 12; t++) fills.push_back(make_line(2, 9, 'h110 + t));
    for (int t = 0; t < 8; t++) host_op((t % 3 == 0) ? RD_OWN : RD_SHARED, fills[t]);
    host_op(RD_SHARED, fills[5]);
    host_op(RD_SHARED, fills[2]);
    host_op(RD_OWN, fills[6]);
    for (int t = 8; t < 12; t++) host_op((t % 2 == 0) ? RD_OWN : RD_SHARED, fills[t]);

    foreach (fills[t]) begin
      if (model.tracked_state(fills[t]) == 2'd0 && model.meta_state(fills[t]) == 2'd1) spilled_shared.push_back(fills[t]);
      if (model.tracked_state(fills[t]) == 2'd0 && model.meta_state(fills[t]) == 2'd2) spilled_exclusive.push_back(fills[t]);
    end
    note($sformatf("outcome_tables: %0d shared and %0d exclusive spills", spilled_shared.size(), spilled_exclusive.size()));
    if (spilled_shared.size() < 2 || spilled_exclusive.size() < 1) fail("bench: the fills did not spill both states");

    // refetched shared: read keeps the copy, write invalidates it
    if (spilled_shared.size() >= 2) begin
      device_op(DEV_READ, spilled_shared[0]);
      device_op(DEV_WRITE, spilled_shared[0]);
      host_op(EVICT, spilled_shared[1]);
      device_op(DEV_READ, spilled_shared[1]);
    end
    // refetched exclusive
    if (spilled_exclusive.size() >= 1) device_op(DEV_READ, spilled_exclusive[0]);
    // unreadable metadata is taken as held
    device_op(DEV_WRITE, make_line(3, 13, 'h120), 1);
    device_op(DEV_READ, make_line(3, 13, 'h121), 1);

    check_hit_bound = 1'b0;
    note($sformatf("outcome_tables: worst uncontended host hit %0d cycles", worst_hit_latency));
    close_case();
  endtask

  // device reads of shared lines end without a back-invalidate
  task automatic case_dev_read_shared_hit();
    bit [33:0] line_x;
    bit [33:0] victim;
    case_begin("dev_read_shared_hit");
    clear_logs();
    line_x = make_line(0, 20, 'h130);
    host_op(RD_SHARED, line_x);
    device_op(DEV_READ, line_x);
    device_op(DEV_READ, line_x);
    if (bi_count(line_x) != 0) fail("back-invalidate for a device read of a shared line");

    for (int t = 0; t < 8; t++) host_op(RD_SHARED, make_line(0, 21, 'h140 + t));
    victim = model.line_of(0, 21, model.set_victim(make_line(0, 21, 0)));
    host_op(RD_SHARED, make_line(0, 21, 'h148));
    device_op(DEV_READ, victim);
    if (bi_count(victim) != 0) fail("back-invalidate for a device read of a spilled shared line");
    if (host.state_of(victim) != 2'd1) fail("host lost its shared copy of the spilled line");
    close_case();
  endtask

  task automatic case_error_responses();
    case_begin("error_responses");
    clear_logs();
    void'(host.request(RD_SHARED, {12'h001, make_line(0, 1, 'h150)}));
    void'(host.request(RD_OWN, {12'h800, make_line(1, 1, 'h151)}));
    void'(host.request(EVICT, {12'h010, make_line(2, 1, 'h152)}));
    void'(device.request(2'd3, {14'd0, make_line(3, 1, 'h153)}));
    void'(device.request(DEV_READ, {14'h2000, make_line(0, 1, 'h154)}));
    void'(device.request(DEV_WRITE, {14'h0001, make_line(1, 1, 'h155)}));
    settle();
    if (bi_log.size() != 0) fail("back-invalidate caused by a request answered Error");
    if (host_log.size() != 3 || device_log.size() != 3) fail("missing Error responses");
    close_case();
  endtask

  // Host RdOwn and device Read of one fresh line leave both ports in the same
  // cycle. The device's code shows which port won the tie.
  task automatic case_same_line_tie();
    bit [33:0] line_x;
    bit [15:0] host_tag;
    bit [13:0] device_tag;
    int winners[$];
    int host_wins;
    snoop_ref::result_t host_result;
    snoop_ref::result_t device_result;
    bit [31:0] host_data;
    bit [15:0] device_data;
    case_begin("same_line_tie");
    host_wins = 0;
    for (int i = 0; i < 8; i++) begin
      clear_logs();
      line_x = make_line(i % 4, 30 + i / 4, 'h200 + i);
      host_tag = host.request(RD_OWN, {12'd0, line_x});
      device_tag = device.request(DEV_READ, {14'd0, line_x});
      wait_quiet();
      if (host_log.size() != 1 || device_log.size() != 1) begin
        fail("tie: a response is missing");
        continue;
      end
      host_data = host_log[0].data;
      device_data = device_log[0].data;
      if (device_data[15:14] == 2'd1) begin
        winners.push_back(0);
        host_wins++;
        host_result = model.host_lookup(RD_OWN, line_x);
        device_result = model.device_lookup(DEV_READ, line_x);
        if (bi_log.size() != 1 || bi_log[0].data[63:62] != 2'd1 || bi_log[0].data[61:60] != 2'd2 ||
            bi_log[0].data[52:50] != device_result.way)
          fail("tie won by the host: back-invalidate fields differ from the model");
        model_update(line_x);
      end else begin
        winners.push_back(1);
        device_result = model.device_lookup(DEV_READ, line_x);
        foreach (model.meta_out[j]) expected_meta.push_back(model.meta_out[j]);
        device_result = model.device_refetch(DEV_READ, line_x, 2'd0);
        host_result = model.host_lookup(RD_OWN, line_x);
        if (device_data[15:14] != device_result.code) fail("tie won by the device: code differs from the model");
        if (bi_log.size() != 0) fail("tie won by the device: unexpected back-invalidate");
      end
      if (host_data[31:30] != host_result.code || host_data[13:12] != host_result.prior || host_data[11] != host_result.hit)
        fail($sformatf("tie: host response %h differs from the model", host_data));
      check_meta();
      if (i > 0 && winners[i] == winners[i - 1])
        fail($sformatf("tie %0d won by the same port as tie %0d: priority did not alternate", i, i - 1));
    end
    note($sformatf("same_line_tie: host won %0d of 8 ties", host_wins));

    // streams of same-line pairs, checked by the properties alone
    logging = 1'b0;
    line_x = make_line(1, 38, 'h240);
    for (int i = 0; i < 16; i++) begin
      void'(host.request(RD_OWN, {12'd0, line_x}));
      void'(device.request(DEV_READ, {14'd0, line_x}));
    end
    for (int i = 0; i < 16; i++) begin
      line_x = make_line(i % 4, 39, 'h250 + i);
      void'(host.request(RD_OWN, {12'd0, line_x}));
      void'(device.request(DEV_WRITE, {14'd0, line_x}));
    end
    wait_quiet(30000);
    logging = 1'b1;
    clear_logs();
    close_case();
  endtask

  // A device write back-invalidates V, the PLRU victim of a full set. Before
  // the acknowledgement the host asks for V again and misses on Y in the set.
  task automatic case_bi_rerequest_same_set();
    bit [33:0] line_v;
    bit [33:0] line_y;
    bit [15:0] tag_v;
    bit [15:0] tag_y;
    bit [13:0] tag_d;
    int way_v;
    snoop_ref::result_t result;
    case_begin("bi_rerequest_same_set");
    clear_logs();
    for (int t = 0; t < 8; t++) host_op(RD_OWN, make_line(0, 40, 'h300 + t));
    host_op(RD_SHARED, make_line(0, 40, 'h301));
    host_op(RD_SHARED, make_line(0, 40, 'h306));
    way_v = model.set_victim(make_line(0, 40, 0));
    line_v = model.line_of(0, 40, way_v);
    line_y = make_line(0, 40, 'h310);
    note($sformatf("bi_rerequest_same_set: V is %s in way %0d", line_text(line_v), way_v));

    host.hold_acks = 1'b1;
    expect_device(DEV_WRITE, line_v, tag_d, 0, 1'b0);
    wait_bi(line_v, 600, "device write of V");
    tag_v = host.request(RD_SHARED, {12'd0, line_v});
    expect_host(RD_OWN, line_y, tag_y);
    if (model.tracked_way(line_y) == way_v) fail("bench: the model gave V's way to Y");
    wait_host(tag_y, 600, "host miss in the set of an open back-invalidate");
    tick(200);
    if (host_done(tag_v)) fail("re-request of V answered before the acknowledgement");
    if (device_done(tag_d)) fail("device write answered before the acknowledgement");

    host.hold_acks = 1'b0;
    model_update(line_v);
    result = model.host_lookup(RD_SHARED, line_v);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[tag_v] = result;
    settle();
    if (host_response_edge(tag_v) <= device_response_edge(tag_d))
      fail("re-request of V granted before the device response transferred");
    close_case();
  endtask

  // Every slice spills in the same few cycles, and a device access to the
  // last victim follows at once: its refetch must see that spill.
  task automatic case_spill_refetch_race();
    int order[4];
    bit [33:0] victim;
    bit [15:0] tag;
    bit [13:0] device_tag;
    int set;
    case_begin("spill_refetch_race");
    for (int round = 0; round < 3; round++) begin
      clear_logs();
      set = 60 + round;
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 8; t++) expect_host(RD_OWN, make_line(s, set, 'h400 + 16 * round + t), tag);
      settle();
      for (int k = 0; k < 4; k++) order[k] = (k + round + 1) % 4;
      for (int k = 0; k < 4; k++) expect_host(RD_SHARED, make_line(order[k], set, 'h480 + 16 * round + k), tag);
      victim = '0;
      foreach (expected_meta[i]) if (expected_meta[i].line[1:0] == 2'(order[3])) victim = expected_meta[i].line;
      // in the last round the metadata port is held, so the spills are still
      // queued when the refetch arrives behind them
      if (round == 2) meta_req_hold = 1'b1;
      while (host.queue.size() != 0) tick();
      tick(round);
      expect_device((round == 1) ? DEV_WRITE : DEV_READ, victim, device_tag);
      if (round == 2) begin
        while (device.pending() != 0 && device.outstanding.size() == 0) tick();
        tick(40);
        meta_req_hold = 1'b0;
      end
      settle();
      if (bi_count(victim) != 1) fail($sformatf("round %0d: the refetch of %s missed its spill", round, line_text(victim)));
    end
    close_case();
  endtask

  // the host sends a request for X after taking BI(X) and before acknowledging
  task automatic case_request_under_bi();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    snoop_ref::result_t result;
    case_begin("request_under_bi");
    clear_logs();
    line_x = make_line(3, 70, 'h500);
    host_op(RD_OWN, line_x);
    host.hold_acks = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_d, 0, 1'b0);
    wait_bi(line_x, 600, "device write of X");
    tag_h = host.request(RD_SHARED, {12'd0, line_x});
    tick(150);
    if (host_done(tag_h)) fail("request to a line under back-invalidate answered before the acknowledgement");
    host.hold_acks = 1'b0;
    model_update(line_x);
    result = model.host_lookup(RD_SHARED, line_x);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[tag_h] = result;
    settle();
    if (host_response_edge(tag_h) <= device_response_edge(tag_d))
      fail("host granted X before the device response transferred");
    close_case();
  endtask

  // a grant waits on host_rsp_ready while a device write to its line arrives
  task automatic case_grant_before_bi();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    int waited;
    bit early;
    case_begin("grant_before_bi");
    clear_logs();
    line_x = make_line(1, 80, 'h520);
    host_rsp_hold = 1'b1;
    expect_host(RD_OWN, line_x, tag_h);
    waited = 0;
    while (!(host_rsp_valid && host_rsp_data[29:14] == tag_h) && waited < 300) begin
      tick();
      waited++;
    end
    if (waited >= 300) fail("grant never offered");
    expect_device(DEV_WRITE, line_x, tag_d);
    early = 1'b0;
    repeat (120) begin
      tick();
      if (host_bi_valid && host_bi_data[33:0] == line_x) early = 1'b1;
    end
    if (early) fail("back-invalidate offered while the grant for its line waited");
    host_rsp_hold = 1'b0;
    settle();
    if (bi_edge(line_x) <= host_response_edge(tag_h)) fail("back-invalidate reached the host before the grant");
    close_case();
  endtask

  // a device response waits on dev_rsp_ready while the host asks for its line
  task automatic case_dev_rsp_before_grant();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    int waited;
    case_begin("dev_rsp_before_grant");
    clear_logs();
    line_x = make_line(2, 90, 'h540);
    dev_rsp_hold = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_d);
    waited = 0;
    while (!(dev_rsp_valid && dev_rsp_data[13:0] == tag_d) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400) fail("device response never offered");
    expect_host(RD_OWN, line_x, tag_h);
    tick(150);
    if (host_done(tag_h)) fail("host granted while the device response for its line waited");
    dev_rsp_hold = 1'b0;
    settle();
    if (host_response_edge(tag_h) <= device_response_edge(tag_d))
      fail("host granted before the device response transferred");
    close_case();
  endtask

  // A device read that hits a shared line takes no pending entry, so only its
  // in-flight entry keeps a host RdOwn of the line waiting while DoneShared
  // waits on dev_rsp_ready.
  task automatic case_shared_rsp_before_grant();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    int waited;
    case_begin("shared_rsp_before_grant");
    clear_logs();
    line_x = make_line(3, 91, 'h548);
    host_op(RD_SHARED, line_x);
    dev_rsp_hold = 1'b1;
    expect_device(DEV_READ, line_x, tag_d);
    waited = 0;
    while (!(dev_rsp_valid && dev_rsp_data[13:0] == tag_d) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400) fail("DoneShared never offered");
    expect_host(RD_OWN, line_x, tag_h);
    tick(150);
    if (host_done(tag_h)) fail("host granted exclusive while DoneShared for its line waited");
    dev_rsp_hold = 1'b0;
    settle();
    if (host_response_edge(tag_h) <= device_response_edge(tag_d))
      fail("host granted before the device response transferred");
    close_case();
  endtask

  task automatic case_protocol_errors();
    bit [33:0] line_x;
    bit [13:0] tag_d;
    bit [6:0] id;
    case_begin("protocol_errors");
    clear_logs();
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b0, "protocol_error before the case");

    host.raw_ack({2'd3, 9'd0, 7'h7F, 12'd0, 34'h0});
    tick(40);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "BIAck naming no back-invalidate");
    reg_write(REG_CONTROL, 32'h4);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b0, "protocol_error after its clear");

    // an acknowledgement with tag bits [15:7] set is ignored
    malformed_ack(make_line(1, 95, 'h560), 1'b0);
    // reserved metadata status is taken as unreadable
    device_op(DEV_READ, make_line(1, 96, 'h561), 2);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "reserved metadata status");
    reg_write(REG_CONTROL, 32'h4);
    device_op(DEV_WRITE, make_line(1, 96, 'h562), 3);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "reserved metadata status 3");
    reg_write(REG_CONTROL, 32'h4);

    // a wrong seq is reported and the response still used
    memory.next_bad_seq = 1'b1;
    device_op(DEV_READ, make_line(1, 96, 'h563));
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "metadata response with a wrong seq");
    reg_write(REG_CONTROL, 32'h4);

    // unreadable is no protocol error
    device_op(DEV_WRITE, make_line(1, 96, 'h564), 1);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b0, "unreadable metadata status");

    // a response for an entry with no read open is reported and changes nothing
    memory.unsolicited(2'd1, 5'd3, cycle);
    tick(40);
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "metadata response for an entry with no read open");
    reg_write(REG_CONTROL, 32'h4);
    device_op(DEV_READ, make_line(1, 96, 'h566));

    // an acknowledgement naming another line is ignored
    malformed_ack(make_line(1, 97, 'h565), 1'b1);
    close_case();
  endtask

  // Sends one malformed acknowledgement for an open back-invalidate, checks
  // that it is reported and ignored, then acknowledges properly.
  task automatic malformed_ack(bit [33:0] line_x, bit wrong_line);
    bit [13:0] tag_d;
    bit [6:0] id;
    string what;
    what = wrong_line ? "BIAck naming another line" : "BIAck with tag bits [15:7] set";
    host_op(RD_OWN, line_x);
    host.hold_acks = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_d, 0, 1'b0);
    wait_bi(line_x, 600, "device write of X");
    id = bi_log[bi_log.size() - 1].data[59:53];
    if (wrong_line) host.raw_ack({2'd3, 9'd0, id, 12'd0, line_x ^ 34'h400});
    else host.raw_ack({2'd3, 9'h001, id, 12'd0, line_x});
    tick(150);
    if (device_done(tag_d)) fail($sformatf("%s completed the back-invalidate", what));
    expect_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, what);
    reg_write(REG_CONTROL, 32'h4);
    host.hold_acks = 1'b0;
    model_update(line_x);
    settle();
    if (!device_done(tag_d)) fail($sformatf("the proper BIAck after a %s did not complete the back-invalidate", what));
  endtask

  task automatic case_bist_refused();
    bit [33:0] line_x;
    bit [13:0] tag_d;
    bit [15:0] tag_h;
    case_begin("bist_refused");
    clear_logs();
    line_x = make_line(2, 99, 'h580);
    host_op(RD_OWN, line_x);
    host.hold_acks = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_d, 0, 1'b0);
    wait_bi(line_x, 600, "device write of X");
    reg_write(REG_CONTROL, 32'h1);
    expect_status_bit(STATUS_BIST_REFUSED, 1'b1, "BIST start with a back-invalidate open");
    expect_status_bit(STATUS_BIST_BUSY, 1'b0, "BIST start with a back-invalidate open");
    expect_status_bit(STATUS_BIST_DONE, 1'b0, "BIST start with a back-invalidate open");
    expect_host(RD_SHARED, make_line(3, 99, 'h581), tag_h);
    wait_host(tag_h, 600, "lookup after a refused BIST start");
    host.hold_acks = 1'b0;
    model_update(line_x);
    settle();
    reg_write(REG_CONTROL, 32'h8);
    expect_status_bit(STATUS_BIST_REFUSED, 1'b0, "bist_refused after its clear");
    expect_status_bit(STATUS_TRACKING_LOST, 1'b0, "tracking_lost after a refused BIST start");
    close_case();
  endtask

  // SHARED-HIT STREAMS
  longint plru_used[4][64];

  function automatic bit line_free(bit [33:0] line);
    return !host.line_busy(line) && !device.line_busy(line);
  endfunction

  function automatic bit plru_recent(bit [33:0] line);
    return cycle - plru_used[line[1:0]][line[9:4]] < 16;
  endfunction

  // Fifteen back-invalidates are left open in slice 0 while both ports offer
  // hits to every slice; the pending table is not on the hit path.
  task automatic case_hits_with_full_pending();
    bit [33:0] held_lines[$];
    bit [33:0] pool_lines[$];
    bit [33:0] line;
    bit [15:0] tag;
    bit [13:0] device_tag;
    longint host_start;
    longint device_start;
    real host_rate;
    real device_rate;
    int window;
    case_begin("hits_with_full_pending");
    clear_logs();
    for (int set = 128; set < 192; set++)
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 2; t++) begin
          line = make_line(s, set, 'h600 + t);
          pool_lines.push_back(line);
          expect_host(RD_SHARED, line, tag);
        end
    settle(20000);
    for (int i = 0; i < 15; i++) begin
      held_lines.push_back(make_line(0, 100 + i, 'h700));
      expect_host(RD_OWN, held_lines[i], tag);
    end
    settle();

    host.hold_acks = 1'b1;
    foreach (held_lines[i]) expect_device(DEV_WRITE, held_lines[i], device_tag, 0, 1'b0);
    foreach (held_lines[i]) wait_bi(held_lines[i], 3000, "back-invalidates that fill the pending table");
    note($sformatf("hits_with_full_pending: %0d back-invalidates open in slice 0", host.acks.size()));

    logging = 1'b0;
    window = 2000;
    host_start = host_requests;
    device_start = device_requests;
    repeat (window) begin
      while (host.queue.size() < 2) begin
        line = pool_lines[rng.range(0, pool_lines.size() - 1)];
        if (line_free(line) && !plru_recent(line)) begin
          plru_used[line[1:0]][line[9:4]] = cycle;
          expect_host(RD_SHARED, line, tag);
        end
      end
      while (device.queue.size() < 2) begin
        line = pool_lines[rng.range(0, pool_lines.size() - 1)];
        if (line_free(line)) expect_device(DEV_READ, line, device_tag);
      end
      tick();
    end
    host_rate = real'(host_requests - host_start) * 1000.0 / real'(window);
    device_rate = real'(device_requests - device_start) * 1000.0 / real'(window);
    note($sformatf("hits_with_full_pending: host %0.1f and device %0.1f lookups per 1000 cycles", host_rate, device_rate));
    if (host_rate < 990.0 || device_rate < 990.0) fail("hits slowed by a nearly full pending table");
    while (host.queue.size() != 0 || device.queue.size() != 0) tick();
    tick(100);
    logging = 1'b1;
    host.hold_acks = 1'b0;
    foreach (held_lines[i]) model_update(held_lines[i]);
    settle(20000);
    close_case();
  endtask

  // Every way of a full set is held by an open back-invalidate, so a host
  // miss in the set has no victim and must wait for an update.
  task automatic case_victims_all_held();
    bit [33:0] lines[$];
    bit [15:0] tag;
    bit [15:0] tag_y;
    bit [13:0] device_tag;
    bit [33:0] line_y;
    bit [33:0] acked;
    snoop_ref::result_t result;
    case_begin("victims_all_held");
    clear_logs();
    for (int t = 0; t < 8; t++) begin
      lines.push_back(make_line(3, 110, 'h720 + t));
      expect_host(RD_OWN, lines[t], tag);
    end
    settle();
    host.hold_acks = 1'b1;
    foreach (lines[t]) expect_device(DEV_WRITE, lines[t], device_tag, 0, 1'b0);
    foreach (lines[t]) wait_bi(lines[t], 2000, "back-invalidates of the whole set");
    line_y = make_line(3, 110, 'h730);
    tag_y = host.request(RD_SHARED, {12'd0, line_y});
    tick(200);
    if (host_done(tag_y)) fail("host miss answered while every way of its set was held");

    // one acknowledgement frees one way, which the waiting miss then takes
    host.hold_acks = 1'b0;
    while (host.acks.size() > 7) tick();
    host.hold_acks = 1'b1;
    acked = lines[0];
    foreach (lines[t]) begin
      bit waiting;
      waiting = 1'b0;
      foreach (host.acks[i]) if (host.acks[i].line == lines[t]) waiting = 1'b1;
      if (!waiting) acked = lines[t];
    end
    model_update(acked);
    result = model.host_lookup(RD_SHARED, line_y);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[tag_y] = result;
    wait_host(tag_y, 1000, "host miss after one update");
    host.hold_acks = 1'b0;
    foreach (lines[t]) if (lines[t] != acked) model_update(lines[t]);
    settle();
    close_case();
  endtask

  // Lookups parked behind one line are replayed in arrival order: a host
  // RdOwn and then a device Read wait behind a back-invalidate.
  task automatic case_park_order();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_first;
    bit [13:0] tag_second;
    snoop_ref::result_t result;
    case_begin("park_order");
    clear_logs();
    line_x = make_line(1, 112, 'h740);
    host_op(RD_OWN, line_x);
    host.hold_acks = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_first, 0, 1'b0);
    wait_bi(line_x, 600, "device write of X");
    tag_h = host.request(RD_OWN, {12'd0, line_x});
    tick(40);
    tag_second = device.request(DEV_READ, {14'd0, line_x});
    tick(60);
    if (host_done(tag_h) || device_done(tag_second)) fail("a parked lookup was answered before the acknowledgement");
    model_update(line_x);
    result = model.host_lookup(RD_OWN, line_x);
    host_expect[tag_h] = result;
    result = model.device_lookup(DEV_READ, line_x);
    device_expect[tag_second] = result;
    model_update(line_x);
    host.hold_acks = 1'b0;
    settle();
    if (!(device_response_edge(tag_first) < host_response_edge(tag_h) &&
          host_response_edge(tag_h) < bi_edge_after(line_x, host_response_edge(tag_h))))
      fail("parked lookups were not replayed in arrival order");
    close_case();
  endtask

  function automatic longint bi_edge_after(bit [33:0] line, longint after);
    foreach (bi_log[i]) if (bi_log[i].data[33:0] == line && bi_log[i].at > after) return bi_log[i].at;
    return -1;
  endfunction

  // The host evicts X while BI(X) waits on host_bi_ready: the Evict parks
  // and, replayed after the update, misses and clears the metadata again.
  task automatic case_evict_under_bi();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    snoop_ref::result_t result;
    int waited;
    case_begin("evict_under_bi");
    clear_logs();
    line_x = make_line(2, 113, 'h750);
    host_op(RD_OWN, line_x);
    host_bi_hold = 1'b1;
    expect_device(DEV_WRITE, line_x, tag_d, 0, 1'b0);
    waited = 0;
    while (!(host_bi_valid && host_bi_data[33:0] == line_x) && waited < 600) begin
      tick();
      waited++;
    end
    if (waited >= 600) fail("back-invalidate never offered");
    tag_h = host.request(EVICT, {12'd0, line_x});
    tick(60);
    if (host_done(tag_h)) fail("Evict answered before the back-invalidate was taken");
    model_update(line_x);
    result = model.host_lookup(EVICT, line_x);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[tag_h] = result;
    host_bi_hold = 1'b0;
    settle();
    close_case();
  endtask

  // Back-to-back host lookups to one set and to the sets of one PLRU word:
  // each must see the write-back of the one before it.
  task automatic case_same_set_stream();
    bit [15:0] tag;
    bit [1:0] ops[$];
    bit [33:0] lines[$];
    case_begin("same_set_stream");
    clear_logs();
    for (int t = 0; t < 8; t++) begin
      ops.push_back((t % 2 == 0) ? RD_OWN : RD_SHARED);
      lines.push_back(make_line(2, 120, 'h760 + t));
    end
    ops.push_back(RD_SHARED); lines.push_back(make_line(2, 120, 'h763));
    ops.push_back(RD_OWN);    lines.push_back(make_line(2, 120, 'h768));
    ops.push_back(RD_SHARED); lines.push_back(make_line(2, 120, 'h769));
    ops.push_back(EVICT);     lines.push_back(make_line(2, 120, 'h765));
    ops.push_back(RD_SHARED); lines.push_back(make_line(2, 120, 'h76A));
    ops.push_back(RD_OWN);    lines.push_back(make_line(2, 120, 'h760));
    ops.push_back(RD_SHARED); lines.push_back(make_line(2, 120, 'h76B));
    for (int i = 0; i < 24; i++) begin
      ops.push_back((i % 3 == 0) ? RD_OWN : RD_SHARED);
      lines.push_back(make_line(2, 124 + i % 4, 'h770 + i / 4));
    end
    foreach (ops[i]) begin
      if (ops[i] == EVICT && host.state_of(lines[i]) == 2'd0) ops[i] = RD_SHARED;
      expect_host(ops[i], lines[i], tag);
    end
    settle();
    close_case();
  endtask

  // A second lookup to X reaches the slice around the cycle in which the
  // entry that owns X ends (its device response transfers). Whether it parks
  // or not, it must be answered, after that response.
  task automatic case_park_race();
    bit [33:0] line_x;
    bit [15:0] tag_h;
    bit [13:0] tag_d;
    bit [13:0] tag_second;
    int waited;
    int index;
    case_begin("park_race");
    index = 0;
    for (int offset = -12; offset <= 12; offset++) begin
      for (int second_host = 0; second_host < 2; second_host++) begin
        clear_logs();
        line_x = make_line(index % 4, 210 + index / 4, 'h7A0 + index);
        index++;
        host_op(RD_OWN, line_x);
        dev_rsp_hold = 1'b1;
        expect_device(DEV_WRITE, line_x, tag_d);
        waited = 0;
        while (!(dev_rsp_valid && dev_rsp_data[13:0] == tag_d) && waited < 600) begin
          tick();
          waited++;
        end
        if (waited >= 600) fail("device response never offered");
        if (offset < 0) begin
          if (second_host) expect_host(RD_SHARED, line_x, tag_h);
          else expect_device(DEV_READ, line_x, tag_second);
          tick(-offset);
          dev_rsp_hold = 1'b0;
        end else begin
          dev_rsp_hold = 1'b0;
          tick(offset);
          if (second_host) expect_host(RD_SHARED, line_x, tag_h);
          else expect_device(DEV_READ, line_x, tag_second);
        end
        settle(3000);
        if (!all_quiet()) begin
          fail($sformatf("second lookup %0d cycles from the end of the entry never answered", offset));
          recover();
        end
      end
    end

    // A device read misses, refetches none and its Done is taken at once; a
    // host read of the line follows 0 to 40 cycles behind, so one of them
    // meets the entry in the edge at which its transfer report ends it.
    for (int offset = 0; offset <= 40; offset++) begin
      clear_logs();
      line_x = make_line(offset % 4, 223 + offset / 4, 'h7E0 + offset);
      expect_device(DEV_READ, line_x, tag_d);
      tick(offset);
      expect_host(RD_SHARED, line_x, tag_h);
      settle(3000);
      if (!all_quiet()) begin
        fail($sformatf("host read %0d cycles behind a device miss never answered", offset));
        recover();
      end
    end
    close_case();
  endtask

  // Host lookups whose order in their slice the bench cannot fix are given
  // to the model once they have ended, in the order of their responses. That
  // is the order in which the slice ended them and touched the PLRU.
  function automatic void predict_in_response_order(bit [15:0] tags[$]);
    snoop_ref::result_t result;
    bit waiting[bit [15:0]];
    bit [15:0] tag;
    foreach (tags[i]) waiting[tags[i]] = 1'b1;
    foreach (host_log[i]) begin
      tag = host_log[i].data[29:14];
      if (!waiting.exists(tag)) continue;
      waiting.delete(tag);
      result = model.host_lookup(host_log[i].op, host_log[i].line[33:0]);
      foreach (model.meta_out[j]) expected_meta.push_back(model.meta_out[j]);
      if (host_log[i].data[31:30] != result.code || host_log[i].data[13:12] != result.prior ||
          host_log[i].data[11] != result.hit || host_log[i].data[10] != result.corrected)
        fail($sformatf("host tag %h op %0d line %s: code %0d prior %0d hit %0d corrected %0d, model %0d %0d %0d %0d",
                       tag, host_log[i].op, line_text(host_log[i].line[33:0]), host_log[i].data[31:30],
                       host_log[i].data[13:12], host_log[i].data[11], host_log[i].data[10],
                       result.code, result.prior, result.hit, result.corrected));
    end
    foreach (waiting[t]) fail($sformatf("no response for host tag %h", t));
  endfunction

  // The pending table of slice 0 is full of open back-invalidates. Host
  // reads of those lines must park and find no entry, so they wait in the
  // retry buffer, and host hits in the same sets and PLRU words follow each.
  // Once the retry buffer is full the slice may stop taking lookups, so the
  // hits may wait too; nothing may be dropped.
  task automatic case_retry_overflow();
    bit [33:0] held_lines[$];
    bit [33:0] hit_lines[$];
    bit [15:0] tag;
    bit [15:0] parked_tags[$];
    bit [15:0] served_tags[$];
    bit [13:0] device_tag;
    case_begin("retry_overflow");
    clear_logs();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      held_lines.push_back(make_line(0, 236 + i, 'h800 + i));
      hit_lines.push_back(make_line(0, 236 + i, 'h810 + i));
      expect_host(RD_OWN, held_lines[i], tag);
      expect_host(RD_SHARED, hit_lines[i], tag);
    end
    settle();
    host.hold_acks = 1'b1;
    foreach (held_lines[i]) expect_device(DEV_WRITE, held_lines[i], device_tag, 0, 1'b0);
    foreach (held_lines[i]) wait_bi(held_lines[i], 3000, "back-invalidates that fill the pending table");
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      parked_tags.push_back(host.request(RD_SHARED, {12'd0, held_lines[i]}));
      served_tags.push_back(parked_tags[i]);
      served_tags.push_back(host.request(RD_SHARED, {12'd0, hit_lines[i]}));
    end
    tick(1000);
    foreach (parked_tags[i]) if (host_done(parked_tags[i])) fail("read of a line under back-invalidate answered early");
    host.hold_acks = 1'b0;
    foreach (held_lines[i]) model_update(held_lines[i]);
    wait_quiet(20000);
    predict_in_response_order(served_tags);
    check_meta();
    check_expectations_met();
    close_case();
  endtask

  // The metadata port is held for 1500 cycles while host misses spill and
  // Evicts miss: the slice must hold lookups back, not drop a message.
  task automatic case_meta_backpressure();
    bit [15:0] tag;
    bit [33:0] line;
    case_begin("meta_backpressure");
    clear_logs();
    for (int set = 0; set < 4; set++)
      for (int t = 0; t < 8; t++) expect_host(RD_OWN, make_line(1, 192 + set, 'h820 + t), tag);
    settle();
    meta_req_hold = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int set = 0; set < 4; set++) begin
        line = make_line(1, 192 + set, 'h830 + 8 * round + set);
        expect_host(round % 2 == 0 ? RD_SHARED : RD_OWN, line, tag);
        // the line spilled by the round before, which the host still holds
        if (round > 0) expect_host(EVICT, make_line(1, 192 + set, 'h820 + round), tag);
      end
    end
    tick(1500);
    meta_req_hold = 1'b0;
    settle(20000);
    close_case();
  endtask

  // Forty device misses to one slice at full rate: the pending table fills,
  // the rest wait in the retry buffer, and every one ends as Done.
  task automatic case_pending_overflow();
    bit [13:0] device_tag;
    case_begin("pending_overflow");
    clear_logs();
    for (int i = 0; i < 40; i++) expect_device((i % 3 == 0) ? DEV_WRITE : DEV_READ, make_line(0, 150 + i, 'h780), device_tag);
    settle(8000);
    close_case();
  endtask

  // Tags elsewhere stay below bit 12, so the upper check-bit terms of the
  // ways are never exercised. Two sets on each slice are filled with tags of
  // all ones and of alternating bits, and a ninth miss decodes all eight ways.
  task automatic case_wide_tags();
    bit [15:0] tag;
    case_begin("wide_tags");
    clear_logs();
    for (int slice = 0; slice < 4; slice++) begin
      for (int t = 0; t < 9; t++) begin
        expect_host((t % 2 == 0) ? RD_OWN : RD_SHARED, make_line(slice, 252, 'hFFFFF0 + t), tag);
        expect_host((t % 2 == 0) ? RD_SHARED : RD_OWN, make_line(slice, 255, ((t % 2 == 0) ? 'hAAAAA0 : 'h555550) + t), tag);
      end
    end
    settle();
    expect_counters("wide_tags");
    close_case();
  endtask

  // Each set of retry_overflow holds its reread line in way 0 and its hit
  // line in way 1. Six more misses fill ways 2 to 7, so the PLRU victim of
  // the next miss is whichever of the two was touched first, which depends
  // on whether the hit passed the read while the read waited for a retry.
  task automatic case_retry_victims();
    bit [33:0] victims[$];
    bit [33:0] line;
    bit [15:0] tag;
    bit found;
    case_begin("retry_victims");
    clear_logs();
    for (int i = 0; i < PENDING_DEPTH; i++)
      if (model.tracked_state(make_line(0, 236 + i, 'h800 + i)) != 2'd1 ||
          model.tracked_state(make_line(0, 236 + i, 'h810 + i)) != 2'd1)
        fail($sformatf("bench: set %0d of slice 0 does not hold the lines of retry_overflow", 236 + i));
    for (int i = 0; i < PENDING_DEPTH; i++)
      for (int t = 0; t < 6; t++) expect_host(RD_SHARED, make_line(0, 236 + i, 'h880 + t), tag);
    settle();

    for (int i = 0; i < PENDING_DEPTH; i++) begin
      line = make_line(0, 236 + i, 'h886);
      victims.push_back(model.line_of(0, 236 + i, model.set_victim(line)));
      expect_host(RD_SHARED, line, tag);
    end
    wait_quiet();
    foreach (victims[i]) begin
      found = 1'b0;
      foreach (meta_log[j]) begin
        if (meta_log[j].data[47:46] == 2'd1 && meta_log[j].data[9:0] == victims[i][9:0]) begin
          found = 1'b1;
          if (meta_log[j].data[33:0] != victims[i])
            fail($sformatf("set %0d: the miss spilled %s, the model expects %s", 236 + i,
                           line_text(meta_log[j].data[33:0]), line_text(victims[i])));
        end
      end
      if (!found) fail($sformatf("set %0d: the miss spilled nothing", 236 + i));
    end
    check_meta();
    check_expectations_met();
    close_case();
  endtask

  // WORKLOAD
  int     slice_order[2][4];
  int     slice_position[2] = '{4, 4};
  longint mix_host[4] = '{0, 0, 0, 0};
  longint mix_device[3] = '{0, 0, 0};

  function automatic int next_slice(int port, int first = 0);
    int pick;
    int swap;
    int span;
    span = 4 - first;
    if (slice_position[port] >= span) begin
      for (int i = 0; i < span; i++) slice_order[port][i] = first + i;
      for (int i = span - 1; i > 0; i--) begin
        pick = rng.range(0, i);
        swap = slice_order[port][i];
        slice_order[port][i] = slice_order[port][pick];
        slice_order[port][pick] = swap;
      end
      slice_position[port] = 0;
    end
    return slice_order[port][slice_position[port]++];
  endfunction

  // mix: 98.5% RdShared hits, 0.5% RdOwn of shared lines, 0.5% Evict,
  // 0.5% RdShared of lines not held (refills)
  function automatic void workload_host_request(int first_slice);
    bit [33:0] line;
    int slice;
    int roll;
    int op;
    bit [1:0] state;
    slice = next_slice(0, first_slice);
    roll = rng.range(0, 999);
    for (int attempt = 0; attempt < 48; attempt++) begin
      line = make_line(slice, rng.range(0, 255), 'h100 + rng.range(0, 3));
      if (!line_free(line) || plru_recent(line)) continue;
      state = host.state_of(line);
      op = -1;
      if (roll < 5) begin
        if (state != 2'd0) op = 2;
      end else if (roll < 10) begin
        if (state == 2'd1) op = 1;
      end else if (roll < 15) begin
        if (state == 2'd0) op = 3;
      end else if (state != 2'd0 || attempt > 40) begin
        op = 0;
      end
      if (op >= 0) begin
        plru_used[slice][line[9:4]] = cycle;
        mix_host[op]++;
        void'(host.request((op == 3) ? RD_SHARED : 2'(op), {12'd0, line}));
        return;
      end
    end
  endfunction

  // mix: 50% Read of host-shared lines, 49.7% Read or Write of lines the host
  // never held (refetch, Done), 0.3% Write of a host-held line
  function automatic void workload_device_request(int first_slice, int miss_slice, int per_mille_shared);
    bit [33:0] line;
    int slice;
    int roll;
    roll = rng.range(0, 999);
    if (roll >= per_mille_shared + 3) begin
      slice = (miss_slice >= 0) ? miss_slice : next_slice(1, first_slice);
      for (int attempt = 0; attempt < 16; attempt++) begin
        line = make_line(slice, rng.range(0, 255), 'h800 + rng.range(0, 63));
        if (!device.line_busy(line)) begin
          mix_device[1]++;
          void'(device.request(rng.chance(500) ? DEV_READ : DEV_WRITE, {14'd0, line}));
          return;
        end
      end
      return;
    end
    slice = next_slice(1, first_slice);
    for (int attempt = 0; attempt < 48; attempt++) begin
      line = make_line(slice, rng.range(0, 255), 'h100 + rng.range(0, 3));
      if (!line_free(line)) continue;
      if (roll < 3 && host.state_of(line) != 2'd0) begin
        mix_device[2]++;
        void'(device.request(DEV_WRITE, {14'd0, line}));
        return;
      end
      if (roll >= 3 && host.state_of(line) == 2'd1) begin
        mix_device[0]++;
        void'(device.request(DEV_READ, {14'd0, line}));
        return;
      end
    end
  endfunction

  task automatic fill_host_lines(int first_slice, int tags);
    int total;
    int index;
    int slices;
    slices = 4 - first_slice;
    total = slices * 256 * tags;
    index = 0;
    while (index < total) begin
      while (host.queue.size() < 4 && index < total) begin
        // a stride of 5 sets keeps each PLRU word out of the write-back window
        void'(host.request(RD_SHARED, {12'd0, make_line(first_slice + index % slices, (5 * (index / slices)) % 256,
                                                        'h100 + index / (slices * 256))}));
        index++;
      end
      tick();
    end
    wait_quiet(40000);
  endtask

  task automatic test_workload();
    longint host_start;
    longint device_start;
    longint bi_start;
    longint meta_start;
    int warm;
    int window;
    int hit_cycles;
    real host_rate;
    real device_rate;
    real bi_percent;
    real meta_rate;
    memory.latency_low = 24;
    memory.latency_high = 24;
    start_up();
    clear_tracking_lost();

    case_begin("hit_latency");
    check_hit_bound = 1'b1;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++) host_op(RD_SHARED, make_line(s, 200 + i, 'h0FF));
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++) host_op(RD_SHARED, make_line(s, 200 + i, 'h0FF));
    check_hit_bound = 1'b0;
    hit_cycles = worst_hit_latency;
    case_end();

    case_begin("workload");
    logging = 1'b0;
    fill_host_lines(0, 4);
    warm = 1000;
    window = 20000;
    repeat (warm) begin
      while (host.queue.size() < 2) workload_host_request(0);
      while (device.queue.size() < 2) workload_device_request(0, -1, 500);
      tick();
    end
    host_start = host_requests;
    device_start = device_requests;
    bi_start = bis_seen;
    meta_start = meta_requests;
    mix_host = '{0, 0, 0, 0};
    mix_device = '{0, 0, 0};
    repeat (window) begin
      while (host.queue.size() < 2) workload_host_request(0);
      while (device.queue.size() < 2) workload_device_request(0, -1, 500);
      tick();
    end
    host_rate = real'(host_requests - host_start) * 1000.0 / real'(window);
    device_rate = real'(device_requests - device_start) * 1000.0 / real'(window);
    bi_percent = real'(bis_seen - bi_start) * 100.0 / real'(window);
    meta_rate = real'(meta_requests - meta_start) / real'(window);
    wait_quiet(40000);

    $display("WORKLOAD memory latency %0d cycles, %0d-cycle window after a fill of 4096 host lines and %0d cycles of warm-up",
             memory.latency_low, window, warm);
    $display("WORKLOAD host offers a request every cycle: RdShared hits %0d, RdOwn of shared lines %0d, Evict %0d, RdShared refills %0d",
             mix_host[0], mix_host[1], mix_host[2], mix_host[3]);
    $display("WORKLOAD device offers a request every cycle: Read of host-shared lines %0d, misses on lines the host never held %0d, Write of host-held lines %0d",
             mix_device[0], mix_device[1], mix_device[2]);
    $display("WORKLOAD lines spread evenly over the four slices; no line, and no PLRU word within 16 cycles, is offered twice while open");
    $display("WORKLOAD back-invalidates %0.3f%% of cycles (limit 0.5%%), metadata requests %0.3f a cycle (limit 0.8)",
             bi_percent, meta_rate);
    if (bi_percent >= 0.5) fail("workload outside its definition: back-invalidates at 0.5% of cycles or more");
    if (meta_rate >= 0.8) fail("workload outside its definition: 0.8 metadata requests a cycle or more");
    $display("FIGURE host_lookups_per_kcycle %0.1f", host_rate);
    $display("FIGURE device_lookups_per_kcycle %0.1f", device_rate);
    $display("FIGURE host_hit_cycles %0d", hit_cycles);
    if (host_rate < 990.0) fail("host lookups under 990 per 1000 cycles");
    if (device_rate < 990.0) fail("device lookups under 990 per 1000 cycles");
    if (hit_cycles == 0) fail("no host hit was measured");

    // ownership probe: device writes to lines that the host holds
    for (int i = 0; i < 64; i++) begin
      bit [33:0] line;
      line = make_line(i % 4, rng.range(0, 255), 'h100 + rng.range(0, 3));
      if (host.state_of(line) != 2'd0) void'(device.request(DEV_WRITE, {14'd0, line}));
    end
    wait_quiet(20000);
    u_bi_count.expect_count("BI_COUNT after the workload");
    case_end();
  endtask

  // HOT SLICE
  task automatic test_hotslice();
    longint host_start[4];
    longint device_start[4];
    longint done_start[4];
    int window;
    real rate;
    memory.latency_low = 24;
    memory.latency_high = 24;
    start_up();
    clear_tracking_lost();
    case_begin("hotslice");
    logging = 1'b0;
    fill_host_lines(1, 2);
    repeat (1000) begin
      while (host.queue.size() < 2) workload_host_request(1);
      while (device.queue.size() < 2) workload_device_request(1, 0, 497);
      tick();
    end
    window = 10000;
    for (int s = 0; s < 4; s++) begin
      host_start[s] = host_by_slice[s];
      device_start[s] = device_by_slice[s];
      done_start[s] = device_done_by_slice[s];
    end
    repeat (window) begin
      while (host.queue.size() < 2) workload_host_request(1);
      while (device.queue.size() < 2) workload_device_request(1, 0, 497);
      tick();
    end
    $display("HOTSLICE device misses all on slice 0 (half the device requests, memory latency %0d cycles); host hits and device shared reads on slices 1 to 3",
             memory.latency_low);
    for (int s = 0; s < 4; s++) begin
      rate = real'(device_by_slice[s] - device_start[s]) * 1000.0 / real'(window);
      $display("HOTSLICE slice %0d: host %0.1f, device %0.1f lookups per 1000 cycles, device responses %0.1f", s,
               real'(host_by_slice[s] - host_start[s]) * 1000.0 / real'(window), rate,
               real'(device_done_by_slice[s] - done_start[s]) * 1000.0 / real'(window));
      if (device_by_slice[s] == device_start[s]) fail($sformatf("no device lookup reached slice %0d", s));
      if (s > 0 && host_by_slice[s] == host_start[s]) fail($sformatf("no host lookup reached slice %0d", s));
    end
    $display("HOTSLICE host total %0.1f per 1000 cycles",
             real'(host_by_slice[1] + host_by_slice[2] + host_by_slice[3] - host_start[1] - host_start[2] - host_start[3]) * 1000.0 / real'(window));
    wait_quiet(60000);
    case_end();
  endtask

  // BIST
  function automatic int fault_bit_of(string name);
    int slice;
    int macro;
    slice = -1;
    macro = -1;
    for (int i = 0; i + 5 < name.len(); i++) begin
      if (name.substr(i, i + 4) == "slice" && name.getc(i + 5) >= "0" && name.getc(i + 5) <= "3")
        slice = int'(name.getc(i + 5)) - 48;
    end
    // tag macro number right after "tag", or after "tag[" in a generate name
    for (int i = 0; i + 3 < name.len(); i++) begin
      if (name.substr(i, i + 2) == "tag" && name.getc(i + 3) >= "0" && name.getc(i + 3) <= "3")
        macro = int'(name.getc(i + 3)) - 48;
      if (i + 4 < name.len() && name.substr(i, i + 3) == "tag[" && name.getc(i + 4) >= "0" && name.getc(i + 4) <= "3")
        macro = int'(name.getc(i + 4)) - 48;
    end
    for (int i = 0; i + 3 < name.len(); i++) if (name.substr(i, i + 3) == "plru") macro = 4;
    for (int i = 0; i + 4 < name.len(); i++) if (name.substr(i, i + 4) == "spill") return 20;
    for (int i = 0; i + 6 < name.len(); i++) if (name.substr(i, i + 6) == "refetch") return 21;
    if (slice < 0 || macro < 0) return -1;
    return 5 * slice + macro;
  endfunction

  task automatic test_bist(bit fault);
    string fault_name;
    int fault_bit;
    int value;
    bit [31:0] data;
    bit [31:0] expected_fail;
    bit [33:0] line_a;
    bit [33:0] line_b;
    bit [33:0] line_e;
    bit [15:0] tag;
    bit [13:0] device_tag;
    longint write_edge;
    longint read_edge;
    longint last_busy_edge;
    longint done_edge;
    longint bist_cycles;
    bit first_poll;
    int polls;
    int fault_slice;
    int good_slices[$];
    device_log_t entry;

    fault_bit = -1;
    if (fault) begin
      if (!$value$plusargs("bist_fault=%s", fault_name)) fail("bist_fault run without +bist_fault=NAME");
      fault_bit = fault_bit_of(fault_name);
      if ($value$plusargs("bist_fault_bit=%d", value)) fault_bit = value;
      if (fault_bit < 0 || fault_bit > 21) fail($sformatf("no BIST_FAIL bit for fault %s", fault_name));
      note($sformatf("BIST with a stuck bit in %s, BIST_FAIL bit %0d", fault_name, fault_bit));
    end
    expected_fail = (fault_bit >= 0) ? (32'd1 << fault_bit) : 32'd0;

    // lookups stay off a faulty slice, whose macro keeps its stuck bit after BIST
    fault_slice = (fault_bit >= 0 && fault_bit < 20) ? fault_bit / 5 : -1;
    for (int s = 0; s < 4; s++) if (s != fault_slice) good_slices.push_back(s);

    start_up();
    clear_tracking_lost();
    case_begin("bist_credits_held");
    clear_logs();
    line_a = make_line(good_slices[0], 7, 'hB00);
    line_b = make_line(good_slices[1], 8, 'hB01);
    line_e = make_line(good_slices[2], 9, 'hB02);
    host_op(RD_OWN, line_a);
    host_op(RD_SHARED, line_b);
    host_op(RD_OWN, line_e);
    if (host.credits != 8) fail($sformatf("host holds %0d credits before BIST, expected 8", host.credits));

    meta_seq_known = 1'b0;
    write_edge = cycle;
    watch_bist_ready();
    reg_write(REG_CONTROL, 32'h1);
    bist_window = 1'b1;
    model.bist_done();

    // requests on held credits and a device request, all served after BIST
    tick(50);
    expect_host(RD_SHARED, make_line(good_slices[0], 10, 'hB03), tag);
    expect_host(RD_OWN, line_a, tag);
    expect_host(RD_SHARED, make_line(good_slices[2], 11, 'hB04), tag);
    // its back-invalidate ends in a WriteClear, which a faulty queue would corrupt
    if (!(fault && fault_slice < 0)) expect_device(DEV_READ, line_e, device_tag);

    first_poll = 1'b1;
    polls = 0;
    last_busy_edge = cycle;
    done_edge = 0;
    while (done_edge == 0) begin
      read_edge = cycle;
      reg_read(REG_STATUS, data);
      polls++;
      if (first_poll) begin
        if (!data[STATUS_BIST_BUSY] || data[STATUS_BIST_DONE]) fail($sformatf("STATUS %h right after the BIST start", data));
        if (data[STATUS_BIST_REFUSED]) fail("BIST start refused while idle");
        first_poll = 1'b0;
      end
      if (data[STATUS_BIST_DONE]) done_edge = cycle;
      else last_busy_edge = read_edge;
      if (cycle - write_edge > 9000) begin
        fail("BIST did not end within 9000 cycles");
        break;
      end
    end
    bist_window = 1'b0;
    bist_cycles = done_edge - write_edge;
    $display("BIST done seen after %0d cycles (%0d polls); the count runs from the write's start to the end of the first read that saw bist_done, so it bounds the march from above",
             bist_cycles, polls);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > 6000) fail($sformatf("BIST took %0d cycles, bound 6000", bist_cycles));
    if (data[STATUS_BIST_BUSY]) fail("bist_busy still set with bist_done");
    if (data[STATUS_BIST_PASS] != !fault) fail($sformatf("bist_pass %0d", data[STATUS_BIST_PASS]));
    if (!data[STATUS_TRACKING_LOST]) fail("tracking_lost clear after BIST");
    expect_register(REG_BIST_FAIL, 32'h003F_FFFF, expected_fail, "BIST_FAIL");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after BIST");

    settle(20000);
    foreach (device_log[i]) begin
      entry = device_log[i];
      if (entry.data[13:0] == device_tag && entry.accepted < last_busy_edge + 256)
        fail("device request accepted before the initialization after BIST could have ended");
    end
    if (host.credits != 8) fail($sformatf("host holds %0d credits after BIST, expected 8", host.credits));
    check_bist_ready();
    case_end();

    case_begin("traffic_after_bist");
    if (fault && fault_slice < 0) begin
      // a stuck bit in a queue macro would corrupt the metadata traffic
      note("traffic after BIST not run: the faulty macro is a queue of the top");
    end else begin
      flush_host_with_model();
      clear_tracking_lost();
      pool.delete();
      foreach (good_slices[i])
        for (int set = 24; set < 26; set++)
          for (int t = 0; t < 10; t++) pool.push_back(make_line(good_slices[i], set, 'hB40 + t));
      repeat (40) random_exact_op();
    end
    case_end();
  endtask

  // ECC
  task automatic inject(int slice, int macro, bit double_error, int bit_a, int bit_b);
    reg_write(REG_ERR_INJECT, {14'd0, 6'(bit_b), 6'(bit_a), 2'(macro), 2'(slice), double_error, 1'b1});
    model.arm_injection(2'(slice), 2'(macro), double_error, 6'(bit_a), 6'(bit_b));
    expect_register(REG_ERR_INJECT, 32'h1, 32'h1, "ERR_INJECT arm before the tag write");
  endtask

  task automatic expect_counters(string what);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'(model.corrected_count), {what, ": ECC_CORRECTED"});
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'(model.uncorrectable_count), {what, ": ECC_UNCORRECTABLE"});
  endtask

  // POISON CLEAR OF A HELD LINE
  // A double error poisons the way of a line that the host holds exclusive.
  // After the clear no way names the line, so the device read that follows
  // must miss and, with tracking_lost set by the clear, back-invalidate it
  // before DoneAfterBI. Starts with tracking_lost clear and the host empty,
  // and ends so again.
  task automatic case_ecc_poison_clear_held_line();
    bit [33:0] held;
    bit [33:0] other;
    case_begin("ecc_poison_clear_held_line");
    clear_logs();
    held = make_line(3, 'hAA, 'h7A7A7A);
    other = make_line(3, 'hAA, 'h7B7B7B);

    // double error in way 0, written with the grant
    inject(3, 0, 1'b1, 5, 9);
    host_op(RD_OWN, held);
    if (model.tracked_way(held) != 0) fail($sformatf("bench: %s not in way 0", line_text(held)));

    // the next lookup of the set poisons way 0
    host_op(RD_SHARED, other);
    if (model.way_state[3]['hAA][0] != snoop_ref::POISONED || model.tracked_way(other) != 1)
      fail("bench: way 0 not poisoned or the second line not in way 1");
    if (host.state_of(held) != 2'd2) fail($sformatf("bench: the host does not hold %s exclusive", line_text(held)));

    reg_write(REG_POISON_CLEAR, {22'd0, 2'd3, 8'hAA});
    model.poison_clear(3, 'hAA);
    tick(100);
    device_op(DEV_READ, held);
    expect_status_bit(STATUS_TRACKING_LOST, model.tracking_lost, "tracking_lost after POISON_CLEAR");
    expect_counters("poisoned way of a held line");

    flush_host_with_model();
    clear_tracking_lost();

    // a clear of a set with no poisoned way sets it too
    reg_write(REG_POISON_CLEAR, {22'd0, 2'd3, 8'hAA});
    model.poison_clear(3, 'hAA);
    expect_status_bit(STATUS_TRACKING_LOST, model.tracking_lost, "tracking_lost after POISON_CLEAR of a clean set");
    clear_tracking_lost();
    case_end();
  endtask

  task automatic test_ecc();
    bit [33:0] line;
    start_up();
    clear_tracking_lost();
    case_ecc_poison_clear_held_line();

    case_begin("ecc_single");
    clear_logs();
    expect_counters("after reset");
    for (int s = 0; s < 4; s++) begin
      line = make_line(s, 14, 'hC50 + s);
      inject(s, 0, 1'b0, 7 + 9 * s, 0);
      host_op(RD_OWN, line);
      host_op(RD_SHARED, line);
      host_op(RD_SHARED, line);
      expect_counters($sformatf("slice %0d", s));
    end
    line = make_line(1, 10, 'hC00);
    inject(1, 0, 1'b0, 5, 0);
    host_op(RD_OWN, line);
    expect_register(REG_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT arm after the tag write");
    host_op(RD_SHARED, line);
    host_op(RD_SHARED, line);
    expect_counters("tag bit");

    line = make_line(1, 11, 'hC01);
    inject(1, 0, 1'b0, 24, 0);
    host_op(RD_OWN, line);
    device_op(DEV_READ, line);
    expect_counters("state bit, found by a device lookup");

    line = make_line(1, 12, 'hC02);
    inject(1, 0, 1'b0, 30, 0);
    host_op(RD_SHARED, line);
    host_op(RD_SHARED, line);
    expect_counters("check bit");

    host_op(RD_SHARED, make_line(1, 13, 'hC03));
    host_op(RD_SHARED, make_line(1, 13, 'hC04));
    inject(1, 1, 1'b0, 40, 0);
    host_op(RD_SHARED, make_line(1, 13, 'hC05));
    host_op(RD_SHARED, make_line(1, 13, 'hC03));
    expect_counters("partner way of the written word");

    // a double injection split over the two ways of a word: two corrected ways
    line = make_line(3, 15, 'hC06);
    inject(3, 0, 1'b1, 4, 36);
    host_op(RD_OWN, line);
    host_op(RD_SHARED, line);
    expect_counters("two corrected ways in one lookup");
    case_end();

    case_begin("ecc_double_poison");
    clear_logs();
    line = make_line(1, 20, 'hC10);
    inject(1, 0, 1'b1, 3, 17);
    host_op(RD_OWN, line);
    device_op(DEV_READ, line);
    expect_counters("double error found by a device lookup");
    device_op(DEV_READ, make_line(1, 20, 'hC11));
    host_op(RD_SHARED, make_line(1, 20, 'hC11));
    device_op(DEV_WRITE, make_line(1, 20, 'hC11));
    host_op(RD_SHARED, make_line(1, 20, 'hC11));
    host_op(RD_OWN, make_line(1, 20, 'hC12));
    reg_write(REG_POISON_CLEAR, {22'd0, 2'd1, 8'd20});
    model.poison_clear(1, 20);
    device_op(DEV_READ, make_line(1, 20, 'hC13));
    device_op(DEV_READ, make_line(1, 20, 'hC11));

    for (int t = 0; t < 4; t++) host_op(RD_SHARED, make_line(1, 21, 'hC20 + t));
    inject(1, 2, 1'b1, 1, 2);
    host_op(RD_SHARED, make_line(1, 21, 'hC24));
    host_op(RD_SHARED, make_line(1, 21, 'hC24));
    expect_counters("double error found by a host lookup");
    device_op(DEV_READ, make_line(1, 21, 'hC20));
    device_op(DEV_READ, make_line(1, 21, 'hC21));
    reg_write(REG_POISON_CLEAR, {22'd0, 2'd1, 8'd21});
    model.poison_clear(1, 21);
    device_op(DEV_READ, make_line(1, 21, 'hC21));
    device_op(DEV_READ, make_line(1, 21, 'hC30));
    case_end();

    case_begin("ecc_counters");
    expect_counters("before the clear");
    reg_write(REG_ECC_CORRECTED, 32'h0);
    reg_write(REG_ECC_UNCORR, 32'h0);
    model.corrected_count = 0;
    model.uncorrectable_count = 0;
    expect_counters("after the clear");
    line = make_line(2, 30, 'hC40);
    inject(2, 3, 1'b0, 63, 0);
    for (int t = 0; t < 7; t++) host_op(RD_SHARED, make_line(2, 30, 'hC40 + t));
    host_op(RD_SHARED, make_line(2, 30, 'hC40));
    expect_counters("slice 2 macro 3");
    case_end();
    case_ecc_every_bit();
  endtask

  // RANDOM
  task automatic random_exact_op();
    bit [33:0] line;
    bit [15:0] tag;
    bit [13:0] device_tag;
    int roll;
    line = pool_line();
    roll = rng.range(0, 999);
    if (roll < 120 && host.state_of(line) != 2'd0) expect_host(EVICT, line, tag);
    else if (roll < 330) expect_host(RD_OWN, line, tag);
    else if (roll < 550) expect_host(RD_SHARED, line, tag);
    else if (roll < 780) expect_device(DEV_READ, line, device_tag, rng.chance(30) ? 1 : 0);
    else if (roll < 900) expect_device(DEV_WRITE, line, device_tag, rng.chance(30) ? 1 : 0);
    else expect_device(DEV_RDOWN, line, device_tag, rng.chance(30) ? 1 : 0);
    settle();
  endtask

  task automatic test_random();
    longint host_start;
    longint device_start;
    longint bi_start;
    longint meta_start;
    memory.latency_low = 8;
    memory.latency_high = 60;
    host.ack_delay_low = 1;
    host.ack_delay_high = 40;
    start_up();
    clear_tracking_lost();
    build_pool(2, 4, 3, 10, 'h900);

    case_begin("random_exact");
    set_back_pressure(700);
    repeat (250) random_exact_op();
    case_end();

    case_begin("random_concurrent");
    logging = 1'b0;
    error_per_mille = 10;
    host_start = host_requests;
    device_start = device_requests;
    bi_start = bis_seen;
    meta_start = meta_requests;
    random_traffic(5000);
    error_per_mille = 0;
    wait_quiet(30000);
    note($sformatf("random_concurrent: %0d host and %0d device requests, %0d back-invalidates, %0d metadata requests",
                   host_requests - host_start, device_requests - device_start, bis_seen - bi_start,
                   meta_requests - meta_start));
    logging = 1'b1;
    case_end();

    case_begin("random_ownership_sweep");
    set_back_pressure(1000);
    clear_logs();
    sweep_pool_with_writes();
    case_end();
  endtask

  // RESETS
  real apb_transfer_ns = 0.0;

  // length of an undisturbed core-register read, for the sweeps
  task automatic measure_apb_transfer();
    bit [31:0] data;
    realtime start;
    @(posedge pclk);
    start = $realtime;
    reg_read(REG_STATUS, data);
    apb_transfer_ns = $realtime - start;
    note($sformatf("a core-register read takes %0.1f ns (%0d pclk cycles)", apb_transfer_ns, $rtoi(apb_transfer_ns / 10.0)));
  endtask

  // Asserts the chosen resets a given time into a core-register access, then
  // checks that the access ends as the specification says and that the
  // crossing, the registers and the lookups all work afterwards.
  task automatic reset_during_access(int step, bit core, bit apb);
    bit [31:0] data;
    bit error;
    bit completed;
    bit write;
    realtime fall_time;
    realtime end_time;
    real delay_ns;
    bit [15:0] tag;
    bit [13:0] device_tag;
    longint moved;
    write = (step % 2) == 1;
    moved = host_requests + device_requests;
    delay_ns = 10.0 * step + 1.111 * (step % 9) + 0.3;
    fall_time = 0;
    fork
      begin
        apb_access(write, write ? REG_CONTROL : REG_STATUS, 32'h0, data, error, completed);
        end_time = $realtime;
      end
      begin
        @(posedge pclk);
        #(delay_ns);
        fall_time = $realtime;
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        if (core) model.core_reset();
        #50.0;
        if (core) rst_n = 1'b1;
        if (apb) presetn = 1'b1;
      end
    join

    if (apb) begin
      if (completed && end_time > fall_time) fail($sformatf("step %0d: APB access completed under presetn", step));
      if (completed && error) fail($sformatf("step %0d: access before presetn ended with pslverr", step));
    end else begin
      if (!completed) fail($sformatf("step %0d: access abandoned under rst_n alone", step));
      if (completed && !error && end_time > fall_time + 40.0)
        fail($sformatf("step %0d: access ended %0.1f ns into the core reset without pslverr", step, end_time - fall_time));
      if (completed && error && !write && data != 32'd0)
        fail($sformatf("step %0d: read under core reset returned %h", step, data));
    end

    // the first APB access starts on the first pclk edge after the release
    reg_read(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("step %0d: ID reads %h after the reset", step, data));
    if (core) begin
      sync_model_meta();
      expect_host(RD_SHARED, make_line(step % 4, 240 + step / 4, 'hD00 + step), tag);
      expect_device(DEV_WRITE, make_line((step + 1) % 4, 240 + step / 4, 'hD80 + step), device_tag);
      wait_init();
      expect_status_bit(STATUS_TRACKING_LOST, 1'b1, "tracking_lost after the core reset");
    end
    expect_status_bit(STATUS_INIT_DONE, 1'b1, "init_done after the reset");
    if (core) settle();
    else if (host_requests + device_requests - moved < 10) fail($sformatf("step %0d: lookups stopped under presetn alone", step));
  endtask

  task automatic sweep_resets(bit core, bit apb);
    int steps;
    measure_apb_transfer();
    steps = $rtoi(apb_transfer_ns / 10.0) + 2;
    for (int step = 0; step < steps; step++) reset_during_access(step, core, apb);
  endtask

  // Traffic runs, then the chosen resets hit at the minimum length; the
  // first requests after them name lines the host held.
  task automatic reset_mid_traffic(bit core, bit apb, bit [33:0] held_line, bit [33:0] new_line);
    bit [31:0] data;
    bit error;
    bit completed;
    bit [15:0] tag;
    bit [13:0] device_tag;
    longint moved;
    build_pool(2, 50, 2, 6, 'hA10);
    logging = 1'b0;
    traffic_stop = 1'b0;
    fork
      begin
        repeat (800) begin
          if (traffic_stop) break;
          if (rst_n) begin
            while (host.queue.size() < 3) random_host_request();
            while (device.queue.size() < 2) random_device_request();
          end
          tick();
        end
      end
      begin
        tick(300);
        moved = host_requests + device_requests;
        // presetn alone lands in the middle of a core-register read
        if (!core) begin
          fork
            apb_access(1'b0, REG_STATUS, 32'h0, data, error, completed);
          join_none
          @(posedge pclk);
          @(posedge pclk);
          #1.0;
        end
        if (core) begin
          traffic_stop = 1'b1;
          rst_n = 1'b0;
          model.core_reset();
        end
        if (apb) presetn = 1'b0;
        fork
          begin
            #50.0;
            rst_n = 1'b1;
            presetn = 1'b1;
          end
          begin
            if (core) begin
              // the neighbours drop what they had not sent; the first
              // requests after the reset are the ones below
              tick(2);
              host.queue.delete();
              device.queue.delete();
              logging = 1'b1;
              clear_logs();
              sync_model_meta();
              expect_host(RD_SHARED, new_line, tag);
              expect_device(DEV_WRITE, held_line, device_tag);
              if (!apb) begin
                apb_access(1'b0, REG_STATUS, 32'h0, data, error, completed);
                if (!completed || !error || data != 32'd0)
                  fail($sformatf("STATUS read in core reset: completed %0d pslverr %0d data %h", completed, error, data));
                reg_read(REG_ID, data);
                if (data != ID_VALUE) fail($sformatf("ID reads %h in core reset", data));
              end
            end
          end
        join
        if (!core && host_requests + device_requests - moved < 10) fail("lookups stopped under presetn alone");
        // first pclk cycle after the release
        reg_read(REG_ID, data);
        if (data != ID_VALUE) fail($sformatf("ID reads %h after the reset", data));
        if (core) begin
          // the write crosses in under 100 cycles, well inside the 256 of the initialization
          if (cycle - release_edge < 120 && host.credits_returned == 0) begin
            reg_write(REG_CONTROL, 32'h1);
            expect_status_bit(STATUS_BIST_REFUSED, 1'b1, "BIST start before the initialization ended");
            expect_status_bit(STATUS_BIST_BUSY, 1'b0, "BIST start before the initialization ended");
            reg_write(REG_CONTROL, 32'h8);
          end else begin
            fail("bench: too late to start BIST inside the initialization");
          end
          wait_init();
        end
        expect_status_bit(STATUS_TRACKING_LOST, core, "tracking_lost after the reset");
        tick(200);
        traffic_stop = 1'b1;
      end
    join
    settle(20000);
    logging = 1'b1;
    if (core) begin
      foreach (device_log[i])
        if (device_log[i].line[33:0] == held_line && device_log[i].accepted < release_edge + 256)
          fail("device request accepted before the initialization could have ended");
      if (bi_count(held_line) != 1) fail($sformatf("line %s held by the host was not back-invalidated after the reset", line_text(held_line)));
    end
    clear_logs();
  endtask

  task automatic test_reset_core();
    bit [33:0] held;
    start_up();
    clear_tracking_lost();
    case_begin("core_reset_held_line");
    held = make_line(2, 33, 'hA00);
    host_op(RD_OWN, held);
    reset_mid_traffic(1'b1, 1'b0, held, make_line(1, 34, 'hA01));
    flush_host_with_model();
    clear_tracking_lost();
    host_op(RD_OWN, make_line(2, 35, 'hA02));
    device_op(DEV_READ, make_line(2, 35, 'hA02));
    case_end();

    case_begin("core_reset_sweep");
    sweep_resets(1'b1, 1'b0);
    case_end();
  endtask

  task automatic test_reset_apb();
    start_up();
    clear_tracking_lost();
    case_begin("apb_reset_mid_traffic");
    reset_mid_traffic(1'b0, 1'b1, '0, '0);
    case_end();

    case_begin("apb_reset_sweep");
    traffic_stop = 1'b0;
    build_pool(2, 50, 2, 6, 'hA10);
    logging = 1'b0;
    fork
      begin
        while (!traffic_stop) begin
          while (host.queue.size() < 2) random_host_request();
          while (device.queue.size() < 1) random_device_request();
          tick();
        end
      end
      begin
        sweep_resets(1'b0, 1'b1);
        traffic_stop = 1'b1;
      end
    join
    wait_quiet(20000);
    logging = 1'b1;
    expect_status_bit(STATUS_TRACKING_LOST, 1'b0, "tracking_lost after APB resets alone");
    case_end();

    case_begin("apb_reset_ownership_sweep");
    clear_logs();
    sweep_pool_with_writes();
    case_end();
  endtask

  task automatic test_reset_both();
    bit [33:0] held;
    // both resets from the first instant at their minimum length
    case_begin("random_start");
    start_up(50.0);
    expect_status_bit(STATUS_TRACKING_LOST, 1'b1, "tracking_lost after the first reset");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the first reset");
    expect_reset_registers("after the first reset");
    clear_tracking_lost();
    host_op(RD_SHARED, make_line(0, 3, 'hE00));
    device_op(DEV_READ, make_line(0, 3, 'hE00));
    case_end();

    case_begin("both_resets_mid_traffic");
    held = make_line(3, 33, 'hE10);
    host_op(RD_OWN, held);
    reset_mid_traffic(1'b1, 1'b1, held, make_line(0, 34, 'hE11));
    expect_reset_registers("after both resets in mid-traffic");
    case_end();

    case_begin("both_resets_sweep");
    sweep_resets(1'b1, 1'b1);
    case_end();
  endtask

  // CASES FOR THE MUTANT SURVIVORS
  // Each case below exercises a rule of the specification that no case
  // above reached everywhere: every pending entry of every slice, the
  // in-flight table with one or two entries free, a full metadata channel in every
  // slice, a back-invalidate in every entry against victim choice, a read
  // parked below the entry that it waits on, a read that waits for a victim,
  // a poison clear against tag writes, a single-bit error at every bit of
  // every way, the exact length of BIST and the read data of the APB slave
  // between transfers.

  // A lookup is parked in every entry of the pending table of every slice.
  // First eight back-invalidates are held open and seven host reads park
  // behind them. Then eight device misses wait for their refetches while
  // seven back-invalidates are opened; the misses end, and seven host reads
  // and a device read park in the entries that the misses freed. Every
  // parked lookup must be replayed after the update, in arrival order.
  task automatic case_park_every_entry();
    bit [33:0] held[$];
    bit [33:0] filler;
    bit [15:0] tag;
    bit [15:0] parked[$];
    bit [13:0] device_tag;
    bit [13:0] filler_tags[$];
    bit [13:0] parked_device;
    snoop_ref::result_t result;
    case_begin("park_every_entry");
    for (int s = 0; s < 4; s++) begin
      // round 1: back-invalidates first, parked lookups behind them
      clear_logs();
      held.delete();
      parked.delete();
      for (int i = 0; i < 8; i++) begin
        held.push_back(make_line(s, 40 + i, 'h1000 + i));
        expect_host(RD_OWN, held[i], tag);
      end
      settle();
      host.hold_acks = 1'b1;
      foreach (held[i]) expect_device(DEV_WRITE, held[i], device_tag, 0, 1'b0);
      foreach (held[i]) wait_bi(held[i], 2000, "back-invalidates held open");
      for (int i = 0; i < 7; i++) parked.push_back(host.request(RD_SHARED, {12'd0, held[i]}));
      tick(80);
      foreach (parked[i])
        if (host_done(parked[i])) fail($sformatf("slice %0d: read of a line under back-invalidate answered early", s));
      foreach (held[i]) begin
        model_update(held[i]);
        if (i < 7) begin
          result = model.host_lookup(RD_SHARED, held[i]);
          foreach (model.meta_out[j]) expected_meta.push_back(model.meta_out[j]);
          host_expect[parked[i]] = result;
        end
      end
      host.hold_acks = 1'b0;
      settle(4000);
      if (!all_quiet()) begin
        fail($sformatf("slice %0d: lookups parked behind back-invalidates never answered", s));
        recover();
      end

      // round 2: the lookups park in the entries that device misses freed
      clear_logs();
      held.delete();
      parked.delete();
      filler_tags.delete();
      for (int i = 0; i < 7; i++) begin
        held.push_back(make_line(s, 48 + i, 'h1010 + i));
        expect_host(RD_OWN, held[i], tag);
      end
      settle();
      meta_req_hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        filler = make_line(s, 56 + i, 'h1020 + i);
        expect_device(DEV_READ, filler, device_tag);
        filler_tags.push_back(device_tag);
      end
      while (device.queue.size() != 0 || device.driving) tick();
      tick(40);
      host.hold_acks = 1'b1;
      foreach (held[i]) expect_device(DEV_WRITE, held[i], device_tag, 0, 1'b0);
      foreach (held[i]) wait_bi(held[i], 2000, "back-invalidates behind the device misses");
      meta_req_hold = 1'b0;
      foreach (filler_tags[i]) wait_device(filler_tags[i], 2000, "device misses waiting for their refetch");
      tick(10);
      for (int i = 0; i < 7; i++) parked.push_back(host.request(RD_SHARED, {12'd0, held[i]}));
      tick(10);
      parked_device = device.request(DEV_READ, {14'd0, held[0]});
      tick(80);
      foreach (parked[i])
        if (host_done(parked[i])) fail($sformatf("slice %0d: read of a line under back-invalidate answered early", s));
      if (device_done(parked_device)) fail($sformatf("slice %0d: device read parked behind a host read answered early", s));
      foreach (held[i]) begin
        model_update(held[i]);
        result = model.host_lookup(RD_SHARED, held[i]);
        foreach (model.meta_out[j]) expected_meta.push_back(model.meta_out[j]);
        host_expect[parked[i]] = result;
        if (i == 0) begin
          result = model.device_lookup(DEV_READ, held[0]);
          foreach (model.meta_out[j]) expected_meta.push_back(model.meta_out[j]);
          device_expect[parked_device] = result;
        end
      end
      host.hold_acks = 1'b0;
      settle(4000);
      if (!all_quiet()) begin
        fail($sformatf("slice %0d: lookups parked in freed entries never answered", s));
        recover();
      end else if (!(host_response_edge(parked[0]) < device_response_edge(parked_device))) begin
        fail($sformatf("slice %0d: parked lookups of one line not replayed in arrival order", s));
      end
    end
    close_case();
  endtask

  // The in-flight table is filled with host and device lookups whose
  // responses are held, so that no entry is freed, leaving one or two
  // entries free. Then both heads offer requests in the same cycle: exactly
  // as many may allocate as entries are free, and the rest stall. The split
  // between the ports moves over every position. Host allocations show as
  // returned credits; a stalled device head leaves exactly two requests in
  // the device buffer, so each device allocation shows as one more request
  // accepted.
  task automatic case_inflight_one_free();
    bit [33:0] host_lines[$];
    bit [33:0] device_lines[$];
    bit [15:0] tag;
    bit [13:0] device_tag;
    longint credit_base;
    longint device_base;
    int host_taken;
    int device_taken;
    int waited;
    int device_fill;
    case_begin("inflight_one_free");
    clear_logs();
    for (int i = 0; i < 36; i++) begin
      host_lines.push_back(make_line(i % 4, 72 + i / 4, 'h1100 + i));
      device_lines.push_back(make_line(i % 4, 81 + i / 4, 'h1140 + i));
      expect_host(RD_SHARED, host_lines[i], tag);
      expect_host(RD_SHARED, device_lines[i], tag);
    end
    settle();
    for (int spare = 1; spare <= 2; spare++) begin
      for (int fill = 0; fill <= 32 - spare; fill++) begin
        clear_logs();
        device_fill = 32 - spare - fill;
        host_rsp_hold = 1'b1;
        dev_rsp_hold = 1'b1;
        credit_base = host.credits_returned;
        device_base = device_requests;
        for (int i = 0; i < fill; i++) expect_host(RD_SHARED, host_lines[i], tag);
        waited = 0;
        while (host.credits_returned < credit_base + longint'(fill) && waited < 1000) begin
          tick();
          waited++;
        end
        for (int i = 0; i < device_fill; i++) expect_device(DEV_READ, device_lines[i], device_tag);
        while (device_requests < device_base + longint'(device_fill) && waited < 2000) begin
          tick();
          waited++;
        end
        if (waited >= 2000) fail($sformatf("%0d host and %0d device lookups did not all enter the table", fill, device_fill));
        tick(20);
        // both heads at once on the last free entries
        credit_base = host.credits_returned;
        device_base = device_requests;
        for (int i = 0; i < spare + 2; i++) expect_host(RD_SHARED, host_lines[fill + i], tag);
        for (int i = 0; i < spare + 3; i++) expect_device(DEV_READ, device_lines[device_fill + i], device_tag);
        tick(100);
        host_taken = int'(host.credits_returned - credit_base);
        device_taken = int'(device_requests - device_base) - 2;
        if (host_taken < 0 || device_taken < 0 || host_taken + device_taken != spare)
          fail($sformatf("%0d host and %0d device lookups held: %0d host and %0d device requests allocated the %0d free entries",
                         fill, device_fill, host_taken, device_taken, spare));
        host_rsp_hold = 1'b0;
        dev_rsp_hold = 1'b0;
        settle(4000);
        if (!all_quiet()) recover();
      end
    end
    close_case();
  endtask

  // The metadata port is held while host Evicts miss on every slice in turn
  // and host misses spill victims that the host then evicts, until the
  // spill queue and each slice's metadata channel are full and the host port
  // stalls. Once released, every spill and clear must follow, a line's in
  // the order sent, and nothing may be lost or repeated.
  task automatic case_meta_queue_full();
    bit [15:0] tag;
    bit [33:0] victim;
    int answered;
    int still;
    int waited;
    case_begin("meta_queue_full");
    clear_logs();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 8; t++) expect_host(RD_OWN, make_line(s, 90, 'h1200 + t), tag);
    settle();
    meta_req_hold = 1'b1;
    for (int i = 0; i < 200; i++) expect_host(EVICT, make_line(i % 4, 91 + (i / 4) % 8, 'h1300 + i), tag);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 4; s++) begin
        expect_host((round % 2 == 0) ? RD_OWN : RD_SHARED, make_line(s, 90, 'h1208 + round), tag);
        if (model.meta_out.size() != 1) begin
          fail("bench: a miss in a full set spilled no victim in the model");
        end else begin
          victim = model.meta_out[0].line;
          expect_host(EVICT, victim, tag);
        end
      end
    end
    // wait until the back-pressure has stopped the host port
    answered = host_log.size();
    still = 0;
    waited = 0;
    while (still < 200 && waited < 6000) begin
      tick();
      waited++;
      if (host_log.size() != answered) begin
        answered = host_log.size();
        still = 0;
      end else begin
        still++;
      end
    end
    note($sformatf("meta_queue_full: %0d of %0d host requests answered while the metadata port was held",
                   answered, 232));
    if (host.queue.size() == 0 && host.outstanding.size() == 0)
      fail("bench: holding the metadata port never held the host port back");
    meta_req_hold = 1'b0;
    settle(20000);
    close_case();
  endtask

  // ONE ACKNOWLEDGEMENT AT A TIME
  // The other held acknowledgements are made due later while the host
  // sends this one, and due again once it has gone.
  task automatic release_ack(bit [33:0] line);
    longint sent;
    int waited;
    bit found;
    found = 1'b0;
    foreach (host.acks[i]) begin
      if (host.acks[i].line == line) found = 1'b1;
      else host.acks[i].due = cycle + 100000;
    end
    if (!found) begin
      fail($sformatf("bench: no acknowledgement of %s is held", line_text(line)));
      return;
    end
    sent = host.acks_sent;
    host.hold_acks = 1'b0;
    waited = 0;
    while (host.acks_sent == sent && waited < 100) begin
      tick();
      waited++;
    end
    host.hold_acks = 1'b1;
    foreach (host.acks[i]) host.acks[i].due = cycle;
    if (host.acks_sent == sent) fail($sformatf("bench: the acknowledgement of %s was not sent", line_text(line)));
  endtask

  // pending entry from the bi_id of the line's back-invalidate
  function automatic int bi_entry(bit [33:0] line);
    foreach (bi_log[i]) if (bi_log[i].data[33:0] == line) return int'(bi_log[i].data[57:53]);
    return -1;
  endfunction

  // Every pending entry of slice 0 holds the back-invalidate of the PLRU
  // victim of a full set of its own. With the acknowledgements held, a host
  // miss in each set must take another way, as the victim rules exclude a
  // way under back-invalidate.
  function automatic int held_victim_set(int i);
    return (i < 8) ? 192 + i : 56 + i;
  endfunction

  task automatic case_victims_held_every_entry();
    bit [33:0] held[$];
    bit [33:0] misses[$];
    bit [15:0] tags[$];
    bit [15:0] tag;
    bit [13:0] device_tag;
    bit [PENDING_DEPTH-1:0] entries;
    int set;
    int entry;
    case_begin("victims_held_every_entry");
    clear_logs();
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < PENDING_DEPTH; i++) expect_host(RD_OWN, make_line(0, held_victim_set(i), 'h1600 + t), tag);
    settle();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      set = held_victim_set(i);
      held.push_back(model.line_of(0, set, model.set_victim(make_line(0, set, 0))));
    end

    host.hold_acks = 1'b1;
    foreach (held[i]) expect_device(DEV_WRITE, held[i], device_tag, 0, 1'b0);
    foreach (held[i]) wait_bi(held[i], 2000, "back-invalidates of the PLRU victims");
    entries = '0;
    foreach (held[i]) begin
      entry = bi_entry(held[i]);
      if (entry >= 0 && entry < PENDING_DEPTH) entries[entry] = 1'b1;
    end
    if (!(&entries)) fail($sformatf("bench: the back-invalidates hold entries %b, not every entry", entries));

    for (int i = 0; i < PENDING_DEPTH; i++) begin
      misses.push_back(make_line(0, held_victim_set(i), 'h1608));
      expect_host(RD_SHARED, misses[i], tag);
      tags.push_back(tag);
      if (model.tracked_way(misses[i]) == model.tracked_way(held[i])) fail("bench: the model gave a held way to a miss");
    end
    foreach (tags[i]) wait_host(tags[i], 600, "host miss in a set whose PLRU victim is under back-invalidate");
    host.hold_acks = 1'b0;
    foreach (held[i]) model_update(held[i]);
    settle();
    close_case();
  endtask

  // The pending table is filled with back-invalidates and the one in
  // parked_entry is acknowledged first, so a host read of the line in
  // ahead_entry can only park in parked_entry. Every other entry then ends
  // before the one ahead of the read, which is replayed only when that one
  // ends.
  task automatic park_in_entry(int parked_entry, int ahead_entry);
    bit [33:0] lines[$];
    bit [13:0] device_tags[$];
    bit [13:0] device_tag;
    bit [15:0] tag;
    bit [15:0] parked;
    bit [33:0] line_x;
    int by_entry[PENDING_DEPTH];
    int entry;
    bit early;
    snoop_ref::result_t result;
    clear_logs();
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      lines.push_back(make_line(0, 230 + i / 8, 'h1700 + 32 * parked_entry + i));
      expect_host(RD_OWN, lines[i], tag);
    end
    settle();
    host.hold_acks = 1'b1;
    foreach (lines[i]) begin
      expect_device(DEV_WRITE, lines[i], device_tag, 0, 1'b0);
      device_tags.push_back(device_tag);
    end
    foreach (lines[i]) wait_bi(lines[i], 2000, "back-invalidates that fill the pending table");
    foreach (by_entry[e]) by_entry[e] = -1;
    foreach (lines[i]) begin
      entry = bi_entry(lines[i]);
      if (entry >= 0 && entry < PENDING_DEPTH) by_entry[entry] = i;
    end
    foreach (by_entry[e]) begin
      if (by_entry[e] < 0) begin
        fail($sformatf("bench: no back-invalidate holds entry %0d", e));
        host.hold_acks = 1'b0;
        foreach (lines[i]) model_update(lines[i]);
        settle();
        return;
      end
    end

    release_ack(lines[by_entry[parked_entry]]);
    model_update(lines[by_entry[parked_entry]]);
    wait_device(device_tags[by_entry[parked_entry]], 600, "device write whose entry ends first");
    tick(8);
    line_x = lines[by_entry[ahead_entry]];
    parked = host.request(RD_SHARED, {12'd0, line_x});
    tick(60);

    early = 1'b0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (e == parked_entry || e == ahead_entry) continue;
      release_ack(lines[by_entry[e]]);
      model_update(lines[by_entry[e]]);
      wait_device(device_tags[by_entry[e]], 600, $sformatf("device write in entry %0d", e));
      tick(6);
      if (host_done(parked) && !early) begin
        fail($sformatf("read parked in entry %0d behind entry %0d answered when entry %0d ended",
                       parked_entry, ahead_entry, e));
        early = 1'b1;
      end
    end

    model_update(line_x);
    result = model.host_lookup(RD_SHARED, line_x);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[parked] = result;
    release_ack(line_x);
    wait_host(parked, 600, $sformatf("read parked in entry %0d behind entry %0d", parked_entry, ahead_entry));
    host.hold_acks = 1'b0;
    settle();
    if (!(device_response_edge(device_tags[by_entry[ahead_entry]]) < host_response_edge(parked)))
      fail($sformatf("read parked in entry %0d answered before the device response of entry %0d", parked_entry, ahead_entry));
  endtask

  task automatic case_park_in_lower_entry();
    case_begin("park_in_lower_entry");
    park_in_entry(9, 12);
    park_in_entry(0, 14);
    close_case();
  endtask

  // Hits to a list of lines at full rate, three times over: the cycles from
  // the first request to the last response.
  task automatic hit_stream(bit [33:0] lines[$], output longint span);
    bit [15:0] tags[$];
    bit [15:0] tag;
    longint first;
    longint last;
    for (int r = 0; r < 3; r++)
      foreach (lines[i]) begin
        expect_host(RD_SHARED, lines[i], tag);
        tags.push_back(tag);
      end
    foreach (tags[i]) wait_host(tags[i], 2000, "stream of hits");
    first = -1;
    last = -1;
    foreach (host_log[i]) begin
      foreach (tags[j]) begin
        if (host_log[i].data[29:14] == tags[j]) begin
          if (first < 0 || host_log[i].sent < first) first = host_log[i].sent;
          if (host_log[i].at > last) last = host_log[i].at;
        end
      end
    end
    span = last - first;
  endtask

  // A host read of Y parks in entry 3 behind the refetch of a device read of
  // Y, while every way of Y's set is held by a back-invalidate and every
  // other entry is taken. After the refetch the read has no victim and waits
  // for a way. A stream of hits in other sets of the slice must then take as
  // many cycles as with nothing open, and an update that frees one way of
  // the set must give that way to the read. The hits go to 16 sets of
  // different PLRU words, so that none waits for another.
  task automatic case_victim_wait_idle();
    bit [33:0] set_lines[$];
    bit [33:0] fillers[$];
    bit [33:0] hits[$];
    bit [33:0] line_y;
    bit [13:0] device_tag;
    bit [13:0] filler_tag;
    bit [13:0] tag_y;
    bit [15:0] tag;
    bit [15:0] parked;
    longint baseline;
    longint span;
    snoop_ref::result_t result;
    case_begin("victim_wait_idle");
    clear_logs();
    for (int w = 0; w < 8; w++) begin
      set_lines.push_back(make_line(0, 232, 'h1900 + w));
      expect_host(RD_OWN, set_lines[w], tag);
    end
    for (int i = 0; i < 6; i++) begin
      fillers.push_back(make_line(0, 36, 'h1910 + i));
      expect_host(RD_OWN, fillers[i], tag);
    end
    for (int i = 0; i < 16; i++) begin
      hits.push_back(make_line(0, 64 + 4 * i, 'h1920 + i));
      expect_host(RD_SHARED, hits[i], tag);
    end
    settle();
    hit_stream(hits, baseline);
    settle();

    // entry 0: the refetch of Y, held at the metadata port
    clear_logs();
    meta_req_hold = 1'b1;
    line_y = make_line(0, 232, 'h1908);
    expect_device(DEV_READ, line_y, tag_y);
    tick(30);
    host.hold_acks = 1'b1;
    for (int w = 0; w < 2; w++) expect_device(DEV_WRITE, set_lines[w], device_tag, 0, 1'b0);
    for (int w = 0; w < 2; w++) wait_bi(set_lines[w], 600, "back-invalidates in the set of Y");
    expect_device(DEV_WRITE, fillers[0], filler_tag, 0, 1'b0);
    wait_bi(fillers[0], 600, "back-invalidate that holds entry 3");
    for (int w = 2; w < 8; w++) expect_device(DEV_WRITE, set_lines[w], device_tag, 0, 1'b0);
    for (int i = 1; i < 6; i++) expect_device(DEV_WRITE, fillers[i], device_tag, 0, 1'b0);
    foreach (set_lines[w]) wait_bi(set_lines[w], 2000, "back-invalidates in the set of Y");
    foreach (fillers[i]) wait_bi(fillers[i], 2000, "back-invalidates that fill the pending table");
    if (bi_entry(fillers[0]) != 3) fail($sformatf("bench: entry %0d, not 3, holds the first filler", bi_entry(fillers[0])));

    // entry 3 is the only one free when the read of Y parks
    release_ack(fillers[0]);
    model_update(fillers[0]);
    wait_device(filler_tag, 600, "device write in entry 3");
    tick(8);
    parked = host.request(RD_SHARED, {12'd0, line_y});
    tick(40);
    meta_req_hold = 1'b0;
    wait_device(tag_y, 600, "device read of Y after its refetch");
    tick(60);
    if (host_done(parked)) fail("read of Y answered while every way of its set was held");

    hit_stream(hits, span);
    if (span != baseline)
      fail($sformatf("48 hits took %0d cycles while a read waited for a victim, %0d with nothing open", span, baseline));
    if (host_done(parked)) fail("read of Y answered while every way of its set was held");

    model_update(set_lines[5]);
    result = model.host_lookup(RD_SHARED, line_y);
    foreach (model.meta_out[i]) expected_meta.push_back(model.meta_out[i]);
    host_expect[parked] = result;
    release_ack(set_lines[5]);
    wait_host(parked, 600, "read of Y after one update in its set");
    host.hold_acks = 1'b0;
    foreach (set_lines[w]) if (w != 5) model_update(set_lines[w]);
    for (int i = 1; i < 6; i++) model_update(fillers[i]);
    settle();
    close_case();
  endtask

  // POISON CLEAR AGAINST TAG WRITES
  // A clear rewrites whole tag words, so it must wait for every operation of
  // its set between the tag read and the write-back. Ways 0, 2, 4 and 6 are
  // poisoned, so the clear writes all four words, and it arrives while the
  // host changes the state of the lines in ways 1, 3, 5 and 7 one lookup
  // after another. A device read of each line then shows the last state.
  // Each round starts the clear one cycle later into the stream, in a set
  // of slice 0 that the model holds empty.
  function automatic int empty_set(int from);
    bit empty;
    for (int set = from; set < 256; set++) begin
      empty = 1'b1;
      for (int w = 0; w < 8; w++) if (model.way_state[0][set][w] != 2'd0) empty = 1'b0;
      if (empty) return set;
    end
    return -1;
  endfunction

  task automatic case_poison_clear_race();
    bit [33:0] ways[8];
    bit [15:0] tag;
    bit [13:0] device_tag;
    int set;
    case_begin("poison_clear_race");
    set = -1;
    for (int round = 0; round < 6; round++) begin
      clear_logs();
      set = empty_set(set + 1);
      if (set < 0) begin
        fail("bench: no empty set left in slice 0");
        break;
      end
      for (int w = 0; w < 8; w++) begin
        ways[w] = make_line(0, set, 'h1A00 + 8 * round + w);
        expect_host(RD_SHARED, ways[w], tag);
      end
      settle();
      for (int w = 0; w < 8; w++)
        if (model.tracked_way(ways[w]) != w) fail($sformatf("bench: line %0d of set %0d not in way %0d", w, set, w));

      // a double error in way 2m, made by the write of way 2m + 1
      for (int m = 0; m < 4; m++) begin
        inject_now(0, m, 1'b1, 3, 17);
        host_op(RD_OWN, ways[2 * m + 1]);
      end
      host_op(RD_SHARED, ways[1]);
      for (int m = 0; m < 4; m++) expect_host(EVICT, ways[2 * m], tag);
      settle();

      for (int k = 0; k < 4; k++)
        for (int m = 0; m < 4; m++)
          expect_host((model.tracked_state(ways[2 * m + 1]) == 2'd2) ? RD_SHARED : RD_OWN, ways[2 * m + 1], tag);
      tick(round);
      reg_write(REG_POISON_CLEAR, {22'd0, 2'd0, 8'(set)});
      model.poison_clear(0, set);
      settle();

      for (int m = 0; m < 4; m++) expect_device(DEV_READ, ways[2 * m + 1], device_tag);
      settle();
    end
    close_case();
  endtask

  // ERROR INJECTION AT EVERY BIT
  // Arms ERR_INJECT without reading it back.
  task automatic inject_now(int slice, int macro, bit double_error, int bit_a, int bit_b);
    reg_write(REG_ERR_INJECT, {14'd0, 6'(bit_b), 6'(bit_a), 2'(macro), 2'(slice), double_error, 1'b1});
    model.arm_injection(2'(slice), 2'(macro), double_error, 6'(bit_a), 6'(bit_b));
  endtask

  // One set of every slice holds a line in each way. For every macro and
  // every bit position k, a double injection flips bit k of both ways of
  // the word on a state change of one of its lines, and a read of that line
  // must hit, report the correction and count two. The way written
  // alternates, so the next state change finds the partner way corrected,
  // and a last pair of reads checks both. Every way word bit is flipped
  // once in every way of every slice.
  task automatic case_ecc_every_bit();
    bit [33:0] ways[8];
    bit [15:0] tag;
    bit [15:0] last;
    int written;
    case_begin("ecc_every_bit");
    clear_logs();
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 8; w++) begin
        ways[w] = make_line(s, 44, 'h1500 + w);
        expect_host(RD_SHARED, ways[w], tag);
      end
      settle();
      for (int w = 0; w < 8; w++)
        if (model.tracked_way(ways[w]) != w) fail($sformatf("bench: line %0d of slice %0d not in way %0d", w, s, w));
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 32; k++) begin
          written = 2 * m + (k % 2);
          inject_now(s, m, 1'b1, k, 32 + k);
          expect_host(RD_OWN, ways[written], tag);
          expect_host(RD_SHARED, ways[written], last);
          wait_host(last, 400, $sformatf("read after bit %0d of macro %0d of slice %0d", k, m, s));
        end
        expect_host(RD_SHARED, ways[2 * m], tag);
        expect_host(RD_SHARED, ways[2 * m + 1], last);
        wait_host(last, 400, "reads of both ways after the injections");
      end
      settle();
      expect_register(REG_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT arm after the last injection");
      expect_counters($sformatf("every bit of slice %0d", s));
    end
    close_case();
  endtask

  // BIST LENGTH AT THE DEVICE PORT
  // dev_req_ready falls at the edge after the core half takes the BIST
  // start and rises at the edge at which initialization after BIST ends;
  // the specification gives the number of clk cycles in between.
  localparam longint BIST_READY_LOW_CYCLES = 2830;
  bit     bist_ready_watch = 1'b0;
  bit     bist_ready_fell = 1'b0;
  longint bist_ready_count = 0;
  longint bist_ready_low = -1;

  always @(posedge clk) begin
    if (bist_ready_watch) begin
      if (!dev_req_ready) begin
        bist_ready_fell = 1'b1;
        bist_ready_count++;
      end else if (bist_ready_fell) begin
        bist_ready_low = bist_ready_count;
        bist_ready_watch = 1'b0;
      end
    end
  end

  function automatic void watch_bist_ready();
    if (!dev_req_ready) fail("bench: dev_req_ready low before the BIST start");
    bist_ready_fell = 1'b0;
    bist_ready_count = 0;
    bist_ready_low = -1;
    bist_ready_watch = 1'b1;
  endfunction

  function automatic void check_bist_ready();
    $display("BIST held dev_req_ready low for %0d cycles; the specification gives %0d", bist_ready_low,
             BIST_READY_LOW_CYCLES);
    if (bist_ready_low != BIST_READY_LOW_CYCLES)
      fail($sformatf("dev_req_ready low for %0d cycles over BIST, specified %0d", bist_ready_low, BIST_READY_LOW_CYCLES));
    bist_ready_watch = 1'b0;
  endfunction

  // BIST FAIL MAP
  // With +bist_fault_map the macro models stick a read bit in march k of
  // every macro whose BIST_FAIL bit number plus one has bit k set. Over five
  // marches each of the 22 macros fails in a pattern of its own, none of them
  // empty, so a fail bit that is lost, stuck or swapped with another shows.
  task automatic test_bist_map();
    bit [31:0] data;
    bit [31:0] expected;
    longint start;
    start_up();
    case_begin("bist_fail_map");
    for (int march = 0; march < 5; march++) begin
      expected = '0;
      for (int b = 0; b < 22; b++) expected[b] = 1'(((b + 1) >> march) & 1);
      watch_bist_ready();
      start = cycle;
      reg_write(REG_CONTROL, 32'h1);
      bist_window = 1'b1;
      do begin
        reg_read(REG_STATUS, data);
        if (cycle - start > 9000) begin
          fail($sformatf("march %0d did not end within 9000 cycles", march));
          break;
        end
      end while (!data[STATUS_BIST_DONE]);
      bist_window = 1'b0;
      if (data[STATUS_BIST_BUSY] || data[STATUS_BIST_PASS] || data[STATUS_BIST_REFUSED])
        fail($sformatf("STATUS %h after march %0d, in which macros fail", data, march));
      expect_register(REG_BIST_FAIL, 32'h003F_FFFF, expected, $sformatf("BIST_FAIL after march %0d", march));
      while (bist_ready_watch && cycle - start < 9000) tick();
      check_bist_ready();
      expect_status_bit(STATUS_INIT_DONE, 1'b1, $sformatf("init_done after march %0d", march));
    end
    case_end();
  endtask

  // ECC COUNTERS
  bit     stuck_checks = 1'b0;
  longint host_lookups = 0;
  longint apb_setup_cycle = 0;

  // The ecc_counters run sticks a single and a double error in every set of
  // every slice, so every lookup corrects and every device request meets a
  // poisoned way.
  always @(posedge clk) begin
    if (stuck_checks && rst_n) begin
      if (host_rsp_valid && host_rsp_ready && host_rsp_data[31:30] != 2'd3) begin
        host_lookups++;
        if (!host_rsp_data[10]) fail($sformatf("host response %h without corrected", host_rsp_data));
      end
      if (host_bi_valid && host_bi_ready && host_bi_data[63:60] != 4'b1100)
        fail($sformatf("back-invalidate %h: reason %0d held %0d in a poisoned set", host_bi_data,
                       host_bi_data[63:62], host_bi_data[61:60]));
      if (dev_rsp_valid && dev_rsp_ready && dev_rsp_data[15:14] != 2'd1)
        fail($sformatf("device response %h in a poisoned set is not DoneAfterBI", dev_rsp_data));
    end
  end

  // clk cycle of the pclk edge that ends the setup phase of the last APB
  // access. The phase is seen on the falling edge and the count is taken
  // 1 ps after the rising one, so neither races the master's own updates.
  bit apb_in_setup = 1'b0;

  always @(negedge pclk) apb_in_setup = apb_psel && !apb_penable;

  always @(posedge pclk) begin
    #0.001;
    if (apb_in_setup) apb_setup_cycle = cycle;
  end

  function automatic bit [45:0] clear_line(int k);
    return {12'd0, make_line(k % 4, (4 * (k / 4)) % 256, 'h100)};
  endfunction

  task automatic wait_host_idle();
    int waited;
    waited = 0;
    while (host.queue.size() != 0 || host.outstanding.size() != 0) begin
      tick();
      if (++waited > 2000) begin
        fail("host lookups not answered within 2000 cycles");
        return;
      end
    end
    tick(4);
  endtask

  task automatic test_ecc_counters();
    string faults;
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    bit [15:0] last_corrected;
    bit [15:0] last_uncorrectable;
    longint start;
    longint saturated;
    longint lookups_at_saturation;
    longint corrected_boundary;
    longint uncorrectable_boundary;
    bit traffic;
    if (!$value$plusargs("bist_fault=%s", faults)) fail("ecc_counters needs stuck tag bits from +bist_fault");
    start_up();
    clear_tracking_lost();
    stuck_checks = 1'b1;

    case_begin("ecc_saturation");
    logging = 1'b0;
    start = cycle;
    fill_host_lines(0, 4);
    last_corrected = '0;
    last_uncorrectable = '0;
    saturated = -1;
    traffic = 1'b1;
    fork
      while (traffic) begin
        while (host.queue.size() < 2) workload_host_request(0);
        while (device.queue.size() < 2) workload_device_request(0, -1, 0);
        tick();
      end
      while (traffic) begin
        reg_read(REG_ECC_CORRECTED, corrected);
        reg_read(REG_ECC_UNCORR, uncorrectable);
        if (corrected[15:0] < last_corrected || uncorrectable[15:0] < last_uncorrectable) begin
          fail($sformatf("counters fell from %h and %h to %h and %h without a clear", last_corrected,
                         last_uncorrectable, corrected[15:0], uncorrectable[15:0]));
          traffic = 1'b0;
        end
        last_corrected = corrected[15:0];
        last_uncorrectable = uncorrectable[15:0];
        if (saturated < 0 && corrected[15:0] == 16'hFFFF && uncorrectable[15:0] == 16'hFFFF) begin
          saturated = cycle;
          lookups_at_saturation = host_lookups + device_requests;
          note($sformatf("both counters read 0xFFFF after %0d cycles, %0d host lookups and %0d device requests",
                         cycle - start, host_lookups, device_requests));
        end
        // errors go on after 0xFFFF, so a counter that wrapped would read lower on a later poll
        if (saturated >= 0 && cycle - saturated > 1000 && host_lookups + device_requests - lookups_at_saturation > 500)
          traffic = 1'b0;
        if (cycle - start > 150000) begin
          fail($sformatf("counters at %h and %h after 150000 cycles", corrected[15:0], uncorrectable[15:0]));
          traffic = 1'b0;
        end
      end
    join
    wait_quiet(40000);
    note($sformatf("%0d host lookups, %0d device requests", host_lookups, device_requests));
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'hFFFF, "ECC_CORRECTED after saturation");
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'hFFFF, "ECC_UNCORRECTABLE after saturation");
    reg_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'h0, "ECC_CORRECTED after its clear");
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'hFFFF, "ECC_UNCORRECTABLE after the clear of ECC_CORRECTED");
    reg_write(REG_ECC_UNCORR, 32'hFFFF_FFFF);
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'h0, "ECC_UNCORRECTABLE after its clear");
    case_end();

    clear_rule(REG_ECC_CORRECTED, REG_ECC_UNCORR, "ECC_CORRECTED", corrected_boundary);
    clear_rule(REG_ECC_UNCORR, REG_ECC_CORRECTED, "ECC_UNCORRECTABLE", uncorrectable_boundary);
    // a lookup reports both of its errors from one check, so one rule gives one boundary
    if (corrected_boundary != uncorrectable_boundary)
      fail($sformatf("the clear counts errors from offset %0d in ECC_CORRECTED and from %0d in ECC_UNCORRECTABLE",
                     corrected_boundary, uncorrectable_boundary));
  endtask

  // CLEAR AGAINST ERRORS
  // Each step makes four old errors, then clears the counter while one host
  // lookup is sent n cycles after a pclk edge, for n from 0 to 80, and reads
  // the count. The other counter is the witness that every lookup added one
  // error. A stream of one lookup a cycle around one more clear follows.
  localparam int CLEAR_STEPS = 81;

  task automatic clear_rule(bit [11:0] cleared, bit [11:0] witness, string name, output longint boundary);
    bit [31:0] value;
    bit [31:0] witness_start;
    bit [31:0] witness_end;
    bit [15:0] tag;
    bit        stream_tags[bit [15:0]];
    string     outcomes;
    longint offset[CLEAR_STEPS];
    longint sent;
    longint answered;
    longint setup;
    longint last;
    int first_counted;
    int at_step;
    int least;
    int most;

    case_begin({"clear_rule_", name});
    logging = 1'b1;
    reg_read(witness, witness_start);
    first_counted = -1;
    for (int n = 0; n < CLEAR_STEPS; n++) begin
      clear_logs();
      for (int i = 0; i < 4; i++) void'(host.request(RD_SHARED, clear_line(100 + i)));
      wait_host_idle();

      @(posedge pclk);
      fork
        begin
          reg_write(cleared, 32'h0);
          setup = apb_setup_cycle;
          last = cycle;
        end
        begin
          tick(n);
          tag = host.request(RD_SHARED, clear_line(n));
        end
      join
      wait_host_idle();
      reg_read(cleared, value);

      sent = -1;
      foreach (host_log[i]) if (host_log[i].data[29:14] == tag) begin
        sent = host_log[i].sent;
        answered = host_log[i].at;
      end
      if (sent < 0) fail($sformatf("step %0d: no response to tag %h", n, tag));
      offset[n] = sent - setup;
      outcomes = {outcomes, $sformatf(" %0d:%0d", offset[n], value[15:0])};
      if (value[15:0] > 16'd1)
        fail($sformatf("step %0d: %s reads %0d after the clear, the old errors kept", n, name, value[15:0]));
      if (value[15:0] == 16'd0 && sent > last)
        fail($sformatf("step %0d: the error of a lookup sent after the access ended was lost", n));
      if (value[15:0] == 16'd1 && answered < setup)
        fail($sformatf("step %0d: the error of a lookup answered before the access began was kept", n));
      if (first_counted < 0 && value[15:0] == 16'd1) first_counted = n;
      if (first_counted >= 0 && value[15:0] == 16'd0)
        fail($sformatf("step %0d: error cleared at offset %0d although one at offset %0d was counted", n,
                       offset[n], offset[first_counted]));
    end
    note($sformatf("%s after the clear, by the offset of the lookup from the setup phase, with the access %0d cycles long:%s",
                   name, last - setup, outcomes));
    if (first_counted < 1) begin
      fail($sformatf("no step with the error %s", (first_counted < 0) ? "counted" : "cleared"));
      first_counted = 1;
    end
    note($sformatf("%s: errors of lookups sent %0d cycles or more after the setup phase are counted, %0d or less are cleared",
                   name, offset[first_counted], offset[first_counted - 1]));
    boundary = offset[first_counted];

    // stream of one lookup a cycle
    clear_logs();
    for (int i = 0; i < 4; i++) void'(host.request(RD_SHARED, clear_line(100 + i)));
    wait_host_idle();
    @(posedge pclk);
    fork
      begin
        reg_write(cleared, 32'h0);
        setup = apb_setup_cycle;
        last = cycle;
      end
      for (int k = 0; k < CLEAR_STEPS; k++) begin
        stream_tags[host.request(RD_SHARED, clear_line(k))] = 1'b1;
        tick();
      end
    join
    wait_host_idle();
    reg_read(cleared, value);
    at_step = 0;
    least = 0;
    most = 0;
    foreach (host_log[i]) begin
      if (!stream_tags.exists(host_log[i].data[29:14])) continue;
      if (host_log[i].sent - setup >= boundary) at_step++;
      if (host_log[i].sent > last) least++;
      if (host_log[i].at >= setup) most++;
    end
    note($sformatf("%s: %0d of a stream of %0d lookups counted after the clear, %0d from the steps", name,
                   value[15:0], CLEAR_STEPS, at_step));
    if (value[15:0] < least || value[15:0] > most)
      fail($sformatf("stream: %0d counted, outside %0d to %0d that the access allows", value[15:0], least, most));
    if (value[15:0] != at_step) fail($sformatf("stream: %0d counted, the steps give %0d", value[15:0], at_step));

    reg_read(witness, witness_end);
    if (witness_end[15:0] != witness_start[15:0] + 16'(5 * CLEAR_STEPS + 4 + CLEAR_STEPS))
      fail($sformatf("witness counter rose by %0d over %0d lookups", witness_end[15:0] - witness_start[15:0],
                     5 * CLEAR_STEPS + 4 + CLEAR_STEPS));
    case_end();
  endtask

  // APB READ DATA
  // apb_prdata is 0 from presetn until the first transfer completes and
  // changes only in a cycle in which apb_pready is high.
  bit [31:0] prdata_held = '0;
  bit        prdata_checked = 1'b0;
  int        presetn_edges = 0;

  always @(posedge pclk) begin
    if (bench_ready && !finished) begin
      if (!presetn) begin
        presetn_edges++;
        prdata_checked = 1'b0;
      end else begin
        if (!prdata_checked && presetn_edges >= 3) begin
          if (apb_prdata !== 32'd0) fail($sformatf("apb_prdata %h after presetn, specified 0", apb_prdata));
          prdata_checked = 1'b1;
          prdata_held = 32'd0;
        end else if (prdata_checked) begin
          if (apb_pready) prdata_held = apb_prdata;
          else if (apb_prdata !== prdata_held)
            fail($sformatf("apb_prdata changed from %h to %h outside a transfer", prdata_held, apb_prdata));
        end
        presetn_edges = 0;
      end
    end
  end

  // Every software-visible register at its reset value.
  task automatic expect_reset_registers(string what);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
    expect_register(REG_STATUS, 32'h7F, 32'h9, {what, ": STATUS"});
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, {what, ": CONTROL"});
    expect_register(REG_BIST_FAIL, 32'h003F_FFFF, 32'h0, {what, ": BIST_FAIL"});
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'h0, {what, ": ECC_CORRECTED"});
    expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'h0, {what, ": ECC_UNCORRECTABLE"});
    expect_register(REG_ERR_INJECT, 32'h1, 32'h0, {what, ": ERR_INJECT arm"});
    u_bi_count.expect_count({what, ": BI_COUNT"});
  endtask

  // MAIN
  initial begin
    int value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if ($value$plusargs("seed=%d", value)) seed = 64'(value);
    if ($test$plusargs("trace")) trace = 1'b1;
    rng = new(seed ^ 64'(test_name.len()));
    model = new();
    host = new(rng);
    device = new();
    memory = new(rng);
    foreach (plru_used[s, w]) plru_used[s][w] = -1000;
    foreach (slice_order[p, i]) slice_order[p][i] = i;
    case_name = test_name;
    bench_ready = 1'b1;
    $display("RUN %s seed %0d clk period %0.3f ns pclk period 10 ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   fork test_workload(); join
      "bist":       fork begin if ($test$plusargs("bist_fault_map")) test_bist_map(); test_bist(1'b0); end join
      "bist_fault": fork test_bist(1'b1); join
      "ecc_counters": fork test_ecc_counters(); join
      "reset_core": fork test_reset_core(); join
      "reset_apb":  fork test_reset_apb(); join
      "reset_both": fork test_reset_both(); join
      "directed":   fork test_directed(); join
      "ecc":        fork test_ecc(); join
      "random":     fork test_random(); join
      "hotslice":   fork test_hotslice(); join
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end
endmodule
