// Single-error correction and double-error detection of one way word.
module slice_ecc_dec (
  input  logic [31:0] word,
  output logic [31:0] fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  // CODEWORD POSITIONS
  // Word bit k holds codeword position place(k): data bits take the
  // positions that are not powers of two, check bit i takes 2**i and the
  // overall parity bit takes none (0).
  function automatic logic [4:0] place(input int index);
    int seen;
    logic [4:0] found;
    seen  = 0;
    found = '0;
    if (index < 26) begin
      for (int p = 3; p < 32; p++) begin
        if ((p & (p - 1)) != 0) begin
          if (seen == index) begin
            found = 5'(p);
          end
          seen++;
        end
      end
    end else if (index < 31) begin
      found = 5'(1 << (index - 26));
    end
    return found;
  endfunction

  // SYNDROME
  logic [5:0] expected;
  logic [4:0] syndrome;
  logic       parity;

  slice_ecc_enc u_enc (
    .data  (word[25:0]),
    .check (expected)
  );

  assign syndrome = word[30:26] ^ expected[4:0];
  assign parity   = word[31] ^ expected[5] ^ (^syndrome);

  // CORRECTION
  // An odd parity is one flipped bit, found by the syndrome. An even parity
  // with a syndrome is two, and the way is then rewritten as poisoned.
  logic [31:0] flip;
  logic [5:0]  poison_check;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      flip[k] = parity && (syndrome == place(k));
    end
  end

  slice_ecc_enc u_poison (
    .data  (26'h3000000),
    .check (poison_check)
  );

  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 5'd0);
  assign fixed         = uncorrectable ? {poison_check, 26'h3000000} : (word ^ flip);

endmodule
