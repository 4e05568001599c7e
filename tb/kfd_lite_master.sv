module kfd_lite_master #(
  parameter int RESET_SETTLE = 3
)
(
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  output logic [15:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [15:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,

  output int          errors
);

  // high phase of clk, set by the bench with its clock
  real clk_high_ns = 0.0;

  // response ready stalls
  int ready_stall_percent = 30;
  int accesses = 0;
  // phase order of a write (-1 random, 0 together)
  int write_order = -1;
  logic enabled = 1'b0;
  logic aborted = 1'b0;

  // rising edges of clk, and those at which the last write address was presented and taken
  longint edges = 0;
  longint address_presented = 0;
  longint address_taken_edge = 0;

  int reset_cycles = 0;
  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;
  logic b_held = 1'b0;
  logic r_held = 1'b0;
  logic [1:0] b_resp_held;
  logic [31:0] r_data_held;
  logic [1:0] r_resp_held;

  initial begin
    errors = 0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL axi4-lite at %0.3f ns: %s", $realtime, message);
    errors = errors + 1;
  endtask

  // tasks run between edges, at the falling edge of clk that follows a rising edge of lite_clk. They drive and
  // sample there, because a task resumed at a rising edge can see or disturb values of that same edge. Every
  // output of the slave comes from a lite_clk flop, so it is settled at that point for the whole lite_clk cycle.
  // The falling edge is reached by a delay of the high phase. Any wait on the falling edge itself gives Verilator
  // an extra evaluation pass at every falling edge of a run, which cost about 5% of the bench's run time.
  task automatic next_cycle();
    @(posedge lite_clk);
    #(clk_high_ns);
  endtask

  task automatic write_now(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int order;
    logic taken;
    order = write_order < 0 ? $urandom_range(2) : write_order;
    aborted = 1'b0;
    fork
      begin
        logic address_taken;
        if (order == 2)
          next_cycle();
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        address_presented = edges;
        do begin
          address_taken = s_axil_awready;
          if (!lite_rst_n)
            aborted = 1'b1;
          next_cycle();
        end
        while (!address_taken && !aborted);
        address_taken_edge = edges;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 16'($urandom);
      end
      begin
        logic data_taken;
        if (order == 1)
          next_cycle();
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        do begin
          data_taken = s_axil_wready;
          if (!lite_rst_n)
            aborted = 1'b1;
          next_cycle();
        end
        while (!data_taken && !aborted);
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
    join
    response = 2'b11;
    s_axil_bready = $urandom_range(99) >= ready_stall_percent;
    while (!aborted) begin
      taken = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      if (!lite_rst_n)
        aborted = 1'b1;
      next_cycle();
      if (taken)
        break;
      s_axil_bready = $urandom_range(99) >= ready_stall_percent;
    end
    s_axil_bready = 1'b0;
    accesses = accesses + 1;
  endtask

  task automatic read_now(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic taken;
    aborted = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      taken = s_axil_arready;
      if (!lite_rst_n)
        aborted = 1'b1;
      next_cycle();
    end
    while (!taken && !aborted);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 16'($urandom);
    data = '0;
    response = 2'b11;
    s_axil_rready = $urandom_range(99) >= ready_stall_percent;
    while (!aborted) begin
      taken = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      if (!lite_rst_n)
        aborted = 1'b1;
      next_cycle();
      if (taken)
        break;
      s_axil_rready = $urandom_range(99) >= ready_stall_percent;
    end
    s_axil_rready = 1'b0;
    accesses = accesses + 1;
  endtask

  // A run of writes with the next address and data presented while the response of the one before is still
  // due, so that the slave is never left waiting for the master. Every response is taken at once.
  task automatic write_stream(input logic [15:0] addresses [$], input logic [31:0] values [$], output int refused);
    int presented;
    int answered;
    logic address_done;
    logic data_done;
    refused = 0;
    presented = 0;
    answered = 0;
    address_done = 1'b1;
    data_done = 1'b1;
    aborted = 1'b0;
    next_cycle();
    s_axil_bready = 1'b1;
    while (answered < addresses.size() && !aborted) begin
      logic address_taken;
      logic data_taken;
      logic response_taken;
      logic [1:0] response;
      if (address_done && data_done && presented < addresses.size()) begin
        s_axil_awaddr = addresses[presented];
        s_axil_awvalid = 1'b1;
        s_axil_wdata = values[presented];
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        presented++;
      end
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      if (!lite_rst_n)
        aborted = 1'b1;
      next_cycle();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 16'($urandom);
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
        data_done = 1'b1;
      end
      if (response_taken) begin
        answered++;
        accesses = accesses + 1;
        if (response != 2'b00)
          refused++;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    next_cycle();
    write_now(address, data, strobe, response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    next_cycle();
    read_now(address, data, response);
  endtask

  always @(posedge clk)
    edges <= edges + 1;

  // protocol checks
  always @(posedge lite_clk) begin
    if (!lite_rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;

    if (enabled && reset_cycles > RESET_SETTLE) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("a ready is high while lite_rst_n is asserted");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("BVALID or RVALID is high while lite_rst_n is asserted");
    end

    if (!lite_rst_n) begin
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end
    else begin
      if (b_held && (!s_axil_bvalid || s_axil_bresp != b_resp_held))
        fail("BVALID or BRESP changed before BREADY");
      if (r_held && (!s_axil_rvalid || s_axil_rdata != r_data_held || s_axil_rresp != r_resp_held))
        fail("RVALID, RDATA or RRESP changed before RREADY");

      if (s_axil_bvalid && (addresses_open == 0 || data_open == 0))
        fail("BVALID before both the write address and the write data were accepted");
      if (s_axil_rvalid && reads_open == 0)
        fail("RVALID with no read address accepted");

      if (s_axil_awvalid && s_axil_awready)
        addresses_open = addresses_open + 1;
      if (s_axil_wvalid && s_axil_wready)
        data_open = data_open + 1;
      if (s_axil_arvalid && s_axil_arready)
        reads_open = reads_open + 1;
      if (s_axil_bvalid && s_axil_bready) begin
        addresses_open = addresses_open - 1;
        data_open = data_open - 1;
      end
      if (s_axil_rvalid && s_axil_rready)
        reads_open = reads_open - 1;

      b_held = s_axil_bvalid && !s_axil_bready;
      b_resp_held = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_data_held = s_axil_rdata;
      r_resp_held = s_axil_rresp;
    end
  end

endmodule
