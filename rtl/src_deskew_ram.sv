// Deskew buffer, one 64x64 macro with both ports on one clock
module src_deskew_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read),
    .rclk(clk),
    .waddr_in(write_address),
    .wen_in(write),
    .wclk(clk),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
