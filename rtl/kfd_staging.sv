module kfd_staging
  import kfd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 claim,
  input  logic                 claim_half,
  input  logic                 write_enable,
  input  logic                 write_half,
  input  logic [7:0]           write_word,
  input  logic [DATA_BITS-1:0] write_data,

  input  logic                 read_enable,
  input  logic                 read_half,
  input  logic [7:0]           read_word,
  output logic [DATA_BITS-1:0] read_data,
  input  logic                 deal_done,

  output logic [1:0]           claimed,
  output logic [1:0]           full
);

  logic                 read_half_q;
  logic [DATA_BITS-1:0] half_data [2];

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

  assign read_data = half_data[read_half_q];

endmodule
