// Event buffer and port

module event_port
  import juazeiro_pkg::*;
#(
  parameter int OUTPUT_HOLD_STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_evt,
  input  logic rst_evt_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic write_valid,
  input  event_t write_event,
  input  logic evt_ready,
  input  bist_t bist,
  output logic [63:0] bist_buffer_data,
  output logic [7:0] evt_data,
  output logic evt_valid,
  output logic [8:0] level,
  output logic idle,
  output logic event_written,
  output logic buffer_drop
);

  logic read_request;
  logic read_valid;
  logic [63:0] read_data;
  logic buffer_idle;

  logic [1:0][63:0] store;
  logic [1:0] store_valid;
  logic fill_slot;
  logic send_slot;
  logic next_slot;

  logic evt_phase;
  logic ready_synced;
  logic sending;
  logic [2:0] byte_index;
  logic last_byte;
  logic start;
  logic [7:0] byte_out;

  logic [7:0] data_register;
  logic valid_register;

  // event FIFO
  event_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_data(write_event),
    .read_request(read_request),
    .read_valid(read_valid),
    .read_data(read_data),
    .level(level),
    .idle(buffer_idle),
    .event_written(event_written),
    .buffer_drop(buffer_drop),
    .bist(bist),
    .bist_read_data(bist_buffer_data)
  );

  // fill the two-event store in turn
  assign read_request = !store_valid[fill_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
      fill_slot <= 1'b0;
    end else if (read_valid) begin
      store[fill_slot] <= read_data;
      fill_slot <= !fill_slot;
    end
  end

  // follow the evt_clk divider of clock_reset, which toggles on the same clock and reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_phase <= 1'b0;
    end else begin
      evt_phase <= !evt_phase;
    end
  end

  // synchronise evt_ready
  sync_2ff u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(evt_ready),
    .q(ready_synced)
  );

  // step the sequencer at the falling edge of evt_clk, half a period from the output registers
  assign last_byte = (byte_index == 3'd7);
  assign next_slot = (sending && last_byte) ? !send_slot : send_slot;
  assign start = (!sending || last_byte) && store_valid[next_slot] && ready_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      byte_index <= '0;
      send_slot <= 1'b0;
    end else if (evt_phase) begin
      sending <= start || (sending && !last_byte);
      if (sending) begin
        byte_index <= byte_index + 3'd1;
      end
      send_slot <= next_slot;
    end
  end

  // mark slots filled and sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (read_valid && fill_slot == slot) begin
          store_valid[slot] <= 1'b1;
        end else if (evt_phase && sending && last_byte && send_slot == slot) begin
          store_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // allow the memory BIST only with nothing held or sent
  assign idle = buffer_idle && (store_valid == '0);

  // select the byte, bits 63:56 first
  assign byte_out = store[send_slot][8 * (7 - byte_index) +: 8];

  // launch the byte on the forwarded clock
  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      data_register <= '0;
      valid_register <= 1'b0;
    end else begin
      data_register <= byte_out;
      valid_register <= sending;
    end
  end

  // delay the outputs for the pad hold budget
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_data_hold
    delay_line #(
      .STAGES(OUTPUT_HOLD_STAGES)
    ) u_hold (
      .in(data_register[bit_index]),
      .out(evt_data[bit_index])
    );
  end

  delay_line #(
    .STAGES(OUTPUT_HOLD_STAGES)
  ) u_valid_hold (
    .in(valid_register),
    .out(evt_valid)
  );

  // a slot is never refilled while it is being sent
  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> !store_valid[fill_slot]);

  // the slot being sent stays filled until its last byte
  // With the check above, the selected store bits never change while a byte is sent, which
  // the functional constraints' hold multicycle into the output registers rests on.
  assert property (@(posedge clk) disable iff (!rst_n)
    !sending || store_valid[send_slot]);

endmodule
