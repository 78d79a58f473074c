// Juazeiro-PSD chip testbench

`timescale 1ns/1ps

module juazeiro_tb;

  // case file limits
  localparam int FRAME_CAP = 16384;
  localparam int EVENT_CAP = 16384;
  localparam int CONFIG_CAP = 8192;

  // time checks, in core cycles
  localparam int TIME_TOLERANCE = 4;
  localparam int REORDER_CYCLES = 224;
  localparam int ENTRY_SLACK = 24;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONTROL = 14'h0001;
  localparam logic [13:0] STATUS = 14'h0002;
  localparam logic [13:0] SHAPER_K = 14'h0003;
  localparam logic [13:0] SHAPER_L = 14'h0004;
  localparam logic [13:0] SHAPER_M = 14'h0005;
  localparam logic [13:0] AMP_SHIFT = 14'h0006;
  localparam logic [13:0] THRESHOLD = 14'h0007;
  localparam logic [13:0] COINC_WINDOW = 14'h0008;
  localparam logic [13:0] VETO_DELAY = 14'h0009;
  localparam logic [13:0] SAMPLE_COUNT = 14'h000A;
  localparam logic [13:0] SAMPLE_DROP = 14'h000B;
  localparam logic [13:0] EVENT_COUNT = 14'h000C;
  localparam logic [13:0] EVENT_DROP = 14'h000D;
  localparam logic [13:0] VETO_COUNT = 14'h000E;
  localparam logic [13:0] BUFFER_LEVEL = 14'h000F;
  localparam logic [13:0] GAIN = 14'h0010;
  localparam logic [13:0] OFFSET = 14'h0020;
  localparam logic [13:0] MBIST_RESULT = 14'h0030;
  localparam logic [13:0] TS_OFFSET = 14'h0031;
  localparam logic [13:0] TIME = 14'h0032;
  localparam logic [13:0] TABLE = 14'h1000;
  localparam logic [31:0] CHIP_ID = 32'h4A50_5344;

  // ring status codes
  localparam int DONE_READ = 1;
  localparam int REFUSED = 3;

  // a command has acted by the fourth load edge, when its response appears
  localparam realtime RESPONSE_NS = 300.0;

  // one byte on the event port
  localparam realtime BYTE_NS = 16.667;

  // memory BIST length from the CONTROL write
  localparam int MBIST_CYCLES = 5126;

  // ADC clock phase, used to place frames against ring edges
  localparam realtime ADC_PHASE_NS = 3.7;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic veto;
  logic ts_sync = 1'b0;
  logic busy;
  logic [15:0] adc_data;
  logic adc_clk = 1'b0;
  logic adc_frame;
  logic [7:0] evt_data;
  logic evt_valid;
  logic evt_clk;
  logic evt_ready;
  logic ring_clk;
  logic ring_din;
  logic ring_load;
  logic ring_dout;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  realtime core_period_ns = 8.333;
  longint core_cycles = 0;

  // functional clocks stop low when cleared
  bit core_clock_on = 1;
  bit adc_clock_on = 1;

  juazeiro_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .veto(veto),
    .ts_sync(ts_sync),
    .busy(busy),
    .adc_data(adc_data),
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_clk(evt_clk),
    .evt_ready(evt_ready),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  adc_source u_adc (
    .adc_clk(adc_clk),
    .core_cycle(core_cycles),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .veto(veto)
  );

  ring_master u_ring (
    .rst_n(rst_n),
    .ring_dout(ring_dout),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load)
  );

  event_sink u_sink (
    .rst_n(rst_n),
    .evt_clk(evt_clk),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready)
  );

  // core clock, exact period in picoseconds
  initial begin
    real period;
    realtime high_ns;
    realtime low_ns;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.333;
    core_period_ns = period;
    high_ns = $floor(period * 500.0) / 1000.0;
    low_ns = period - high_ns;
    u_sink.clock_period_ns = 2.0 * period;
    #1.3;
    forever begin
      wait (core_clock_on);
      core_cycles++;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // ADC forwarded clock
  initial begin
    #(ADC_PHASE_NS);
    forever begin
      wait (adc_clock_on);
      adc_clk = 1'b1;
      #10.0;
      adc_clk = 1'b0;
      #10.0;
    end
  end

  // Reporting

  string test_name = "workload";
  string step = "start";
  int errors = 0;
  string first_fail_step = "";
  bit finished = 0;

  function automatic int total_errors();
    return errors + u_ring.errors + u_sink.errors;
  endfunction

  task automatic finish_bench();
    int total;
    drain_checks();
    total = total_errors();
    if (finished)
      return;
    note($sformatf("%0d ring commands, %0d events received, at most %0d bytes after a fall of evt_ready",
                   u_ring.commands, u_sink.events.size(), u_sink.max_after_low));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first in step '%s'", test_name, total, first_fail_step);
    end
    finished = 1;
    $finish;
  endtask


  task automatic fail(string message);
    errors++;
    if (first_fail_step == "")
      first_fail_step = step;
    if (!finished)
      $display("FAIL %0.1f ns %s: %s", $realtime, step, message);
  endtask

  // stop early once the failures pile up
  initial begin
    forever begin
      #1000;
      if (total_errors() > 40) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    end
  end

  task automatic note(string message);
    if (!finished)
      $display("%9.2f us %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  task automatic begin_step(string name);
    if (first_fail_step == "" && total_errors() > 0)
      first_fail_step = step;
    step = name;
    note(name);
  endtask

  // times agree to the picosecond
  function automatic bit near(realtime a, realtime b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  // Value checks go through a queue and one process, which keeps each call
  // site small.
  typedef struct {
    string what;
    string step;
    logic [31:0] seen;
    logic [31:0] expected;
  } check_t;

  check_t checks [$];

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    checks.push_back('{what, step, seen, expected});
  endfunction

  task automatic drain_checks();
    while (checks.size() > 0) begin
      check_t check;
      check = checks.pop_front();
      if (check.seen !== check.expected) begin
        errors++;
        if (first_fail_step == "")
          first_fail_step = check.step;
        $display("FAIL %0.1f ns %s: %s reads %h, %h expected", $realtime, check.step, check.what, check.seen, check.expected);
      end
    end
  endtask

  initial begin
    forever begin
      #50;
      drain_checks();
    end
  end

  // Watchdog in simulated time, from the start of each test
  realtime watchdog_ns = 3.0e6;
  realtime test_start_ns = 0.0;
  initial begin
    forever begin
      #10000;
      if ($realtime - test_start_ns > watchdog_ns) begin
        $display("FAIL watchdog after %0.1f us in step '%s'", $realtime / 1000.0, step);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // Register knowledge

  function automatic logic [31:0] rw_mask(logic [13:0] address);
    if (address == CONTROL)
      return 32'h3;
    if (address == SHAPER_K || address == SHAPER_L || address == COINC_WINDOW || address == VETO_DELAY)
      return 32'h7F;
    if (address == SHAPER_M)
      return 32'h3FF;
    if (address == AMP_SHIFT)
      return 32'h1F;
    if (address == THRESHOLD)
      return 32'hFFFF;
    if (address >= GAIN && address < GAIN + 16)
      return 32'hFFFF;
    if (address >= OFFSET && address < OFFSET + 16)
      return 32'hFFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(logic [13:0] address);
    if (address == ID)
      return CHIP_ID;
    if (address == CONTROL)
      return 32'h1;
    if (address == SHAPER_K)
      return 32'd16;
    if (address == SHAPER_L)
      return 32'd32;
    if (address == THRESHOLD)
      return 32'd100;
    if (address == COINC_WINDOW)
      return 32'd29;
    if (address >= GAIN && address < GAIN + 16)
      return 32'h1000;
    return 32'h0;
  endfunction

  function automatic bit is_table(logic [13:0] address);
    return address >= TABLE && address < TABLE + 14'd2048;
  endfunction

  // configuration written so far, for read-back
  logic [31:0] register_shadow [logic [13:0]];
  logic [31:0] table_shadow [logic [13:0]];

  function automatic void shadow_defaults();
    register_shadow.delete();
    for (int a = 3; a <= 9; a++)
      register_shadow[14'(a)] = reset_value(14'(a));
    for (int c = 0; c < 16; c++) begin
      register_shadow[GAIN + 14'(c)] = reset_value(GAIN + 14'(c));
      register_shadow[OFFSET + 14'(c)] = reset_value(OFFSET + 14'(c));
    end
  endfunction

  bit written [logic [13:0]];

  task automatic write_config(logic [13:0] address, logic [31:0] data);
    u_ring.write(address, data);
    written[address] = 1;
    if (is_table(address))
      table_shadow[address] = data;
    else if (address != CONTROL && rw_mask(address) != 0)
      register_shadow[address] = data & rw_mask(address);
  endtask

  // Ring helpers

  logic [31:0] read_values [$];

  task automatic read_many(logic [13:0] addresses [$]);
    u_ring.list_address = addresses;
    u_ring.read_list();
    read_values = u_ring.list_data;
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  // A real falling edge at the start fires every asynchronous reset, even
  // from a random initial state.
  task automatic drop_rst();
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
  endtask

  task automatic pulse_rst(realtime low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Start the chip: rst_n low from time 0, then the identifier
  task automatic bring_up(realtime low_ns);
    logic [31:0] value;
    bit first;
    begin_step("rst_n and identifier");
    drop_rst();
    #(low_ns);
    rst_n = 1'b1;
    u_ring.align_after_reset(first);
    read_register(ID, value);
    expect_value("ID", value, CHIP_ID);
    if (busy !== 1'b1)
      fail("busy low while CORE_RESET is 1 after rst_n");
    shadow_defaults();
    table_shadow.delete();
  endtask

  // Timestamp synchronisation pulses, by the core cycle of their rising edge
  longint sync_cycles [$];
  realtime sync_times [$];

  task automatic pulse_sync();
    sync_cycles.push_back(core_cycles);
    sync_times.push_back($realtime);
    ts_sync = 1'b1;
    #40.3;
    ts_sync = 1'b0;
    #40.3;
  endtask

  // Case files

  logic [195:0] frames_file [FRAME_CAP];
  logic [63:0] events_file [EVENT_CAP];
  logic [47:0] config_file [CONFIG_CAP];
  logic [31:0] counts_file [4];
  int frame_count = 0;
  int event_count = 0;
  int config_count = 0;
  string case_dir = "tests/cases";
  string case_name = "";

  // Fill each array with all ones before reading it, so that a missing or
  // short file shows as the sentinel.
  task automatic load_case(string name);
    string base;
    int errors_before;
    errors_before = total_errors();
    case_name = name;
    base = {case_dir, "/", name};
    foreach (frames_file[i])
      frames_file[i] = '1;
    foreach (events_file[i])
      events_file[i] = '1;
    foreach (config_file[i])
      config_file[i] = '1;
    foreach (counts_file[i])
      counts_file[i] = '1;
    $readmemh({base, ".frames"}, frames_file);
    $readmemh({base, ".events"}, events_file);
    $readmemh({base, ".config"}, config_file);
    $readmemh({base, ".counts"}, counts_file);

    frame_count = 0;
    while (frame_count < FRAME_CAP && frames_file[frame_count] !== '1) begin
      if (frames_file[frame_count][195:193] !== 3'b000)
        fail($sformatf("%s.frames line %0d has bits above the veto flag", name, frame_count));
      frame_count++;
    end
    event_count = 0;
    while (event_count < EVENT_CAP && events_file[event_count] !== '1) begin
      if (events_file[event_count][63:32] >= 32'(frame_count))
        fail($sformatf("%s.events line %0d names frame %0d of %0d", name, event_count,
                       events_file[event_count][63:32], frame_count));
      if (event_count > 0 && events_file[event_count][63:32] < events_file[event_count - 1][63:32])
        fail($sformatf("%s.events line %0d is out of time order", name, event_count));
      event_count++;
    end
    config_count = 0;
    while (config_count < CONFIG_CAP && config_file[config_count] !== '1) begin
      if (config_file[config_count][47:46] !== 2'b10)
        fail($sformatf("%s.config line %0d is not a write", name, config_count));
      config_count++;
    end
    if (frame_count == 0)
      fail($sformatf("%s.frames missing or empty", base));
    if (counts_file[0] === '1 || counts_file[1] === '1 || counts_file[2] === '1 || counts_file[3] !== '1)
      fail($sformatf("%s.counts missing or not three values", base));
    if (counts_file[0] !== '1 && counts_file[0] != 32'(event_count))
      fail($sformatf("%s.counts gives %0d events, the events file %0d", name, counts_file[0], event_count));
    note($sformatf("case %s: %0d frames, %0d events, %0d configuration writes, model counts %0d %0d %0d",
                   name, frame_count, event_count, config_count, counts_file[0], counts_file[1], counts_file[2]));
    if (total_errors() > errors_before) begin
      fail("case files unusable, no check of this case can run");
      finish_bench();
    end
  endtask

  // Memory BIST

  // Poll STATUS with back-to-back reads. Each read acts between its first
  // and fourth load edge, which bounds when the test ended.
  task automatic wait_mbist(realtime started, output logic [31:0] status);
    realtime read_time;
    realtime last_running;
    realtime end_earliest;
    realtime end_latest;
    bit running_seen;
    status = '0;
    running_seen = 0;
    last_running = started;
    read_time = started;
    u_ring.command({2'b01, STATUS, 32'h0}, DONE_READ);
    while (!status[1] && $realtime - started < 200000.0) begin
      read_time = u_ring.last_load_time;
      u_ring.command({2'b01, STATUS, 32'h0}, DONE_READ);
      status = u_ring.last_response[31:0];
      if (!status[1])
        last_running = read_time;
      if (status[0] && busy === 1'b1)
        running_seen = 1;
    end
    u_ring.flush();
    if (!status[1]) begin
      fail("MBIST_DONE not set 200 us after the start");
      finish_bench();
    end
    note($sformatf("MBIST done between %0.0f and %0.0f core cycles after the start",
                   (last_running - started) / core_period_ns, (read_time + RESPONSE_NS - started) / core_period_ns));
    end_earliest = started + MBIST_CYCLES * core_period_ns;
    end_latest = end_earliest + RESPONSE_NS;
    if (last_running >= end_latest || read_time + RESPONSE_NS < end_earliest)
      fail($sformatf("MBIST did not end %0d cycles after the CONTROL write", MBIST_CYCLES));
    if (!running_seen)
      fail("MBIST_BUSY and busy never seen high while the test ran");
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] result;
    realtime started;
    begin_step("memory BIST");
    u_ring.write(CONTROL, 32'h5);
    started = u_ring.last_load_time;

    wait_mbist(started, status);
    if (status[2])
      fail("MBIST_FAIL set");
    if (status[3])
      fail("MBIST_REFUSED set on a start in core reset");
    if (status[0])
      fail("MBIST_BUSY still set with MBIST_DONE");
    read_register(MBIST_RESULT, result);
    expect_value("MBIST_RESULT", result, 32'h0);

    // clear the sticky bits
    u_ring.write(STATUS, 32'h1E);
    read_register(STATUS, status);
    expect_value("STATUS after clearing", status, 32'h0);
    read_register(CONTROL, status);
    expect_value("CONTROL after MBIST", status, 32'h1);
  endtask

  // Case run: preparation, release with frames, checks

  int case_base_id = 0;
  int rx_base = 0;
  realtime release_load_time = 0.0;
  realtime case_start_ns = 0.0;
  realtime case_end_ns = 0.0;
  logic [31:0] counts_before [5];
  logic [31:0] counts_after [5];
  logic [31:0] ts_offset_calibrated;

  task automatic read_counters(output logic [31:0] values [5]);
    read_many('{SAMPLE_COUNT, SAMPLE_DROP, EVENT_COUNT, EVENT_DROP, VETO_COUNT});
    for (int i = 0; i < 5; i++)
      values[i] = read_values[i];
    whole_frames(values[0]);
  endtask

  // SAMPLE_COUNT holds whole frames once the lanes have finished the last
  // frame taken, and across a core reset
  function automatic void whole_frames(logic [31:0] count);
    expect_value("SAMPLE_COUNT modulo 16", count % 16, 32'h0);
  endfunction

  task automatic prepare_case(string name);
    load_case(name);
    run_mbist();
    begin_step($sformatf("configuration of %s", name));
    for (int i = 0; i < config_count; i++)
      write_config(config_file[i][45:32], config_file[i][31:0]);
    u_ring.flush();
    sync_cycles.delete();
    sync_times.delete();
    pulse_sync();
    read_counters(counts_before);
    read_register(TS_OFFSET, ts_offset_calibrated);
  endtask

  // Release the core reset and queue every frame back to back, the first
  // ending the given time after the release executes.
  task automatic start_case(realtime first_end_ns);
    realtime load_time;
    begin_step($sformatf("frames of %s", case_name));
    case_base_id += 100000;
    u_ring.align();
    load_time = u_ring.next_load_time();
    for (int f = 0; f < frame_count; f++)
      u_adc.push(frames_file[f][191:0], frames_file[f][192], -1, case_base_id + f,
                 f == 0 ? load_time + first_end_ns - 150.0 : 0.0);
    rx_base = u_sink.events.size();
    u_ring.write(CONTROL, 32'h0);
    release_load_time = u_ring.last_load_time;
    if (!near(release_load_time, load_time))
      fail("bench: release did not execute at the planned edge");
    u_ring.flush();
    case_start_ns = load_time + first_end_ns - 150.0;
    case_end_ns = case_start_ns + 160.0 * frame_count;
  endtask

  function automatic int frame_of(int e);
    return int'(events_file[e][63:32]);
  endfunction

  function automatic longint frame_end_cycle(int f);
    if (!u_adc.end_cycle.exists(case_base_id + f))
      return -1;
    return u_adc.end_cycle[case_base_id + f];
  endfunction

  // An event reports its frame time less the offset in force when it enters
  // the buffer, REORDER_CYCLES after its time plus an unstated short delay.
  // Every sync that may be in force then is a candidate.
  function automatic bit time_matches(logic [31:0] reported, int e, output int off_by);
    longint frame_end;
    longint entry_early;
    longint entry_late;
    int first;
    bit found;
    frame_end = frame_end_cycle(frame_of(e));
    off_by = 32'h7FFF_FFFF;
    if (frame_end < 0)
      return 0;
    entry_early = frame_end + 2 + REORDER_CYCLES;
    entry_late = frame_end + 4 + REORDER_CYCLES + ENTRY_SLACK;
    first = 0;
    foreach (sync_cycles[s])
      if (sync_cycles[s] + 3 < entry_early)
        first = s;
    found = 0;
    for (int s = first; s < sync_cycles.size(); s++) begin
      longint expected;
      int difference;
      if (s > first && sync_cycles[s] + 2 > entry_late)
        break;
      expected = frame_end - sync_cycles[s];
      difference = int'(reported - expected[31:0]);
      if (difference >= -TIME_TOLERANCE && difference <= TIME_TOLERANCE + 1)
        found = 1;
      if ((difference < 0 ? -difference : difference) < (off_by < 0 ? -off_by : off_by))
        off_by = difference;
    end
    return found;
  endfunction

  // Matching against the model: events of one frame time may come in any
  // order, otherwise the order is the model's.
  bit expected_used [];
  int expected_next = 0;
  int expected_missed = 0;

  function automatic void matcher_reset();
    expected_used = new[event_count];
    foreach (expected_used[i])
      expected_used[i] = 0;
    expected_next = 0;
    expected_missed = 0;
  endfunction

  function automatic string event_text(logic [63:0] value);
    return $sformatf("time %h position %h energy %h pile-up %b tube %0d",
                     value[63:32], value[31:16], value[15:4], value[3], value[2:0]);
  endfunction

  // Returns the model index matched by a received event, or -1
  function automatic int match_event(logic [63:0] received, bit allow_missing, output string why);
    int off_by;
    int best_off;
    int best_index;
    why = "";
    best_index = -1;
    best_off = 0;
    for (int j = expected_next; j < event_count; j++) begin
      if (expected_used[j])
        continue;
      if (!allow_missing && frame_of(j) != frame_of(expected_next))
        break;
      if (received[31:0] == events_file[j][31:0]) begin
        if (time_matches(received[63:32], j, off_by))
          return j;
        if (best_index < 0) begin
          best_index = j;
          best_off = off_by;
        end
      end
    end
    if (best_index >= 0)
      why = $sformatf("fields match model event %0d (frame %0d) but the time is off by %0d cycles",
                      best_index, frame_of(best_index), best_off);
    else if (expected_next < event_count)
      why = $sformatf("next model event %0d (frame %0d): %s", expected_next, frame_of(expected_next),
                      event_text(events_file[expected_next]));
    else
      why = "no model event left";
    return -1;
  endfunction

  function automatic void accept_event(int j, bit allow_missing);
    expected_used[j] = 1'b1;
    if (allow_missing) begin
      for (int k = expected_next; k < j; k++) begin
        if (!expected_used[k] && frame_of(k) != frame_of(j)) begin
          expected_used[k] = 1'b1;
          expected_missed++;
        end
      end
    end
    while (expected_next < event_count && expected_used[expected_next])
      expected_next++;
  endfunction

  // Compare received events with the model, from the first of this case
  task automatic compare_events(int first, int last, bit allow_missing, output int matched);
    string why;
    int shown;
    matcher_reset();
    matched = 0;
    shown = 0;
    for (int r = first; r < last; r++) begin
      int j;
      j = match_event(u_sink.events[r], allow_missing, why);
      if (j < 0) begin
        if (shown < 8)
          fail($sformatf("event %0d of the case not in the model: %s; %s", r - first,
                         event_text(u_sink.events[r]), why));
        shown++;
      end else begin
        accept_event(j, allow_missing);
        matched++;
      end
    end
    if (!allow_missing && expected_next < event_count) begin
      for (int j = 0; j < event_count && shown < 12; j++)
        if (!expected_used[j]) begin
          fail($sformatf("model event %0d (frame %0d) never received: %s", j, frame_of(j),
                         event_text(events_file[j])));
          shown++;
        end
    end
  endtask

  // Length of the run of received events that follows the model from its start
  task automatic prefix_length(int first, int last, output int length);
    string why;
    matcher_reset();
    length = 0;
    for (int r = first; r < last; r++) begin
      int j;
      j = match_event(u_sink.events[r], 0, why);
      if (j < 0)
        break;
      accept_event(j, 0);
      length++;
    end
  endtask

  // Wait for the case's events, then check events and counters
  task automatic finish_case(bit allow_missing);
    realtime deadline;
    int received;
    int matched;
    logic [31:0] level;
    begin_step($sformatf("results of %s", case_name));
    u_adc.wait_idle();
    deadline = $realtime + 40000.0 + 140.0 * event_count;
    while (u_sink.events.size() - rx_base < event_count && $realtime < deadline)
      #200;
    u_sink.wait_quiet(3000.0, 100000.0);
    received = u_sink.events.size() - rx_base;
    read_counters(counts_after);
    read_register(BUFFER_LEVEL, level);
    note($sformatf("%0d events received, %0d in the model", received, event_count));

    compare_events(rx_base, u_sink.events.size(), allow_missing, matched);
    if (counts_after[0] - counts_before[0] != 32'(16 * frame_count))
      fail($sformatf("SAMPLE_COUNT rose by %0d, %0d frames sent", counts_after[0] - counts_before[0], frame_count));
    expect_value("SAMPLE_DROP increase", counts_after[1] - counts_before[1], 32'h0);
    expect_value("VETO_COUNT increase", counts_after[4] - counts_before[4], counts_file[1]);
    expect_value("BUFFER_LEVEL after the case", level, 32'h0);
    if (!allow_missing) begin
      expect_value("EVENT_COUNT increase", counts_after[2] - counts_before[2], counts_file[0]);
      expect_value("EVENT_DROP increase", counts_after[3] - counts_before[3], counts_file[2]);
    end else begin
      expect_value("EVENT_COUNT increase", counts_after[2] - counts_before[2], 32'(received));
      expect_value("EVENT_COUNT and EVENT_DROP increase", counts_after[2] - counts_before[2] +
                   counts_after[3] - counts_before[3], counts_file[0] + counts_file[2]);
      note($sformatf("%0d events dropped by the chip, %0d model events not received",
                     counts_after[3] - counts_before[3], expected_missed + (event_count - expected_next)));
    end
    if (busy !== 1'b0)
      fail("busy high with an empty buffer and the core running");
  endtask

  task automatic run_case(string name);
    prepare_case(name);
    start_case(600.0);
    finish_case(0);
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] count_start;
    logic [31:0] count_end;
    realtime time_start;
    realtime time_end;
    realtime target;
    real rate;
    watchdog_ns = 3.0e6;
    bring_up(300.0);
    prepare_case("workload");
    start_case(600.0);

    // measure over a window inside the case
    begin_step("throughput window");
    while (u_adc.words_started < 8)
      #100;
    read_register(SAMPLE_COUNT, count_start);
    time_start = u_ring.last_load_time;
    target = case_end_ns - 3000.0;
    if (target - time_start < 80000.0) begin
      fail($sformatf("case too short for an 80 us window inside it (%0.1f us)", (target - time_start) / 1000.0));
    end else begin
      while ($realtime + 5100.0 < target)
        #100;
      read_register(SAMPLE_COUNT, count_end);
      time_end = u_ring.last_load_time;
      rate = real'(count_end - count_start) * 1000.0 / (time_end - time_start);
      note($sformatf("%0d samples in %0.3f us", count_end - count_start, (time_end - time_start) / 1000.0));
      $display("FIGURE channel_msps %0.2f", rate);
    end
    finish_case(0);
  endtask

  task automatic test_case(string name);
    watchdog_ns = 3.0e6;
    bring_up(300.0);
    run_case(name);
  endtask

  // ts_sync also at random times inside the case
  task automatic test_veto();
    int straddling;
    logic [31:0] ts_offset_end;
    watchdog_ns = 3.0e6;
    bring_up(300.0);
    prepare_case("veto");
    start_case(600.0);
    begin_step("ts_sync during traffic");
    for (int i = 0; i < 6; i++) begin
      realtime at;
      at = case_start_ns + (case_end_ns - case_start_ns) * (i + 0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0) / 6.0;
      if (at > $realtime)
        #(at - $realtime);
      pulse_sync();
    end
    finish_case(0);

    // count events that straddle a sync, and check the offset register
    straddling = 0;
    for (int e = 0; e < event_count; e++) begin
      longint peak;
      peak = frame_end_cycle(frame_of(e)) + 3;
      foreach (sync_cycles[s])
        if (sync_cycles[s] > peak && sync_cycles[s] < peak + REORDER_CYCLES)
          straddling++;
    end
    note($sformatf("%0d syncs, %0d events with a sync between their time and their entry", sync_cycles.size(), straddling));
    if (straddling == 0)
      fail("no event straddled a sync, the case does not test it");
    read_register(TS_OFFSET, ts_offset_end);
    begin
      longint expected;
      int difference;
      expected = sync_cycles[sync_cycles.size() - 1] - sync_cycles[0];
      difference = int'(ts_offset_end - ts_offset_calibrated - expected[31:0]);
      if (difference < -1 || difference > 1)
        fail($sformatf("TS_OFFSET moved by %0d cycles between the first and last sync, %0d counted",
                       ts_offset_end - ts_offset_calibrated, expected));
    end
  endtask

  // evt_ready at random, then low until the buffer is full
  task automatic test_backpressure();
    logic [31:0] level;
    logic [31:0] previous_level;
    logic [31:0] drops;
    int previous_rx;
    int steps;
    bit busy_seen_high;
    bit busy_seen_low;
    watchdog_ns = 3.0e6;
    bring_up(300.0);
    prepare_case("workload");
    u_sink.set_mode(2);
    start_case(600.0);

    begin_step("evt_ready at random");
    while ($realtime < case_end_ns - 55000.0)
      #200;
    begin_step("evt_ready low to fill the buffer");
    u_sink.set_mode(1);
    u_adc.wait_idle();
    #5000;
    read_register(BUFFER_LEVEL, level);
    read_register(EVENT_DROP, drops);
    note($sformatf("BUFFER_LEVEL %0d, EVENT_DROP %0d with evt_ready low", level, drops));
    expect_value("BUFFER_LEVEL with evt_ready held low", level, 32'd256);
    if (busy !== 1'b1)
      fail("busy low with a full buffer");
    busy_seen_high = (busy === 1'b1);
    if (drops == 0)
      fail("no event dropped, the buffer never overflowed");

    // an MBIST start with a full buffer is refused and changes nothing
    begin_step("MBIST start with a full buffer");
    u_ring.write(CONTROL, 32'h5);
    read_many('{STATUS, BUFFER_LEVEL, CONTROL});
    expect_value("STATUS after a start with a full buffer", read_values[0], 32'h8);
    expect_value("BUFFER_LEVEL after the refused start", read_values[1], 32'd256);
    expect_value("CONTROL after the refused start", read_values[2], 32'h1);
    u_ring.write(STATUS, 32'h8);
    u_ring.write(CONTROL, 32'h0);
    read_register(STATUS, drops);
    expect_value("STATUS after clearing MBIST_REFUSED", drops, 32'h0);
    read_register(BUFFER_LEVEL, level);

    // let events out in small groups across the busy level
    begin_step("BUFFER_LEVEL and busy across 192");
    previous_level = level;
    previous_rx = u_sink.events.size();
    u_sink.set_ready(1'b1);
    while (u_sink.events.size() < previous_rx + int'(level) - 198)
      #10;
    u_sink.set_ready(1'b0);
    busy_seen_low = 0;
    steps = 0;
    while (steps < 40) begin
      int released;
      #1500;
      read_register(BUFFER_LEVEL, level);
      released = u_sink.events.size() - previous_rx;
      if (level != previous_level - 32'(released))
        fail($sformatf("BUFFER_LEVEL %0d after %0d events left from %0d", level, released, previous_level));
      if (busy !== (level >= 192))
        fail($sformatf("busy %b at BUFFER_LEVEL %0d", busy, level));
      if (busy === 1'b1)
        busy_seen_high = 1;
      else
        busy_seen_low = 1;
      if (level < 186)
        break;
      previous_level = level;
      previous_rx = u_sink.events.size();
      u_sink.set_ready(1'b1);
      #(20.5 + $urandom_range(0, 15));
      u_sink.set_ready(1'b0);
      steps++;
    end
    if (!busy_seen_high || !busy_seen_low)
      fail("the steps did not cross the busy level");
    u_sink.set_mode(2);
    finish_case(1);
  endtask

  // Resets alone and together, in traffic, at their minimum lengths
  int traffic_id = 1000000;

  task automatic push_traffic(int count);
    for (int f = 0; f < count; f++) begin
      u_adc.push(frames_file[f % frame_count][191:0], 1'b0, -1, traffic_id, 0.0);
      traffic_id++;
    end
  endtask

  task automatic check_reset_state(string after);
    logic [13:0] addresses [$];
    addresses = '{CONTROL, SAMPLE_COUNT, EVENT_COUNT, EVENT_DROP, VETO_COUNT, BUFFER_LEVEL, THRESHOLD, SHAPER_K, STATUS};
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("register %h after %s", addresses[i], after), read_values[i], reset_value(addresses[i]));
  endtask

  task automatic test_resets();
    string name;
    bit first;
    logic [31:0] value;
    logic [31:0] level;
    logic [31:0] held [5];
    logic [31:0] sample_a;
    logic [31:0] sample_b;
    logic [13:0] addresses [$];
    int rx_at_low;
    int length;
    logic [7:0] positions;
    realtime first_byte_ns;
    int resets_used;
    realtime load_time;
    realtime release_time;
    if (!$value$plusargs("case=%s", name))
      name = "ends";
    watchdog_ns = 4.0e6;

    // random start, rst_n at its minimum, a write at the first accepted edge
    begin_step("rst_n for 200 ns from a random state");
    drop_rst();
    #200.0;
    rst_n = 1'b1;
    u_ring.align_after_reset(first);
    if (!first)
      fail("bench: missed the first accepted ring edge");
    u_ring.write(THRESHOLD, 32'h1234);
    read_register(THRESHOLD, value);
    expect_value("THRESHOLD written at the first accepted ring edge", value, 32'h1234);
    u_ring.write(THRESHOLD, 32'd100);
    read_register(ID, value);
    expect_value("ID", value, CHIP_ID);
    if (busy !== 1'b1)
      fail("busy low while CORE_RESET is 1 after rst_n");
    shadow_defaults();
    table_shadow.delete();

    // first frame ends 18 cycles after the release has surely reached the
    // core, which the ring bounds by the fourth load edge
    prepare_case(name);
    start_case(RESPONSE_NS + 18.0 * core_period_ns);

    begin_step("core reset while the port sends");
    u_sink.set_mode(2);
    while ($realtime < case_start_ns + 0.2 * (case_end_ns - case_start_ns))
      #100;
    u_sink.set_mode(1);
    #10000;
    rx_at_low = u_sink.events.size() - rx_base;
    read_many('{BUFFER_LEVEL, SAMPLE_COUNT, EVENT_COUNT, VETO_COUNT});
    level = read_values[0];
    for (int i = 0; i < 3; i++)
      held[i] = read_values[i + 1];
    note($sformatf("%0d events received, %0d held in the buffer", rx_at_low, level));
    if (level == 0)
      fail("no event in the buffer before the core reset, the case is too quiet");

    // raise evt_ready two events before the reset executes, so that bytes
    // flow across it while most events stay in the buffer
    u_ring.align();
    load_time = u_ring.next_load_time();
    fork
      u_ring.write(CONTROL, 32'h1);
      begin
        #(load_time - $realtime - 250.0);
        u_sink.set_mode(0);
      end
    join
    if (load_time > case_end_ns)
      fail("bench: core reset after the end of the case");
    push_traffic(400);
    #1000;
    if (busy !== 1'b1)
      fail("busy low in core reset");

    // nothing taken in core reset, configuration and counters kept
    read_many('{SAMPLE_COUNT, SAMPLE_COUNT});
    sample_a = read_values[0];
    sample_b = read_values[1];
    whole_frames(sample_a);
    if (sample_b != sample_a)
      fail($sformatf("SAMPLE_COUNT moved from %0d to %0d in core reset", sample_a, sample_b));
    if (sample_a < held[0])
      fail("SAMPLE_COUNT went back at the core reset");
    addresses = '{SHAPER_K, SHAPER_L, SHAPER_M, AMP_SHIFT, THRESHOLD, COINC_WINDOW, VETO_DELAY};
    foreach (written[a])
      if (a > VETO_DELAY)
        addresses.push_back(a);
    read_many(addresses);
    foreach (addresses[i]) begin
      logic [31:0] expected;
      expected = is_table(addresses[i]) ? table_shadow[addresses[i]] : register_shadow[addresses[i]];
      expect_value($sformatf("register %h in core reset", addresses[i]), read_values[i], expected);
    end
    u_ring.write(CONTROL, 32'h0);
    read_many('{SAMPLE_COUNT, EVENT_COUNT, VETO_COUNT});
    for (int i = 0; i < 3; i++)
      if (read_values[i] < held[i])
        fail($sformatf("counter %0d went back from %0d to %0d across the core reset", i, held[i], read_values[i]));

    // the held events come out whole and in model order
    u_sink.wait_quiet(3000.0, 50000.0);
    prefix_length(rx_base, u_sink.events.size(), length);
    note($sformatf("%0d events follow the model from the case start, %0d needed", length, rx_at_low + level));
    if (length < rx_at_low + int'(level))
      fail($sformatf("events held across the core reset lost: %0d model events, %0d expected", length, rx_at_low + level));
    if (u_sink.byte_index != 0 || u_sink.bytes_since_reset % 8 != 0)
      fail($sformatf("byte count %0d is not whole events", u_sink.bytes_since_reset));

    begin_step("ADC reset in traffic");
    u_sink.set_mode(2);
    push_traffic(400);
    read_register(SAMPLE_COUNT, sample_a);
    u_ring.write(CONTROL, 32'h2);
    read_many('{SAMPLE_COUNT, SAMPLE_COUNT, CONTROL});
    whole_frames(read_values[0]);
    if (read_values[0] < sample_a)
      fail("SAMPLE_COUNT went back at the ADC reset");
    if (read_values[1] != read_values[0])
      fail($sformatf("SAMPLE_COUNT moved from %0d to %0d in ADC reset", read_values[0], read_values[1]));
    expect_value("CONTROL in ADC reset", read_values[2], 32'h2);
    sample_a = read_values[1];
    u_ring.write(CONTROL, 32'h0);
    release_time = u_ring.last_load_time;
    read_register(SAMPLE_COUNT, sample_b);
    begin
      int least;
      int most;
      least = 0;
      most = 0;
      foreach (u_adc.end_time[id]) begin
        if (id < 1000000)
          continue;
        if (u_adc.end_time[id] > release_time + RESPONSE_NS + 18.0 * core_period_ns &&
            u_adc.end_time[id] < u_ring.last_load_time - 40.0)
          least++;
        if (u_adc.end_time[id] > release_time && u_adc.end_time[id] < u_ring.last_load_time + RESPONSE_NS)
          most++;
      end
      note($sformatf("SAMPLE_COUNT rose by %0d after the ADC reset, %0d to %0d frames", sample_b - sample_a, least, most));
      if (least == 0)
        fail("bench: no traffic after the ADC reset");
      if (sample_b - sample_a < 32'(16 * least) || sample_b - sample_a > 32'(16 * most))
        fail($sformatf("SAMPLE_COUNT rose by %0d after the ADC reset, %0d to %0d frames", sample_b - sample_a, least, most));
    end

    // Core resets while an event leaves the port, at each byte position.
    // Events pile up with evt_ready low, evt_ready rises a lead time before
    // the reset, and the lead is steered to the first position not yet hit
    // from the delay seen between evt_ready and the first byte.
    begin_step("core reset at each byte position");
    positions = 0;
    resets_used = 0;
    first_byte_ns = 60.0;
    push_traffic(3600);
    for (int j = 0; j < 24 && positions != 8'hFF; j++) begin
      int target;
      int seen;
      realtime lead;
      target = 1;
      while (target < 8 && positions[target])
        target++;
      if (target == 8)
        target = 0;
      lead = target == 0 ? first_byte_ns + 8.0 * BYTE_NS - 8.0 : first_byte_ns + BYTE_NS * (target - 0.5);
      u_sink.set_mode(1);
      #12000;
      u_ring.align();
      load_time = u_ring.next_load_time();
      fork
        u_ring.write(CONTROL, 32'h1);
        begin
          #(load_time + 20.0 - lead - $realtime);
          u_sink.set_mode(0);
          #(load_time + 20.0 - $realtime);
          seen = u_sink.byte_index;
          positions[seen] = 1'b1;
        end
      join
      resets_used++;
      if (seen > 0 && target > 0)
        first_byte_ns = lead - BYTE_NS * (seen - 0.5);
      u_ring.write(CONTROL, 32'h0);
    end
    u_ring.flush();
    u_sink.wait_quiet(3000.0, 50000.0);
    note($sformatf("byte positions hit by %0d core resets: %b", resets_used, positions));
    if (positions != 8'hFF)
      fail($sformatf("core resets missed byte positions, %b", positions));
    if (u_sink.byte_index != 0 || u_sink.bytes_since_reset % 8 != 0)
      fail($sformatf("byte count %0d is not whole events", u_sink.bytes_since_reset));

    begin_step("rst_n in traffic");
    push_traffic(100);
    #(1000.0 + $urandom_range(0, 999));
    pulse_rst(200.0);
    u_ring.align_after_reset(first);
    read_register(CONTROL, value);
    expect_value("CONTROL read at the first accepted edge after rst_n", value, 32'h1);
    check_reset_state("rst_n");

    begin_step("all resets together");
    push_traffic(200);
    u_ring.write(CONTROL, 32'h0);
    #3000;
    u_ring.align();
    load_time = u_ring.next_load_time();
    fork
      u_ring.write(CONTROL, 32'h3);
      begin
        #(load_time + 30.0 - $realtime);
        pulse_rst(200.0);
      end
    join
    u_ring.align_after_reset(first);
    read_register(CONTROL, value);
    expect_value("CONTROL read at the first accepted edge after all resets", value, 32'h1);
    check_reset_state("all resets");

    // the case again from a clean start
    begin_step("fresh case after the resets");
    u_adc.queue.delete();
    u_adc.wait_idle();
    u_sink.set_mode(0);
    u_sink.wait_quiet(3000.0, 100000.0);
    shadow_defaults();
    table_shadow.delete();
    prepare_case(name);
    start_case(600.0);
    finish_case(0);
  endtask

  // Resets in each cycle of a transfer between clocks, and adc_frame glitches
  logic [191:0] flat_frame;

  task automatic test_crossings();
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] value;
    int taken [$];
    realtime deltas [$];
    realtime delta_step;
    bit first;
    string outcomes;
    watchdog_ns = 5.0e6;
    flat_frame = {16{12'hA5A}};
    if (!$value$plusargs("delta_step=%f", delta_step))
      delta_step = 8.0;
    bring_up(300.0);

    begin_step("flat input");
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    for (int f = 0; f < 40; f++)
      u_adc.push(flat_frame, 1'b0, -1, -1, 0.0);
    u_adc.wait_idle();
    read_register(SAMPLE_COUNT, previous);
    expect_value("SAMPLE_COUNT after 40 flat frames", previous, 32'd640);

    // Bisect for the reset time at which frame F is first taken, then step
    // the reset across the whole transfer before that point and a little
    // after it.
    for (int kind = 0; kind < 2; kind++) begin
      realtime dropped_at;
      realtime taken_at;
      realtime sweep [$];
      begin_step(kind == 0 ? "core reset across a frame transfer" : "ADC reset across a frame transfer");
      taken.delete();
      deltas.delete();
      dropped_at = -RESPONSE_NS - 20.0;
      taken_at = 230.0;
      sweep = '{dropped_at, taken_at};
      reset_trials(kind, sweep, taken, deltas);
      while (taken_at - dropped_at > delta_step) begin
        realtime middle;
        middle = $floor((dropped_at + taken_at) / 2.0);
        sweep = '{middle};
        reset_trials(kind, sweep, taken, deltas);
        if (taken[taken.size() - 1] == 32)
          taken_at = middle;
        else
          dropped_at = middle;
      end
      sweep.delete();
      for (realtime delta = taken_at - 200.0; delta <= taken_at + 24.0; delta += delta_step)
        sweep.push_back(delta);
      reset_trials(kind, sweep, taken, deltas);
      check_crossing_trials(kind, taken, deltas);
      release_trials(kind);
    end

    // One-slot glitch on word bit b of frame B, between frames A and C and
    // a fourth frame D, back to back. Bits 15 to 9 and 6 to 1 lose B, bits
    // 8 and 7 lose nothing, and bit 0 loses C.
    begin_step("one-slot adc_frame glitch");
    outcomes = "";
    u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    for (int slot = 0; slot <= 16; slot++) begin
      if (slot < 16) begin
        u_adc.push(flat_frame, 1'b0, -1, -1, 0.0);
        u_adc.push(flat_frame, 1'b0, slot, -1, 0.0);
        u_adc.push(flat_frame, 1'b0, -1, -1, 0.0);
        u_adc.push(flat_frame, 1'b0, -1, -1, 0.0);
        u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
      end else begin
        u_ring.flush();
      end
      count = u_ring.last_response[31:0];
      if (slot > 0) begin
        int bit_index;
        int added;
        int expected;
        bit_index = 16 - slot;
        added = int'(count - previous);
        expected = (bit_index == 8 || bit_index == 7) ? 64 : 48;
        outcomes = {outcomes, $sformatf(" %0d:%0d", bit_index, added / 16)};
        if (added != expected)
          fail($sformatf("glitch at word bit %0d: %0d samples for four frames, %0d expected", bit_index, added, expected));
      end
      previous = count;
    end
    note($sformatf("frames taken of four, by glitched bit:%s", outcomes));

    // rst_n in each ring cycle of a write transfer
    begin_step("rst_n across a ring write");
    outcomes = "";
    u_ring.write(CONTROL, 32'h1);
    for (int k = 0; k < 12; k++)
      u_ring.write(TABLE + 14'(k * 171), 32'h1111_0000 + k);
    u_ring.flush();
    // Hold ring_load for 8 cycles, so that it is still high at the first
    // accepted edge after some of the pulses.
    u_ring.load_cycles = 8;
    for (int k = 0; k < 22; k++) begin
      realtime offset;
      realtime load_time;
      logic [13:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      offset = -150.0 + k * 23.3;
      if (k % 2 == 0) begin
        address = THRESHOLD;
        old_value = 32'd100;
        new_value = 32'hBEE0 + k;
      end else begin
        address = TABLE + 14'((k / 2) * 171);
        old_value = 32'h1111_0000 + k / 2;
        new_value = 32'h2222_0000 + k / 2;
      end
      u_ring.align();
      load_time = u_ring.next_load_time();
      fork
        u_ring.write_unchecked(address, new_value);
        begin
          #(load_time + offset - $realtime);
          pulse_rst(200.0);
        end
      join
      u_ring.align_after_reset(first);
      read_register(address, value);
      outcomes = {outcomes, value == new_value ? "n" : value == old_value ? "o" : "x"};
      if (address == THRESHOLD) begin
        if (value != old_value)
          fail($sformatf("rst_n %0.1f ns from the load edge: THRESHOLD %h after the reset", offset, value));
      end else if (value != old_value && value != new_value) begin
        fail($sformatf("rst_n %0.1f ns from the load edge: table word %h, torn", offset, value));
      end else if (offset < 0.0 && value != old_value) begin
        fail($sformatf("rst_n %0.1f ns before the load edge: the cleared frame still wrote", -offset));
      end else if (offset > RESPONSE_NS + 10.0 && value != new_value) begin
        fail($sformatf("rst_n %0.1f ns after the load edge: the answered write was lost", offset));
      end
    end

    u_ring.load_cycles = 4;
    note($sformatf("old (o) or new (n) value with rst_n from -150 ns in 23.3 ns steps: %s", outcomes));

    begin_step("no event from flat input");
    u_sink.wait_quiet(3000.0, 10000.0);
    if (u_sink.bytes != 0)
      fail($sformatf("%0d bytes received from flat input", u_sink.bytes));
  endtask

  // Each trial places frame F so that the reset write executes delta ns
  // after its first bit, releases, sends frame G after the hold-off and
  // counts. The ring clock is stretched to put the load edge at an exact
  // distance from the ADC edges. Counts lag one trial behind, as each read
  // leaves the ring with the next command.
  int trial_id = 2000000;

  task automatic reset_trials(int kind, realtime sweep [$], inout int taken [$], inout realtime deltas [$]);
    logic [31:0] previous;
    u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    foreach (sweep[i]) begin
      realtime nominal;
      realtime pause;
      realtime load_time;
      u_ring.align();
      nominal = u_ring.next_load_time();
      pause = nominal - sweep[i] - ADC_PHASE_NS;
      pause = pause - 20.0 * $floor(pause / 20.0);
      pause = pause == 0.0 ? 0.0 : $floor((20.0 - pause) * 1000.0 + 0.5) / 1000.0;
      u_ring.pause_ns = pause;
      load_time = nominal + pause;
      trial_id++;
      u_adc.push(flat_frame, 1'b0, -1, trial_id, load_time - sweep[i] - 0.5);
      u_ring.write(CONTROL, kind == 0 ? 32'h1 : 32'h2);
      if (i > 0)
        taken.push_back(int'(u_ring.last_response[31:0] - previous));
      previous = u_ring.last_response[31:0];
      if (!near(u_ring.last_load_time, load_time) || !u_adc.start_time.exists(trial_id)) begin
        fail("bench: reset write or frame F missed its planned time");
        deltas.push_back(sweep[i]);
      end else begin
        deltas.push_back(load_time - u_adc.start_time[trial_id]);
      end
      u_ring.write(CONTROL, 32'h0);
      u_adc.push(flat_frame, 1'b0, -1, -1, u_ring.last_load_time + 600.0);
      u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    end
    u_ring.flush();
    taken.push_back(int'(u_ring.last_response[31:0] - previous));
  endtask

  // Frame H ends x after the release executes. The release reaches the core
  // no earlier than its first load edge and no later than the fourth, so H
  // is refused up to 12 cycles after the first and taken from 18 cycles
  // after the fourth.
  task automatic release_trials(int kind);
    logic [31:0] previous;
    string outcomes;
    string kind_name;
    kind_name = kind == 0 ? "core" : "ADC";
    begin_step($sformatf("frames around the %s reset release", kind_name));
    outcomes = "";
    u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    for (int i = 0; i <= 10; i++) begin
      realtime x;
      realtime nominal;
      realtime pause;
      realtime load_time;
      int id;
      x = i < 10 ? (-15.0 + 3.0 * i) * core_period_ns : RESPONSE_NS + 18.0 * core_period_ns;
      u_ring.write(CONTROL, kind == 0 ? 32'h1 : 32'h2);
      if (i > 0)
        check_release_trial(kind_name, x - 3.0 * core_period_ns, int'(u_ring.last_response[31:0] - previous), outcomes);
      previous = u_ring.last_response[31:0];
      u_ring.align();
      nominal = u_ring.next_load_time();
      pause = nominal + x - 150.0 - ADC_PHASE_NS;
      pause = pause - 20.0 * $floor(pause / 20.0);
      pause = pause == 0.0 ? 0.0 : $floor((20.0 - pause) * 1000.0 + 0.5) / 1000.0;
      u_ring.pause_ns = pause;
      load_time = nominal + pause;
      id = 3000000 + 1000 * kind + i;
      u_adc.push(flat_frame, 1'b0, -1, id, load_time + x - 150.5);
      u_ring.write(CONTROL, 32'h0);
      if (!near(u_ring.last_load_time, load_time))
        fail($sformatf("bench: release at %0.3f, planned %0.3f, x %0.1f", u_ring.last_load_time, load_time, x));
      u_adc.push(flat_frame, 1'b0, -1, -1, u_ring.last_load_time + 600.0);
      u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    end
    u_ring.flush();
    check_release_trial(kind_name, RESPONSE_NS + 18.0 * core_period_ns, int'(u_ring.last_response[31:0] - previous), outcomes);
    note($sformatf("%s reset release, H from -15 cycles in 3-cycle steps, then after the hold-off: %s", kind_name, outcomes));
  endtask

  task automatic check_release_trial(string kind_name, realtime x, int added, inout string outcomes);
    outcomes = {outcomes, added == 16 ? "r" : added == 32 ? "t" : "x"};
    if (added != 16 && added != 32)
      fail($sformatf("%s release, H ending %0.1f ns after it: %0d samples for H and G", kind_name, x, added));
    else if (x <= 12.0 * core_period_ns + 0.1 && added != 16)
      fail($sformatf("%s release, H ending %0.1f ns after it was taken inside the 16-cycle hold-off", kind_name, x));
    else if (x >= RESPONSE_NS + 18.0 * core_period_ns - 0.1 && added != 32)
      fail($sformatf("%s release, H ending %0.1f ns after it was not taken after the hold-off", kind_name, x));
  endtask

  // Frame F counts once or not at all. Far before F the reset must drop it,
  // far after it must find it taken, and between, the result changes once.
  task automatic check_crossing_trials(int kind, int taken [$], realtime deltas [$]);
    realtime last_dropped;
    realtime first_taken;
    string kind_name;
    kind_name = kind == 0 ? "core" : "ADC";
    last_dropped = -1.0e9;
    first_taken = 1.0e9;
    foreach (taken[i]) begin
      if (taken[i] != 16 && taken[i] != 32) begin
        fail($sformatf("%s reset %0.1f ns after the first bit of F: %0d samples for F and G",
                       kind_name, deltas[i], taken[i]));
        continue;
      end
      if (taken[i] == 16 && deltas[i] > last_dropped)
        last_dropped = deltas[i];
      if (taken[i] == 32 && deltas[i] < first_taken)
        first_taken = deltas[i];
      if (deltas[i] <= -RESPONSE_NS && taken[i] != 16)
        fail($sformatf("%s reset %0.1f ns before frame F: F was taken", kind_name, -deltas[i]));
      if (deltas[i] >= 150.0 + 5.0 * core_period_ns && taken[i] != 32)
        fail($sformatf("%s reset %0.1f ns after the first bit of F: F lost after its take", kind_name, deltas[i]));
    end
    note($sformatf("%s reset: %0d trials, F dropped up to %0.1f ns and taken from %0.1f ns after its first bit",
                   kind_name, taken.size(), last_dropped, first_taken));
    if (last_dropped - first_taken > 3.0 * core_period_ns)
      fail($sformatf("%s reset: frame taken and dropped over a %0.1f ns span", kind_name, last_dropped - first_taken));
  endtask

  // Memory BIST and the register map
  task automatic test_mbist_regs();
    logic [13:0] addresses [$];
    logic [13:0] read_only [$];
    logic [13:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] time_a;
    logic [31:0] time_b;
    realtime load_a;
    realtime load_b;
    watchdog_ns = 4.0e6;
    bring_up(300.0);

    begin_step("reset values");
    addresses = '{CONTROL, STATUS, SHAPER_K, SHAPER_L, SHAPER_M, AMP_SHIFT, THRESHOLD, COINC_WINDOW, VETO_DELAY,
                  SAMPLE_COUNT, SAMPLE_DROP, EVENT_COUNT, EVENT_DROP, VETO_COUNT, BUFFER_LEVEL, MBIST_RESULT, TS_OFFSET};
    for (int c = 0; c < 16; c++) begin
      addresses.push_back(GAIN + 14'(c));
      addresses.push_back(OFFSET + 14'(c));
    end
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("register %h after rst_n", addresses[i]), read_values[i], reset_value(addresses[i]));

    begin_step("TIME and TS_OFFSET");
    read_register(TIME, time_a);
    load_a = u_ring.last_load_time;
    #3000.3;
    read_register(TIME, time_b);
    load_b = u_ring.last_load_time;
    begin
      int counted;
      int difference;
      counted = int'((load_b - load_a) / core_period_ns);
      difference = int'(time_b - time_a) - counted;
      if (difference < -3 || difference > 3)
        fail($sformatf("TIME advanced %0d cycles over %0d", time_b - time_a, counted));
    end
    pulse_sync();
    read_register(TS_OFFSET, time_a);
    #2000.7;
    pulse_sync();
    read_register(TS_OFFSET, time_b);
    begin
      longint counted;
      int difference;
      counted = sync_cycles[1] - sync_cycles[0];
      difference = int'(time_b - time_a - counted[31:0]);
      if (difference < -1 || difference > 1)
        fail($sformatf("TS_OFFSET moved %0d cycles between two syncs %0d cycles apart", time_b - time_a, counted));
    end
    read_register(TIME, value);
    load_a = u_ring.last_load_time;
    begin
      int since;
      int least;
      int most;
      since = int'(value - time_b);
      least = int'((load_a - sync_times[1]) / core_period_ns) - 4;
      most = int'((load_a + 200.0 - sync_times[1]) / core_period_ns) + 4;
      if (since < least || since > most)
        fail($sformatf("TIME read %0d cycles past TS_OFFSET, %0d to %0d expected", since, least, most));
    end

    begin_step("MBIST");
    run_mbist();
    addresses = '{TABLE, TABLE + 14'd255, TABLE + 14'd1000, TABLE + 14'd2047};
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("table word %h after MBIST", addresses[i]), read_values[i], 32'h0);

    begin_step("commands while MBIST runs");
    u_ring.write(TABLE + 14'd5, 32'h1234_5678);
    u_ring.write(CONTROL, 32'h5);
    begin
      realtime started;
      logic [31:0] status;
      started = u_ring.last_load_time;
      u_ring.write_expect(CONTROL, 32'h0, REFUSED);
      u_ring.write_expect(TABLE + 14'd5, 32'h0BAD_0BAD, REFUSED);
      u_ring.command({2'b01, TABLE + 14'd5, 32'h0}, REFUSED);
      u_ring.command({2'b10, CONTROL, 32'h5}, -1);
      u_ring.command({2'b01, CONTROL, 32'h0}, DONE_READ);
      u_ring.flush();
      expect_value("CONTROL while MBIST runs", u_ring.last_response[31:0], 32'h1);
      wait_mbist(started, status);
      if (status[2])
        fail("MBIST_FAIL set");
      if (!status[4])
        fail("refused commands during MBIST did not set WRITE_REFUSED");
      u_ring.write(STATUS, 32'h1E);
      read_many('{CONTROL, STATUS, TABLE + 14'd5});
      expect_value("CONTROL after MBIST", read_values[0], 32'h1);
      expect_value("STATUS after clearing", read_values[1], 32'h0);
      expect_value("table word 0x1005 after MBIST", read_values[2], 32'h0);
    end

    begin_step("read and write of every RW register");
    addresses = '{SHAPER_K, SHAPER_L, SHAPER_M, AMP_SHIFT, THRESHOLD, COINC_WINDOW, VETO_DELAY};
    for (int c = 0; c < 16; c++) begin
      addresses.push_back(GAIN + 14'(c));
      addresses.push_back(OFFSET + 14'(c));
    end
    foreach (addresses[i])
      u_ring.write(addresses[i], 32'hFFFF_FFFF);
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("register %h written with all ones", addresses[i]), read_values[i], rw_mask(addresses[i]));
    foreach (addresses[i])
      u_ring.write(addresses[i], pattern(addresses[i]));
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("register %h written with its own pattern", addresses[i]), read_values[i],
                   pattern(addresses[i]) & rw_mask(addresses[i]));
    u_ring.write(CONTROL, 32'h3);
    read_register(CONTROL, value);
    expect_value("CONTROL written 3", value, 32'h3);
    u_ring.write(CONTROL, 32'h1);
    read_register(CONTROL, value);
    expect_value("CONTROL written 1", value, 32'h1);

    begin_step("refused writes");
    read_only = '{ID, SAMPLE_COUNT, SAMPLE_DROP, EVENT_COUNT, EVENT_DROP, VETO_COUNT, BUFFER_LEVEL, MBIST_RESULT, TS_OFFSET, TIME};
    foreach (read_only[i]) begin
      u_ring.write_expect(read_only[i], 32'hFFFF_FFFF, REFUSED);
      u_ring.command({2'b01, STATUS, 32'h0}, DONE_READ);
      u_ring.write(STATUS, 32'h10);
      if (!u_ring.last_response[4])
        fail($sformatf("write to read-only %h did not set WRITE_REFUSED", read_only[i]));
    end
    u_ring.flush();
    read_many('{ID, SAMPLE_COUNT, EVENT_COUNT, MBIST_RESULT, STATUS});
    expect_value("ID after a refused write", read_values[0], CHIP_ID);
    expect_value("SAMPLE_COUNT after a refused write", read_values[1], 32'h0);
    expect_value("EVENT_COUNT after a refused write", read_values[2], 32'h0);
    expect_value("MBIST_RESULT after a refused write", read_values[3], 32'h0);
    expect_value("STATUS after clearing WRITE_REFUSED", read_values[4], 32'h0);

    // WRITE_REFUSED clears only on a written 1
    u_ring.write_expect(ID, 32'h0, REFUSED);
    u_ring.write(STATUS, 32'h0);
    read_register(STATUS, value);
    expect_value("STATUS after writing 0", value, 32'h10);
    u_ring.write(STATUS, 32'h10);
    read_register(STATUS, value);
    expect_value("STATUS after writing 1 to WRITE_REFUSED", value, 32'h0);

    begin_step("unmapped addresses");
    unmapped = '{14'h0033, 14'h003F, 14'h0040, 14'h0FFF, 14'h1800, 14'h2000, 14'h3FFF};
    foreach (unmapped[i])
      u_ring.command({2'b01, unmapped[i], 32'h0}, REFUSED);
    read_register(STATUS, value);
    expect_value("STATUS after refused reads", value, 32'h0);
    foreach (unmapped[i]) begin
      u_ring.write_expect(unmapped[i], 32'h5A5A_5A5A, REFUSED);
      u_ring.command({2'b01, STATUS, 32'h0}, DONE_READ);
      u_ring.write(STATUS, 32'h10);
      if (!u_ring.last_response[4])
        fail($sformatf("write to unmapped %h did not set WRITE_REFUSED", unmapped[i]));
    end
    u_ring.flush();

    begin_step("table write and read back in core reset");
    addresses.delete();
    for (int t = 0; t < 8; t++) begin
      addresses.push_back(TABLE + 14'(256 * t));
      addresses.push_back(TABLE + 14'(256 * t + 255));
    end
    addresses.push_back(TABLE + 14'(256 * 2 + 85));
    addresses.push_back(TABLE + 14'(256 * 5 + 170));
    foreach (addresses[i])
      u_ring.write(addresses[i], pattern(addresses[i]));
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("table word %h", addresses[i]), read_values[i], pattern(addresses[i]));

    begin_step("K and L of zero refused");
    u_ring.write(SHAPER_K, 32'd9);
    u_ring.write(SHAPER_L, 32'd11);
    u_ring.write_expect(SHAPER_K, 32'h0, REFUSED);
    u_ring.write_expect(SHAPER_L, 32'h80, REFUSED);
    read_many('{SHAPER_K, SHAPER_L, STATUS});
    expect_value("SHAPER_K after writing 0", read_values[0], 32'd9);
    expect_value("SHAPER_L after writing 0x80", read_values[1], 32'd11);
    expect_value("STATUS after refused K and L", read_values[2], 32'h10);
    u_ring.write(STATUS, 32'h10);

    begin_step("K, L and tables refused out of core reset");
    u_ring.write(CONTROL, 32'h0);
    u_ring.write_expect(SHAPER_K, 32'd5, REFUSED);
    u_ring.write_expect(SHAPER_L, 32'd5, REFUSED);
    u_ring.write_expect(TABLE + 14'd255, 32'hDEAD_BEEF, REFUSED);
    u_ring.flush();
    u_ring.read_expect(TABLE + 14'd255, REFUSED, value);
    read_register(STATUS, value);
    expect_value("STATUS after refused K, L and table writes", value, 32'h10);
    u_ring.write(STATUS, 32'h10);
    if (busy !== 1'b0)
      fail("busy high with the core running and the buffer empty");

    begin_step("MBIST start refused out of core reset");
    u_ring.write(CONTROL, 32'h4);
    read_many('{STATUS, CONTROL, STATUS});
    expect_value("STATUS after a start out of core reset", read_values[0], 32'h8);
    expect_value("CONTROL after a refused start", read_values[1], 32'h0);
    expect_value("STATUS later", read_values[2], 32'h8);
    if (busy !== 1'b0)
      fail("busy high after a refused MBIST start");
    u_ring.write(STATUS, 32'h8);
    u_ring.write(CONTROL, 32'h1);
    read_many('{STATUS, SHAPER_K, SHAPER_L, TABLE + 14'd255, TABLE + 14'd1024});
    expect_value("STATUS after clearing MBIST_REFUSED", read_values[0], 32'h0);
    expect_value("SHAPER_K after refused writes", read_values[1], 32'd9);
    expect_value("SHAPER_L after refused writes", read_values[2], 32'd11);
    expect_value("table word 0x10FF after the refused start", read_values[3], pattern(TABLE + 14'd255));
    expect_value("table word 0x1400 after the refused start", read_values[4], pattern(TABLE + 14'd1024));

    // a load window too short for the response leaves the frame pending
    begin_step("ring_load held two cycles");
    u_ring.load_cycles = 2;
    u_ring.read_expect(ID, 0, value);
    u_ring.flush();
    u_ring.load_cycles = 4;
    read_register(ID, value);
    expect_value("ID after a short load window", value, 32'h4A50_5344);
  endtask

  function automatic logic [31:0] pattern(logic [13:0] address);
    logic [31:0] value;
    value = {address, 2'b01, ~address, 2'b10} ^ 32'h5A3C_96E1;
    if (address == SHAPER_K || address == SHAPER_L)
      value[6:0] = 7'(address) + 7'd40;
    return value;
  endfunction

  // Single pulses
  //
  // With SHAPER_K 2, SHAPER_L 4 and a zero baseline, a one-sample step of
  // height h shapes to h, 2h, 2h, 2h, h, 0. The peak of 2h takes the time of
  // the third frame after the pulse, and the detector is idle again after
  // the fifth. After a memory BIST the tables are 0, so the position is 0.
  localparam int PULSE_K = 2;
  localparam int PULSE_L = 4;
  localparam int PEAK_FRAME = 3;
  localparam int PULSE_TAIL = 5;

  int pulse_id = 4000000;

  function automatic logic [191:0] pulse_frame(int channel_a, int height_a, int channel_b, int height_b);
    logic [191:0] samples;
    samples = '0;
    if (channel_a >= 0)
      samples[12 * channel_a +: 12] = 12'(height_a);
    if (channel_b >= 0)
      samples[12 * channel_b +: 12] = 12'(height_b);
    return samples;
  endfunction

  // low half of the event that a pair of pulses gives
  function automatic logic [31:0] pulse_event(int tube, int height_a, int height_b, bit pileup);
    int sum;
    sum = 2 * height_a + 2 * height_b;
    return {16'h0000, 12'(sum >> 5), pileup, 3'(tube)};
  endfunction

  // Queue the pulse frame from the given time (0 for at once) and its tail.
  // Returns the id of the pulse frame; the peak frame is PEAK_FRAME later.
  task automatic send_pulse(logic [191:0] samples, realtime start, output int id);
    pulse_id += 10;
    id = pulse_id;
    u_adc.push(samples, 1'b0, -1, id, start > 0.0 ? start - 0.5 : 0.0);
    for (int f = 1; f <= PULSE_TAIL; f++)
      u_adc.push('0, 1'b0, -1, id + f, 0.0);
  endtask

  task automatic send_quiet(int count);
    for (int f = 0; f < count; f++)
      u_adc.push('0, 1'b0, -1, -1, 0.0);
  endtask

  task automatic setup_pulses();
    run_mbist();
    begin_step("pulse configuration");
    u_ring.write(SHAPER_K, PULSE_K);
    u_ring.write(SHAPER_L, PULSE_L);
    u_ring.flush();
  endtask

  // first rising edge of evt_clk that carried a byte of received event r
  function automatic realtime first_byte_time(int r);
    return u_sink.event_times[r] - 16.0 * core_period_ns;
  endfunction

  // Memory BIST start written with CORE_RESET while an event leaves ordering.
  // Each try places the CONTROL write's first load edge from 2 cycles after
  // to 30 cycles before the moment the event's first byte would leave the
  // port, as measured with no write.
  task automatic test_bist_core_reset();
    int tries;
    int id;
    int rx_start;
    int calibration;
    realtime lead_ns;
    string outcomes;
    int delivered;
    int cleared;
    logic [31:0] status;
    if (!$value$plusargs("tries=%d", tries))
      tries = 100;
    watchdog_ns = 1.0e3 * (200.0 + 25.0 * tries);
    bring_up(300.0);
    setup_pulses();
    sync_cycles.delete();
    sync_times.delete();
    pulse_sync();
    rx_start = u_sink.events.size();

    begin_step("event latency with no write");
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    send_quiet(5);
    send_pulse(pulse_frame(0, 400, 1, 400), 0.0, id);
    u_adc.wait_idle();
    u_sink.wait_quiet(3000.0, 20000.0);
    calibration = u_sink.events.size() - rx_start;
    if (calibration != 1) begin
      fail($sformatf("%0d events from one pulse pair, 1 expected", calibration));
      finish_bench();
    end
    lead_ns = first_byte_time(rx_start) - u_adc.start_time[id];
    check_pulse_event(rx_start, 0, 400, 400, id);
    note($sformatf("first byte leaves the port %0.1f ns after the pulse frame starts", lead_ns));

    begin_step("CONTROL = 0x5 around an event leaving ordering");
    outcomes = "";
    delivered = 0;
    cleared = 0;
    for (int t = 0; t < tries; t++) begin
      realtime offset;
      realtime nominal;
      realtime start;
      realtime load_time;
      int tube;
      int height;
      int rx_before;
      int received;
      offset = (-2.0 + 32.0 * t / (tries - 1)) * core_period_ns;
      tube = t % 8;
      height = 480 + 8 * t;
      u_ring.write(CONTROL, 32'h0);
      send_quiet(5);

      // put the load edge offset ahead of the first byte
      u_ring.align();
      nominal = u_ring.next_load_time();
      start = nominal + offset - lead_ns - ADC_PHASE_NS;
      start = ADC_PHASE_NS + 20.0 * $ceil(start / 20.0);
      load_time = start + lead_ns - offset;
      u_ring.pause_ns = $floor((load_time - nominal) * 1000.0 + 0.5) / 1000.0;
      send_pulse(pulse_frame(2 * tube, height, 2 * tube + 1, height), start, id);
      rx_before = u_sink.events.size();
      u_ring.write(CONTROL, 32'h5);
      if (!near(u_ring.last_load_time, load_time) || !near(u_adc.start_time[id], start))
        fail($sformatf("bench: try %0d missed its planned times", t));

      // read and clear MBIST_REFUSED, which leaves the event time to come out
      u_ring.command({2'b01, STATUS, 32'h0}, DONE_READ);
      u_ring.write(STATUS, 32'h8);
      status = u_ring.last_response[31:0];
      if (status[3:0] != 4'b1000)
        fail($sformatf("try %0d, write %0.1f cycles before the first byte: STATUS %h, only MBIST_REFUSED expected",
                       t, offset / core_period_ns, status));

      received = u_sink.events.size() - rx_before;
      if (received == 0) begin
        outcomes = {outcomes, "c"};
        cleared++;
      end else begin
        outcomes = {outcomes, "d"};
        delivered++;
        check_pulse_event(rx_before, tube, height, height, id);
        if (received > 1)
          fail($sformatf("try %0d: %0d events from one pulse pair", t, received));
      end
    end
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    note($sformatf("delivered (d) or cleared in ordering (c), write from 2 cycles after to 30 before the first byte: %s",
                   outcomes));

    begin_step("counters after the tries");
    u_sink.wait_quiet(3000.0, 20000.0);
    read_many('{EVENT_COUNT, EVENT_DROP, BUFFER_LEVEL, STATUS, CONTROL});
    note($sformatf("%0d events delivered, %0d cleared, EVENT_COUNT %0d", delivered, cleared, read_values[0]));
    expect_value("EVENT_COUNT against events received", read_values[0], 32'(u_sink.events.size() - rx_start));
    expect_value("EVENT_DROP", read_values[1], 32'h0);
    expect_value("BUFFER_LEVEL", read_values[2], 32'h0);
    expect_value("STATUS", read_values[3], 32'h0);
    expect_value("CONTROL", read_values[4], 32'h0);
    if (delivered == 0 || cleared == 0)
      fail("the offsets did not cross the point at which the core reset catches the event");
  endtask

  // Received event r against a pulse pair whose pulse frame had the given id
  task automatic check_pulse_event(int r, int tube, int height_a, int height_b, int id);
    logic [63:0] value;
    longint expected;
    int difference;
    value = u_sink.events[r];
    if (value[31:0] !== pulse_event(tube, height_a, height_b, 1'b0)) begin
      fail($sformatf("event %s, %s expected", event_text(value), event_text({32'h0, pulse_event(tube, height_a, height_b, 1'b0)})));
      return;
    end
    expected = u_adc.end_cycle[id + PEAK_FRAME] - sync_cycles[sync_cycles.size() - 1];
    difference = int'(value[63:32] - expected[31:0]);
    if (difference < -TIME_TOLERANCE || difference > TIME_TOLERANCE + 1)
      fail($sformatf("event %s: time off by %0d cycles", event_text(value), difference));
  endtask

  // Pulse pairs on the given tubes, each followed by its tail. Their events
  // must leave the port whole, once each and in the order sent.
  task automatic expect_pulse_events(int tubes [$], string what);
    int ids [$];
    int heights [$];
    int rx_before;
    int received;
    realtime deadline;
    string sent;
    string seen;
    rx_before = u_sink.events.size();
    sent = "";
    foreach (tubes[i]) begin
      int id;
      heights.push_back(480 + 40 * tubes[i]);
      send_pulse(pulse_frame(2 * tubes[i], heights[i], 2 * tubes[i] + 1, heights[i]), 0.0, id);
      ids.push_back(id);
      sent = {sent, $sformatf(" %0d", tubes[i])};
    end
    u_adc.wait_idle();

    // wait for the events, then long enough to see an extra one
    deadline = $realtime + 20000.0;
    while (u_sink.events.size() - rx_before < tubes.size() && $realtime < deadline)
      #100;
    u_sink.wait_quiet(3000.0, 20000.0);
    received = u_sink.events.size() - rx_before;
    seen = received == 0 ? " none" : "";
    for (int r = rx_before; r < u_sink.events.size(); r++)
      seen = {seen, $sformatf(" %0d", u_sink.events[r][2:0])};
    note($sformatf("%s: tubes%s sent, tubes%s received", what, sent, seen));

    // compare count, order and fields
    if (u_sink.byte_index != 0)
      fail($sformatf("%s: the port stopped %0d bytes into an event", what, u_sink.byte_index));
    if (received != tubes.size())
      fail($sformatf("%s: %0d events left the port, %0d expected (tubes%s sent, tubes%s received)",
                     what, received, tubes.size(), sent, seen));
    else if (seen != sent)
      fail($sformatf("%s: events left the port out of order (tubes%s sent, tubes%s received)", what, sent, seen));
    else
      foreach (tubes[i])
        check_pulse_event(rx_before + i, tubes[i], heights[i], heights[i], ids[i]);
  endtask

  // Write the pulse shaper, set the time reference and release the core.
  // The quiet frames let every channel warm up after the release.
  task automatic release_pulses();
    begin_step("pulse configuration and ts_sync");
    u_ring.write(SHAPER_K, PULSE_K);
    u_ring.write(SHAPER_L, PULSE_L);
    sync_cycles.delete();
    sync_times.delete();
    pulse_sync();
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    send_quiet(5);
  endtask

  // rst_n after an odd and after an even number of events taken from the
  // buffer, each followed by a lone event and a pair
  task automatic test_port_rst_n();
    int since_reset;
    logic [31:0] value;
    bit first;
    watchdog_ns = 1.0e6;
    bring_up(300.0);
    u_sink.set_mode(0);
    run_mbist();
    release_pulses();
    since_reset = 0;

    // One event before each rst_n gives counts of 1 and then 1 + 3 = 4.
    for (int round = 0; round < 2; round++) begin
      realtime low_ns;
      string parity;
      begin_step($sformatf("event %0d since the last rst_n", since_reset + 1));
      expect_pulse_events('{5}, "event before rst_n");
      since_reset++;
      read_many('{EVENT_COUNT, BUFFER_LEVEL});
      expect_value("EVENT_COUNT before rst_n", read_values[0], 32'(since_reset));
      expect_value("BUFFER_LEVEL before rst_n", read_values[1], 32'h0);

      // name the parity for the messages
      if (since_reset % 2 == 1)
        parity = "odd";
      else
        parity = "even";
      begin_step($sformatf("rst_n at an %s count of events (%0d)", parity, since_reset));
      low_ns = 200.0 + $urandom_range(0, 200) + $urandom_range(0, 999) / 1000.0;
      pulse_rst(low_ns);
      u_ring.align_after_reset(first);
      read_register(EVENT_COUNT, value);
      expect_value("EVENT_COUNT after rst_n", value, 32'h0);
      release_pulses();

      begin_step("lone event after rst_n");
      expect_pulse_events('{1}, {"lone event after rst_n at an ", parity, " count"});

      begin_step("two events after rst_n");
      expect_pulse_events('{2, 3}, {"two events after rst_n at an ", parity, " count"});
      since_reset = 3;
    end
  endtask

  // rst_n at a random cycle of a memory BIST run, then a full run and traffic
  task automatic test_bist_rst_n();
    logic [31:0] value;
    bit first;
    watchdog_ns = 3.0e6;
    bring_up(300.0);
    for (int cut = 0; cut < 3; cut++) begin
      realtime started;
      realtime at;
      realtime low_ns;
      begin_step($sformatf("rst_n in memory BIST run %0d", cut + 1));
      u_ring.write(CONTROL, 32'h5);
      started = u_ring.last_load_time;
      u_ring.flush();
      at = started + 6000.0 + $urandom_range(0, 35000) + $urandom_range(0, 999) / 1000.0;
      low_ns = 200.0 + $urandom_range(0, 200) + $urandom_range(0, 999) / 1000.0;
      #(at - $realtime);
      note($sformatf("rst_n low for %0.1f ns, %0.0f core cycles after the start", low_ns, (at - started) / core_period_ns));
      if (busy !== 1'b1)
        fail("busy low while the memory BIST runs");
      pulse_rst(low_ns);
      u_ring.align_after_reset(first);
      read_many('{CONTROL, STATUS, MBIST_RESULT});
      expect_value("CONTROL after rst_n", read_values[0], 32'h1);
      expect_value("STATUS after rst_n", read_values[1], 32'h0);
      expect_value("MBIST_RESULT after rst_n", read_values[2], 32'h0);
    end
    shadow_defaults();
    table_shadow.delete();
    run_case("all_tubes");
  endtask

  // rst_n in test mode with test_clk stopped, after a functional run
  task automatic test_scan_rst_n();
    realtime low_ns;
    logic [31:0] value;
    watchdog_ns = 2.0e6;
    bring_up(300.0);
    load_case("workload");

    begin_step("frames for 25 us");
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    for (int f = 0; f < 160; f++)
      u_adc.push(frames_file[f][191:0], 1'b0, -1, -1, 0.0);
    u_adc.wait_idle();
    u_ring.flush();

    begin_step("functional clocks stopped, shift for 3000 test_clk periods");
    u_sink.watching = 0;
    core_clock_on = 0;
    adc_clock_on = 0;
    u_ring.running = 0;
    #200.3;
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    repeat (3000) begin
      test_clk = 1'b1;
      #25;
      test_clk = 1'b0;
      #25;
    end

    begin_step("rst_n with test_clk stopped");
    #100;
    low_ns = 200.0 + $urandom_range(0, 200) + $urandom_range(0, 999) / 1000.0;
    note($sformatf("rst_n low for %0.1f ns", low_ns));
    pulse_rst(low_ns);
    #30;
    repeat (20) begin
      test_clk = 1'b1;
      #25;
      test_clk = 1'b0;
      #25;
    end

    begin_step("back to functional mode");
    #25;
    scan_en = 1'b0;
    #100;
    test_mode = 1'b0;
    core_clock_on = 1;
    adc_clock_on = 1;
    u_ring.running = 1;
    u_sink.watching = 1;
    bring_up(300.0);
    read_many('{CONTROL, SAMPLE_COUNT, EVENT_COUNT});
    expect_value("CONTROL after test mode and rst_n", read_values[0], 32'h1);
    expect_value("SAMPLE_COUNT after test mode and rst_n", read_values[1], 32'h0);
    expect_value("EVENT_COUNT after test mode and rst_n", read_values[2], 32'h0);
  endtask

  // Test mode exit with rst_n low
  //
  // RTL has no scan chains, so each visit ends in a capture stretch that stands for a shift's
  // leftover state: rst_n over four edges clears the chip, a ring command starts a memory
  // access, and test_clk stops at a fixed edge after the command's load edge with the access's
  // enables set. The bench stays outside the design, so the edge counts come from the ring and
  // register latencies with every clock on test_clk.
  localparam logic [13:0] EXIT_ENTRY = TABLE + 14'h0141;
  localparam logic [31:0] EXIT_VALUE = 32'hCC68_EB60;
  localparam logic [13:0] EXIT_TUBE = TABLE + 14'h0100;
  localparam logic [31:0] STRAY_VALUE = 32'h0BAD_0BAD;
  localparam int EXIT_PERIODS = 3000;
  localparam int SECOND_VISIT_RANDOM = 200;
  localparam int RESET_EDGES = 4;
  localparam int LOAD_EDGES = 16;

  // Seven edges from the CONTROL write's load edge to the march's first access, then 512
  // through up(w0) and 643 into up(r0,w1), to the write of 1 at 0x141 (tube 1, entry 0x41).
  localparam int MARCH_STOP = 1162;

  // Five edges from a table write's load edge to the lookup stage, where the macro is enabled
  localparam int TABLE_STOP = 5;

  int scan_seed = 1;
  longint test_rises = 0;

  // One test_clk period; the inputs change 22 ns after the rise
  task automatic test_cycle(logic shift, logic ring_data, logic ring_frame_load, output logic ring_out);
    test_clk = 1'b1;
    test_rises++;
    #22;
    ring_out = ring_dout;
    scan_en = shift;
    u_ring.ring_din = ring_data;
    u_ring.ring_load = ring_frame_load;
    u_adc.adc_data = 16'($random(scan_seed));
    u_adc.adc_frame = 1'($random(scan_seed));
    u_adc.veto = 1'($random(scan_seed));
    ts_sync = 1'($random(scan_seed));
    u_sink.ready_level = 1'($random(scan_seed));
    #3;
    test_clk = 1'b0;
    #25;
  endtask

  // Random periods, scan_en high in seven of eight
  task automatic random_cycles(int count);
    logic ring_out;
    repeat (count)
      test_cycle($random(scan_seed) % 8 != 0, 1'($random(scan_seed)), 1'($random(scan_seed)), ring_out);
  endtask

  // Capture periods with the ring quiet
  task automatic quiet_cycles(int count);
    logic ring_out;
    repeat (count)
      test_cycle(1'b0, 1'b0, 1'b0, ring_out);
  endtask

  // rst_n low over four capture edges, which also clears the synchronous resets
  task automatic test_reset();
    #12.5;
    rst_n = 1'b0;
    #37.5;
    quiet_cycles(RESET_EDGES);
    #12.5;
    rst_n = 1'b1;
    #37.5;
  endtask

  // Shift a ring frame in on test_clk, then hold ring_load. The first load edge is one period
  // after the last bit. Every clock is test_clk here, so the response takes more load edges
  // than the four of functional mode.
  task automatic test_frame(logic [47:0] frame_in, int load_edges, output logic [47:0] frame_out);
    logic ring_out;
    for (int i = 47; i >= 0; i--)
      test_cycle(1'b0, frame_in[i], 1'b0, frame_out[i]);
    repeat (load_edges)
      test_cycle(1'b0, 1'b0, 1'b1, ring_out);
  endtask

  // Stop the functional clocks, then raise test_mode
  task automatic enter_test_mode();
    u_ring.flush();
    u_sink.watching = 0;
    core_clock_on = 0;
    adc_clock_on = 0;
    u_ring.running = 0;
    #400;
    test_mode = 1'b1;
    #100;
  endtask

  // Stop test_clk with scan_en high, leave test mode with rst_n low, start the clocks
  task automatic leave_test_mode(logic ring_frame_load);
    logic ring_out;
    bit first;
    test_cycle(1'b1, 1'b0, ring_frame_load, ring_out);
    #30;
    scan_en = 1'b0;
    #100;
    rst_n = 1'b0;
    #100;
    test_mode = 1'b0;
    u_ring.ring_din = 1'b0;
    u_ring.ring_load = 1'b0;
    u_adc.adc_data = '0;
    u_adc.adc_frame = 1'b0;
    u_adc.veto = 1'b0;
    ts_sync = 1'b0;
    u_sink.ready_level = 1'b1;
    #100;
    core_clock_on = 1;
    adc_clock_on = 1;
    u_ring.running = 1;
    #300;
    rst_n = 1'b1;
    u_sink.watching = 1;
    u_ring.align_after_reset(first);
  endtask

  // Read the loaded table words, then the control registers that rst_n clears
  task automatic check_tables(logic [13:0] addresses [$], logic [31:0] values [$], string after);
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("table word %h after %s", addresses[i], after), read_values[i], values[i]);
    read_many('{CONTROL, STATUS, MBIST_RESULT});
    expect_value($sformatf("CONTROL after %s", after), read_values[0], 32'h1);
    expect_value($sformatf("STATUS after %s", after), read_values[1], 32'h0);
    expect_value($sformatf("MBIST_RESULT after %s", after), read_values[2], 32'h0);
  endtask

  task automatic test_test_mode_exit();
    logic [13:0] addresses [$];
    logic [31:0] values [$];
    logic [47:0] response;
    longint first_rise;
    longint load_rise;
    int seed;
    watchdog_ns = 3.0e6;
    if ($value$plusargs("seed=%d", seed))
      scan_seed = seed;
    bring_up(300.0);

    begin_step("load tube 1 and word 0x141 of every table macro");
    for (int entry = 0; entry < 256; entry++)
      u_ring.write(EXIT_TUBE + 14'(entry), EXIT_TUBE + 14'(entry) == EXIT_ENTRY ? EXIT_VALUE : pattern(EXIT_TUBE + 14'(entry)));
    for (int tube = 3; tube < 8; tube += 2)
      u_ring.write(TABLE + 14'(256 * tube + 'h41), pattern(TABLE + 14'(256 * tube + 'h41)));
    addresses = '{EXIT_ENTRY, EXIT_ENTRY - 14'd1, EXIT_ENTRY + 14'd1, EXIT_TUBE, EXIT_TUBE + 14'd255,
                  TABLE + 14'h0341, TABLE + 14'h0541, TABLE + 14'h0741};
    foreach (addresses[i])
      values.push_back(addresses[i] == EXIT_ENTRY ? EXIT_VALUE : pattern(addresses[i]));
    read_many(addresses);
    foreach (addresses[i])
      expect_value($sformatf("table word %h as loaded", addresses[i]), read_values[i], values[i]);

    begin_step("functional clocks stopped, test mode");
    enter_test_mode();
    first_rise = test_rises;

    // Keep the visit at EXIT_PERIODS: the random part, the reset, three idle edges, the
    // CONTROL frame up to its first load edge, and the march.
    begin_step("random shift and capture");
    random_cycles(EXIT_PERIODS - RESET_EDGES - 3 - 50 - MARCH_STOP);

    begin_step("memory BIST started in capture");
    test_reset();
    quiet_cycles(3);
    test_frame({2'b10, CONTROL, 32'h5}, LOAD_EDGES, response);
    load_rise = test_rises - LOAD_EDGES + 2;
    test_frame({2'b01, STATUS, 32'h0}, LOAD_EDGES, response);
    if (response !== {2'b10, CONTROL, 32'h5})
      fail($sformatf("CONTROL write in test mode answered %h", response));
    test_frame(48'h0, 0, response);
    if (response !== {2'b01, STATUS, 32'h1})
      fail($sformatf("STATUS read in test mode answered %h, MBIST_BUSY alone expected", response));

    // stop on the write of 1 at 0x141, with BIST_EN and the enables set
    quiet_cycles(int'(load_rise + MARCH_STOP - test_rises) - 1);
    begin_step("test_clk stopped in the march, test mode left with rst_n low");
    leave_test_mode(1'b0);
    note($sformatf("test_clk stopped after %0d periods, %0d edges after the CONTROL write's load edge",
                   test_rises - first_rise, test_rises - load_rise));

    begin_step("tables after leaving a memory BIST run");
    check_tables(addresses, values, "a memory BIST run cut by test mode");

    begin_step("functional clocks stopped, test mode again");
    enter_test_mode();
    random_cycles(SECOND_VISIT_RANDOM);

    begin_step("table write stopped in the position pipeline");
    test_reset();
    quiet_cycles(3);
    test_frame({2'b10, EXIT_ENTRY + 14'd1, STRAY_VALUE}, TABLE_STOP + 1, response);
    load_rise = test_rises - TABLE_STOP + 1;
    begin_step("test_clk stopped in the table write, test mode left with rst_n low");
    leave_test_mode(1'b1);
    note($sformatf("test_clk stopped %0d edges after the table write's load edge", test_rises - load_rise));

    begin_step("tables after leaving a table write");
    check_tables(addresses, values, "a table write cut by test mode");
  endtask

  // SAMPLE_COUNT read back to back at a random phase, frames at the full rate
  task automatic test_sample_count();
    logic [31:0] value;
    logic [31:0] previous;
    int odd;
    watchdog_ns = 2.0e6;
    flat_frame = {16{12'hA5A}};
    bring_up(300.0);
    begin_step("SAMPLE_COUNT reads during frames");
    u_ring.write(CONTROL, 32'h0);
    u_ring.flush();
    for (int f = 0; f < 1400; f++)
      u_adc.push(flat_frame, 1'b0, -1, -1, 0.0);
    #2000;
    odd = 0;
    previous = 0;
    u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
    for (int i = 0; i < 40; i++) begin
      u_ring.pause_ns = $urandom_range(0, 159) + $urandom_range(0, 999) / 1000.0;
      u_ring.command({2'b01, SAMPLE_COUNT, 32'h0}, DONE_READ);
      value = u_ring.last_response[31:0];
      if (value % 16 != 0) begin
        odd++;
        fail($sformatf("SAMPLE_COUNT read %0d during frames, not a multiple of 16", value));
      end
      if (value < previous)
        fail($sformatf("SAMPLE_COUNT went back from %0d to %0d", previous, value));
      previous = value;
    end
    u_ring.flush();
    note($sformatf("40 reads, last %0d, %0d not whole frames", previous, odd));
    u_adc.wait_idle();
    read_register(SAMPLE_COUNT, value);
    expect_value("SAMPLE_COUNT after 1400 frames", value, 32'd22400);
  endtask

  // Test selection: one name, or several run in turn, separated by commas
  task automatic run_test(string name);
    test_start_ns = $realtime;
    case (name)
      "workload": test_workload();
      "ends", "pileup", "all_tubes", "veto_zero", "kl_max", "kl_min": test_case(name);
      "veto": test_veto();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "crossings": test_crossings();
      "mbist_regs": test_mbist_regs();
      "bist_core_reset": test_bist_core_reset();
      "bist_rst_n": test_bist_rst_n();
      "port_rst_n": test_port_rst_n();
      "scan_rst_n": test_scan_rst_n();
      "test_mode_exit": test_test_mode_exit();
      "sample_count": test_sample_count();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names;
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    note("start");
    names = test_name;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        run_test(names.substr(from, i - 1));
        from = i + 1;
      end
    end
    begin_step("end");
    finish_bench();
  end

endmodule
