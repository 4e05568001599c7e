module kfd_job
  import kfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start_request,
  input  logic                      hold,
  input  logic [AXI_ADDR_BITS-1:12] tile_base,
  input  logic [15:0]               tile_count,
  input  logic [3:0]                tile_level,

  output logic                      busy,
  output logic                      hold_q,
  output logic [AXI_ADDR_BITS-1:12] job_base,
  output logic [15:0]               job_count,
  output logic [3:0]                job_level,

  input  logic [15:0]               tiles_dealt,
  input  logic                      dealer_free,
  input  logic [2:0]                lanes_done,
  input  logic                      cfg_empty,
  input  logic                      det_empty,
  input  logic [ENGINES-1:0]        screen_idle,
  input  logic                      refine_idle,
  input  logic                      merge_drop,

  output logic                      status_idle,
  output logic                      done_event,
  input  logic                      done_seen,
  output logic [31:0]               tiles_done,
  output logic [31:0]               merge_drops
);

  logic                 start;
  logic                 parameter_clk;
  logic [ENGINES-1:0]   screen_idle_q;
  logic                 refine_idle_q;
  logic                 merge_drop_q;
  logic                 drained;
  logic [3:0]           quiet;
  logic                 finish;

  // partition inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      screen_idle_q <= '0;
      refine_idle_q <= 1'b0;
      merge_drop_q <= 1'b0;
    end
    else begin
      screen_idle_q <= screen_idle;
      refine_idle_q <= refine_idle;
      merge_drop_q <= merge_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= hold;
  end

  // START is a lite_clk level, held until BUSY is seen
  assign start = start_request && !busy && rst_n;

  // job parameters, copied at the start
  kfd_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    job_base <= tile_base;
    job_count <= tile_count;
    job_level <= tile_level;
  end

  // A tile's last survivors and records can still be on a link for a few
  // cycles after its lane-done arrives, so the job ends only after the whole
  // design has looked drained for sixteen cycles in a row.
  assign drained = busy && (tiles_dealt == job_count) && dealer_free && det_empty
                   && (&screen_idle_q) && refine_idle_q;
  assign finish = drained && (quiet == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= '0;
    else if (!drained)
      quiet <= '0;
    else
      quiet <= quiet + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (finish)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
  end

  // DONE is held until the register file shows it, so that a job ending
  // during a lite reset still sets DONE once that reset is over.
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_event <= 1'b0;
    else if (finish)
      done_event <= 1'b1;
    else if (done_seen)
      done_event <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_idle <= 1'b0;
    else
      status_idle <= hold_q && dealer_free && cfg_empty && (&screen_idle_q) && refine_idle_q;
  end

  // counters
  kfd_counter #(
    .STEP_BITS (3)
  ) u_tiles_done (
    .clk        (clk),
    .clear      (!rst_n),
    .load       (1'b0),
    .load_value ('0),
    .step       (lanes_done),
    .value      (tiles_done)
  );

  kfd_counter u_merge_drops (
    .clk        (clk),
    .clear      (!rst_n),
    .load       (1'b0),
    .load_value ('0),
    .step       (merge_drop_q),
    .value      (merge_drops)
  );

endmodule
