module kfd_top
  import kfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     lite_clk,
  input  logic                     rst_n,
  input  logic                     lite_rst_n,
  input  logic                     noc_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [ALL_CHAINS-1:0]    scan_in,
  output logic [ALL_CHAINS-1:0]    scan_out,

  output logic [AXI_ID_BITS-1:0]   m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  input  logic [AXI_ID_BITS-1:0]   m_axi_rid,
  input  logic [DATA_BITS-1:0]     m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,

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

  output logic                     det_valid,
  input  logic                     det_ready,
  output logic [DATA_BITS-1:0]     det_data
);

  // one copy of the core reset for each region that it reaches
  localparam int RESET_JOB      = 0;
  localparam int RESET_CFG_BUS  = 1;
  localparam int RESET_FETCH    = 2;
  localparam int RESET_STAGING  = 3;
  localparam int RESET_DEALER   = 4;
  localparam int RESET_LINK     = 5;
  localparam int RESET_SCREEN   = RESET_LINK + ENGINES;
  localparam int RESET_REFINE   = RESET_SCREEN + ENGINES;
  localparam int RESET_DET_PORT = RESET_REFINE + 1;
  localparam int RESET_COPIES   = RESET_DET_PORT + 1;

  logic [RESET_COPIES-1:0]          core_rst_n;
  logic                             lite_core_rst_n;
  logic                             noc_core_rst_n;

  logic                             start_request;
  logic                             hold;
  logic [AXI_ADDR_BITS-1:12]        tile_base;
  logic [15:0]                      tile_count;
  logic [3:0]                       tile_level;
  logic                             model_request;
  logic                             model_refine;
  logic [11:0]                      model_word;
  logic [31:0]                      model_data;

  logic                             busy;
  logic                             hold_q;
  logic [AXI_ADDR_BITS-1:12]        job_base;
  logic [15:0]                      job_count;
  logic [3:0]                       job_level;
  logic                             status_idle;
  logic                             done_event;
  logic                             done;
  logic                             axi_error_event;
  logic [31:0]                      tiles_done;
  logic [31:0]                      detections;
  logic [31:0]                      evictions;
  logic [31:0]                      merge_drops;

  logic                             screen_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]         screen_cfg_addr;
  logic [CFG_DATA_BITS-1:0]         screen_cfg_data;
  logic                             refine_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]         refine_cfg_addr;
  logic [CFG_DATA_BITS-1:0]         refine_cfg_data;
  logic                             cfg_empty;

  logic [1:0]                       half_claimed;
  logic [1:0]                       half_full;
  logic                             claim;
  logic                             claim_half;
  logic                             write_enable;
  logic                             write_half;
  logic [7:0]                       write_word;
  logic [DATA_BITS-1:0]             write_data;
  logic                             read_enable;
  logic                             read_half;
  logic [7:0]                       read_word;
  logic                             read_pop;
  logic [DATA_BITS-1:0]             read_data;
  logic                             deal_done;

  logic [15:0]                      tiles_dealt;
  logic                             dealer_free;
  logic [2:0]                       lanes_done;

  logic [ENGINES-1:0][LANES-1:0]    lane_ready;
  logic [ENGINES-1:0]               send_valid;
  logic [ENGINES-1:0][1:0]          send_kind;
  logic [ENGINES-1:0][LANE_BITS-1:0] send_lane;
  logic [ENGINES-1:0][DATA_BITS-1:0] send_data;
  logic [ENGINES-1:0]               hit_valid_q;
  logic [ENGINES-1:0][HIT_BITS-1:0] hit_data_q;

  logic [ENGINES-1:0]               tile_valid;
  logic [ENGINES-1:0][LANES-1:0]    tile_ready;
  logic [ENGINES-1:0][DATA_BITS-1:0] tile_data;
  logic [ENGINES-1:0][1:0]          tile_kind;
  logic [ENGINES-1:0][LANE_BITS-1:0] tile_lane;
  logic [ENGINES-1:0]               hit_valid;
  logic [ENGINES-1:0]               hit_ready;
  logic [ENGINES-1:0][HIT_BITS-1:0] hit_data;
  logic [ENGINES-1:0]               surv_valid;
  logic [ENGINES-1:0]               surv_ready;
  logic [ENGINES-1:0][DATA_BITS-1:0] surv_data;
  logic [ENGINES-1:0][1:0]          surv_kind;
  logic [ENGINES-1:0]               screen_idle;

  logic                             record_valid;
  logic                             record_ready;
  logic [DATA_BITS-1:0]             record_data;
  logic                             merge_drop;
  logic                             refine_idle;
  logic                             det_empty;
  logic                             det_taken;
  logic                             det_taken_evicted;
  logic                             counted;
  logic                             counted_evicted;

  // reset synchronizers
  kfd_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  kfd_reset_sync u_lite_reset (
    .clk         (lite_clk),
    .reset_pin_n (lite_rst_n),
    .test_mode   (test_mode),
    .rst_n       (lite_core_rst_n)
  );

  kfd_reset_sync u_noc_reset (
    .clk         (clk),
    .reset_pin_n (noc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (noc_core_rst_n)
  );

  // AXI4-Lite registers on lite_clk
  kfd_regs u_regs (
    .lite_clk        (lite_clk),
    .rst_n           (lite_core_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .start_request   (start_request),
    .hold            (hold),
    .tile_base       (tile_base),
    .tile_count      (tile_count),
    .tile_level      (tile_level),
    .model_request   (model_request),
    .model_refine    (model_refine),
    .model_word      (model_word),
    .model_data      (model_data),
    .status_idle     (status_idle),
    .busy            (busy),
    .done_event      (done_event),
    .done            (done),
    .axi_error_event (axi_error_event),
    .tiles_done      (tiles_done),
    .detections      (detections),
    .evictions       (evictions),
    .merge_drops     (merge_drops)
  );

  // job and status
  kfd_job u_job (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_JOB]),
    .scan_en       (scan_en),
    .start_request (start_request),
    .hold          (hold),
    .tile_base     (tile_base),
    .tile_count    (tile_count),
    .tile_level    (tile_level),
    .busy          (busy),
    .hold_q        (hold_q),
    .job_base      (job_base),
    .job_count     (job_count),
    .job_level     (job_level),
    .tiles_dealt   (tiles_dealt),
    .dealer_free   (dealer_free),
    .lanes_done    (lanes_done),
    .cfg_empty     (cfg_empty),
    .det_empty     (det_empty),
    .screen_idle   (screen_idle),
    .refine_idle   (refine_idle),
    .merge_drop    (merge_drop),
    .status_idle   (status_idle),
    .done_event    (done_event),
    .done_seen     (done),
    .tiles_done    (tiles_done),
    .merge_drops   (merge_drops)
  );

  // configuration bus
  kfd_cfg_bus u_cfg_bus (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_CFG_BUS]),
    .scan_en       (scan_en),
    .model_request (model_request),
    .model_refine  (model_refine),
    .model_word    (model_word),
    .model_data    (model_data),
    .screen_valid  (screen_cfg_valid),
    .screen_addr   (screen_cfg_addr),
    .screen_data   (screen_cfg_data),
    .refine_valid  (refine_cfg_valid),
    .refine_addr   (refine_cfg_addr),
    .refine_data   (refine_cfg_data),
    .empty         (cfg_empty)
  );

  // tile fetch and staging
  kfd_fetch u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_FETCH]),
    .noc_rst_n       (noc_core_rst_n),
    .scan_en         (scan_en),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .busy            (busy),
    .job_base        (job_base),
    .job_count       (job_count),
    .half_claimed    (half_claimed),
    .claim           (claim),
    .claim_half      (claim_half),
    .write_enable    (write_enable),
    .write_half      (write_half),
    .write_word      (write_word),
    .write_data      (write_data),
    .axi_error_event (axi_error_event)
  );

  kfd_staging u_staging (
    .clk          (clk),
    .rst_n        (core_rst_n[RESET_STAGING]),
    .scan_en      (scan_en),
    .claim        (claim),
    .claim_half   (claim_half),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_half    (read_half),
    .read_word    (read_word),
    .read_pop     (read_pop),
    .read_data    (read_data),
    .deal_done    (deal_done),
    .claimed      (half_claimed),
    .full         (half_full)
  );

  // dealer and engine links
  kfd_dealer u_dealer (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_DEALER]),
    .scan_en     (scan_en),
    .busy        (busy),
    .hold        (hold_q),
    .job_level   (job_level),
    .staged      (half_full),
    .read_enable (read_enable),
    .read_half   (read_half),
    .read_word   (read_word),
    .read_pop    (read_pop),
    .read_data   (read_data),
    .deal_done   (deal_done),
    .lane_ready  (lane_ready),
    .send_valid  (send_valid),
    .send_kind   (send_kind),
    .send_lane   (send_lane),
    .send_data   (send_data),
    .hit_valid   (hit_valid_q),
    .hit_data    (hit_data_q),
    .tiles_dealt (tiles_dealt),
    .free        (dealer_free),
    .lanes_done  (lanes_done)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    kfd_tile_tx u_tile_tx (
      .clk        (clk),
      .rst_n      (core_rst_n[RESET_LINK + e]),
      .scan_en    (scan_en),
      .send_valid (send_valid[e]),
      .send_kind  (send_kind[e]),
      .send_lane  (send_lane[e]),
      .send_data  (send_data[e]),
      .lane_ready (lane_ready[e]),
      .tile_valid (tile_valid[e]),
      .tile_ready (tile_ready[e]),
      .tile_data  (tile_data[e]),
      .tile_kind  (tile_kind[e]),
      .tile_lane  (tile_lane[e])
    );

    kfd_hit_rx u_hit_rx (
      .clk       (clk),
      .rst_n     (core_rst_n[RESET_LINK + e]),
      .hit_valid (hit_valid[e]),
      .hit_ready (hit_ready[e]),
      .hit_data  (hit_data[e]),
      .valid     (hit_valid_q[e]),
      .data      (hit_data_q[e])
    );
  end

  // screening engines
  kfd_screen u_screen0 (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_SCREEN]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .tile_valid (tile_valid[0]),
    .tile_ready (tile_ready[0]),
    .tile_data  (tile_data[0]),
    .tile_kind  (tile_kind[0]),
    .tile_lane  (tile_lane[0]),
    .hit_valid  (hit_valid[0]),
    .hit_ready  (hit_ready[0]),
    .hit_data   (hit_data[0]),
    .surv_valid (surv_valid[0]),
    .surv_ready (surv_ready[0]),
    .surv_data  (surv_data[0]),
    .surv_kind  (surv_kind[0]),
    .cfg_valid  (screen_cfg_valid),
    .cfg_addr   (screen_cfg_addr),
    .cfg_data   (screen_cfg_data),
    .idle       (screen_idle[0])
  );

  kfd_screen u_screen1 (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_SCREEN + 1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .tile_valid (tile_valid[1]),
    .tile_ready (tile_ready[1]),
    .tile_data  (tile_data[1]),
    .tile_kind  (tile_kind[1]),
    .tile_lane  (tile_lane[1]),
    .hit_valid  (hit_valid[1]),
    .hit_ready  (hit_ready[1]),
    .hit_data   (hit_data[1]),
    .surv_valid (surv_valid[1]),
    .surv_ready (surv_ready[1]),
    .surv_data  (surv_data[1]),
    .surv_kind  (surv_kind[1]),
    .cfg_valid  (screen_cfg_valid),
    .cfg_addr   (screen_cfg_addr),
    .cfg_data   (screen_cfg_data),
    .idle       (screen_idle[1])
  );

  kfd_screen u_screen2 (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_SCREEN + 2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .tile_valid (tile_valid[2]),
    .tile_ready (tile_ready[2]),
    .tile_data  (tile_data[2]),
    .tile_kind  (tile_kind[2]),
    .tile_lane  (tile_lane[2]),
    .hit_valid  (hit_valid[2]),
    .hit_ready  (hit_ready[2]),
    .hit_data   (hit_data[2]),
    .surv_valid (surv_valid[2]),
    .surv_ready (surv_ready[2]),
    .surv_data  (surv_data[2]),
    .surv_kind  (surv_kind[2]),
    .cfg_valid  (screen_cfg_valid),
    .cfg_addr   (screen_cfg_addr),
    .cfg_data   (screen_cfg_data),
    .idle       (screen_idle[2])
  );

  kfd_screen u_screen3 (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_SCREEN + 3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .tile_valid (tile_valid[3]),
    .tile_ready (tile_ready[3]),
    .tile_data  (tile_data[3]),
    .tile_kind  (tile_kind[3]),
    .tile_lane  (tile_lane[3]),
    .hit_valid  (hit_valid[3]),
    .hit_ready  (hit_ready[3]),
    .hit_data   (hit_data[3]),
    .surv_valid (surv_valid[3]),
    .surv_ready (surv_ready[3]),
    .surv_data  (surv_data[3]),
    .surv_kind  (surv_kind[3]),
    .cfg_valid  (screen_cfg_valid),
    .cfg_addr   (screen_cfg_addr),
    .cfg_data   (screen_cfg_data),
    .idle       (screen_idle[3])
  );

  // refinement engine, whose survivor inputs take the engines' links as they are
  kfd_refine u_refine (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_REFINE]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .surv0_valid (surv_valid[0]),
    .surv0_ready (surv_ready[0]),
    .surv0_data  (surv_data[0]),
    .surv0_kind  (surv_kind[0]),
    .surv1_valid (surv_valid[1]),
    .surv1_ready (surv_ready[1]),
    .surv1_data  (surv_data[1]),
    .surv1_kind  (surv_kind[1]),
    .surv2_valid (surv_valid[2]),
    .surv2_ready (surv_ready[2]),
    .surv2_data  (surv_data[2]),
    .surv2_kind  (surv_kind[2]),
    .surv3_valid (surv_valid[3]),
    .surv3_ready (surv_ready[3]),
    .surv3_data  (surv_data[3]),
    .surv3_kind  (surv_kind[3]),
    .cfg_valid   (refine_cfg_valid),
    .cfg_addr    (refine_cfg_addr),
    .cfg_data    (refine_cfg_data),
    .det_valid   (record_valid),
    .det_ready   (record_ready),
    .det_data    (record_data),
    .merge_drop  (merge_drop),
    .idle        (refine_idle)
  );

  // result stream
  kfd_det_port u_det_port (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_DET_PORT]),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .empty         (det_empty),
    .taken         (det_taken),
    .taken_evicted (det_taken_evicted)
  );

  // DETECTIONS and EVICTIONS
  // The result port stands at the east edge and the registers at the north, so the record pulses take a cycle of
  // their own across the die and the counters stand beside the registers.
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_JOB]) begin
      counted <= 1'b0;
      counted_evicted <= 1'b0;
    end
    else begin
      counted <= det_taken;
      counted_evicted <= det_taken_evicted;
    end
  end

  kfd_counter u_detections (
    .clk        (clk),
    .clear      (!core_rst_n[RESET_JOB]),
    .load       (1'b0),
    .load_value ('0),
    .step       (counted),
    .value      (detections)
  );

  kfd_counter u_evictions (
    .clk        (clk),
    .clear      (!core_rst_n[RESET_JOB]),
    .load       (1'b0),
    .load_value ('0),
    .step       (counted_evicted),
    .value      (evictions)
  );

  // the flow stitches the top's own chains
  assign scan_out[3:0] = '0;

endmodule

