module kfd_dealer
  import kfd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  busy,
  input  logic                                  hold,
  input  logic [3:0]                            job_level,

  input  logic [1:0]                            staged,
  output logic                                  read_enable,
  output logic                                  read_half,
  output logic [7:0]                            read_word,
  output logic                                  read_pop,
  input  logic [DATA_BITS-1:0]                  read_data,
  output logic                                  deal_done,

  input  logic [ENGINES-1:0][LANES-1:0]         lane_ready,
  output logic [ENGINES-1:0]                    send_valid,
  output logic [ENGINES-1:0][1:0]               send_kind,
  output logic [ENGINES-1:0][LANE_BITS-1:0]     send_lane,
  output logic [ENGINES-1:0][DATA_BITS-1:0]     send_data,

  input  logic [ENGINES-1:0]                    hit_valid,
  input  logic [ENGINES-1:0][HIT_BITS-1:0]      hit_data,

  output logic [15:0]                           tiles_dealt,
  output logic                                  free,
  output logic [2:0]                            lanes_done
);

  localparam int GRID = 11;
  localparam int FINE_COLUMNS = 21;
  localparam int COMMAND_BITS = 36;
  localparam logic [3:0] GRID_LAST = 4'(GRID - 1);
  localparam logic [4:0] FINE_LAST = 5'(FINE_COLUMNS - 1);
  localparam logic [7:0] WORD_LAST = 8'(TILE_WORDS - 1);
  localparam logic [1:0] QUEUE_DEPTH = 2'd3;

  // lane slot states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] COARSE = 3'd2;
  localparam logic [2:0] END_COARSE = 3'd3;
  localparam logic [2:0] WAIT_COARSE = 3'd4;
  localparam logic [2:0] FINE = 3'd5;
  localparam logic [2:0] END_FINE = 3'd6;
  localparam logic [2:0] WAIT_DONE = 3'd7;

  logic                                loading;
  logic                                deal_half;
  logic [7:0]                          word;
  logic                                read_all;
  logic                                read_q;
  logic [1:0]                          space;
  logic [1:0]                          held;
  logic [1:0]                          held_next;
  logic                                beat_ready;
  logic                                last_beat;
  logic                                start;
  logic                                start_q;
  logic                                beat_sent;
  logic                                finished;

  logic [SLOTS-1:0]                    slot_free;
  logic [SLOTS-1:0]                    slot_loading;
  logic [SLOTS-1:0]                    start_slot;
  logic [SLOTS-1:0]                    start_slot_q;
  logic [SLOTS-1:0]                    offer;
  logic [SLOTS-1:0]                    grant;
  logic [SLOTS-1:0]                    lane_done;
  logic [SLOTS-1:0]                    lane_done_q;
  logic [SLOTS-1:0][1:0]               offer_kind;
  logic [SLOTS-1:0][COMMAND_BITS-1:0]  offer_command;
  logic [2:0]                          lanes_done_now;

  // slot s serves lane s / ENGINES of engine s % ENGINES, so that the lowest
  // free slot spreads new tiles over the engines first
  assign start = !loading && !hold && staged[deal_half] && (slot_free != '0);
  assign start_slot = start ? (slot_free & (~slot_free + SLOTS'(1))) : '0;

  // the chosen slot takes its tile a cycle later, to keep the start decision
  // off the hit maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_slot_q <= '0;
      start_q <= 1'b0;
    end
    else begin
      start_slot_q <= start_slot;
      start_q <= start;
    end
  end

  // staging reader
  // reads are issued against credit for the staging queue, to keep the grant
  // off the memory address (an entry freed by a beat is refilled three cycles
  // later, hence three entries)
  assign read_enable = loading && !read_all && (space != 2'd0);
  assign read_half = deal_half;
  assign read_word = word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      word <= '0;
      read_all <= 1'b0;
    end
    else if (start) begin
      loading <= 1'b1;
      word <= '0;
      read_all <= 1'b0;
    end
    else begin
      if (finished)
        loading <= 1'b0;
      if (read_enable) begin
        word <= word + 8'd1;
        read_all <= (word == WORD_LAST);
      end
    end
  end

  assign held_next = held + {1'b0, read_q} - {1'b0, beat_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      held <= '0;
      beat_ready <= 1'b0;
      space <= QUEUE_DEPTH;
    end
    else begin
      read_q <= read_enable;
      held <= held_next;
      beat_ready <= (held_next != 2'd0);
      space <= space - {1'b0, read_enable} + {1'b0, beat_sent};
    end
  end

  // beats sent from the queue
  // the head is the last word once every word has been read and nothing else
  // is held or on its way
  assign last_beat = read_all && !read_q && (held == 2'd1);
  assign beat_sent = |(grant & slot_loading);
  assign read_pop = beat_sent;

  // the staging half is released a cycle after its last beat, to keep the
  // grant off the staging and fetch state
  always_ff @(posedge clk) begin
    if (!rst_n)
      finished <= 1'b0;
    else
      finished <= beat_sent && last_beat;
  end

  assign deal_done = finished;

  // tile count and staging half
  always_ff @(posedge clk) begin
    if (!rst_n || !busy) begin
      tiles_dealt <= '0;
      deal_half <= 1'b0;
    end
    else begin
      if (start_q)
        tiles_dealt <= tiles_dealt + 16'd1;
      if (finished)
        deal_half <= !deal_half;
    end
  end

  // lane slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int ENGINE = s % ENGINES;
    localparam int LANE = s / ENGINES;

    logic [2:0]                     state;
    logic [15:0]                    tile;
    logic [3:0]                     coarse_x;
    logic [3:0]                     coarse_y;
    logic [4:0]                     fine_row;
    logic                           row_loaded;
    logic [FINE_COLUMNS-1:0]        row_mask;
    logic [4:0]                     column;
    logic                           row_empty;
    logic                           sending;
    logic                           fine_ready;
    logic [GRID-1:0][GRID-1:0]      hit_map;

    logic                           hit_here;
    logic [1:0]                     hit_kind;
    logic                           hit_set;
    logic [GRID-1:0]                hit_row;
    logic [GRID-1:0]                hit_column;
    logic [GRID-1:0][GRID-1:0]      hit_bits;

    logic [GRID-1:0]                row_hits;
    logic [FINE_COLUMNS-1:0]        row_candidates;
    logic [FINE_COLUMNS-1:0]        remaining;
    logic [FINE_COLUMNS-1:0]        mask_next;
    logic [4:0]                     column_next;
    logic                           row_done;
    logic                           shift;

    logic                           control_clk;
    logic                           map_clk;

    assign slot_free[s] = (state == FREE);
    assign slot_loading[s] = (state == LOAD);

    // hits from this lane
    assign hit_here = hit_valid[ENGINE] && (hit_data[ENGINE][HIT_LANE_LSB +: LANE_BITS] == LANE_BITS'(LANE));
    assign hit_kind = hit_data[ENGINE][HIT_KIND_LSB +: 2];
    assign hit_set = hit_here && (hit_kind == HIT_HIT);
    assign lane_done[s] = hit_here && (hit_kind == HIT_LANE_DONE) && (state == WAIT_DONE);

    for (genvar g = 0; g < GRID; g++) begin : g_decode
      assign hit_row[g] = (hit_data[ENGINE][HIT_Y_LSB + 2 +: 4] == 4'(g));
      assign hit_column[g] = (hit_data[ENGINE][HIT_X_LSB + 2 +: 4] == 4'(g));
      assign hit_bits[g] = hit_row[g] ? hit_column : '0;
    end

    // Fine row r (y = 2r) lies within 2 of coarse rows r/2 and (r+1)/2. Map
    // row 0 always holds coarse row r/2, because the map moves down one row
    // each time an odd fine row is finished.
    assign row_hits = hit_map[0] | (fine_row[0] ? hit_map[1] : '0);

    for (genvar i = 0; i < FINE_COLUMNS; i++) begin : g_column
      if (i % 2 == 0) begin : g_even
        assign row_candidates[i] = row_hits[i / 2] && fine_row[0];
      end
      else begin : g_odd
        assign row_candidates[i] = row_hits[i / 2] || row_hits[i / 2 + 1];
      end
    end

    // The column of the next fine window is kept in a register, so that
    // neither the offer nor the command waits for a priority encoder.
    assign remaining = row_mask & ~(FINE_COLUMNS'(1) << column);
    assign mask_next = row_loaded ? remaining : row_candidates;

    always_comb begin
      column_next = '0;
      for (int i = FINE_COLUMNS - 1; i >= 0; i--) begin
        if (mask_next[i])
          column_next = 5'(i);
      end
    end

    assign row_done = row_loaded && row_empty;
    assign shift = (state == FINE) && row_done && fine_row[0];

    // offer to the engine link
    // the offer comes from flops kept beside the state (sending in COARSE,
    // END_COARSE and END_FINE, fine_ready while the loaded fine row has
    // windows left), to keep it one gate deep
    assign offer[s] = sending || fine_ready || (slot_loading[s] && beat_ready);

    always_comb begin
      offer_kind[s] = TILE_WINDOW;
      if (state == LOAD)
        offer_kind[s] = TILE_BEAT;
      else if (state == END_COARSE)
        offer_kind[s] = TILE_END_COARSE;
      else if (state == END_FINE)
        offer_kind[s] = TILE_END_WINDOWS;
    end

    always_comb begin
      offer_command[s] = '0;
      offer_command[s][CMD_TILE_LSB +: 16] = tile;
      offer_command[s][CMD_LEVEL_LSB +: 4] = job_level;
      if (state == COARSE) begin
        offer_command[s][CMD_X_LSB +: 6] = {coarse_x, 2'b00};
        offer_command[s][CMD_Y_LSB +: 6] = {coarse_y, 2'b00};
      end
      else if (state == FINE) begin
        offer_command[s][CMD_X_LSB +: 6] = {column, 1'b0};
        offer_command[s][CMD_Y_LSB +: 6] = {fine_row, 1'b0};
        offer_command[s][CMD_FINE] = 1'b1;
      end
    end

    // slot clock gates
    kfd_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (!slot_free[s] || start_slot_q[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    kfd_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (start_slot_q[s] || hit_set || shift || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        state <= FREE;
        sending <= 1'b0;
        fine_ready <= 1'b0;
      end
      else if (start_slot_q[s]) begin
        state <= LOAD;
        tile <= tiles_dealt;
        coarse_x <= '0;
        coarse_y <= '0;
      end
      else if (state == LOAD) begin
        if (grant[s] && last_beat) begin
          state <= COARSE;
          sending <= 1'b1;
        end
      end
      else if (state == COARSE) begin
        if (grant[s]) begin
          coarse_x <= (coarse_x == GRID_LAST) ? 4'd0 : coarse_x + 4'd1;
          if (coarse_x == GRID_LAST)
            coarse_y <= coarse_y + 4'd1;
          if ((coarse_x == GRID_LAST) && (coarse_y == GRID_LAST))
            state <= END_COARSE;
        end
      end
      else if (state == END_COARSE) begin
        if (grant[s]) begin
          state <= WAIT_COARSE;
          sending <= 1'b0;
        end
      end
      else if (state == WAIT_COARSE) begin
        if (hit_here && (hit_kind == HIT_COARSE_DONE)) begin
          state <= FINE;
          fine_row <= '0;
          row_loaded <= 1'b0;
        end
      end
      else if (state == FINE) begin
        if (row_done) begin
          row_loaded <= 1'b0;
          if (fine_row == FINE_LAST) begin
            state <= END_FINE;
            sending <= 1'b1;
          end
          else begin
            fine_row <= fine_row + 5'd1;
          end
        end
        else if (!row_loaded || grant[s]) begin
          row_loaded <= 1'b1;
          fine_ready <= (mask_next != '0);
          row_mask <= mask_next;
          column <= column_next;
          row_empty <= (mask_next == '0);
        end
      end
      else if (state == END_FINE) begin
        if (grant[s]) begin
          state <= WAIT_DONE;
          sending <= 1'b0;
        end
      end
      else if (lane_done[s]) begin
        state <= FREE;
      end
    end

    // 121-bit hit map, row y/4 and column x/4 of each coarse hit. Its clock
    // runs only for a new tile, a hit of this lane or a shift, so a hit of
    // the other lane never reaches it.
    always_ff @(posedge map_clk) begin
      if (start_slot_q[s])
        hit_map <= '0;
      else if (shift)
        hit_map <= {{GRID{1'b0}}, hit_map[GRID-1:1]};
      else
        hit_map <= hit_map | hit_bits;
    end
  end

  // one beat per engine link, the lane served last goes last
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [LANES-1:0]           want;
    logic [LANES-1:0]           chosen;
    logic [LANES-1:0][LANES-1:0] beats;
    logic [LANES-1:0][DATA_BITS-1:0] payload;
    logic [LANE_BITS-1:0]       chosen_lane;
    logic [1:0]                 chosen_kind;
    logic [DATA_BITS-1:0]       chosen_data;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic [LANES-1:0] beaten_by;

      for (genvar k = 0; k < LANES; k++) begin : g_other
        assign beaten_by[k] = (k != j) && want[k] && beats[k][j];
      end

      assign want[j] = offer[j * ENGINES + e] && lane_ready[e][j];
      assign payload[j] = slot_loading[j * ENGINES + e] ? read_data : DATA_BITS'(offer_command[j * ENGINES + e]);
      assign chosen[j] = want[j] && (beaten_by == '0);
      assign grant[j * ENGINES + e] = chosen[j];
    end

    // beats[k][j] is set while lane k goes ahead of lane j
    for (genvar k = 0; k < LANES; k++) begin : g_row
      for (genvar j = 0; j < LANES; j++) begin : g_entry
        logic ahead;

        always_ff @(posedge clk) begin
          if (!rst_n)
            ahead <= (k < j);
          else if (chosen[k])
            ahead <= 1'b0;
          else if (chosen[j])
            ahead <= 1'b1;
        end

        assign beats[k][j] = ahead;
      end
    end

    // payloads are formed per lane before arbitration, and the grant only
    // picks one of them
    always_comb begin
      chosen_lane = '0;
      chosen_kind = '0;
      chosen_data = '0;
      for (int j = 0; j < LANES; j++) begin
        chosen_lane = chosen_lane | (chosen[j] ? LANE_BITS'(j) : '0);
        chosen_kind = chosen_kind | (chosen[j] ? offer_kind[j * ENGINES + e] : '0);
        chosen_data = chosen_data | (chosen[j] ? payload[j] : '0);
      end
    end

    assign send_valid[e] = (want != '0);
    assign send_kind[e] = chosen_kind;
    assign send_lane[e] = chosen_lane;
    assign send_data[e] = chosen_data;
  end

  // status
  assign free = (slot_free == '1) && !loading;

  // The lane-done events are registered before they are counted, because the
  // south engines' hit registers stand at the corners of the top region.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_done_q <= '0;
    else
      lane_done_q <= lane_done;
  end

  always_comb begin
    lanes_done_now = '0;
    for (int s = 0; s < SLOTS; s++)
      lanes_done_now = lanes_done_now + {2'd0, lane_done_q[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lanes_done <= '0;
    else
      lanes_done <= lanes_done_now;
  end

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // one tile is loaded at a time
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(slot_loading));

  // every staging queue entry is held, on its way or free
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) {1'b0, held} + {1'b0, space} + {2'b0, read_q} == {1'b0, QUEUE_DEPTH});

endmodule
