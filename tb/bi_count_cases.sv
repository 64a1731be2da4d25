module bi_count_cases (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic bi_valid,
  input logic bi_ready
);

  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_POISON_CLEAR = 12'h01C;
  localparam bit [11:0] REG_BI_COUNT = 12'h020;
  localparam longint    COUNT_MAX = 65535;
  localparam bit [1:0]  DEV_READ = 2'd0;
  localparam bit [1:0]  DEV_WRITE = 2'd1;
  localparam int        PENDING_DEPTH = 15;

  // TRANSFER MONITOR
  longint edges = 0;
  longint transfers = 0;
  longint transfers_before[2] = '{0, 0};   // as they stood one and two edges ago
  longint run_length = 0;                  // transfers in every edge up to the last one

  // The count since the last clear lies between transfers - cleared_high and
  // transfers - cleared_low, because the bench cannot see the write cycle.
  longint cleared_low = 0;
  longint cleared_high = 0;

  always @(posedge clk) begin
    edges++;
    transfers_before[1] = transfers_before[0];
    transfers_before[0] = transfers;
    if (!rst_n) begin
      cleared_low = transfers;
      cleared_high = transfers;
      run_length = 0;
    end else if (bi_valid && bi_ready) begin
      transfers++;
      run_length++;
    end else begin
      run_length = 0;
    end
  end

  // TIMED ACCESS
  // Transfers up to two edges before the start are settled: a read sees
  // them and a clear removes them. Transfers after the completion are counted.
  longint   settled_at_start = 0;
  longint   start_edge = 0;
  longint   end_edge = 0;
  longint   transfers_at_end = 0;
  realtime  start_time = 0;
  realtime  end_time = 0;
  bit [31:0] read_value = '0;

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit error, output bit completed);
    fork
      snoop_filter_tb.apb_access(write, address, wdata, rdata, error, completed);
      begin
        @(posedge pclk);
        settled_at_start = transfers_before[1];
        start_edge = edges;
        start_time = $realtime;
      end
    join
    transfers_at_end = transfers;
    end_edge = edges;
    end_time = $realtime;
  endtask

  function automatic longint clip(longint value);
    if (value < 0) return 0;
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  task automatic expect_count(string what);
    bit error;
    bit completed;
    longint low;
    longint high;
    access(1'b0, REG_BI_COUNT, '0, read_value, error, completed);
    if (!completed || error) begin
      snoop_filter_tb.fail($sformatf("%s: BI_COUNT read completed %0d pslverr %0d", what, completed, error));
      return;
    end
    low = clip(settled_at_start - cleared_high);
    high = clip(transfers_at_end - cleared_low);
    if (read_value[31:16] != 16'd0 || longint'(read_value[15:0]) < low || longint'(read_value[15:0]) > high) begin
      snoop_filter_tb.fail($sformatf("%s: BI_COUNT reads %h, the transfers seen allow %0d to %0d", what, read_value, low,
                                     high));
      return;
    end

    // a read with no transfer around it fixes where the last clear took effect
    if (settled_at_start == transfers_at_end && longint'(read_value) < COUNT_MAX) begin
      cleared_low = transfers_at_end - longint'(read_value);
      cleared_high = cleared_low;
    end
  endtask

  task automatic clear(input bit [31:0] data, input string what);
    bit [31:0] unused;
    bit error;
    bit completed;
    access(1'b1, REG_BI_COUNT, data, unused, error, completed);
    if (!completed || error)
      snoop_filter_tb.fail($sformatf("%s: BI_COUNT write of %h completed %0d pslverr %0d", what, data, completed, error));
    cleared_low = settled_at_start;
    cleared_high = transfers_at_end;
  endtask

  // TRAFFIC
  // While tracking_lost is set every device miss is back-invalidated, once.
  int next_line = 0;

  function automatic bit [33:0] fresh_line();
    bit [33:0] line;
    line = snoop_filter_tb.make_line(next_line % 4, (next_line / 4) % 256, 'h20000 + next_line / 1024);
    next_line++;
    return line;
  endfunction

  task automatic send_misses(int count, int depth = 2);
    for (int i = 0; i < count; i++) begin
      while (snoop_filter_tb.device.queue.size() >= depth) snoop_filter_tb.tick();
      void'(snoop_filter_tb.device.request((i % 2 == 0) ? DEV_WRITE : DEV_READ, {14'd0, fresh_line()}));
    end
  endtask

  task automatic drain();
    snoop_filter_tb.wait_quiet(20000);
  endtask

  // DIRECTED CASES
  // A core reset first sets tracking_lost, and the host is flushed and
  // tracking_lost cleared at the end, as after a case that left work open.
  task automatic cases();
    snoop_filter_tb.core_reset_pulse();
    snoop_filter_tb.wait_init();
    snoop_filter_tb.logging = 1'b0;
    fork case_access(); join
    fork case_traffic(); join
    fork case_clear_data(); join
    fork case_clear_in_traffic(); join
    fork case_clear_in_stream(); join
    fork case_full_tables(); join
    fork case_saturation(); join
    fork case_core_reset(); join
    fork case_poison_clear_in_init(); join
    snoop_filter_tb.logging = 1'b1;
    snoop_filter_tb.clear_logs();
    snoop_filter_tb.sync_model_meta();
    snoop_filter_tb.flush_host_with_model();
    snoop_filter_tb.clear_tracking_lost();
    fork case_replay_plru(); join
  endtask

  // ADDRESS AND FIELDS
  task automatic case_access();
    bit [31:0] data;
    bit error;
    bit completed;
    bit [11:0] others[$];
    snoop_filter_tb.case_begin("bi_count_access");
    expect_count("after the core reset");
    if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset", read_value));
    send_misses(7);
    drain();
    expect_count("after seven back-invalidates");
    if (read_value != 32'd7) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after seven back-invalidates", read_value));

    // unaligned and neighbouring offsets end with pslverr and leave the count
    others = '{12'h021, 12'h022, 12'h023, 12'h024};
    foreach (others[i]) begin
      access(1'b0, others[i], '0, data, error, completed);
      if (!completed || !error) snoop_filter_tb.fail($sformatf("read of %h: completed %0d pslverr %0d", others[i], completed, error));
      access(1'b1, others[i], 32'hFFFF_FFFF, data, error, completed);
      if (!completed || !error) snoop_filter_tb.fail($sformatf("write of %h: completed %0d pslverr %0d", others[i], completed, error));
    end

    // writes to the other core registers leave it too
    others = '{12'h008, 12'h010, 12'h014, 12'h018};
    foreach (others[i]) snoop_filter_tb.reg_write(others[i], 32'h0);
    expect_count("after writes to other registers");
    if (read_value != 32'd7) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after writes elsewhere", read_value));
    snoop_filter_tb.case_end();
  endtask

  // COUNT UNDER BACK-PRESSURE
  // Reads during the traffic must lie between the transfers settled before
  // the access and those seen at its end.
  task automatic case_traffic();
    bit sending;
    int reads;
    snoop_filter_tb.case_begin("bi_count_traffic");
    snoop_filter_tb.host_bi_ready_pm = 500;
    sending = 1'b1;
    reads = 0;
    fork
      begin
        send_misses(600);
        sending = 1'b0;
      end
      while (sending) begin
        expect_count("during traffic");
        reads++;
      end
    join
    drain();
    snoop_filter_tb.host_bi_ready_pm = 1000;
    expect_count("after the traffic");
    snoop_filter_tb.note($sformatf("bi_count_traffic: %0d transfers, %0d reads during the traffic, BI_COUNT %0d at the end",
                                   transfers - cleared_low, reads, read_value));
    if (reads < 4) snoop_filter_tb.fail("bench: fewer than four reads during the traffic");
    snoop_filter_tb.case_end();
  endtask

  // CLEAR WITH ANY DATA
  task automatic case_clear_data();
    bit [31:0] patterns[$];
    snoop_filter_tb.case_begin("bi_count_clear_data");
    patterns = '{32'h0, 32'h1, 32'hFFFF, 32'h1_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[i]) begin
      send_misses(3 + i);
      drain();
      expect_count($sformatf("before clear %0d", i));
      if (read_value == 32'd0) snoop_filter_tb.fail("bench: nothing counted before a clear");
      clear(patterns[i], $sformatf("clear %0d", i));
      expect_count($sformatf("after a write of %h", patterns[i]));
      if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after a write of %h", read_value, patterns[i]));
    end
    snoop_filter_tb.case_end();
  endtask

  // CLEAR DURING TRAFFIC
  task automatic case_clear_in_traffic();
    snoop_filter_tb.case_begin("bi_count_clear_in_traffic");
    snoop_filter_tb.host_bi_ready_pm = 600;
    for (int round = 0; round < 12; round++) begin
      fork
        send_misses(160);
        begin
          snoop_filter_tb.tick(20 + 7 * round);
          clear(32'(round), "clear in traffic");
        end
      join
      drain();
      expect_count($sformatf("round %0d after the clear in traffic", round));
    end
    snoop_filter_tb.host_bi_ready_pm = 1000;
    snoop_filter_tb.case_end();
  endtask

  // CLEAR INSIDE A STREAM
  // Back-invalidates are queued behind a low host_bi_ready and released
  // just before a read, a clear and a second read, so that one transfers in
  // every cycle of the three accesses. The clear keeps the transfers from its
  // write cycle minus one, and a read counts those up to its access cycle
  // minus two. Reads and writes act on the same edge of the handshake
  // (Specification, APB access to core registers), so at one pclk phase the
  // first transfer a clear keeps must be the first that a read misses. The
  // phase drifts by 1 ps a pclk cycle, so a round in which the two reads
  // disagree has crossed a clk edge and is left out.
  task automatic case_clear_in_stream();
    longint base;
    longint first_edge;
    longint settled[3];
    longint offset[3];
    longint values[2];
    int used;
    snoop_filter_tb.case_begin("bi_count_clear_in_stream");
    used = 0;
    for (int round = 0; round < 4; round++) begin
      send_misses(20);
      drain();
      expect_count($sformatf("round %0d before the stream", round));
      base = cleared_low;
      snoop_filter_tb.host_bi_hold = 1'b1;
      send_misses(90, 4);
      snoop_filter_tb.tick(300);
      fork
        send_misses(320, 4);
        begin
          snoop_filter_tb.host_bi_hold = 1'b0;
          snoop_filter_tb.tick(2 + round);
          expect_count($sformatf("round %0d, read before the clear in a stream", round));
          first_edge = start_edge;
          settled[0] = settled_at_start;
          values[0] = longint'(read_value[15:0]);
          clear(32'hFFFF_FFFF, "clear in a stream");
          settled[1] = settled_at_start;
          expect_count($sformatf("round %0d, read after the clear in a stream", round));
          settled[2] = settled_at_start;
          values[1] = longint'(read_value[15:0]);
          if (run_length < end_edge - first_edge + 3)
            snoop_filter_tb.fail($sformatf("bench: round %0d, a cycle of the three accesses without a back-invalidate transfer",
                                           round));
        end
      join
      drain();
      expect_count($sformatf("round %0d after the clear in a stream", round));

      // offsets from the start of each access, counted from two edges before it
      offset[0] = base + values[0] - settled[0] + 1;
      offset[1] = cleared_low - settled[1] + 1;
      offset[2] = cleared_low + values[1] - settled[2] + 1;
      snoop_filter_tb.note($sformatf("bi_count_clear_in_stream: round %0d, transfers from edge %0d missed by the first read, from %0d kept by the clear, from %0d missed by the second read (edge 0 is two before each access)",
                                     round, offset[0], offset[1], offset[2]));
      if (offset[0] == offset[2]) begin
        used++;
        if (offset[1] != offset[0])
          snoop_filter_tb.fail($sformatf("round %0d: the clear keeps transfers from edge %0d of its access, the reads miss them from edge %0d",
                                         round, offset[1], offset[0]));
      end
    end
    if (used < 2) snoop_filter_tb.fail($sformatf("bench: only %0d rounds with both reads at one phase", used));
    snoop_filter_tb.case_end();
  endtask

  // FULL PENDING TABLES
  // With the acknowledgements held, each slice back-invalidates until its
  // pending entries are all taken, and no further.
  task automatic case_full_tables();
    longint first;
    int waited;
    snoop_filter_tb.case_begin("bi_count_full_tables");
    expect_count("before the tables fill");
    first = transfers;
    snoop_filter_tb.host.hold_acks = 1'b1;
    send_misses(4 * (PENDING_DEPTH + 1));
    waited = 0;
    while (transfers - first < 4 * PENDING_DEPTH && waited < 4000) begin
      snoop_filter_tb.tick();
      waited++;
    end
    snoop_filter_tb.tick(400);
    if (transfers - first != 4 * PENDING_DEPTH)
      snoop_filter_tb.fail($sformatf("%0d back-invalidates with the acknowledgements held, where four tables of %0d entries take %0d",
                                     transfers - first, PENDING_DEPTH, 4 * PENDING_DEPTH));
    expect_count("with every pending entry held");
    snoop_filter_tb.host.hold_acks = 1'b0;
    drain();
    expect_count("after the acknowledgements");
    snoop_filter_tb.case_end();
  endtask

  // SATURATION
  task automatic case_saturation();
    snoop_filter_tb.case_begin("bi_count_saturation");
    clear(32'h0, "before the saturation");
    send_misses(65530);
    drain();
    expect_count("after 65,530 back-invalidates");
    if (read_value != 32'hFFFA) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after 65,530 back-invalidates", read_value));
    send_misses(10);
    drain();
    expect_count("after 65,540 back-invalidates");
    if (read_value != 32'hFFFF) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after 65,540 back-invalidates", read_value));
    clear(32'h0, "at saturation");
    send_misses(3);
    drain();
    expect_count("three back-invalidates after the clear at saturation");
    if (read_value != 32'd3) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after a clear at saturation", read_value));
    snoop_filter_tb.case_end();
  endtask

  // CORE RESET
  // An access to a core register in core reset completes with pslverr and
  // no wait state, so in two pclk cycles, and a read returns 0.
  function automatic int access_cycles();
    return $rtoi((end_time - start_time) / 10.0 + 0.5);
  endfunction

  task automatic case_core_reset();
    bit [31:0] data;
    bit error;
    bit completed;
    snoop_filter_tb.case_begin("bi_count_core_reset");
    send_misses(20);
    drain();
    expect_count("before the core reset");
    if (read_value == 32'd0) snoop_filter_tb.fail("bench: nothing counted before the core reset");

    // The pclk half takes rst_n through a synchronizer of its own, so the
    // accesses wait four pclk edges to start inside the reset.
    snoop_filter_tb.rst_n = 1'b0;
    snoop_filter_tb.model.core_reset();
    repeat (4) @(posedge pclk);
    access(1'b0, REG_STATUS, '0, data, error, completed);
    if (!completed || !error || data != 32'd0 || access_cycles() != 2)
      snoop_filter_tb.fail($sformatf("STATUS read in core reset: completed %0d pslverr %0d data %h in %0d pclk cycles",
                                     completed, error, data, access_cycles()));
    access(1'b0, REG_BI_COUNT, '0, data, error, completed);
    if (!completed || !error || data != 32'd0 || access_cycles() != 2)
      snoop_filter_tb.fail($sformatf("BI_COUNT read in core reset: completed %0d pslverr %0d data %h in %0d pclk cycles",
                                     completed, error, data, access_cycles()));
    access(1'b1, REG_BI_COUNT, 32'hFFFF_FFFF, data, error, completed);
    if (!completed || !error || access_cycles() != 2)
      snoop_filter_tb.fail($sformatf("BI_COUNT write in core reset: completed %0d pslverr %0d in %0d pclk cycles",
                                     completed, error, access_cycles()));
    #50.0;
    snoop_filter_tb.rst_n = 1'b1;
    snoop_filter_tb.wait_init();

    expect_count("after the core reset");
    if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset", read_value));
    send_misses(5);
    drain();
    expect_count("five back-invalidates after the core reset");
    if (read_value != 32'd5) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset and five back-invalidates", read_value));
    snoop_filter_tb.case_end();
  endtask

  // POISON CLEAR IN THE INITIALIZATION
  // A poison clear written while the slices initialize must wait for its
  // slice and then be served, so that the next one completes.
  task automatic case_poison_clear_in_init();
    snoop_filter_tb.case_begin("poison_clear_in_init");
    for (int s = 0; s < 4; s++) begin
      snoop_filter_tb.core_reset_pulse();
      repeat (4) @(posedge pclk);
      snoop_filter_tb.reg_write(REG_POISON_CLEAR, {22'd0, 2'(s), 8'(60 + s)});
      if (snoop_filter_tb.host.credits_returned != 0)
        snoop_filter_tb.fail($sformatf("bench: slice %0d, the poison clear ended after the initialization", s));
      snoop_filter_tb.wait_init();
      snoop_filter_tb.reg_write(REG_POISON_CLEAR, {22'd0, 2'(s), 8'(64 + s)});
    end
    snoop_filter_tb.case_end();
  endtask

  // PLRU OF A REPLAYED LOOKUP
  // A host read parked behind the back-invalidate of its line is replayed
  // after the update and touches the PLRU tree of its set. A hit in a set of
  // another PLRU word is answered while it waits, so a replay that took the
  // tree from the last read of the macro would touch the wrong one. Three
  // misses in the full set then spill the victims that the model names.
  task automatic case_replay_plru();
    bit [33:0] line;
    bit [33:0] other;
    bit [15:0] tag;
    bit [15:0] parked;
    bit [13:0] device_tag;
    snoop_ref::result_t result;
    snoop_filter_tb.case_begin("replay_plru");
    for (int s = 0; s < 4; s++) begin
      snoop_filter_tb.clear_logs();
      for (int w = 0; w < 8; w++) snoop_filter_tb.expect_host(2'd0, snoop_filter_tb.make_line(s, 100, 'h3000 + w), tag);
      other = snoop_filter_tb.make_line(s, 108, 'h3010);
      snoop_filter_tb.expect_host(2'd0, other, tag);
      snoop_filter_tb.settle();

      line = snoop_filter_tb.make_line(s, 100, 'h3003);
      snoop_filter_tb.host.hold_acks = 1'b1;
      snoop_filter_tb.expect_device(DEV_WRITE, line, device_tag, 0, 1'b0);
      snoop_filter_tb.wait_bi(line, 2000, "back-invalidate before the replay");
      parked = snoop_filter_tb.host.request(2'd0, {12'd0, line});
      snoop_filter_tb.tick(40);
      snoop_filter_tb.expect_host(2'd0, other, tag);
      snoop_filter_tb.wait_host(tag, 400, "hit in another PLRU word");
      snoop_filter_tb.model_update(line);
      result = snoop_filter_tb.model.host_lookup(2'd0, line);
      foreach (snoop_filter_tb.model.meta_out[i]) snoop_filter_tb.expected_meta.push_back(snoop_filter_tb.model.meta_out[i]);
      snoop_filter_tb.host_expect[parked] = result;
      snoop_filter_tb.host.hold_acks = 1'b0;
      snoop_filter_tb.settle();

      for (int k = 0; k < 3; k++) snoop_filter_tb.host_op(2'd0, snoop_filter_tb.make_line(s, 100, 'h3020 + k));
    end
    snoop_filter_tb.flush_host_with_model();
    snoop_filter_tb.case_end();
  endtask
endmodule
