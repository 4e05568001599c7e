module kfd_tile_tx
  import kfd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 send_valid,
  input  logic [1:0]           send_kind,
  input  logic [LANE_BITS-1:0] send_lane,
  input  logic [DATA_BITS-1:0] send_data,
  output logic [LANES-1:0]     lane_ready,

  output logic                 tile_valid,
  input  logic [LANES-1:0]     tile_ready,
  output logic [DATA_BITS-1:0] tile_data,
  output logic [1:0]           tile_kind,
  output logic [LANE_BITS-1:0] tile_lane
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
      tile_valid <= 1'b0;
    end
    else begin
      lane_ready <= tile_ready;
      tile_valid <= send_valid;
    end
  end

  // the payload registers hold still between beats
  kfd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (send_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      tile_kind <= '0;
      tile_lane <= '0;
    end
    else begin
      tile_kind <= send_kind;
      tile_lane <= send_lane;
    end
  end

  always_ff @(posedge beat_clk) begin
    tile_data <= send_data;
  end

endmodule
