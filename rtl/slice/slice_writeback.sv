// Write-back registers of the macros, initialization and error injection.
module slice_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_start,

  // WRITE REQUESTS
  input  logic [3:0]   tag_write,
  input  logic [7:0]   tag_set,
  input  logic [255:0] tag_data,
  input  logic         plru_write,
  input  logic [5:0]   plru_address,
  input  logic [27:0]  plru_data,

  // ERROR INJECTION
  input  logic         inj_arm,
  input  logic [1:0]   inj_macro,
  input  logic         inj_double,
  input  logic [5:0]   inj_bit_a,
  input  logic [5:0]   inj_bit_b,
  output logic         inj_done,

  // TO THE MACROS
  output logic [3:0]   wb_tag_we,
  output logic         wb_tag_any,
  output logic [7:0]   wb_tag_addr,
  output logic [255:0] wb_tag_data,
  output logic         wb_plru_we,
  output logic [5:0]   wb_plru_addr,
  output logic [27:0]  wb_plru_data,
  output logic         init_busy,
  output logic         init_done
);

  // INITIALIZATION
  // Every set is written as invalid ways and the first 64 steps also clear
  // the PLRU words. Zero data has zero check bits.
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_done  <= 1'b0;
      init_count <= '0;
    end else if (init_start) begin
      init_busy  <= 1'b1;
      init_done  <= 1'b0;
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 1'b1;
      if (init_count == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // INJECTION
  // The arm level stays up until the top has seen the done pulse, so a used
  // flag holds off a second injection until the arm drops.
  logic        inj_used;
  logic        inj_hit;
  logic [63:0] inj_mask;

  always_comb begin
    inj_mask = '0;
    inj_mask[inj_bit_a] = 1'b1;
    if (inj_double) begin
      inj_mask[inj_bit_b] = 1'b1;
    end
  end

  assign inj_hit = inj_arm && !inj_used && !init_busy && tag_write[inj_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_used <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inj_done <= inj_hit;
      if (inj_hit) begin
        inj_used <= 1'b1;
      end else if (!inj_arm) begin
        inj_used <= 1'b0;
      end
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_tag_we  <= '0;
      wb_tag_any <= 1'b0;
      wb_plru_we <= 1'b0;
    end else if (init_busy) begin
      wb_tag_we  <= 4'hf;
      wb_tag_any <= 1'b1;
      wb_plru_we <= (init_count[7:6] == 2'b00);
    end else begin
      wb_tag_we  <= tag_write;
      wb_tag_any <= |tag_write;
      wb_plru_we <= plru_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      wb_tag_addr  <= init_count;
      wb_tag_data  <= '0;
      wb_plru_addr <= init_count[5:0];
      wb_plru_data <= '0;
    end else begin
      wb_tag_addr  <= tag_set;
      wb_plru_addr <= plru_address;
      wb_plru_data <= plru_data;
      for (int m = 0; m < 4; m++) begin
        if (inj_hit && (inj_macro == 2'(m))) begin
          wb_tag_data[64*m +: 64] <= tag_data[64*m +: 64] ^ inj_mask;
        end else begin
          wb_tag_data[64*m +: 64] <= tag_data[64*m +: 64];
        end
      end
    end
  end

endmodule
