module kfd_score_step #(
  parameter int WIDTH = 8
) (
  input  logic             negative,
  input  logic             carry,
  input  logic [WIDTH-1:0] high,
  input  logic [WIDTH-1:0] high_up,
  input  logic [WIDTH-1:0] high_down,
  output logic [WIDTH-1:0] result
);

  logic step_up;
  logic step_down;

  assign step_up = ~negative & carry;
  assign step_down = negative & ~carry;
  assign result = (high_up & {WIDTH{step_up}})
                | (high_down & {WIDTH{step_down}})
                | (high & {WIDTH{~step_up & ~step_down}});

endmodule
