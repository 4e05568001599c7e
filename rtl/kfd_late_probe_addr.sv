module kfd_late_probe_addr (
  // landmark plus offset, -16 to 46
  input  logic [6:0] coordinate_x,
  input  logic [6:0] coordinate_y,
  input  logic [7:0] window_base,
  output logic [7:0] word,
  output logic [3:0] byte_lane
);

  logic [4:0] window_x;
  logic [4:0] window_y;
  logic [5:0] row_word;
  logic [4:0] row_byte;

  // clamp to the buffered window
  always_comb begin
    if (coordinate_x[6])
      window_x = 5'd0;
    else if (coordinate_x > 7'd23)
      window_x = 5'd23;
    else
      window_x = coordinate_x[4:0];

    if (coordinate_y[6])
      window_y = 5'd0;
    else if (coordinate_y > 7'd23)
      window_y = 5'd23;
    else
      window_y = coordinate_y[4:0];
  end

  // row y of pixel 24y + x starts at word 3(y/2) + (y mod 2) and byte 8(y mod 2)
  assign row_word = {1'b0, window_y[4:1], 1'b0} + {2'b00, window_y[4:1]} + {5'd0, window_y[0]};
  assign row_byte = {1'b0, window_y[0], 3'b000} + window_x;
  assign word = window_base + {2'b00, row_word} + {7'd0, row_byte[4]};
  assign byte_lane = row_byte[3:0];

endmodule
