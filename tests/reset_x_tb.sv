module reset_x_tb;

  import xbar_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_CYCLES_AFTER = 400;

  // CLOCKS, RESETS AND TIME
  logic                 core_clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic [TIME_BITS-1:0] time_now = '0;
  int                   core_cycle = 0;
  int                   ring_cycle = 0;

  always #(CORE_PERIOD_NS * 0.5 * 1ns) core_clk = ~core_clk;

  // The ring clock starts off the core edges, since the two are asynchronous.
  initial begin
    #(0.3ns);
    forever #(RING_PERIOD_NS * 0.5 * 1ns) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    time_now <= time_now + TIME_BITS'(1);
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Each reset is held for exactly its minimum length and released between edges.
  initial begin
    wait (core_cycle == CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (ring_cycle == RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // TOP
  logic [PORTS*PORTS-1:0]     top_ing_credit;
  logic [OCC_BITS*PORTS-1:0]  top_ing_row_occ;
  logic [OCC_BITS*PORTS-1:0]  top_ing_col_occ;
  logic                       top_ing_ready;
  logic [PORTS-1:0]           top_egr_valid;
  logic [BEAT_BITS*PORTS-1:0] top_egr_data;
  logic                       top_egr_ready;
  logic                       top_ring_in_ready;
  logic                       top_ring_out_valid;
  logic [RING_BITS-1:0]       top_ring_out_data;
  logic [SCAN_CHAINS-1:0]     top_scan_out;

  xbar u_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .time_now       (time_now),
    .ing_valid      ('0),
    .ing_data       ('0),
    .ing_credit     (top_ing_credit),
    .ing_row_occ    (top_ing_row_occ),
    .ing_col_occ    (top_ing_col_occ),
    .ing_ready      (top_ing_ready),
    .egr_valid      (top_egr_valid),
    .egr_data       (top_egr_data),
    .egr_credit     ('0),
    .egr_ready      (top_egr_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (top_ring_in_ready),
    .ring_out_valid (top_ring_out_valid),
    .ring_out_data  (top_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (top_scan_out)
  );

  // SLICE
  logic [SLICE_OUTPUTS-1:0]                 slice_dep_valid;
  logic [4*SLICE_OUTPUTS-1:0]               slice_dep_input;
  logic                                     slice_dep_ready;
  logic [ROW_PART_BITS*PORTS-1:0]           slice_row_part_occ;
  logic [OCC_BITS*SLICE_OUTPUTS-1:0]        slice_col_occ_count;
  logic [SLICE_OUTPUTS-1:0]                 slice_egr_valid;
  logic [BEAT_BITS*SLICE_OUTPUTS-1:0]       slice_egr_data;
  logic                                     slice_egr_ready;
  logic                                     slice_ring_in_ready;
  logic                                     slice_ring_out_valid;
  logic [RING_BITS-1:0]                     slice_ring_out_data;
  logic [SCAN_CHAINS-1:0]                   slice_scan_out;

  xbar_slice u_slice (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .time_now       (time_now),
    .bus_valid      ('0),
    .bus_dest       ('0),
    .bus_data       ('0),
    .bus_time       ('0),
    .dep_valid      (slice_dep_valid),
    .dep_input      (slice_dep_input),
    .dep_ready      (slice_dep_ready),
    .row_part_occ   (slice_row_part_occ),
    .row_total_occ  ('0),
    .col_occ_count  (slice_col_occ_count),
    .egr_valid      (slice_egr_valid),
    .egr_data       (slice_egr_data),
    .egr_credit     ('0),
    .egr_ready      (slice_egr_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (slice_ring_in_ready),
    .ring_out_valid (slice_ring_out_valid),
    .ring_out_data  (slice_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (slice_scan_out)
  );

  // INGRESS
  // The slices are taken as ready, as the top shows them once they have loaded.
  logic [PORTS*PORTS-1:0]     ingress_ing_credit;
  logic [OCC_BITS*PORTS-1:0]  ingress_ing_row_occ;
  logic [OCC_BITS*PORTS-1:0]  ingress_ing_col_occ;
  logic                       ingress_ing_ready;
  logic [BUSES-1:0]           ingress_bus_valid;
  logic [4*BUSES-1:0]         ingress_bus_dest;
  logic [CELL_BITS*BUSES-1:0] ingress_bus_data;
  logic [TIME_BITS*BUSES-1:0] ingress_bus_time;
  logic                       ingress_ring_in_ready;
  logic                       ingress_ring_out_valid;
  logic [RING_BITS-1:0]       ingress_ring_out_data;
  logic [SCAN_CHAINS-1:0]     ingress_scan_out;

  xbar_ingress u_ingress (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .time_now       (time_now),
    .ing_valid      ('0),
    .ing_data       ('0),
    .ing_credit     (ingress_ing_credit),
    .ing_row_occ    (ingress_ing_row_occ),
    .ing_col_occ    (ingress_ing_col_occ),
    .ing_ready      (ingress_ing_ready),
    .bus_valid      (ingress_bus_valid),
    .bus_dest       (ingress_bus_dest),
    .bus_data       (ingress_bus_data),
    .bus_time       (ingress_bus_time),
    .dep_valid      ('0),
    .dep_input      ('0),
    .dep_ready      ('1),
    .row_total_occ  ('0),
    .col_occ_count  ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (ingress_ring_in_ready),
    .ring_out_valid (ingress_ring_out_valid),
    .ring_out_data  (ingress_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (ingress_scan_out)
  );

  // CONTROL OUTPUTS
  // Data outputs are left out: they may carry X from the uninitialized banks while their
  // valid is low.
  localparam int CORE_CONTROLS = 18;
  localparam int RING_CONTROLS = 6;

  string core_names[CORE_CONTROLS] = '{
    "xbar.ing_credit", "xbar.ing_row_occ", "xbar.ing_col_occ", "xbar.ing_ready", "xbar.egr_valid",
    "xbar.egr_ready", "xbar.scan_out",
    "xbar_slice.dep_valid", "xbar_slice.dep_ready", "xbar_slice.row_part_occ",
    "xbar_slice.col_occ_count", "xbar_slice.egr_valid", "xbar_slice.egr_ready",
    "xbar_ingress.ing_credit", "xbar_ingress.ing_ready", "xbar_ingress.bus_valid",
    "xbar_ingress.ing_row_occ", "xbar_ingress.ing_col_occ"
  };
  string ring_names[RING_CONTROLS] = '{
    "xbar.ring_out_valid", "xbar_slice.ring_out_valid", "xbar_ingress.ring_out_valid",
    "xbar.ring_in_ready", "xbar_slice.ring_in_ready", "xbar_ingress.ring_in_ready"
  };

  function automatic logic [CORE_CONTROLS-1:0] core_unknown();
    return {
      $isunknown(ingress_ing_col_occ), $isunknown(ingress_ing_row_occ), $isunknown(ingress_bus_valid), $isunknown(ingress_ing_ready),
      $isunknown(ingress_ing_credit),
      $isunknown(slice_egr_ready), $isunknown(slice_egr_valid), $isunknown(slice_col_occ_count),
      $isunknown(slice_row_part_occ), $isunknown(slice_dep_ready), $isunknown(slice_dep_valid),
      $isunknown(top_scan_out), $isunknown(top_egr_ready), $isunknown(top_egr_valid),
      $isunknown(top_ing_ready), $isunknown(top_ing_col_occ), $isunknown(top_ing_row_occ),
      $isunknown(top_ing_credit)
    };
  endfunction

  function automatic logic [RING_CONTROLS-1:0] ring_unknown();
    return {
      $isunknown(ingress_ring_in_ready), $isunknown(slice_ring_in_ready), $isunknown(top_ring_in_ready),
      $isunknown(ingress_ring_out_valid), $isunknown(slice_ring_out_valid), $isunknown(top_ring_out_valid)
    };
  endfunction

  // CHECKS
  // Outputs are sampled between edges. The core outputs are checked from the last cycle of the
  // minimum core reset on, and the ring outputs from the last cycle of the minimum ring reset.
  int errors = 0;
  int core_first_known[CORE_CONTROLS];
  int ring_first_known[RING_CONTROLS];
  bit core_reported[CORE_CONTROLS];
  bit ring_reported[RING_CONTROLS];
  int ing_ready_rise = -1;
  int egr_ready_rise = -1;

  initial begin
    foreach (core_first_known[n]) core_first_known[n] = -1;
    foreach (ring_first_known[n]) ring_first_known[n] = -1;
  end

  always @(negedge core_clk) begin
    logic [CORE_CONTROLS-1:0] unknown;
    unknown = core_unknown();
    for (int n = 0; n < CORE_CONTROLS; n++) begin
      if (unknown[n]) begin
        core_first_known[n] = -1;
      end else if (core_first_known[n] < 0) begin
        core_first_known[n] = core_cycle;
      end
      if (unknown[n] && core_cycle >= CORE_RESET_CYCLES && !core_reported[n]) begin
        $error("%s is unknown in core cycle %0d", core_names[n], core_cycle);
        core_reported[n] = 1'b1;
        errors++;
      end
    end
    if (top_ing_ready === 1'b1 && ing_ready_rise < 0) begin
      ing_ready_rise = core_cycle;
    end
    if (top_egr_ready === 1'b1 && egr_ready_rise < 0) begin
      egr_ready_rise = core_cycle;
    end
  end

  always @(negedge ring_clk) begin
    logic [RING_CONTROLS-1:0] unknown;
    unknown = ring_unknown();
    for (int n = 0; n < RING_CONTROLS; n++) begin
      if (unknown[n]) begin
        ring_first_known[n] = -1;
      end else if (ring_first_known[n] < 0) begin
        ring_first_known[n] = ring_cycle;
      end
      if (unknown[n] && ring_cycle >= RING_RESET_CYCLES && !ring_reported[n]) begin
        $error("%s is unknown in ring cycle %0d", ring_names[n], ring_cycle);
        ring_reported[n] = 1'b1;
        errors++;
      end
    end
  end

  // RESULT
  initial begin
    wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    for (int n = 0; n < CORE_CONTROLS; n++) begin
      $display("known from core cycle %4d: %s", core_first_known[n], core_names[n]);
    end
    for (int n = 0; n < RING_CONTROLS; n++) begin
      $display("known from ring cycle %4d: %s", ring_first_known[n], ring_names[n]);
    end
    $display("core reset released after cycle %0d, ring reset after ring cycle %0d", CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("xbar.egr_ready high in core cycle %0d, xbar.ing_ready in core cycle %0d", egr_ready_rise, ing_ready_rise);
    if (errors == 0) begin
      $display("RESET X CHECK PASS: %0d core and %0d ring control outputs known through %0d core cycles",
               CORE_CONTROLS, RING_CONTROLS, core_cycle);
    end else begin
      $display("RESET X CHECK FAIL: %0d control outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
