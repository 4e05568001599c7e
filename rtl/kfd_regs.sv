module kfd_regs
  import kfd_pkg::*;
(
  input  logic                     lite_clk,
  input  logic                     rst_n,

  input  logic [15:0]              s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [15:0]              s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic                     irq,

  output logic                     start_request,
  output logic                     hold,
  output logic [AXI_ADDR_BITS-1:12] tile_base,
  output logic [15:0]              tile_count,
  output logic [3:0]               tile_level,

  output logic                     model_request,
  output logic                     model_refine,
  output logic [11:0]              model_word,
  output logic [31:0]              model_data,

  input  logic                     status_idle,
  input  logic                     busy,
  input  logic                     done_event,
  output logic                     done,
  input  logic                     axi_error_event,
  input  logic [31:0]              tiles_done,
  input  logic [31:0]              detections,
  input  logic [31:0]              evictions,
  input  logic [31:0]              merge_drops
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] LAST_WORD = REG_MERGE_DROPS[5:2];

  logic        awvalid_q;
  logic [15:2] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [15:2] araddr_q;

  logic        write_accept;
  logic        write_respond;
  logic        read_accept;
  logic        read_respond;
  logic        serving;

  logic        axi_error;
  logic [3:2]  irq_enable;

  logic [3:0]  write_word;
  logic        write_in_map;
  logic        write_model;
  logic        write_error;
  logic        write_now;
  logic        write_ctrl;
  logic        write_status;
  logic        status_busy;

  logic [3:0]  read_word;
  logic        read_in_map;
  logic [31:0] read_value;

  // pin registers
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end
    else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  always_ff @(posedge lite_clk) begin
    awaddr_q <= s_axil_awaddr[15:2];
    wdata_q <= s_axil_wdata;
    wstrb_q <= s_axil_wstrb;
    araddr_q <= s_axil_araddr[15:2];
  end

  // One transfer at a time, a write first. A ready rises for one cycle only
  // after its registered valid, and the response phase that follows hides the
  // stale registered valid of the transfer just taken.
  assign serving = write_accept | write_respond | read_accept | read_respond;

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      write_respond <= 1'b0;
      read_accept <= 1'b0;
      read_respond <= 1'b0;
    end
    else begin
      write_accept <= !serving && awvalid_q && wvalid_q;
      read_accept <= !serving && !(awvalid_q && wvalid_q) && arvalid_q;
      write_respond <= write_accept || (write_respond && !s_axil_bready);
      read_respond <= read_accept || (read_respond && !s_axil_rready);
    end
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;
  assign s_axil_bvalid = write_respond;
  assign s_axil_arready = read_accept;
  assign s_axil_rvalid = read_respond;

  // write decode
  assign write_word = awaddr_q[5:2];
  assign write_in_map = (awaddr_q[15:6] == 10'd0) && (write_word <= LAST_WORD);
  assign write_model = awaddr_q[15];
  assign write_error = (wstrb_q != 4'hF) || (write_model ? !status_idle : !write_in_map);
  assign write_now = write_accept && !write_error;
  assign write_ctrl = write_now && !write_model && (write_word == REG_CTRL[5:2]);
  assign write_status = write_now && !write_model && (write_word == REG_STATUS[5:2]);

  always_ff @(posedge lite_clk) begin
    if (!rst_n)
      s_axil_bresp <= OKAY;
    else if (write_accept)
      s_axil_bresp <= write_error ? SLVERR : OKAY;
  end

  // register file
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      irq_enable <= 2'b00;
      tile_base <= '0;
      tile_count <= '0;
      tile_level <= '0;
    end
    else if (write_now && !write_model) begin
      if (write_word == REG_CTRL[5:2])
        hold <= wdata_q[1];
      if (write_word == REG_IRQ_ENABLE[5:2])
        irq_enable <= wdata_q[3:2];
      if (write_word == REG_TILE_BASE_LO[5:2])
        tile_base[31:12] <= wdata_q[31:12];
      if (write_word == REG_TILE_BASE_HI[5:2])
        tile_base[AXI_ADDR_BITS-1:32] <= wdata_q[AXI_ADDR_BITS-33:0];
      if (write_word == REG_TILE_COUNT[5:2])
        tile_count <= wdata_q[15:0];
      if (write_word == REG_TILE_LEVEL[5:2])
        tile_level <= wdata_q[3:0];
    end
  end

  // A START stays pending until the core reports BUSY, which also carries
  // it over a core reset. BUSY reads 1 from the START write until DONE is
  // set.
  assign status_busy = busy || start_request || done_event;

  always_ff @(posedge lite_clk) begin
    if (!rst_n)
      start_request <= 1'b0;
    else if (busy)
      start_request <= 1'b0;
    else if (write_ctrl && wdata_q[0] && !status_busy)
      start_request <= 1'b1;
  end

  // the core sees this pulse for two clk cycles and acts on its rising edge
  always_ff @(posedge lite_clk) begin
    if (!rst_n)
      model_request <= 1'b0;
    else
      model_request <= write_now && write_model;
  end

  always_ff @(posedge lite_clk) begin
    if (write_now && write_model) begin
      model_refine <= awaddr_q[14];
      model_word <= awaddr_q[13:2];
      model_data <= wdata_q;
    end
  end

  // status bits, a set in the cycle of a clear wins
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      axi_error <= 1'b0;
    end
    else begin
      done <= done_event || (done && !(write_status && wdata_q[2]));
      axi_error <= axi_error_event || (axi_error && !(write_status && wdata_q[3]));
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= (done && irq_enable[2]) || (axi_error && irq_enable[3]);
  end

  // read decode
  assign read_word = araddr_q[5:2];
  assign read_in_map = (araddr_q[15:6] == 10'd0) && (read_word <= LAST_WORD);

  always_comb begin
    case (read_word)
      REG_ID[5:2]:           read_value = KFD_ID;
      REG_CTRL[5:2]:         read_value = {30'd0, hold, 1'b0};
      REG_STATUS[5:2]:       read_value = {28'd0, axi_error, done, status_busy, status_idle};
      REG_IRQ_ENABLE[5:2]:   read_value = {28'd0, irq_enable, 2'b00};
      REG_TILE_BASE_LO[5:2]: read_value = {tile_base[31:12], 12'd0};
      REG_TILE_BASE_HI[5:2]: read_value = {{(64 - AXI_ADDR_BITS){1'b0}}, tile_base[AXI_ADDR_BITS-1:32]};
      REG_TILE_COUNT[5:2]:   read_value = {16'd0, tile_count};
      REG_TILE_LEVEL[5:2]:   read_value = {28'd0, tile_level};
      REG_TILES_DONE[5:2]:   read_value = tiles_done;
      REG_DETECTIONS[5:2]:   read_value = detections;
      REG_EVICTIONS[5:2]:    read_value = evictions;
      REG_MERGE_DROPS[5:2]:  read_value = merge_drops;
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end
    else if (read_accept) begin
      s_axil_rresp <= read_in_map ? OKAY : SLVERR;
      s_axil_rdata <= read_in_map ? read_value : 32'd0;
    end
  end

endmodule
