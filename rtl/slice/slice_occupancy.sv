// Occupancy sums, the row totals for the arbiters and the departure reports.
module slice_occupancy
  import xbar_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic [3:0]                                           phase,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0]  occupancy,

  // SUMS
  output logic [ROW_PART_BITS*PORTS-1:0]                       row_part_occ,
  output logic [SLICE_OUTPUTS-1:0][OCC_BITS-1:0]               column_occupancy,

  // ROW TOTALS
  input  logic [OCC_BITS*PORTS-1:0]                            row_total_occ,
  output logic [PORTS-1:0][OCC_BITS-1:0]                       row_occupancy,
  output logic [BUSES-1:0][5:0]                                row_order,

  // DEPARTURE REPORTS
  input  logic [SLICE_OUTPUTS-1:0]                             grant_valid,
  input  logic [SLICE_OUTPUTS-1:0][3:0]                        grant_input,
  output logic [SLICE_OUTPUTS-1:0]                             dep_valid,
  output logic [4*SLICE_OUTPUTS-1:0]                           dep_input
);

  localparam int PAIRS = 6;
  localparam int PAIR_FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // ROW PARTIAL SUMS
  for (genvar i = 0; i < PORTS; i++) begin : g_row
    logic [ROW_PART_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        sum += ROW_PART_BITS'(occupancy[o][i]);
      end
    end

    always_ff @(posedge clk) begin
      row_part_occ[ROW_PART_BITS*i +: ROW_PART_BITS] <= sum;
    end
  end

  // COLUMN SUMS
  // Two register stages: four inputs at a time, then the four quarters.
  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_column
    logic [BUSES-1:0][ROW_PART_BITS-1:0] quarter;

    for (genvar m = 0; m < BUSES; m++) begin : g_quarter
      logic [ROW_PART_BITS-1:0] sum;

      always_comb begin
        sum = '0;
        for (int x = 0; x < 4; x++) begin
          sum += ROW_PART_BITS'(occupancy[o][4*m+x]);
        end
      end

      always_ff @(posedge clk) begin
        quarter[m] <= sum;
      end
    end

    always_ff @(posedge clk) begin
      column_occupancy[o] <= OCC_BITS'(quarter[0]) + OCC_BITS'(quarter[1])
                             + OCC_BITS'(quarter[2]) + OCC_BITS'(quarter[3]);
    end
  end

  // ROW TOTALS
  // The within-group order of row totals is shared by the four arbiters.
  always_ff @(posedge clk) begin
    row_occupancy <= row_total_occ;
  end

  for (genvar m = 0; m < BUSES; m++) begin : g_order
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign row_order[m][p] = row_occupancy[4*m+PAIR_FIRST[p]] >= row_occupancy[4*m+PAIR_SECOND[p]];
    end
  end

  // DEPARTURE REPORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dep_valid <= '0;
    end else begin
      dep_valid <= grant_valid & phase;
    end
  end

  always_ff @(posedge clk) begin
    dep_input <= grant_input;
  end

endmodule
