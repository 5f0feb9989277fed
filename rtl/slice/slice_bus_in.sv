// Port and write registers of the four cell buses, with the tail look-up and the enqueue.
module slice_bus_in
  import xbar_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 scan_en,
  input  logic [3:0]                                           phase,

  // BUS PINS
  input  logic [BUSES-1:0]                                     bus_valid,
  input  logic [2*BUSES-1:0]                                   bus_dest,
  input  logic [CELL_BITS*BUSES-1:0]                           bus_data,
  input  logic [TIME_BITS*BUSES-1:0]                           bus_time,

  // QUEUE STATE
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][SLOT_BITS-1:0]   head,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0]  occupancy,

  // WRITE REGISTERS
  output logic [BUSES-1:0]                                     write_valid,
  output logic [BUSES-1:0][1:0]                                write_dest,
  output logic [BUSES-1:0][SLOT_BITS-1:0]                      write_tail,
  output logic [BUSES-1:0][CELL_BITS-1:0]                      write_data,
  output logic [BUSES-1:0][TIME_BITS-1:0]                      write_time,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  enqueue
);

  // A cell sits in the port register in phase p + 3, so its input within the bus is phase + 1.
  logic [3:0] source;

  assign source = {phase[2:0], phase[3]};

  for (genvar k = 0; k < BUSES; k++) begin : g_bus

    // PORT REGISTER
    logic                 port_valid;
    logic [1:0]           port_dest;
    logic [CELL_BITS-1:0] port_data;
    logic [TIME_BITS-1:0] port_time;

    always_ff @(posedge clk) begin
      if (rst) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= bus_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      port_dest <= bus_dest[2*k +: 2];
      port_data <= bus_data[CELL_BITS*k +: CELL_BITS];
      port_time <= bus_time[TIME_BITS*k +: TIME_BITS];
    end

    // TAIL LOOK-UP
    // Head plus occupancy stays the tail through a dequeue in this cycle.
    logic [3:0]            dest_select;
    logic [SLOT_BITS-1:0]  tail_head;
    logic [COUNT_BITS-1:0] tail_count;
    logic [COUNT_BITS:0]   tail_sum;
    logic [SLOT_BITS-1:0]  tail;

    assign dest_select = 4'b0001 << port_dest;

    always_comb begin
      tail_head = '0;
      tail_count = '0;
      for (int x = 0; x < 4; x++) begin
        for (int o = 0; o < SLICE_OUTPUTS; o++) begin
          tail_head |= head[o][4*k+x] & {SLOT_BITS{source[x] & dest_select[o]}};
          tail_count |= occupancy[o][4*k+x] & {COUNT_BITS{source[x] & dest_select[o]}};
        end
      end
    end

    assign tail_sum = (COUNT_BITS+1)'(tail_head) + (COUNT_BITS+1)'(tail_count);
    assign tail = (tail_sum >= (COUNT_BITS+1)'(XPOINT_DEPTH)) ? SLOT_BITS'(tail_sum - (COUNT_BITS+1)'(XPOINT_DEPTH))
                                                              : SLOT_BITS'(tail_sum);

    // WRITE REGISTER
    logic                 write_clk;
    logic                 valid;
    logic [1:0]           dest;
    logic [SLOT_BITS-1:0] slot;
    logic [CELL_BITS-1:0] data;
    logic [TIME_BITS-1:0] stamp;

    xbar_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (port_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= port_valid;
      end
    end

    always_ff @(posedge write_clk) begin
      dest <= port_dest;
      slot <= tail;
      data <= port_data;
      stamp <= port_time;
    end

    assign write_valid[k] = valid;
    assign write_dest[k] = dest;
    assign write_tail[k] = slot;
    assign write_data[k] = data;
    assign write_time[k] = stamp;

    // ENQUEUE
    // In the write register cycle the phase is p, the input within the bus.
    for (genvar x = 0; x < 4; x++) begin : g_input
      for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_output
        assign enqueue[o][4*k+x] = write_valid[k] & phase[x] & (write_dest[k] == 2'(o));
      end
    end

  end

endmodule
