// Queue register file with its memory-test mux, read capture flop and comparator.
module queue_ram #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     bist_en,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_bit,
  input  logic                     bist_cmp,
  input  logic                     bist_exp,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int AW = $clog2(DEPTH);

  // TEST REGISTER
  // Operations at addresses the file does not have are dropped before the
  // register.
  logic          in_range;

  assign in_range = ((bist_addr >> AW) == 8'd0);

  logic          test_en;
  logic          test_ren;
  logic          test_wen;
  logic          test_clear;
  logic [AW-1:0] test_addr;
  logic          test_bit;
  logic          test_cmp;
  logic          test_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_en    <= 1'b0;
      test_ren   <= 1'b0;
      test_wen   <= 1'b0;
      test_clear <= 1'b0;
      test_cmp   <= 1'b0;
    end else begin
      test_en    <= bist_en;
      test_ren   <= bist_ce && !bist_we && in_range;
      test_wen   <= bist_ce && bist_we && in_range;
      test_clear <= bist_clear;
      test_cmp   <= bist_cmp && in_range;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr[AW-1:0];
    test_bit  <= bist_bit;
    test_exp  <= bist_exp;
  end

  // MACRO INPUT MUX
  logic          macro_wen;
  logic          macro_ren;
  logic [AW-1:0] macro_waddr;
  logic [AW-1:0] macro_raddr;
  logic [63:0]   macro_wdata;
  logic [63:0]   macro_rdata;

  assign macro_wen   = test_en ? test_wen : we;
  assign macro_ren   = test_en ? test_ren : re;
  assign macro_waddr = test_en ? test_addr : waddr;
  assign macro_raddr = test_en ? test_addr : raddr;
  assign macro_wdata = test_en ? {64{test_bit}} : wdata;

  // Both ports run on clk. The write mask is tied to all ones.
  generate
    if (DEPTH == 128) begin : g_rf128
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (macro_rdata),
        .wen_in    (macro_wen),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}})
      );
    end else if (DEPTH == 64) begin : g_rf64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (macro_rdata),
        .wen_in    (macro_wen),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}})
      );
    end else begin : g_depth_error
      $error("queue_ram: DEPTH must be 64 or 128");
    end
  endgenerate

  // READ CAPTURE
  // The flop loads every cycle. The file holds rdata_out between reads, so
  // this equals a load after each read and keeps logic off the capture path.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // COMPARE
  logic cmp_macro;
  logic cmp_capture;
  logic exp_macro;
  logic exp_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_macro   <= 1'b0;
      cmp_capture <= 1'b0;
    end else begin
      cmp_macro   <= test_cmp;
      cmp_capture <= cmp_macro;
    end
  end

  always_ff @(posedge clk) begin
    exp_macro   <= test_exp;
    exp_capture <= exp_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (test_clear) begin
      bist_fail <= 1'b0;
    end else if (cmp_capture && (rdata != {64{exp_capture}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
