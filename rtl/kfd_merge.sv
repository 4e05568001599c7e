module kfd_merge
  import kfd_pkg::*;
#(
  parameter int MERGE_ENTRIES = 16,
  parameter int WINDOW_LIMIT = 8,
  parameter int EVENT_DEPTH = 4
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
  output logic                               event_room,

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

  // detection records
  output logic                               record_valid,
  input  logic                               record_ready,
  output logic [DATA_BITS-1:0]               record_data,

  output logic                               merge_drop,
  output logic                               idle
);

  localparam int TILE_ENTRIES = WINDOW_LIMIT;
  localparam int WINDOW_BITS = $clog2(WINDOW_LIMIT) + 1;
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_DEPTH) + 1;
  localparam int OUTCOME_COUNT_BITS = $clog2(WINDOW_LIMIT) + 1;

  typedef struct packed {
    logic [5:0]                   anchor_x;
    logic [5:0]                   anchor_y;
    logic [7:0]                   count;
    logic [SCORE_BITS-1:0]        score;
    logic [13:0]                  sum_x;
    logic [13:0]                  sum_y;
    logic [2*LANDMARKS-1:0][14:0] sum_landmark;
  } content_t;

  typedef struct packed {
    logic [15:0] tile;
    logic [3:0]  level;
    content_t    content;
  } cluster_t;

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

  typedef enum logic [1:0] {
    KIND_ACCEPT,
    KIND_TILE_END,
    KIND_RETIRE,
    KIND_LATE
  } kind_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_TILE,
    STATE_MATCH,
    STATE_SELECT,
    STATE_EVICT,
    STATE_WRITE,
    STATE_CLOSE,
    STATE_READ,
    STATE_STORE
  } state_t;

  function automatic logic [MERGE_ENTRIES-1:0] lowest_entry(input logic [MERGE_ENTRIES-1:0] vector);
    lowest_entry = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [TILE_ENTRIES-1:0] lowest_tile(input logic [TILE_ENTRIES-1:0] vector);
    lowest_tile = vector & (~vector + 1'b1);
  endfunction

  state_t                        state;
  kind_t                         event_kind;
  window_t                       current;
  logic                          event_head_valid;
  logic [20:0]                   event_head;
  logic [EVENT_COUNT_BITS-1:0]   event_count;
  logic                          outcome_push;
  outcome_t                      outcome_in;
  logic                          outcome_head_valid;
  outcome_t                      outcome_head;
  logic [OUTCOME_COUNT_BITS-1:0] outcome_count;
  logic                          take_event;
  logic                          take_outcome;
  logic [WINDOW_BITS-1:0]        outstanding;
  logic                          retiring;

  // event queues, where an event arriving now still takes room because a
  // record's first beat can be handed over in the same cycle
  assign event_room = event_count + EVENT_COUNT_BITS'(accept_valid || tile_end_valid) < EVENT_COUNT_BITS'(EVENT_DEPTH);
  assign take_event = state == STATE_IDLE && event_head_valid;
  assign take_outcome = state == STATE_IDLE && !event_head_valid && outcome_head_valid;

  kfd_fifo #(
    .WIDTH (21),
    .DEPTH (EVENT_DEPTH)
  ) u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (accept_valid || tile_end_valid),
    .push_data  ({tile_end_valid, event_level, event_tile}),
    .pop        (take_event),
    .head_valid (event_head_valid),
    .head_data  (event_head),
    .count      (event_count)
  );

  // every window handed to the late lane gives exactly one late survivor or
  // retire, so holding headers at WINDOW_LIMIT outstanding windows keeps this
  // queue from overflowing when det_ back-pressure stops the merge. A close
  // takes at most about 180 cycles and each of the late lane's seven window
  // places gives at most one late survivor per 384 cycles, so without
  // back-pressure the queue gains at most seven entries while one runs.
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

  // windows handed over and not yet retired
  assign retiring = state == STATE_TILE && (event_kind == KIND_RETIRE || event_kind == KIND_LATE);
  assign header_room = outstanding + WINDOW_BITS'(accept_valid) < WINDOW_BITS'(WINDOW_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (accept_valid && !retiring)
      outstanding <= outstanding + 1'b1;
    else if (retiring && !accept_valid)
      outstanding <= outstanding - 1'b1;
  end

  // current event
  always_ff @(posedge clk) begin
    if (take_event) begin
      if (event_head[20])
        event_kind <= KIND_TILE_END;
      else
        event_kind <= KIND_ACCEPT;
      current.tile <= event_head[15:0];
      current.level <= event_head[19:16];
    end
    else if (take_outcome) begin
      if (outcome_head.late)
        event_kind <= KIND_LATE;
      else
        event_kind <= KIND_RETIRE;
      current <= outcome_head.window;
    end
  end

  // tile table, one entry per tile with windows handed over and not retired
  logic [TILE_ENTRIES-1:0]                    tile_valid;
  logic [TILE_ENTRIES-1:0]                    tile_hit;
  logic [TILE_ENTRIES-1:0]                    tile_last;
  logic [TILE_ENTRIES-1:0]                    tile_free;
  logic                                       tile_found;
  logic                                       tile_closes;

  assign tile_found = |tile_hit;
  assign tile_free = lowest_tile(~tile_valid);

  for (genvar t = 0; t < TILE_ENTRIES; t++) begin : g_tile
    logic                   valid;
    logic [15:0]            id;
    logic [3:0]             level;
    logic [WINDOW_BITS-1:0] count;
    logic                   ended;

    assign tile_valid[t] = valid;
    assign tile_hit[t] = valid && id == current.tile && level == current.level;
    assign tile_last[t] = tile_hit[t] && count == WINDOW_BITS'(1) && ended;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end
      else if (state == STATE_TILE) begin
        case (event_kind)
          KIND_ACCEPT: begin
            if (tile_hit[t]) begin
              count <= count + 1'b1;
            end
            else if (!tile_found && tile_free[t]) begin
              valid <= 1'b1;
              id <= current.tile;
              level <= current.level;
              count <= WINDOW_BITS'(1);
              ended <= 1'b0;
            end
          end
          KIND_TILE_END: begin
            if (tile_hit[t])
              ended <= 1'b1;
          end
          default: begin
            if (tile_hit[t]) begin
              count <= count - 1'b1;
              if (count == WINDOW_BITS'(1))
                valid <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // a tile closes at its tile end once no window of it is left, or at its
  // last retire after the tile end
  assign tile_closes = event_kind == KIND_TILE_END ? !tile_found : |tile_last;

  // merge table
  cluster_t [MERGE_ENTRIES-1:0]            entries;
  logic [MERGE_ENTRIES-1:0]                entry_valid;
  logic [MERGE_ENTRIES-1:0]                entry_write;
  logic [MERGE_ENTRIES-1:0][MERGE_ENTRIES-1:0] older;
  logic [MERGE_ENTRIES-1:0]                match;
  logic [MERGE_ENTRIES-1:0]                match_q;
  logic [MERGE_ENTRIES-1:0]                same_tile;
  logic [MERGE_ENTRIES-1:0]                same_tile_q;
  logic [MERGE_ENTRIES-1:0]                enough;
  logic [MERGE_ENTRIES-1:0]                enough_q;
  logic [MERGE_ENTRIES-1:0]                no_older;
  logic [MERGE_ENTRIES-1:0]                read_select;
  logic                                    allocate;
  cluster_t                                read_entry;
  logic                                    held_clk;
  content_t                                held_entry;
  logic                                    write_clk;
  content_t                                merged_entry;
  content_t                                write_entry;
  logic                                    member;
  logic                                    sendable;
  logic                                    divider_ready;
  logic                                    divider_start;
  logic                                    close_wait;

  // the entry is read through a one-hot select, to keep the select fanout low
  kfd_onehot_mux #(
    .WIDTH ($bits(cluster_t)),
    .SLOTS (MERGE_ENTRIES)
  ) u_read (
    .select (read_select),
    .inputs (entries),
    .result (read_entry)
  );

  // anchor search, and per entry the registered tile match and count test
  // that a close or an eviction uses
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_match
    logic [5:0] distance_x;
    logic [5:0] distance_y;

    assign same_tile[i] = entry_valid[i] && entries[i].tile == current.tile && entries[i].level == current.level;

    assign distance_x = current.x >= entries[i].content.anchor_x ? current.x - entries[i].content.anchor_x : entries[i].content.anchor_x - current.x;
    assign distance_y = current.y >= entries[i].content.anchor_y ? current.y - entries[i].content.anchor_y : entries[i].content.anchor_y - current.y;
    assign match[i] = same_tile[i]
                   && distance_x <= {2'b00, merge_dist}
                   && distance_y <= {2'b00, merge_dist};
    assign enough[i] = entries[i].content.count >= {2'b00, min_count};
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MATCH)
      match_q <= match;
    same_tile_q <= same_tile;
    enough_q <= enough;
  end

  // older[i][j] is set when entry j was allocated before entry i
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_age_row
    logic [MERGE_ENTRIES-2:0] older_other;

    for (genvar k = 0; k < MERGE_ENTRIES - 1; k++) begin : g_age_column
      localparam int COLUMN = k < i ? k : k + 1;

      always_ff @(posedge clk) begin
        if (state == STATE_STORE && allocate && read_select[i])
          older_other[k] <= entry_valid[COLUMN];
        else if (state == STATE_STORE && allocate && read_select[COLUMN])
          older_other[k] <= 1'b0;
      end

      assign older[i][COLUMN] = older_other[k];
    end

    assign older[i][i] = 1'b0;
    assign no_older[i] = (older[i] & entry_valid) == '0;
  end

  // the entry to accumulate into is held for a cycle, because the read and
  // the sums together do not fit in one cycle
  kfd_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (state == STATE_READ || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk)
    held_entry <= read_entry.content;

  // entry update
  // the allocation select comes after the sums, so that its wide fanout does not delay the carries
  logic [2*LANDMARKS-1:0][14:0] landmark_sum;

  for (genvar coordinate = 0; coordinate < 2 * LANDMARKS; coordinate++) begin : g_landmark_sum
    logic [14:0] added;

    kfd_prefix_add #(.WIDTH(15)) u_add (
      .a   (held_entry.sum_landmark[coordinate]),
      .b   (15'(current.landmarks[coordinate])),
      .sum (added)
    );

    assign landmark_sum[coordinate] = allocate ? 15'(current.landmarks[coordinate]) : added;
  end

  always_comb begin
    merged_entry.anchor_x = allocate ? current.x : held_entry.anchor_x;
    merged_entry.anchor_y = allocate ? current.y : held_entry.anchor_y;
    merged_entry.count = allocate ? 8'd1 : held_entry.count + 1'b1;
    merged_entry.score = allocate || $signed(current.score) > $signed(held_entry.score) ? current.score : held_entry.score;
    merged_entry.sum_x = allocate ? 14'(current.x) : held_entry.sum_x + 14'(current.x);
    merged_entry.sum_y = allocate ? 14'(current.y) : held_entry.sum_y + 14'(current.y);
    merged_entry.sum_landmark = landmark_sum;
  end

  // the updated entry is registered and written to its entry in the next
  // cycle, because the sums and the fanout to every entry do not fit in one
  kfd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (state == STATE_WRITE || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk)
    write_entry <= merged_entry;

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_entry
    logic     entry_clk;
    cluster_t value;

    assign entry_write[i] = state == STATE_STORE && read_select[i];

    kfd_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value.tile <= current.tile;
      value.level <= current.level;
      value.content <= write_entry;
    end

    assign entries[i] = value;
  end

  // sending and freeing
  assign member = (same_tile_q & read_select) != '0;
  assign sendable = (enough_q & read_select) != '0;
  assign close_wait = member && sendable && !divider_ready;
  assign divider_start = divider_ready && sendable && ((state == STATE_EVICT) || (state == STATE_CLOSE && member));
  assign merge_drop = state == STATE_EVICT && !sendable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else if (state == STATE_STORE)
      entry_valid <= entry_valid | read_select;
    else if (state == STATE_CLOSE && member && !close_wait)
      entry_valid <= entry_valid & ~read_select;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      read_select <= MERGE_ENTRIES'(1);
      allocate <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (take_outcome && outcome_head.late)
            state <= STATE_MATCH;
          else if (take_event || take_outcome)
            state <= STATE_TILE;
        end
        STATE_TILE: begin
          read_select <= MERGE_ENTRIES'(1);
          if (event_kind != KIND_ACCEPT && tile_closes)
            state <= STATE_CLOSE;
          else
            state <= STATE_IDLE;
        end
        STATE_MATCH: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          if (|match_q) begin
            read_select <= lowest_entry(match_q);
            allocate <= 1'b0;
            state <= STATE_READ;
          end
          else if (!(&entry_valid)) begin
            read_select <= lowest_entry(~entry_valid);
            allocate <= 1'b1;
            state <= STATE_WRITE;
          end
          else begin
            read_select <= lowest_entry(no_older);
            allocate <= 1'b1;
            state <= STATE_EVICT;
          end
        end
        STATE_EVICT: begin
          if (divider_ready || !sendable)
            state <= STATE_WRITE;
        end
        STATE_READ: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          state <= STATE_STORE;
        end
        STATE_STORE: begin
          state <= STATE_TILE;
        end
        default: begin
          if (!close_wait) begin
            read_select <= {read_select[MERGE_ENTRIES-2:0], read_select[MERGE_ENTRIES-1]};
            if (read_select[MERGE_ENTRIES-1])
              state <= STATE_IDLE;
          end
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
    .cluster_tile         (read_entry.tile),
    .cluster_level        (read_entry.level),
    .cluster_count        (read_entry.content.count),
    .cluster_score        (read_entry.content.score),
    .cluster_sum_x        (read_entry.content.sum_x),
    .cluster_sum_y        (read_entry.content.sum_y),
    .cluster_sum_landmark (read_entry.content.sum_landmark),
    .cluster_evicted      (state == STATE_EVICT),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data)
  );

  assign idle = state == STATE_IDLE
             && !event_head_valid
             && !outcome_head_valid
             && outstanding == '0
             && entry_valid == '0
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(state == STATE_TILE && event_kind == KIND_ACCEPT && !tile_found) || !(&tile_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !retiring || tile_found);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) outcome_count <= OUTCOME_COUNT_BITS'(outstanding));

endmodule
