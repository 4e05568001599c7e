module kfd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_pin_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic              stage0;
  logic              stage1;
  logic              delay0;
  logic [COPIES-1:0] reset_copy;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end
    else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Two plain flops follow so that assertion is also synchronous to clk and
  // every load of the reset is timed as an ordinary path. The second is
  // copied once per region, so that each copy is placed beside its own loads
  // and the wire across the die falls in the cycle before it. Synthesis keeps
  // the copies apart.
  always_ff @(posedge clk) begin
    delay0 <= stage1;
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    always_ff @(posedge clk) begin
      reset_copy[k] <= delay0;
    end

    // the reset pin drives the logic directly during test
    assign rst_n[k] = test_mode ? reset_pin_n : reset_copy[k];
  end

endmodule
