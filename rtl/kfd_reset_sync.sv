module kfd_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage0;
  logic stage1;
  logic delay0;
  logic delay1;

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
  // every load of the reset is timed as an ordinary path.
  always_ff @(posedge clk) begin
    delay0 <= stage1;
    delay1 <= delay0;
  end

  // the reset pin drives the logic directly during test
  assign rst_n = test_mode ? reset_pin_n : delay1;

endmodule
