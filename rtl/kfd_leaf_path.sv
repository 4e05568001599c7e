module kfd_leaf_path
  import kfd_pkg::*;
#(
  parameter int TREE_BITS = 6,
  parameter int ENTRIES = SLOTS
) (
  input  logic                                  clk,

  // stage 5: window in the compare stage
  input  logic [ENTRIES-1:0]                    compare_slot,
  input  logic [3:0]                            compare_stage,

  // stage 6: window in the branch stage
  input  logic [ENTRIES-1:0]                    branch_slot,
  input  logic                                  branch_first_tree,

  // stage 7: window in the leaf stage and its leaf
  input  logic [ENTRIES-1:0]                    leaf_slot,
  input  logic                                  leaf_now,
  input  logic [3:0]                            leaf_stage,
  input  logic [LEAF_BITS-1:0]                  leaf_word,

  // window context and stage table
  input  logic [ENTRIES*SCORE_BITS-1:0]         score_contents,
  input  logic [ENTRIES*LANDMARKS*2*13-1:0]     sums_contents,
  input  logic [ENTRIES*LANDMARKS*2*COORD_BITS-1:0] landmark_contents,
  input  logic [STAGES*7-1:0]                   stage_first_tree,
  input  logic [STAGES*8-1:0]                   stage_tree_count,
  input  logic [STAGES*SCORE_BITS-1:0]          stage_threshold,
  input  logic [4:0]                            stage_count,

  // results for the issue cycle
  output logic [SCORE_BITS-1:0]                 end_score,
  output logic [LANDMARKS*2*13-1:0]             end_sums,
  output logic                                  end_pass,
  output logic [LANDMARKS*2*COORD_BITS-1:0]     end_landmarks,
  output logic                                  end_next_exists,
  output logic [TREE_BITS-1:0]                  end_next_first,
  output logic [7:0]                            end_next_count
);

  localparam int SUMS_BITS = LANDMARKS * 2 * 13;
  localparam int LANDMARK_BITS = LANDMARKS * 2 * COORD_BITS;
  localparam int MARGIN_BITS = SCORE_BITS + 2;

  // the stored score, sums and landmarks are read a stage ahead into registers, so that the
  // wide slot selects stay off the leaf path. the stage test is prepared as the margin of the
  // score over the threshold, two bits wider than the score, and the leaf is added to it.

  // stage 5, stored score and threshold
  logic [SCORE_BITS-1:0] stored_score;
  logic [SCORE_BITS-1:0] branch_score;
  logic [SCORE_BITS-1:0] branch_threshold;

  kfd_onehot_mux #(.WIDTH(SCORE_BITS), .SLOTS(ENTRIES)) u_score_read (
    .select (compare_slot),
    .inputs (score_contents),
    .result (stored_score)
  );

  always_ff @(posedge clk) begin
    branch_score <= stored_score;
    branch_threshold <= stage_threshold[compare_stage*SCORE_BITS +: SCORE_BITS];
  end

  // stage 6, margin and stored sums
  logic [SUMS_BITS-1:0]   stored_sums;
  logic [SCORE_BITS-1:0]  leaf_base_score;
  logic [MARGIN_BITS-1:0] leaf_margin;
  logic [SUMS_BITS-1:0]   leaf_base_sums;

  kfd_onehot_mux #(.WIDTH(SUMS_BITS), .SLOTS(ENTRIES)) u_sums_read (
    .select (branch_slot),
    .inputs (sums_contents),
    .result (stored_sums)
  );

  always_ff @(posedge clk) begin
    leaf_base_score <= branch_score;
    leaf_margin <= MARGIN_BITS'(signed'(branch_score)) - MARGIN_BITS'(signed'(branch_threshold));
    leaf_base_sums <= branch_first_tree ? '0 : stored_sums;
  end

  // stage 7, leaf sums, stage test and stored landmarks
  // the leaf score is only registered here and added to the score in the issue cycle
  logic [SUMS_BITS-1:0]       new_sums;
  logic                       negative;
  logic [LANDMARK_BITS-1:0]   stored_landmarks;
  logic                       next_exists;
  logic [TREE_BITS-1:0]       next_first;
  logic [7:0]                 next_count;
  logic [SCORE_BITS-1:0]      end_base_score;
  logic [LEAF_SCORE_BITS-1:0] end_leaf_score;

  kfd_leaf_accumulate u_leaf_accumulate (
    .offsets  (leaf_word[LEAF_OFFSET_LSB +: LANDMARKS*2*OFFSET_BITS]),
    .sums     (leaf_base_sums),
    .new_sums (new_sums)
  );

  kfd_margin_sign #(.WIDTH(MARGIN_BITS)) u_margin_sign (
    .margin     (leaf_margin),
    .leaf_score (leaf_word[LEAF_SCORE_LSB +: LEAF_SCORE_BITS]),
    .negative   (negative)
  );

  kfd_onehot_mux #(.WIDTH(LANDMARK_BITS), .SLOTS(ENTRIES)) u_landmark_read (
    .select (leaf_slot),
    .inputs (landmark_contents),
    .result (stored_landmarks)
  );

  kfd_stage_lookup #(.TREE_BITS(TREE_BITS)) u_stage_lookup (
    .stage_first_tree (stage_first_tree),
    .stage_tree_count (stage_tree_count),
    .stage_count      (stage_count),
    .stage            (leaf_stage),
    .next_exists      (next_exists),
    .next_first_tree  (next_first),
    .next_tree_count  (next_count)
  );

  always_ff @(posedge clk) begin
    end_base_score <= leaf_base_score;
    end_leaf_score <= leaf_now ? leaf_word[LEAF_SCORE_LSB +: LEAF_SCORE_BITS] : '0;
    end_sums <= new_sums;
    end_pass <= ~negative;
    end_landmarks <= stored_landmarks;
    end_next_exists <= next_exists;
    end_next_first <= next_first;
    end_next_count <= next_count;
  end

  // issue cycle, score after the leaf
  kfd_prefix_add #(.WIDTH(SCORE_BITS)) u_score_add (
    .a   (end_base_score),
    .b   (SCORE_BITS'(signed'(end_leaf_score))),
    .sum (end_score)
  );

endmodule
