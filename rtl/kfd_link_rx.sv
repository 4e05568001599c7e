module kfd_link_rx
  import kfd_pkg::*;
#(
  parameter int BUFFER_DEPTH = LINK_SLACK
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // tile link, from the edge registers
  input  logic                          in_valid,
  input  logic [DATA_BITS-1:0]          in_data,
  input  logic [1:0]                    in_kind,
  input  logic [LANE_BITS-1:0]          in_lane,
  output logic [LANES-1:0]              ready_next,

  // tile beats into the lanes' tile copies
  output logic [LANES-1:0]              tile_write_valid,
  output logic [LANES-1:0][7:0]         tile_write_address,
  output logic [DATA_BITS-1:0]          tile_write_data,

  // commands into the lanes' window queues
  output logic [LANES-1:0]              command_valid,
  input  logic [LANES-1:0]              command_ready,
  output logic [LANES-1:0][1:0]         command_kind,
  output logic [LANES-1:0][35:0]        command_data,

  output logic                          empty
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH) + 1;

  logic [LANES-1:0] command_empty;

  assign tile_write_data = in_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  selected;
    logic                  command_push;
    logic [COUNT_BITS-1:0] command_count;
    logic [COUNT_BITS:0]   command_held;

    assign selected = in_valid && in_lane == LANE_BITS'(lane);

    // tile beats arrive in word order
    assign tile_write_valid[lane] = selected && in_kind == TILE_BEAT;

    always_ff @(posedge clk) begin
      if (!rst_n)
        tile_write_address[lane] <= '0;
      else if (tile_write_valid[lane])
        tile_write_address[lane] <= tile_write_address[lane] + 1'b1;
    end

    // command buffer
    assign command_push = selected && in_kind != TILE_BEAT;

    kfd_fifo #(
      .WIDTH (38),
      .DEPTH (BUFFER_DEPTH)
    ) u_commands (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (command_push),
      .push_data  ({in_kind, in_data[35:0]}),
      .pop        (command_valid[lane] && command_ready[lane]),
      .head_valid (command_valid[lane]),
      .head_data  ({command_kind[lane], command_data[lane]}),
      .count      (command_count)
    );

    // tile beats bypass the buffer, so only commands take room in it
    assign command_held = command_count + COUNT_BITS'(command_push);
    assign ready_next[lane] = (COUNT_BITS + 1)'(BUFFER_DEPTH) - command_held >= (COUNT_BITS + 1)'(LINK_SLACK);

    assign command_empty[lane] = command_count == '0;
  end

  assign empty = &command_empty && !in_valid;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !in_valid || in_lane < LANE_BITS'(LANES));

endmodule
