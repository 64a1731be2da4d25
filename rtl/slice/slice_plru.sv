// Tree pseudo-LRU of one set: the victim way and the tree after a touch.
module slice_plru (
  input  logic [6:0] tree,
  input  logic [2:0] touch_way,
  output logic [2:0] victim,
  output logic [6:0] touched
);

  // Bit 0 is the root, bits 1 and 2 the halves (ways 0-3, 4-7) and bits 3
  // to 6 the pairs. A bit of 0 sends the victim to the lower-numbered side,
  // and a touch points every bit on its path away from the way.
  logic [1:0] pair;

  assign victim[2] = tree[0];
  assign victim[1] = victim[2] ? tree[2] : tree[1];
  assign pair      = victim[2:1];
  assign victim[0] = tree[3 + pair];

  always_comb begin
    touched                      = tree;
    touched[0]                   = !touch_way[2];
    touched[1 + touch_way[2]]    = !touch_way[1];
    touched[3 + touch_way[2:1]]  = !touch_way[0];
  end

endmodule
