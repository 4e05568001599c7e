module kfd_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kfd_pkg::*;

  // a reset acts at the third rising edge of its clock after the pin falls
  localparam int RESET_EDGES = 3;
  localparam int POWER_UP_CYCLES = 32;
  localparam int IDLE_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic noc_rst_n;
  logic test_mode;
  logic scan_en;
  logic [ALL_CHAINS-1:0] scan_in;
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

  // clocks, lite_clk rising with every other rising edge of clk
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #0.472;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #0.471;
      clk = 1'b0;
    end
  end

  // The self-test leaves the det_ port's copy of the core reset unknown, as a
  // broken reset connection would, so the check below must fail on det_valid.
  string inject = "";

  initial begin
    if ($value$plusargs("inject=%s", inject)) begin
      if (inject == "det_reset")
        force dut.u_det_port.rst_n = 1'bx;
      else
        $fatal(1, "unknown +inject=%s", inject);
      $display("four-state: injecting an unknown reset into %s", inject);
    end
  end

  // control outputs
  int clk_edges = 0;
  int lite_edges = 0;
  int unknown_count = 0;
  int early_unknown_count = 0;
  int last_unknown_clk_edge = 0;
  int last_unknown_lite_edge = 0;

  task automatic expect_known(input string name, input logic [DATA_BITS-1:0] value, input bit lite_domain);
    if (!$isunknown(value))
      return;

    if (lite_domain)
      last_unknown_lite_edge = lite_edges;
    else
      last_unknown_clk_edge = clk_edges;

    if ((lite_domain ? lite_edges : clk_edges) < RESET_EDGES) begin
      early_unknown_count++;
      return;
    end
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("four-state: %s unknown (%0h) after clk edge %0d, lite_clk edge %0d", name, value, clk_edges,
               lite_edges);
  endtask

  // Outputs are sampled at each rising edge of clk before the edge updates
  // them, so the sample at edge n shows the state after edge n-1.
  always @(posedge clk) begin
    // clk domain
    expect_known("m_axi_arvalid", m_axi_arvalid, 1'b0);
    expect_known("m_axi_rready", m_axi_rready, 1'b0);
    expect_known("det_valid", det_valid, 1'b0);
    expect_known("scan_out", scan_out, 1'b0);
    if (m_axi_arvalid === 1'b1) begin
      expect_known("m_axi_arid", m_axi_arid, 1'b0);
      expect_known("m_axi_araddr", m_axi_araddr, 1'b0);
      expect_known("m_axi_arlen", m_axi_arlen, 1'b0);
      expect_known("m_axi_arsize", m_axi_arsize, 1'b0);
      expect_known("m_axi_arburst", m_axi_arburst, 1'b0);
    end
    if (det_valid === 1'b1)
      expect_known("det_data", det_data, 1'b0);

    // lite_clk domain
    expect_known("s_axil_awready", s_axil_awready, 1'b1);
    expect_known("s_axil_wready", s_axil_wready, 1'b1);
    expect_known("s_axil_bvalid", s_axil_bvalid, 1'b1);
    expect_known("s_axil_arready", s_axil_arready, 1'b1);
    expect_known("s_axil_rvalid", s_axil_rvalid, 1'b1);
    expect_known("irq", irq, 1'b1);
    if (s_axil_bvalid === 1'b1)
      expect_known("s_axil_bresp", s_axil_bresp, 1'b1);
    if (s_axil_rvalid === 1'b1) begin
      expect_known("s_axil_rresp", s_axil_rresp, 1'b1);
      expect_known("s_axil_rdata", s_axil_rdata, 1'b1);
    end

    if (lite_clk)
      lite_edges++;
    clk_edges++;

    if (clk_edges > WATCHDOG_CYCLES) begin
      $display("FOUR-STATE FAIL watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
      $fatal(1, "watchdog");
    end
  end

  // register reads, driven after the falling edge of clk in a lite_clk cycle
  int read_errors = 0;

  task automatic lite_cycle();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;

    lite_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;

    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (s_axil_arready === 1'b1)
        break;
      waited++;
      if (waited > 50) begin
        $display("FOUR-STATE FAIL no arready for address %h", address);
        $fatal(1, "no arready");
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;

    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (s_axil_rvalid === 1'b1)
        break;
      waited++;
      if (waited > 50) begin
        $display("FOUR-STATE FAIL no rvalid for address %h", address);
        $fatal(1, "no rvalid");
      end
    end
    value = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic [1:0] response;

    read_register(address, value, response);
    $display("four-state: %s reads %h, response %b", name, value, response);
    if (value !== expected || response !== 2'b00) begin
      $display("four-state: %s should read %h with response 00", name, expected);
      read_errors++;
    end
  endtask

  // power-up, idle, register reads
  initial begin
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axi_arready = 1'b1;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    det_ready = 1'b1;

    repeat (POWER_UP_CYCLES) @(posedge clk);
    lite_cycle();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    $display("four-state: resets released after clk edge %0d", clk_edges);

    repeat (IDLE_CYCLES) @(posedge clk);
    expect_register("ID", REG_ID, KFD_ID);
    expect_register("STATUS", REG_STATUS, 32'h0);
    repeat (20) @(posedge clk);

    $display("four-state: %0d clk edges, %0d unknown samples before the resets acted", clk_edges,
             early_unknown_count);
    $display("four-state: last unknown clk outputs after clk edge %0d, lite_clk outputs after lite_clk edge %0d",
             last_unknown_clk_edge, last_unknown_lite_edge);
    if (unknown_count == 0 && read_errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown output samples, %0d wrong register reads", unknown_count, read_errors);
    $fatal(1, "four-state check failed");
  end

endmodule
