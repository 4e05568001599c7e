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
  output logic [DATA_BITS-1:0]    read_data1,

  // cluster sums, one word in each copy, in cycles that the window traffic leaves free
  input  logic                    sums_request,
  input  logic                    sums_write,
  input  logic [7:0]              sums_address,
  input  logic [2*DATA_BITS-1:0]  sums_write_data,
  output logic                    sums_grant
);

  logic       window_access;
  logic       copy_enable;
  logic       copy_write;
  logic [7:0] other_address;

  assign sums_grant = sums_request && !write_valid && !read_valid;
  assign copy_enable = write_valid | read_valid | sums_grant;
  assign copy_write = write_valid | (sums_grant & sums_write);

  // the probe address passes one multiplexer, as before the sums shared the port
  assign window_access = write_valid | !read_valid;
  assign other_address = write_valid ? write_address : sums_address;

  kfd_sram_256x128 u_copy0 (
    .clk     (clk),
    .ce_in   (copy_enable),
    .we_in   (copy_write),
    .addr_in (window_access ? other_address : read_address0),
    .wd_in   (write_valid ? write_data : sums_write_data[DATA_BITS-1:0]),
    .rd_out  (read_data0)
  );

  kfd_sram_256x128 u_copy1 (
    .clk     (clk),
    .ce_in   (copy_enable),
    .we_in   (copy_write),
    .addr_in (window_access ? other_address : read_address1),
    .wd_in   (write_valid ? write_data : sums_write_data[2*DATA_BITS-1:DATA_BITS]),
    .rd_out  (read_data1)
  );

endmodule
