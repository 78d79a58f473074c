// Control ring

module ring_ctrl
  import juazeiro_pkg::*;
(
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_din,
  input  logic ring_load,
  output logic ring_dout,
  input  logic clk,
  input  logic rst_n,
  output logic request_valid,
  output logic request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic response_valid,
  input  logic [1:0] response_status,
  input  logic [31:0] response_data
);

  logic [RING_FRAME_BITS-1:0] frame;
  logic load_seen;
  logic execute;
  logic command_valid;
  logic command_write;
  logic request_toggle;
  logic response_sync;
  logic response_seen;
  logic response_arrival;

  logic request_sync;
  logic request_seen;
  logic request_arrival;
  logic response_toggle;
  logic [1:0] held_status;
  logic [31:0] held_data;

  // execute on the first rising edge with ring_load high
  assign execute = ring_load & ~load_seen;
  assign command_valid = frame[47:46] == RING_READ || frame[47:46] == RING_WRITE;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= ring_load;
    end
  end

  // The command stays in bits 45:0, which do not move while ring_load is
  // high, so the core reads its address and data straight from the frame.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      command_write <= 1'b0;
    end else if (execute && command_valid) begin
      request_toggle <= ~request_toggle;
      command_write <= frame[47:46] == RING_WRITE;
    end
  end

  // see the response come back
  sync_2ff u_response_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(response_toggle),
    .q(response_sync)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_sync;
    end
  end

  assign response_arrival = response_sync ^ response_seen;

  // Shift, mark pending, or take the response. A response that comes after
  // ring_load has fallen is dropped, because the frame is moving by then.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame <= '0;
    end else if (execute) begin
      frame[47:46] <= RING_NOP;
    end else if (ring_load && response_arrival) begin
      frame[47:46] <= held_status;
      frame[31:0] <= held_data;
    end else if (!ring_load) begin
      frame <= {frame[RING_FRAME_BITS-2:0], ring_din};
    end
  end

  assign ring_dout = frame[RING_FRAME_BITS-1];

  // take the request in the core
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_arrival = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (request_arrival) begin
      request_write <= command_write;
      request_address <= frame[45:32];
      request_data <= frame[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_arrival;
    end
  end

  // hold the response for the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      held_status <= RING_NOP;
      held_data <= '0;
    end else if (response_valid) begin
      response_toggle <= ~response_toggle;
      held_status <= response_status;
      held_data <= response_data;
    end
  end

endmodule
