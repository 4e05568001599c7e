module kfd_probe_select
  import kfd_pkg::*;
(
  input  logic [NODE_BITS-1:0]      node,
  // integer part of landmark j: x at 10j, y at 10j+5
  input  logic [LANDMARKS*10-1:0]   landmark_integers,
  output logic [4:0]                probe0_x,
  output logic [4:0]                probe0_y,
  output logic [4:0]                probe0_dx,
  output logic [4:0]                probe0_dy,
  output logic [4:0]                probe1_x,
  output logic [4:0]                probe1_y,
  output logic [4:0]                probe1_dx,
  output logic [4:0]                probe1_dy,
  output logic [THRESHOLD_BITS-1:0] threshold
);

  logic [2:0] landmark0;
  logic [2:0] landmark1;

  assign landmark0 = node[NODE_P0_LANDMARK_LSB +: 3];
  assign landmark1 = node[NODE_P1_LANDMARK_LSB +: 3];
  assign probe0_dx = node[NODE_P0_DX_LSB +: 5];
  assign probe0_dy = node[NODE_P0_DY_LSB +: 5];
  assign probe1_dx = node[NODE_P1_DX_LSB +: 5];
  assign probe1_dy = node[NODE_P1_DY_LSB +: 5];
  assign threshold = node[NODE_THRESHOLD_LSB +: THRESHOLD_BITS];

  // indices 5 to 7 give the point (0, 0)
  always_comb begin
    probe0_x = '0;
    probe0_y = '0;
    probe1_x = '0;
    probe1_y = '0;
    for (int index = 0; index < LANDMARKS; index++) begin
      if (landmark0 == 3'(index)) begin
        probe0_x = landmark_integers[index*10 +: 5];
        probe0_y = landmark_integers[index*10+5 +: 5];
      end
      if (landmark1 == 3'(index)) begin
        probe1_x = landmark_integers[index*10 +: 5];
        probe1_y = landmark_integers[index*10+5 +: 5];
      end
    end
  end

endmodule
