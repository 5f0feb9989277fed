// Timestamp store: 64 words of 64 bits, read on the rising edge, written on the falling edge.
module xbar_sram_2p_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The write port takes the inverted clock, so a write lands half a cycle before the next read.
  logic write_clk;

  assign write_clk = ~clk;

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
