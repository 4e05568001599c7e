module kfd_refine
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     surv0_valid,
  output logic                     surv0_ready,
  input  logic [DATA_BITS-1:0]     surv0_data,
  input  logic [1:0]               surv0_kind,
  input  logic                     surv1_valid,
  output logic                     surv1_ready,
  input  logic [DATA_BITS-1:0]     surv1_data,
  input  logic [1:0]               surv1_kind,
  input  logic                     surv2_valid,
  output logic                     surv2_ready,
  input  logic [DATA_BITS-1:0]     surv2_data,
  input  logic [1:0]               surv2_kind,
  input  logic                     surv3_valid,
  output logic                     surv3_ready,
  input  logic [DATA_BITS-1:0]     surv3_data,
  input  logic [1:0]               surv3_kind,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,

  output logic                     det_valid,
  input  logic                     det_ready,
  output logic [DATA_BITS-1:0]     det_data,

  output logic                     merge_drop,
  output logic                     idle
);

  logic                                    core_rst_n;

  logic [ENGINES-1:0]                      surv_valid_q;
  logic [ENGINES-1:0][1:0]                 surv_kind_q;
  logic [ENGINES-1:0][DATA_BITS-1:0]       surv_data_q;
  logic [ENGINES-1:0]                      surv_ready_next;
  logic                                    cfg_valid_q;
  logic [CFG_ADDR_BITS-1:0]                cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]                cfg_data_q;
  logic                                    det_ready_q;
  logic                                    det_launch;
  logic [DATA_BITS-1:0]                    det_launch_data;

  logic                                    record_valid;
  logic                                    record_ready;
  logic [1:0]                              record_kind;
  logic [DATA_BITS-1:0]                    record_data;
  logic                                    accept_valid;
  logic                                    tile_end_valid;
  logic [15:0]                             event_tile;
  logic [3:0]                              event_level;
  logic                                    header_room;
  logic                                    tile_room;
  logic [15:0]                             head_tile;
  logic [3:0]                              head_level;
  logic                                    surv_idle;

  logic                                    buffer_write_valid;
  logic [7:0]                              buffer_write_address;
  logic [DATA_BITS-1:0]                    buffer_write_data;
  logic                                    buffer_read_valid;
  logic [7:0]                              buffer_read_address0;
  logic [7:0]                              buffer_read_address1;
  logic [DATA_BITS-1:0]                    buffer_read_data0;
  logic [DATA_BITS-1:0]                    buffer_read_data1;
  logic                                    sums_request;
  logic                                    sums_write;
  logic [7:0]                              sums_address;
  logic [2*DATA_BITS-1:0]                  sums_write_data;
  logic                                    sums_grant;

  logic                                    node_write_valid;
  logic [6:0]                              node_write_address;
  logic [255:0]                            node_write_data;
  logic                                    leaf_write_valid;
  logic [9:0]                              leaf_write_address;
  logic [LEAF_BITS-1:0]                    leaf_write_data;
  logic [STAGES*7-1:0]                     stage_first_tree;
  logic [STAGES*8-1:0]                     stage_tree_count;
  logic [STAGES*SCORE_BITS-1:0]            stage_threshold;
  logic [4:0]                              stage_count;
  logic [3:0]                              merge_dist;
  logic [5:0]                              min_count;
  logic [LANDMARKS*2*COORD_BITS-1:0]       unused_mean_shape;

  logic                                    late_valid;
  logic [15:0]                             late_tile;
  logic [3:0]                              late_level;
  logic [5:0]                              late_x;
  logic [5:0]                              late_y;
  logic [SCORE_BITS-1:0]                   late_score;
  logic [LANDMARKS*2*COORD_BITS-1:0]       late_landmarks;
  logic                                    retire_valid;
  logic [15:0]                             retire_tile;
  logic [3:0]                              retire_level;
  logic                                    lane_idle;

  logic                                    det_record_valid;
  logic                                    det_record_ready;
  logic [DATA_BITS-1:0]                    det_record_data;
  logic                                    merge_drop_next;
  logic                                    merge_idle;
  logic                                    det_empty;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // the reset pin arrives late in the cycle, so it drives this edge flop alone
  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  // survivor links
  always_ff @(posedge clk) begin
    surv_valid_q <= core_rst_n ? {surv3_valid, surv2_valid, surv1_valid, surv0_valid} : '0;
    surv_kind_q <= {surv3_kind, surv2_kind, surv1_kind, surv0_kind};
    surv_data_q <= {surv3_data, surv2_data, surv1_data, surv0_data};
    surv0_ready <= core_rst_n && surv_ready_next[0];
    surv1_ready <= core_rst_n && surv_ready_next[1];
    surv2_ready <= core_rst_n && surv_ready_next[2];
    surv3_ready <= core_rst_n && surv_ready_next[3];
  end

  kfd_surv_rx u_surv_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (surv_valid_q),
    .in_kind        (surv_kind_q),
    .in_data        (surv_data_q),
    .ready_next     (surv_ready_next),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_kind    (record_kind),
    .record_data    (record_data),
    .header_room    (header_room),
    .tile_room      (tile_room),
    .head_tile      (head_tile),
    .head_level     (head_level),
    .accept_valid   (accept_valid),
    .tile_end_valid (tile_end_valid),
    .event_tile     (event_tile),
    .event_level    (event_level),
    .idle           (surv_idle)
  );

  // configuration bus
  always_ff @(posedge clk) begin
    cfg_valid_q <= core_rst_n && cfg_valid;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  kfd_cfg_rx #(
    .REFINE (1'b1)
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
    .mean_shape         (unused_mean_shape),
    .merge_dist         (merge_dist),
    .min_count          (min_count)
  );

  // late lane and its window buffer
  kfd_late_lane u_late_lane (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_kind          (record_kind),
    .record_data          (record_data),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_valid    (buffer_read_valid),
    .buffer_read_address0 (buffer_read_address0),
    .buffer_read_address1 (buffer_read_address1),
    .buffer_read_data0    (buffer_read_data0),
    .buffer_read_data1    (buffer_read_data1),
    .node_write_valid     (node_write_valid),
    .node_write_address   (node_write_address),
    .node_write_data      (node_write_data),
    .leaf_write_valid     (leaf_write_valid),
    .leaf_write_address   (leaf_write_address),
    .leaf_write_data      (leaf_write_data),
    .stage_first_tree     (stage_first_tree),
    .stage_tree_count     (stage_tree_count),
    .stage_threshold      (stage_threshold),
    .stage_count          (stage_count),
    .late_valid           (late_valid),
    .late_tile            (late_tile),
    .late_level           (late_level),
    .late_x               (late_x),
    .late_y               (late_y),
    .late_score           (late_score),
    .late_landmarks       (late_landmarks),
    .retire_valid         (retire_valid),
    .retire_tile          (retire_tile),
    .retire_level         (retire_level),
    .idle                 (lane_idle)
  );

  kfd_window_buf u_window_buf (
    .clk             (clk),
    .write_valid     (buffer_write_valid),
    .write_address   (buffer_write_address),
    .write_data      (buffer_write_data),
    .read_valid      (buffer_read_valid),
    .read_address0   (buffer_read_address0),
    .read_address1   (buffer_read_address1),
    .read_data0      (buffer_read_data0),
    .read_data1      (buffer_read_data1),
    .sums_request    (sums_request),
    .sums_write      (sums_write),
    .sums_address    (sums_address),
    .sums_write_data (sums_write_data),
    .sums_grant      (sums_grant)
  );

  // merge and tile accounting
  kfd_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .merge_dist      (merge_dist),
    .min_count       (min_count),
    .accept_valid    (accept_valid),
    .tile_end_valid  (tile_end_valid),
    .event_tile      (event_tile),
    .event_level     (event_level),
    .header_room     (header_room),
    .head_tile       (head_tile),
    .head_level      (head_level),
    .tile_room       (tile_room),
    .late_valid      (late_valid),
    .late_tile       (late_tile),
    .late_level      (late_level),
    .late_x          (late_x),
    .late_y          (late_y),
    .late_score      (late_score),
    .late_landmarks  (late_landmarks),
    .retire_valid    (retire_valid),
    .retire_tile     (retire_tile),
    .retire_level    (retire_level),
    .sums_request    (sums_request),
    .sums_write      (sums_write),
    .sums_address    (sums_address),
    .sums_write_data (sums_write_data),
    .sums_grant      (sums_grant),
    .sums_read_data  ({buffer_read_data1, buffer_read_data0}),
    .record_valid    (det_record_valid),
    .record_ready    (det_record_ready),
    .record_data     (det_record_data),
    .merge_drop      (merge_drop_next),
    .idle            (merge_idle)
  );

  // detection link
  kfd_det_tx u_det_tx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (det_record_valid),
    .record_ready (det_record_ready),
    .record_data  (det_record_data),
    .link_ready   (det_ready_q),
    .launch       (det_launch),
    .launch_data  (det_launch_data),
    .empty        (det_empty)
  );

  always_ff @(posedge clk) begin
    det_ready_q <= core_rst_n && det_ready;
    det_valid <= core_rst_n && det_launch;
    merge_drop <= core_rst_n && merge_drop_next;
  end

  // the output registers load by enable rather than behind a clock gate, so that they are clocked with the
  // other port registers
  always_ff @(posedge clk) begin
    if (det_launch)
      det_data <= det_launch_data;
  end

  // idle while no window, cluster, tile count or record is held
  always_ff @(posedge clk) begin
    idle <= core_rst_n
         && surv_idle
         && lane_idle
         && merge_idle
         && det_empty;
  end

endmodule
