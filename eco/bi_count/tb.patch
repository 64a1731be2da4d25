diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,6 +68,7 @@
       "tb/host_agent.sv",
       "tb/device_agent.sv",
       "tb/memory_agent.sv",
+      "tb/bi_count_cases.sv",
       "tb/snoop_filter_tb.sv"
     ],
     "inc": [],
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -116,8 +116,10 @@
        misses on lines the host never held and 0.3% writes of host-held lines.
        Prints both rates, the back-invalidate share and the metadata rate
        (the run fails if these leave their limits) and the three figures.
+       Once the traffic has drained, ``BI_COUNT`` must equal the
+       back-invalidate transfers that the bench counted.
    * - ``+test=directed``
-     - The cases in the table below.
+     - The cases in the tables of directed and ``BI_COUNT`` cases below.
    * - ``+test=random``
      - 250 single-outstanding operations with exact predictions on 60 lines
        in three sets of two slices (two sets share a PLRU word), then 5,000
@@ -187,7 +189,8 @@
    * - ``+test=reset_both``
      - From a random start state: both resets at 50 ns from time 0, both in
        mid-traffic, and both swept over an access. After the first reset and
-       after the one in mid-traffic every register reads its reset value.
+       after the one in mid-traffic every register reads its reset value,
+       and ``BI_COUNT`` the back-invalidates transferred since the reset.
 
 Macro faults
 ------------
@@ -377,6 +380,99 @@
        host port stalls. After the release every clear and spill follows, a
        line's in the order sent, none lost or repeated.
 
+BI_COUNT cases
+--------------
+
+The directed run ends with these cases. The last two check rules outside
+``BI_COUNT`` that no directed case reached, and they run here after the core
+resets and the flush of the cases before them. ``bi_count_cases`` counts the
+``clk`` cycles in which ``host_bi_valid`` and ``host_bi_ready`` are both high.
+A core reset before the cases sets ``tracking_lost``, so every device miss is
+back-invalidated once and the bench sets the rate of transfers with the
+device requests and ``host_bi_ready``. After the cases the host is flushed
+and ``tracking_lost`` cleared.
+
+The ports show neither the write cycle of a clear nor the cycle in which a
+read takes the count, so every read is checked against a range. We take a
+transfer as settled when it came two or more ``clk`` edges before the access
+started: a read includes it and a clear removes it. A transfer after the
+access completed is counted. A read must lie between the transfers settled
+before it, less all those up to the completion of the last clear, and all the
+transfers up to its own completion, less those settled before that clear
+started. Both ends stop at 0xFFFF, and bits [31:16] must read 0. A read with
+no transfer around it gives the count exactly, and it then fixes where the
+last clear took effect for the reads after it. Most reads below are taken
+that way.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 74
+
+   * - case
+     - what it checks
+   * - ``bi_count_access``
+     - 0 after the core reset and 7 after seven back-invalidates. Reads and
+       writes of 0x21 to 0x24 end with ``pslverr``, and neither they nor
+       writes to ``CONTROL``, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and
+       ``ERR_INJECT`` change the count.
+   * - ``bi_count_traffic``
+     - 600 back-invalidates with ``host_bi_ready`` high half the time, read
+       again and again during the traffic and once it has drained.
+   * - ``bi_count_clear_data``
+     - Clears with 0, 1, 0xFFFF, 0x10000, all ones, 0xA5A5A5A5 and
+       0x5A5A5A5A, each after a few transfers. The count reads 0 after each.
+   * - ``bi_count_clear_in_traffic``
+     - Twelve clears at different points of 160 device misses with
+       ``host_bi_ready`` high 60% of the time, each read after the traffic
+       has drained.
+   * - ``bi_count_clear_in_stream``
+     - Four rounds in which the back-invalidates of 90 device misses wait
+       behind a low ``host_bi_ready``, which is released just before a read,
+       a clear and a second read while 320 more misses follow. The case fails
+       unless a transfer happened at every edge from two before the first
+       read to the end of the second. See below.
+   * - ``bi_count_full_tables``
+     - With the acknowledgements held, 16 misses to each slice. Exactly 60
+       back-invalidates must transfer, the 15 pending entries of each slice,
+       and ``BI_COUNT`` must show them before the acknowledgements go.
+   * - ``bi_count_saturation``
+     - 0xFFFA after 65,530 transfers and 0xFFFF after 65,540, then 0 after a
+       clear and 3 after three more. The case takes about 66,000 cycles.
+   * - ``bi_count_core_reset``
+     - With a count held, ``rst_n`` falls. Four ``pclk`` edges later, once
+       the ``pclk`` half has taken the reset, a ``STATUS`` read and a read and
+       a write of ``BI_COUNT`` must each complete in two ``pclk`` cycles (no
+       wait state) with ``pslverr``, and the reads must return 0. After the
+       reset the count reads 0, then 5 after five transfers.
+   * - ``poison_clear_in_init``
+     - On each slice in turn, a ``POISON_CLEAR`` written in the
+       initialization after a core reset, before the credits come, and a
+       second one after them. Both must complete, so the first was served
+       once the slice could take it.
+   * - ``replay_plru``
+     - On each slice, a host read parked behind the back-invalidate of its
+       line in a full set, while a hit in a set of another PLRU word is
+       answered. After the update the replayed read must touch the tree of
+       its own set, which three more misses in the set show through the
+       victims that the model predicts.
+
+In ``bi_count_clear_in_stream`` a transfer falls in every cycle of the three
+accesses, the write cycle and the cycle before it included. By the interface
+the clear keeps the transfers from the cycle before its write cycle on, and a
+read, which takes the count in its access cycle, misses the transfers from the
+cycle before that one on, because a transfer is added at the end of the
+following cycle. The core half performs reads and writes on the same edge of
+its handshake (Specification, APB access to core registers), so at one
+``pclk`` phase the first transfer that the clear keeps must be the first that
+a read misses, counted from the start of each access. The two reads bound the
+phase: the ``pclk`` edges drift against ``clk`` by 1 ps a cycle, and a round
+in which the reads disagree has crossed a ``clk`` edge and is left out. At
+least two of the four rounds must agree. This pins the clear's boundary to
+the read's, so a clear that dropped the transfer of the cycle before its
+write cycle, or kept one more, fails. It still rests on the read's access
+cycle as the specification gives it, which the ports cannot show on their
+own.
+
 Running
 -------
 
@@ -420,6 +516,9 @@
 - Whether a core-register write abandoned by ``presetn`` took effect. The
   bench checks only that the crossing recovers.
 - Metastability: zero-delay simulation cannot show it.
+- The absolute position of the write cycle of a ``BI_COUNT`` clear. The
+  bench places it only against the access cycle of a read at the same
+  ``pclk`` phase (see ``BI_COUNT`` cases).
 - Parameter values of ``PENDING_DEPTH`` other than the default.
 - The order in which a slice serves its lookups. ``retry_overflow`` gives its
   reads and hits to the model in the order of their responses, so the PLRU
diff -ruN a/tb/bi_count_cases.sv b/tb/bi_count_cases.sv
--- a/tb/bi_count_cases.sv
+++ b/tb/bi_count_cases.sv
@@ -0,0 +1,472 @@
+module bi_count_cases (
+  input logic clk,
+  input logic pclk,
+  input logic rst_n,
+  input logic bi_valid,
+  input logic bi_ready
+);
+
+  localparam bit [11:0] REG_STATUS = 12'h004;
+  localparam bit [11:0] REG_POISON_CLEAR = 12'h01C;
+  localparam bit [11:0] REG_BI_COUNT = 12'h020;
+  localparam longint    COUNT_MAX = 65535;
+  localparam bit [1:0]  DEV_READ = 2'd0;
+  localparam bit [1:0]  DEV_WRITE = 2'd1;
+  localparam int        PENDING_DEPTH = 15;
+
+  // TRANSFER MONITOR
+  longint edges = 0;
+  longint transfers = 0;
+  longint transfers_before[2] = '{0, 0};   // as they stood one and two edges ago
+  longint run_length = 0;                  // transfers in every edge up to the last one
+
+  // The count since the last clear lies between transfers - cleared_high and
+  // transfers - cleared_low, because the bench cannot see the write cycle.
+  longint cleared_low = 0;
+  longint cleared_high = 0;
+
+  always @(posedge clk) begin
+    edges++;
+    transfers_before[1] = transfers_before[0];
+    transfers_before[0] = transfers;
+    if (!rst_n) begin
+      cleared_low = transfers;
+      cleared_high = transfers;
+      run_length = 0;
+    end else if (bi_valid && bi_ready) begin
+      transfers++;
+      run_length++;
+    end else begin
+      run_length = 0;
+    end
+  end
+
+  // TIMED ACCESS
+  // Transfers up to two edges before the start are settled: a read sees
+  // them and a clear removes them. Transfers after the completion are counted.
+  longint   settled_at_start = 0;
+  longint   start_edge = 0;
+  longint   end_edge = 0;
+  longint   transfers_at_end = 0;
+  realtime  start_time = 0;
+  realtime  end_time = 0;
+  bit [31:0] read_value = '0;
+
+  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
+                        output bit [31:0] rdata, output bit error, output bit completed);
+    fork
+      snoop_filter_tb.apb_access(write, address, wdata, rdata, error, completed);
+      begin
+        @(posedge pclk);
+        settled_at_start = transfers_before[1];
+        start_edge = edges;
+        start_time = $realtime;
+      end
+    join
+    transfers_at_end = transfers;
+    end_edge = edges;
+    end_time = $realtime;
+  endtask
+
+  function automatic longint clip(longint value);
+    if (value < 0) return 0;
+    return (value > COUNT_MAX) ? COUNT_MAX : value;
+  endfunction
+
+  task automatic expect_count(string what);
+    bit error;
+    bit completed;
+    longint low;
+    longint high;
+    access(1'b0, REG_BI_COUNT, '0, read_value, error, completed);
+    if (!completed || error) begin
+      snoop_filter_tb.fail($sformatf("%s: BI_COUNT read completed %0d pslverr %0d", what, completed, error));
+      return;
+    end
+    low = clip(settled_at_start - cleared_high);
+    high = clip(transfers_at_end - cleared_low);
+    if (read_value[31:16] != 16'd0 || longint'(read_value[15:0]) < low || longint'(read_value[15:0]) > high) begin
+      snoop_filter_tb.fail($sformatf("%s: BI_COUNT reads %h, the transfers seen allow %0d to %0d", what, read_value, low,
+                                     high));
+      return;
+    end
+
+    // a read with no transfer around it fixes where the last clear took effect
+    if (settled_at_start == transfers_at_end && longint'(read_value) < COUNT_MAX) begin
+      cleared_low = transfers_at_end - longint'(read_value);
+      cleared_high = cleared_low;
+    end
+  endtask
+
+  task automatic clear(input bit [31:0] data, input string what);
+    bit [31:0] unused;
+    bit error;
+    bit completed;
+    access(1'b1, REG_BI_COUNT, data, unused, error, completed);
+    if (!completed || error)
+      snoop_filter_tb.fail($sformatf("%s: BI_COUNT write of %h completed %0d pslverr %0d", what, data, completed, error));
+    cleared_low = settled_at_start;
+    cleared_high = transfers_at_end;
+  endtask
+
+  // TRAFFIC
+  // While tracking_lost is set every device miss is back-invalidated, once.
+  int next_line = 0;
+
+  function automatic bit [33:0] fresh_line();
+    bit [33:0] line;
+    line = snoop_filter_tb.make_line(next_line % 4, (next_line / 4) % 256, 'h20000 + next_line / 1024);
+    next_line++;
+    return line;
+  endfunction
+
+  task automatic send_misses(int count, int depth = 2);
+    for (int i = 0; i < count; i++) begin
+      while (snoop_filter_tb.device.queue.size() >= depth) snoop_filter_tb.tick();
+      void'(snoop_filter_tb.device.request((i % 2 == 0) ? DEV_WRITE : DEV_READ, {14'd0, fresh_line()}));
+    end
+  endtask
+
+  task automatic drain();
+    snoop_filter_tb.wait_quiet(20000);
+  endtask
+
+  // DIRECTED CASES
+  // A core reset first sets tracking_lost, and the host is flushed and
+  // tracking_lost cleared at the end, as after a case that left work open.
+  task automatic cases();
+    snoop_filter_tb.core_reset_pulse();
+    snoop_filter_tb.wait_init();
+    snoop_filter_tb.logging = 1'b0;
+    fork case_access(); join
+    fork case_traffic(); join
+    fork case_clear_data(); join
+    fork case_clear_in_traffic(); join
+    fork case_clear_in_stream(); join
+    fork case_full_tables(); join
+    fork case_saturation(); join
+    fork case_core_reset(); join
+    fork case_poison_clear_in_init(); join
+    snoop_filter_tb.logging = 1'b1;
+    snoop_filter_tb.clear_logs();
+    snoop_filter_tb.sync_model_meta();
+    snoop_filter_tb.flush_host_with_model();
+    snoop_filter_tb.clear_tracking_lost();
+    fork case_replay_plru(); join
+  endtask
+
+  // ADDRESS AND FIELDS
+  task automatic case_access();
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    bit [11:0] others[$];
+    snoop_filter_tb.case_begin("bi_count_access");
+    expect_count("after the core reset");
+    if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset", read_value));
+    send_misses(7);
+    drain();
+    expect_count("after seven back-invalidates");
+    if (read_value != 32'd7) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after seven back-invalidates", read_value));
+
+    // unaligned and neighbouring offsets end with pslverr and leave the count
+    others = '{12'h021, 12'h022, 12'h023, 12'h024};
+    foreach (others[i]) begin
+      access(1'b0, others[i], '0, data, error, completed);
+      if (!completed || !error) snoop_filter_tb.fail($sformatf("read of %h: completed %0d pslverr %0d", others[i], completed, error));
+      access(1'b1, others[i], 32'hFFFF_FFFF, data, error, completed);
+      if (!completed || !error) snoop_filter_tb.fail($sformatf("write of %h: completed %0d pslverr %0d", others[i], completed, error));
+    end
+
+    // writes to the other core registers leave it too
+    others = '{12'h008, 12'h010, 12'h014, 12'h018};
+    foreach (others[i]) snoop_filter_tb.reg_write(others[i], 32'h0);
+    expect_count("after writes to other registers");
+    if (read_value != 32'd7) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after writes elsewhere", read_value));
+    snoop_filter_tb.case_end();
+  endtask
+
+  // COUNT UNDER BACK-PRESSURE
+  // Reads during the traffic must lie between the transfers settled before
+  // the access and those seen at its end.
+  task automatic case_traffic();
+    bit sending;
+    int reads;
+    snoop_filter_tb.case_begin("bi_count_traffic");
+    snoop_filter_tb.host_bi_ready_pm = 500;
+    sending = 1'b1;
+    reads = 0;
+    fork
+      begin
+        send_misses(600);
+        sending = 1'b0;
+      end
+      while (sending) begin
+        expect_count("during traffic");
+        reads++;
+      end
+    join
+    drain();
+    snoop_filter_tb.host_bi_ready_pm = 1000;
+    expect_count("after the traffic");
+    snoop_filter_tb.note($sformatf("bi_count_traffic: %0d transfers, %0d reads during the traffic, BI_COUNT %0d at the end",
+                                   transfers - cleared_low, reads, read_value));
+    if (reads < 4) snoop_filter_tb.fail("bench: fewer than four reads during the traffic");
+    snoop_filter_tb.case_end();
+  endtask
+
+  // CLEAR WITH ANY DATA
+  task automatic case_clear_data();
+    bit [31:0] patterns[$];
+    snoop_filter_tb.case_begin("bi_count_clear_data");
+    patterns = '{32'h0, 32'h1, 32'hFFFF, 32'h1_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
+    foreach (patterns[i]) begin
+      send_misses(3 + i);
+      drain();
+      expect_count($sformatf("before clear %0d", i));
+      if (read_value == 32'd0) snoop_filter_tb.fail("bench: nothing counted before a clear");
+      clear(patterns[i], $sformatf("clear %0d", i));
+      expect_count($sformatf("after a write of %h", patterns[i]));
+      if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after a write of %h", read_value, patterns[i]));
+    end
+    snoop_filter_tb.case_end();
+  endtask
+
+  // CLEAR DURING TRAFFIC
+  task automatic case_clear_in_traffic();
+    snoop_filter_tb.case_begin("bi_count_clear_in_traffic");
+    snoop_filter_tb.host_bi_ready_pm = 600;
+    for (int round = 0; round < 12; round++) begin
+      fork
+        send_misses(160);
+        begin
+          snoop_filter_tb.tick(20 + 7 * round);
+          clear(32'(round), "clear in traffic");
+        end
+      join
+      drain();
+      expect_count($sformatf("round %0d after the clear in traffic", round));
+    end
+    snoop_filter_tb.host_bi_ready_pm = 1000;
+    snoop_filter_tb.case_end();
+  endtask
+
+  // CLEAR INSIDE A STREAM
+  // Back-invalidates are queued behind a low host_bi_ready and released
+  // just before a read, a clear and a second read, so that one transfers in
+  // every cycle of the three accesses. The clear keeps the transfers from its
+  // write cycle minus one, and a read counts those up to its access cycle
+  // minus two. Reads and writes act on the same edge of the handshake
+  // (Specification, APB access to core registers), so at one pclk phase the
+  // first transfer a clear keeps must be the first that a read misses. The
+  // phase drifts by 1 ps a pclk cycle, so a round in which the two reads
+  // disagree has crossed a clk edge and is left out.
+  task automatic case_clear_in_stream();
+    longint base;
+    longint first_edge;
+    longint settled[3];
+    longint offset[3];
+    longint values[2];
+    int used;
+    snoop_filter_tb.case_begin("bi_count_clear_in_stream");
+    used = 0;
+    for (int round = 0; round < 4; round++) begin
+      send_misses(20);
+      drain();
+      expect_count($sformatf("round %0d before the stream", round));
+      base = cleared_low;
+      snoop_filter_tb.host_bi_hold = 1'b1;
+      send_misses(90, 4);
+      snoop_filter_tb.tick(300);
+      fork
+        send_misses(320, 4);
+        begin
+          snoop_filter_tb.host_bi_hold = 1'b0;
+          snoop_filter_tb.tick(2 + round);
+          expect_count($sformatf("round %0d, read before the clear in a stream", round));
+          first_edge = start_edge;
+          settled[0] = settled_at_start;
+          values[0] = longint'(read_value[15:0]);
+          clear(32'hFFFF_FFFF, "clear in a stream");
+          settled[1] = settled_at_start;
+          expect_count($sformatf("round %0d, read after the clear in a stream", round));
+          settled[2] = settled_at_start;
+          values[1] = longint'(read_value[15:0]);
+          if (run_length < end_edge - first_edge + 3)
+            snoop_filter_tb.fail($sformatf("bench: round %0d, a cycle of the three accesses without a back-invalidate transfer",
+                                           round));
+        end
+      join
+      drain();
+      expect_count($sformatf("round %0d after the clear in a stream", round));
+
+      // offsets from the start of each access, counted from two edges before it
+      offset[0] = base + values[0] - settled[0] + 1;
+      offset[1] = cleared_low - settled[1] + 1;
+      offset[2] = cleared_low + values[1] - settled[2] + 1;
+      snoop_filter_tb.note($sformatf("bi_count_clear_in_stream: round %0d, transfers from edge %0d missed by the first read, from %0d kept by the clear, from %0d missed by the second read (edge 0 is two before each access)",
+                                     round, offset[0], offset[1], offset[2]));
+      if (offset[0] == offset[2]) begin
+        used++;
+        if (offset[1] != offset[0])
+          snoop_filter_tb.fail($sformatf("round %0d: the clear keeps transfers from edge %0d of its access, the reads miss them from edge %0d",
+                                         round, offset[1], offset[0]));
+      end
+    end
+    if (used < 2) snoop_filter_tb.fail($sformatf("bench: only %0d rounds with both reads at one phase", used));
+    snoop_filter_tb.case_end();
+  endtask
+
+  // FULL PENDING TABLES
+  // With the acknowledgements held, each slice back-invalidates until its
+  // pending entries are all taken, and no further.
+  task automatic case_full_tables();
+    longint first;
+    int waited;
+    snoop_filter_tb.case_begin("bi_count_full_tables");
+    expect_count("before the tables fill");
+    first = transfers;
+    snoop_filter_tb.host.hold_acks = 1'b1;
+    send_misses(4 * (PENDING_DEPTH + 1));
+    waited = 0;
+    while (transfers - first < 4 * PENDING_DEPTH && waited < 4000) begin
+      snoop_filter_tb.tick();
+      waited++;
+    end
+    snoop_filter_tb.tick(400);
+    if (transfers - first != 4 * PENDING_DEPTH)
+      snoop_filter_tb.fail($sformatf("%0d back-invalidates with the acknowledgements held, where four tables of %0d entries take %0d",
+                                     transfers - first, PENDING_DEPTH, 4 * PENDING_DEPTH));
+    expect_count("with every pending entry held");
+    snoop_filter_tb.host.hold_acks = 1'b0;
+    drain();
+    expect_count("after the acknowledgements");
+    snoop_filter_tb.case_end();
+  endtask
+
+  // SATURATION
+  task automatic case_saturation();
+    snoop_filter_tb.case_begin("bi_count_saturation");
+    clear(32'h0, "before the saturation");
+    send_misses(65530);
+    drain();
+    expect_count("after 65,530 back-invalidates");
+    if (read_value != 32'hFFFA) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after 65,530 back-invalidates", read_value));
+    send_misses(10);
+    drain();
+    expect_count("after 65,540 back-invalidates");
+    if (read_value != 32'hFFFF) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after 65,540 back-invalidates", read_value));
+    clear(32'h0, "at saturation");
+    send_misses(3);
+    drain();
+    expect_count("three back-invalidates after the clear at saturation");
+    if (read_value != 32'd3) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after a clear at saturation", read_value));
+    snoop_filter_tb.case_end();
+  endtask
+
+  // CORE RESET
+  // An access to a core register in core reset completes with pslverr and
+  // no wait state, so in two pclk cycles, and a read returns 0.
+  function automatic int access_cycles();
+    return $rtoi((end_time - start_time) / 10.0 + 0.5);
+  endfunction
+
+  task automatic case_core_reset();
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    snoop_filter_tb.case_begin("bi_count_core_reset");
+    send_misses(20);
+    drain();
+    expect_count("before the core reset");
+    if (read_value == 32'd0) snoop_filter_tb.fail("bench: nothing counted before the core reset");
+
+    // The pclk half takes rst_n through a synchronizer of its own, so the
+    // accesses wait four pclk edges to start inside the reset.
+    snoop_filter_tb.rst_n = 1'b0;
+    snoop_filter_tb.model.core_reset();
+    repeat (4) @(posedge pclk);
+    access(1'b0, REG_STATUS, '0, data, error, completed);
+    if (!completed || !error || data != 32'd0 || access_cycles() != 2)
+      snoop_filter_tb.fail($sformatf("STATUS read in core reset: completed %0d pslverr %0d data %h in %0d pclk cycles",
+                                     completed, error, data, access_cycles()));
+    access(1'b0, REG_BI_COUNT, '0, data, error, completed);
+    if (!completed || !error || data != 32'd0 || access_cycles() != 2)
+      snoop_filter_tb.fail($sformatf("BI_COUNT read in core reset: completed %0d pslverr %0d data %h in %0d pclk cycles",
+                                     completed, error, data, access_cycles()));
+    access(1'b1, REG_BI_COUNT, 32'hFFFF_FFFF, data, error, completed);
+    if (!completed || !error || access_cycles() != 2)
+      snoop_filter_tb.fail($sformatf("BI_COUNT write in core reset: completed %0d pslverr %0d in %0d pclk cycles",
+                                     completed, error, access_cycles()));
+    #50.0;
+    snoop_filter_tb.rst_n = 1'b1;
+    snoop_filter_tb.wait_init();
+
+    expect_count("after the core reset");
+    if (read_value != 32'd0) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset", read_value));
+    send_misses(5);
+    drain();
+    expect_count("five back-invalidates after the core reset");
+    if (read_value != 32'd5) snoop_filter_tb.fail($sformatf("BI_COUNT reads %h after the core reset and five back-invalidates", read_value));
+    snoop_filter_tb.case_end();
+  endtask
+
+  // POISON CLEAR IN THE INITIALIZATION
+  // A poison clear written while the slices initialize must wait for its
+  // slice and then be served, so that the next one completes.
+  task automatic case_poison_clear_in_init();
+    snoop_filter_tb.case_begin("poison_clear_in_init");
+    for (int s = 0; s < 4; s++) begin
+      snoop_filter_tb.core_reset_pulse();
+      repeat (4) @(posedge pclk);
+      snoop_filter_tb.reg_write(REG_POISON_CLEAR, {22'd0, 2'(s), 8'(60 + s)});
+      if (snoop_filter_tb.host.credits_returned != 0)
+        snoop_filter_tb.fail($sformatf("bench: slice %0d, the poison clear ended after the initialization", s));
+      snoop_filter_tb.wait_init();
+      snoop_filter_tb.reg_write(REG_POISON_CLEAR, {22'd0, 2'(s), 8'(64 + s)});
+    end
+    snoop_filter_tb.case_end();
+  endtask
+
+  // PLRU OF A REPLAYED LOOKUP
+  // A host read parked behind the back-invalidate of its line is replayed
+  // after the update and touches the PLRU tree of its set. A hit in a set of
+  // another PLRU word is answered while it waits, so a replay that took the
+  // tree from the last read of the macro would touch the wrong one. Three
+  // misses in the full set then spill the victims that the model names.
+  task automatic case_replay_plru();
+    bit [33:0] line;
+    bit [33:0] other;
+    bit [15:0] tag;
+    bit [15:0] parked;
+    bit [13:0] device_tag;
+    snoop_ref::result_t result;
+    snoop_filter_tb.case_begin("replay_plru");
+    for (int s = 0; s < 4; s++) begin
+      snoop_filter_tb.clear_logs();
+      for (int w = 0; w < 8; w++) snoop_filter_tb.expect_host(2'd0, snoop_filter_tb.make_line(s, 100, 'h3000 + w), tag);
+      other = snoop_filter_tb.make_line(s, 108, 'h3010);
+      snoop_filter_tb.expect_host(2'd0, other, tag);
+      snoop_filter_tb.settle();
+
+      line = snoop_filter_tb.make_line(s, 100, 'h3003);
+      snoop_filter_tb.host.hold_acks = 1'b1;
+      snoop_filter_tb.expect_device(DEV_WRITE, line, device_tag, 0, 1'b0);
+      snoop_filter_tb.wait_bi(line, 2000, "back-invalidate before the replay");
+      parked = snoop_filter_tb.host.request(2'd0, {12'd0, line});
+      snoop_filter_tb.tick(40);
+      snoop_filter_tb.expect_host(2'd0, other, tag);
+      snoop_filter_tb.wait_host(tag, 400, "hit in another PLRU word");
+      snoop_filter_tb.model_update(line);
+      result = snoop_filter_tb.model.host_lookup(2'd0, line);
+      foreach (snoop_filter_tb.model.meta_out[i]) snoop_filter_tb.expected_meta.push_back(snoop_filter_tb.model.meta_out[i]);
+      snoop_filter_tb.host_expect[parked] = result;
+      snoop_filter_tb.host.hold_acks = 1'b0;
+      snoop_filter_tb.settle();
+
+      for (int k = 0; k < 3; k++) snoop_filter_tb.host_op(2'd0, snoop_filter_tb.make_line(s, 100, 'h3020 + k));
+    end
+    snoop_filter_tb.flush_host_with_model();
+    snoop_filter_tb.case_end();
+  endtask
+endmodule
diff -ruN a/tb/snoop_filter_tb.sv b/tb/snoop_filter_tb.sv
--- a/tb/snoop_filter_tb.sv
+++ b/tb/snoop_filter_tb.sv
@@ -99,6 +99,8 @@
     .scan_out        (scan_out)
   );
 
+  bi_count_cases u_bi_count (.clk(clk), .pclk(pclk), .rst_n(rst_n), .bi_valid(host_bi_valid), .bi_ready(host_bi_ready));
+
   // REGISTER MAP
   // Pending entries a slice holds, as the specification sets PENDING_DEPTH
   localparam int PENDING_DEPTH = 15;
@@ -111,7 +113,7 @@
   localparam bit [11:0] REG_ECC_UNCORR    = 12'h014;
   localparam bit [11:0] REG_ERR_INJECT    = 12'h018;
   localparam bit [11:0] REG_POISON_CLEAR  = 12'h01C;
-  localparam bit [31:0] ID_VALUE          = 32'h5346_0001;
+  localparam bit [31:0] ID_VALUE          = 32'h5346_0002;
 
   localparam int STATUS_INIT_DONE      = 0;
   localparam int STATUS_BIST_BUSY      = 1;
@@ -1186,6 +1188,7 @@
     fork case_park_every_entry(); join
     fork case_inflight_one_free(); join
     fork case_meta_queue_full(); join
+    fork u_bi_count.cases(); join
   endtask
 
   // addresses outside the map and unaligned ones end with pslverr
@@ -1202,7 +1205,7 @@
     expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'h0, "ECC_CORRECTED after reset");
     expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'h0, "ECC_UNCORRECTABLE after reset");
     expect_register(REG_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT arm after reset");
-    bad = '{12'h020, 12'h024, 12'h100, 12'hFFC, 12'h001, 12'h006, 12'h00B};
+    bad = '{12'h022, 12'h024, 12'h100, 12'hFFC, 12'h001, 12'h006, 12'h00B};
     foreach (bad[i]) begin
       apb_access(1'b0, bad[i], 32'h0, data, error, completed);
       if (!completed || !error) fail($sformatf("read of %h: completed %0d pslverr %0d", bad[i], completed, error));
@@ -2318,6 +2321,7 @@
       if (host.state_of(line) != 2'd0) void'(device.request(DEV_WRITE, {14'd0, line}));
     end
     wait_quiet(20000);
+    u_bi_count.expect_count("BI_COUNT after the workload");
     case_end();
   endtask
 
@@ -3573,6 +3577,7 @@
     expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'h0, {what, ": ECC_CORRECTED"});
     expect_register(REG_ECC_UNCORR, 32'hFFFF, 32'h0, {what, ": ECC_UNCORRECTABLE"});
     expect_register(REG_ERR_INJECT, 32'h1, 32'h0, {what, ": ERR_INJECT arm"});
+    u_bi_count.expect_count({what, ": BI_COUNT"});
   endtask
 
   // MAIN
diff -ruN a/tb/xcheck/xcheck_tb.sv b/tb/xcheck/xcheck_tb.sv
--- a/tb/xcheck/xcheck_tb.sv
+++ b/tb/xcheck/xcheck_tb.sv
@@ -7,7 +7,7 @@
   localparam int    RESPONSE_LIMIT = 1000;  // clk cycles
   localparam int    META_LATENCY   = 4;
   localparam real   RESET_NS       = 50.0;
-  localparam [31:0] ID_VALUE       = 32'h5346_0001;
+  localparam [31:0] ID_VALUE       = 32'h5346_0002;
 
   // CLOCKS
   logic clk = 1'b0;
