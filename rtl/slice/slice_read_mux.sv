// Bank ports of one bank row, its 8:1 read multiplexer and the row read register.
module slice_read_mux
  import xbar_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [1:0]                            phase,          // T mod 4

  // WRITE REGISTERS
  input  logic [BUSES-1:0]                      write_valid,
  input  logic [BUSES-1:0][1:0]                 write_dest,
  input  logic [BUSES-1:0][SLOT_BITS-1:0]       write_tail,

  // GRANTS OF OUTPUTS 2q AND 2q + 1
  input  logic [1:0]                            grant_valid,
  input  logic [1:0][3:0]                       grant_input,
  input  logic [1:0][SLOT_BITS-1:0]             grant_slot,

  // BANKS
  output logic [2*BUSES-1:0]                    bank_enable,
  output logic [2*BUSES-1:0]                    bank_write,
  output logic [2*BUSES-1:0][5:0]               bank_address,
  input  logic [2*BUSES-1:0][CELL_BITS-1:0]     bank_read_data,

  // ROW READ REGISTER
  output logic [1:0]                            row_load,       // cell for output 2q + x
  output logic [CELL_BITS-1:0]                  row_data
);

  // Banks of parity b are written in the phases with bit 1 = b and read in the two others.
  // In each phase the row has one reader, output 2q + phase bit 0.
  logic                 phase_high;
  logic                 phase_low;
  logic                 reader_valid;
  logic [3:0]           reader_input;
  logic [SLOT_BITS-1:0] reader_slot;

  assign phase_high = phase[1];
  assign phase_low = phase[0];
  assign reader_valid = phase_low ? grant_valid[1] : grant_valid[0];
  assign reader_input = phase_low ? grant_input[1] : grant_input[0];
  assign reader_slot = phase_low ? grant_slot[1] : grant_slot[0];

  // BANK PORTS
  for (genvar j = 0; j < 2*BUSES; j++) begin : g_bank
    localparam int K = j / 2;
    localparam logic PARITY = 1'(j % 2);

    logic writing;

    assign writing = phase_high == PARITY;
    assign bank_write[j] = writing;
    assign bank_enable[j] = writing ? write_valid[K] & (write_dest[K][1] == 1'(ROW))
                                    : reader_valid & (reader_input[3:1] == 3'(j));
    assign bank_address[j] = writing ? {phase_low, write_dest[K][0], 4'(write_tail[K])}
                                     : {reader_input[0], phase_low, 4'(reader_slot)};
  end

  // READ PIPELINE
  logic       read_now;
  logic       read_valid_1;
  logic       read_valid_2;
  logic [2:0] read_bank_1;
  logic       read_output_1;
  logic       read_output_2;

  assign read_now = reader_valid & (reader_input[1] != phase_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_now;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= reader_input[3:1];
    read_output_1 <= phase_low;
    read_output_2 <= read_output_1;
  end

  // READ MULTIPLEXER
  // The first 2:1 level picks between the two banks of a facing pair and sits in their pin channel.
  logic [BUSES-1:0][CELL_BITS-1:0] pair_data;
  logic [BUSES-1:0]                pair_select;
  logic [CELL_BITS-1:0]            row_next;

  for (genvar k = 0; k < BUSES; k++) begin : g_pair
    assign pair_data[k] = read_bank_1[0] ? bank_read_data[2*k+1] : bank_read_data[2*k];
  end

  assign pair_select = 4'b0001 << read_bank_1[2:1];

  always_comb begin
    row_next = '0;
    for (int k = 0; k < BUSES; k++) begin
      row_next |= pair_data[k] & {CELL_BITS{pair_select[k]}};
    end
  end

  // ROW READ REGISTER
  logic row_clk;

  xbar_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_valid_1 | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_next;
  end

  assign row_load[0] = read_valid_2 & !read_output_2;
  assign row_load[1] = read_valid_2 & read_output_2;

endmodule
