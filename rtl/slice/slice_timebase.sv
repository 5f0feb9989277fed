// Local time of the slice and the values the core logic derives from it.
module slice_timebase
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_BITS-1:0] time_now,        // top's copy, one cycle late
  output logic [TIME_BITS-1:0] local_time,      // T of the pins in this cycle
  output logic [3:0]           phase,           // one-hot T mod 4
  output logic [TIME_BITS-1:0] depart_time,     // T + 5
  output logic                 checkpoint,      // T mod 2^14 = 2^14 - 1
  output logic [15:0]          lfsr
);

  // LOCAL TIME
  // time_now lags the pins by one cycle and this register adds one more, so it is loaded with time_now + 2.
  logic [TIME_BITS-1:0] time_next;

  assign time_next = time_now + TIME_BITS'(2);

  always_ff @(posedge clk) begin
    local_time <= time_next;
    phase <= 4'b0001 << time_next[1:0];
    depart_time <= time_now + TIME_BITS'(7);
    checkpoint <= time_now[STALE_SHIFT-1:0] == STALE_SHIFT'(2 ** STALE_SHIFT - 3);
  end

  // LFSR
  // x^16 + x^14 + x^13 + x^11 + 1 in Fibonacci form, shifting right
  logic lfsr_feedback;

  assign lfsr_feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr_feedback, lfsr[15:1]};
    end
  end

endmodule
