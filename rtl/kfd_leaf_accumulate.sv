module kfd_leaf_accumulate
  import kfd_pkg::*;
(
  input  logic [LEAF_BITS-1:0]              leaf,
  input  logic [SCORE_BITS-1:0]             score,
  // coordinate c (landmark c/2, x when c is even) at 13c
  input  logic [LANDMARKS*2*13-1:0]         sums,
  output logic [SCORE_BITS-1:0]             new_score,
  output logic [LANDMARKS*2*13-1:0]         new_sums
);

  localparam int HIGH_BITS = 13 - OFFSET_BITS;

  kfd_score_add #(.WIDTH(SCORE_BITS)) u_score (
    .value      (score),
    .leaf_score (leaf[LEAF_SCORE_LSB +: LEAF_SCORE_BITS]),
    .sum        (new_score)
  );

  // landmark offsets in the same way, the high bits stepping by the carry out of the offset
  for (genvar coordinate = 0; coordinate < LANDMARKS * 2; coordinate++) begin : g_coordinate
    logic [OFFSET_BITS-1:0] offset;
    logic [OFFSET_BITS:0]   sum_low;
    logic [HIGH_BITS-1:0]   sum_high;

    assign offset = leaf[LEAF_OFFSET_LSB + coordinate*OFFSET_BITS +: OFFSET_BITS];
    assign sum_low = {1'b0, sums[coordinate*13 +: OFFSET_BITS]} + {1'b0, offset};

    kfd_score_step #(.WIDTH(HIGH_BITS)) u_high (
      .negative  (offset[OFFSET_BITS-1]),
      .carry     (sum_low[OFFSET_BITS]),
      .high      (sums[coordinate*13+OFFSET_BITS +: HIGH_BITS]),
      .high_up   (sums[coordinate*13+OFFSET_BITS +: HIGH_BITS] + HIGH_BITS'(1)),
      .high_down (sums[coordinate*13+OFFSET_BITS +: HIGH_BITS] - HIGH_BITS'(1)),
      .result    (sum_high)
    );

    assign new_sums[coordinate*13 +: 13] = {sum_high, sum_low[OFFSET_BITS-1:0]};
  end

endmodule
