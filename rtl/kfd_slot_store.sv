module kfd_slot_store #(
  parameter int WIDTH = 8,
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SLOTS-1:0]       write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic [SLOTS*WIDTH-1:0] contents
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    // forced open in reset so that reset behind the gate takes effect
    kfd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[slot] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign contents[slot*WIDTH +: WIDTH] = value;
  end

endmodule
