module kfd_tb;
  import kfd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_DONE = 32'h4;
  localparam logic [31:0] STATUS_AXI_ERR = 32'h8;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_HOLD = 32'h2;
  localparam int JOB_WORDS = 14;
  localparam int MAX_JOBS = 8;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_TILES = 80;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  logic [AXI_ID_BITS-1:0] m_axi_arid;
  logic [AXI_ADDR_BITS-1:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [AXI_ID_BITS-1:0] m_axi_rid;
  logic [DATA_BITS-1:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;

  logic det_valid;
  logic det_ready;
  logic [DATA_BITS-1:0] det_data;

  int memory_errors;
  int lite_errors;
  int sink_errors;
  int errors = 0;

  kfd_top dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .noc_rst_n      (noc_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data)
  );

  kfd_axi_memory #(.MAX_TILES(MAX_TILES)) u_memory (
    .clk           (clk),
    .noc_rst_n     (noc_rst_n),
    .core_rst_n    (rst_n),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .errors        (memory_errors)
  );

  kfd_lite_master u_lite (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .errors         (lite_errors)
  );

  kfd_det_sink u_sink (
    .clk        (clk),
    .core_rst_n (rst_n),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .errors     (sink_errors)
  );

  // clocks
  real period_ns = 0.943;
  real high_ns;
  real low_ns;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    u_lite.clk_high_ns = high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // run selection and watchdog
  string test_name = "workload";
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
      $finish;
    end
    if (error_total() > 20) begin
      $display("BENCH FAIL run %s stopped after %0d errors", test_name, error_total());
      $finish;
    end
  end

  // tasks drive and sample at the falling edge of clk that follows a rising edge of lite_clk, away from every
  // rising edge. As in kfd_lite_master, the falling edge is reached by a delay rather than waited for.
  task automatic lite_cycle();
    @(posedge lite_clk);
    #(high_ns);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    errors = errors + 1;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  function automatic int error_total();
    return errors + memory_errors + lite_errors + sink_errors;
  endfunction

  task automatic finish_run();
    int total;
    repeat (20) @(posedge clk);
    total = error_total();
    $display("run %s ended at cycle %0d with %0d lite accesses and %0d records", test_name, cycle,
             u_lite.accesses, u_sink.received_count);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s: %0d errors", test_name, total);
    $finish;
  endtask

  // register access
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    u_lite.write(address, data, strobe, response);
    check(!u_lite.aborted, $sformatf("write to %h abandoned", address));
    check(response == expected, $sformatf("write to %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_lite.read(address, data, response);
    check(!u_lite.aborted, $sformatf("read of %h abandoned", address));
    check(response == OKAY, $sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    u_lite.read(address, data, response);
    check(!u_lite.aborted, $sformatf("read of %h abandoned", address));
    check(response == expected_response,
          $sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    check((data & mask) == (expected & mask),
          $sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic logic [31:0] counter_address(input int index);
    return 32'(REG_TILES_DONE) + 32'(4 * index);
  endfunction

  // test cases
  // Tile 0 lies just below a 1 MiB boundary, so the tile address carries from bit 19 into bit 20 between a job's
  // first two tiles, while bits 27:20 read 0xFE.
  logic [AXI_ADDR_BITS-1:0] image_base = 40'hA5_3FEF_F000;
  string case_dir;
  logic [31:0] job_table [1 + JOB_WORDS * MAX_JOBS];
  logic [47:0] model_writes [MAX_WRITES];

  task automatic open_case(input string name);
    case_dir = {"tests/cases/", name};
    foreach (job_table[i])
      job_table[i] = '0;
    $readmemh({case_dir, "/job.hex"}, job_table);
    u_memory.image_base = image_base;
    u_memory.load({case_dir, "/tiles.hex"});
    check(job_table[0] > 0 && job_table[0] <= MAX_JOBS, $sformatf("%s holds %0d jobs", case_dir, job_table[0]));
  endtask

  function automatic int job_word(input int job, input int word);
    return int'(job_table[1 + JOB_WORDS * job + word]);
  endfunction

  // model writes
  task automatic load_partition(input int job, input bit refine, input bit registers_only);
    string path;
    int lines;
    int registers;
    logic [15:0] window;
    path = $sformatf("%s/job%0d_%s.hex", case_dir, job, refine ? "refine" : "screen");
    lines = job_word(job, refine ? 5 : 3);
    registers = job_word(job, refine ? 6 : 4);
    window = refine ? MODEL_REFINE_BASE : MODEL_SCREEN_BASE;
    if (lines == 0)
      return;
    check(lines <= MAX_WRITES, $sformatf("%s has %0d writes", path, lines));
    $readmemh(path, model_writes);

    // the node and leaf words go back to back, the registers one at a time
    if (!registers_only && lines > registers) begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      int refused;
      for (int i = 0; i < lines - registers; i++) begin
        addresses.push_back(window + 16'(4 * model_writes[i][43:32]));
        values.push_back(model_writes[i][31:0]);
      end
      u_lite.write_stream(addresses, values, refused);
      check(!u_lite.aborted, $sformatf("model writes to %h abandoned", window));
      check(refused == 0, $sformatf("%0d of %0d model writes to %h refused", refused, lines - registers, window));
    end
    for (int i = lines - registers; i < lines; i++)
      write_register(window + 16'(4 * model_writes[i][43:32]), model_writes[i][31:0]);
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end
    while (!status[0] && polls < limit);
    check(status[0] == 1'b1, "STATUS.IDLE did not rise with HOLD set");
  endtask

  task automatic load_model(input int job, input bit registers_only);
    write_register(REG_CTRL, CTRL_HOLD);
    wait_idle(2000);
    load_partition(job, 1'b0, registers_only);
    load_partition(job, 1'b1, registers_only);
  endtask

  // jobs
  int job_tiles = 0;
  int job_expected = 0;
  int job_errors_before = 0;
  logic [31:0] counters_before [4];
  longint tile_start [MAX_TILES];
  logic irq_quiet = 1'b0;
  logic job_running = 1'b0;

  task automatic read_counters(output logic [31:0] values [4]);
    for (int i = 0; i < 4; i++)
      read_register(16'(counter_address(i)), values[i]);
  endtask

  // A run can take only the first tiles of a job to save time. Their records are fixed, because records of
  // different tiles do not interact, but the job's eviction and drop figures are not, so such a job must have none.
  int tile_limit = 0;

  task automatic set_job(input int job);
    logic [AXI_ADDR_BITS-1:0] base;
    base = image_base + AXI_ADDR_BITS'(4096 * job_word(job, 0));
    job_tiles = job_word(job, 1);
    if (tile_limit > 0 && tile_limit < job_tiles) begin
      check(job_word(job, 8) == 0 && job_word(job, 9) == 0,
            $sformatf("job %0d of %s evicts, so it cannot be cut to %0d tiles", job, case_dir, tile_limit));
      job_tiles = tile_limit;
    end
    write_register(REG_TILE_BASE_LO, base[31:0]);
    write_register(REG_TILE_BASE_HI, 32'(base[39:32]));
    write_register(REG_TILE_COUNT, 32'(job_tiles));
    write_register(REG_TILE_LEVEL, 32'(job_word(job, 2)));
    u_memory.new_job(base, job_tiles);
    u_sink.clear();
    u_sink.load_expected($sformatf("%s/job%0d_expected.hex", case_dir, job), job_word(job, 7), 1'b0);
    job_expected = 0;
    for (int tile = 0; tile < job_tiles; tile++)
      job_expected += u_sink.expected_tile_records(1'b0, tile);
    foreach (tile_start[i])
      tile_start[i] = 0;
    read_counters(counters_before);
    job_errors_before = error_total();
  endtask

  task automatic start_job(input int job, input bit hold);
    set_job(job);
    irq_quiet = 1'b1;
    job_running = 1'b1;
    write_register(REG_CTRL, hold ? CTRL_START | CTRL_HOLD : CTRL_START);
    read_expect(REG_STATUS, STATUS_BUSY, hold ? STATUS_BUSY | STATUS_DONE | STATUS_AXI_ERR : 32'hFFFF_FFFF, OKAY);
  endtask

  // job end
  task automatic wait_done(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!irq && cycle < deadline)
      lite_cycle();
    irq_quiet = 1'b0;
    job_running = 1'b0;
    check(irq == 1'b1, $sformatf("no interrupt within %0d cycles of the job's start", limit));
    check(u_sink.received_count >= job_expected,
          $sformatf("DONE with %0d of %0d records sent", u_sink.received_count, job_expected));
    read_expect(REG_STATUS, STATUS_DONE, 32'hFFFF_FFFF, OKAY);
    write_register(REG_STATUS, STATUS_DONE);
    repeat (2) lite_cycle();
    irq_quiet = 1'b1;
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY);
  endtask

  // records and counters
  task automatic check_job(input int job, input bit mask_evicted);
    logic [31:0] counters [4];
    int mismatches;

    // the counters are read first, because a job with many wrong records reaches the error limit during the compare
    read_counters(counters);
    u_sink.compare(1'b0, 0, job_tiles - 1, mask_evicted, mismatches);
    u_sink.check_rules();
    check(u_sink.received_count == job_expected,
          $sformatf("%0d records, expected %0d", u_sink.received_count, job_expected));
    check(u_memory.missing_bursts() == 0,
          $sformatf("%0d bursts of the job never requested", u_memory.missing_bursts()));
    check(counters[0] - counters_before[0] == 32'(job_tiles),
          $sformatf("TILES_DONE rose by %0d, expected %0d", counters[0] - counters_before[0], job_tiles));
    check(counters[1] - counters_before[1] == 32'(job_expected),
          $sformatf("DETECTIONS rose by %0d, expected %0d", counters[1] - counters_before[1], job_expected));
    check(counters[2] - counters_before[2] == 32'(u_sink.evicted_count()),
          $sformatf("EVICTIONS rose by %0d, %0d evicted records came", counters[2] - counters_before[2],
                    u_sink.evicted_count()));
    check(counters[2] - counters_before[2] == 32'(job_word(job, 8)),
          $sformatf("EVICTIONS rose by %0d, expected %0d", counters[2] - counters_before[2], job_word(job, 8)));
    check(counters[3] - counters_before[3] == 32'(job_word(job, 9)),
          $sformatf("MERGE_DROPS rose by %0d, expected %0d", counters[3] - counters_before[3], job_word(job, 9)));
    $display("job %0d of %s: %0d tiles, %0d records of %0d, %0d evicted, %0d mismatched, %0d errors, done at cycle %0d",
             job, case_dir, job_tiles, u_sink.received_count, job_expected, u_sink.evicted_count(), mismatches,
             error_total() - job_errors_before, cycle);
  endtask

  task automatic run_job(input int job, input longint limit);
    start_job(job, 1'b0);
    wait_done(limit);
    check_job(job, 1'b0);
  endtask

  // irq may rise only once the running job has sent every record
  always @(posedge lite_clk)
    if (irq_quiet && irq && !(job_running && u_sink.received_count >= job_expected))
      fail("irq is high with no enabled STATUS bit that could be set");

  // tile start cycles
  always @(posedge clk)
    if (rst_n && m_axi_arvalid && m_axi_arready && m_axi_araddr[11:0] == 12'h000) begin
      longint offset;
      offset = longint'(AXI_ADDR_BITS'(m_axi_araddr - u_memory.base)) >>> 12;
      if (offset >= 0 && offset < longint'(MAX_TILES))
        tile_start[int'(offset)] = cycle;
    end

  // resets
  task automatic power_up();
    lite_cycle();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    repeat (16) lite_cycle();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    repeat (8) lite_cycle();
    u_memory.enabled = 1'b1;
    u_lite.enabled = 1'b1;
    u_sink.enabled = 1'b1;
    read_expect(REG_ID, KFD_ID, 32'hFFFF_FFFF, OKAY);
    write_register(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "faces": run_plain("faces", 400000);
      "allpass": run_plain("allpass", 400000);
      "evict": begin
        run_plain("evict", 400000);
        // merge_share shares this run, because the sign-off command takes at most twelve runs
        run_plain("merge_share", 400000);
      end
      "late_end": run_plain("late_end", 400000);
      "core_reset": run_core_reset();
      "lite_reset": run_lite_reset();
      "both_reset": run_both_reset();
      "model_load": run_model_load();
      "backpressure": run_backpressure();
      "gate_reset": run_gate_reset();
      "noc_reset": run_noc_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // plain cases
  task automatic run_plain(input string name, input longint limit);
    watchdog_cycles = limit;
    power_up();
    open_case(name);
    u_sink.ready_percent = 60;
    for (int job = 0; job < int'(job_table[0]); job++) begin
      load_model(job, 1'b0);
      start_job(job, 1'b0);
      wait_done(limit);
      check_job(job, name == "evict");
    end
  endtask

  // sustained workload
  task automatic run_workload();
    int first;
    int last;
    watchdog_cycles = 400000;
    power_up();
    open_case("workload");
    u_memory.latency_min = 8;
    u_memory.latency_max = 60;
    u_memory.gap_percent = 5;
    load_model(0, 1'b0);
    run_job(0, 300000);
    first = ENGINES * LANES + 2;
    last = job_tiles - 1;
    if (last - first < 4)
      fail($sformatf("%0d tiles leave no sustained part to measure", job_tiles));
    else
      $display("FIGURE tile_cycles %0d", (tile_start[last] - tile_start[first]) / longint'(last - first));
  endtask

  // waits
  task automatic wait_bursts(input int bursts, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_memory.bursts_accepted < bursts && cycle < deadline)
      @(posedge clk);
    check(u_memory.bursts_accepted >= bursts, $sformatf("only %0d of %0d bursts requested after %0d cycles",
          u_memory.bursts_accepted, bursts, limit));
  endtask

  task automatic wait_beats(input int beats, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_memory.beats_accepted < beats && cycle < deadline)
      @(posedge clk);
    check(u_memory.beats_accepted >= beats, $sformatf("only %0d of %0d beats taken after %0d cycles",
          u_memory.beats_accepted, beats, limit));
  endtask

  task automatic wait_outstanding(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_memory.outstanding == 0 && cycle < deadline)
      @(posedge clk);
    check(u_memory.outstanding > 0, "no burst outstanding with the R channel stalled");
  endtask

  task automatic wait_drained(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_memory.stale > 0 && cycle < deadline)
      @(posedge clk);
    check(u_memory.stale == 0, $sformatf("%0d bursts from before the core reset still undrained", u_memory.stale));
  endtask

  // With HOLD set the fetch stops once both staging halves hold a tile. The caller checks the burst count after
  // some more quiet cycles.
  task automatic wait_held_fetch(input longint limit);
    longint deadline;
    int bursts;
    deadline = cycle + limit;
    bursts = BURSTS_PER_TILE * (job_tiles < 2 ? job_tiles : 2);
    while ((u_memory.bursts_accepted < bursts || u_memory.outstanding > 0) && cycle < deadline)
      @(posedge clk);
    repeat (500) @(posedge clk);
  endtask

  task automatic check_counters_clear();
    for (int i = 0; i < 4; i++)
      read_expect(16'(counter_address(i)), 32'h0, 32'hFFFF_FFFF, OKAY);
  endtask

  // records sent before a core reset must be records of the job, each at most once.
  task automatic check_partial_records();
    int mismatches;
    u_sink.compare_range(1'b0, 0, job_tiles - 1, 1'b0, 0, u_sink.received_count, 1'b1, mismatches);
  endtask

  // core reset with R stalled
  task automatic run_core_reset();
    logic [1:0] response;
    watchdog_cycles = 300000;
    power_up();
    open_case("core_reset");
    load_model(0, 1'b0);
    start_job(0, 1'b0);
    wait_bursts(2 * BURSTS_PER_TILE + 4, 20000);
    u_memory.stall = 1'b1;
    u_sink.hold_low = 1'b1;
    repeat (200) @(posedge clk);
    wait_outstanding(5000);
    $display("core reset with %0d bursts outstanding and %0d records sent", u_memory.outstanding,
             u_sink.received_count);

    lite_cycle();
    rst_n = 1'b0;
    repeat (4) lite_cycle();
    u_sink.hold_low = 1'b0;
    check_partial_records();
    read_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE | STATUS_IDLE, OKAY);
    write_expect(MODEL_SCREEN_BASE + 16'(4 * CFG_STAGE_COUNT), 32'h0, 4'hF, SLVERR);
    read_expect(REG_TILE_COUNT, 32'(job_tiles), 32'hFFFF_FFFF, OKAY);
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY);
    check_counters_clear();
    tile_limit = 3;
    set_job(0);
    check(u_memory.outstanding > 0, "the bursts drained while the R channel was stalled");

    lite_cycle();
    rst_n = 1'b1;
    u_memory.stall = 1'b0;
    u_memory.new_job(u_memory.base, job_tiles);
    u_lite.write_order = 0;
    u_lite.write_now(REG_CTRL, CTRL_START | CTRL_HOLD, 4'hF, response);
    u_lite.write_order = -1;
    check(response == OKAY, "START in the first cycle after the core reset was refused");
    wait_drained(5000);
    read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE, OKAY);

    // with HOLD the job fills both staging halves and deals nothing
    wait_held_fetch(5000);
    load_model(0, 1'b1);
    check(u_memory.bursts_accepted == BURSTS_PER_TILE * (job_tiles < 2 ? job_tiles : 2),
          $sformatf("%0d bursts requested with HOLD set, expected two tiles", u_memory.bursts_accepted));
    check(u_sink.received_count == 0, "records sent with HOLD set before any tile was dealt");
    write_register(REG_CTRL, 32'h0);
    wait_done(200000);
    check_job(0, 1'b0);
  endtask

  // AXI4-Lite reset in mid-job
  task automatic run_lite_reset();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] detections;
    int sent_before;
    int bursts;
    int mismatches;
    watchdog_cycles = 300000;
    power_up();
    open_case("lite_reset");
    load_model(0, 1'b0);
    tile_limit = 2;
    start_job(0, 1'b0);
    tile_limit = 0;
    wait_bursts(BURSTS_PER_TILE + 8, 20000);

    u_lite.ready_stall_percent = 100;
    fork
      u_lite.read(REG_ID, data, read_response);
      begin
        while (u_lite.reads_open == 0)
          lite_cycle();
        repeat (2) lite_cycle();
        lite_rst_n = 1'b0;
      end
    join
    u_lite.ready_stall_percent = 30;
    check(u_lite.aborted, "the read in progress at the AXI4-Lite reset was not abandoned");
    repeat (10) lite_cycle();
    check(irq == 1'b0, "irq is high during the AXI4-Lite reset");

    lite_cycle();
    lite_rst_n = 1'b1;
    u_lite.write_order = 0;
    fork
      u_lite.write_now(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR, 4'hF, write_response);
      u_lite.read_now(REG_IRQ_ENABLE, data, read_response);
    join
    u_lite.write_order = -1;
    check(write_response == OKAY && read_response == OKAY, "access in the first cycle after the reset refused");
    check(data == (STATUS_DONE | STATUS_AXI_ERR),
          $sformatf("IRQ_ENABLE read %h with the write presented in the same cycle, expected the written value", data));

    // the register file is back at its reset values while the job goes on
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_TILE_BASE_LO, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_TILE_BASE_HI, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_TILE_LEVEL, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_STATUS, STATUS_BUSY, 32'hFFFF_FFFF, OKAY);
    sent_before = u_sink.received_count;
    read_register(REG_DETECTIONS, detections);
    check(detections - counters_before[1] >= 32'(sent_before)
          && detections - counters_before[1] <= 32'(u_sink.received_count),
          $sformatf("DETECTIONS reads %0d after the AXI4-Lite reset with %0d to %0d records sent", detections,
                    sent_before, u_sink.received_count));

    // register fields and map edges
    write_register(REG_TILE_BASE_LO, 32'hFFFF_FFFF);
    read_expect(REG_TILE_BASE_LO, 32'hFFFF_F000, 32'hFFFF_FFFF, OKAY);
    write_register(REG_TILE_BASE_HI, 32'hFFFF_FFFF);
    read_expect(REG_TILE_BASE_HI, 32'h0000_00FF, 32'hFFFF_FFFF, OKAY);
    write_register(REG_TILE_COUNT, 32'hFFFF_FFFF);
    read_expect(REG_TILE_COUNT, 32'h0000_FFFF, 32'hFFFF_FFFF, OKAY);
    write_register(REG_TILE_LEVEL, 32'hFFFF_FFFF);
    read_expect(REG_TILE_LEVEL, 32'h0000_000F, 32'hFFFF_FFFF, OKAY);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(REG_IRQ_ENABLE, 32'h0000_000C, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'b0111, SLVERR);
    write_expect(REG_IRQ_ENABLE, 32'h0, 4'b1000, SLVERR);
    read_expect(REG_IRQ_ENABLE, 32'h0000_000C, 32'hFFFF_FFFF, OKAY);
    read_expect(16'h0003, KFD_ID, 32'hFFFF_FFFF, OKAY);
    read_expect(16'h0030, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(16'h0030, 32'h1, 4'hF, SLVERR);
    read_expect(16'h7FFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(MODEL_SCREEN_BASE, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(MODEL_REFINE_BASE + 16'h0104, 32'h0, 32'hFFFF_FFFF, SLVERR);

    // the job started before the reset ends normally and sets DONE in the fresh STATUS
    wait_done(200000);
    check_job(0, 1'b0);

    // job of no tiles
    bursts = u_memory.bursts_accepted;
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_TILE_COUNT, 32'h0);
    write_register(REG_CTRL, CTRL_START);
    repeat (40) lite_cycle();
    read_expect(REG_STATUS, STATUS_DONE, STATUS_BUSY | STATUS_DONE, OKAY);
    check(u_memory.bursts_accepted == bursts, "a job of no tiles requested bursts");
    irq_quiet = 1'b0;
    write_register(REG_IRQ_ENABLE, STATUS_DONE);
    repeat (3) lite_cycle();
    check(irq == 1'b1, "irq is low with DONE set and enabled");

    // DONE stays set across the next START
    set_job(0);
    write_register(REG_TILE_COUNT, 32'h1);
    u_memory.new_job(u_memory.base, 1);
    job_tiles = 1;
    job_expected = u_sink.expected_tile_records(1'b0, 0);
    write_register(REG_CTRL, CTRL_START);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_DONE, STATUS_BUSY | STATUS_DONE, OKAY);
    write_register(REG_STATUS, STATUS_DONE);
    repeat (3) lite_cycle();
    check(irq == 1'b0, "irq stays high after DONE was cleared");
    irq_quiet = 1'b1;
    job_running = 1'b1;
    wait_done(100000);
    u_sink.compare(1'b0, 0, 0, 1'b0, mismatches);
    check(u_sink.received_count == job_expected,
          $sformatf("%0d records from tile 0 alone, expected %0d", u_sink.received_count, job_expected));
  endtask

  // core and AXI4-Lite resets together
  task automatic run_both_reset();
    logic [31:0] data;
    logic [1:0] response;
    longint deadline;
    watchdog_cycles = 300000;
    power_up();
    open_case("both_reset");
    load_model(0, 1'b0);
    start_job(0, 1'b0);
    wait_bursts(BURSTS_PER_TILE + 4, 20000);
    u_memory.ar_block = 1'b1;
    deadline = cycle + 2000;
    while (!m_axi_arvalid && cycle < deadline)
      @(posedge clk);
    $display("resets with ARVALID %0d and %0d bursts outstanding", m_axi_arvalid, u_memory.outstanding);

    lite_cycle();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (4) lite_cycle();
    u_memory.ar_block = 1'b0;
    repeat (8) lite_cycle();
    check_partial_records();

    lite_cycle();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    u_memory.new_job(u_memory.base, job_tiles);
    u_lite.read_now(REG_STATUS, data, response);
    check(response == OKAY && (data & (STATUS_BUSY | STATUS_DONE | STATUS_IDLE)) == 32'h0,
          $sformatf("STATUS read %h (response %0d) in the first cycle after both resets", data, response));
    wait_drained(5000);
    read_expect(REG_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, OKAY);
    check_counters_clear();
    write_register(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR);
    load_model(0, 1'b1);
    tile_limit = 1;
    run_job(0, 200000);
    tile_limit = 0;

    // full power-up in mid-job
    start_job(0, 1'b0);
    wait_bursts(BURSTS_PER_TILE + 4, 20000);
    u_memory.stall = 1'b1;
    wait_outstanding(5000);
    $display("power-up with %0d bursts outstanding", u_memory.outstanding);
    lite_cycle();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    repeat (2) lite_cycle();
    test_mode = 1'b1;
    repeat (4) lite_cycle();
    test_mode = 1'b0;
    repeat (2) lite_cycle();
    u_memory.stall = 1'b0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    repeat (8) lite_cycle();
    check(u_memory.outstanding == 0, "bursts outstanding after the NoC reset");
    read_expect(REG_ID, KFD_ID, 32'hFFFF_FFFF, OKAY);
    check_counters_clear();
    write_register(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR);
    load_model(0, 1'b0);
    tile_limit = 1;
    run_job(0, 200000);
  endtask

  // model loads under HOLD
  task automatic run_model_load();
    int records_at_idle;
    int tiles_on_a;
    int polls;
    int mismatches;
    logic [31:0] status;
    watchdog_cycles = 300000;
    power_up();
    open_case("model_load");
    write_register(REG_CTRL, CTRL_HOLD);
    wait_idle(200);
    tile_limit = 3;
    start_job(0, 1'b1);
    wait_held_fetch(5000);
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_IDLE, 32'hFFFF_FFFF, OKAY);
    load_partition(0, 1'b0, 1'b0);
    load_partition(0, 1'b1, 1'b0);
    check(u_memory.bursts_accepted == BURSTS_PER_TILE * (job_tiles < 2 ? job_tiles : 2),
          $sformatf("%0d bursts requested with HOLD set, expected two tiles", u_memory.bursts_accepted));

    // a partial strobe is refused even while IDLE
    write_expect(MODEL_SCREEN_BASE + 16'(4 * CFG_STAGE_COUNT), 32'h0, 4'b0111, SLVERR);
    write_expect(MODEL_REFINE_BASE + 16'(4 * CFG_STAGE_COUNT), 32'h0, 4'b1110, SLVERR);
    write_register(REG_CTRL, 32'h0);

    // refused while the job runs
    write_expect(MODEL_SCREEN_BASE + 16'(4 * CFG_STAGE_COUNT), 32'h0, 4'hF, SLVERR);
    write_expect(MODEL_REFINE_BASE + 16'(4 * CFG_STAGE_COUNT), 32'h0, 4'hF, SLVERR);
    for (int k = 0; k < 8; k++)
      write_expect(MODEL_SCREEN_BASE + 16'(4 * k), 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_expect(MODEL_SCREEN_BASE, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(REG_STATUS, STATUS_BUSY, 32'hFFFF_FFFF, OKAY);

    // START while BUSY is ignored, and its HOLD takes effect while tile 0 is still in its coarse windows
    write_register(REG_CTRL, CTRL_START | CTRL_HOLD);
    read_expect(REG_CTRL, CTRL_HOLD, 32'hFFFF_FFFF, OKAY);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end
    while (!status[0] && polls < 20000);
    check(status[0] == 1'b1, "IDLE never rose after HOLD");
    check(status[1] == 1'b1, "the job ended while HOLD was set");
    repeat (50) @(posedge clk);
    records_at_idle = u_sink.received_count;
    check(u_sink.expected_tile_records(1'b0, 0) > 0, "the case gives tile 0 no record under model A");
    check(u_sink.tile_records_range(0, 0, records_at_idle) == u_sink.expected_tile_records(1'b0, 0),
          $sformatf("IDLE rose with %0d of tile 0's %0d records sent", u_sink.tile_records_range(0, 0, records_at_idle),
                    u_sink.expected_tile_records(1'b0, 0)));
    $display("IDLE after %0d polls with %0d records sent", polls, records_at_idle);

    load_partition(1, 1'b0, 1'b0);
    load_partition(1, 1'b1, 1'b0);
    write_register(REG_CTRL, 32'h0);
    job_expected = 0;
    wait_done(200000);

    // tiles finished before IDLE ran on model A, every other tile on model B
    u_sink.load_expected($sformatf("%s/job1_expected.hex", case_dir), job_word(1, 7), 1'b1);
    tiles_on_a = 0;
    for (int tile = 0; tile < job_tiles; tile++) begin
      if (u_sink.tile_records_range(tile, 0, records_at_idle) > 0) begin
        tiles_on_a++;
        u_sink.compare_range(1'b0, tile, tile, 1'b0, 0, records_at_idle, 1'b0, mismatches);
        check(u_sink.tile_records_range(tile, records_at_idle, u_sink.received_count) == 0,
              $sformatf("tile %0d sent records both before and after the reload", tile));
      end
      else if (u_sink.tile_records_range(tile, records_at_idle, u_sink.received_count) > 0
               || u_sink.expected_tile_records(1'b1, tile) > 0) begin
        u_sink.compare_range(1'b1, tile, tile, 1'b0, records_at_idle, u_sink.received_count, 1'b0, mismatches);
      end
    end
    u_sink.check_rules();
    $display("reloaded job: %0d tiles on model A, %0d on model B", tiles_on_a, job_tiles - tiles_on_a);

    // the next job runs on model B alone
    tile_limit = 1;
    start_job(1, 1'b0);
    wait_done(200000);
    check_job(1, 1'b0);
  endtask

  // back-pressure and AXI errors
  logic stalls_running = 1'b0;

  always @(posedge clk)
    if (stalls_running) begin
      if (!u_memory.stall && $urandom_range(999) == 0)
        u_memory.stall = 1'b1;
      else if (u_memory.stall && $urandom_range(499) == 0)
        u_memory.stall = 1'b0;
    end

  task automatic run_backpressure();
    watchdog_cycles = 400000;
    power_up();
    image_base = 40'hFF_FFFF_D000;
    open_case("backpressure");
    write_register(REG_IRQ_ENABLE, STATUS_DONE);
    load_model(0, 1'b0);
    u_memory.latency_max = 200;
    u_memory.gap_percent = 30;
    u_memory.ar_stall_percent = 40;
    u_memory.error_resp_burst = BURSTS_PER_TILE + 3;
    u_memory.error_id_burst = 2 * BURSTS_PER_TILE + 9;
    u_sink.ready_percent = 60;
    u_sink.stall_percent = 1;
    u_sink.stall_max = 2500;
    stalls_running = 1'b1;
    tile_limit = 4;
    start_job(0, 1'b0);
    wait_beats((BURSTS_PER_TILE + 4) * BURST_BEATS, 40000);
    repeat (10) lite_cycle();
    read_expect(REG_STATUS, STATUS_BUSY | STATUS_AXI_ERR, STATUS_BUSY | STATUS_AXI_ERR | STATUS_DONE, OKAY);
    check(irq == 1'b0, "irq is high for AXI_ERR, which is not enabled");
    write_register(REG_STATUS, STATUS_AXI_ERR);
    read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_AXI_ERR | STATUS_DONE, OKAY);
    wait_beats((2 * BURSTS_PER_TILE + 10) * BURST_BEATS, 100000);
    wait_done_error(300000);
    stalls_running = 1'b0;
    u_memory.stall = 1'b0;
    check_job(0, 1'b0);
    $display("det_ready was held low for %0d cycles", u_sink.stalled_cycles);

    irq_quiet = 1'b0;
    write_register(REG_IRQ_ENABLE, STATUS_AXI_ERR);
    repeat (3) lite_cycle();
    check(irq == 1'b1, "irq is low with AXI_ERR set and enabled");
    write_register(REG_STATUS, STATUS_AXI_ERR);
    repeat (3) lite_cycle();
    check(irq == 1'b0, "irq stays high after AXI_ERR was cleared");
    read_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_AXI_ERR | STATUS_DONE, OKAY);
    irq_quiet = 1'b1;
  endtask

  // job end with AXI_ERR set
  task automatic wait_done_error(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!irq && cycle < deadline)
      lite_cycle();
    irq_quiet = 1'b0;
    job_running = 1'b0;
    check(irq == 1'b1, $sformatf("no interrupt within %0d cycles", limit));
    check(u_sink.received_count >= job_expected,
          $sformatf("DONE with %0d of %0d records sent", u_sink.received_count, job_expected));
    read_expect(REG_STATUS, STATUS_DONE | STATUS_AXI_ERR, STATUS_BUSY | STATUS_DONE | STATUS_AXI_ERR, OKAY);
    write_register(REG_STATUS, STATUS_DONE);
    repeat (2) lite_cycle();
    irq_quiet = 1'b1;
    read_expect(REG_STATUS, STATUS_AXI_ERR, STATUS_BUSY | STATUS_DONE | STATUS_AXI_ERR, OKAY);
  endtask

  // NoC reset alone
  task automatic run_noc_reset();
    logic [31:0] detections;
    logic [1:0] response;
    logic [31:0] data;
    int sent;
    watchdog_cycles = 200000;
    power_up();
    open_case("both_reset");
    load_model(0, 1'b0);
    start_job(0, 1'b0);
    wait_bursts(BURSTS_PER_TILE + 4, 20000);
    u_memory.stall = 1'b1;
    wait_outstanding(5000);
    $display("noc reset with %0d bursts outstanding", u_memory.outstanding);

    lite_cycle();
    noc_rst_n = 1'b0;
    u_sink.hold_low = 1'b1;
    repeat (6) lite_cycle();
    irq_quiet = 1'b0;
    read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE, OKAY);
    read_expect(REG_TILE_COUNT, 32'(job_tiles), 32'hFFFF_FFFF, OKAY);
    sent = u_sink.received_count;
    read_register(REG_DETECTIONS, detections);
    check(detections == 32'(sent),
          $sformatf("DETECTIONS %0d during the NoC reset, %0d records sent", detections, sent));
    u_memory.stall = 1'b0;

    // the NoC answers at once after release
    lite_cycle();
    noc_rst_n = 1'b1;
    u_lite.read_now(REG_ID, data, response);
    check(response == OKAY && data == KFD_ID, "ID read in the first cycle after the NoC reset failed");
    repeat (300) @(posedge clk);

    // a core reset ends the job, with nothing of the lost bursts to drain. HOLD must survive it.
    write_register(REG_CTRL, CTRL_HOLD);
    lite_cycle();
    rst_n = 1'b0;
    repeat (8) lite_cycle();
    u_sink.hold_low = 1'b0;
    read_expect(REG_STATUS, 32'h0, STATUS_IDLE | STATUS_BUSY, OKAY);
    lite_cycle();
    rst_n = 1'b1;
    wait_drained(3000);
    read_expect(REG_CTRL, CTRL_HOLD, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, OKAY);
    check_counters_clear();
    load_model(0, 1'b1);
    tile_limit = 1;
    run_job(0, 200000);
  endtask

  // reset behind closed clock gates
  localparam int PROBE_TREE = EARLY_TREES - 1;
  localparam int RIGHT_SCORE = 100;
  localparam int LEFT_SCORE = 30;
  localparam int PROBE_STAGES = 3;
  localparam int ORIGINS = ORIGIN_MAX + 1;
  localparam int LATE_TREE = 0;
  localparam int LATE_SCORE = 20;
  localparam int LATE_DROP_SCORE = -4000;

  function automatic logic [7:0] tile_pixel(input int x, input int y);
    logic [DATA_BITS-1:0] word;
    word = u_memory.image[int'(longint'(AXI_ADDR_BITS'(u_memory.base - image_base)) >>> 4) + 4 * y + x / 16];
    return word[8 * (x % 16) +: 8];
  endfunction

  // window origins of one tile that pass the probe tree, as the dealer issues them: coarse origins, then fine
  // origins next to a coarse hit. Each pass is one loop over all 1,681 origins, because Verilator unrolls loops of
  // up to 64 steps, and nested loops of 41 made this run over half of the bench's C++ and most of its build time.
  function automatic int probe_survivors(input int threshold, output bit pass [ORIGINS][ORIGINS]);
    bit hit [ORIGINS][ORIGINS];
    int count;
    count = 0;
    for (int origin = 0; origin < ORIGINS * ORIGINS; origin++) begin
      int x;
      int y;
      x = origin % ORIGINS;
      y = origin / ORIGINS;
      pass[y][x] = 1'b0;
      hit[y][x] = x % COARSE_STEP == 0 && y % COARSE_STEP == 0
                  && int'(tile_pixel(x, y)) - int'(tile_pixel(x + 1, y)) >= threshold;
    end
    for (int origin = 0; origin < ORIGINS * ORIGINS; origin++) begin
      int x;
      int y;
      bit issued;
      x = origin % ORIGINS;
      y = origin / ORIGINS;
      issued = x % COARSE_STEP == 0 && y % COARSE_STEP == 0;
      for (int hy = y - 2; hy <= y + 2; hy++)
        for (int hx = x - 2; hx <= x + 2; hx++)
          if (hy >= 0 && hy <= ORIGIN_MAX && hx >= 0 && hx <= ORIGIN_MAX && hit[hy][hx])
            issued = 1'b1;
      if (x % FINE_STEP == 0 && y % FINE_STEP == 0 && issued
          && int'(tile_pixel(x, y)) - int'(tile_pixel(x + 1, y)) >= threshold) begin
        pass[y][x] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_gate_reset();
    logic [1:0] response;
    logic [DATA_BITS-1:0] record;
    logic [255:0] tree;
    logic [34:0] node;
    logic [LEAF_BITS-1:0] leaf;
    logic [31:0] counters [4];
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    bit pass [ORIGINS][ORIGINS];
    longint deadline;
    longint latency;
    longint presented;
    int threshold;
    int survivors;
    int index;
    int mismatches;
    int refused;
    int held;
    watchdog_cycles = 200000;
    power_up();
    open_case("gate_reset");
    load_model(0, 1'b0);
    tile_limit = 1;
    run_job(0, 200000);
    repeat (500) @(posedge clk);

    lite_cycle();
    rst_n = 1'b0;
    repeat (8) lite_cycle();
    u_memory.new_job(u_memory.base, 1);
    irq_quiet = 1'b1;
    job_running = 1'b1;

    // the held job fetches its tile in the first cycle after release and deals nothing
    lite_cycle();
    rst_n = 1'b1;
    u_lite.write_order = 0;
    u_lite.write_now(REG_CTRL, CTRL_START | CTRL_HOLD, 4'hF, response);
    check(response == OKAY, "START in the first cycle after the core reset was refused");
    wait_bursts(BURSTS_PER_TILE, 5000);
    deadline = cycle + 2000;
    while (u_memory.outstanding > 0 && cycle < deadline)
      @(posedge clk);
    wait_idle(2000);

    // ones in node word 0 of kfd_refine's staging register, which the next core reset must clear
    write_register(MODEL_REFINE_BASE + 16'(4 * (CFG_NODE_BASE + 8 * LATE_TREE)), 32'hFFFF_FFFF);

    // A core reset that takes effect at the edge where a model write is taken must still clear that write. The
    // write's latency is measured on the write before it, and a reset pulse shorter than a cycle then reaches its
    // third edge exactly there.
    write_register(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR);
    lite_cycle();
    u_lite.write_now(REG_IRQ_ENABLE, STATUS_DONE | STATUS_AXI_ERR, 4'hF, response);
    latency = u_lite.address_taken_edge - u_lite.address_presented;
    check(latency >= 3, $sformatf("a write was taken %0d cycles after it was presented, too soon to place a reset",
          latency));
    lite_cycle();
    presented = u_lite.edges;
    fork
      u_lite.write_now(MODEL_SCREEN_BASE + 16'(4 * CFG_SHAPE_BASE), 32'h0000_2828, 4'hF, response);
      begin
        while (u_lite.edges < presented + latency - 3) begin
          @(posedge clk);
          #(high_ns);
        end
        rst_n = 1'b0;
        #(low_ns / 2.0);
        rst_n = 1'b1;
      end
    join
    u_lite.write_order = -1;
    check(u_lite.address_taken_edge == presented + latency,
          $sformatf("the model write was taken at edge %0d, not at edge %0d where the core reset took effect",
                    u_lite.address_taken_edge, presented + latency));
    $display("model write taken at the edge where the core reset took effect, response %0d", response);

    // the reset ended the held job, and HOLD stays set
    repeat (8) lite_cycle();
    read_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, OKAY);
    read_expect(REG_CTRL, CTRL_HOLD, 32'hFFFF_FFFF, OKAY);
    wait_idle(2000);

    // The screening engines get one probe tree on top of the cleared registers. Only node words 2, 3 and 7 of the
    // tree are written, so its nodes 0, 1 and 3 to 6 come from the cleared staging register and always branch right.
    // Node 2 compares the pixel at the window origin with the one to its right, so a window ends in leaf 7 or 5.
    // Three stages run the same tree, and the last threshold has bit 8 set and passes leaf 7 alone.
    threshold = -256;
    do begin
      threshold++;
      survivors = probe_survivors(threshold, pass);
    end
    while (survivors > 48 && threshold < 255);
    check(survivors > 16 && survivors <= 48, $sformatf("the tile gives %0d windows at threshold %0d", survivors,
          threshold));
    node = '0;
    node[NODE_P0_LANDMARK_LSB +: 3] = 3'd5;
    node[NODE_P1_LANDMARK_LSB +: 3] = 3'd5;
    node[NODE_P1_DX_LSB +: 5] = 5'd1;
    node[NODE_THRESHOLD_LSB +: 9] = 9'(threshold);
    tree = '0;
    tree[2 * NODE_BITS +: NODE_BITS] = node;
    for (int k = 2; k <= 7; k += (k == 3) ? 4 : 1) begin
      addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * (CFG_NODE_BASE + 8 * PROBE_TREE + k)));
      values.push_back(tree[32 * k +: 32]);
    end
    for (int right = 0; right < 2; right++) begin
      leaf = '0;
      leaf[LEAF_SCORE_LSB +: LEAF_SCORE_BITS] = LEAF_SCORE_BITS'(right ? RIGHT_SCORE : LEFT_SCORE);
      for (int j = 0; j < LANDMARKS; j++) begin
        leaf[LEAF_OFFSET_LSB + 10 * j +: OFFSET_BITS] = OFFSET_BITS'(right ? j + 1 : 0);
        leaf[LEAF_OFFSET_LSB + 10 * j + 5 +: OFFSET_BITS] = OFFSET_BITS'(right ? 2 : 0);
      end
      for (int k = 0; k < 2; k++) begin
        addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * (CFG_LEAF_BASE + 2 * (8 * PROBE_TREE + (right ? 7 : 5)) + k)));
        values.push_back(leaf[32 * k +: 32]);
      end
    end
    for (int stage = 0; stage < PROBE_STAGES; stage++) begin
      addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * (CFG_STAGE_BASE + 4 * stage + STAGE_FIRST)));
      values.push_back(32'(PROBE_TREE));
      addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * (CFG_STAGE_BASE + 4 * stage + STAGE_COUNT)));
      values.push_back(32'h1);
      addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * (CFG_STAGE_BASE + 4 * stage + STAGE_THRESHOLD)));
      values.push_back(stage == PROBE_STAGES - 1 ? 32'(PROBE_STAGES * RIGHT_SCORE) : 32'h003F_FC18);
    end
    addresses.push_back(MODEL_SCREEN_BASE + 16'(4 * CFG_STAGE_COUNT));
    values.push_back(32'(PROBE_STAGES));

    // kfd_refine gets one stage of a tree whose node word 0 is left out, so node 0 compares landmark 0 with itself
    // against a threshold of 0 from the cleared staging register and branches right, as nodes 2 and 6 do. Every
    // window then takes leaf 7. The ones written before the reset would send it to leaf 3, which drops it.
    for (int k = 1; k < 8; k++) begin
      addresses.push_back(MODEL_REFINE_BASE + 16'(4 * (CFG_NODE_BASE + 8 * LATE_TREE + k)));
      values.push_back(32'h0);
    end
    for (int right = 0; right < 2; right++) begin
      leaf = '0;
      leaf[LEAF_SCORE_LSB +: LEAF_SCORE_BITS] = LEAF_SCORE_BITS'(right ? LATE_SCORE : LATE_DROP_SCORE);
      for (int j = 0; j < LANDMARKS; j++) begin
        leaf[LEAF_OFFSET_LSB + 10 * j +: OFFSET_BITS] = OFFSET_BITS'(right ? 2 * j + 1 : 0);
        leaf[LEAF_OFFSET_LSB + 10 * j + 5 +: OFFSET_BITS] = OFFSET_BITS'(right ? 3 : 0);
      end
      for (int k = 0; k < 2; k++) begin
        addresses.push_back(MODEL_REFINE_BASE + 16'(4 * (CFG_LEAF_BASE + 2 * (8 * LATE_TREE + (right ? 7 : 3)) + k)));
        values.push_back(leaf[32 * k +: 32]);
      end
    end
    addresses.push_back(MODEL_REFINE_BASE + 16'(4 * (CFG_STAGE_BASE + STAGE_FIRST)));
    values.push_back(32'(LATE_TREE));
    addresses.push_back(MODEL_REFINE_BASE + 16'(4 * (CFG_STAGE_BASE + STAGE_COUNT)));
    values.push_back(32'h1);
    addresses.push_back(MODEL_REFINE_BASE + 16'(4 * (CFG_STAGE_BASE + STAGE_THRESHOLD)));
    values.push_back(32'h0);
    addresses.push_back(MODEL_REFINE_BASE + 16'(4 * CFG_STAGE_COUNT));
    values.push_back(32'h1);
    u_lite.write_stream(addresses, values, refused);
    check(refused == 0, $sformatf("%0d of the probe model writes refused", refused));

    // every passing window becomes a record of its own, since kfd_refine keeps MERGE_DIST and MIN_COUNT at 0. One
    // loop over all origins, as in probe_survivors.
    u_sink.clear();
    index = 0;
    for (int origin = 0; origin < ORIGINS * ORIGINS; origin++) begin
      int x;
      int y;
      x = origin % ORIGINS;
      y = origin / ORIGINS;
      if (pass[y][x]) begin
        record = '0;
        record[DET_LEVEL_LSB +: 4] = 4'(job_word(0, 2));
        record[DET_COUNT_LSB +: 6] = 6'd1;
        record[DET_SCORE_LSB +: SCORE_BITS] = SCORE_BITS'(PROBE_STAGES * RIGHT_SCORE + LATE_SCORE);
        record[DET_X_LSB +: 8] = 8'(4 * x);
        record[DET_Y_LSB +: 8] = 8'(4 * y);
        for (int j = 0; j < LANDMARKS; j++) begin
          record[DET_LANDMARK_LSB + 12 * j +: 6] = 6'((PROBE_STAGES * (j + 1) + 2 * j + 1) / 2);
          record[DET_LANDMARK_LSB + 12 * j + 6 +: 6] = 6'((PROBE_STAGES * 2 + 3) / 2);
        end
        u_sink.set_expected(1'b0, index, record);
        index++;
      end
    end
    job_tiles = 1;
    job_expected = survivors;
    read_counters(counters_before);
    u_memory.new_job(u_memory.base, 1);
    write_register(REG_CTRL, CTRL_START);

    // det_ready is held low for a while after the first evictions, so that later ones meet a full output
    deadline = cycle + 60000;
    while (u_sink.received_count < 4 && cycle < deadline)
      @(posedge clk);
    u_sink.hold_low = 1'b1;
    repeat (2500) @(posedge clk);
    held = u_sink.received_count;
    read_counters(counters);
    check(counters[1] == 32'(held), $sformatf("DETECTIONS %0d with det_ready low after %0d records", counters[1],
          held));
    u_sink.hold_low = 1'b0;
    wait_done(60000);

    // single-window clusters, so exactly the windows beyond the tile's eight clusters are evicted
    u_sink.compare(1'b0, 0, 0, 1'b1, mismatches);
    u_sink.check_rules();
    check(u_sink.received_count == survivors, $sformatf("%0d records, expected %0d", u_sink.received_count,
          survivors));
    check(u_sink.evicted_count() == survivors - 8, $sformatf("%0d of %0d records evicted, expected %0d",
          u_sink.evicted_count(), survivors, survivors - 8));
    read_counters(counters);
    check(counters[0] - counters_before[0] == 32'h1, $sformatf("TILES_DONE rose by %0d, expected 1",
          counters[0] - counters_before[0]));
    check(counters[1] - counters_before[1] == 32'(survivors), $sformatf("DETECTIONS rose by %0d, expected %0d",
          counters[1] - counters_before[1], survivors));
    check(counters[2] - counters_before[2] == 32'(survivors - 8), $sformatf("EVICTIONS rose by %0d, expected %0d",
          counters[2] - counters_before[2], survivors - 8));
    check(counters[3] == counters_before[3], $sformatf("MERGE_DROPS rose by %0d, expected 0",
          counters[3] - counters_before[3]));
    $display("probe tree at threshold %0d: %0d records, %0d of them taken before det_ready was held low, at cycle %0d",
             threshold, survivors, held, cycle);
  endtask

endmodule
