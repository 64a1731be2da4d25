diff -ruN a/rtl/regs/apb_regs.sv b/rtl/regs/apb_regs.sv
--- a/rtl/regs/apb_regs.sv
+++ b/rtl/regs/apb_regs.sv
@@ -16,7 +16,7 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        xreq,
-  output logic [2:0]  xaddr,
+  output logic [3:0]  xaddr,
   output logic        xwrite,
   output logic [31:0] xwdata,
   input  logic        xack,
@@ -24,7 +24,7 @@
   input  logic        xerr
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5346_0002;
 
   // ACCESS DECODE
   // An access starts in its setup cycle, or in its first access cycle when
@@ -37,8 +37,9 @@
   logic waiting;                    // a core register access is open
 
   assign start      = apb_psel && !apb_pready && !waiting;
-  assign addr_ok    = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0);
-  assign is_id      = (apb_paddr[4:2] == 3'd0);
+  assign addr_ok    = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0)
+                   && (!apb_paddr[5] || (apb_paddr[4:2] == 3'd0));
+  assign is_id      = (apb_paddr[5:2] == 4'd0);
   assign local_done = !addr_ok || is_id || !core_rst_n;
 
   // ACKNOWLEDGE SYNCHRONIZER
@@ -65,7 +66,7 @@
   // synchronized request, so they need no synchronizer.
   always_ff @(posedge pclk) begin
     if (start) begin
-      xaddr  <= apb_paddr[4:2];
+      xaddr  <= apb_paddr[5:2];
       xwrite <= apb_pwrite;
       xwdata <= apb_pwdata;
     end
diff -ruN a/rtl/regs/core_regs.sv b/rtl/regs/core_regs.sv
--- a/rtl/regs/core_regs.sv
+++ b/rtl/regs/core_regs.sv
@@ -4,7 +4,7 @@
   input  logic        rst_n,
   input  logic        xrst_n,
   input  logic        xreq,
-  input  logic [2:0]  xaddr,
+  input  logic [3:0]  xaddr,
   input  logic        xwrite,
   // Register fields end at bit 17, so bits 31 to 18 are never read.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -22,6 +22,7 @@
   input  logic [3:0]  ecc_uncorrectable,
   input  logic        proto_err,
   input  logic [3:0]  inj_done,
+  input  logic        bi_sent,
   output logic        bist_start,
   output logic        tracking_lost,
   output logic [3:0]  inj_arm,
@@ -34,13 +35,14 @@
   output logic [7:0]  pc_set
 );
 
-  localparam logic [2:0] ADDR_STATUS       = 3'd1;
-  localparam logic [2:0] ADDR_CONTROL      = 3'd2;
-  localparam logic [2:0] ADDR_BIST_FAIL    = 3'd3;
-  localparam logic [2:0] ADDR_ECC_CORR     = 3'd4;
-  localparam logic [2:0] ADDR_ECC_UNCORR   = 3'd5;
-  localparam logic [2:0] ADDR_ERR_INJECT   = 3'd6;
-  localparam logic [2:0] ADDR_POISON_CLEAR = 3'd7;
+  localparam logic [3:0] ADDR_STATUS       = 4'd1;
+  localparam logic [3:0] ADDR_CONTROL      = 4'd2;
+  localparam logic [3:0] ADDR_BIST_FAIL    = 4'd3;
+  localparam logic [3:0] ADDR_ECC_CORR     = 4'd4;
+  localparam logic [3:0] ADDR_ECC_UNCORR   = 4'd5;
+  localparam logic [3:0] ADDR_ERR_INJECT   = 4'd6;
+  localparam logic [3:0] ADDR_POISON_CLEAR = 4'd7;
+  localparam logic [3:0] ADDR_BI_COUNT     = 4'd8;
 
   // REQUEST SYNCHRONIZER
   // Either reset clears this half of the crossing.
@@ -186,6 +188,21 @@
     end
   end
 
+  // BACK-INVALIDATE COUNTER
+  // bi_sent marks a transfer of the cycle before, so a write keeps the
+  // transfers of its own cycle and the one before, as the error counters do.
+  logic [15:0] bi_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bi_count <= 16'd0;
+    end else if (write && (xaddr == ADDR_BI_COUNT)) begin
+      bi_count <= {15'd0, bi_sent};
+    end else if (bi_sent && (bi_count != 16'hffff)) begin
+      bi_count <= bi_count + 16'd1;
+    end
+  end
+
   // ERROR INJECTION
   logic       inject_write;
   logic [1:0] inj_slice;
@@ -252,6 +269,9 @@
       ADDR_ERR_INJECT: begin
         read_value = {4'd0, inj_bit_b, inj_bit_a, inj_macro, inj_slice, inj_double, (inj_arm != 4'd0)};
       end
+      ADDR_BI_COUNT: begin
+        read_value = {6'd0, bi_count};
+      end
       default: begin
         read_value = 22'd0;
       end
diff -ruN a/rtl/top/snoop_filter.sv b/rtl/top/snoop_filter.sv
--- a/rtl/top/snoop_filter.sv
+++ b/rtl/top/snoop_filter.sv
@@ -93,12 +93,13 @@
 
   // REGISTERS
   logic        cross_req;
-  logic [2:0]  cross_addr;
+  logic [3:0]  cross_addr;
   logic        cross_write;
   logic [31:0] cross_wdata;
   logic        cross_ack;
   logic [31:0] cross_rdata;
   logic        cross_err;
+  logic        bi_sent;                 // a back-invalidate transferred in the cycle before
 
   logic        status_init_done;
   logic        status_idle;
@@ -161,6 +162,7 @@
     .ecc_uncorrectable (ecc_uncorrectable),
     .proto_err         (proto_err),
     .inj_done          (inj_done),
+    .bi_sent           (bi_sent),
     .bist_start        (bist_start),
     .tracking_lost     (tracking_lost),
     .inj_arm           (inj_arm),
@@ -249,7 +251,6 @@
   );
 
   // BACK-INVALIDATE ACKNOWLEDGE
-  logic         bi_sent;
   logic [6:0]   bi_sent_id;
   logic [3:0]   ack_valid;
   logic [4:0]   ack_entry;
