module kfd_hit_rx
  import kfd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                hit_valid,
  output logic                hit_ready,
  input  logic [HIT_BITS-1:0] hit_data,

  output logic                valid,
  output logic [HIT_BITS-1:0] data
);

  // Every hit is taken at once into the dealer's maps, so ready is high
  // whenever the core is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      valid <= 1'b0;
    end
    else begin
      hit_ready <= 1'b1;
      valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= hit_data;
  end

endmodule
