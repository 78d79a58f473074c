// Juazeiro-PSD core

module juazeiro_core
  import juazeiro_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic veto,
  input  logic ts_sync,
  output logic busy,
  input  logic [15:0] adc_data,
  input  logic adc_clk,
  input  logic adc_frame,
  output logic [7:0] evt_data,
  output logic evt_valid,
  output logic evt_clk,
  input  logic evt_ready,
  input  logic ring_clk,
  input  logic ring_din,
  input  logic ring_load,
  output logic ring_dout,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en
);

  // stagger group of each unit, by floorplan region
  localparam int GROUP_CAPTURE = 0;
  localparam int GROUP_LANE [4] = '{0, 1, 1, 2};
  localparam int GROUP_PAIRING = 2;
  localparam int GROUP_CONTROL = 3;

  logic [GROUPS-1:0] clk_core;
  logic clk_adc;
  logic clk_adc_fall;
  logic clk_ring;
  logic clk_evt;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic rst_evt_n;

  config_t cfg;
  logic [CHANNELS-1:0][15:0] gain;
  logic [CHANNELS-1:0][15:0] offset;
  logic core_reset;
  logic adc_reset;
  logic mbist_start;

  logic frame_valid;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] frame_samples;
  logic samples_dropped;
  logic [31:0] now;
  logic [31:0] ts_offset;
  logic [31:0] frame_time;
  logic frame_veto;

  logic [LANES-1:0] sample_taken;
  logic [LANES-1:0] peak_valid;
  peak_t [LANES-1:0] peaks;
  logic [LANES-1:0][BANKS-1:0][15:0] bist_raw_data;
  logic [LANES-1:0][BANKS-1:0][15:0] bist_diff_data;

  logic pair_valid;
  pair_t pair;
  logic veto_drop;

  logic table_request;
  logic table_write;
  logic [10:0] table_address;
  logic [31:0] table_write_data;
  logic table_done;
  logic [31:0] table_read_data;
  logic [3:0][31:0] bist_table_data;

  logic event_valid;
  event_t event_data;
  logic write_valid;
  event_t write_event;
  logic order_drop;

  logic [7:0] evt_data_functional;
  logic evt_valid_functional;
  logic [8:0] buffer_level;
  logic port_idle;
  logic event_written;
  logic buffer_drop;
  logic [63:0] bist_buffer_data;

  logic request_valid;
  logic request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic response_valid;
  logic [1:0] response_status;
  logic [31:0] response_data;

  bist_t bist;
  logic mbist_busy;
  logic mbist_done;
  logic mbist_refused;
  logic mbist_fail;
  logic [12:0] mbist_result;

  // clocks and resets
  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .adc_clk(adc_clk),
    .ring_clk(ring_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_adc_fall(clk_adc_fall),
    .clk_ring(clk_ring),
    .clk_evt(clk_evt),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_ring_n(rst_ring_n),
    .rst_evt_n(rst_evt_n)
  );

  assign evt_clk = clk_evt;

  // ADC capture
  adc_capture u_adc_capture (
    .clk_adc(clk_adc),
    .clk_adc_fall(clk_adc_fall),
    .rst_adc_n(rst_adc_n),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .clk(clk_core[GROUP_CAPTURE]),
    .rst_n(rst_core_n),
    .core_reset(core_reset),
    .adc_reset(adc_reset),
    .frame_valid(frame_valid),
    .frame_samples(frame_samples),
    .samples_dropped(samples_dropped)
  );

  // timebase, veto and timestamp sync
  timebase u_timebase (
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .veto(veto),
    .ts_sync(ts_sync),
    .frame_valid(frame_valid),
    .veto_delay(cfg.veto_delay),
    .now(now),
    .ts_offset(ts_offset),
    .frame_time(frame_time),
    .frame_veto(frame_veto)
  );

  // shaper lanes, channel c in lane c mod LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CHANNELS_PER_LANE-1:0][SAMPLE_BITS-1:0] lane_samples;

    for (genvar slot = 0; slot < CHANNELS_PER_LANE; slot++) begin : g_slot
      assign lane_samples[slot] = frame_samples[lane + LANES * slot];
    end

    shaper_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk_core[GROUP_LANE[lane]]),
      .rst_n(rst_core_n),
      .core_reset(core_reset),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .cfg(cfg),
      .frame_valid(frame_valid),
      .samples(lane_samples),
      .frame_time(frame_time),
      .frame_veto(frame_veto),
      .bist(bist),
      .sample_taken(sample_taken[lane]),
      .peak_valid(peak_valid[lane]),
      .peak(peaks[lane]),
      .bist_raw_data(bist_raw_data[lane]),
      .bist_diff_data(bist_diff_data[lane])
    );
  end

  // pairing of tube ends
  coincidence u_coincidence (
    .clk(clk_core[GROUP_PAIRING]),
    .rst_n(rst_core_n),
    .core_reset(core_reset),
    .coinc_window(cfg.coinc_window),
    .peak_valid(peak_valid),
    .peaks(peaks),
    .pair_valid(pair_valid),
    .pair(pair),
    .veto_drop(veto_drop)
  );

  // position pipeline
  position_pipe u_position_pipe (
    .clk(clk_core[GROUP_PAIRING]),
    .rst_n(rst_core_n),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair(pair),
    .gain(gain),
    .offset(offset),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .bist(bist),
    .bist_table_data(bist_table_data),
    .event_valid(event_valid),
    .event_out(event_data)
  );

  // event ordering
  event_order u_event_order (
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .core_reset(core_reset),
    .now(now),
    .ts_offset(ts_offset),
    .event_valid(event_valid),
    .event_in(event_data),
    .write_valid(write_valid),
    .write_event(write_event),
    .order_drop(order_drop)
  );

  // event buffer and port
  event_port u_event_port (
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .clk_evt(clk_evt),
    .rst_evt_n(rst_evt_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_event(write_event),
    .evt_ready(evt_ready),
    .bist(bist),
    .bist_buffer_data(bist_buffer_data),
    .evt_data(evt_data_functional),
    .evt_valid(evt_valid_functional),
    .level(buffer_level),
    .idle(port_idle),
    .event_written(event_written),
    .buffer_drop(buffer_drop)
  );

  // control ring and registers
  ring_ctrl u_ring_ctrl (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_data(response_data)
  );

  regs u_regs (
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_data(response_data),
    .cfg(cfg),
    .gain(gain),
    .offset(offset),
    .core_reset(core_reset),
    .adc_reset(adc_reset),
    .mbist_start(mbist_start),
    .sample_taken(sample_taken),
    .samples_dropped(samples_dropped),
    .event_written(event_written),
    .order_drop(order_drop),
    .buffer_drop(buffer_drop),
    .veto_drop(veto_drop),
    .buffer_level(buffer_level),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_fail(mbist_fail),
    .mbist_result(mbist_result),
    .ts_offset(ts_offset),
    .now(now),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .busy(busy)
  );

  // memory BIST
  mbist u_mbist (
    .clk(clk_core[GROUP_CONTROL]),
    .rst_n(rst_core_n),
    .start(mbist_start),
    .core_reset(core_reset),
    .port_idle(port_idle),
    .bist(bist),
    .busy(mbist_busy),
    .done(mbist_done),
    .refused(mbist_refused),
    .fail(mbist_fail),
    .result(mbist_result),
    .raw_data(bist_raw_data),
    .diff_data(bist_diff_data),
    .table_data(bist_table_data),
    .buffer_data(bist_buffer_data)
  );

  // scan outputs share the event data pads
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan_out
    scan_output u_scan_output (
      .functional(evt_data_functional[chain]),
      .test_mode(test_mode),
      .pad(evt_data[chain])
    );
  end

  assign evt_valid = evt_valid_functional;

  // The event port copies the evt_clk divider in evt_phase and steps its sequencer only in
  // the core cycles where evt_phase is 1, which end where evt_clk falls; so the sequencer
  // never changes where evt_clk rises. The functional constraints' hold multicycle from the
  // sequencer to the event output registers rests on this check. Scan shifting loads both
  // registers freely, so after test mode the check waits for the next reset.
  logic phase_checked;

  always_ff @(posedge clk_core[GROUP_CONTROL] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_checked <= 1'b1;
    end else if (test_mode) begin
      phase_checked <= 1'b0;
    end
  end

  assert property (@(posedge clk_core[GROUP_CONTROL]) disable iff (!rst_core_n)
    !phase_checked || test_mode || u_event_port.evt_phase == u_clock_reset.evt_divider);

endmodule
