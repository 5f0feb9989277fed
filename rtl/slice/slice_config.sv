// Ring node and configuration registers of the slice, and their copy in the core domain.
module slice_config
  import xbar_pkg::*;
(
  input  logic                                   ring_clk,
  input  logic                                   ring_rst,
  input  logic                                   core_clk,
  input  logic                                   core_rst,

  // RING
  input  logic                                   ring_in_valid,
  input  logic [RING_BITS-1:0]                   ring_in_data,
  output logic                                   ring_out_valid,
  output logic [RING_BITS-1:0]                   ring_out_data,

  // CORE COPIES
  output logic                                   ecn_enable,
  output logic                                   tel_enable,
  output logic [SLICE_OUTPUTS-1:0][OCC_BITS-1:0] ecn_min,
  output logic [SLICE_OUTPUTS-1:0][7:0]          ecn_slope,
  output logic                                   loaded
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_ECN_MIN = 8'h10;
  localparam logic [7:0] ADDRESS_ECN_SLOPE = 8'h20;
  localparam logic [1:0] RESET_CTRL = 2'b10;
  localparam logic [OCC_BITS-1:0] RESET_ECN_MIN = 9'h100;
  localparam int COPY_BITS = 2 + SLICE_OUTPUTS*(OCC_BITS+8);
  localparam logic [COPY_BITS-1:0] RESET_COPY = {{SLICE_OUTPUTS{8'h00}}, {SLICE_OUTPUTS{RESET_ECN_MIN}}, RESET_CTRL};

  // RING NODE
  logic                 reg_write;
  logic [7:0]           reg_address;
  logic [RING_BITS-1:0] reg_write_data;
  logic [RING_BITS-1:0] reg_read_data;

  xbar_ring_node u_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // REGISTERS
  logic [1:0]                            ctrl;
  logic [SLICE_OUTPUTS-1:0][OCC_BITS-1:0] min_register;
  logic [SLICE_OUTPUTS-1:0][7:0]          slope_register;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl <= RESET_CTRL;
      min_register <= {SLICE_OUTPUTS{RESET_ECN_MIN}};
      slope_register <= '0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_CTRL) begin
        ctrl <= reg_write_data[1:0];
      end
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        if (reg_address == ADDRESS_ECN_MIN + 8'(o)) begin
          min_register[o] <= reg_write_data[OCC_BITS-1:0];
        end
        if (reg_address == ADDRESS_ECN_SLOPE + 8'(o)) begin
          slope_register[o] <= reg_write_data[7:0];
        end
      end
    end
  end

  // READ
  always_comb begin
    reg_read_data = '0;
    if (reg_address == ADDRESS_CTRL) begin
      reg_read_data[1:0] = ctrl;
    end
    for (int o = 0; o < SLICE_OUTPUTS; o++) begin
      if (reg_address == ADDRESS_ECN_MIN + 8'(o)) begin
        reg_read_data[OCC_BITS-1:0] = min_register[o];
      end
      if (reg_address == ADDRESS_ECN_SLOPE + 8'(o)) begin
        reg_read_data[7:0] = slope_register[o];
      end
    end
  end

  // CORE COPY
  logic [COPY_BITS-1:0] copy;

  xbar_sync #(
    .WIDTH       (COPY_BITS),
    .RESET_VALUE (RESET_COPY)
  ) u_sync (
    .src_clk    (ring_clk),
    .src_rst    (ring_rst),
    .src_data   ({slope_register, min_register, ctrl}),
    .src_update (reg_write),
    .dst_clk    (core_clk),
    .dst_rst    (core_rst),
    .dst_data   (copy),
    .dst_loaded (loaded)
  );

  assign {ecn_slope, ecn_min, tel_enable, ecn_enable} = copy;

endmodule
