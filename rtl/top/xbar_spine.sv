// Bus spine register: picks each cell's slice and holds the four buses for the slices.
module xbar_spine
  import xbar_pkg::*;
(
  input  logic                           clk,

  input  logic [BUSES-1:0]               bus_valid,
  input  logic [4*BUSES-1:0]             bus_dest,
  input  logic [CELL_BITS*BUSES-1:0]     bus_data,
  input  logic [TIME_BITS*BUSES-1:0]     bus_time,

  output logic [SLICES*BUSES-1:0]        slice_bus_valid,   // slice s, bus k in bit 4s + k
  output logic [2*BUSES-1:0]             slice_bus_dest,
  output logic [CELL_BITS*BUSES-1:0]     slice_bus_data,
  output logic [TIME_BITS*BUSES-1:0]     slice_bus_time
);

  // SLICE DECODE
  // Output j belongs to slice j mod 4 as its output j / 4.
  logic [SLICES*BUSES-1:0] valid_next;
  logic [2*BUSES-1:0]      dest_next;

  always_comb begin
    for (int k = 0; k < BUSES; k++) begin
      dest_next[2*k +: 2] = bus_dest[4*k + 2 +: 2];
      for (int s = 0; s < SLICES; s++) begin
        valid_next[BUSES*s + k] = bus_valid[k] && (bus_dest[4*k +: 2] == 2'(s));
      end
    end
  end

  // SPINE REGISTER
  always_ff @(posedge clk) begin
    slice_bus_valid <= valid_next;
    slice_bus_dest <= dest_next;
    slice_bus_data <= bus_data;
    slice_bus_time <= bus_time;
  end

endmodule
