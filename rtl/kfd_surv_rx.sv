module kfd_surv_rx
  import kfd_pkg::*;
#(
  parameter int INPUTS = ENGINES,
  parameter int BUFFER_DEPTH = LINK_SLACK
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // survivor links, from the edge registers
  input  logic [INPUTS-1:0]                in_valid,
  input  logic [INPUTS-1:0][1:0]           in_kind,
  input  logic [INPUTS-1:0][DATA_BITS-1:0] in_data,
  output logic [INPUTS-1:0]                ready_next,

  // records to the late lane
  output logic                             record_valid,
  input  logic                             record_ready,
  output logic [1:0]                       record_kind,
  output logic [DATA_BITS-1:0]             record_data,

  // tile accounting events, one cycle after the handover of a record's first beat
  input  logic                             header_room,
  input  logic                             tile_room,
  output logic [15:0]                      head_tile,
  output logic [3:0]                       head_level,
  output logic                             accept_valid,
  output logic                             tile_end_valid,
  output logic [15:0]                      event_tile,
  output logic [3:0]                       event_level,

  output logic                             idle
);

  localparam int INDEX_BITS = $clog2(INPUTS);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH) + 1;

  logic [INPUTS-1:0]                head_valid;
  logic [INPUTS-1:0][1:0]           head_kind;
  logic [INPUTS-1:0][DATA_BITS-1:0] head_data;
  logic [INPUTS-1:0]                buffer_empty;
  logic                             grant_valid;
  logic [INDEX_BITS-1:0]            grant_index;
  logic                             locked;
  logic [INDEX_BITS-1:0]            current;
  logic [5:0]                       beat_count;
  logic                             first_beat;
  logic                             room;
  logic                             take;
  logic                             record_end;
  logic                             tile_room_q;
  logic                             head_settled;

  // skid buffers
  for (genvar link = 0; link < INPUTS; link++) begin : g_link
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS:0]   held;

    kfd_fifo #(
      .WIDTH (DATA_BITS + 2),
      .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid[link]),
      .push_data  ({in_kind[link], in_data[link]}),
      .pop        (take && current == INDEX_BITS'(link)),
      .head_valid (head_valid[link]),
      .head_data  ({head_kind[link], head_data[link]}),
      .count      (count)
    );

    assign held = count + COUNT_BITS'(in_valid[link]);
    assign ready_next[link] = (COUNT_BITS + 1)'(BUFFER_DEPTH) - held >= (COUNT_BITS + 1)'(LINK_SLACK);
    assign buffer_empty[link] = count == '0;
  end

  // link choice at the start of a record
  kfd_arbiter #(
    .REQUESTERS (INPUTS),
    .INDEX_BITS (INDEX_BITS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (grant_valid && !locked),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // A header waits until the merge has room for its window and its tile. The
  // tile test is registered, so it counts only from the second cycle of a link
  // choice, while the head stays the same. A tile that the merge takes after
  // one header is counted long before the next, which is 37 beats later.
  assign first_beat = beat_count == '0;
  assign record_kind = head_kind[current];
  assign record_data = head_data[current];
  assign head_tile = record_data[HDR_TILE_LSB +: 16];
  assign head_level = record_data[HDR_LEVEL_LSB +: 4];
  assign room = record_kind != SURV_HEADER || (header_room && tile_room_q && head_settled);

  always_ff @(posedge clk) begin
    tile_room_q <= tile_room;
    if (!rst_n)
      head_settled <= 1'b0;
    else
      head_settled <= locked && !(take && record_end);
  end
  assign record_valid = locked && head_valid[current] && (!first_beat || room);
  assign take = record_valid && record_ready;
  assign record_end = record_kind == SURV_TILE_END || beat_count == 6'(WINDOW_BEATS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current <= '0;
      beat_count <= '0;
    end
    else if (!locked) begin
      if (grant_valid) begin
        locked <= 1'b1;
        current <= grant_index;
        beat_count <= '0;
      end
    end
    else if (take) begin
      if (record_end)
        locked <= 1'b0;
      beat_count <= beat_count + 1'b1;
    end
  end

  // accounting events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      tile_end_valid <= 1'b0;
    end
    else begin
      accept_valid <= take && first_beat && record_kind == SURV_HEADER;
      tile_end_valid <= take && first_beat && record_kind == SURV_TILE_END;
    end
    event_tile <= record_kind == SURV_HEADER ? record_data[HDR_TILE_LSB +: 16] : record_data[END_TILE_LSB +: 16];
    event_level <= record_kind == SURV_HEADER ? record_data[HDR_LEVEL_LSB +: 4] : record_data[END_LEVEL_LSB +: 4];
  end

  assign idle = &buffer_empty && !(|in_valid) && !locked && !accept_valid && !tile_end_valid;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(take && first_beat) || record_kind != SURV_PIXELS);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(take && !first_beat) || record_kind == SURV_PIXELS);

endmodule
