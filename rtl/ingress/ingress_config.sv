// Ingress configuration: ring node, TEL_FORCE and its held copy in the core domain.
module ingress_config
  import xbar_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 core_clk,
  input  logic                 core_rst,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  output logic [PORTS-1:0]     tel_force,       // core copy
  output logic                 loaded
);

  localparam logic [7:0] TEL_FORCE_ADDRESS = 8'h00;

  // RING NODE
  logic                 reg_write;
  logic [7:0]           reg_address;
  logic [RING_BITS-1:0] reg_write_data;
  logic [RING_BITS-1:0] reg_read_data;

  xbar_ring_node u_ring_node (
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

  // TEL_FORCE
  logic                 tel_force_write;
  logic [PORTS-1:0]     tel_force_ring;

  assign tel_force_write = reg_write && (reg_address == TEL_FORCE_ADDRESS);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tel_force_ring <= '0;
    end else if (tel_force_write) begin
      tel_force_ring <= reg_write_data;
    end
  end

  assign reg_read_data = (reg_address == TEL_FORCE_ADDRESS) ? tel_force_ring : '0;

  // CORE COPY
  xbar_sync #(
    .WIDTH       (PORTS),
    .RESET_VALUE ('0)
  ) u_sync (
    .src_clk    (ring_clk),
    .src_rst    (ring_rst),
    .src_data   (tel_force_ring),
    .src_update (tel_force_write),
    .dst_clk    (core_clk),
    .dst_rst    (core_rst),
    .dst_data   (tel_force),
    .dst_loaded (loaded)
  );

endmodule
