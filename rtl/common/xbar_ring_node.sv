// Configuration ring node: serves the request whose hop count reaches zero here.
module xbar_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  import xbar_pkg::*;

  logic       expect_data;
  logic       serving;
  logic       serving_read;
  logic [7:0] serving_address;
  logic [1:0] header_op;
  logic [2:0] header_hop;
  logic       header_ours;
  logic       header_active;

  assign header_op = ring_in_data[15:14];
  assign header_hop = ring_in_data[13:11];
  assign header_active = (header_op == RING_OP_WRITE) || (header_op == RING_OP_READ);
  assign header_ours = header_active && (header_hop == 3'd0);

  // FLIT TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
      serving <= 1'b0;
      serving_read <= 1'b0;
      serving_address <= '0;
    end else if (ring_in_valid) begin
      expect_data <= !expect_data;
      if (!expect_data) begin
        serving <= header_ours;
        serving_read <= header_op == RING_OP_READ;
        serving_address <= ring_in_data[7:0];
      end
    end
  end

  // REGISTER ACCESS
  assign reg_write = ring_in_valid && expect_data && serving && !serving_read && !rst;
  assign reg_address = serving_address;
  assign reg_write_data = ring_in_data;

  // FORWARDING
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      if (!expect_data && header_ours) begin
        ring_out_data <= {RING_OP_DONE, ring_in_data[13:0]};
      end else if (!expect_data && header_active) begin
        ring_out_data <= {ring_in_data[15:14], header_hop - 3'd1, ring_in_data[10:0]};
      end else if (expect_data && serving && serving_read) begin
        ring_out_data <= reg_read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
