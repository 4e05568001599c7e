module kfd_window_buf
  import kfd_pkg::*;
(
  input  logic                    clk,

  // a write goes to both copies
  input  logic                    write_valid,
  input  logic [7:0]              write_address,
  input  logic [DATA_BITS-1:0]    write_data,

  // one read per copy, data in the next cycle
  input  logic                    read_valid,
  input  logic [7:0]              read_address0,
  input  logic [7:0]              read_address1,
  output logic [DATA_BITS-1:0]    read_data0,
  output logic [DATA_BITS-1:0]    read_data1
);

  kfd_sram_256x128 u_copy0 (
    .clk     (clk),
    .ce_in   (write_valid | read_valid),
    .we_in   (write_valid),
    .addr_in (write_valid ? write_address : read_address0),
    .wd_in   (write_data),
    .rd_out  (read_data0)
  );

  kfd_sram_256x128 u_copy1 (
    .clk     (clk),
    .ce_in   (write_valid | read_valid),
    .we_in   (write_valid),
    .addr_in (write_valid ? write_address : read_address1),
    .wd_in   (write_data),
    .rd_out  (read_data1)
  );

endmodule
