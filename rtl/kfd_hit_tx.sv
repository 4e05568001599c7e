module kfd_hit_tx
  import kfd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // hits from the lanes
  input  logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0]              lane_ready,
  input  logic [LANES-1:0][HIT_BITS-1:0] lane_data,

  // hit link, to the edge registers
  input  logic                          link_ready,
  output logic                          launch,
  output logic [HIT_BITS-1:0]           launch_data
);

  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                  grant_valid;
  logic [INDEX_BITS-1:0] grant_index;

  kfd_arbiter #(
    .REQUESTERS (LANES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (launch),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // one beat a cycle while the registered ready is high
  assign launch = grant_valid && link_ready;
  assign launch_data = lane_data[grant_index];

  always_comb begin
    lane_ready = '0;
    lane_ready[grant_index] = link_ready;
  end

endmodule
