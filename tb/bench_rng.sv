class bench_rng;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 64'h1;
    repeat (4) void'(next());
  endfunction

  // xorshift64, so Verilator and the four-state simulator draw the same values
  function bit [31:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function int range(int low, int high);
    bit [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(next() % span);
  endfunction

  function bit chance(int per_mille);
    return int'(next() % 32'd1000) < per_mille;
  endfunction
endclass
