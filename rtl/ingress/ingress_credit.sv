// Credit return: departure reports to ing_credit pulses, and the ready flag.
module ingress_credit
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   loaded,          // configuration copy loaded since the core reset

  input  logic [PORTS-1:0]       dep_valid,
  input  logic [4*PORTS-1:0]     dep_input,
  input  logic [SLICES-1:0]      dep_ready,

  output logic [PORTS*PORTS-1:0] ing_credit,
  output logic                   ing_ready,
  output logic                   accepting        // ing_ready one cycle late
);

  // DEPARTURE PORT REGISTERS
  logic [PORTS-1:0]   departure_valid;
  logic [4*PORTS-1:0] departure_input;
  logic [SLICES-1:0]  slice_ready;

  always_ff @(posedge clk) begin
    departure_valid <= dep_valid;
    departure_input <= dep_input;
    slice_ready <= dep_ready;
  end

  // CREDIT PULSES
  logic [PORTS*PORTS-1:0] credit_next;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        credit_next[PORTS*i + j] = departure_valid[j] && (departure_input[4*j +: 4] == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_credit <= '0;
    end else begin
      ing_credit <= credit_next;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= loaded && (&slice_ready);
    end
  end

  always_ff @(posedge clk) begin
    accepting <= ing_ready;
  end

endmodule
