module kfd_pixel_compare
  import kfd_pkg::*;
(
  input  logic [7:0]                pixel0,
  input  logic [7:0]                pixel1,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  output logic                      right
);

  logic signed [9:0] difference;

  assign difference = $signed({2'b00, pixel0}) - $signed({2'b00, pixel1});
  assign right = difference >= 10'(signed'(threshold));

endmodule
