// Beat gatherer of one input: port registers, header decode and gather registers.
module ingress_gather
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [2:0]           beat_phase,      // bit b: the port register holds beat b in this phase
  input  logic                 accepting,       // ing_ready as the pins saw it one cycle ago
  input  logic                 tel_force,

  input  logic                 ing_valid,
  input  logic [BEAT_BITS-1:0] ing_data,

  output logic                 cell_select,     // the cell is complete in this cycle
  output logic [CELL_BITS-1:0] cell_data
);

  // PORT REGISTERS
  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= ing_valid;
    port_data <= ing_data;
  end

  // CELL PROGRESS
  logic accept;
  logic in_progress;
  logic last_gather;

  assign accept = port_valid && beat_phase[0] && accepting;
  assign last_gather = in_progress && beat_phase[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_progress <= 1'b0;
      cell_select <= 1'b0;
    end else begin
      if (beat_phase[0]) begin
        in_progress <= accept;
      end
      cell_select <= last_gather;
    end
  end

  // HEADER DECODE
  logic [BEAT_BITS-1:0] header;

  always_comb begin
    header = port_data;
    header[HDR_TEL] = port_data[HDR_TEL] || tel_force;
  end

  // GATHER REGISTERS
  logic [2:0]           gather_enable;
  logic [2:0]           gather_clk;
  logic [BEAT_BITS-1:0] beat0;
  logic [BEAT_BITS-1:0] beat1;
  logic [BEAT_BITS-1:0] beat2;

  assign gather_enable[0] = accept || rst;
  assign gather_enable[1] = (in_progress && beat_phase[1]) || rst;
  assign gather_enable[2] = last_gather || rst;

  for (genvar b = 0; b < 3; b++) begin : g_gate
    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (gather_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (gather_clk[b])
    );
  end

  always_ff @(posedge gather_clk[0]) begin
    beat0 <= header;
  end

  always_ff @(posedge gather_clk[1]) begin
    beat1 <= port_data;
  end

  always_ff @(posedge gather_clk[2]) begin
    beat2 <= port_data;
  end

  // CELL
  assign cell_data = {port_data, beat2, beat1, beat0};

endmodule
