// Egress slice: the crosspoint queues, arbiters and egress of four outputs.
module xbar_slice
  import xbar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [TIME_BITS-1:0]         time_now,              // top's copy, one cycle late

  // CELL BUSES
  input  logic [BUSES-1:0]             bus_valid,             // decoded for this slice
  input  logic [2*BUSES-1:0]           bus_dest,              // output within the slice
  input  logic [CELL_BITS*BUSES-1:0]   bus_data,
  input  logic [TIME_BITS*BUSES-1:0]   bus_time,

  // DEPARTURES AND OCCUPANCY
  output logic [SLICE_OUTPUTS-1:0]     dep_valid,
  output logic [4*SLICE_OUTPUTS-1:0]   dep_input,
  output logic                         dep_ready,
  output logic [ROW_PART_BITS*PORTS-1:0] row_part_occ,
  input  logic [OCC_BITS*PORTS-1:0]    row_total_occ,
  output logic [OCC_BITS*SLICE_OUTPUTS-1:0] col_occ_count,

  // EGRESS
  output logic [SLICE_OUTPUTS-1:0]     egr_valid,
  output logic [BEAT_BITS*SLICE_OUTPUTS-1:0] egr_data,
  input  logic [SLICE_OUTPUTS-1:0]     egr_credit,
  output logic                         egr_ready,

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

  // RESETS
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

  // TIME
  logic [TIME_BITS-1:0] local_time;
  logic [3:0]           phase;
  logic [TIME_BITS-1:0] depart_time;
  logic                 checkpoint;
  logic [15:0]          lfsr;

  slice_timebase u_timebase (
    .clk         (core_clk),
    .rst         (core_rst),
    .time_now    (time_now),
    .local_time  (local_time),
    .phase       (phase),
    .depart_time (depart_time),
    .checkpoint  (checkpoint),
    .lfsr        (lfsr)
  );

  // READY
  // egress_open copies the top's egr_ready, a register of the slices' own, so credits count only while
  // the pins show egr_ready high.
  logic config_loaded;
  logic egress_open;

  always_ff @(posedge core_clk) begin
    egr_ready <= !core_rst;
    egress_open <= egr_ready;
    dep_ready <= !core_rst & config_loaded;
  end

  // CONFIGURATION
  logic                                   ecn_enable;
  logic                                   tel_enable;
  logic [SLICE_OUTPUTS-1:0][OCC_BITS-1:0] ecn_min;
  logic [SLICE_OUTPUTS-1:0][7:0]          ecn_slope;

  slice_config u_config (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ecn_enable     (ecn_enable),
    .tel_enable     (tel_enable),
    .ecn_min        (ecn_min),
    .ecn_slope      (ecn_slope),
    .loaded         (config_loaded)
  );

  // BUSES
  logic [BUSES-1:0]                                    write_valid;
  logic [BUSES-1:0][1:0]                               write_dest;
  logic [BUSES-1:0][SLOT_BITS-1:0]                     write_tail;
  logic [BUSES-1:0][CELL_BITS-1:0]                     write_data;
  logic [BUSES-1:0][TIME_BITS-1:0]                     write_time;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                 enqueue;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][SLOT_BITS-1:0]  head;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0] occupancy;

  slice_bus_in u_bus_in (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .phase       (phase),
    .bus_valid   (bus_valid),
    .bus_dest    (bus_dest),
    .bus_data    (bus_data),
    .bus_time    (bus_time),
    .head        (head),
    .occupancy   (occupancy),
    .write_valid (write_valid),
    .write_dest  (write_dest),
    .write_tail  (write_tail),
    .write_data  (write_data),
    .write_time  (write_time),
    .enqueue     (enqueue)
  );

  // QUEUES
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                 dequeue;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0] occupancy_next;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                 nonempty;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                 bypass;

  slice_xpoint u_xpoint (
    .clk            (core_clk),
    .rst            (core_rst),
    .enqueue        (enqueue),
    .dequeue        (dequeue),
    .head           (head),
    .occupancy      (occupancy),
    .occupancy_next (occupancy_next),
    .nonempty       (nonempty),
    .bypass         (bypass)
  );

  // HEAD AGES
  logic [SLICE_OUTPUTS-1:0]                           grant_valid;
  logic [SLICE_OUTPUTS-1:0][3:0]                      grant_input;
  logic [SLICE_OUTPUTS-1:0][SLOT_BITS-1:0]            grant_slot;
  logic [SLICE_OUTPUTS-1:0][TIME_BITS-1:0]            grant_stamp;
  logic [SLICE_OUTPUTS-1:0]                           grant_stale;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][TIME_BITS-1:0] head_stamp;
  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                head_stale;
  logic [PORTS-1:0][TIME_BITS-1:0]                    candidate_stamp;
  logic [BUSES-1:0]                                   stamp_read;
  logic [BUSES-1:0][5:0]                              stamp_read_address;
  logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]      stamp_read_data;
  logic [BUSES-1:0]                                   stamp_write;
  logic [BUSES-1:0][5:0]                              stamp_write_address;
  logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]      stamp_write_data;
  logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]      stamp_write_mask;

  slice_head_age u_head_age (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .phase               (phase),
    .local_time          (local_time),
    .checkpoint          (checkpoint),
    .write_valid         (write_valid),
    .write_dest          (write_dest),
    .write_tail          (write_tail),
    .write_time          (write_time),
    .enqueue             (enqueue),
    .bypass              (bypass),
    .dequeue             (dequeue),
    .nonempty            (nonempty),
    .occupancy_next      (occupancy_next),
    .grant_valid         (grant_valid),
    .grant_input         (grant_input),
    .grant_slot          (grant_slot),
    .candidate_stamp     (candidate_stamp),
    .head_stamp          (head_stamp),
    .head_stale          (head_stale),
    .stamp_read          (stamp_read),
    .stamp_read_address  (stamp_read_address),
    .stamp_read_data     (stamp_read_data),
    .stamp_write         (stamp_write),
    .stamp_write_address (stamp_write_address),
    .stamp_write_data    (stamp_write_data),
    .stamp_write_mask    (stamp_write_mask)
  );

  // TIMESTAMP MACROS
  for (genvar m = 0; m < BUSES; m++) begin : g_stamp
    xbar_sram_2p_64x64 u_stamp (
      .clk           (core_clk),
      .read          (stamp_read[m]),
      .read_address  (stamp_read_address[m]),
      .read_data     (stamp_read_data[m]),
      .write         (stamp_write[m]),
      .write_address (stamp_write_address[m]),
      .write_data    (stamp_write_data[m]),
      .write_mask    (stamp_write_mask[m])
    );
  end

  // OCCUPANCY
  logic [SLICE_OUTPUTS-1:0][OCC_BITS-1:0] column_occupancy;
  logic [PORTS-1:0][OCC_BITS-1:0]         row_occupancy;
  logic [BUSES-1:0][5:0]                  row_order;

  slice_occupancy u_occupancy (
    .clk              (core_clk),
    .rst              (core_rst),
    .phase            (phase),
    .occupancy        (occupancy),
    .row_part_occ     (row_part_occ),
    .column_occupancy (column_occupancy),
    .row_total_occ    (row_total_occ),
    .row_occupancy    (row_occupancy),
    .row_order        (row_order),
    .grant_valid      (grant_valid),
    .grant_input      (grant_input),
    .dep_valid        (dep_valid),
    .dep_input        (dep_input)
  );

  assign col_occ_count = column_occupancy;

  // BANK ROWS
  logic [1:0][2*BUSES-1:0]                bank_enable;
  logic [1:0][2*BUSES-1:0]                bank_write;
  logic [1:0][2*BUSES-1:0][5:0]           bank_address;
  logic [1:0][2*BUSES-1:0][CELL_BITS-1:0] bank_read_data;
  logic [1:0][1:0]                        row_load;
  logic [1:0][CELL_BITS-1:0]              row_data;

  for (genvar q = 0; q < 2; q++) begin : g_row
    slice_read_mux #(
      .ROW (q)
    ) u_read_mux (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .phase          (local_time[1:0]),
      .write_valid    (write_valid),
      .write_dest     (write_dest),
      .write_tail     (write_tail),
      .grant_valid    (grant_valid[2*q +: 2]),
      .grant_input    (grant_input[2*q +: 2]),
      .grant_slot     (grant_slot[2*q +: 2]),
      .bank_enable    (bank_enable[q]),
      .bank_write     (bank_write[q]),
      .bank_address   (bank_address[q]),
      .bank_read_data (bank_read_data[q]),
      .row_load       (row_load[q]),
      .row_data       (row_data[q])
    );
  end

  // BANKS
  // Bank b = 8q + j holds inputs 2j and 2j + 1 for outputs 2q and 2q + 1.
  for (genvar b = 0; b < 4*BUSES; b++) begin : g_bank
    xbar_sram_sp_64x256 u_bank (
      .clk        (core_clk),
      .enable     (bank_enable[b/8][b%8]),
      .write      (bank_write[b/8][b%8]),
      .address    (bank_address[b/8][b%8]),
      .write_data (write_data[(b%8)/2]),
      .read_data  (bank_read_data[b/8][b%8])
    );
  end

  // ARBITER AND EGRESS
  logic [SLICE_OUTPUTS-1:0]            credit_ok;
  logic [SLICE_OUTPUTS-1:0]            take;

  slice_arbiter u_arbiter (
    .clk             (core_clk),
    .rst             (core_rst),
    .phase           (phase),
    .credit_ok       (credit_ok),
    .nonempty        (nonempty),
    .head_stamp      (head_stamp),
    .head_stale      (head_stale),
    .head            (head),
    .row_occupancy   (row_occupancy),
    .row_order       (row_order),
    .candidate_stamp (candidate_stamp),
    .dequeue         (dequeue),
    .take            (take),
    .grant_valid     (grant_valid),
    .grant_input     (grant_input),
    .grant_slot      (grant_slot),
    .grant_stamp     (grant_stamp),
    .grant_stale     (grant_stale)
  );

  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_output
    slice_egress #(
      .OUTPUT (o)
    ) u_egress (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .phase            (phase),
      .egress_open      (egress_open),
      .egr_credit       (egr_credit[o]),
      .take             (take[o]),
      .credit_ok        (credit_ok[o]),
      .grant_valid      (grant_valid[o]),
      .grant_stamp      (grant_stamp[o]),
      .grant_stale      (grant_stale[o]),
      .column_occupancy (column_occupancy[o]),
      .depart_time      (depart_time),
      .lfsr             (lfsr),
      .ecn_enable       (ecn_enable),
      .tel_enable       (tel_enable),
      .ecn_min          (ecn_min[o]),
      .ecn_slope        (ecn_slope[o]),
      .row_load         (row_load[o/2][o%2]),
      .row_data         (row_data[o/2]),
      .egr_valid        (egr_valid[o]),
      .egr_data         (egr_data[BEAT_BITS*o +: BEAT_BITS])
    );
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
