// PLRU macro with its memory-test mux, read capture flop and comparator.
module plru_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // TEST REGISTER
  // The test steps through 256 addresses and this macro has 64, so the
  // operations above them are dropped before the register.
  logic       in_range;

  assign in_range = (bist_addr[7:6] == 2'b00);

  logic       test_en;
  logic       test_ce;
  logic       test_we;
  logic       test_clear;
  logic [5:0] test_addr;
  logic       test_bit;
  logic       test_cmp;
  logic       test_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_en    <= 1'b0;
      test_ce    <= 1'b0;
      test_we    <= 1'b0;
      test_clear <= 1'b0;
      test_cmp   <= 1'b0;
    end else begin
      test_en    <= bist_en;
      test_ce    <= bist_ce && in_range;
      test_we    <= bist_we;
      test_clear <= bist_clear;
      test_cmp   <= bist_cmp && in_range;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr[5:0];
    test_bit  <= bist_bit;
    test_exp  <= bist_exp;
  end

  // MACRO INPUT MUX
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic [27:0] macro_rdata;

  assign macro_ce    = test_en ? test_ce : ce;
  assign macro_we    = test_en ? test_we : we;
  assign macro_addr  = test_en ? test_addr : addr;
  assign macro_wdata = test_en ? {28{test_bit}} : wdata;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .rd_out  (macro_rdata),
    .we_in   (macro_we),
    .ce_in   (macro_ce),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata)
  );

  // READ CAPTURE
  // The flop loads every cycle. The macro holds rd_out between accesses, so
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
    end else if (cmp_capture && (rdata != {28{exp_capture}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
