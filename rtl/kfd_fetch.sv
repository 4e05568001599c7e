module kfd_fetch
  import kfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      noc_rst_n,
  input  logic                      scan_en,

  output logic [AXI_ID_BITS-1:0]    m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic [2:0]                m_axi_arsize,
  output logic [1:0]                m_axi_arburst,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  input  logic [AXI_ID_BITS-1:0]    m_axi_rid,
  input  logic [DATA_BITS-1:0]      m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,

  input  logic                      busy,
  input  logic [AXI_ADDR_BITS-1:12] job_base,
  input  logic [15:0]               job_count,

  input  logic [1:0]                half_claimed,
  output logic                      claim,
  output logic                      claim_half,
  output logic                      write_enable,
  output logic                      write_half,
  output logic [7:0]                write_word,
  output logic [DATA_BITS-1:0]      write_data,

  output logic                      axi_error_event
);

  logic                  beat_valid;
  logic [DATA_BITS-1:0]  rdata_q;
  logic                  rlast_q;
  logic [AXI_ID_BITS-1:0] rid_q;
  logic [1:0]            rresp_q;

  logic [3:0]            pending;
  logic [3:0]            pending_next;
  logic                  draining;
  logic                  flush;

  logic [15:0]           request_tile;
  logic [3:0]            request_burst;
  logic                  launch;
  logic                  address_clk;
  logic                  tile_ends;
  logic                  tile_ends_q;
  logic                  started;
  logic [AXI_ADDR_BITS-1:12] tile_address;
  logic [AXI_ADDR_BITS-1:8] address;

  logic                  receive_half;
  logic                  beat_error;
  logic                  beat_error_q;

  // fixed burst shape
  assign m_axi_arid = '0;
  assign m_axi_arlen = 8'(BURST_BEATS - 1);
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // R pin registers
  always_ff @(posedge clk) begin
    if (!noc_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= m_axi_rvalid && m_axi_rready;
  end

  always_ff @(posedge clk) begin
    rdata_q <= m_axi_rdata;
    rlast_q <= m_axi_rlast;
    rid_q <= m_axi_rid;
    rresp_q <= m_axi_rresp;
  end

  // Bursts launched and not yet ended by RLAST. Only the NoC reset clears
  // the count, because a core reset must still take the beats in flight.
  assign pending_next = pending + {3'd0, launch} - {3'd0, beat_valid && rlast_q};

  always_ff @(posedge clk) begin
    if (!noc_rst_n)
      pending <= '0;
    else
      pending <= pending_next;
  end

  // A core reset that finds bursts pending drains them first, discarding the
  // beats, and the unit stays flushed until the last RLAST has arrived.
  always_ff @(posedge clk) begin
    if (!noc_rst_n)
      draining <= 1'b0;
    else
      draining <= (draining || !rst_n) && (pending_next != 4'd0);
  end

  assign flush = !rst_n || draining;

  always_ff @(posedge clk) begin
    if (!noc_rst_n)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= rst_n || (pending_next != 4'd0);
  end

  // AR requests, at most one every other cycle so that ARREADY only holds
  // ARVALID and reaches no other logic
  assign launch = !flush && started && !m_axi_arvalid && (request_tile != job_count)
                  && (pending < 4'(MAX_OUTSTANDING))
                  && ((request_burst != 4'd0) || !half_claimed[request_tile[0]]);

  always_ff @(posedge clk) begin
    if (!noc_rst_n)
      m_axi_arvalid <= 1'b0;
    else if (m_axi_arvalid)
      m_axi_arvalid <= !m_axi_arready;
    else
      m_axi_arvalid <= launch;
  end

  // The address register belongs to the AR channel, whose reset is the NoC
  // reset. A core reset must not open this gate, because a request on the
  // channel holds its address until it is accepted.
  kfd_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (launch || !noc_rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= {tile_address, request_burst};
  end

  // bursts are 256-byte aligned
  assign m_axi_araddr = {address, 8'h00};

  // the first request waits one cycle for the tile address to take the base
  always_ff @(posedge clk) begin
    started <= busy && !flush;
  end

  always_ff @(posedge clk) begin
    if (flush || !busy) begin
      request_tile <= '0;
      request_burst <= '0;
    end
    else if (launch) begin
      request_burst <= request_burst + 4'd1;
      if (tile_ends)
        request_tile <= request_tile + 16'd1;
    end
  end

  assign claim = launch && (request_burst == 4'd0);
  assign claim_half = request_tile[0];
  assign tile_ends = launch && (request_burst == 4'(BURSTS_PER_TILE - 1));

  // The 4 KB page of the next tile steps with the tile count instead of being
  // added to the base, which keeps a 28-bit adder off the request path. It
  // steps a cycle after the last burst of a tile, which is early enough
  // because no request follows in that cycle.
  always_ff @(posedge clk) begin
    tile_ends_q <= tile_ends;
  end

  kfd_counter #(
    .WIDTH (AXI_ADDR_BITS - 12)
  ) u_tile_address (
    .clk        (clk),
    .clear      (1'b0),
    .load       ((request_tile == 16'd0) && (request_burst == 4'd0)),
    .load_value (job_base),
    .step       (tile_ends_q),
    .value      (tile_address)
  );


  // beats into the staging half of their tile
  assign write_enable = beat_valid && !flush;
  assign write_half = receive_half;
  assign write_data = rdata_q;

  always_ff @(posedge clk) begin
    if (flush || !busy) begin
      receive_half <= 1'b0;
      write_word <= '0;
    end
    else if (write_enable) begin
      write_word <= write_word + 8'd1;
      if (write_word == 8'(TILE_WORDS - 1))
        receive_half <= !receive_half;
    end
  end

  // response errors, held two cycles for the lite_clk status bit
  assign beat_error = write_enable && ((rresp_q != 2'b00) || (rid_q != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_error_q <= 1'b0;
      axi_error_event <= 1'b0;
    end
    else begin
      beat_error_q <= beat_error;
      axi_error_event <= beat_error || beat_error_q;
    end
  end

  logic checks_on;

  kfd_reset_seen u_checks (
    .clk   (clk),
    .rst_n (noc_rst_n),
    .seen  (checks_on)
  );

  assert property (@(posedge clk) disable iff (!noc_rst_n || !checks_on) pending <= 4'(MAX_OUTSTANDING));

endmodule
