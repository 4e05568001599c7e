module kfd_late_lane
  import kfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // survivor records from kfd_surv_rx, taken when valid and ready
  input  logic                                record_valid,
  output logic                                record_ready,
  input  logic [1:0]                          record_kind,
  input  logic [DATA_BITS-1:0]                record_data,

  // window buffer
  output logic                                buffer_write_valid,
  output logic [7:0]                          buffer_write_address,
  output logic [DATA_BITS-1:0]                buffer_write_data,
  output logic                                buffer_read_valid,
  output logic [7:0]                          buffer_read_address0,
  output logic [7:0]                          buffer_read_address1,
  input  logic [DATA_BITS-1:0]                buffer_read_data0,
  input  logic [DATA_BITS-1:0]                buffer_read_data1,

  // model memories, written only while the lane is idle
  input  logic                                node_write_valid,
  input  logic [6:0]                          node_write_address,
  input  logic [255:0]                        node_write_data,
  input  logic                                leaf_write_valid,
  input  logic [9:0]                          leaf_write_address,
  input  logic [LEAF_BITS-1:0]                leaf_write_data,

  // stage table, stage s packed at index s
  input  logic [STAGES*7-1:0]                 stage_first_tree,
  input  logic [STAGES*8-1:0]                 stage_tree_count,
  input  logic [STAGES*SCORE_BITS-1:0]        stage_threshold,
  input  logic [4:0]                          stage_count,

  // late survivors, a one-cycle pulse that is never stalled, landmarks packed as in the header
  output logic                                late_valid,
  output logic [15:0]                         late_tile,
  output logic [3:0]                          late_level,
  output logic [5:0]                          late_x,
  output logic [5:0]                          late_y,
  output logic [SCORE_BITS-1:0]               late_score,
  output logic [LANDMARKS*2*COORD_BITS-1:0]   late_landmarks,

  // dropped windows, while a late survivor retires its window when kfd_merge takes it
  output logic                                retire_valid,
  output logic [15:0]                         retire_tile,
  output logic [3:0]                          retire_level,

  output logic                                idle
);

  localparam int TREE_BITS = 7;
  localparam int LANDMARK_BITS = LANDMARKS * 2 * COORD_BITS;
  localparam int SUM_BITS = 13;
  localparam int SUMS_BITS = LANDMARKS * 2 * SUM_BITS;
  localparam int WORD_BITS = NODES_PER_TREE * NODE_BITS;
  localparam int INFO_BITS = 16 + 4 + 6 + 6;
  localparam int WINDOW_SLOTS = LATE_WINDOWS;

  // window information: origin y, origin x, level, tile
  localparam int INFO_TILE_LSB = 0;
  localparam int INFO_LEVEL_LSB = 16;
  localparam int INFO_X_LSB = 20;
  localparam int INFO_Y_LSB = 26;

  typedef struct packed {
    logic                 active;
    logic [2:0]           node;
    logic                 tree_done;
    logic                 first_tree;
    logic                 last_tree;
    logic [TREE_BITS-1:0] tree;
    logic [7:0]           remaining;
    logic [3:0]           stage;
  } window_t;

  // slot phase, one-hot slot in stage 1
  logic [SLOTS-1:0]        phase;
  logic [SLOTS-1:0]        select_slot;
  logic [WINDOW_SLOTS-1:0] compare_slot;
  logic [WINDOW_SLOTS-1:0] branch_slot;
  logic [WINDOW_SLOTS-1:0] leaf_slot;
  logic [SLOTS-1:0]        issue_slot;
  logic                    write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= SLOTS'(1);
    else
      phase <= {phase[SLOTS-2:0], phase[SLOTS-1]};
  end

  assign select_slot = {phase[0], phase[SLOTS-1:1]};
  assign compare_slot = WINDOW_SLOTS'({phase[SLOTS-5:0], phase[SLOTS-1:SLOTS-4]});
  assign branch_slot = WINDOW_SLOTS'({phase[SLOTS-4:0], phase[SLOTS-1:SLOTS-3]});
  assign leaf_slot = WINDOW_SLOTS'({phase[SLOTS-3:0], phase[SLOTS-1:SLOTS-2]});
  assign issue_slot = {phase[SLOTS-2:0], phase[SLOTS-1]};

  window_t [SLOTS-1:0] ring;
  window_t branch_state;
  window_t leaf_state;
  window_t issue_state;

  // a buffer write takes any stage 3 cycle without a read, at least those of the
  // slots from LATE_WINDOWS to 7, which never hold a window
  assign write_cycle = !ring[2].active;

  // arriving windows
  logic                     filling;
  logic                     loaded;
  logic [SLOTS-1:0]         occupied;
  logic [SLOTS-1:0]         fill_slot;
  logic [SLOTS-1:0]         free_slot;
  logic [7:0]               fill_address;
  logic [7:0]               free_base;
  logic [5:0]               fill_count;
  logic                     beat_valid;
  logic [1:0]               beat_kind;
  logic [DATA_BITS-1:0]     beat_data;
  logic                     beat_leaves;
  logic                     beat_clk;
  logic                     header_take;
  logic                     pixel_take;
  logic [LANDMARK_BITS-1:0] header_landmarks;
  logic [INFO_BITS-1:0]     header_info;
  logic [SCORE_BITS-1:0]    header_score;
  logic                     insert;
  logic [SLOTS-1:0]         retire_slot;

  // lowest free window slot
  always_comb begin
    free_slot = '0;
    free_base = '0;
    for (int slot = WINDOW_SLOTS - 1; slot >= 0; slot--) begin
      if (!occupied[slot]) begin
        free_slot = SLOTS'(1) << slot;
        free_base = 8'(slot * WINDOW_BEATS);
      end
    end
  end

  // every beat waits a cycle in a register, so that record_ready and the
  // window write both start from flops rather than from kfd_surv_rx's link choice
  assign beat_leaves = beat_valid && (filling ? write_cycle
                                              : (beat_kind == SURV_TILE_END || (!loaded && free_slot != '0)));
  assign record_ready = rst_n && (!beat_valid || beat_leaves);
  assign header_take = beat_leaves && !filling && beat_kind == SURV_HEADER;
  assign pixel_take = beat_leaves && filling;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (record_ready)
      beat_valid <= record_valid;
  end

  kfd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    ((record_valid && record_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= record_kind;
    beat_data <= record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      loaded <= 1'b0;
      occupied <= '0;
    end
    else begin
      if (header_take)
        filling <= 1'b1;
      else if (pixel_take && fill_count == 6'(WINDOW_BEATS - 1))
        filling <= 1'b0;
      if (pixel_take && fill_count == 6'(WINDOW_BEATS - 1))
        loaded <= 1'b1;
      else if (insert)
        loaded <= 1'b0;
      occupied <= (occupied | (header_take ? free_slot : '0)) & ~retire_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      fill_slot <= free_slot;
      fill_address <= free_base;
      fill_count <= '0;
      header_landmarks <= beat_data[HDR_LANDMARK_LSB +: LANDMARK_BITS];
      header_score <= beat_data[HDR_SCORE_LSB +: SCORE_BITS];
      header_info <= {beat_data[HDR_Y_LSB +: 6],
                      beat_data[HDR_X_LSB +: 6], beat_data[HDR_LEVEL_LSB +: 4], beat_data[HDR_TILE_LSB +: 16]};
    end
    else if (pixel_take) begin
      fill_address <= fill_address + 8'd1;
      fill_count <= fill_count + 6'd1;
    end
  end

  assign buffer_write_valid = pixel_take;
  assign buffer_write_address = fill_address;
  assign buffer_write_data = beat_data;

  // window context, one entry per window slot
  logic [WINDOW_SLOTS*LANDMARK_BITS-1:0] landmark_contents;
  logic [WINDOW_SLOTS*SUMS_BITS-1:0]     sums_contents;
  logic [WINDOW_SLOTS*SCORE_BITS-1:0]    score_contents;
  logic [WINDOW_SLOTS*INFO_BITS-1:0]     info_contents;
  logic [WINDOW_SLOTS-1:0]               landmark_write;
  logic [WINDOW_SLOTS-1:0]               sum_write;
  logic [WINDOW_SLOTS-1:0]               score_write;
  logic [WINDOW_SLOTS-1:0]               info_write;
  logic [LANDMARK_BITS-1:0]              landmark_write_data;
  logic [SUMS_BITS-1:0]                  sums_write_data;
  logic [SCORE_BITS-1:0]                 score_write_data;

  kfd_slot_store #(.WIDTH(LANDMARK_BITS), .SLOTS(WINDOW_SLOTS)) u_landmarks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (landmark_write),
    .write_data   (landmark_write_data),
    .contents     (landmark_contents)
  );

  kfd_slot_store #(.WIDTH(SUMS_BITS), .SLOTS(WINDOW_SLOTS)) u_sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (sum_write),
    .write_data   (sums_write_data),
    .contents     (sums_contents)
  );

  kfd_slot_store #(.WIDTH(SCORE_BITS), .SLOTS(WINDOW_SLOTS)) u_scores (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (score_write),
    .write_data   (score_write_data),
    .contents     (score_contents)
  );

  kfd_slot_store #(.WIDTH(INFO_BITS), .SLOTS(WINDOW_SLOTS)) u_info (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (info_write),
    .write_data   (header_info),
    .contents     (info_contents)
  );

  // memories: tree t in node memory t[6], leaf 8t+k in leaf memory t[6:5]
  logic                      node_read;
  logic [1:0][WORD_BITS-1:0] node_word_read;
  logic                      leaf_read;
  logic [7:0]                leaf_address;
  logic [3:0][LEAF_BITS-1:0] leaf_word_read;

  for (genvar half = 0; half < 2; half++) begin : g_nodes
    logic                   write_half;
    logic                   read_half;
    logic [255-WORD_BITS:0] node_word_unused;

    assign write_half = node_write_valid & (node_write_address[6] == 1'(half));
    assign read_half = node_read & (issue_state.tree[6] == 1'(half));

    kfd_sram_64x256 u_nodes (
      .clk     (clk),
      .ce_in   (write_half | read_half),
      .we_in   (write_half),
      .addr_in (write_half ? node_write_address[5:0] : issue_state.tree[5:0]),
      .wd_in   (node_write_data),
      .rd_out  ({node_word_unused, node_word_read[half]})
    );
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_leaf
    logic write_quarter;
    logic read_quarter;

    assign write_quarter = leaf_write_valid & (leaf_write_address[9:8] == 2'(quarter));
    assign read_quarter = leaf_read & (ring[4].tree[6:5] == 2'(quarter));

    kfd_sram_256x64 u_leaf (
      .clk     (clk),
      .ce_in   (write_quarter | read_quarter),
      .we_in   (write_quarter),
      .addr_in (write_quarter ? leaf_write_address[7:0] : leaf_address),
      .wd_in   (leaf_write_data),
      .rd_out  (leaf_word_read[quarter])
    );
  end

  // stage 1, fetch
  logic [WORD_BITS-1:0] fetch_word;
  logic [NODE_BITS-1:0] fetch_node;
  logic [NODE_BITS-1:0] select_node;
  logic                 node_clk;

  assign fetch_word = ring[0].tree[6] ? node_word_read[1] : node_word_read[0];

  kfd_node_select u_node_select (
    .node_word  (fetch_word),
    .node_index (ring[0].node),
    .node       (fetch_node)
  );

  kfd_clock_gate u_node_gate (
    .clk       (clk),
    .enable    (ring[0].active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  always_ff @(posedge node_clk) begin
    select_node <= fetch_node;
  end

  // stage 1, integer landmarks of the window, a stage ahead of their use
  logic [WINDOW_SLOTS*LANDMARKS*10-1:0] integer_contents;
  logic [LANDMARKS*10-1:0]       fetch_integers;
  logic [LANDMARKS*10-1:0]       landmark_integers;

  for (genvar coordinate = 0; coordinate < WINDOW_SLOTS * LANDMARKS * 2; coordinate++) begin : g_integer
    assign integer_contents[coordinate*5 +: 5] = landmark_contents[coordinate*COORD_BITS+2 +: 5];
  end

  kfd_onehot_mux #(.WIDTH(LANDMARKS*10), .SLOTS(WINDOW_SLOTS)) u_fetch_landmarks (
    .select (phase[WINDOW_SLOTS-1:0]),
    .inputs (integer_contents),
    .result (fetch_integers)
  );

  always_ff @(posedge node_clk) begin
    landmark_integers <= fetch_integers;
  end

  // stage 2, select, and landmark plus offset
  logic [1:0][4:0]               probe_x;
  logic [1:0][4:0]               probe_y;
  logic [1:0][4:0]               probe_dx;
  logic [1:0][4:0]               probe_dy;
  logic [1:0][6:0]               coordinate_x;
  logic [1:0][6:0]               coordinate_y;
  logic [THRESHOLD_BITS-1:0]     node_threshold;
  logic [7:0]                    select_base;

  kfd_probe_select u_probe_select (
    .node              (select_node),
    .landmark_integers (landmark_integers),
    .probe0_x          (probe_x[0]),
    .probe0_y          (probe_y[0]),
    .probe0_dx         (probe_dx[0]),
    .probe0_dy         (probe_dy[0]),
    .probe1_x          (probe_x[1]),
    .probe1_y          (probe_y[1]),
    .probe1_dx         (probe_dx[1]),
    .probe1_dy         (probe_dy[1]),
    .threshold         (node_threshold)
  );

  always_comb begin
    select_base = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (select_slot[slot])
        select_base = 8'(slot * WINDOW_BEATS);
    end
  end

  // landmark plus offset already here, to leave stage 3 the clamp and the buffer address
  logic [1:0][6:0]           address_x;
  logic [1:0][6:0]           address_y;
  logic [THRESHOLD_BITS-1:0] address_threshold;
  logic [7:0]                address_base;

  for (genvar probe = 0; probe < 2; probe++) begin : g_coordinate
    assign coordinate_x[probe] = {2'b00, probe_x[probe]} + {{2{probe_dx[probe][4]}}, probe_dx[probe]};
    assign coordinate_y[probe] = {2'b00, probe_y[probe]} + {{2{probe_dy[probe][4]}}, probe_dy[probe]};
  end

  always_ff @(posedge clk) begin
    address_x <= coordinate_x;
    address_y <= coordinate_y;
    address_threshold <= node_threshold;
    address_base <= select_base;
  end

  // stage 3, address
  logic [1:0][7:0] probe_word;
  logic [1:0][3:0] probe_byte;

  kfd_late_probe_addr u_probe0_addr (
    .coordinate_x (address_x[0]),
    .coordinate_y (address_y[0]),
    .window_base  (address_base),
    .word         (probe_word[0]),
    .byte_lane    (probe_byte[0])
  );

  kfd_late_probe_addr u_probe1_addr (
    .coordinate_x (address_x[1]),
    .coordinate_y (address_y[1]),
    .window_base  (address_base),
    .word         (probe_word[1]),
    .byte_lane    (probe_byte[1])
  );

  assign buffer_read_valid = ring[2].active;
  assign buffer_read_address0 = probe_word[0];
  assign buffer_read_address1 = probe_word[1];

  logic [1:0][3:0]           pixel_byte;
  logic [THRESHOLD_BITS-1:0] pixel_threshold;

  always_ff @(posedge clk) begin
    pixel_byte <= probe_byte;
    pixel_threshold <= address_threshold;
  end

  // stage 4, pixel
  logic [1:0][7:0]           pixel;
  logic [1:0][7:0]           compare_pixel;
  logic [THRESHOLD_BITS-1:0] compare_threshold;

  kfd_pixel_select u_pixel_select (
    .word0      (buffer_read_data0),
    .word1      (buffer_read_data1),
    .byte_lane0 (pixel_byte[0]),
    .byte_lane1 (pixel_byte[1]),
    .pixel0     (pixel[0]),
    .pixel1     (pixel[1])
  );

  always_ff @(posedge clk) begin
    compare_pixel <= pixel;
    compare_threshold <= pixel_threshold;
  end

  // stage 5, compare
  logic compare_right;
  logic branch_right;

  kfd_pixel_compare u_pixel_compare (
    .pixel0    (compare_pixel[0]),
    .pixel1    (compare_pixel[1]),
    .threshold (compare_threshold),
    .right     (compare_right)
  );

  always_ff @(posedge clk) begin
    branch_right <= compare_right;
  end

  // stage 5, leaf address of a last-level node straight from the compare
  assign leaf_read = ring[4].active && ring[4].node >= 3'd3;
  assign leaf_address = {ring[4].tree[4:0], ring[4].node[1:0] + 2'd1, compare_right};

  // stage 6, branch, and the leaf registered as it leaves its memory
  logic                 leaf_clk;
  logic [LEAF_BITS-1:0] leaf_word;

  always_comb begin
    branch_state = ring[5];
    if (ring[5].active) begin
      if (ring[5].node < 3'd3)
        branch_state.node = {ring[5].node[1:0], 1'b1} + {2'b00, branch_right};
      else
        branch_state.tree_done = 1'b1;
    end
  end

  kfd_clock_gate u_leaf_gate (
    .clk       (clk),
    .enable    ((ring[5].active && ring[5].node >= 3'd3) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_word <= leaf_word_read[ring[5].tree[6:5]];
  end

  // stages 5 to 7, leaf sums and stage test beside the loop
  logic                     leaf_now;
  logic [SCORE_BITS-1:0]    end_score;
  logic [SUMS_BITS-1:0]     end_sums;
  logic                     end_pass;
  logic [LANDMARK_BITS-1:0] end_landmarks;
  logic                     end_next_exists;
  logic [TREE_BITS-1:0]     end_next_first;
  logic [7:0]               end_next_count;

  assign leaf_now = ring[6].active && ring[6].tree_done;

  // the first tree of a stage starts its sums from zero
  kfd_leaf_path #(.TREE_BITS(TREE_BITS), .ENTRIES(WINDOW_SLOTS)) u_leaf_path (
    .clk                (clk),
    .compare_slot       (compare_slot),
    .compare_stage      (ring[4].stage),
    .branch_slot        (branch_slot),
    .branch_first_tree  (ring[5].first_tree),
    .leaf_slot          (leaf_slot),
    .leaf_now           (leaf_now),
    .leaf_stage         (ring[6].stage),
    .leaf_word          (leaf_word),
    .score_contents     (score_contents),
    .sums_contents      (sums_contents),
    .landmark_contents  (landmark_contents),
    .stage_first_tree   (stage_first_tree),
    .stage_tree_count   (stage_tree_count),
    .stage_threshold    (stage_threshold),
    .stage_count        (stage_count),
    .end_score          (end_score),
    .end_sums           (end_sums),
    .end_pass           (end_pass),
    .end_landmarks      (end_landmarks),
    .end_next_exists    (end_next_exists),
    .end_next_first     (end_next_first),
    .end_next_count     (end_next_count)
  );

  always_comb begin
    leaf_state = ring[6];
    leaf_state.last_tree = ring[6].remaining == 8'd1;
    if (leaf_now)
      leaf_state.first_tree = 1'b0;
  end

  // the sums go back to their slot a cycle later, to keep the leaf path short
  assign sum_write = (ring[7].active && ring[7].tree_done) ? issue_slot[WINDOW_SLOTS-1:0] : '0;
  assign sums_write_data = end_sums;

  // issue cycle: stage end, late survivors, and the next tree or an arrived window
  logic [LANDMARK_BITS-1:0] updated_landmarks;
  logic [INFO_BITS-1:0]     issue_info;
  logic                     stage_pass;
  logic                     stage_last_leaf;
  logic                     window_drop;
  logic                     window_pass;
  logic                     insert_pass;

  assign stage_pass = end_pass;

  kfd_onehot_mux #(.WIDTH(INFO_BITS), .SLOTS(WINDOW_SLOTS)) u_issue_info (
    .select (issue_slot[WINDOW_SLOTS-1:0]),
    .inputs (info_contents),
    .result (issue_info)
  );

  kfd_stage_end u_stage_end (
    .landmarks     (end_landmarks),
    .sums          (end_sums),
    .new_landmarks (updated_landmarks)
  );

  always_comb begin
    issue_state = ring[7];
    issue_state.tree_done = 1'b0;
    window_drop = 1'b0;
    window_pass = 1'b0;
    insert = 1'b0;
    insert_pass = 1'b0;

    if (ring[7].active && ring[7].tree_done) begin
      issue_state.node = 3'd0;
      if (!ring[7].last_tree) begin
        issue_state.tree = ring[7].tree + TREE_BITS'(1);
        issue_state.remaining = ring[7].remaining - 8'd1;
      end
      else if (!stage_pass) begin
        window_drop = 1'b1;
        issue_state.active = 1'b0;
      end
      else begin
        if (end_next_exists) begin
          issue_state.stage = ring[7].stage + 4'd1;
          issue_state.tree = end_next_first;
          issue_state.remaining = end_next_count;
          issue_state.first_tree = 1'b1;
        end
        else begin
          window_pass = 1'b1;
          issue_state.active = 1'b0;
        end
      end
    end

    // an arrived window starts in its own slot, and passes at once when there are no late stages
    if (loaded && (issue_slot & fill_slot) != '0) begin
      insert = 1'b1;
      if (stage_count == 5'd0) begin
        insert_pass = 1'b1;
      end
      else begin
        issue_state.active = 1'b1;
        issue_state.node = 3'd0;
        issue_state.first_tree = 1'b1;
        issue_state.tree = stage_first_tree[TREE_BITS-1:0];
        issue_state.remaining = stage_tree_count[7:0];
        issue_state.stage = 4'd0;
      end
    end
  end

  assign node_read = issue_state.active;
  // the landmark write enable leaves out the late stage test, as in kfd_lane
  assign stage_last_leaf = ring[7].active && ring[7].tree_done && ring[7].last_tree;
  assign landmark_write = (insert || stage_last_leaf) ? issue_slot[WINDOW_SLOTS-1:0] : '0;
  assign landmark_write_data = insert ? header_landmarks : updated_landmarks;
  assign info_write = insert ? issue_slot[WINDOW_SLOTS-1:0] : '0;
  assign score_write = sum_write | info_write;
  assign score_write_data = insert ? header_score : end_score;
  assign retire_slot = (window_drop || window_pass || insert_pass) ? issue_slot : '0;

  // the ring stops while every slot is free and no window waits to start
  logic any_active;
  logic ring_clk;

  always_comb begin
    any_active = 1'b0;
    for (int position = 0; position < SLOTS; position++) begin
      if (ring[position].active)
        any_active = 1'b1;
    end
  end

  kfd_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (any_active | loaded | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {leaf_state, branch_state, ring[4:0], issue_state};
    if (!rst_n) begin
      ring[0].active <= 1'b0;
      ring[1].active <= 1'b0;
      ring[2].active <= 1'b0;
      ring[3].active <= 1'b0;
      ring[4].active <= 1'b0;
      ring[5].active <= 1'b0;
      ring[6].active <= 1'b0;
      ring[7].active <= 1'b0;
    end
  end

  // late survivors and drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      retire_valid <= 1'b0;
    end
    else begin
      late_valid <= window_pass || insert_pass;
      retire_valid <= window_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_pass) begin
      late_tile <= header_info[INFO_TILE_LSB +: 16];
      late_level <= header_info[INFO_LEVEL_LSB +: 4];
      late_x <= header_info[INFO_X_LSB +: 6];
      late_y <= header_info[INFO_Y_LSB +: 6];
      late_score <= header_score;
      late_landmarks <= header_landmarks;
    end
    else if (window_pass) begin
      late_tile <= issue_info[INFO_TILE_LSB +: 16];
      late_level <= issue_info[INFO_LEVEL_LSB +: 4];
      late_x <= issue_info[INFO_X_LSB +: 6];
      late_y <= issue_info[INFO_Y_LSB +: 6];
      late_score <= end_score;
      late_landmarks <= updated_landmarks;
    end
    if (window_drop) begin
      retire_tile <= issue_info[INFO_TILE_LSB +: 16];
      retire_level <= issue_info[INFO_LEVEL_LSB +: 4];
    end
  end

  assign idle = occupied == '0 && !beat_valid;

  // checks
  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  pixel_beats_fill: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !beat_leaves || filling == (beat_kind == SURV_PIXELS));
  buffer_port_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(buffer_write_valid && buffer_read_valid));
  insert_into_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !insert || !ring[7].active);
  model_write_while_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(node_write_valid || leaf_write_valid) || idle);

endmodule
