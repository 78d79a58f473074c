// Event port receiver

`timescale 1ns/1ps

module event_sink (
  input  logic rst_n,
  input  logic evt_clk,
  input  logic [7:0] evt_data,
  input  logic evt_valid,
  output logic evt_ready
);

  localparam int MAX_AFTER_LOW = 10;

  int errors = 0;
  realtime clock_period_ns = 16.666;

  // cleared in test mode, where evt_clk and evt_data carry scan
  bit watching = 1;

  // received events in arrival order
  logic [63:0] events [$];
  realtime event_times [$];
  longint bytes = 0;
  longint bytes_since_reset = 0;
  int byte_index = 0;
  int rises_since_reset = 0;
  logic [63:0] assembling = '0;
  int cut_by_reset = 0;

  // pin samples between the edges
  logic [7:0] data_sampled = '0;
  logic valid_sampled = 1'b0;
  bit sample_fresh = 0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime last_change = 0.0;
  realtime reset_rise = 0.0;
  bit rise_seen = 0;

  // ready level and its bound
  int ready_mode = 0;
  logic ready_level = 1'b1;
  realtime ready_short_ns = 20.3;
  realtime ready_long_ns = 400.0;
  bit low_seen = 0;
  int after_low = 0;
  int max_after_low = 0;
  int ready_lows = 0;

  assign evt_ready = ready_level;

  task automatic error(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.1f ns event port: %s", $realtime, message);
  endtask

  // Change the level no sooner than 20 ns after the last change, the
  // shortest level that the synchroniser is sure to see.
  realtime ready_changed = 0.0;

  task automatic drive_ready(logic level);
    if (level !== ready_level) begin
      if ($realtime - ready_changed < ready_short_ns)
        #(ready_changed + ready_short_ns - $realtime);
      ready_level = level;
      ready_changed = $realtime;
    end
  endtask

  // 0 high, 1 low, 2 random levels, 3 set by set_ready
  task automatic set_mode(int mode);
    ready_mode = mode;
    if (mode == 0)
      drive_ready(1'b1);
    if (mode == 1)
      drive_ready(1'b0);
  endtask

  task automatic set_ready(logic level);
    ready_mode = 3;
    drive_ready(level);
  endtask

  // Hold each random level at least 20 ns so that the synchroniser sees it,
  // and now and then hold it low long enough for the port to run dry.
  initial begin
    forever begin
      realtime hold;
      if (ready_level && $urandom_range(0, 15) == 0)
        hold = 300.0 + $urandom_range(0, 1700);
      else
        hold = ready_short_ns + $urandom_range(0, int'(ready_long_ns - ready_short_ns));
      #(hold + $urandom_range(0, 999) / 1000.0);
      if (ready_mode == 2 && $realtime - ready_changed >= ready_short_ns) begin
        ready_level = ~ready_level;
        ready_changed = $realtime;
      end
    end
  end

  always @(evt_data or evt_valid)
    last_change = $realtime;

  always @(negedge rst_n) begin
    if (byte_index != 0)
      cut_by_reset++;
    byte_index = 0;
    bytes_since_reset = 0;
    rises_since_reset = 0;
    low_seen = 0;
    sample_fresh = 0;
    rise_seen = 0;
    #1;
    if (evt_clk !== 1'b0)
      error("evt_clk is not low while rst_n is low");
  end

  always @(posedge rst_n) begin
    reset_rise = $realtime;
    data_sampled = evt_data;
    valid_sampled = evt_valid;
    sample_fresh = 1;
  end

  // sample half a period before the receiving edge
  always @(negedge evt_clk) begin : sample
    if (!watching)
      disable sample;
    if (rst_n && rise_seen && reset_rise < last_rise && last_change > last_rise)
      error($sformatf("evt_data or evt_valid changed %0.3f ns after the rising edge of evt_clk", last_change - last_rise));
    last_fall = $realtime;
    data_sampled = evt_data;
    valid_sampled = evt_valid;
    sample_fresh = 1;
  end

  always @(posedge evt_clk) begin : receive
    logic ready_pin;
    if (!watching)
      disable receive;
    ready_pin = evt_ready;
    if (!rst_n)
      error("evt_clk rose while rst_n is low");
    if (rise_seen && reset_rise < last_rise) begin
      if (last_change > last_fall && last_change < $realtime)
        error("evt_data or evt_valid changed before the rising edge of evt_clk");
      if ($realtime - last_rise > clock_period_ns + 0.002 || $realtime - last_rise < clock_period_ns - 0.002)
        error($sformatf("evt_clk period %0.3f ns", $realtime - last_rise));
    end
    rise_seen = 1;
    last_rise = $realtime;
    rises_since_reset++;

    // take bytes once the port's own reset has released, after two evt_clk edges
    if (sample_fresh && rst_n && rises_since_reset > 2) begin
      if (valid_sampled === 1'b1) begin
        assembling = {assembling[55:0], data_sampled};
        byte_index++;
        bytes++;
        bytes_since_reset++;
        if (byte_index == 8) begin
          events.push_back(assembling);
          event_times.push_back($realtime);
          byte_index = 0;
        end
      end else if (valid_sampled !== 1'b0) begin
        error("evt_valid unknown");
      end else if (byte_index != 0) begin
        error($sformatf("event cut after %0d bytes", byte_index));
        byte_index = 0;
      end
    end
    sample_fresh = 0;

    // count bytes from the first edge that sees evt_ready low
    if (!ready_pin) begin
      if (!low_seen) begin
        low_seen = 1;
        after_low = 0;
        ready_lows++;
      end
      if (valid_sampled === 1'b1) begin
        after_low++;
        if (after_low > max_after_low)
          max_after_low = after_low;
        if (after_low == MAX_AFTER_LOW + 1)
          error($sformatf("more than %0d bytes after evt_ready fell", MAX_AFTER_LOW));
      end
    end else begin
      low_seen = 0;
    end
  end

  // quiet means no byte for the given time and no event half received
  task automatic wait_quiet(realtime quiet_ns, realtime limit_ns);
    realtime start;
    longint seen;
    start = $realtime;
    seen = bytes;
    forever begin
      #(quiet_ns);
      if (bytes == seen && byte_index == 0)
        break;
      seen = bytes;
      if ($realtime - start > limit_ns)
        break;
    end
  endtask

endmodule
