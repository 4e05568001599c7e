module kfd_stage_lookup
  import kfd_pkg::*;
#(
  parameter int TREE_BITS = 7
) (
  input  logic [STAGES*7-1:0] stage_first_tree,
  input  logic [STAGES*8-1:0] stage_tree_count,
  input  logic [4:0]          stage_count,
  input  logic [3:0]          stage,
  output logic                next_exists,
  output logic [TREE_BITS-1:0] next_first_tree,
  output logic [7:0]          next_tree_count
);

  logic [4:0] next_stage;

  assign next_stage = {1'b0, stage} + 5'd1;
  assign next_exists = next_stage < stage_count;
  assign next_first_tree = stage_first_tree[next_stage[3:0]*7 +: TREE_BITS];
  assign next_tree_count = stage_tree_count[next_stage[3:0]*8 +: 8];

endmodule
