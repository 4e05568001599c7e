module kfd_merge
  import kfd_pkg::*;
#(
  parameter int TILES = MERGE_TILES,
  parameter int CLUSTERS = MERGE_CLUSTERS,
  parameter int WINDOW_LIMIT = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [3:0]                         merge_dist,
  input  logic [5:0]                         min_count,

  // record handover events from kfd_surv_rx
  input  logic                               accept_valid,
  input  logic                               tile_end_valid,
  input  logic [15:0]                        event_tile,
  input  logic [3:0]                         event_level,
  output logic                               header_room,

  // tile of the header waiting at kfd_surv_rx
  input  logic [15:0]                        head_tile,
  input  logic [3:0]                         head_level,
  output logic                               tile_room,

  // window outcomes from the late lane
  input  logic                               late_valid,
  input  logic [15:0]                        late_tile,
  input  logic [3:0]                         late_level,
  input  logic [5:0]                         late_x,
  input  logic [5:0]                         late_y,
  input  logic [SCORE_BITS-1:0]              late_score,
  input  logic [LANDMARKS*2*COORD_BITS-1:0]  late_landmarks,
  input  logic                               retire_valid,
  input  logic [15:0]                        retire_tile,
  input  logic [3:0]                         retire_level,

  // cluster sums in the window buffer, read data in the cycle after the grant
  output logic                               sums_request,
  output logic                               sums_write,
  output logic [7:0]                         sums_address,
  output logic [2*DATA_BITS-1:0]             sums_write_data,
  input  logic                               sums_grant,
  input  logic [2*DATA_BITS-1:0]             sums_read_data,

  // detection records
  output logic                               record_valid,
  input  logic                               record_ready,
  output logic [DATA_BITS-1:0]               record_data,

  output logic                               merge_drop,
  output logic                               idle
);

  localparam int WINDOW_BITS = $clog2(WINDOW_LIMIT) + 1;
  localparam int TILE_INDEX_BITS = $clog2(TILES);
  localparam int CLUSTER_INDEX_BITS = $clog2(CLUSTERS);

  typedef struct packed {
    logic [2*LANDMARKS-1:0][14:0] sum_landmark;
    logic [13:0]                  sum_y;
    logic [13:0]                  sum_x;
    logic [SCORE_BITS-1:0]        score;
  } sums_t;

  typedef struct packed {
    logic [15:0]                            tile;
    logic [3:0]                             level;
    logic [5:0]                             x;
    logic [5:0]                             y;
    logic [SCORE_BITS-1:0]                  score;
    logic [2*LANDMARKS-1:0][COORD_BITS-1:0] landmarks;
  } window_t;

  typedef struct packed {
    logic    late;
    window_t window;
  } outcome_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FIND,
    STATE_LOAD,
    STATE_MATCH,
    STATE_SELECT,
    STATE_READ,
    STATE_CAPTURE,
    STATE_EVICT,
    STATE_UPDATE,
    STATE_WRITE,
    STATE_CLOSE_LOAD,
    STATE_CLOSE_TEST,
    STATE_CLOSE_READ,
    STATE_CLOSE_CAPTURE,
    STATE_CLOSE_SEND,
    STATE_CLOSE_FREE
  } state_t;

  function automatic logic [TILES-1:0] lowest_tile(input logic [TILES-1:0] vector);
    lowest_tile = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [CLUSTERS-1:0] lowest_cluster(input logic [CLUSTERS-1:0] vector);
    lowest_cluster = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [TILE_INDEX_BITS-1:0] tile_index(input logic [TILES-1:0] onehot);
    tile_index = '0;
    for (int t = 0; t < TILES; t++) begin
      if (onehot[t])
        tile_index = tile_index | TILE_INDEX_BITS'(t);
    end
  endfunction

  function automatic logic [CLUSTER_INDEX_BITS-1:0] cluster_index(input logic [CLUSTERS-1:0] onehot);
    cluster_index = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (onehot[c])
        cluster_index = cluster_index | CLUSTER_INDEX_BITS'(c);
    end
  endfunction

  state_t                   state;
  logic                     current_late;
  window_t                  current;
  logic                     outcome_push;
  outcome_t                 outcome_in;
  logic                     outcome_head_valid;
  outcome_t                 outcome_head;
  logic [WINDOW_BITS-1:0]   outcome_count;
  logic                     take_outcome;
  logic [WINDOW_BITS-1:0]   outstanding;
  logic                     retiring;

  // window outcomes, in the order the late lane gives them
  assign outcome_push = late_valid || retire_valid;
  assign outcome_in.late = late_valid;
  assign outcome_in.window.tile = late_valid ? late_tile : retire_tile;
  assign outcome_in.window.level = late_valid ? late_level : retire_level;
  assign outcome_in.window.x = late_x;
  assign outcome_in.window.y = late_y;
  assign outcome_in.window.score = late_score;
  assign outcome_in.window.landmarks = late_landmarks;

  kfd_fifo #(
    .WIDTH ($bits(outcome_t)),
    .DEPTH (WINDOW_LIMIT)
  ) u_outcomes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (outcome_push),
    .push_data  (outcome_in),
    .pop        (take_outcome),
    .head_valid (outcome_head_valid),
    .head_data  (outcome_head),
    .count      (outcome_count)
  );

  always_ff @(posedge clk) begin
    if (take_outcome) begin
      current_late <= outcome_head.late;
      current <= outcome_head.window;
    end
  end

  // windows handed over and not yet retired; every window gives one outcome,
  // so holding headers at WINDOW_LIMIT keeps the outcome queue from overflowing
  assign header_room = outstanding + WINDOW_BITS'(accept_valid) < WINDOW_BITS'(WINDOW_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (accept_valid && !retiring)
      outstanding <= outstanding + 1'b1;
    else if (retiring && !accept_valid)
      outstanding <= outstanding - 1'b1;
  end

  // tiles, each from its first accepted window to its close
  logic [TILES-1:0]                    tile_valid;
  logic [TILES-1:0]                    tile_event_hit;
  logic [TILES-1:0]                    tile_head_hit;
  logic [TILES-1:0]                    tile_current_hit;
  logic [TILES-1:0]                    tile_closable;
  logic [TILES-1:0]                    tile_free;
  logic [TILES-1:0]                    tile_select;
  logic [TILES-1:0][15:0]              tile_id;
  logic [TILES-1:0][3:0]               tile_level;
  logic [TILES-1:0][CLUSTERS-1:0]      cluster_valid;
  logic [TILES-1:0][CLUSTERS-1:0][5:0] anchor_x;
  logic [TILES-1:0][CLUSTERS-1:0][5:0] anchor_y;
  logic [TILES-1:0][CLUSTERS-1:0][7:0] member_count;
  logic [TILES-1:0][CLUSTERS-1:0]      victim;
  logic [CLUSTERS-1:0]                 cluster_select;
  logic                                allocate;
  logic                                evict;
  logic                                stored;
  logic                                freeing;

  assign tile_free = lowest_tile(~tile_valid);
  assign tile_room = (tile_head_hit != '0) || (tile_valid != '1);

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                   valid;
    logic [15:0]            id;
    logic [3:0]             level;
    logic [WINDOW_BITS-1:0] count;
    logic                   ended;
    logic                   arrive;
    logic                   leave;
    logic [CLUSTERS-1:0]    oldest;

    assign tile_valid[t] = valid;
    assign tile_id[t] = id;
    assign tile_level[t] = level;
    assign tile_event_hit[t] = valid && id == event_tile && level == event_level;
    assign tile_head_hit[t] = valid && id == head_tile && level == head_level;
    assign tile_current_hit[t] = valid && id == current.tile && level == current.level;
    assign tile_closable[t] = valid && ended && count == '0;
    assign victim[t] = oldest;

    assign arrive = accept_valid && (tile_event_hit[t] || (tile_event_hit == '0 && tile_free[t]));
    assign leave = (state == STATE_FIND && !current_late && tile_current_hit[t]) || (stored && tile_select[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end
      else begin
        if (arrive && !tile_event_hit[t]) begin
          valid <= 1'b1;
          id <= event_tile;
          level <= event_level;
          ended <= 1'b0;
          oldest <= CLUSTERS'(1);
        end
        else if (freeing && tile_select[t]) begin
          valid <= 1'b0;
        end

        if (tile_end_valid && tile_event_hit[t])
          ended <= 1'b1;

        if (arrive && !tile_event_hit[t])
          count <= WINDOW_BITS'(1);
        else if (arrive && !leave)
          count <= count + 1'b1;
        else if (leave && !arrive)
          count <= count - 1'b1;

        // clusters are taken in index order and freed only at the close, so the oldest is the next in turn
        if (stored && evict && tile_select[t])
          oldest <= {oldest[CLUSTERS-2:0], oldest[CLUSTERS-1]};
      end
    end

    for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
      logic update;

      assign update = stored && tile_select[t] && cluster_select[c];

      always_ff @(posedge clk) begin
        if (!rst_n)
          cluster_valid[t][c] <= 1'b0;
        else if (update)
          cluster_valid[t][c] <= 1'b1;
        else if (freeing && tile_select[t])
          cluster_valid[t][c] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (update) begin
          if (allocate) begin
            anchor_x[t][c] <= current.x;
            anchor_y[t][c] <= current.y;
            member_count[t][c] <= 8'd1;
          end
          else begin
            member_count[t][c] <= member_count[t][c] + 1'b1;
          end
        end
      end
    end
  end

  // clusters of the selected tile, copied a cycle after the selection, because
  // the tile multiplexer and the anchor distance together do not fit in one cycle
  logic [CLUSTERS-1:0]                 picked_valid;
  logic [CLUSTERS-1:0][5:0]            picked_anchor_x;
  logic [CLUSTERS-1:0][5:0]            picked_anchor_y;
  logic [CLUSTERS-1:0][7:0]            picked_count;
  logic [CLUSTERS-1:0]                 picked_victim;
  logic [15:0]                         picked_tile;
  logic [3:0]                          picked_level;
  logic                                select_clk;
  logic [CLUSTERS-1:0]                 select_valid;
  logic [CLUSTERS-1:0][5:0]            select_anchor_x;
  logic [CLUSTERS-1:0][5:0]            select_anchor_y;
  logic [CLUSTERS-1:0][7:0]            select_count;
  logic [CLUSTERS-1:0]                 select_victim;
  logic [15:0]                         select_tile;
  logic [3:0]                          select_level;
  logic [CLUSTERS-1:0]                 match;
  logic [CLUSTERS-1:0]                 match_q;
  logic [CLUSTERS-1:0]                 free_q;
  logic [7:0]                          cluster_count;
  logic                                cluster_enough;

  always_comb begin
    picked_valid = '0;
    picked_anchor_x = '0;
    picked_anchor_y = '0;
    picked_count = '0;
    picked_victim = '0;
    picked_tile = '0;
    picked_level = '0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_select[t]) begin
        picked_valid = picked_valid | cluster_valid[t];
        picked_anchor_x = picked_anchor_x | anchor_x[t];
        picked_anchor_y = picked_anchor_y | anchor_y[t];
        picked_count = picked_count | member_count[t];
        picked_victim = picked_victim | victim[t];
        picked_tile = picked_tile | tile_id[t];
        picked_level = picked_level | tile_level[t];
      end
    end
  end

  kfd_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (state == STATE_LOAD || state == STATE_CLOSE_LOAD || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_valid <= picked_valid;
    select_anchor_x <= picked_anchor_x;
    select_anchor_y <= picked_anchor_y;
    select_count <= picked_count;
    select_victim <= picked_victim;
    select_tile <= picked_tile;
    select_level <= picked_level;
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_match
    logic [5:0] distance_x;
    logic [5:0] distance_y;

    assign distance_x = current.x >= select_anchor_x[c] ? current.x - select_anchor_x[c] : select_anchor_x[c] - current.x;
    assign distance_y = current.y >= select_anchor_y[c] ? current.y - select_anchor_y[c] : select_anchor_y[c] - current.y;
    assign match[c] = select_valid[c]
                   && distance_x <= {2'b00, merge_dist}
                   && distance_y <= {2'b00, merge_dist};
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MATCH) begin
      match_q <= match;
      free_q <= ~select_valid;
    end
  end

  kfd_onehot_mux #(
    .WIDTH (8),
    .SLOTS (CLUSTERS)
  ) u_count (
    .select (cluster_select),
    .inputs (select_count),
    .result (cluster_count)
  );

  assign cluster_enough = (cluster_select & select_valid) != '0 && cluster_count >= {2'b00, min_count};

  // sums of the cluster in hand, held for a cycle after the read because the
  // memory output and the additions together do not fit in one cycle
  logic  held_clk;
  sums_t held_sums;
  sums_t merged_sums;
  logic  write_clk;
  sums_t write_sums;

  kfd_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (state == STATE_CAPTURE || state == STATE_CLOSE_CAPTURE || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk)
    held_sums <= sums_t'(sums_read_data[$bits(sums_t)-1:0]);

  logic [2*LANDMARKS-1:0][14:0] landmark_sum;

  for (genvar coordinate = 0; coordinate < 2 * LANDMARKS; coordinate++) begin : g_landmark_sum
    logic [14:0] added;

    kfd_prefix_add #(.WIDTH(15)) u_add (
      .a   (held_sums.sum_landmark[coordinate]),
      .b   (15'(current.landmarks[coordinate])),
      .sum (added)
    );

    assign landmark_sum[coordinate] = allocate ? 15'(current.landmarks[coordinate]) : added;
  end

  always_comb begin
    merged_sums.score = allocate || $signed(current.score) > $signed(held_sums.score) ? current.score : held_sums.score;
    merged_sums.sum_x = allocate ? 14'(current.x) : held_sums.sum_x + 14'(current.x);
    merged_sums.sum_y = allocate ? 14'(current.y) : held_sums.sum_y + 14'(current.y);
    merged_sums.sum_landmark = landmark_sum;
  end

  kfd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (state == STATE_UPDATE || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk)
    write_sums <= merged_sums;

  // window buffer access
  logic [TILE_INDEX_BITS-1:0]    select_index;
  logic [CLUSTER_INDEX_BITS-1:0] cluster_number;

  assign select_index = tile_index(tile_select);
  assign cluster_number = cluster_index(cluster_select);
  assign sums_request = state == STATE_READ || state == STATE_WRITE || state == STATE_CLOSE_READ;
  assign sums_write = state == STATE_WRITE;
  assign sums_address = 8'(CLUSTER_BASE) + 8'({select_index, cluster_number});
  assign sums_write_data = (2 * DATA_BITS)'(write_sums);

  // sending, dropping and retiring
  logic divider_ready;
  logic divider_start;

  assign divider_start = divider_ready && cluster_enough && (state == STATE_EVICT || state == STATE_CLOSE_SEND);
  assign merge_drop = state == STATE_EVICT && !cluster_enough;
  assign stored = state == STATE_WRITE && sums_grant;
  assign freeing = state == STATE_CLOSE_FREE;
  assign retiring = (state == STATE_FIND && !current_late) || stored;
  assign take_outcome = state == STATE_IDLE && tile_closable == '0 && outcome_head_valid;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      tile_select <= '0;
      cluster_select <= '0;
      allocate <= 1'b0;
      evict <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (tile_closable != '0) begin
            tile_select <= lowest_tile(tile_closable);
            cluster_select <= CLUSTERS'(1);
            state <= STATE_CLOSE_LOAD;
          end
          else if (take_outcome) begin
            state <= STATE_FIND;
          end
        end
        STATE_FIND: begin
          tile_select <= tile_current_hit;
          if (current_late)
            state <= STATE_LOAD;
          else
            state <= STATE_IDLE;
        end
        STATE_LOAD: begin
          state <= STATE_MATCH;
        end
        STATE_MATCH: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          evict <= 1'b0;
          if (match_q != '0) begin
            cluster_select <= lowest_cluster(match_q);
            allocate <= 1'b0;
            state <= STATE_READ;
          end
          else if (free_q != '0) begin
            cluster_select <= lowest_cluster(free_q);
            allocate <= 1'b1;
            state <= STATE_UPDATE;
          end
          else begin
            cluster_select <= select_victim;
            allocate <= 1'b1;
            evict <= 1'b1;
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (sums_grant)
            state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          if (evict)
            state <= STATE_EVICT;
          else
            state <= STATE_UPDATE;
        end
        STATE_EVICT: begin
          if (divider_ready || !cluster_enough)
            state <= STATE_UPDATE;
        end
        STATE_UPDATE: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (sums_grant)
            state <= STATE_IDLE;
        end
        STATE_CLOSE_LOAD: begin
          state <= STATE_CLOSE_TEST;
        end
        STATE_CLOSE_TEST: begin
          if (cluster_enough)
            state <= STATE_CLOSE_READ;
          else if (cluster_select[CLUSTERS-1])
            state <= STATE_CLOSE_FREE;
          else
            cluster_select <= {cluster_select[CLUSTERS-2:0], 1'b0};
        end
        STATE_CLOSE_READ: begin
          if (sums_grant)
            state <= STATE_CLOSE_CAPTURE;
        end
        STATE_CLOSE_CAPTURE: begin
          state <= STATE_CLOSE_SEND;
        end
        STATE_CLOSE_SEND: begin
          if (divider_ready) begin
            if (cluster_select[CLUSTERS-1]) begin
              state <= STATE_CLOSE_FREE;
            end
            else begin
              cluster_select <= {cluster_select[CLUSTERS-2:0], 1'b0};
              state <= STATE_CLOSE_TEST;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // means
  kfd_mean_divider u_divider (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (divider_start),
    .ready                (divider_ready),
    .cluster_tile         (select_tile),
    .cluster_level        (select_level),
    .cluster_count        (cluster_count),
    .cluster_score        (held_sums.score),
    .cluster_sum_x        (held_sums.sum_x),
    .cluster_sum_y        (held_sums.sum_y),
    .cluster_sum_landmark (held_sums.sum_landmark),
    .cluster_evicted      (state == STATE_EVICT),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data)
  );

  assign idle = state == STATE_IDLE
             && !outcome_head_valid
             && outstanding == '0
             && tile_valid == '0
             && divider_ready;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(late_valid && retire_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(accept_valid && tile_end_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(accept_valid && !retiring && outstanding == WINDOW_BITS'(WINDOW_LIMIT)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !accept_valid || tile_event_hit != '0 || tile_valid != '1);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) state != STATE_FIND || tile_current_hit != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) outcome_count <= outstanding);

endmodule
