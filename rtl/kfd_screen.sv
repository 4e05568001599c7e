module kfd_screen
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     tile_valid,
  output logic [LANES-1:0]         tile_ready,
  input  logic [DATA_BITS-1:0]     tile_data,
  input  logic [1:0]               tile_kind,
  input  logic [LANE_BITS-1:0]     tile_lane,

  output logic                     hit_valid,
  input  logic                     hit_ready,
  output logic [HIT_BITS-1:0]      hit_data,

  output logic                     surv_valid,
  input  logic                     surv_ready,
  output logic [DATA_BITS-1:0]     surv_data,
  output logic [1:0]               surv_kind,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,

  output logic                     idle
);
endmodule
