module kfd_screen
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     tile_valid,
  output logic [LANES-1:0]         tile_ready,
  input  logic [DATA_BITS-1:0]     tile_data,
  input  logic [1:0]               tile_kind,
  input  logic [LANE_BITS-1:0]     tile_lane,

  output logic                     hit_valid,
  input  logic                     hit_ready,
  output logic [HIT_BITS-1:0]      hit_data,

  output logic                     surv_valid,
  input  logic                     surv_ready,
  output logic [DATA_BITS-1:0]     surv_data,
  output logic [1:0]               surv_kind,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,

  output logic                     idle
);

  logic                                    core_rst_n;

  logic                                    tile_valid_q;
  logic [DATA_BITS-1:0]                    tile_data_q;
  logic [1:0]                              tile_kind_q;
  logic [LANE_BITS-1:0]                    tile_lane_q;
  logic [LANES-1:0]                        tile_ready_next;
  logic                                    hit_ready_q;
  logic                                    hit_launch;
  logic [HIT_BITS-1:0]                     hit_launch_data;
  logic                                    surv_ready_q;
  logic                                    surv_launch;
  logic [1:0]                              surv_launch_kind;
  logic [DATA_BITS-1:0]                    surv_launch_data;
  logic                                    surv_clk;
  logic                                    cfg_valid_q;
  logic [CFG_ADDR_BITS-1:0]                cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]                cfg_data_q;

  logic [LANES-1:0]                        tile_write_valid;
  logic [LANES-1:0][7:0]                   tile_write_address;
  logic [DATA_BITS-1:0]                    tile_write_data;
  logic [LANES-1:0]                        command_valid;
  logic [LANES-1:0]                        command_ready;
  logic [LANES-1:0][1:0]                   command_kind;
  logic [LANES-1:0][35:0]                  command_data;
  logic                                    link_empty;

  logic                                    node_write_valid;
  logic [5:0]                              node_write_address;
  logic [255:0]                            node_write_data;
  logic                                    leaf_write_valid;
  logic [8:0]                              leaf_write_address;
  logic [LEAF_BITS-1:0]                    leaf_write_data;
  logic [STAGES*7-1:0]                     stage_first_tree;
  logic [STAGES*8-1:0]                     stage_tree_count;
  logic [STAGES*SCORE_BITS-1:0]            stage_threshold;
  logic [4:0]                              stage_count;
  logic [LANDMARKS*2*COORD_BITS-1:0]       mean_shape;
  logic [3:0]                              unused_merge_dist;
  logic [5:0]                              unused_min_count;

  logic [LANES-1:0]                        lane_surv_valid;
  logic [LANES-1:0]                        lane_surv_ready;
  logic [LANES-1:0][1:0]                   lane_surv_kind;
  logic [LANES-1:0][DATA_BITS-1:0]         lane_surv_data;
  logic [LANES-1:0]                        lane_hit_valid;
  logic [LANES-1:0]                        lane_hit_ready;
  logic [LANES-1:0][HIT_BITS-1:0]          lane_hit_data;
  logic [LANES-1:0]                        lane_idle;
  logic                                    surv_idle;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // core reset at the edge, while outgoing valid and ready fall with the
  // reset pin itself so that no port offers a transfer once a reset starts
  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  // tile link
  always_ff @(posedge clk) begin
    tile_valid_q <= core_rst_n && tile_valid;
    tile_data_q <= tile_data;
    tile_kind_q <= tile_kind;
    tile_lane_q <= tile_lane;
    tile_ready <= core_rst_n ? tile_ready_next : '0;
  end

  kfd_link_rx u_link_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_valid           (tile_valid_q),
    .in_data            (tile_data_q),
    .in_kind            (tile_kind_q),
    .in_lane            (tile_lane_q),
    .ready_next         (tile_ready_next),
    .tile_write_valid   (tile_write_valid),
    .tile_write_address (tile_write_address),
    .tile_write_data    (tile_write_data),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_kind       (command_kind),
    .command_data       (command_data),
    .empty              (link_empty)
  );

  // configuration bus
  always_ff @(posedge clk) begin
    cfg_valid_q <= core_rst_n && cfg_valid;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  kfd_cfg_rx #(
    .REFINE (1'b0)
  ) u_cfg_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_data           (cfg_data_q),
    .node_write_valid   (node_write_valid),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .leaf_write_valid   (leaf_write_valid),
    .leaf_write_address (leaf_write_address),
    .leaf_write_data    (leaf_write_data),
    .stage_first_tree   (stage_first_tree),
    .stage_tree_count   (stage_tree_count),
    .stage_threshold    (stage_threshold),
    .stage_count        (stage_count),
    .mean_shape         (mean_shape),
    .merge_dist         (unused_merge_dist),
    .min_count          (unused_min_count)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kfd_lane u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .lane_index         (LANE_BITS'(lane)),
      .tile_write_valid   (tile_write_valid[lane]),
      .tile_write_address (tile_write_address[lane]),
      .tile_write_data    (tile_write_data),
      .command_valid      (command_valid[lane]),
      .command_ready      (command_ready[lane]),
      .command_kind       (command_kind[lane]),
      .command_data       (command_data[lane]),
      .node_write_valid   (node_write_valid),
      .node_write_address (node_write_address),
      .node_write_data    (node_write_data),
      .leaf_write_valid   (leaf_write_valid),
      .leaf_write_address (leaf_write_address),
      .leaf_write_data    (leaf_write_data),
      .stage_first_tree   (stage_first_tree),
      .stage_tree_count   (stage_tree_count),
      .stage_threshold    (stage_threshold),
      .stage_count        (stage_count),
      .mean_shape         (mean_shape),
      .surv_valid         (lane_surv_valid[lane]),
      .surv_ready         (lane_surv_ready[lane]),
      .surv_kind          (lane_surv_kind[lane]),
      .surv_data          (lane_surv_data[lane]),
      .hit_valid          (lane_hit_valid[lane]),
      .hit_ready          (lane_hit_ready[lane]),
      .hit_data           (lane_hit_data[lane]),
      .idle               (lane_idle[lane])
    );
  end

  // survivor link
  kfd_surv_tx u_surv_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_valid  (lane_surv_valid),
    .lane_ready  (lane_surv_ready),
    .lane_kind   (lane_surv_kind),
    .lane_data   (lane_surv_data),
    .link_ready  (surv_ready_q),
    .launch      (surv_launch),
    .launch_kind (surv_launch_kind),
    .launch_data (surv_launch_data),
    .idle        (surv_idle)
  );

  always_ff @(posedge clk) begin
    surv_ready_q <= core_rst_n && surv_ready;
    surv_valid <= core_rst_n && surv_launch;
  end

  kfd_clock_gate u_surv_gate (
    .clk       (clk),
    .enable    (surv_launch || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (surv_clk)
  );

  always_ff @(posedge surv_clk) begin
    surv_kind <= surv_launch_kind;
    surv_data <= surv_launch_data;
  end

  // hit link
  kfd_hit_tx u_hit_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_valid  (lane_hit_valid),
    .lane_ready  (lane_hit_ready),
    .lane_data   (lane_hit_data),
    .link_ready  (hit_ready_q),
    .launch      (hit_launch),
    .launch_data (hit_launch_data)
  );

  always_ff @(posedge clk) begin
    hit_ready_q <= core_rst_n && hit_ready;
    hit_valid <= core_rst_n && hit_launch;
    if (hit_launch)
      hit_data <= hit_launch_data;
  end

  // idle from the first tile beat until the lanes are done and the links are empty
  always_ff @(posedge clk) begin
    idle <= core_rst_n
         && &lane_idle
         && link_empty
         && surv_idle
         && !surv_valid
         && !hit_valid;
  end

endmodule
