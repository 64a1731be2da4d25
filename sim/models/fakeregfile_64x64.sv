// Simulation model of the fakeregfile_64x64 register file with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  logic [63:0] stuck;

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

  // READ PORT
  // Reads sample the array before a write in the same cycle lands.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in] | stuck;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= 'x;
    end
  end

endmodule
