// Occupancy port registers: NLB and NCB on their way to the ingress pipelines.
module ingress_occupancy
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic [OCC_BITS*PORTS-1:0] row_total_occ,
  input  logic [OCC_BITS*PORTS-1:0] col_occ_count,
  output logic [OCC_BITS*PORTS-1:0] ing_row_occ,
  output logic [OCC_BITS*PORTS-1:0] ing_col_occ
);

  always_ff @(posedge clk) begin
    ing_row_occ <= row_total_occ;
    ing_col_occ <= col_occ_count;
  end

endmodule
