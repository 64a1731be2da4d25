// Boundary registers for the control, status and test signals of one slice.
module top_slice_link (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE TOP
  input  logic        tracking_lost,
  input  logic        init_start,
  input  logic        inj_arm,
  input  logic        pc_valid,
  output logic        pc_ready,       // one-cycle pulse: the slice took the poison clear
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,

  // TO THE SLICE PINS
  output logic        slice_tracking_lost,
  output logic        slice_init_start,
  output logic        slice_inj_arm,
  output logic        slice_pc_valid,
  input  logic        slice_pc_ready,
  output logic        slice_bist_en,
  output logic        slice_bist_ce,
  output logic        slice_bist_we,
  output logic [7:0]  slice_bist_addr,
  output logic        slice_bist_bit,
  output logic        slice_bist_cmp,
  output logic        slice_bist_exp,
  output logic        slice_bist_clear,

  // FROM THE SLICE PINS
  input  logic        slice_init_done,
  input  logic        slice_idle,
  input  logic        slice_ecc_corrected,
  input  logic        slice_ecc_uncorrectable,
  input  logic        slice_proto_err,
  input  logic        slice_inj_done,
  input  logic        slice_rl_valid,
  input  logic [4:0]  slice_rl_ifid,
  input  logic [4:0]  slice_bist_fail,

  // CAPTURED
  output logic        init_done,
  output logic        idle,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        proto_err,
  output logic        inj_done,
  output logic        rl_valid,
  output logic [4:0]  rl_ifid,
  output logic [4:0]  bist_fail
);

  // HANDSHAKE PROXIES
  // The register block drops its request a few cycles after it sees the
  // slice's answer. The slice side is closed at the answer and stays
  // closed until the request falls, so no request is taken twice.
  logic inj_answered;
  logic pc_answered;
  logic pc_taken;

  assign pc_taken = slice_pc_valid && slice_pc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_answered   <= 1'b0;
      pc_answered    <= 1'b0;
      slice_inj_arm  <= 1'b0;
      slice_pc_valid <= 1'b0;
      pc_ready       <= 1'b0;
    end else begin
      inj_answered   <= inj_arm && (inj_answered || slice_inj_done);
      pc_answered    <= pc_valid && (pc_answered || pc_taken);
      slice_inj_arm  <= inj_arm && !inj_answered && !slice_inj_done;
      slice_pc_valid <= pc_valid && !pc_answered && !pc_taken;
      pc_ready       <= pc_taken;
    end
  end

  // CONTROL TO THE SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_tracking_lost <= 1'b1;
      slice_init_start    <= 1'b0;
      slice_bist_en       <= 1'b0;
      slice_bist_ce       <= 1'b0;
      slice_bist_we       <= 1'b0;
      slice_bist_cmp      <= 1'b0;
      slice_bist_clear    <= 1'b0;
    end else begin
      slice_tracking_lost <= tracking_lost;
      slice_init_start    <= init_start;
      slice_bist_en       <= bist_en;
      slice_bist_ce       <= bist_ce;
      slice_bist_we       <= bist_we;
      slice_bist_cmp      <= bist_cmp;
      slice_bist_clear    <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    slice_bist_addr  <= bist_addr;
    slice_bist_bit   <= bist_bit;
    slice_bist_exp   <= bist_exp;
  end

  // STATUS FROM THE SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done         <= 1'b0;
      idle              <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      proto_err         <= 1'b0;
      inj_done          <= 1'b0;
      rl_valid          <= 1'b0;
      bist_fail         <= '0;
    end else begin
      init_done         <= slice_init_done;
      idle              <= slice_idle;
      ecc_corrected     <= slice_ecc_corrected;
      ecc_uncorrectable <= slice_ecc_uncorrectable;
      proto_err         <= slice_proto_err;
      inj_done          <= slice_inj_done;
      rl_valid          <= slice_rl_valid;
      bist_fail         <= slice_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    rl_ifid <= slice_rl_ifid;
  end

endmodule
