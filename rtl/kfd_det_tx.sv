module kfd_det_tx
  import kfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // records from the merge
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [DATA_BITS-1:0]    record_data,

  // detection link, to the edge registers
  input  logic                    link_ready,
  output logic                    launch,
  output logic [DATA_BITS-1:0]    launch_data,

  output logic                    empty
);

  logic held;
  logic held_clk;

  assign launch = held && link_ready;
  assign record_ready = !held || launch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (record_valid && record_ready)
      held <= 1'b1;
    else if (launch)
      held <= 1'b0;
  end

  kfd_clock_gate u_gate (
    .clk       (clk),
    .enable    ((record_valid && record_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk)
    launch_data <= record_data;

  assign empty = !held;

endmodule
