module kfd_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 load,
  input  logic [WIDTH-1:0]     load_value,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     value
);

  localparam int SEGMENT = 8;
  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

  // the count is kept in 8-bit segments, and each segment below the top one
  // keeps a flag that it is all ones. the carry into a segment then comes
  // from the lowest segment and those flags, and never ripples through one.
  logic [SEGMENTS-1:1] carry;

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment
    localparam int LSB = i * SEGMENT;
    localparam int BITS = (WIDTH - LSB < SEGMENT) ? WIDTH - LSB : SEGMENT;

    logic [BITS-1:0] count;
    logic [BITS-1:0] increment;

    if (i == 0) begin : g_low
      assign increment = BITS'(step);
      assign carry[1] = (&count[BITS-1:STEP_BITS])
                        && (({1'b0, count[STEP_BITS-1:0]} + {1'b0, step}) > {1'b0, {STEP_BITS{1'b1}}});
    end
    else begin : g_high
      assign increment = BITS'(carry[i]);

      if (i < SEGMENTS - 1) begin : g_pass
        logic full;

        always_ff @(posedge clk) begin
          if (clear)
            full <= 1'b0;
          else if (load)
            full <= &load_value[LSB +: BITS];
          else if (carry[i])
            full <= (count == {{(BITS - 1){1'b1}}, 1'b0});
        end

        assign carry[i+1] = carry[i] && full;
      end
    end

    always_ff @(posedge clk) begin
      if (clear)
        count <= '0;
      else if (load)
        count <= load_value[LSB +: BITS];
      else
        count <= count + increment;
    end

    assign value[LSB +: BITS] = count;
  end

endmodule
