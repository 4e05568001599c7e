module kfd_mean_divider
  import kfd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // cluster to send
  input  logic                             start,
  output logic                             ready,
  input  logic [15:0]                      cluster_tile,
  input  logic [3:0]                       cluster_level,
  input  logic [7:0]                       cluster_count,
  input  logic [SCORE_BITS-1:0]            cluster_score,
  input  logic [13:0]                      cluster_sum_x,
  input  logic [13:0]                      cluster_sum_y,
  input  logic [2*LANDMARKS-1:0][14:0]     cluster_sum_landmark,
  input  logic                             cluster_evicted,

  // detection record
  output logic                             record_valid,
  input  logic                             record_ready,
  output logic [DATA_BITS-1:0]             record_data
);

  localparam int QUOTIENTS = 2 + 2 * LANDMARKS;

  logic                          busy;
  logic [3:0]                    step;
  logic                          cluster_clk;
  logic                          datapath_clk;
  logic [15:0]                   tile;
  logic [3:0]                    level;
  logic [7:0]                    count;
  logic [SCORE_BITS-1:0]         score;
  logic                          evicted;
  logic [QUOTIENTS-1:0][7:0]     remainder;
  logic [QUOTIENTS-1:0][7:0]     shift;
  logic [QUOTIENTS-1:0][15:0]    dividend;

  // every quotient is below 256, so eight steps of restoring division
  // suffice when the top eight dividend bits start as the remainder
  assign dividend[0] = {cluster_sum_x, 2'b00};
  assign dividend[1] = {cluster_sum_y, 2'b00};
  for (genvar coordinate = 0; coordinate < 2 * LANDMARKS; coordinate++) begin : g_dividend
    assign dividend[2 + coordinate] = {1'b0, cluster_sum_landmark[coordinate]};
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end
    else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end
    else if (record_valid && record_ready)
      busy <= 1'b0;
    else if (busy && !record_valid)
      step <= step + 1'b1;
  end

  assign ready = !busy;
  assign record_valid = busy && step == 4'd8;

  // cluster fields, taken at the start
  kfd_clock_gate u_cluster_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    tile <= cluster_tile;
    level <= cluster_level;
    count <= cluster_count;
    score <= cluster_score;
    evicted <= cluster_evicted;
  end

  // quotients
  kfd_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (start || (busy && !record_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  for (genvar index = 0; index < QUOTIENTS; index++) begin : g_quotient
    logic [8:0] trial;
    logic       fits;

    assign trial = {remainder[index], shift[index][7]};
    assign fits = trial >= {1'b0, count};

    always_ff @(posedge datapath_clk) begin
      if (start) begin
        remainder[index] <= dividend[index][15:8];
        shift[index] <= dividend[index][7:0];
      end
      else begin
        remainder[index] <= fits ? 8'(trial - {1'b0, count}) : trial[7:0];
        shift[index] <= {shift[index][6:0], fits};
      end
    end
  end

  // record fields, landmark means in 5.1
  logic [LANDMARKS-1:0][11:0] landmark_mean;

  for (genvar landmark = 0; landmark < LANDMARKS; landmark++) begin : g_landmark_mean
    assign landmark_mean[landmark] = {shift[3 + 2 * landmark][6:1], shift[2 + 2 * landmark][6:1]};
  end

  always_comb begin
    record_data = '0;
    record_data[DET_TILE_LSB +: 16] = tile;
    record_data[DET_LEVEL_LSB +: 4] = level;
    record_data[DET_COUNT_LSB +: 6] = count > 8'd63 ? 6'd63 : count[5:0];
    record_data[DET_SCORE_LSB +: SCORE_BITS] = score;
    record_data[DET_X_LSB +: 8] = shift[0];
    record_data[DET_Y_LSB +: 8] = shift[1];
    record_data[DET_LANDMARK_LSB +: 12 * LANDMARKS] = landmark_mean;
    record_data[DET_EVICTED] = evicted;
  end

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !start || (ready && cluster_count != '0));

endmodule
