module kfd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,

  output logic [POINTER_BITS:0]   count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    kfd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entries[i] = value;
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // a receiver buffer never overflows, and nothing pops an empty one
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
