module kfd_cfg_bus
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     model_request,
  input  logic                     model_refine,
  input  logic [11:0]              model_word,
  input  logic [31:0]              model_data,

  output logic                     screen_valid,
  output logic [CFG_ADDR_BITS-1:0] screen_addr,
  output logic [CFG_DATA_BITS-1:0] screen_data,
  output logic                     refine_valid,
  output logic [CFG_ADDR_BITS-1:0] refine_addr,
  output logic [CFG_DATA_BITS-1:0] refine_data,

  output logic                     empty
);

  logic request_q;
  logic request_edge;
  logic screen_clk;
  logic refine_clk;
  logic [11:0] screen_word;
  logic [11:0] refine_word;

  // The request is a lite_clk level, seen here for two cycles. It carries no
  // reset so that a lite reset or a core reset never makes a false edge.
  always_ff @(posedge clk) begin
    request_q <= model_request;
  end

  assign request_edge = model_request && !request_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      screen_valid <= 1'b0;
      refine_valid <= 1'b0;
    end
    else begin
      screen_valid <= request_edge && !model_refine;
      refine_valid <= request_edge && model_refine;
    end
  end

  // address and data registers, clocked only for a write
  kfd_clock_gate u_screen_gate (
    .clk       (clk),
    .enable    ((request_edge && !model_refine) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (screen_clk)
  );

  kfd_clock_gate u_refine_gate (
    .clk       (clk),
    .enable    ((request_edge && model_refine) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (refine_clk)
  );

  always_ff @(posedge screen_clk) begin
    screen_word <= model_word;
    screen_data <= model_data;
  end

  always_ff @(posedge refine_clk) begin
    refine_word <= model_word;
    refine_data <= model_data;
  end

  assign screen_addr = {{(CFG_ADDR_BITS - 12){1'b0}}, screen_word};
  assign refine_addr = {{(CFG_ADDR_BITS - 12){1'b0}}, refine_word};

  assign empty = !model_request && !screen_valid && !refine_valid;

endmodule
