// Ring repeater: one ring_clk register for a flit and its valid bit.
module xbar_ring_repeater
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data
);

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= ring_in_data;
  end

endmodule
