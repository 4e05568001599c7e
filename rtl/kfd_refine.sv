module kfd_refine
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     surv0_valid,
  output logic                     surv0_ready,
  input  logic [DATA_BITS-1:0]     surv0_data,
  input  logic [1:0]               surv0_kind,
  input  logic                     surv1_valid,
  output logic                     surv1_ready,
  input  logic [DATA_BITS-1:0]     surv1_data,
  input  logic [1:0]               surv1_kind,
  input  logic                     surv2_valid,
  output logic                     surv2_ready,
  input  logic [DATA_BITS-1:0]     surv2_data,
  input  logic [1:0]               surv2_kind,
  input  logic                     surv3_valid,
  output logic                     surv3_ready,
  input  logic [DATA_BITS-1:0]     surv3_data,
  input  logic [1:0]               surv3_kind,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,

  output logic                     det_valid,
  input  logic                     det_ready,
  output logic [DATA_BITS-1:0]     det_data,

  output logic                     merge_drop,
  output logic                     idle
);
endmodule
