module kfd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,

  output logic [COUNT_BITS-1:0]   count
);

  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // one-hot pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end
    else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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
      .enable    ((push && write_select[i]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entries[i] = value;
  end

  assign head_valid = count != '0;

  kfd_onehot_mux #(
    .WIDTH (WIDTH),
    .SLOTS (DEPTH)
  ) u_head (
    .select (read_select),
    .inputs (entries),
    .result (head_data)
  );

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // a receiver buffer never overflows, and nothing pops an empty one
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && count == '0));

endmodule
