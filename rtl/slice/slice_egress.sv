// Egress of one output: credit counter, cell buffer, header rewrite and beat serializer.
module slice_egress
  import xbar_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [3:0]                 phase,

  // CREDITS
  input  logic                       egress_open,       // the top's egr_ready
  input  logic                       egr_credit,
  input  logic                       take,
  output logic                       credit_ok,

  // GRANT
  input  logic                       grant_valid,
  input  logic [TIME_BITS-1:0]       grant_stamp,
  input  logic                       grant_stale,
  input  logic [OCC_BITS-1:0]        column_occupancy,
  input  logic [TIME_BITS-1:0]       depart_time,
  input  logic [15:0]                lfsr,

  // CONFIGURATION
  input  logic                       ecn_enable,
  input  logic                       tel_enable,
  input  logic [OCC_BITS-1:0]        ecn_min,
  input  logic [7:0]                 ecn_slope,

  // CELL
  input  logic                       row_load,
  input  logic [CELL_BITS-1:0]       row_data,
  output logic                       egr_valid,
  output logic [BEAT_BITS-1:0]       egr_data
);

  // The grant is visible in phase o. Its telemetry inputs are taken in phase o + 1, and its cell is loaded
  // into the serializer one frame later, again in phase o + 1.
  localparam int PHASE_INFO = (OUTPUT + 1) % 4;
  localparam int PHASE_PRODUCT = (OUTPUT + 2) % 4;
  localparam logic [EGRESS_CREDIT_BITS-1:0] CREDIT_MAX = '1;

  // CREDIT COUNTER
  logic                          credit_pulse;
  logic                          credit_add;
  logic [EGRESS_CREDIT_BITS-1:0] credit_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= egr_credit & egress_open;
    end
  end

  assign credit_add = credit_pulse & (credit_count != CREDIT_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
    end else if (credit_add && !take) begin
      credit_count <= credit_count + EGRESS_CREDIT_BITS'(1);
    end else if (take && !credit_add) begin
      credit_count <= credit_count - EGRESS_CREDIT_BITS'(1);
    end
  end

  assign credit_ok = credit_count != '0;

  // TELEMETRY AND ECN INPUTS
  // column_occupancy in phase o + 1 counts the queues as they were in the grant cycle.
  logic                 pending;
  logic [OCC_BITS-1:0]  depth;
  logic [TIME_BITS-1:0] sojourn;
  logic [OCC_BITS-1:0]  excess;
  logic [16:0]          product;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (phase[PHASE_INFO]) begin
      pending <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PHASE_INFO]) begin
      depth <= column_occupancy;
      sojourn <= grant_stale ? '1 : depart_time - grant_stamp;
      excess <= (column_occupancy > ecn_min) ? column_occupancy - ecn_min : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PHASE_PRODUCT]) begin
      product <= excess * ecn_slope;
    end
  end

  // CELL BUFFER
  logic                 buffer_clk;
  logic [CELL_BITS-1:0] buffer;

  xbar_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (row_load | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= row_data;
  end

  // HEADER REWRITE
  logic                 load;
  logic                 mark;
  logic                 stamp_header;
  logic [BEAT_BITS-1:0] header;

  assign load = phase[PHASE_INFO] & pending;
  assign mark = ecn_enable & buffer[HDR_ECT] & (product > 17'(lfsr));
  assign stamp_header = tel_enable & buffer[HDR_TEL];

  always_comb begin
    header = buffer[BEAT_BITS-1:0];
    header[HDR_CE] = buffer[HDR_CE] | mark;
    if (stamp_header) begin
      header[HDR_DEPTH_LSB +: OCC_BITS] = depth;
      header[HDR_SOJOURN_LSB +: TIME_BITS] = sojourn;
    end
  end

  // SERIALIZER
  // The top beat takes the buffer on every clock, which saves its multiplexer, because the three shifts
  // of a cell never bring that copy down to beat 0.
  logic                 serial_clk;
  logic [CELL_BITS-1:0] serial;
  logic [3:0]           beat_valid;

  xbar_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (load | beat_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    serial[CELL_BITS-1:CELL_BITS-BEAT_BITS] <= buffer[CELL_BITS-1:CELL_BITS-BEAT_BITS];
    if (load) begin
      serial[CELL_BITS-BEAT_BITS-1:0] <= {buffer[CELL_BITS-BEAT_BITS-1:BEAT_BITS], header};
    end else begin
      serial[CELL_BITS-BEAT_BITS-1:0] <= serial[CELL_BITS-1:BEAT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
    end else if (load) begin
      beat_valid <= '1;
    end else begin
      beat_valid <= beat_valid >> 1;
    end
  end

  assign egr_valid = beat_valid[0];
  assign egr_data = serial[BEAT_BITS-1:0];

endmodule
