module kfd_margin_sign
  import kfd_pkg::*;
#(
  parameter int WIDTH = SCORE_BITS + 2
) (
  input  logic [WIDTH-1:0]           margin,
  input  logic [LEAF_SCORE_BITS-1:0] leaf_score,
  output logic                       negative
);

  localparam int LOW_BITS = LEAF_SCORE_BITS;
  localparam int HIGH_BITS = WIDTH - LEAF_SCORE_BITS;

  // only the sign of margin + leaf is needed. the carry out of the low bits comes from a
  // prefix tree, and the high bits, which step by -1, 0 or +1, have their three possible
  // signs prepared from the margin, which is early.
  logic [LOW_BITS-1:0]  generate_bits [5];
  logic [LOW_BITS-1:0]  propagate_bits [5];
  logic [HIGH_BITS-1:0] high;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic                 carry;
  logic                 step_up;
  logic                 step_down;

  assign generate_bits[0] = margin[LOW_BITS-1:0] & leaf_score;
  assign propagate_bits[0] = margin[LOW_BITS-1:0] | leaf_score;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < LOW_BITS; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_combine
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
                                                 | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-(1<<level)]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-(1<<level)];
      end
      else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign carry = generate_bits[4][LOW_BITS-1];

  assign high = margin[WIDTH-1:LOW_BITS];
  assign high_up = high + HIGH_BITS'(1);
  assign high_down = high - HIGH_BITS'(1);
  assign step_up = ~leaf_score[LOW_BITS-1] & carry;
  assign step_down = leaf_score[LOW_BITS-1] & ~carry;
  assign negative = (high_up[HIGH_BITS-1] & step_up)
                  | (high_down[HIGH_BITS-1] & step_down)
                  | (high[HIGH_BITS-1] & ~step_up & ~step_down);

endmodule
