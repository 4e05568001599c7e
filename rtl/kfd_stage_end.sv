module kfd_stage_end
  import kfd_pkg::*;
(
  // coordinate c (landmark c/2, x when c is even) at 7c, sums at 13c
  input  logic [LANDMARKS*2*COORD_BITS-1:0] landmarks,
  input  logic [LANDMARKS*2*13-1:0]         sums,
  output logic [LANDMARKS*2*COORD_BITS-1:0] new_landmarks
);

  // saturate at 0 and 23.75 pixels
  // a sum beyond -256 or 255 saturates whatever the landmark, so only ten bits are added
  for (genvar coordinate = 0; coordinate < LANDMARKS * 2; coordinate++) begin : g_coordinate
    logic [12:0] sum;
    logic        far_up;
    logic        far_down;
    logic [9:0]  moved;
    logic        above;

    assign sum = sums[coordinate*13 +: 13];
    assign far_up = !sum[12] && sum[11:8] != 4'h0;
    assign far_down = sum[12] && sum[11:8] != 4'hF;

    kfd_prefix_add #(.WIDTH(10)) u_moved (
      .a   ({3'b000, landmarks[coordinate*COORD_BITS +: COORD_BITS]}),
      .b   ({sum[12], sum[8:0]}),
      .sum (moved)
    );

    // at least 96 (binary 1100000) when not negative
    assign above = moved[8] || moved[7] || (moved[6] && moved[5]);

    assign new_landmarks[coordinate*COORD_BITS +: COORD_BITS] = far_down ? COORD_BITS'(0)
                                                             : far_up ? COORD_BITS'(COORD_MAX)
                                                             : moved[9] ? COORD_BITS'(0)
                                                             : above ? COORD_BITS'(COORD_MAX)
                                                             : moved[COORD_BITS-1:0];
  end

endmodule
