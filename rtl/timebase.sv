// Timebase, veto and timestamp sync

module timebase
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic veto,
  input  logic ts_sync,
  input  logic frame_valid,
  input  logic [6:0] veto_delay,
  output logic [31:0] now,
  output logic [31:0] ts_offset,
  output logic [31:0] frame_time,
  output logic frame_veto
);

  logic veto_synced;
  logic ts_sync_synced;
  logic ts_sync_last;
  logic veto_seen;
  logic frame_veto_bit;
  logic [126:0] veto_history;
  logic [127:0] veto_window;

  // synchronise the pad inputs
  sync_2ff u_veto_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(veto),
    .q(veto_synced)
  );

  sync_2ff u_ts_sync_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ts_sync),
    .q(ts_sync_synced)
  );

  // count internal time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

  // capture the offset on a rising ts_sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_sync_last <= 1'b0;
      ts_offset <= '0;
    end else begin
      ts_sync_last <= ts_sync_synced;
      if (ts_sync_synced && !ts_sync_last) begin
        ts_offset <= now;
      end
    end
  end

  // collect veto from the cycle after one frame up to and including the next
  assign frame_veto_bit = veto_seen | veto_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_seen <= 1'b0;
    end else if (frame_valid) begin
      veto_seen <= 1'b0;
    end else begin
      veto_seen <= frame_veto_bit;
    end
  end

  // select the delayed bit from this frame and the 127 before it
  assign veto_window = {veto_history, frame_veto_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_history <= '0;
      frame_time <= '0;
      frame_veto <= 1'b0;
    end else if (frame_valid) begin
      veto_history <= veto_window[126:0];
      frame_time <= now;
      frame_veto <= veto_window[veto_delay];
    end
  end

endmodule
