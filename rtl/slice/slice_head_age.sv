// Head ages: the enqueue time and stale state of every queue head, and the timestamp macro ports.
module slice_head_age
  import xbar_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic [3:0]                                           phase,
  input  logic [TIME_BITS-1:0]                                 local_time,
  input  logic                                                 checkpoint,

  // ENQUEUES AND DEQUEUES
  input  logic [BUSES-1:0]                                     write_valid,
  input  logic [BUSES-1:0][1:0]                                write_dest,
  input  logic [BUSES-1:0][SLOT_BITS-1:0]                      write_tail,
  input  logic [BUSES-1:0][TIME_BITS-1:0]                      write_time,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  enqueue,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  bypass,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  dequeue,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  nonempty,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0]  occupancy_next,

  // GRANTS
  input  logic [SLICE_OUTPUTS-1:0]                             grant_valid,
  input  logic [SLICE_OUTPUTS-1:0][3:0]                        grant_input,
  input  logic [SLICE_OUTPUTS-1:0][SLOT_BITS-1:0]              grant_slot,

  // HEADS
  input  logic [PORTS-1:0][TIME_BITS-1:0]                      candidate_stamp,  // stage A's output
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0][TIME_BITS-1:0]   head_stamp,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  head_stale,

  // TIMESTAMP MACROS
  output logic [BUSES-1:0]                                     stamp_read,
  output logic [BUSES-1:0][5:0]                                stamp_read_address,
  input  logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]        stamp_read_data,
  output logic [BUSES-1:0]                                     stamp_write,
  output logic [BUSES-1:0][5:0]                                stamp_write_address,
  output logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]        stamp_write_data,
  output logic [BUSES-1:0][SLICE_OUTPUTS*TIME_BITS-1:0]        stamp_write_mask
);

  // TIMESTAMP WRITE
  // Word {input mod 4, slot}, lane = output; the write register cycle has phase p = input mod 4
  for (genvar m = 0; m < BUSES; m++) begin : g_write
    assign stamp_write[m] = write_valid[m];
    assign stamp_write_address[m] = {local_time[1:0], 4'(write_tail[m])};
    assign stamp_write_data[m] = {SLICE_OUTPUTS{write_time[m]}};
    for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_lane
      assign stamp_write_mask[m][TIME_BITS*o +: TIME_BITS] = {TIME_BITS{write_dest[m] == 2'(o)}};
    end
  end

  // TIMESTAMP READ
  // Output o reads the new head in phase o, when its grant is visible, if the queue still holds a cell.
  logic                 reader_valid;
  logic [3:0]           reader_input;
  logic [1:0]           reader_output;
  logic [SLOT_BITS-1:0] reader_slot;
  logic [SLOT_BITS-1:0] reader_next;

  always_comb begin
    reader_valid = 1'b0;
    reader_input = '0;
    reader_slot = '0;
    for (int o = 0; o < SLICE_OUTPUTS; o++) begin
      reader_valid |= phase[o] & grant_valid[o] & nonempty[o][grant_input[o]];
      reader_input |= grant_input[o] & {4{phase[o]}};
      reader_slot |= grant_slot[o] & {SLOT_BITS{phase[o]}};
    end
  end

  assign reader_output = {phase[3] | phase[2], phase[3] | phase[1]};
  assign reader_next = (reader_slot == SLOT_BITS'(XPOINT_DEPTH - 1)) ? '0 : reader_slot + SLOT_BITS'(1);

  for (genvar m = 0; m < BUSES; m++) begin : g_read
    assign stamp_read[m] = reader_valid & (reader_input[3:2] == 2'(m));
    assign stamp_read_address[m] = {reader_input[1:0], 4'(reader_next)};
  end

  // TIMESTAMP LOAD
  logic                 load_valid;
  logic [3:0]           load_input;
  logic [1:0]           load_output;
  logic [3:0]           load_macro_select;
  logic [3:0]           load_lane_select;
  logic [TIME_BITS-1:0] load_stamp;
  logic [TIME_BITS-1:0] load_age;
  logic                 load_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= reader_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_input <= reader_input;
    load_output <= reader_output;
  end

  assign load_macro_select = 4'b0001 << load_input[3:2];
  assign load_lane_select = 4'b0001 << load_output;

  always_comb begin
    load_stamp = '0;
    for (int m = 0; m < BUSES; m++) begin
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        load_stamp |= stamp_read_data[m][TIME_BITS*o +: TIME_BITS]
                      & {TIME_BITS{load_macro_select[m] & load_lane_select[o]}};
      end
    end
  end

  assign load_age = local_time - load_stamp;
  assign load_stale = load_age >= TIME_BITS'(2 ** STALE_SHIFT);

  // SCAN SELECT
  // In phase f the scan picks input T[5:2] of output f + 2, whose heads stage A reads then, and tests it in
  // the next cycle. That output neither dequeues nor reloads from the timestamp macro at the end of phase f,
  // so only a bypass into an empty queue can replace the picked head, and that cancels the test.
  logic [SLICE_OUTPUTS-1:0] scan_output_select;
  logic [PORTS-1:0]         scan_input_select;
  logic [TIME_BITS-1:0]     scan_pick;
  logic                     scan_refill;
  logic [TIME_BITS-1:0]     scan_stamp;
  logic                     scan_cancel;
  logic [1:0]               scan_output;
  logic [3:0]               scan_input;

  assign scan_output_select = {phase[1:0], phase[3:2]};
  assign scan_input_select = 16'b1 << local_time[5:2];

  always_comb begin
    scan_pick = '0;
    scan_refill = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      scan_pick |= candidate_stamp[i] & {TIME_BITS{scan_input_select[i]}};
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        scan_refill |= enqueue[o][i] & !nonempty[o][i] & scan_output_select[o] & scan_input_select[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_stamp <= scan_pick;
    scan_cancel <= scan_refill;
    scan_output <= local_time[1:0] + 2'd2;
    scan_input <= local_time[5:2];
  end

  // SCAN TEST
  logic [TIME_BITS-1:0] scan_age;
  logic                 scan_mark;

  assign scan_age = local_time - scan_stamp;
  assign scan_mark = !scan_cancel & (scan_age >= TIME_BITS'(2 ** STALE_SHIFT));

  // HEAD REGISTERS
  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_output
    for (genvar i = 0; i < PORTS; i++) begin : g_input
      logic [TIME_BITS-1:0]  stamp;
      logic                  stale;
      logic [COUNT_BITS-1:0] newer;       // cells present at the last checkpoint
      logic [COUNT_BITS-1:0] older;       // cells present at the one before
      logic                  load_hit;
      logic                  scan_hit;

      assign load_hit = load_valid & (load_input == 4'(i)) & (load_output == 2'(o));
      assign scan_hit = scan_mark & (scan_input == 4'(i)) & (scan_output == 2'(o));

      always_ff @(posedge clk) begin
        if (bypass[o][i]) begin
          stamp <= write_time[i/4];
          stale <= 1'b0;
        end else if (load_hit) begin
          stamp <= load_stamp;
          stale <= load_stale;
        end else if (scan_hit) begin
          stale <= 1'b1;
        end
      end

      // CHECKPOINTS
      always_ff @(posedge clk) begin
        if (rst) begin
          newer <= '0;
          older <= '0;
        end else if (checkpoint) begin
          newer <= occupancy_next[o][i];
          older <= (dequeue[o][i] && newer != '0) ? newer - COUNT_BITS'(1) : newer;
        end else begin
          newer <= (dequeue[o][i] && newer != '0) ? newer - COUNT_BITS'(1) : newer;
          older <= (dequeue[o][i] && older != '0) ? older - COUNT_BITS'(1) : older;
        end
      end

      assign head_stamp[o][i] = stamp;
      assign head_stale[o][i] = stale | (older != '0);
    end
  end

endmodule
