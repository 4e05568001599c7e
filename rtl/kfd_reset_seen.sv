module kfd_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  // simulation can start every flop at a random value, so assertions wait
  // for the first reset; only assertions read this flop, so synthesis drops it
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assign seen = reset_seen;

endmodule
