// Adder and leading-zero trees shared by the float units and the reduction
package arith_pkg;

  // We write the Sklansky sum out because synthesis builds a ripple carry where its estimate
  // shows slack, and the placed design then misses the clock.
  function automatic logic [64:0] fast_sum(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] half_sum;
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    int          last;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          last = ((i >> level) << level) - 1;
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[last]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[last];
        end
      end
    end
    return {generate_bits[63], half_sum ^ {generate_bits[62:0], carry_in}};
  endfunction

  // leading zeros by a tree of halves; an all-zero word gives 63
  function automatic logic [5:0] count_leading_zeros(input logic [63:0] word);
    logic [63:0] found;
    logic [5:0]  count [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = word[i];
      count[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int block = 0; block < (32 >> level); block++) begin
        count[block] = found[2 * block + 1] ? count[2 * block + 1] : (6'(1 << level) | count[2 * block]);
        found[block] = found[2 * block + 1] | found[2 * block];
      end
    end
    return count[0];
  endfunction

endpackage
