module kfd_score_add
  import kfd_pkg::*;
#(
  parameter int WIDTH = SCORE_BITS
) (
  input  logic [WIDTH-1:0]           value,
  input  logic [LEAF_SCORE_BITS-1:0] leaf_score,
  output logic [WIDTH-1:0]           sum
);

  localparam int HIGH_BITS = WIDTH - LEAF_SCORE_BITS;
  localparam int HALF_BITS = LEAF_SCORE_BITS / 2;

  // the leaf score arrives late from its memory, so it is added to the low bits in two
  // halves, and the upper half and the high bits, which only step by -1, 0 or +1, are formed
  // for both carries out of the lower half. the selects are and-or terms rather than muxes
  // to keep synthesis from sharing the candidate sums into one adder behind the carry.
  logic [HALF_BITS:0]   lower_sum;
  logic [HALF_BITS:0]   upper_sum;
  logic [HALF_BITS:0]   upper_sum_carry;
  logic [HIGH_BITS-1:0] high;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic [HIGH_BITS-1:0] high_sum;
  logic [HIGH_BITS-1:0] high_sum_carry;
  logic                 carry;

  assign lower_sum = {1'b0, value[HALF_BITS-1:0]} + {1'b0, leaf_score[HALF_BITS-1:0]};
  assign upper_sum = {1'b0, value[LEAF_SCORE_BITS-1:HALF_BITS]} + {1'b0, leaf_score[LEAF_SCORE_BITS-1:HALF_BITS]};
  assign upper_sum_carry = {1'b0, value[LEAF_SCORE_BITS-1:HALF_BITS]} + {1'b0, leaf_score[LEAF_SCORE_BITS-1:HALF_BITS]} + (HALF_BITS+1)'(1);

  assign high = value[WIDTH-1:LEAF_SCORE_BITS];
  assign high_up = high + HIGH_BITS'(1);
  assign high_down = high - HIGH_BITS'(1);

  kfd_score_step #(.WIDTH(HIGH_BITS)) u_high_sum (
    .negative  (leaf_score[LEAF_SCORE_BITS-1]),
    .carry     (upper_sum[HALF_BITS]),
    .high      (high),
    .high_up   (high_up),
    .high_down (high_down),
    .result    (high_sum)
  );

  kfd_score_step #(.WIDTH(HIGH_BITS)) u_high_sum_carry (
    .negative  (leaf_score[LEAF_SCORE_BITS-1]),
    .carry     (upper_sum_carry[HALF_BITS]),
    .high      (high),
    .high_up   (high_up),
    .high_down (high_down),
    .result    (high_sum_carry)
  );

  assign carry = lower_sum[HALF_BITS];
  assign sum[WIDTH-1:HALF_BITS] = ({high_sum_carry, upper_sum_carry[HALF_BITS-1:0]} & {(WIDTH-HALF_BITS){carry}})
                                | ({high_sum, upper_sum[HALF_BITS-1:0]} & {(WIDTH-HALF_BITS){~carry}});
  assign sum[HALF_BITS-1:0] = lower_sum[HALF_BITS-1:0];

endmodule
