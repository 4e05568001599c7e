module kfd_staging
  import kfd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 claim,
  input  logic                 claim_half,
  input  logic                 write_enable,
  input  logic                 write_half,
  input  logic [7:0]           write_word,
  input  logic [DATA_BITS-1:0] write_data,

  input  logic                 read_enable,
  input  logic                 read_half,
  input  logic [7:0]           read_word,
  input  logic                 read_pop,
  output logic [DATA_BITS-1:0] read_data,
  input  logic                 deal_done,

  output logic [1:0]           claimed,
  output logic [1:0]           full
);

  localparam int QUEUE_DEPTH = 3;

  logic                                  read_q;
  logic                                  read_half_q;
  logic [DATA_BITS-1:0]                  half_data [2];
  logic [QUEUE_DEPTH-1:0]                fill_select;
  logic [QUEUE_DEPTH-1:0]                drain_select;
  logic [QUEUE_DEPTH-1:0][DATA_BITS-1:0] queue_data;

  // half states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 2'b00;
      full <= 2'b00;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (deal_done && (read_half == 1'(h))) begin
          claimed[h] <= 1'b0;
          full[h] <= 1'b0;
        end
        else begin
          if (claim && (claim_half == 1'(h)))
            claimed[h] <= 1'b1;
          if (write_enable && (write_half == 1'(h)) && (write_word == 8'(TILE_WORDS - 1)))
            full[h] <= 1'b1;
        end
      end
    end
  end

  // fill and deal never share a half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       write_here;
    logic       read_here;

    assign write_here = write_enable && (write_half == 1'(h));
    assign read_here = read_enable && (read_half == 1'(h));

    kfd_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (write_here || read_here),
      .we_in   (write_here),
      .addr_in (write_here ? write_word : read_word),
      .wd_in   (write_data),
      .rd_out  (half_data[h])
    );
  end

  always_ff @(posedge clk) begin
    read_half_q <= read_half;
  end

  // read queue
  // every word read is registered beside the memories, and the queue head
  // drives the four tile links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      fill_select <= QUEUE_DEPTH'(1);
      drain_select <= QUEUE_DEPTH'(1);
    end
    else begin
      read_q <= read_enable;
      if (read_q)
        fill_select <= {fill_select[QUEUE_DEPTH-2:0], fill_select[QUEUE_DEPTH-1]};
      if (read_pop)
        drain_select <= {drain_select[QUEUE_DEPTH-2:0], drain_select[QUEUE_DEPTH-1]};
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] entry;

    kfd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((read_q && fill_select[k]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= half_data[read_half_q];
    end

    assign queue_data[k] = drain_select[k] ? entry : '0;
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      read_data = read_data | queue_data[k];
  end

endmodule
