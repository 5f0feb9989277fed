// Oldest-head arbiter, two stages shared in turn by the four outputs.
module slice_arbiter
  import xbar_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic [3:0]                                           phase,
  input  logic [SLICE_OUTPUTS-1:0]                             credit_ok,

  // HEADS
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  nonempty,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][TIME_BITS-1:0]   head_stamp,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  head_stale,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0][SLOT_BITS-1:0]   head,
  input  logic [PORTS-1:0][OCC_BITS-1:0]                       row_occupancy,
  input  logic [BUSES-1:0][5:0]                                row_order,      // first of each pair has NLB >= second
  output logic [PORTS-1:0][TIME_BITS-1:0]                      candidate_stamp,

  // GRANTS
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  dequeue,
  output logic [SLICE_OUTPUTS-1:0]                             take,
  output logic [SLICE_OUTPUTS-1:0]                             grant_valid,
  output logic [SLICE_OUTPUTS-1:0][3:0]                        grant_input,
  output logic [SLICE_OUTPUTS-1:0][SLOT_BITS-1:0]              grant_slot,
  output logic [SLICE_OUTPUTS-1:0][TIME_BITS-1:0]              grant_stamp,
  output logic [SLICE_OUTPUTS-1:0]                             grant_stale
);

  // A group holds the four inputs of one bus and compares its six pairs at once
  localparam int GROUPS = BUSES;
  localparam int PAIRS = 6;
  localparam int PAIR_FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // Whether the first key of a pair ranks ahead of the second when both are valid. A tie goes to the first.
  function automatic logic ahead(
    input logic                 stale_first,
    input logic                 stale_second,
    input logic [TIME_BITS-1:0] stamp_first,
    input logic [TIME_BITS-1:0] stamp_second,
    input logic                 row_first
  );
    logic [TIME_BITS-1:0] difference;
    difference = stamp_first - stamp_second;
    if (stale_first != stale_second) begin
      ahead = stale_first;
    end else if (stale_first || difference == '0) begin
      ahead = row_first;
    end else begin
      ahead = difference[TIME_BITS-1];
    end
  endfunction

  // CANDIDATES
  // Stage A serves output o in phase o - 2 and stage B in phase o - 1.
  logic [SLICE_OUTPUTS-1:0]            stage_a_output;
  logic [SLICE_OUTPUTS-1:0]            stage_b_output;
  logic                                credit;
  logic [PORTS-1:0]                    candidate_valid;
  logic [PORTS-1:0]                    stale;
  logic [PORTS-1:0][SLOT_BITS-1:0]     slot;

  assign stage_a_output = {phase[1:0], phase[3:2]};
  assign stage_b_output = {phase[2:0], phase[3]};

  always_comb begin
    credit = 1'b0;
    candidate_valid = '0;
    candidate_stamp = '0;
    stale = '0;
    slot = '0;
    for (int o = 0; o < SLICE_OUTPUTS; o++) begin
      credit |= credit_ok[o] & stage_a_output[o];
      candidate_valid |= nonempty[o] & {PORTS{stage_a_output[o]}};
      stale |= head_stale[o] & {PORTS{stage_a_output[o]}};
      for (int i = 0; i < PORTS; i++) begin
        candidate_stamp[i] |= head_stamp[o][i] & {TIME_BITS{stage_a_output[o]}};
        slot[i] |= head[o][i] & {SLOT_BITS{stage_a_output[o]}};
      end
    end
  end

  // STAGE A
  // Four groups of four inputs, registered every cycle
  logic [GROUPS-1:0]                 group_valid;
  logic [GROUPS-1:0][3:0]            group_member;
  logic [GROUPS-1:0]                 group_stale;
  logic [GROUPS-1:0][TIME_BITS-1:0]  group_stamp;
  logic [GROUPS-1:0][OCC_BITS-1:0]   group_row;
  logic [GROUPS-1:0][SLOT_BITS-1:0]  group_slot;

  for (genvar m = 0; m < GROUPS; m++) begin : g_group
    logic [3:0]           valid;
    logic [PAIRS-1:0]     first_wins;
    logic [3:0]           win;
    logic [TIME_BITS-1:0] win_stamp;
    logic [OCC_BITS-1:0]  win_row;
    logic [SLOT_BITS-1:0] win_slot;

    assign valid = candidate_valid[4*m +: 4] & {4{credit}};

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      localparam int F = 4*m + PAIR_FIRST[p];
      localparam int S = 4*m + PAIR_SECOND[p];

      assign first_wins[p] = valid[PAIR_FIRST[p]]
                             & (!valid[PAIR_SECOND[p]]
                                | ahead(stale[F], stale[S], candidate_stamp[F], candidate_stamp[S], row_order[m][p]));
    end

    always_comb begin
      for (int x = 0; x < 4; x++) begin
        win[x] = valid[x];
        for (int p = 0; p < PAIRS; p++) begin
          if (PAIR_FIRST[p] == x) begin
            win[x] &= first_wins[p];
          end
          if (PAIR_SECOND[p] == x) begin
            win[x] &= !first_wins[p];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      group_valid[m] <= |valid;
      group_member[m] <= win;
    end

    always_comb begin
      win_stamp = '0;
      win_row = '0;
      win_slot = '0;
      for (int x = 0; x < 4; x++) begin
        win_stamp |= candidate_stamp[4*m+x] & {TIME_BITS{win[x]}};
        win_row |= row_occupancy[4*m+x] & {OCC_BITS{win[x]}};
        win_slot |= slot[4*m+x] & {SLOT_BITS{win[x]}};
      end
    end

    always_ff @(posedge clk) begin
      group_stale[m] <= |(stale[4*m +: 4] & win);
      group_stamp[m] <= win_stamp;
      group_row[m] <= win_row;
      group_slot[m] <= win_slot;
    end
  end

  // STAGE B
  logic [PAIRS-1:0]  group_first_wins;
  logic [GROUPS-1:0] group_win;

  for (genvar p = 0; p < PAIRS; p++) begin : g_group_pair
    localparam int F = PAIR_FIRST[p];
    localparam int S = PAIR_SECOND[p];

    assign group_first_wins[p] = group_valid[F]
                                 & (!group_valid[S]
                                    | ahead(group_stale[F], group_stale[S], group_stamp[F], group_stamp[S],
                                            group_row[F] >= group_row[S]));
  end

  always_comb begin
    for (int m = 0; m < GROUPS; m++) begin
      group_win[m] = group_valid[m];
      for (int p = 0; p < PAIRS; p++) begin
        if (PAIR_FIRST[p] == m) begin
          group_win[m] &= group_first_wins[p];
        end
        if (PAIR_SECOND[p] == m) begin
          group_win[m] &= !group_first_wins[p];
        end
      end
    end
  end

  // DEQUEUE AND CREDIT
  logic [PORTS-1:0] winner;

  for (genvar m = 0; m < GROUPS; m++) begin : g_winner
    assign winner[4*m +: 4] = group_member[m] & {4{group_win[m]}};
  end

  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_dequeue
    assign take[o] = stage_b_output[o] & (|group_valid);
    assign dequeue[o] = winner & {PORTS{stage_b_output[o]}};
  end

  // GRANT REGISTERS
  // Output o's register is loaded in phase o - 1 and held for the frame.
  logic [3:0]           next_input;
  logic [SLOT_BITS-1:0] next_slot;
  logic [TIME_BITS-1:0] next_stamp;
  logic                 next_stale;

  always_comb begin
    next_input = '0;
    next_slot = '0;
    next_stamp = '0;
    next_stale = 1'b0;
    for (int m = 0; m < GROUPS; m++) begin
      next_input |= {2'(m), 2'b00} & {4{group_win[m]}};
      for (int x = 0; x < 4; x++) begin
        next_input |= {2'b00, 2'(x)} & {4{group_win[m] & group_member[m][x]}};
      end
      next_slot |= group_slot[m] & {SLOT_BITS{group_win[m]}};
      next_stamp |= group_stamp[m] & {TIME_BITS{group_win[m]}};
      next_stale |= group_stale[m] & group_win[m];
    end
  end

  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_grant
    always_ff @(posedge clk) begin
      if (rst) begin
        grant_valid[o] <= 1'b0;
      end else if (stage_b_output[o]) begin
        grant_valid[o] <= |group_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_b_output[o]) begin
        grant_input[o] <= next_input;
        grant_slot[o] <= next_slot;
        grant_stamp[o] <= next_stamp;
        grant_stale[o] <= next_stale;
      end
    end
  end

endmodule
