package dmap_arith_pkg;

  // Kogge-Stone adder; callers zero-extend to 64 bits and keep the low
  // bits, the rest of the tree is swept away
  function automatic logic [63:0] prefix_add(input logic [63:0] a, input logic [63:0] b,
                                             input logic cin);
    logic [63:0] gen;
    logic [63:0] prop;

    gen = {a[62:0] & b[62:0], cin};
    prop = {a[62:0] ^ b[62:0], 1'b0};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int pos = 63; pos >= span; pos--) begin
        gen[pos] = gen[pos] | (prop[pos] & gen[pos-span]);
        prop[pos] = prop[pos] & prop[pos-span];
      end
    end
    return a ^ b ^ gen;
  endfunction

  // Brent-Kung adder, half the cells of the one above for two more levels,
  // for sums that have a cycle of their own
  function automatic logic [63:0] sparse_add(input logic [63:0] a, input logic [63:0] b,
                                             input logic cin);
    logic [63:0] gen;
    logic [63:0] prop;

    gen = {a[62:0] & b[62:0], cin};
    prop = {a[62:0] ^ b[62:0], 1'b0};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int pos = 2 * span - 1; pos < 64; pos = pos + 2 * span) begin
        gen[pos] = gen[pos] | (prop[pos] & gen[pos-span]);
        prop[pos] = prop[pos] & prop[pos-span];
      end
    end
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int pos = 3 * span - 1; pos < 64; pos = pos + 2 * span) begin
        gen[pos] = gen[pos] | (prop[pos] & gen[pos-span]);
        prop[pos] = prop[pos] & prop[pos-span];
      end
    end
    return a ^ b ^ gen;
  endfunction

  // 3:2 counter row, {carry, sum}
  function automatic logic [1:0][63:0] count3(input logic [63:0] x, input logic [63:0] y,
                                              input logic [63:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

endpackage
