// Simulation model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  logic        clk,
  output logic [63:0] rd_out,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] mem [0:255];
  logic [63:0] stuck;

  // TEST FAULT
  // With +bist_fault=NAME, an instance whose path ends in NAME reads bit 5
  // as 1, so a memory test must fail on this macro alone. The names live at
  // module scope because %m inside a block with declarations adds the
  // block's own name.
  string name;
  string path;

  initial begin
    stuck = '0;
    path = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", name)) begin
      if (name.len() > 0 && name.len() <= path.len()) begin
        if (path.substr(path.len() - name.len(), path.len() - 1) == name) begin
          stuck[5] = 1'b1;
          $display("%m: bit 5 stuck at 1 on every read");
        end
      end
    end
  end

  // ACCESS
  // The read returns the word held before a write to the same address.
  // An unknown enable leaves the output unknown instead of holding it.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in] | stuck;
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
