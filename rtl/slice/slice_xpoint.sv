// Crosspoint queue state: head slot and occupancy of each of the 64 queues.
module slice_xpoint
  import xbar_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  enqueue,
  input  logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  dequeue,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0][SLOT_BITS-1:0]   head,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0]  occupancy,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0][COUNT_BITS-1:0]  occupancy_next,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  nonempty,
  output logic [SLICE_OUTPUTS-1:0][PORTS-1:0]                  bypass      // new cell becomes the head
);

  for (genvar o = 0; o < SLICE_OUTPUTS; o++) begin : g_output
    for (genvar i = 0; i < PORTS; i++) begin : g_input

      // OCCUPANCY
      always_comb begin
        case ({enqueue[o][i], dequeue[o][i]})
          2'b10:   occupancy_next[o][i] = occupancy[o][i] + COUNT_BITS'(1);
          2'b01:   occupancy_next[o][i] = occupancy[o][i] - COUNT_BITS'(1);
          default: occupancy_next[o][i] = occupancy[o][i];
        endcase
      end

      assign nonempty[o][i] = occupancy[o][i] != '0;
      assign bypass[o][i] = enqueue[o][i] & ((occupancy[o][i] == COUNT_BITS'(0))
                                             | ((occupancy[o][i] == COUNT_BITS'(1)) & dequeue[o][i]));

      // HEAD
      logic [SLOT_BITS-1:0] head_next;

      assign head_next = (head[o][i] == SLOT_BITS'(XPOINT_DEPTH - 1)) ? '0 : head[o][i] + SLOT_BITS'(1);

      always_ff @(posedge clk) begin
        if (rst) begin
          occupancy[o][i] <= '0;
          head[o][i] <= '0;
        end else begin
          occupancy[o][i] <= occupancy_next[o][i];
          if (dequeue[o][i]) begin
            head[o][i] <= head_next;
          end
        end
      end

    end
  end

endmodule
