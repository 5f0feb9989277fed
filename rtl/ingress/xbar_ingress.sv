// Ingress partition: gathers beats into cells, stamps them and drives the four cell buses.
module xbar_ingress
  import xbar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [TIME_BITS-1:0]         time_now,              // top's copy, one cycle late

  // INGRESS PIPELINES
  input  logic [PORTS-1:0]             ing_valid,
  input  logic [BEAT_BITS*PORTS-1:0]   ing_data,
  output logic [PORTS*PORTS-1:0]       ing_credit,
  output logic [OCC_BITS*PORTS-1:0]    ing_row_occ,
  output logic [OCC_BITS*PORTS-1:0]    ing_col_occ,
  output logic                         ing_ready,

  // CELL BUSES
  output logic [BUSES-1:0]             bus_valid,
  output logic [4*BUSES-1:0]           bus_dest,
  output logic [CELL_BITS*BUSES-1:0]   bus_data,
  output logic [TIME_BITS*BUSES-1:0]   bus_time,

  // DEPARTURES AND OCCUPANCY
  input  logic [PORTS-1:0]             dep_valid,
  input  logic [4*PORTS-1:0]           dep_input,
  input  logic [SLICES-1:0]            dep_ready,
  input  logic [OCC_BITS*PORTS-1:0]    row_total_occ,
  input  logic [OCC_BITS*PORTS-1:0]    col_occ_count,

  // CONFIGURATION RING
  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_in_ready,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data,

  // SCAN
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic ring_rst;

  xbar_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  xbar_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // The ring node takes a word in every cycle after its synchronized reset has fallen.
  assign ring_in_ready = !ring_rst;

  // LOCAL TIME
  // time_now arrives one cycle late and passes one more register, so the register adds 2.
  logic [TIME_BITS-1:0] time_next;
  logic [TIME_BITS-1:0] local_time;               // T of the pins in this cycle
  logic [3:0]           phase;                    // one-hot T mod 4
  logic [TIME_BITS-1:0] enqueue_time;

  assign time_next = time_now + TIME_BITS'(2);

  always_ff @(posedge core_clk) begin
    local_time <= time_next;
    phase <= 4'b0001 << time_next[1:0];
  end

  // A cell is complete four cycles after its beat 0 was at the pins.
  assign enqueue_time = local_time - TIME_BITS'(4);

  // CONFIGURATION
  logic [PORTS-1:0] tel_force;
  logic             loaded;

  ingress_config u_config (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tel_force      (tel_force),
    .loaded         (loaded)
  );

  // CREDITS AND READY
  logic accepting;

  ingress_credit u_credit (
    .clk        (core_clk),
    .rst        (core_rst),
    .loaded     (loaded),
    .dep_valid  (dep_valid),
    .dep_input  (dep_input),
    .dep_ready  (dep_ready),
    .ing_credit (ing_credit),
    .ing_ready  (ing_ready),
    .accepting  (accepting)
  );

  // OCCUPANCY
  ingress_occupancy u_occupancy (
    .clk           (core_clk),
    .row_total_occ (row_total_occ),
    .col_occ_count (col_occ_count),
    .ing_row_occ   (ing_row_occ),
    .ing_col_occ   (ing_col_occ)
  );

  // GATHERERS
  logic [PORTS-1:0]           cell_select;
  logic [CELL_BITS*PORTS-1:0] cell_data;

  for (genvar i = 0; i < PORTS; i++) begin : g_gather
    logic [2:0] beat_phase;

    // Beat 0 of input i is at the pins in phase i mod 4 and in the port register one phase later.
    for (genvar b = 0; b < 3; b++) begin : g_phase
      assign beat_phase[b] = phase[(i + 1 + b) % 4];
    end

    ingress_gather u_gather (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .beat_phase  (beat_phase),
      .accepting   (accepting),
      .tel_force   (tel_force[i]),
      .ing_valid   (ing_valid[i]),
      .ing_data    (ing_data[BEAT_BITS*i +: BEAT_BITS]),
      .cell_select (cell_select[i]),
      .cell_data   (cell_data[CELL_BITS*i +: CELL_BITS])
    );
  end

  // BUSES
  for (genvar k = 0; k < BUSES; k++) begin : g_bus
    ingress_bus u_bus (
      .clk          (core_clk),
      .rst          (core_rst),
      .cell_select  (cell_select[4*k +: 4]),
      .cell_data    (cell_data[4*CELL_BITS*k +: 4*CELL_BITS]),
      .enqueue_time (enqueue_time),
      .bus_valid    (bus_valid[k]),
      .bus_dest     (bus_dest[4*k +: 4]),
      .bus_data     (bus_data[CELL_BITS*k +: CELL_BITS]),
      .bus_time     (bus_time[TIME_BITS*k +: TIME_BITS])
    );
  end

  // SCAN
  assign scan_out = '0;

endmodule
