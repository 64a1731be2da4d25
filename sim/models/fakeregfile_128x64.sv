// Simulation model of the fakeregfile_128x64 register file with one read and one write port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] stuck;

  // TEST FAULTS
  // +bist_fault=LIST sticks read bits at 1 in every instance whose path
  // matches an entry of the comma-separated LIST. An entry is NAME, which
  // sticks bit 5, or NAME:BIT:BIT with the bits to stick. NAME matches the
  // end of the path and may hold one star (u_slice2.*g_tag[1].u_tag.u_macro):
  // the part before it must then appear in the path ahead of the ending,
  // which matches the macro both in the RTL and in a netlist that synthesis
  // flattened with its own generate names.
  //
  // +bist_fault_map numbers the macro by its BIST_FAIL bit n, read from the
  // instance path, and sticks bit 5 in march k of the memory test when bit k
  // of n + 1 is set. A march is counted when writes of all ones have reached
  // every address in rising order, the rising (r0,w1) element of March C-.
  // Its fault ends at the next all-ones write to address 0, the last write of
  // the falling (r0,w1) element, so the reads of both (r0,w1) elements see
  // it and functional traffic never does.
  //
  // The names live at module scope because %m inside a block with
  // declarations adds the block's own name.
  string path;
  string list;
  string entry;
  string field;
  int    start;
  int    index;
  bit    valid;
  int    march_code = 0;
  int    marches = 0;
  int    sweep_next = 0;
  logic  march_fault = 1'b0;

  function automatic bit path_matches(string name);
    string head;
    string tail;
    int star;
    int cut;
    star = -1;
    for (int i = 0; i < name.len(); i++) if (name.getc(i) == "*") star = i;
    head = (star < 0) ? "" : name.substr(0, star - 1);
    tail = (star < 0) ? name : name.substr(star + 1, name.len() - 1);
    if (tail.len() == 0 || tail.len() > path.len()) return 1'b0;
    cut = path.len() - tail.len();
    if (path.substr(cut, path.len() - 1) != tail) return 1'b0;
    for (int i = 0; i + head.len() <= cut; i++)
      if (path.substr(i, i + head.len() - 1) == head) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit path_holds(string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int path_fail_bit();
    int slice;
    int macro;
    slice = -1;
    macro = -1;
    if (path_holds("u_spill_ram")) return 20;
    if (path_holds("u_refetch_ram")) return 21;
    if (path_holds("u_plru")) macro = 4;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path.getc(i + 7) >= "0" && path.getc(i + 7) <= "3")
        slice = int'(path.getc(i + 7)) - 48;
    for (int i = 0; i + 5 <= path.len(); i++)
      if (path.substr(i, i + 3) == "tag[" && path.getc(i + 4) >= "0" && path.getc(i + 4) <= "3")
        macro = int'(path.getc(i + 4)) - 48;
    if (slice < 0 || macro < 0) return -1;
    return 5 * slice + macro;
  endfunction

  initial begin
    stuck = '0;
    path = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.getc(i) == ",") begin
          entry = list.substr(start, i - 1);
          start = i + 1;
          index = entry.len();
          for (int j = entry.len() - 1; j >= 0; j--) if (entry.getc(j) == ":") index = j;
          if (path_matches(entry.substr(0, index - 1))) begin
            if (index == entry.len()) stuck[5] = 1'b1;
            for (int j = index + 1; j <= entry.len(); j++) begin
              if (j == entry.len() || entry.getc(j) == ":") begin
                field = entry.substr(index + 1, j - 1);
                valid = field.len() > 0;
                for (int k = 0; k < field.len(); k++) if (field.getc(k) < "0" || field.getc(k) > "9") valid = 1'b0;
                if (!valid || field.atoi() >= $bits(stuck))
                  $fatal(1, "%s: no read bit '%s' in +bist_fault entry %s", path, field, entry);
                stuck[field.atoi()] = 1'b1;
                index = j;
              end
            end
          end
        end
      end
      if (stuck != '0) $display("%s: read bits %h stuck at 1 on every read", path, stuck);
    end
    if ($test$plusargs("bist_fault_map")) begin
      march_code = path_fail_bit() + 1;
      if (march_code == 0) $display("%s: no BIST_FAIL bit in the path, so no fault from +bist_fault_map", path);
      else $display("%s: BIST_FAIL bit %0d, bit 5 stuck in the marches of code %05b", path, march_code - 1, march_code);
    end
  end

  // MARCH COUNT
  always_ff @(posedge wclk) begin
    if (march_code != 0 && wen_in === 1'b1) begin
      if (wdata_in === '1 && waddr_in === '0) begin
        march_fault <= 1'b0;
        sweep_next <= 1;
      end else if (wdata_in === '1 && sweep_next > 0 && !$isunknown(waddr_in) && int'(waddr_in) == sweep_next) begin
        if (sweep_next == 127) begin
          march_fault <= (marches < 31) && march_code[marches];
          marches <= marches + 1;
          sweep_next <= 0;
        end else begin
          sweep_next <= sweep_next + 1;
        end
      end else begin
        sweep_next <= 0;
      end
    end
  end

  // READ PORT
  // Reads sample the array before a write in the same cycle lands.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in] | stuck | {58'd0, march_fault, 5'd0};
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
