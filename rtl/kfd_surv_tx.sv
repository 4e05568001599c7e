module kfd_surv_tx
  import kfd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // survivor records from the lanes
  input  logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_ready,
  input  logic [LANES-1:0][1:0]           lane_kind,
  input  logic [LANES-1:0][DATA_BITS-1:0] lane_data,

  // survivor link, to the edge registers
  input  logic                            link_ready,
  output logic                            launch,
  output logic [1:0]                      launch_kind,
  output logic [DATA_BITS-1:0]            launch_data,

  output logic                            idle
);

  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                  grant_valid;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  locked;
  logic [INDEX_BITS-1:0] current;
  logic [5:0]            beat_count;
  logic                  record_end;

  // lane choice at the start of a record
  kfd_arbiter #(
    .REQUESTERS (LANES),
    .INDEX_BITS (INDEX_BITS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (grant_valid && !locked),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // the chosen lane keeps the link until its record ends
  assign launch = locked && lane_valid[current] && link_ready;
  assign launch_kind = lane_kind[current];
  assign launch_data = lane_data[current];

  always_comb begin
    lane_ready = '0;
    lane_ready[current] = locked && link_ready;
  end

  assign record_end = launch_kind == SURV_TILE_END || beat_count == 6'(WINDOW_BEATS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current <= '0;
      beat_count <= '0;
    end
    else if (!locked) begin
      if (grant_valid) begin
        locked <= 1'b1;
        current <= grant_index;
        beat_count <= '0;
      end
    end
    else if (launch) begin
      if (record_end)
        locked <= 1'b0;
      beat_count <= beat_count + 1'b1;
    end
  end

  assign idle = !locked;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(launch && beat_count == '0) || launch_kind != SURV_PIXELS);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(launch && beat_count != '0) || launch_kind == SURV_PIXELS);

endmodule
