module kfd_cfg_rx
  import kfd_pkg::*;
#(
  parameter bit REFINE = 1'b0,
  parameter int TREE_BITS = REFINE ? 7 : 6,
  parameter int LEAF_INDEX_BITS = REFINE ? 10 : 9
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // configuration bus, from the edge registers
  input  logic                               cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]           cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]           cfg_data,

  // model memory writes
  output logic                               node_write_valid,
  output logic [TREE_BITS-1:0]               node_write_address,
  output logic [255:0]                       node_write_data,
  output logic                               leaf_write_valid,
  output logic [LEAF_INDEX_BITS-1:0]         leaf_write_address,
  output logic [LEAF_BITS-1:0]               leaf_write_data,

  // stage table, mean shape and merge settings
  output logic [STAGES*7-1:0]                stage_first_tree,
  output logic [STAGES*8-1:0]                stage_tree_count,
  output logic [STAGES*SCORE_BITS-1:0]       stage_threshold,
  output logic [4:0]                         stage_count,
  output logic [LANDMARKS*2*COORD_BITS-1:0]  mean_shape,
  output logic [3:0]                         merge_dist,
  output logic [5:0]                         min_count
);

  logic [CFG_ADDR_BITS-1:0] leaf_offset;
  logic                     node_hit;
  logic                     leaf_hit;
  logic                     stage_hit;
  logic [CFG_DATA_BITS-1:0] write_value;
  logic [6:0][31:0]         node_staging;
  logic [31:0]              leaf_staging;

  // address decode
  assign leaf_offset = cfg_addr - CFG_LEAF_BASE;
  assign node_hit = cfg_valid && (cfg_addr >> (3 + TREE_BITS)) == '0;
  assign leaf_hit = cfg_valid && cfg_addr >= CFG_LEAF_BASE && (leaf_offset >> (1 + LEAF_INDEX_BITS)) == '0;
  assign stage_hit = cfg_valid && cfg_addr[15:6] == CFG_STAGE_BASE[15:6];

  // every register below takes zeros during reset
  assign write_value = rst_n ? cfg_data : '0;

  // node words, held until their last part arrives
  for (genvar part = 0; part < 7; part++) begin : g_node_part
    kfd_cfg_reg #(
      .WIDTH (32)
    ) u_staging (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (node_hit && cfg_addr[2:0] == 3'(part)),
      .write_data (write_value),
      .value      (node_staging[part])
    );
  end

  assign node_write_valid = node_hit && cfg_addr[2:0] == 3'd7;
  assign node_write_address = cfg_addr[3 +: TREE_BITS];
  assign node_write_data = {cfg_data, node_staging};

  // leaves, low half first
  kfd_cfg_reg #(
    .WIDTH (32)
  ) u_leaf_staging (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (leaf_hit && !cfg_addr[0]),
    .write_data (write_value),
    .value      (leaf_staging)
  );

  assign leaf_write_valid = leaf_hit && cfg_addr[0];
  assign leaf_write_address = leaf_offset[1 +: LEAF_INDEX_BITS];
  assign leaf_write_data = {cfg_data, leaf_staging};

  // stage table
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic selected;

    assign selected = stage_hit && cfg_addr[5:2] == 4'(stage);

    kfd_cfg_reg #(
      .WIDTH (7)
    ) u_first_tree (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (selected && cfg_addr[1:0] == 2'(STAGE_FIRST)),
      .write_data (write_value[6:0]),
      .value      (stage_first_tree[7*stage +: 7])
    );

    kfd_cfg_reg #(
      .WIDTH (8)
    ) u_tree_count (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (selected && cfg_addr[1:0] == 2'(STAGE_COUNT)),
      .write_data (write_value[7:0]),
      .value      (stage_tree_count[8*stage +: 8])
    );

    kfd_cfg_reg #(
      .WIDTH (SCORE_BITS)
    ) u_threshold (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (selected && cfg_addr[1:0] == 2'(STAGE_THRESHOLD)),
      .write_data (write_value[SCORE_BITS-1:0]),
      .value      (stage_threshold[SCORE_BITS*stage +: SCORE_BITS])
    );
  end

  kfd_cfg_reg #(
    .WIDTH (5)
  ) u_stage_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (cfg_valid && cfg_addr == CFG_STAGE_COUNT),
    .write_data (write_value[4:0]),
    .value      (stage_count)
  );

  // mean shape, screening engine only
  if (!REFINE) begin : g_shape
    for (genvar landmark = 0; landmark < LANDMARKS; landmark++) begin : g_landmark
      kfd_cfg_reg #(
        .WIDTH (2 * COORD_BITS)
      ) u_point (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (cfg_valid && cfg_addr == CFG_SHAPE_BASE + 16'(landmark)),
        .write_data ({write_value[8 +: COORD_BITS], write_value[0 +: COORD_BITS]}),
        .value      (mean_shape[2*COORD_BITS*landmark +: 2*COORD_BITS])
      );
    end

    assign merge_dist = '0;
    assign min_count = '0;
  end

  // merge settings, refinement engine only
  else begin : g_merge
    kfd_cfg_reg #(
      .WIDTH (4)
    ) u_merge_dist (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (cfg_valid && cfg_addr == CFG_MERGE_DIST),
      .write_data (write_value[3:0]),
      .value      (merge_dist)
    );

    kfd_cfg_reg #(
      .WIDTH (6)
    ) u_min_count (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (cfg_valid && cfg_addr == CFG_MIN_COUNT),
      .write_data (write_value[5:0]),
      .value      (min_count)
    );

    assign mean_shape = '0;
  end

endmodule
