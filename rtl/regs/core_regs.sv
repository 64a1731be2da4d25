// Core-domain registers and the clk half of the register crossing.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xrst_n,
  input  logic        test_enable,
  input  logic        xreq,
  input  logic [3:0]  xaddr,
  input  logic        xwrite,
  // Register fields end at bit 17, so bits 31 to 18 are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] xwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        xack,
  output logic [31:0] xrdata,
  output logic        xerr,
  input  logic        init_done,
  input  logic        idle,
  input  logic        bist_busy,
  input  logic        bist_done_pulse,
  input  logic [21:0] bist_fail,
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_uncorrectable,
  input  logic        proto_err,
  input  logic [3:0]  inj_done,
  input  logic        bi_sent,
  output logic        bist_start,
  output logic        tracking_lost,
  output logic [3:0]  inj_arm,
  output logic [1:0]  inj_macro,
  output logic        inj_double,
  output logic [5:0]  inj_bit_a,
  output logic [5:0]  inj_bit_b,
  output logic [3:0]  pc_valid,
  input  logic [3:0]  pc_ready,
  output logic [7:0]  pc_set
);

  localparam logic [3:0] ADDR_STATUS       = 4'd1;
  localparam logic [3:0] ADDR_CONTROL      = 4'd2;
  localparam logic [3:0] ADDR_BIST_FAIL    = 4'd3;
  localparam logic [3:0] ADDR_ECC_CORR     = 4'd4;
  localparam logic [3:0] ADDR_ECC_UNCORR   = 4'd5;
  localparam logic [3:0] ADDR_ERR_INJECT   = 4'd6;
  localparam logic [3:0] ADDR_POISON_CLEAR = 4'd7;
  localparam logic [3:0] ADDR_BI_COUNT     = 4'd8;

  // REQUEST SYNCHRONIZER
  // Either reset clears this half of the crossing.
  logic cross_rst_n;
  logic req_seen;

  assign cross_rst_n = rst_n && xrst_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (xreq),
    .q     (req_seen)
  );

  // ACCESS
  // A poison clear is held off while an earlier one still waits for its
  // slice, because the set number is shared by all four slices.
  logic access;
  logic pc_busy;
  logic write;

  assign pc_busy = (pc_valid != 4'd0);
  assign access  = req_seen && !xack && !(xwrite && (xaddr == ADDR_POISON_CLEAR) && pc_busy);
  assign write   = access && xwrite;

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      xack <= 1'b0;
    end else if (access) begin
      xack <= 1'b1;
    end else if (!req_seen) begin
      xack <= 1'b0;
    end
  end

  // STATUS AND CONTROL
  logic bist_done;
  logic protocol_error;
  logic bist_refused;
  logic bist_pass;
  logic start_ok;
  logic control_write;

  assign start_ok      = init_done && idle && !bist_busy;
  assign control_write = write && (xaddr == ADDR_CONTROL);
  assign bist_pass     = bist_done && (bist_fail == 22'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= control_write && xwdata[0] && start_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (bist_done_pulse) begin
      bist_done <= 1'b1;
    end else if (bist_start) begin
      bist_done <= 1'b0;
    end
  end

  // A set event wins over a clear written in the same cycle. A poison clear
  // drops a way whose line the host may still hold, so it sets tracking_lost
  // as BIST does. The bit reaches the slices' decide stage ahead of the clear.
  logic poison_clear_write;

  assign poison_clear_write = write && (xaddr == ADDR_POISON_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking_lost  <= 1'b1;
      protocol_error <= 1'b0;
      bist_refused   <= 1'b0;
    end else begin
      if (bist_done_pulse || poison_clear_write) begin
        tracking_lost <= 1'b1;
      end else if (control_write && xwdata[1]) begin
        tracking_lost <= 1'b0;
      end

      if (proto_err) begin
        protocol_error <= 1'b1;
      end else if (control_write && xwdata[2]) begin
        protocol_error <= 1'b0;
      end

      if (control_write && xwdata[0] && !start_ok) begin
        bist_refused <= 1'b1;
      end else if (control_write && xwdata[3]) begin
        bist_refused <= 1'b0;
      end
    end
  end

  // ERROR COUNTERS
  // Pulses are summed into a register first, so the 16-bit saturating add
  // starts from a flop.
  logic [2:0]  corr_new;
  logic [2:0]  uncorr_new;
  logic [15:0] corr_count;
  logic [15:0] uncorr_count;
  logic [16:0] corr_sum;
  logic [16:0] uncorr_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_new   <= 3'd0;
      uncorr_new <= 3'd0;
    end else begin
      corr_new   <= {2'd0, ecc_corrected[0]} + {2'd0, ecc_corrected[1]}
                  + {2'd0, ecc_corrected[2]} + {2'd0, ecc_corrected[3]};
      uncorr_new <= {2'd0, ecc_uncorrectable[0]} + {2'd0, ecc_uncorrectable[1]}
                  + {2'd0, ecc_uncorrectable[2]} + {2'd0, ecc_uncorrectable[3]};
    end
  end

  assign corr_sum   = {1'b0, corr_count} + {14'd0, corr_new};
  assign uncorr_sum = {1'b0, uncorr_count} + {14'd0, uncorr_new};

  // A write clears the count but keeps the pulses summed in the cycle before.
  // A count loads only on a reset, a write or a nonzero sum, and its clock
  // gate opens for those. The gates open for any pending access rather than
  // a decoded write, since the address and write flag are pclk flops and
  // their paths are bounded as a crossing.
  logic pending_access;
  logic corr_load;
  logic uncorr_load;
  logic corr_clk;
  logic uncorr_clk;

  assign pending_access = req_seen && !xack;
  assign corr_load      = !rst_n || pending_access || (corr_new != 3'd0);
  assign uncorr_load    = !rst_n || pending_access || (uncorr_new != 3'd0);

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_load),
    .test_enable (test_enable),
    .gated_clk   (corr_clk)
  );

  clock_gate u_uncorr_gate (
    .clk         (clk),
    .enable      (uncorr_load),
    .test_enable (test_enable),
    .gated_clk   (uncorr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (!rst_n) begin
      corr_count <= 16'd0;
    end else if (write && (xaddr == ADDR_ECC_CORR)) begin
      corr_count <= {13'd0, corr_new};
    end else if (corr_sum[16]) begin
      corr_count <= 16'hffff;
    end else if (corr_new != 3'd0) begin
      corr_count <= corr_sum[15:0];
    end
  end

  always_ff @(posedge uncorr_clk) begin
    if (!rst_n) begin
      uncorr_count <= 16'd0;
    end else if (write && (xaddr == ADDR_ECC_UNCORR)) begin
      uncorr_count <= {13'd0, uncorr_new};
    end else if (uncorr_sum[16]) begin
      uncorr_count <= 16'hffff;
    end else if (uncorr_new != 3'd0) begin
      uncorr_count <= uncorr_sum[15:0];
    end
  end

  // BACK-INVALIDATE COUNTER
  // bi_sent marks a transfer of the cycle before, so a write keeps the
  // transfers of its own cycle and the one before, as the error counters do.
  logic [15:0] bi_count;
  logic        bi_load;
  logic        bi_clk;

  assign bi_load = !rst_n || pending_access || bi_sent;

  clock_gate u_bi_gate (
    .clk         (clk),
    .enable      (bi_load),
    .test_enable (test_enable),
    .gated_clk   (bi_clk)
  );

  always_ff @(posedge bi_clk) begin
    if (!rst_n) begin
      bi_count <= 16'd0;
    end else if (write && (xaddr == ADDR_BI_COUNT)) begin
      bi_count <= {15'd0, bi_sent};
    end else if (bi_sent && (bi_count != 16'hffff)) begin
      bi_count <= bi_count + 16'd1;
    end
  end

  // ERROR INJECTION
  logic       inject_write;
  logic [1:0] inj_slice;

  assign inject_write = write && (xaddr == ADDR_ERR_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_arm <= 4'd0;
    end else if (inject_write) begin
      inj_arm <= xwdata[0] ? (4'd1 << xwdata[3:2]) : 4'd0;
    end else begin
      inj_arm <= inj_arm & ~inj_done;
    end
  end

  // The injection fields and the poison clear's set number load only on a
  // reset or a write, under one gate.
  logic config_load;
  logic config_clk;

  assign config_load = !rst_n || pending_access;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      inj_double <= 1'b0;
      inj_slice  <= 2'd0;
      inj_macro  <= 2'd0;
      inj_bit_a  <= 6'd0;
      inj_bit_b  <= 6'd0;
    end else if (inject_write) begin
      inj_double <= xwdata[1];
      inj_slice  <= xwdata[3:2];
      inj_macro  <= xwdata[5:4];
      inj_bit_a  <= xwdata[11:6];
      inj_bit_b  <= xwdata[17:12];
    end
  end

  // POISON CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 4'd0;
    end else if (poison_clear_write) begin
      pc_valid <= 4'd1 << xwdata[9:8];
    end else begin
      pc_valid <= pc_valid & ~pc_ready;
    end
  end

  always_ff @(posedge config_clk) begin
    if (poison_clear_write) begin
      pc_set <= xwdata[7:0];
    end
  end

  // READ DATA
  // No register reaches above bit 21, so only those bits are held.
  logic [21:0] read_value;
  logic [21:0] read_held;

  always_comb begin
    case (xaddr)
      ADDR_STATUS: begin
        read_value = {15'd0, bist_pass, bist_refused, protocol_error, tracking_lost,
                      bist_done, bist_busy, init_done};
      end
      ADDR_BIST_FAIL: begin
        read_value = bist_fail;
      end
      ADDR_ECC_CORR: begin
        read_value = {6'd0, corr_count};
      end
      ADDR_ECC_UNCORR: begin
        read_value = {6'd0, uncorr_count};
      end
      ADDR_ERR_INJECT: begin
        read_value = {4'd0, inj_bit_b, inj_bit_a, inj_macro, inj_slice, inj_double, (inj_arm != 4'd0)};
      end
      ADDR_BI_COUNT: begin
        read_value = {6'd0, bi_count};
      end
      default: begin
        read_value = 22'd0;
      end
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pending_access),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access) begin
      read_held <= read_value;
    end
  end

  assign xrdata = {10'd0, read_held};

  // Every access that reaches this half succeeds. Bad addresses and accesses
  // during a core reset are answered on the pclk side.
  assign xerr = 1'b0;

endmodule
