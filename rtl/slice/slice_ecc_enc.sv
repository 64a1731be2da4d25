// Check bits of the extended Hamming code over a way's state and tag.
module slice_ecc_enc (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  // Data bit j sits at the j-th codeword position from 1 to 31 that is not
  // a power of two. Check bit i covers the positions with bit i set, and
  // check bit 5 makes the parity of the whole word even.
  function automatic logic [4:0] position(input int index);
    int seen;
    logic [4:0] found;
    seen  = 0;
    found = '0;
    for (int p = 3; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (seen == index) begin
          found = 5'(p);
        end
        seen++;
      end
    end
    return found;
  endfunction

  function automatic logic [25:0] covered(input int bit_index);
    logic [25:0] mask;
    logic [4:0]  place;
    for (int j = 0; j < 26; j++) begin
      place   = position(j);
      mask[j] = |(place & (5'b1 << bit_index));
    end
    return mask;
  endfunction

  localparam logic [25:0] COVER0 = covered(0);
  localparam logic [25:0] COVER1 = covered(1);
  localparam logic [25:0] COVER2 = covered(2);
  localparam logic [25:0] COVER3 = covered(3);
  localparam logic [25:0] COVER4 = covered(4);

  assign check[0] = ^(data & COVER0);
  assign check[1] = ^(data & COVER1);
  assign check[2] = ^(data & COVER2);
  assign check[3] = ^(data & COVER3);
  assign check[4] = ^(data & COVER4);
  assign check[5] = (^data) ^ (^check[4:0]);

endmodule
