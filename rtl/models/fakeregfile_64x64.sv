// Behavioural model of the 64x64 two-port register file, from its Liberty and LEF pins.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // READ AND WRITE ON ONE EDGE
  // Their order is undefined in the macro, so the model refuses it. Each port records the time of its
  // last access and checks the other's, so the check holds whichever process runs first.
  realtime last_read_time = -1.0;
  realtime last_write_time = -1.0;
  logic [5:0] last_read_address;
  logic [5:0] last_write_address;

  always @(posedge rclk) begin
    if (ren_in) begin
      last_read_time = $realtime;
      last_read_address = raddr_in;
      assert (!(last_write_time == $realtime && last_write_address == raddr_in))
        else $error("fakeregfile_64x64: read and write of word %0d on one edge", raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      last_write_time = $realtime;
      last_write_address = waddr_in;
      assert (!(last_read_time == $realtime && last_read_address == waddr_in))
        else $error("fakeregfile_64x64: read and write of word %0d on one edge", waddr_in);
    end
  end

endmodule
