module kfd_det_port
  import kfd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 record_valid,
  output logic                 record_ready,
  input  logic [DATA_BITS-1:0] record_data,

  output logic                 det_valid,
  input  logic                 det_ready,
  output logic [DATA_BITS-1:0] det_data,

  output logic                 empty,
  output logic                 taken,
  output logic                 taken_evicted
);

  localparam int DEPTH = LINK_SLACK;
  localparam int PAYLOAD_BITS = DET_LANDMARK_LSB + 12 * LANDMARKS;

  logic                             in_valid;
  logic [PAYLOAD_BITS-1:0]          in_payload;
  logic                             in_evicted;
  logic [DET_EVICTED-PAYLOAD_BITS-1:0] unused_record_bits;
  logic [DATA_BITS-1:0]             in_data;
  logic [DEPTH-1:0][DATA_BITS-1:0]  entries;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       count;
  logic                             load;
  logic                             output_clk;

  // link input registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= record_valid;
  end

  // bits 126:124 are taken as zero instead of registered, because kfd_refine
  // ties them off and flops on those pins would have no timing arc
  always_ff @(posedge clk) begin
    in_payload <= record_data[PAYLOAD_BITS-1:0];
    in_evicted <= record_data[DET_EVICTED];
  end

  assign unused_record_bits = record_data[DET_EVICTED-1:PAYLOAD_BITS];
  assign in_data = {in_evicted, {(DET_EVICTED - PAYLOAD_BITS){1'b0}}, in_payload};

  // ready with LINK_SLACK records of room
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_ready <= 1'b0;
    else
      record_ready <= (count + {2'd0, in_valid}) <= 3'(DEPTH - LINK_SLACK);
  end

  // record queue, each entry clocked only when it is written
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] entry;

    kfd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((in_valid && (write_pointer == 2'(k))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entries[k] = entry;
  end

  // Records go out at most every other cycle, so det_ready only holds or
  // drops det_valid and reaches no other register.
  assign load = !det_valid && (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (in_valid)
        write_pointer <= write_pointer + 2'd1;
      if (load)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, in_valid} - {2'd0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      det_valid <= 1'b0;
    else if (det_valid)
      det_valid <= !det_ready;
    else
      det_valid <= load;
  end

  kfd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    det_data <= entries[read_pointer];
  end

  assign empty = !in_valid && (count == 3'd0) && !det_valid;

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(in_valid && !load && (count == 3'(DEPTH))));

  // records taken at the pins, for the DETECTIONS and EVICTIONS counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_evicted <= 1'b0;
    end
    else begin
      taken <= det_valid && det_ready;
      taken_evicted <= det_valid && det_ready && det_data[DET_EVICTED];
    end
  end

endmodule
