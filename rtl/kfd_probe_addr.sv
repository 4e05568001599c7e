module kfd_probe_addr (
  // landmark plus offset, -16 to 38
  input  logic [6:0] coordinate_x,
  input  logic [6:0] coordinate_y,
  input  logic [5:0] origin_x,
  input  logic [5:0] origin_y,
  output logic [7:0] word,
  output logic [3:0] byte_lane
);

  logic [5:0] tile_x;
  logic [5:0] tile_y;
  logic [5:0] tile_x_plain;
  logic [5:0] tile_y_plain;
  logic [5:0] tile_x_up;
  logic [5:0] tile_y_up;
  logic [5:0] tile_x_down;
  logic [5:0] tile_y_down;

  // tile pixel for each way the coordinate can wrap, formed beside the range test
  assign tile_x_plain = origin_x + coordinate_x[5:0];
  assign tile_y_plain = origin_y + coordinate_y[5:0];
  assign tile_x_up = origin_x + coordinate_x[5:0] + 6'd24;
  assign tile_y_up = origin_y + coordinate_y[5:0] + 6'd24;
  assign tile_x_down = origin_x + coordinate_x[5:0] - 6'd24;
  assign tile_y_down = origin_y + coordinate_y[5:0] - 6'd24;

  // wrap into the window
  always_comb begin
    if (coordinate_x[6])
      tile_x = tile_x_up;
    else if (coordinate_x[5:0] >= 6'd24)
      tile_x = tile_x_down;
    else
      tile_x = tile_x_plain;

    if (coordinate_y[6])
      tile_y = tile_y_up;
    else if (coordinate_y[5:0] >= 6'd24)
      tile_y = tile_y_down;
    else
      tile_y = tile_y_plain;
  end

  assign word = {tile_y, tile_x[5:4]};
  assign byte_lane = tile_x[3:0];

endmodule
