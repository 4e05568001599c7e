module kfd_pixel_select
  import kfd_pkg::*;
(
  input  logic [DATA_BITS-1:0] word0,
  input  logic [DATA_BITS-1:0] word1,
  input  logic [3:0]           byte_lane0,
  input  logic [3:0]           byte_lane1,
  output logic [7:0]           pixel0,
  output logic [7:0]           pixel1
);

  assign pixel0 = word0[byte_lane0*8 +: 8];
  assign pixel1 = word1[byte_lane1*8 +: 8];

endmodule
