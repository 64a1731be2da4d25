`timescale 1ns/1ps
module xcheck_tb;

  localparam int    INIT_LIMIT     = 2000;  // clk cycles after release
  localparam int    AFTER_INIT     = 64;
  localparam int    ACCESS_LIMIT   = 64;    // pclk cycles
  localparam int    RESPONSE_LIMIT = 1000;  // clk cycles
  localparam int    META_LATENCY   = 4;
  localparam real   RESET_NS       = 50.0;
  localparam [31:0] ID_VALUE       = 32'h5346_0002;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase_ns = 3.7;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  // IDLE INPUTS
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        host_req_valid = 1'b0;
  logic [63:0] host_req_data = '0;
  logic        host_rsp_ready = 1'b1;
  logic        host_bi_ready = 1'b1;
  logic        dev_req_valid = 1'b0;
  logic [63:0] dev_req_data = '0;
  logic        dev_rsp_ready = 1'b1;
  logic        meta_req_ready = 1'b1;
  logic        meta_rsp_valid = 1'b0;
  logic [15:0] meta_rsp_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [59:0] scan_in = '0;

  wire         host_req_credit;
  wire         host_rsp_valid;
  wire  [31:0] host_rsp_data;
  wire         host_bi_valid;
  wire  [63:0] host_bi_data;
  wire         dev_req_ready;
  wire         dev_rsp_valid;
  wire  [15:0] dev_rsp_data;
  wire         meta_req_valid;
  wire  [47:0] meta_req_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [59:0] scan_out;

  snoop_filter dut (.*);

  // UNKNOWN CHECKS
  bit          checking = 1'b0;
  int unsigned clk_edges = 0;
  int unsigned pclk_edges = 0;
  int unsigned unknowns = 0;
  int unsigned reported[string];
  string       phase = "reset";

  task automatic unknown(input string name, input logic [63:0] value, input int width = 1);
    string bits;
    unknowns++;
    if (!reported.exists(name)) reported[name] = 0;
    reported[name]++;
    bits = $sformatf("%b", value);
    if (reported[name] <= 3)
      $display("XCHECK unknown %s = %0d'b%s at %0.3f ns (%s)", name, width, bits.substr(64 - width, 63),
               $realtime, phase);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      if ($isunknown(host_req_credit)) unknown("host_req_credit", 64'(host_req_credit));
      if ($isunknown(host_rsp_valid))  unknown("host_rsp_valid", 64'(host_rsp_valid));
      if ($isunknown(host_bi_valid))   unknown("host_bi_valid", 64'(host_bi_valid));
      if ($isunknown(dev_req_ready))   unknown("dev_req_ready", 64'(dev_req_ready));
      if ($isunknown(dev_rsp_valid))   unknown("dev_rsp_valid", 64'(dev_rsp_valid));
      if ($isunknown(meta_req_valid))  unknown("meta_req_valid", 64'(meta_req_valid));
      // scan_out is left out: in mission mode each bit follows the last flop
      // of its chain, a data flop with no reset value, and the tester reads it
      // only in shift, where the scan shift check requires it known
      if (host_rsp_valid === 1'b1 && $isunknown(host_rsp_data)) unknown("host_rsp_data", 64'(host_rsp_data), 32);
      if (host_bi_valid === 1'b1 && $isunknown(host_bi_data))   unknown("host_bi_data", host_bi_data, 64);
      if (dev_rsp_valid === 1'b1 && $isunknown(dev_rsp_data))   unknown("dev_rsp_data", 64'(dev_rsp_data), 16);
      if (meta_req_valid === 1'b1 && $isunknown(meta_req_data)) unknown("meta_req_data", 64'(meta_req_data), 48);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      pclk_edges++;
      if ($isunknown(apb_pready))  unknown("apb_pready", 64'(apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", 64'(apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        unknown("apb_prdata", 64'(apb_prdata), 32);
    end
  end

  // CREDITS
  int credits = 0;

  always @(posedge clk)
    if (checking && host_req_credit === 1'b1) credits++;

  // METADATA READS
  // Reads are answered in order after a fixed latency, with seq, slice and entry echoed.
  logic [15:0] meta_answers[$];
  int          meta_due[$];
  int          meta_reads = 0;

  always @(posedge clk) begin
    meta_rsp_valid <= 1'b0;
    if (meta_req_valid === 1'b1 && meta_req_ready && meta_req_data[47:46] == 2'd0) begin
      meta_answers.push_back({2'd0, 2'd0, meta_req_data[45:41], meta_req_data[40:39], meta_req_data[38:34]});
      meta_due.push_back(clk_edges + META_LATENCY);
      meta_reads++;
    end
    if (meta_due.size() > 0 && clk_edges >= meta_due[0]) begin
      meta_rsp_valid <= 1'b1;
      meta_rsp_data <= meta_answers.pop_front();
      void'(meta_due.pop_front());
    end
  end

  // APB MASTER
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output bit completed);
    completed = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  bit finished = 1'b0;
  int mismatches = 0;

  initial begin
    logic [31:0] data;
    logic        error;
    bit          completed;
    bit          no_reset;
    int          waited;

    no_reset = $test$plusargs("xcheck_no_reset");
    if (no_reset) $display("XCHECK note: +xcheck_no_reset, neither reset is asserted");

    // reset, both domains at once for the minimum length
    if (!no_reset) begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    phase = "initialization";

    // initialization ends with the eighth credit
    waited = 0;
    while (credits < 8 && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (credits < 8) begin
      summary();
      $fatal(1, "XCHECK initialization did not end: %0d of 8 credits in %0d cycles after release", credits, waited);
    end
    $display("XCHECK initialization ended %0d cycles after release", waited);

    phase = "after initialization";
    force_unknown();
    repeat (AFTER_INIT) @(posedge clk);

    // APB reads of a pclk register and a core register
    phase = "APB reads";
    apb_read(12'h000, data, error, completed);
    if (!completed) begin
      summary();
      $fatal(1, "XCHECK read of ID did not complete in %0d pclk cycles", ACCESS_LIMIT);
    end
    if (data !== ID_VALUE || error !== 1'b0) begin
      mismatches++;
      $error("XCHECK read of ID gave %h with pslverr %b", data, error);
    end
    apb_read(12'h004, data, error, completed);
    if (!completed) begin
      summary();
      $fatal(1, "XCHECK read of STATUS did not complete in %0d pclk cycles", ACCESS_LIMIT);
    end
    $display("XCHECK STATUS reads %h, pslverr %b", data, error);

    // one RdShared on a credit, line inside the window
    phase = "host request";
    @(posedge clk);
    host_req_valid <= 1'b1;
    host_req_data <= {2'd0, 16'h5A3C, 46'h0_0012_3457};
    @(posedge clk);
    host_req_valid <= 1'b0;
    host_req_data <= '0;
    waited = 0;
    while (host_rsp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (host_rsp_valid !== 1'b1) begin
      summary();
      $fatal(1, "XCHECK no host response in %0d cycles", RESPONSE_LIMIT);
    end
    if (host_rsp_data[29:14] !== 16'h5A3C) begin
      mismatches++;
      $error("XCHECK host response %h does not carry the request's tag", host_rsp_data);
    end
    $display("XCHECK host response %h after %0d cycles, %0d metadata reads", host_rsp_data, waited, meta_reads);

    phase = "after the request";
    repeat (AFTER_INIT) @(posedge clk);

    checking = 1'b0;
    summary();
    finished = 1'b1;
    if (unknowns != 0 || mismatches != 0)
      $fatal(1, "XCHECK %0d unknown control output samples, %0d wrong answers", unknowns, mismatches);
    $display("XCHECK PASS");
    $finish;
  end

  // CHECKER SELF-TEST
  // +xcheck_force_x=NAME holds one output unknown from the end of
  // initialization, so a test can see the check fail on it.
  task automatic force_unknown();
    string name;
    if (!$value$plusargs("xcheck_force_x=%s", name)) return;
    $display("XCHECK note: %s is forced unknown", name);
    case (name)
      "host_rsp_data": force host_rsp_data = 'x;
      "apb_prdata":    force apb_prdata = 'x;
      "apb_pslverr":   force apb_pslverr = 1'bx;
      "dev_req_ready": force dev_req_ready = 1'bx;
      default: $fatal(1, "XCHECK no output %s to force", name);
    endcase
  endtask

  function automatic void summary();
    $display("XCHECK checked %0d clk edges and %0d pclk edges after release, %0d unknown samples",
             clk_edges, pclk_edges, unknowns);
    foreach (reported[name])
      $display("XCHECK unknown output %s: %0d samples", name, reported[name]);
  endfunction

  // WATCHDOG
  initial begin
    #20us;
    summary();
    $fatal(1, "XCHECK run did not reach its end in 20 us");
  end

  final
    if (!finished) $display("XCHECK run ended before its last phase");

endmodule
