module kfd_lane
  import kfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANE_BITS-1:0]                lane_index,

  // tile beats, written into both copies while the lane is idle
  input  logic                                tile_write_valid,
  input  logic [7:0]                          tile_write_address,
  input  logic [DATA_BITS-1:0]                tile_write_data,

  // window commands (tile_kind and tile_data[35:0]), taken when valid and ready
  input  logic                                command_valid,
  output logic                                command_ready,
  input  logic [1:0]                          command_kind,
  input  logic [35:0]                         command_data,

  // model memories, written only while the lane is idle
  input  logic                                node_write_valid,
  input  logic [5:0]                          node_write_address,
  input  logic [255:0]                        node_write_data,
  input  logic                                leaf_write_valid,
  input  logic [8:0]                          leaf_write_address,
  input  logic [LEAF_BITS-1:0]                leaf_write_data,

  // stage table and mean shape, stage s and landmark j packed at index s and j
  input  logic [STAGES*7-1:0]                 stage_first_tree,
  input  logic [STAGES*8-1:0]                 stage_tree_count,
  input  logic [STAGES*SCORE_BITS-1:0]        stage_threshold,
  input  logic [4:0]                          stage_count,
  input  logic [LANDMARKS*2*COORD_BITS-1:0]   mean_shape,

  // survivor records, taken when valid and ready
  output logic                                surv_valid,
  input  logic                                surv_ready,
  output logic [1:0]                          surv_kind,
  output logic [DATA_BITS-1:0]                surv_data,

  // hits, coarse-done and lane-done, taken when valid and ready
  output logic                                hit_valid,
  input  logic                                hit_ready,
  output logic [HIT_BITS-1:0]                 hit_data,

  // low from the first tile beat until lane-done has been taken
  output logic                                idle
);

  localparam int TREE_BITS = 6;
  localparam int LANDMARK_BITS = LANDMARKS * 2 * COORD_BITS;
  localparam int SUM_BITS = 13;
  localparam int SUMS_BITS = LANDMARKS * 2 * SUM_BITS;
  localparam int WORD_BITS = NODES_PER_TREE * NODE_BITS;
  localparam int LAST_ROW_PAIR = WINDOW_SIZE / 2 - 1;

  localparam logic [1:0] MODE_FREE = 2'd0;
  localparam logic [1:0] MODE_TREE = 2'd1;
  localparam logic [1:0] MODE_WAIT = 2'd2;
  localparam logic [1:0] MODE_READOUT = 2'd3;

  typedef struct packed {
    logic [1:0]           mode;
    logic [2:0]           node;
    logic                 tree_done;
    logic                 first_tree;
    logic                 last_tree;
    logic                 last_step;
    logic [TREE_BITS-1:0] tree;
    logic [7:0]           remaining;
    logic [3:0]           stage;
    logic [5:0]           origin_x;
    logic [5:0]           origin_y;
    logic                 fine;
    logic [3:0]           row_pair;
    logic [1:0]           row_step;
    logic                 go;
  } window_t;

  // slot phase, one-hot slot in stage 1
  logic [SLOTS-1:0] phase;
  logic [SLOTS-1:0] compare_slot;
  logic [SLOTS-1:0] branch_slot;
  logic [SLOTS-1:0] leaf_slot;
  logic [SLOTS-1:0] issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= SLOTS'(1);
    else
      phase <= {phase[SLOTS-2:0], phase[SLOTS-1]};
  end

  assign compare_slot = {phase[SLOTS-5:0], phase[SLOTS-1:SLOTS-4]};
  assign branch_slot = {phase[SLOTS-4:0], phase[SLOTS-1:SLOTS-3]};
  assign leaf_slot = {phase[SLOTS-3:0], phase[SLOTS-1:SLOTS-2]};
  assign issue_slot = {phase[SLOTS-2:0], phase[SLOTS-1]};

  // window ring, one entry per loop stage and the issue cycle
  window_t [SLOTS-1:0] ring;
  window_t branch_state;
  window_t leaf_state;
  window_t issue_state;

  // window queue
  logic [1:0]       queue_count;
  logic [1:0][1:0]  queue_kind;
  logic [1:0][12:0] queue_window;
  logic             queue_push;
  logic             queue_pop;
  logic [1:0]       held_count;
  logic [1:0]       held_kind;
  logic [12:0]      held_window;
  logic             head_window;
  logic             head_end_coarse;
  logic             head_end_windows;
  logic [15:0]      tile_number;
  logic [3:0]       tile_level;

  assign command_ready = rst_n & (queue_count != 2'd2);
  assign queue_push = command_valid & command_ready;
  assign held_count = queue_count - 2'(queue_pop);
  assign held_kind = queue_pop ? queue_kind[1] : queue_kind[0];
  assign held_window = queue_pop ? queue_window[1] : queue_window[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= held_count + 2'(queue_push);
  end

  always_ff @(posedge clk) begin
    if (queue_pop || (queue_push && queue_count == 2'd0)) begin
      queue_kind[0] <= (held_count == 2'd0) ? command_kind : held_kind;
      queue_window[0] <= (held_count == 2'd0) ? command_data[12:0] : held_window;
    end
    if (queue_push && held_count != 2'd0) begin
      queue_kind[1] <= command_kind;
      queue_window[1] <= command_data[12:0];
    end
    if (queue_push) begin
      tile_number <= command_data[CMD_TILE_LSB +: 16];
      tile_level <= command_data[CMD_LEVEL_LSB +: 4];
    end
  end

  assign head_window = (queue_count != 2'd0) && (queue_kind[0] == TILE_WINDOW);
  assign head_end_coarse = (queue_count != 2'd0) && (queue_kind[0] == TILE_END_COARSE);
  assign head_end_windows = (queue_count != 2'd0) && (queue_kind[0] == TILE_END_WINDOWS);

  // window context, one entry per slot
  logic [SLOTS*LANDMARK_BITS-1:0] landmark_contents;
  logic [SLOTS*SUMS_BITS-1:0]     sums_contents;
  logic [SLOTS*SCORE_BITS-1:0]    score_contents;
  logic [SLOTS-1:0]               landmark_write;
  logic [SLOTS-1:0]               sum_write;
  logic [SLOTS-1:0]               score_write;
  logic [LANDMARK_BITS-1:0]       landmark_write_data;
  logic [SUMS_BITS-1:0]           sums_write_data;
  logic [SCORE_BITS-1:0]          score_write_data;

  kfd_slot_store #(.WIDTH(LANDMARK_BITS), .SLOTS(SLOTS)) u_landmarks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (landmark_write),
    .write_data   (landmark_write_data),
    .contents     (landmark_contents)
  );

  kfd_slot_store #(.WIDTH(SUMS_BITS), .SLOTS(SLOTS)) u_sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (sum_write),
    .write_data   (sums_write_data),
    .contents     (sums_contents)
  );

  kfd_slot_store #(.WIDTH(SCORE_BITS), .SLOTS(SLOTS)) u_scores (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (score_write),
    .write_data   (score_write_data),
    .contents     (score_contents)
  );

  // memories
  logic                      node_read;
  logic [WORD_BITS-1:0]      node_word_read;
  logic [255-WORD_BITS:0]    node_word_unused;
  logic [1:0]                tile_read;
  logic [1:0][7:0]           tile_address;
  logic [1:0][DATA_BITS-1:0] tile_word_read;
  logic                      leaf_read;
  logic [7:0]                leaf_address;
  logic [1:0][LEAF_BITS-1:0] leaf_word_read;

  kfd_sram_64x256 u_nodes (
    .clk     (clk),
    .ce_in   (node_write_valid | node_read),
    .we_in   (node_write_valid),
    .addr_in (node_write_valid ? node_write_address : issue_state.tree),
    .wd_in   (node_write_data),
    .rd_out  ({node_word_unused, node_word_read})
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_tile
    kfd_sram_256x128 u_tile (
      .clk     (clk),
      .ce_in   (tile_write_valid | tile_read[copy]),
      .we_in   (tile_write_valid),
      .addr_in (tile_write_valid ? tile_write_address : tile_address[copy]),
      .wd_in   (tile_write_data),
      .rd_out  (tile_word_read[copy])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_leaf
    logic write_half;
    logic read_half;

    assign write_half = leaf_write_valid & (leaf_write_address[8] == 1'(half));
    assign read_half = leaf_read & (ring[4].tree[5] == 1'(half));

    kfd_sram_256x64 u_leaf (
      .clk     (clk),
      .ce_in   (write_half | read_half),
      .we_in   (write_half),
      .addr_in (write_half ? leaf_write_address[7:0] : leaf_address),
      .wd_in   (leaf_write_data),
      .rd_out  (leaf_word_read[half])
    );
  end

  // stage 1, fetch
  logic [NODE_BITS-1:0] fetch_node;
  logic [NODE_BITS-1:0] select_node;
  logic                 node_clk;

  kfd_node_select u_node_select (
    .node_word  (node_word_read),
    .node_index (ring[0].node),
    .node       (fetch_node)
  );

  kfd_clock_gate u_node_gate (
    .clk       (clk),
    .enable    ((ring[0].mode == MODE_TREE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  always_ff @(posedge node_clk) begin
    select_node <= fetch_node;
  end

  // stage 1, integer landmarks of the window, a stage ahead of their use
  logic [SLOTS*LANDMARKS*10-1:0] integer_contents;
  logic [LANDMARKS*10-1:0]       stored_integers;
  logic [LANDMARKS*10-1:0]       written_integers;
  logic [LANDMARKS*10-1:0]       landmark_integers;
  logic                          landmark_pending;

  for (genvar coordinate = 0; coordinate < SLOTS * LANDMARKS * 2; coordinate++) begin : g_integer
    assign integer_contents[coordinate*5 +: 5] = landmark_contents[coordinate*COORD_BITS+2 +: 5];
  end

  for (genvar coordinate = 0; coordinate < LANDMARKS * 2; coordinate++) begin : g_written_integer
    assign written_integers[coordinate*5 +: 5] = landmark_write_data[coordinate*COORD_BITS+2 +: 5];
  end

  kfd_onehot_mux #(.WIDTH(LANDMARKS*10), .SLOTS(SLOTS)) u_fetch_landmarks (
    .select (phase),
    .inputs (integer_contents),
    .result (stored_integers)
  );

  // the landmarks of the window issued last cycle are written to its slot
  // only now, so they are taken from the write data instead
  always_ff @(posedge node_clk) begin
    landmark_integers <= landmark_pending ? written_integers : stored_integers;
  end

  // stage 2, select, and landmark plus offset
  logic [1:0][4:0]               probe_x;
  logic [1:0][4:0]               probe_y;
  logic [1:0][4:0]               probe_dx;
  logic [1:0][4:0]               probe_dy;
  logic [1:0][6:0]               coordinate_x;
  logic [1:0][6:0]               coordinate_y;
  logic [THRESHOLD_BITS-1:0]     node_threshold;
  logic [5:0]                    readout_row;
  logic [1:0][7:0]               readout_address;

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

  // readout words: a row pair takes three steps of two words, row a words 0 and 1,
  // then row a word 2 and row b word 0, then row b words 1 and 2
  assign readout_row = ring[1].origin_y + {1'b0, ring[1].row_pair, 1'b0};

  always_comb begin
    case (ring[1].row_step)
      2'd0: begin
        readout_address[0] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]};
        readout_address[1] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]} + 8'd1;
      end
      2'd1: begin
        readout_address[0] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]} + 8'd2;
        readout_address[1] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]} + 8'd4;
      end
      default: begin
        readout_address[0] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]} + 8'd5;
        readout_address[1] = {readout_row, 2'b00} + {6'd0, ring[1].origin_x[5:4]} + 8'd6;
      end
    endcase
  end

  for (genvar probe = 0; probe < 2; probe++) begin : g_coordinate
    assign coordinate_x[probe] = {2'b00, probe_x[probe]} + {{2{probe_dx[probe][4]}}, probe_dx[probe]};
    assign coordinate_y[probe] = {2'b00, probe_y[probe]} + {{2{probe_dy[probe][4]}}, probe_dy[probe]};
  end

  logic [1:0][6:0]           address_x;
  logic [1:0][6:0]           address_y;
  logic [THRESHOLD_BITS-1:0] address_threshold;
  logic [1:0][7:0]           address_readout;

  always_ff @(posedge clk) begin
    address_x <= coordinate_x;
    address_y <= coordinate_y;
    address_threshold <= node_threshold;
    address_readout <= readout_address;
  end

  // stage 3, address
  logic [1:0][7:0] probe_word;
  logic [1:0][3:0] probe_byte;

  kfd_probe_addr u_probe0_addr (
    .coordinate_x (address_x[0]),
    .coordinate_y (address_y[0]),
    .origin_x     (ring[2].origin_x),
    .origin_y     (ring[2].origin_y),
    .word         (probe_word[0]),
    .byte_lane    (probe_byte[0])
  );

  kfd_probe_addr u_probe1_addr (
    .coordinate_x (address_x[1]),
    .coordinate_y (address_y[1]),
    .origin_x     (ring[2].origin_x),
    .origin_y     (ring[2].origin_y),
    .word         (probe_word[1]),
    .byte_lane    (probe_byte[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_tile_address
    assign tile_read[copy] = (ring[2].mode == MODE_TREE) || (ring[2].mode == MODE_READOUT && ring[2].go);
    assign tile_address[copy] = (ring[2].mode == MODE_READOUT) ? address_readout[copy] : probe_word[copy];
  end

  logic [1:0][3:0]           pixel_byte;
  logic [THRESHOLD_BITS-1:0] pixel_threshold;
  logic [4:0]                readout_shift;

  // the readout shift has its own register, as it selects across the whole row
  always_ff @(posedge clk) begin
    pixel_byte <= probe_byte;
    pixel_threshold <= address_threshold;
    readout_shift <= {ring[2].row_step == 2'd0, ring[2].origin_x[3:0]};
  end

  // stage 4, pixel
  logic [1:0][7:0]           pixel;
  logic [1:0][7:0]           compare_pixel;
  logic [THRESHOLD_BITS-1:0] compare_threshold;

  kfd_pixel_select u_pixel_select (
    .word0      (tile_word_read[0]),
    .word1      (tile_word_read[1]),
    .byte_lane0 (pixel_byte[0]),
    .byte_lane1 (pixel_byte[1]),
    .pixel0     (pixel[0]),
    .pixel1     (pixel[1])
  );

  always_ff @(posedge clk) begin
    compare_pixel <= pixel;
    compare_threshold <= pixel_threshold;
  end

  // stage 4, survivor readout beside the loop
  logic                   readout_step;
  logic                   readout_clk;
  logic [DATA_BITS-1:0]   readout_carry;
  logic [63:0]            readout_tail;
  logic [3*DATA_BITS-1:0] readout_span;
  logic [191:0]           readout_row_pixels;
  logic [191:0]           shifted_row;
  logic                   readout_push;
  logic [1:0]             readout_push_step;
  logic [1:0]             beat_push;
  logic [DATA_BITS-1:0]   beat_first;
  logic [DATA_BITS-1:0]   beat_second;

  assign readout_step = (ring[3].mode == MODE_READOUT) && ring[3].go;

  kfd_clock_gate u_readout_gate (
    .clk       (clk),
    .enable    (readout_step | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  assign readout_span = {tile_word_read[1], tile_word_read[0], readout_carry};
  assign readout_row_pixels = 192'(readout_span >> {readout_shift, 3'b000});

  always_ff @(posedge readout_clk) begin
    readout_carry <= tile_word_read[1];
    shifted_row <= readout_row_pixels;
    readout_push_step <= ring[3].row_step;
    if (ring[3].row_step == 2'd1)
      readout_tail <= readout_row_pixels[63:0];
  end

  // stage 5, the shifted row goes to the output queue a cycle after its read,
  // as the shift and the queue input together do not fit in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      readout_push <= 1'b0;
    else
      readout_push <= readout_step;
  end

  always_comb begin
    beat_push = 2'd0;
    beat_first = shifted_row[DATA_BITS-1:0];
    beat_second = shifted_row[191:64];
    if (readout_push) begin
      case (readout_push_step)
        2'd0: beat_push = 2'd1;
        2'd2: begin
          beat_push = 2'd2;
          beat_first = {shifted_row[63:0], readout_tail};
        end
        default: beat_push = 2'd0;
      endcase
    end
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
  assign leaf_read = ring[4].mode == MODE_TREE && ring[4].node >= 3'd3;
  assign leaf_address = {ring[4].tree[4:0], ring[4].node[1:0] + 2'd1, compare_right};

  // stage 6, branch, and the leaf registered as it leaves its memory
  logic                 leaf_clk;
  logic [LEAF_BITS-1:0] leaf_word;

  always_comb begin
    branch_state = ring[5];
    if (ring[5].mode == MODE_TREE) begin
      if (ring[5].node < 3'd3)
        branch_state.node = {ring[5].node[1:0], 1'b1} + {2'b00, branch_right};
      else
        branch_state.tree_done = 1'b1;
    end
  end

  kfd_clock_gate u_leaf_gate (
    .clk       (clk),
    .enable    ((ring[5].mode == MODE_TREE && ring[5].node >= 3'd3) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_word <= ring[5].tree[5] ? leaf_word_read[1] : leaf_word_read[0];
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

  assign leaf_now = (ring[6].mode == MODE_TREE) && ring[6].tree_done;

  // the first tree of a stage starts its sums from zero
  kfd_leaf_path #(.TREE_BITS(TREE_BITS)) u_leaf_path (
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
    leaf_state.last_step = ring[6].mode == MODE_READOUT && ring[6].go
                        && ring[6].row_pair == 4'(LAST_ROW_PAIR) && ring[6].row_step == 2'd2;
    if (leaf_now)
      leaf_state.first_tree = 1'b0;
  end

  // the sums go back to their slot a cycle later, to keep the leaf path short
  assign sum_write = (ring[7].mode == MODE_TREE && ring[7].tree_done) ? issue_slot : '0;
  assign sums_write_data = end_sums;

  // issue cycle: stage end, readout, and the next tree or a queued window
  logic [LANDMARK_BITS-1:0] updated_landmarks;
  logic                     stage_pass;
  logic                     stage_last_leaf;
  logic                     issue_open;
  logic                     issue_open_early;
  logic                     insert;
  logic                     readout_busy;
  logic                     readout_start;
  logic                     readout_finish;
  logic [1:0]               reserved;
  logic [1:0]               reserve;
  logic [3:0]               step_pair;
  logic [1:0]               step_phase;
  logic [1:0]               step_need;
  logic                     hit_pending;
  logic                     header_push;
  logic                     tile_end_push;
  logic                     finishing;
  logic                     coarse_done_load;
  logic                     lane_done_load;
  logic                     any_busy;
  logic                     any_unretired;

  assign stage_pass = end_pass;

  kfd_stage_end u_stage_end (
    .landmarks     (end_landmarks),
    .sums          (end_sums),
    .new_landmarks (updated_landmarks)
  );

  // next step of a readout and the beats it pushes
  always_comb begin
    step_pair = ring[7].row_pair;
    step_phase = ring[7].row_step;
    if (ring[7].mode == MODE_READOUT && ring[7].go) begin
      if (ring[7].row_step == 2'd2) begin
        step_pair = ring[7].row_pair + 4'd1;
        step_phase = 2'd0;
      end
      else begin
        step_phase = ring[7].row_step + 2'd1;
      end
    end
    case (step_phase)
      2'd0: step_need = 2'd1;
      2'd2: step_need = 2'd2;
      default: step_need = 2'd0;
    endcase
  end

  always_comb begin
    issue_state = ring[7];
    issue_state.go = 1'b0;
    issue_state.tree_done = 1'b0;
    readout_start = 1'b0;
    readout_finish = 1'b0;
    header_push = 1'b0;
    reserve = 2'd0;
    insert = 1'b0;
    queue_pop = 1'b0;

    case (ring[7].mode)
      MODE_TREE: begin
        if (ring[7].tree_done) begin
          issue_state.node = 3'd0;
          if (!ring[7].last_tree) begin
            issue_state.tree = ring[7].tree + TREE_BITS'(1);
            issue_state.remaining = ring[7].remaining - 8'd1;
          end
          else if (!stage_pass) begin
            issue_state.mode = MODE_FREE;
          end
          else begin
            if (end_next_exists) begin
              issue_state.stage = ring[7].stage + 4'd1;
              issue_state.tree = end_next_first;
              issue_state.remaining = end_next_count;
              issue_state.first_tree = 1'b1;
            end
            else begin
              issue_state.mode = MODE_WAIT;
            end
          end
        end
      end
      MODE_WAIT: begin
        if (!readout_busy && (ring[7].fine || !hit_pending) && reserved == 2'd0) begin
          readout_start = 1'b1;
          header_push = 1'b1;
          reserve = 2'd2;
          issue_state.mode = MODE_READOUT;
          issue_state.row_pair = 4'd0;
          issue_state.row_step = 2'd0;
          issue_state.go = 1'b1;
        end
      end
      MODE_READOUT: begin
        if (ring[7].last_step) begin
          readout_finish = 1'b1;
          issue_state.mode = MODE_FREE;
        end
        else begin
          issue_state.row_pair = step_pair;
          issue_state.row_step = step_phase;
          if ({1'b0, reserved} + {1'b0, step_need} <= 3'd2) begin
            issue_state.go = 1'b1;
            reserve = step_need;
          end
        end
      end
      default: ;
    endcase

    // a freed slot takes the next queued window in the same cycle
    issue_open = issue_state.mode == MODE_FREE;
    if (issue_open && head_window) begin
      insert = 1'b1;
      queue_pop = 1'b1;
      issue_state.mode = (stage_count == 5'd0) ? MODE_WAIT : MODE_TREE;
      issue_state.node = 3'd0;
      issue_state.first_tree = 1'b1;
      issue_state.tree = stage_first_tree[TREE_BITS-1:0];
      issue_state.remaining = stage_tree_count[7:0];
      issue_state.stage = 4'd0;
      issue_state.origin_x = queue_window[0][CMD_X_LSB +: 6];
      issue_state.origin_y = queue_window[0][CMD_Y_LSB +: 6];
      issue_state.fine = queue_window[0][CMD_FINE];
    end
    if (head_end_coarse && coarse_done_load)
      queue_pop = 1'b1;
    if (head_end_windows && tile_end_push)
      queue_pop = 1'b1;
  end

  // the landmark write enable leaves out the stage test, which arrives late, so a dropped
  // window may write its slot once more. the slot is free then and a new window overwrites it.
  // the write lands in the cycle after the issue, when the slot is in stage 1, because the
  // landmark update and the fanout to every slot do not fit in the issue cycle.
  logic                     landmark_insert;
  logic [LANDMARK_BITS-1:0] written_landmarks;

  assign stage_last_leaf = ring[7].mode == MODE_TREE && ring[7].tree_done && ring[7].last_tree;
  assign issue_open_early = ring[7].mode == MODE_FREE || readout_finish;
  assign node_read = issue_state.mode == MODE_TREE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      landmark_pending <= 1'b0;
    else
      landmark_pending <= stage_last_leaf || (issue_open_early && head_window);
    landmark_insert <= insert;
    written_landmarks <= updated_landmarks;
  end

  assign landmark_write = landmark_pending ? phase : '0;
  assign landmark_write_data = landmark_insert ? mean_shape : written_landmarks;
  assign score_write = sum_write | ((issue_open_early && head_window) ? issue_slot : '0);
  assign score_write_data = insert ? SCORE_BITS'(0) : end_score;

  // the ring stops while every slot is free and no command waits
  logic ring_clk;

  kfd_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (any_busy | (queue_count != 2'd0) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {leaf_state, branch_state, ring[4:0], issue_state};
    if (!rst_n) begin
      ring[0].mode <= MODE_FREE;
      ring[1].mode <= MODE_FREE;
      ring[2].mode <= MODE_FREE;
      ring[3].mode <= MODE_FREE;
      ring[4].mode <= MODE_FREE;
      ring[5].mode <= MODE_FREE;
      ring[6].mode <= MODE_FREE;
      ring[7].mode <= MODE_FREE;
    end
  end

  // lane state
  always_comb begin
    any_busy = 1'b0;
    any_unretired = 1'b0;
    for (int position = 0; position < SLOTS; position++) begin
      if (ring[position].mode != MODE_FREE)
        any_busy = 1'b1;
      if (ring[position].mode == MODE_TREE || ring[position].mode == MODE_WAIT)
        any_unretired = 1'b1;
    end
  end

  assign hit_pending = hit_valid;
  assign coarse_done_load = head_end_coarse && !any_unretired && !hit_pending;
  assign tile_end_push = head_end_windows && !any_busy && !finishing && reserved == 2'd0;
  assign lane_done_load = finishing && reserved == 2'd0 && !hit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      finishing <= 1'b0;
      idle <= 1'b1;
    end
    else begin
      if (readout_start)
        readout_busy <= 1'b1;
      else if (readout_finish)
        readout_busy <= 1'b0;
      if (tile_end_push)
        finishing <= 1'b1;
      else if (lane_done_load)
        finishing <= 1'b0;
      if (tile_write_valid || queue_push)
        idle <= 1'b0;
      else if (hit_valid && hit_ready && hit_data[HIT_KIND_LSB +: 2] == HIT_LANE_DONE)
        idle <= 1'b1;
    end
  end

  // hits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_data <= '0;
    end
    else if (readout_start && !ring[7].fine) begin
      hit_valid <= 1'b1;
      hit_data <= {lane_index, HIT_HIT, ring[7].origin_y, ring[7].origin_x};
    end
    else if (coarse_done_load) begin
      hit_valid <= 1'b1;
      hit_data <= {lane_index, HIT_COARSE_DONE, 12'd0};
    end
    else if (lane_done_load) begin
      hit_valid <= 1'b1;
      hit_data <= {lane_index, HIT_LANE_DONE, 12'd0};
    end
    else if (hit_ready) begin
      hit_valid <= 1'b0;
    end
  end

  // survivor output queue of two beats
  // a readout step issues only when the queue has room for every beat it will push
  logic [1:0]                out_count;
  logic [1:0]                out_held;
  logic                      out_pop;
  logic [1:0]                push_count;
  logic [1:0]                push_kind;
  logic [DATA_BITS-1:0]      push_first;
  logic [DATA_BITS-1:0]      push_second;
  logic [1:0][1:0]           out_kind;
  logic [1:0][DATA_BITS-1:0] out_data;
  logic [DATA_BITS-1:0]      header_beat;
  logic [DATA_BITS-1:0]      tile_end_beat;

  assign header_beat = {3'b000, tile_number, tile_level, ring[7].fine, ring[7].origin_y, ring[7].origin_x,
                        end_score, end_landmarks};
  assign tile_end_beat = {108'd0, tile_level, tile_number};

  always_comb begin
    push_count = beat_push;
    push_kind = SURV_PIXELS;
    push_first = beat_first;
    push_second = beat_second;
    if (header_push) begin
      push_count = 2'd1;
      push_kind = SURV_HEADER;
      push_first = header_beat;
    end
    else if (tile_end_push) begin
      push_count = 2'd1;
      push_kind = SURV_TILE_END;
      push_first = tile_end_beat;
    end
  end

  assign out_pop = surv_valid & surv_ready;
  assign out_held = out_count - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      reserved <= '0;
    end
    else begin
      out_count <= out_held + push_count;
      reserved <= reserved + reserve + 2'(tile_end_push) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_held == 2'd0 && push_count != 2'd0)
      out_data[0] <= push_first;
    else if (out_pop)
      out_data[0] <= out_data[1];
    if (out_held == 2'd0 && push_count == 2'd2)
      out_data[1] <= push_second;
    else if (out_held == 2'd1 && push_count != 2'd0)
      out_data[1] <= push_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_kind <= '0;
    else if (out_held == 2'd0 && push_count != 2'd0)
      out_kind <= {push_kind, push_kind};
    else if (out_pop)
      out_kind <= {push_kind, out_kind[1]};
    else if (out_held == 2'd1 && push_count != 2'd0)
      out_kind[1] <= push_kind;
  end

  assign surv_valid = out_count != 2'd0;
  assign surv_kind = out_kind[0];
  assign surv_data = out_data[0];

  // checks
  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  no_idle_issue_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(issue_state.mode == MODE_FREE && head_window));
  no_output_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    {1'b0, out_held} + {1'b0, push_count} <= 3'd2);
  single_push_source: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(header_push && tile_end_push) && !((header_push || tile_end_push) && beat_push != 2'd0));
  command_spare_bits_zero: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !command_valid || command_data[15:13] == 3'd0);
  tile_write_while_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !tile_write_valid || !any_busy);
  model_write_while_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(node_write_valid || leaf_write_valid) || !any_busy);

endmodule
