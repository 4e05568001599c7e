module kfd_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // carries from a Kogge-Stone tree, so that a wide sum from registers stays shallow
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_combine
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
                                                 | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-(1<<level)]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-(1<<level)];
      end
      else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
