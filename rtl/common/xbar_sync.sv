// Four-phase handshake that moves a held register set from the ring domain to the core domain.
module xbar_sync #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_update,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded
);

  logic             dst_ack;

  // SOURCE SIDE (RING DOMAIN)
  logic             src_req;
  logic             src_pending;
  logic [WIDTH-1:0] src_hold;
  logic [1:0]       src_ack_sync;
  logic [1:0]       src_reload_sync;
  logic             src_ack;
  logic             src_reload;
  logic             src_busy;

  always_ff @(posedge src_clk) begin
    src_ack_sync <= {src_ack_sync[0], dst_ack};
    src_reload_sync <= {src_reload_sync[0], ~dst_loaded};
  end

  assign src_ack = src_ack_sync[1];
  assign src_reload = src_reload_sync[1];

  // The hold register changes only while idle, so the core always captures one consistent set.
  // It keeps its value through a ring reset, because the core may still be capturing it then.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_req <= 1'b0;
      src_busy <= 1'b0;
      src_pending <= 1'b1;
    end else begin
      if (src_update || src_reload) begin
        src_pending <= 1'b1;
      end
      if (!src_busy && !src_ack && src_pending && !src_update) begin
        src_req <= 1'b1;
        src_busy <= 1'b1;
        src_pending <= src_reload;
      end else if (src_req && src_ack) begin
        src_req <= 1'b0;
      end else if (src_busy && !src_req && !src_ack) begin
        src_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst && !src_busy && !src_ack && src_pending && !src_update) begin
      src_hold <= src_data;
    end
  end

  // DESTINATION SIDE (CORE DOMAIN)
  logic [1:0] dst_req_sync;
  logic       dst_req;

  always_ff @(posedge dst_clk) begin
    dst_req_sync <= {dst_req_sync[0], src_req};
  end

  assign dst_req = dst_req_sync[1];

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_ack <= 1'b0;
      dst_loaded <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      if (dst_req && !dst_ack) begin
        dst_data <= src_hold;
        dst_ack <= 1'b1;
        dst_loaded <= 1'b1;
      end else if (!dst_req && dst_ack) begin
        dst_ack <= 1'b0;
      end
    end
  end

endmodule
