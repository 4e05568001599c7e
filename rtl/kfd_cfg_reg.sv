module kfd_cfg_reg #(
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  output logic [WIDTH-1:0]   value
);

  logic gated_clk;

  // write_data must be zero while rst_n is low, so the register clears
  // through its forced-open gate without a reset term of its own
  kfd_clock_gate u_gate (
    .clk       (clk),
    .enable    (write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk)
    value <= write_data;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on) rst_n || write_data == '0);

endmodule
