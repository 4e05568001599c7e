module kfd_onehot_mux #(
  parameter int WIDTH = 8,
  parameter int SLOTS = 8
) (
  input  logic [SLOTS-1:0]       select,
  input  logic [SLOTS*WIDTH-1:0] inputs,
  output logic [WIDTH-1:0]       result
);

  always_comb begin
    result = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result = result | (inputs[slot*WIDTH +: WIDTH] & {WIDTH{select[slot]}});
    end
  end

endmodule
