// Simulation model of the fakeram7_64x28 single-port SRAM macro.
module fakeram7_64x28 (
  input  logic        clk,
  output logic [27:0] rd_out,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in
);

  logic [27:0] mem [0:63];
  logic [27:0] stuck;

  // TEST FAULT
  // With +bist_fault=NAME, an instance whose path ends in NAME reads bit 5
  // as 1, so a memory test must fail on this macro alone. NAME may hold one
  // star (u_slice2.*g_tag[1].u_tag.u_macro): the part before it must then
  // appear in the path ahead of the ending, which matches the macro both in
  // the RTL and in a netlist that synthesis flattened with its own generate
  // names. The names live at module scope because %m inside a block with
  // declarations adds the block's own name.
  string name;
  string path;
  string head;
  string tail;
  int star;
  int cut;

  initial begin
    stuck = '0;
    path = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", name)) begin
      star = -1;
      for (int i = 0; i < name.len(); i++) if (name.getc(i) == "*") star = i;
      head = (star < 0) ? "" : name.substr(0, star - 1);
      tail = (star < 0) ? name : name.substr(star + 1, name.len() - 1);
      if (tail.len() > 0 && tail.len() <= path.len()) begin
        cut = path.len() - tail.len();
        if (path.substr(cut, path.len() - 1) == tail) begin
          for (int i = 0; i + head.len() <= cut; i++) begin
            if (stuck[5] == 1'b0 && path.substr(i, i + head.len() - 1) == head) begin
              stuck[5] = 1'b1;
              $display("%s: bit 5 stuck at 1 on every read", path);
            end
          end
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
