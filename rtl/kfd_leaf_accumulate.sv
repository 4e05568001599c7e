module kfd_leaf_accumulate
  import kfd_pkg::*;
(
  // coordinate c (landmark c/2, x when c is even) at 5c for offsets and 13c for sums
  input  logic [LANDMARKS*2*OFFSET_BITS-1:0] offsets,
  input  logic [LANDMARKS*2*13-1:0]          sums,
  output logic [LANDMARKS*2*13-1:0]          new_sums
);

  localparam int HIGH_BITS = 13 - OFFSET_BITS;

  // the offsets arrive late from the leaf memory, so each is added to the low bits only and
  // the high bits step by -1, 0 or +1 from values prepared out of the early sum
  for (genvar coordinate = 0; coordinate < LANDMARKS * 2; coordinate++) begin : g_coordinate
    logic [OFFSET_BITS-1:0] offset;
    logic [OFFSET_BITS:0]   sum_low;
    logic [HIGH_BITS-1:0]   sum_high;

    assign offset = offsets[coordinate*OFFSET_BITS +: OFFSET_BITS];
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
