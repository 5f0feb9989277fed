// Bus multiplexer and bus register: takes the complete cell of input 4k + p in phase p and stamps it.
module ingress_bus
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             cell_select,     // one-hot or zero, from the bus's four gatherers
  input  logic [4*CELL_BITS-1:0] cell_data,
  input  logic [TIME_BITS-1:0]   enqueue_time,    // time of beat 0 at the pins for a cell complete now

  output logic                   bus_valid,
  output logic [3:0]             bus_dest,
  output logic [CELL_BITS-1:0]   bus_data,
  output logic [TIME_BITS-1:0]   bus_time
);

  // MULTIPLEXER
  // The selects are zero for an idle input, so an idle bus register holds zeros.
  logic [CELL_BITS-1:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int p = 0; p < 4; p++) begin
      selected_data = selected_data | (cell_data[CELL_BITS*p +: CELL_BITS] & {CELL_BITS{cell_select[p]}});
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= |cell_select;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= selected_data;
    bus_time <= enqueue_time;
  end

  // DEST straight from the header in the bus register
  assign bus_dest = bus_data[HDR_DEST_LSB +: 4];

endmodule
