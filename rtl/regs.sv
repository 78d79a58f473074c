// Register file

module regs
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  output logic response_valid,
  output logic [1:0] response_status,
  output logic [31:0] response_data,
  output config_t cfg,
  output logic [CHANNELS-1:0][15:0] gain,
  output logic [CHANNELS-1:0][15:0] offset,
  output logic core_reset,
  output logic adc_reset,
  output logic mbist_start,
  input  logic [LANES-1:0] sample_taken,
  input  logic samples_dropped,
  input  logic event_written,
  input  logic order_drop,
  input  logic buffer_drop,
  input  logic veto_drop,
  input  logic [8:0] buffer_level,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic mbist_fail,
  input  logic [12:0] mbist_result,
  input  logic [31:0] ts_offset,
  input  logic [31:0] now,
  output logic table_request,
  output logic table_write,
  output logic [10:0] table_address,
  output logic [31:0] table_write_data,
  input  logic table_done,
  input  logic [31:0] table_read_data,
  output logic busy
);

  logic [5:0] word;
  logic [3:0] channel;
  logic in_register_page;
  logic is_status;
  logic is_control;
  logic is_shaper_k;
  logic is_shaper_l;
  logic is_shaper_m;
  logic is_amp_shift;
  logic is_threshold;
  logic is_coinc_window;
  logic is_veto_delay;
  logic is_gain;
  logic is_offset;
  logic is_table;
  logic is_read_only;
  logic mapped;
  logic needs_core_reset;
  logic zero_delay;
  logic refused;
  logic accepted;
  logic write_accepted;
  logic table_access;
  logic [31:0] read_value;

  logic [3:0] status_flags;
  logic [31:0] sample_count;
  logic [31:0] sample_drop;
  logic [31:0] event_count;
  logic [31:0] event_drop;
  logic [31:0] veto_count;

  // decode the address
  assign word = request_address[5:0];
  assign channel = request_address[3:0];
  assign in_register_page = request_address[13:6] == '0;

  assign is_control = in_register_page && word == ADDR_CONTROL[5:0];
  assign is_status = in_register_page && word == ADDR_STATUS[5:0];
  assign is_shaper_k = in_register_page && word == ADDR_SHAPER_K[5:0];
  assign is_shaper_l = in_register_page && word == ADDR_SHAPER_L[5:0];
  assign is_shaper_m = in_register_page && word == ADDR_SHAPER_M[5:0];
  assign is_amp_shift = in_register_page && word == ADDR_AMP_SHIFT[5:0];
  assign is_threshold = in_register_page && word == ADDR_THRESHOLD[5:0];
  assign is_coinc_window = in_register_page && word == ADDR_COINC_WINDOW[5:0];
  assign is_veto_delay = in_register_page && word == ADDR_VETO_DELAY[5:0];
  assign is_gain = in_register_page && word[5:4] == ADDR_GAIN_BASE[5:4];
  assign is_offset = in_register_page && word[5:4] == ADDR_OFFSET_BASE[5:4];
  assign is_table = request_address[13:11] == ADDR_TABLE_BASE[13:11];

  // flag the read-only registers
  assign is_read_only = in_register_page
                        && (word == ADDR_ID[5:0]
                            || (word >= ADDR_SAMPLE_COUNT[5:0] && word <= ADDR_BUFFER_LEVEL[5:0])
                            || (word >= ADDR_MBIST_RESULT[5:0] && word <= ADDR_TIME[5:0]));

  assign mapped = (in_register_page && word <= ADDR_TIME[5:0]) || is_table;

  // apply the refusal rules
  assign needs_core_reset = is_shaper_k | is_shaper_l | is_table;
  assign zero_delay = request_write & (is_shaper_k | is_shaper_l) & (request_data[6:0] == '0);

  // Table accesses are also refused while the memory BIST owns the macros,
  // because the macro ignores its functional port then. A write that would
  // release the core reset during the test is refused too, so that no lane
  // reaches a macro that the BIST holds.
  assign refused = ~mapped
                   | (request_write & is_read_only)
                   | (needs_core_reset & ~core_reset)
                   | zero_delay
                   | (is_table & mbist_busy)
                   | (request_write & is_control & ~request_data[0] & mbist_busy);

  assign accepted = request_valid & ~refused;
  assign write_accepted = accepted & request_write;
  assign table_access = accepted & is_table;

  // select the read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID[5:0]: read_value = CHIP_ID;
      ADDR_CONTROL[5:0]: read_value[1:0] = {adc_reset, core_reset};
      ADDR_STATUS[5:0]: read_value[4:0] = {status_flags, mbist_busy};
      ADDR_SHAPER_K[5:0]: read_value[6:0] = cfg.shaper_k;
      ADDR_SHAPER_L[5:0]: read_value[6:0] = cfg.shaper_l;
      ADDR_SHAPER_M[5:0]: read_value[9:0] = cfg.shaper_m;
      ADDR_AMP_SHIFT[5:0]: read_value[4:0] = cfg.amp_shift;
      ADDR_THRESHOLD[5:0]: read_value[15:0] = cfg.threshold;
      ADDR_COINC_WINDOW[5:0]: read_value[6:0] = cfg.coinc_window;
      ADDR_VETO_DELAY[5:0]: read_value[6:0] = cfg.veto_delay;
      ADDR_SAMPLE_COUNT[5:0]: read_value = sample_count;
      ADDR_SAMPLE_DROP[5:0]: read_value = sample_drop;
      ADDR_EVENT_COUNT[5:0]: read_value = event_count;
      ADDR_EVENT_DROP[5:0]: read_value = event_drop;
      ADDR_VETO_COUNT[5:0]: read_value = veto_count;
      ADDR_BUFFER_LEVEL[5:0]: read_value[8:0] = buffer_level;
      ADDR_MBIST_RESULT[5:0]: read_value[12:0] = mbist_result;
      ADDR_TS_OFFSET[5:0]: read_value = ts_offset;
      ADDR_TIME[5:0]: read_value = now;
      default: begin
        if (word[5:4] == ADDR_GAIN_BASE[5:4]) begin
          read_value[15:0] = gain[channel];
        end else begin
          read_value[15:0] = offset[channel];
        end
      end
    endcase
  end

  // Answer in the cycle of the request, or at table_done for a table access.
  // Writes and refusals return the frame's own data.
  assign response_valid = (request_valid & ~table_access) | table_done;

  always_comb begin
    if (request_valid && refused) begin
      response_status = RING_REFUSED;
    end else if (request_write) begin
      response_status = RING_WRITE;
    end else begin
      response_status = RING_READ;
    end
  end

  always_comb begin
    if (table_done && !request_write) begin
      response_data = table_read_data;
    end else if (request_write || refused) begin
      response_data = request_data;
    end else begin
      response_data = read_value;
    end
  end

  // send table accesses to the position pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else begin
      table_request <= table_access;
    end
  end

  assign table_write = request_write;
  assign table_address = request_address[10:0];
  assign table_write_data = request_data;

  // hold the control bits, MBIST_START as a strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
      adc_reset <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_accepted & is_control & request_data[2];
      if (write_accepted && is_control) begin
        core_reset <= request_data[0];
        adc_reset <= request_data[1];
      end
    end
  end

  // set and clear the status flags, a set winning over a clear
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {request_valid & request_write & refused,
                       mbist_refused,
                       mbist_done & mbist_fail,
                       mbist_done};
  assign status_clear = (write_accepted && is_status) ? request_data[4:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= status_set | (status_flags & ~status_clear);
    end
  end

  // hold the processing configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.shaper_k <= 7'd16;
      cfg.shaper_l <= 7'd32;
      cfg.shaper_m <= '0;
      cfg.amp_shift <= '0;
      cfg.threshold <= 16'd100;
      cfg.coinc_window <= 7'd29;
      cfg.veto_delay <= '0;
    end else if (write_accepted) begin
      if (is_shaper_k) begin
        cfg.shaper_k <= request_data[6:0];
      end
      if (is_shaper_l) begin
        cfg.shaper_l <= request_data[6:0];
      end
      if (is_shaper_m) begin
        cfg.shaper_m <= request_data[9:0];
      end
      if (is_amp_shift) begin
        cfg.amp_shift <= request_data[4:0];
      end
      if (is_threshold) begin
        cfg.threshold <= request_data[15:0];
      end
      if (is_coinc_window) begin
        cfg.coinc_window <= request_data[6:0];
      end
      if (is_veto_delay) begin
        cfg.veto_delay <= request_data[6:0];
      end
    end
  end

  // hold channel gain and offset
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[c] <= 16'h1000;
        offset[c] <= '0;
      end else if (write_accepted && channel == c) begin
        if (is_gain) begin
          gain[c] <= request_data[15:0];
        end
        if (is_offset) begin
          offset[c] <= request_data[15:0];
        end
      end
    end
  end

  // count, cleared by rst_n alone
  logic [4:0] taken_now;
  logic [1:0] event_drops_now;
  logic [32:0] sample_drop_sum;
  logic [32:0] event_drop_sum;
  logic [32:0] veto_count_sum;

  always_comb begin
    taken_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_now = taken_now + (sample_taken[lane] ? 5'(CHANNELS_PER_LANE) : 5'd0);
    end
  end

  assign event_drops_now = 2'(order_drop) + 2'(buffer_drop);
  assign sample_drop_sum = {1'b0, sample_drop} + 33'(CHANNELS);
  assign event_drop_sum = {1'b0, event_drop} + 33'(event_drops_now);
  assign veto_count_sum = {1'b0, veto_count} + 33'(veto_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_drop <= '0;
      event_count <= '0;
      event_drop <= '0;
      veto_count <= '0;
    end else begin
      sample_count <= sample_count + 32'(taken_now);
      if (samples_dropped) begin
        sample_drop <= sample_drop_sum[32] ? '1 : sample_drop_sum[31:0];
      end
      event_count <= event_count + 32'(event_written);
      event_drop <= event_drop_sum[32] ? '1 : event_drop_sum[31:0];
      veto_count <= veto_count_sum[32] ? '1 : veto_count_sum[31:0];
    end
  end

  // drive the busy pad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= core_reset | mbist_busy | (buffer_level >= 9'(BUSY_LEVEL));
    end
  end

  // count the clock edges since rst_n for the look-back checks
  // In test mode rst_n can come and go with no clock edge, and $past would then reach back
  // to before the reset, so each check waits until its look-back lies after it.
  logic [5:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[4:0], 1'b1};
    end
  end

  // The ring frame takes the response four ring_clk edges after ring_load,
  // which leaves a table access at most six core cycles.
  assert property (@(posedge clk) disable iff (!rst_n)
    history[5] && $past(table_request, 6) |-> table_done || $past(table_done, 1) || $past(table_done, 2)
                                || $past(table_done, 3) || $past(table_done, 4) || $past(table_done, 5));

endmodule
