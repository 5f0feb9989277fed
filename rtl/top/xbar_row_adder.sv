// Row adder: NLB of one input from the four slices' partial sums.
module xbar_row_adder
  import xbar_pkg::*;
(
  input  logic                            clk,
  input  logic [ROW_PART_BITS*SLICES-1:0] row_part_occ,    // slice s in bits [7s+6:7s]
  output logic [OCC_BITS-1:0]             row_total_occ
);

  // PAIR SUMS
  logic [ROW_PART_BITS:0] lower_sum;
  logic [ROW_PART_BITS:0] upper_sum;

  assign lower_sum = {1'b0, row_part_occ[0 +: ROW_PART_BITS]} + {1'b0, row_part_occ[ROW_PART_BITS +: ROW_PART_BITS]};
  assign upper_sum = {1'b0, row_part_occ[2*ROW_PART_BITS +: ROW_PART_BITS]} + {1'b0, row_part_occ[3*ROW_PART_BITS +: ROW_PART_BITS]};

  // NLB REGISTER
  always_ff @(posedge clk) begin
    row_total_occ <= OCC_BITS'(lower_sum) + OCC_BITS'(upper_sum);
  end

endmodule
