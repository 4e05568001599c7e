module kfd_stage_end
  import kfd_pkg::*;
(
  // coordinate c (landmark c/2, x when c is even) at 7c, sums at 13c
  input  logic [LANDMARKS*2*COORD_BITS-1:0] landmarks,
  input  logic [LANDMARKS*2*13-1:0]         sums,
  output logic [LANDMARKS*2*COORD_BITS-1:0] new_landmarks
);

  // saturate at 0 and 23.75 pixels
  for (genvar coordinate = 0; coordinate < LANDMARKS * 2; coordinate++) begin : g_coordinate
    logic signed [13:0] moved;

    assign moved = $signed({7'b0000000, landmarks[coordinate*COORD_BITS +: COORD_BITS]})
                 + 14'(signed'(sums[coordinate*13 +: 13]));

    assign new_landmarks[coordinate*COORD_BITS +: COORD_BITS] = moved[13] ? COORD_BITS'(0)
                                                             : (moved > 14'(COORD_MAX)) ? COORD_BITS'(COORD_MAX)
                                                             : moved[COORD_BITS-1:0];
  end

endmodule
