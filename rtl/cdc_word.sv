// Word crossing between two clock domains with a held-data toggle handshake.
module cdc_word #(
  parameter int WIDTH = 72
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clr,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clr,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_take
);

  logic [WIDTH-1:0] hold;
  logic             request;
  logic             src_alive;
  logic             ack_synced;
  logic             load;
  logic             request_synced;
  logic             request_seen;
  logic             capture;
  logic             acknowledge;

  // SOURCE SIDE
  assign load = src_load & src_ready;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      hold <= '0;
    end else if (load) begin
      hold <= src_data;
    end
  end

  // Ready is low while this side is in reset or clear, and drops with the request toggle.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      src_alive <= 1'b0;
    end else if (src_clr) begin
      request <= 1'b0;
      src_alive <= 1'b0;
    end else begin
      request <= request ^ load;
      src_alive <= 1'b1;
    end
  end

  assign src_ready = src_alive && !src_clr && (request == ack_synced);

  sync_cell u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (ack_synced)
  );

  // DESTINATION SIDE
  sync_cell u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign capture = request_synced ^ request_seen;

  // The hold register has been stable for a synchronizer delay when the request edge arrives.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= hold;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
      dst_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else if (dst_clr) begin
      request_seen <= 1'b0;
      dst_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      dst_valid <= capture | (dst_valid & !dst_take);
      acknowledge <= acknowledge ^ (dst_take & dst_valid);
    end
  end

endmodule
