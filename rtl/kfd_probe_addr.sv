module kfd_probe_addr (
  input  logic [4:0] landmark_x,
  input  logic [4:0] landmark_y,
  input  logic [4:0] offset_x,
  input  logic [4:0] offset_y,
  input  logic [5:0] origin_x,
  input  logic [5:0] origin_y,
  output logic [7:0] word,
  output logic [3:0] byte_lane
);

  logic signed [6:0] sum_x;
  logic signed [6:0] sum_y;
  logic [5:0] offset_x_wide;
  logic [5:0] offset_y_wide;
  logic [5:0] tile_x;
  logic [5:0] tile_y;
  logic [5:0] tile_x_plain;
  logic [5:0] tile_y_plain;
  logic [5:0] tile_x_up;
  logic [5:0] tile_y_up;
  logic [5:0] tile_x_down;
  logic [5:0] tile_y_down;

  // landmark plus offset, -16 to 38
  assign sum_x = $signed({2'b00, landmark_x}) + 7'(signed'(offset_x));
  assign sum_y = $signed({2'b00, landmark_y}) + 7'(signed'(offset_y));

  // tile pixel for each way the sum can wrap, formed beside the range test
  assign offset_x_wide = 6'(signed'(offset_x));
  assign offset_y_wide = 6'(signed'(offset_y));
  assign tile_x_plain = origin_x + {1'b0, landmark_x} + offset_x_wide;
  assign tile_y_plain = origin_y + {1'b0, landmark_y} + offset_y_wide;
  assign tile_x_up = origin_x + {1'b0, landmark_x} + offset_x_wide + 6'd24;
  assign tile_y_up = origin_y + {1'b0, landmark_y} + offset_y_wide + 6'd24;
  assign tile_x_down = origin_x + {1'b0, landmark_x} + offset_x_wide - 6'd24;
  assign tile_y_down = origin_y + {1'b0, landmark_y} + offset_y_wide - 6'd24;

  // wrap into the window
  always_comb begin
    if (sum_x < 0)
      tile_x = tile_x_up;
    else if (sum_x >= 7'sd24)
      tile_x = tile_x_down;
    else
      tile_x = tile_x_plain;

    if (sum_y < 0)
      tile_y = tile_y_up;
    else if (sum_y >= 7'sd24)
      tile_y = tile_y_down;
    else
      tile_y = tile_y_plain;
  end

  assign word = {tile_y, tile_x[5:4]};
  assign byte_lane = tile_x[3:0];

endmodule
