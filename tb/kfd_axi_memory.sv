module kfd_axi_memory
  import kfd_pkg::*;
#(
  parameter int MAX_TILES = 64,
  parameter int RESET_SETTLE = 3,
  parameter int RELEASE_SETTLE = 6
)
(
  input  logic                     clk,
  input  logic                     noc_rst_n,
  input  logic                     core_rst_n,

  input  logic [AXI_ID_BITS-1:0]   m_axi_arid,
  input  logic [AXI_ADDR_BITS-1:0] m_axi_araddr,
  input  logic [7:0]               m_axi_arlen,
  input  logic [2:0]               m_axi_arsize,
  input  logic [1:0]               m_axi_arburst,
  input  logic                     m_axi_arvalid,
  output logic                     m_axi_arready,
  output logic [AXI_ID_BITS-1:0]   m_axi_rid,
  output logic [DATA_BITS-1:0]     m_axi_rdata,
  output logic [1:0]               m_axi_rresp,
  output logic                     m_axi_rlast,
  output logic                     m_axi_rvalid,
  input  logic                     m_axi_rready,

  output int                       errors
);

  // run controls, set by the bench between phases
  logic [AXI_ADDR_BITS-1:0] image_base = '0;
  logic [AXI_ADDR_BITS-1:0] base = '0;
  int tile_count = 0;
  int latency_min = 4;
  int latency_max = 40;
  int gap_percent = 10;
  int ar_stall_percent = 10;
  logic stall = 1'b0;
  logic ar_block = 1'b0;
  logic enabled = 1'b0;
  // error bursts, numbered from the job's start
  int error_resp_burst = -1;
  int error_id_burst = -1;

  // observed state
  int outstanding = 0;
  int stale = 0;
  int bursts_accepted = 0;
  int beats_accepted = 0;
  int beats_discarded = 0;
  int reset_cycles = 0;
  int noc_reset_cycles = 0;
  int release_cycles = 0;
  int noc_release_cycles = 0;
  int drained_cycles = 0;
  int undrained_cycles = 0;
  logic held_request = 1'b0;
  longint cycle = 0;

  logic [DATA_BITS-1:0] image [MAX_TILES * TILE_WORDS];
  bit requested [MAX_TILES * BURSTS_PER_TILE];

  longint queue_ready [$];
  int queue_word [$];
  int queue_number [$];
  int beat = 0;

  logic previous_pending = 1'b0;
  logic [AXI_ADDR_BITS-1:0] previous_addr;
  logic [7:0] previous_len;

  initial errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL axi memory at cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  task automatic load(input string path);
    $readmemh(path, image);
  endtask

  // new job
  task automatic new_job(input logic [AXI_ADDR_BITS-1:0] job_base, input int job_tiles);
    base = job_base;
    tile_count = job_tiles;
    bursts_accepted = 0;
    beats_accepted = 0;
    foreach (requested[i])
      requested[i] = 1'b0;
  endtask

  function automatic int missing_bursts();
    int count;
    count = 0;
    for (int i = 0; i < tile_count * BURSTS_PER_TILE; i++)
      if (!requested[i])
        count++;
    return count;
  endfunction

  // burst checks
  task automatic accept_burst();
    longint offset;
    int index;
    if (m_axi_arid != '0)
      fail($sformatf("ARID %0d, expected 0", m_axi_arid));
    if (m_axi_arlen != 8'd15)
      fail($sformatf("ARLEN %0d, expected 15", m_axi_arlen));
    if (m_axi_arsize != 3'd4)
      fail($sformatf("ARSIZE %0d, expected 4", m_axi_arsize));
    if (m_axi_arburst != 2'b01)
      fail($sformatf("ARBURST %0d, expected INCR", m_axi_arburst));
    if (m_axi_araddr[7:0] != 8'h00)
      fail($sformatf("ARADDR %h is not on a 256-byte burst boundary", m_axi_araddr));
    // Addresses wrap at 2^40. The offset is compared before it is narrowed, because an address far below the base
    // gives an offset near 2^40 whose burst index does not fit an int.
    offset = longint'(AXI_ADDR_BITS'(m_axi_araddr - base));
    index = int'(offset >>> 8);
    if (offset >= 256 * longint'(tile_count * BURSTS_PER_TILE)) begin
      fail($sformatf("ARADDR %h lies outside the job's %0d tiles at %h", m_axi_araddr, tile_count, base));
      index = 0;
    end
    else if (requested[index]) begin
      fail($sformatf("burst at ARADDR %h requested twice in one job", m_axi_araddr));
    end
    else if (index > 0 && !requested[index - 1]) begin
      fail($sformatf("burst at ARADDR %h requested before the burst below it", m_axi_araddr));
    end
    requested[index] = 1'b1;
    if (!core_rst_n && reset_cycles > RESET_SETTLE && !held_request)
      fail($sformatf("new burst at ARADDR %h during the core reset", m_axi_araddr));
    held_request = 1'b0;
    if (core_rst_n && stale > 0)
      fail($sformatf("burst at ARADDR %h requested while %0d bursts from before the core reset are undrained",
                     m_axi_araddr, stale));
    if (!core_rst_n)
      stale = stale + 1;
    queue_ready.push_back(cycle + longint'($urandom_range(latency_max, latency_min)));
    queue_word.push_back(int'(longint'(AXI_ADDR_BITS'(m_axi_araddr - image_base)) >>> 4));
    queue_number.push_back(bursts_accepted);
    bursts_accepted = bursts_accepted + 1;
    outstanding = outstanding + 1;
    if (outstanding > MAX_OUTSTANDING)
      fail($sformatf("%0d bursts outstanding, the limit is %0d", outstanding, MAX_OUTSTANDING));
  endtask

  // a core reset pulse shorter than a cycle counts as one cycle of reset
  logic reset_pulse = 1'b0;

  always @(negedge core_rst_n)
    reset_pulse = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!core_rst_n || reset_pulse) begin
      reset_cycles = reset_cycles + 1;
      release_cycles = 0;
    end
    else begin
      reset_cycles = 0;
      release_cycles = release_cycles + 1;
    end
    reset_pulse = 1'b0;
    if (!noc_rst_n) begin
      noc_reset_cycles = noc_reset_cycles + 1;
      noc_release_cycles = 0;
    end
    else begin
      noc_reset_cycles = 0;
      noc_release_cycles = noc_release_cycles + 1;
    end

    // bursts in flight when the core reset arrives must end before any new request.
    if (!core_rst_n && reset_cycles == 1)
      stale = outstanding;
    if (!core_rst_n && reset_cycles <= RESET_SETTLE)
      held_request = m_axi_arvalid && !m_axi_arready;

    // ready and valid around resets
    if (outstanding > 0)
      drained_cycles = 0;
    else
      drained_cycles = drained_cycles + 1;
    if (stale > 0)
      undrained_cycles = 0;
    else
      undrained_cycles = undrained_cycles + 1;
    if (enabled) begin
      if (m_axi_arid != '0 || m_axi_arlen != 8'd15 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'b01)
        fail($sformatf("AR constants ARID %0d ARLEN %0d ARSIZE %0d ARBURST %0d", m_axi_arid, m_axi_arlen,
                       m_axi_arsize, m_axi_arburst));
      if (noc_reset_cycles > RESET_SETTLE && (m_axi_arvalid || m_axi_rready))
        fail("ARVALID or RREADY is high while noc_rst_n is asserted");
      if (noc_rst_n && reset_cycles > RESET_SETTLE && outstanding > 0 && !m_axi_rready)
        fail("RREADY is low while the core reset drains outstanding bursts");
      if (noc_rst_n && reset_cycles > RESET_SETTLE && drained_cycles > RESET_SETTLE && m_axi_rready)
        fail("RREADY is high during the core reset after the drain");
      if (noc_release_cycles > RELEASE_SETTLE && release_cycles > RELEASE_SETTLE && undrained_cycles > RELEASE_SETTLE
          && !m_axi_rready)
        fail("RREADY is low outside reset");
      if (noc_rst_n && reset_cycles > RESET_SETTLE && m_axi_arvalid && !held_request)
        fail("ARVALID is high during the core reset with no request held from before it");
    end

    if (!noc_rst_n) begin
      queue_ready.delete();
      queue_word.delete();
      queue_number.delete();
      beat = 0;
      outstanding = 0;
      stale = 0;
      previous_pending = 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rid <= '0;
      m_axi_rresp <= 2'b00;
      m_axi_rdata <= '0;
    end
    else begin
      // address channel
      // a request stays unchanged through a core reset too, until it is accepted
      if (previous_pending) begin
        if (!m_axi_arvalid)
          fail($sformatf("ARVALID fell before ARREADY (ARADDR %h, core reset for %0d cycles)", previous_addr,
                         reset_cycles));
        else if (m_axi_araddr != previous_addr || m_axi_arlen != previous_len)
          fail($sformatf("ARADDR changed from %h to %h before ARREADY (core reset for %0d cycles)", previous_addr,
                         m_axi_araddr, reset_cycles));
      end
      previous_pending = m_axi_arvalid && !m_axi_arready;
      previous_addr = m_axi_araddr;
      previous_len = m_axi_arlen;
      if (m_axi_arvalid && m_axi_arready)
        accept_burst();

      // data channel
      if (m_axi_rvalid && m_axi_rready) begin
        beats_accepted = beats_accepted + 1;
        if (stale > 0)
          beats_discarded = beats_discarded + 1;
        beat = beat + 1;
        if (beat == BURST_BEATS) begin
          beat = 0;
          void'(queue_ready.pop_front());
          void'(queue_word.pop_front());
          void'(queue_number.pop_front());
          outstanding = outstanding - 1;
          if (stale > 0)
            stale = stale - 1;
        end
      end

      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (queue_ready.size() > 0 && cycle >= queue_ready[0] && !stall && $urandom_range(99) >= gap_percent) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= image[queue_word[0] + beat];
          m_axi_rlast <= beat == BURST_BEATS - 1;
          m_axi_rid <= '0;
          m_axi_rresp <= 2'b00;
          if (queue_number[0] == error_resp_burst)
            m_axi_rresp <= 2'b10;
          if (queue_number[0] == error_id_burst)
            m_axi_rid <= 4'h5;
        end
        else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'($urandom_range(1));
          m_axi_rdata <= {$urandom, $urandom, $urandom, $urandom};
        end
      end

      m_axi_arready <= !ar_block && $urandom_range(99) >= ar_stall_percent;
    end
  end

endmodule
