// Shaper lane

module shaper_lane
  import juazeiro_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  input  config_t cfg,
  input  logic frame_valid,
  input  logic [CHANNELS_PER_LANE-1:0][SAMPLE_BITS-1:0] samples,
  input  logic [31:0] frame_time,
  input  logic frame_veto,
  input  bist_t bist,
  output logic sample_taken,
  output logic peak_valid,
  output peak_t peak,
  output logic [BANKS-1:0][15:0] bist_raw_data,
  output logic [BANKS-1:0][15:0] bist_diff_data
);

  localparam int SLOTS = CHANNELS_PER_LANE;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANK_SHIFT = $clog2(SLOTS / BANKS);
  localparam int START = (LANE / 2) * LANE_START_OFFSET;
  localparam int STEPS = START + SLOTS;
  localparam int STEP_BITS = $clog2(STEPS + 1);

  // cycles from slot issue to peak_valid
  localparam int LATENCY = 9;

  // Take the frame time when slot 0 of the frame reaches this stage. It is then at most 8 cycles
  // after frame_valid, and the frame's last slot leaves the detector before the next frame's slot 0
  // gets here, even at 8 slots and the minimum frame spacing.
  localparam int TIME_STAGE = 3;

  // M * e is summed as M * (e + 8192) + 8192 * (1023 - M), eleven rows that are never negative.
  // Their total stays below 2^24, and PRODUCT_OFFSET (-8192 * 1023) takes the constant off again.
  localparam int PRODUCT_ROWS = 11;
  localparam int PRODUCT_NODES = PRODUCT_ROWS - 2;
  localparam int PRODUCT_ENTRIES = PRODUCT_ROWS + 2 * PRODUCT_NODES;
  localparam logic [31:0] PRODUCT_OFFSET = 32'hFF80_2000;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ARMED = 2'd1,
    DONE = 2'd2
  } detector_t;

  // carry-save adder, three rows in and two out
  function automatic logic [31:0] save_sum(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic [31:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] save_carry(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic [31:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [STEP_BITS-1:0] schedule_step;
  logic issue_valid;
  logic slot_active;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [LATENCY-1:1] stage_valid;
  logic [SLOT_BITS-1:0] stage_slot [1:LATENCY-1];

  logic [7:0] sample_count;
  logic raw_filled;
  logic difference_filled;
  logic raw_ready;
  logic difference_ready;
  logic [6:0] raw_read_pointer;
  logic [6:0] difference_read_pointer;

  logic [BANKS-1:0] raw_pick;
  logic [BANKS-1:0] difference_pick;
  logic [BANKS-1:0][SAMPLE_BITS-1:0] raw_delayed;
  logic [SAMPLE_BITS-1:0] sample;
  logic [SAMPLE_BITS-1:0] raw_selected;
  logic [SAMPLE_BITS-1:0] delayed_sample;
  logic [BANKS-1:0][12:0] difference_delayed;
  logic [12:0] delayed_difference;
  logic [12:0] difference_next;
  logic [12:0] difference;
  logic [13:0] double_difference_next;
  logic [13:0] double_difference;
  logic [LATENCY-1:3] active;
  logic [4:3] first_sample;

  logic [SLOTS-1:0] first_sum_pick;
  logic [SLOTS-1:0] first_sum_write;
  logic [31:0] first_sum_bank [SLOTS];
  logic [31:0] first_sum_selected;
  logic [31:0] first_sum_next;
  logic [31:0] first_sum_4;

  logic [13:0] factor;
  logic [31:0] product_tree [PRODUCT_ENTRIES];
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [31:0] merge_sum;
  logic [31:0] merge_carry;
  logic [31:0] offset_sum;
  logic [31:0] offset_carry;
  logic [31:0] corrected_next;
  logic [31:0] corrected;

  logic [SLOTS-1:0] second_sum_pick;
  logic [SLOTS-1:0] second_sum_write;
  logic [31:0] second_sum_bank [SLOTS];
  logic [31:0] second_sum_selected;
  logic [31:0] second_sum_next;
  logic [31:0] second_sum_6;

  logic [SLOTS-1:0] baseline_pick;
  logic [31:0] baseline_bank [SLOTS];
  logic [31:0] baseline_read;
  logic [31:0] restored_next;
  logic [31:0] restored;
  logic [30:0] shifted;
  logic [15:0] amplitude_next;
  logic [15:0] amplitude;
  logic [27:0] baseline_step;

  logic time_capture;
  logic time_clk;
  logic [31:0] frame_time_held;
  logic frame_veto_held;

  logic [SLOTS-1:0] channel_pick;
  detector_t detector_state [SLOTS];
  logic [15:0] peak_amplitude [SLOTS];
  logic [31:0] peak_time [SLOTS];
  logic [SLOTS-1:0] peak_veto;
  detector_t state_now;
  logic [15:0] peak_now;
  logic [31:0] baseline_now;
  logic [31:0] baseline_next;
  logic above;
  logic rising;
  logic quiet;
  logic follow;
  logic store;
  logic emit;
  detector_t state_next;
  logic [SLOTS-1:0] baseline_write;
  logic [SLOTS-1:0] peak_write;

  logic [SLOT_BITS-1:0] peak_slot;

  // pace the slots after each frame
  // A frame taken before a core reset still counts all its samples, so that SAMPLE_COUNT moves by
  // whole frames. The schedule runs on in reset for that, but nothing is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_step <= '0;
    end else if (frame_valid && !core_reset) begin
      schedule_step <= STEP_BITS'(1);
    end else if (schedule_step == STEP_BITS'(STEPS)) begin
      schedule_step <= '0;
    end else if (schedule_step != '0) begin
      schedule_step <= schedule_step + 1'b1;
    end
  end

  // Count the lane's samples of a frame in the frame's first step, which is the same cycle in
  // every lane, so that SAMPLE_COUNT adds a whole frame at once when lanes start apart.
  assign sample_taken = schedule_step == STEP_BITS'(1);
  assign slot_active = schedule_step > STEP_BITS'(START);
  assign issue_valid = slot_active && !core_reset;
  assign issue_slot = SLOT_BITS'(schedule_step - STEP_BITS'(START + 1));

  // carry slot and valid down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], issue_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < LATENCY; stage++) begin
        stage_slot[stage] <= '0;
      end
    end else begin
      stage_slot[1] <= issue_slot;
      for (int stage = 2; stage < LATENCY; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  // count samples n of the frame in flight
  // The low seven bits keep running past 127 because they address the delay lines. Bit 7 sticks
  // once 128 is reached, which is all the warm-up rule needs of a count that holds at 255.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (core_reset) begin
      sample_count <= '0;
    end else if (stage_valid[3] && stage_slot[3] == SLOT_BITS'(SLOTS - 1)) begin
      sample_count[7] <= sample_count[7] | (&sample_count[6:0]);
      sample_count[6:0] <= sample_count[6:0] + 7'd1;
    end
  end

  // compare n with K and L a cycle late to keep the compare out of stages 0 and 2
  // The flags settle at least four cycles before the next frame is issued, and K and L change only
  // in core reset, so the flags are always current where they are used.
  assign raw_filled = sample_count[7] || (sample_count[6:0] >= cfg.shaper_k);
  assign difference_filled = sample_count[7] || (sample_count[6:0] >= cfg.shaper_l);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_ready <= 1'b0;
      difference_ready <= 1'b0;
    end else begin
      raw_ready <= raw_filled;
      difference_ready <= difference_filled;
    end
  end

  assign raw_read_pointer = sample_count[6:0] - cfg.shaper_k;
  assign difference_read_pointer = sample_count[6:0] - cfg.shaper_l;

  // delay lines, one raw and one difference macro a bank
  // Both lines are read in stage 0 and written later, the raw line in stage 2 where the sample is
  // used and the difference line in stage 3. The two ports of a macro then serve different
  // channels in one cycle, so their addresses never meet.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic raw_write;
    logic raw_read;
    logic [15:0] raw_read_data;
    logic difference_write;
    logic difference_read;
    logic [15:0] difference_read_data;

    assign raw_write = stage_valid[2] && (stage_slot[2] >> BANK_SHIFT) == bank;
    assign raw_read = issue_valid && (issue_slot >> BANK_SHIFT) == bank && raw_ready;

    sram_2p_512x16 u_raw_line (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .write_enable(raw_write),
      .write_address({stage_slot[2][BANK_SHIFT-1:0], sample_count[6:0]}),
      .write_data({{(16 - SAMPLE_BITS){1'b0}}, sample}),
      .read_enable(raw_read),
      .read_address({issue_slot[BANK_SHIFT-1:0], raw_read_pointer}),
      .read_data(raw_read_data),
      .bist(bist),
      .bist_read_data(bist_raw_data[bank])
    );

    assign difference_write = stage_valid[3] && (stage_slot[3] >> BANK_SHIFT) == bank;
    assign difference_read = issue_valid && (issue_slot >> BANK_SHIFT) == bank && difference_ready;

    sram_2p_512x16 u_difference_line (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .write_enable(difference_write),
      .write_address({stage_slot[3][BANK_SHIFT-1:0], sample_count[6:0]}),
      .write_data({{3{difference[12]}}, difference}),
      .read_enable(difference_read),
      .read_address({issue_slot[BANK_SHIFT-1:0], difference_read_pointer}),
      .read_data(difference_read_data),
      .bist(bist),
      .bist_read_data(bist_diff_data[bank])
    );

    // capture read data straight from the macros
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_delayed[bank] <= '0;
        difference_delayed[bank] <= '0;
      end else begin
        raw_delayed[bank] <= raw_read_data[SAMPLE_BITS-1:0];
        difference_delayed[bank] <= difference_read_data[12:0];
      end
    end
  end

  // pick the sample and the bank a cycle ahead
  // The difference pick also carries the warm-up rule, so stage 2 only masks and subtracts. The
  // samples input holds a frame from its frame_valid to the next one, which lets stage 1 read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      raw_pick <= '0;
      difference_pick <= '0;
    end else begin
      sample <= samples[stage_slot[1]];
      for (int bank = 0; bank < BANKS; bank++) begin
        raw_pick[bank] <= (int'(stage_slot[1]) >> BANK_SHIFT) == bank;
        difference_pick[bank] <= (int'(stage_slot[1]) >> BANK_SHIFT) == bank && difference_ready;
      end
    end
  end

  // select the delayed words of the slot's bank, dl = 0 while the lines warm up
  always_comb begin
    raw_selected = '0;
    delayed_difference = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      raw_selected = raw_selected | ({SAMPLE_BITS{raw_pick[bank]}} & raw_delayed[bank]);
      delayed_difference = delayed_difference | ({13{difference_pick[bank]}} & difference_delayed[bank]);
    end
  end

  // d = x - vk and e = x - vk - dl, with vk = x while the lines warm up
  assign delayed_sample = raw_ready ? raw_selected : sample;
  assign difference_next = {1'b0, sample} - {1'b0, delayed_sample};
  assign double_difference_next = {2'b0, sample} - {2'b0, delayed_sample} - {delayed_difference[12], delayed_difference};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      double_difference <= '0;
      active <= '0;
      first_sample <= '0;
    end else begin
      difference <= difference_next;
      double_difference <= double_difference_next;
      active <= {active[LATENCY-2:3], raw_ready && difference_ready};
      first_sample <= {first_sample[3], sample_count == '0};
    end
  end

  // pick the channel of each register bank a cycle ahead
  // No accumulator is picked on the first sample after a reset, so p and s restart from 0 without
  // a clear on their banks. The same first sample writes b = 0 and an idle detector.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum_pick <= '0;
      second_sum_pick <= '0;
      baseline_pick <= '0;
      channel_pick <= '0;
    end else if (core_reset) begin
      first_sum_pick <= '0;
      second_sum_pick <= '0;
      baseline_pick <= '0;
      channel_pick <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        first_sum_pick[slot] <= stage_valid[2] && stage_slot[2] == SLOT_BITS'(slot) && sample_count != '0;
        second_sum_pick[slot] <= stage_valid[4] && stage_slot[4] == SLOT_BITS'(slot) && !first_sample[4];
        baseline_pick[slot] <= stage_valid[5] && stage_slot[5] == SLOT_BITS'(slot);
        channel_pick[slot] <= stage_valid[7] && stage_slot[7] == SLOT_BITS'(slot);
      end
    end
  end

  // p = p + e, the first accumulate loop
  always_comb begin
    first_sum_selected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_sum_selected = first_sum_selected | ({32{first_sum_pick[slot]}} & first_sum_bank[slot]);
    end
  end

  prefix_adder #(
    .WIDTH(32)
  ) u_first_sum_adder (
    .a(first_sum_selected),
    .b({{18{double_difference[13]}}, double_difference}),
    .carry_in(1'b0),
    .sum(first_sum_next)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_first_sum
    logic gated_clk;
    logic [31:0] value;

    assign first_sum_write[slot] = stage_valid[3] && stage_slot[3] == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk(clk),
      .enable(first_sum_write[slot]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= first_sum_next;
      end
    end

    assign first_sum_bank[slot] = value;
  end

  // reduce the rows of M * (e + 8192) + 8192 * (1023 - M) to two
  assign factor = {~double_difference[13], double_difference[12:0]};

  for (genvar row = 0; row < 10; row++) begin : g_product_row
    assign product_tree[row] = cfg.shaper_m[row] ? (32'(factor) << row) : '0;
  end

  assign product_tree[10] = {9'd0, ~cfg.shaper_m, 13'd0};

  // Node j compresses entries 3j to 3j+2 and appends its two outputs, five levels for eleven rows.
  for (genvar node = 0; node < PRODUCT_NODES; node++) begin : g_product_node
    assign product_tree[PRODUCT_ROWS + 2 * node] = save_sum(
      product_tree[3 * node],
      product_tree[3 * node + 1],
      product_tree[3 * node + 2]
    );
    assign product_tree[PRODUCT_ROWS + 2 * node + 1] = save_carry(
      product_tree[3 * node],
      product_tree[3 * node + 1],
      product_tree[3 * node + 2]
    );
  end

  // r = p + M * e
  assign merge_sum = save_sum(first_sum_4, 32'(product_sum), 32'(product_carry));
  assign merge_carry = save_carry(first_sum_4, 32'(product_sum), 32'(product_carry));
  assign offset_sum = save_sum(merge_sum, merge_carry, PRODUCT_OFFSET);
  assign offset_carry = save_carry(merge_sum, merge_carry, PRODUCT_OFFSET);

  prefix_adder #(
    .WIDTH(32)
  ) u_corrected_adder (
    .a(offset_sum),
    .b(offset_carry),
    .carry_in(1'b0),
    .sum(corrected_next)
  );

  // s = s + r, the second accumulate loop
  always_comb begin
    second_sum_selected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      second_sum_selected = second_sum_selected | ({32{second_sum_pick[slot]}} & second_sum_bank[slot]);
    end
  end

  prefix_adder #(
    .WIDTH(32)
  ) u_second_sum_adder (
    .a(second_sum_selected),
    .b(corrected),
    .carry_in(1'b0),
    .sum(second_sum_next)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_second_sum
    logic gated_clk;
    logic [31:0] value;

    assign second_sum_write[slot] = stage_valid[5] && stage_slot[5] == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk(clk),
      .enable(second_sum_write[slot]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= second_sum_next;
      end
    end

    assign second_sum_bank[slot] = value;
  end

  // y = s - b
  always_comb begin
    baseline_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      baseline_read = baseline_read | ({32{baseline_pick[slot]}} & baseline_bank[slot]);
    end
  end

  prefix_adder #(
    .WIDTH(32)
  ) u_restored_adder (
    .a(second_sum_6),
    .b(~baseline_read),
    .carry_in(1'b1),
    .sum(restored_next)
  );

  // a = clamp(y >>> SHIFT, 0, 65535)
  assign shifted = 31'($signed(restored) >>> cfg.amp_shift);

  always_comb begin
    if (restored[31]) begin
      amplitude_next = '0;
    end else if (|shifted[30:16]) begin
      amplitude_next = '1;
    end else begin
      amplitude_next = shifted[15:0];
    end
  end

  // stage the shaper path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum_4 <= '0;
      product_sum <= '0;
      product_carry <= '0;
      corrected <= '0;
      second_sum_6 <= '0;
      restored <= '0;
      amplitude <= '0;
      baseline_step <= '0;
    end else begin
      first_sum_4 <= first_sum_next;
      product_sum <= product_tree[PRODUCT_ENTRIES-2][23:0];
      product_carry <= product_tree[PRODUCT_ENTRIES-1][23:0];
      corrected <= corrected_next;
      second_sum_6 <= second_sum_next;
      restored <= restored_next;
      amplitude <= amplitude_next;
      baseline_step <= active[7] ? restored[31:4] : '0;
    end
  end

  // hold the frame time and veto bit for the detector
  assign time_capture = stage_valid[TIME_STAGE] && stage_slot[TIME_STAGE] == '0;

  clock_gate u_time_gate (
    .clk(clk),
    .enable(time_capture),
    .test_enable(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_time_held <= '0;
      frame_veto_held <= 1'b0;
    end else begin
      frame_time_held <= frame_time;
      frame_veto_held <= frame_veto;
    end
  end

  // read the channel's detector and baseline
  always_comb begin
    state_now = IDLE;
    peak_now = '0;
    baseline_now = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      state_now = detector_t'(state_now | ({2{channel_pick[slot]}} & detector_state[slot]));
      peak_now = peak_now | ({16{channel_pick[slot]}} & peak_amplitude[slot]);
      baseline_now = baseline_now | ({32{channel_pick[slot] & active[LATENCY-1]}} & baseline_bank[slot]);
    end
  end

  // step the detector
  assign above = amplitude > cfg.threshold;
  assign rising = amplitude >= peak_now;
  assign quiet = amplitude <= {1'b0, cfg.threshold[15:1]};

  always_comb begin
    state_next = IDLE;
    store = 1'b0;
    emit = 1'b0;
    if (active[LATENCY-1]) begin
      case (state_now)
        IDLE: begin
          if (above) begin
            store = 1'b1;
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (rising) begin
            store = 1'b1;
            state_next = ARMED;
          end else begin
            emit = 1'b1;
            if (above) begin
              state_next = DONE;
            end
          end
        end
        DONE: begin
          if (above) begin
            state_next = DONE;
          end
        end
      endcase
    end
  end

  // b = b + (y >>> 4) while quiet, and b = 0 until the channel is active
  assign follow = !active[LATENCY-1] || (state_now == IDLE && quiet);

  prefix_adder #(
    .WIDTH(32)
  ) u_baseline_adder (
    .a(baseline_now),
    .b({{4{baseline_step[27]}}, baseline_step}),
    .carry_in(1'b0),
    .sum(baseline_next)
  );

  // write back the channel's baseline and detector
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_channel
    logic baseline_clk;
    logic peak_clk;
    logic [31:0] baseline;
    logic [15:0] amplitude_held;
    logic [31:0] time_held;
    logic veto_held;
    detector_t state;

    assign baseline_write[slot] = channel_pick[slot] && follow;
    assign peak_write[slot] = channel_pick[slot] && store;

    clock_gate u_baseline_gate (
      .clk(clk),
      .enable(baseline_write[slot]),
      .test_enable(scan_en),
      .gated_clk(baseline_clk)
    );

    always_ff @(posedge baseline_clk or negedge rst_n) begin
      if (!rst_n) begin
        baseline <= '0;
      end else begin
        baseline <= baseline_next;
      end
    end

    clock_gate u_peak_gate (
      .clk(clk),
      .enable(peak_write[slot]),
      .test_enable(scan_en),
      .gated_clk(peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_held <= '0;
        time_held <= '0;
        veto_held <= 1'b0;
      end else begin
        amplitude_held <= amplitude;
        time_held <= frame_time_held;
        veto_held <= frame_veto_held;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= IDLE;
      end else if (channel_pick[slot]) begin
        state <= state_next;
      end
    end

    assign baseline_bank[slot] = baseline;
    assign peak_amplitude[slot] = amplitude_held;
    assign peak_time[slot] = time_held;
    assign peak_veto[slot] = veto_held;
    assign detector_state[slot] = state;
  end

  // emit the peak
  // An emitting sample never stores, so the channel's peak registers still hold the emitted peak
  // in the cycle after and are read out directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else if (core_reset) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_slot <= '0;
    end else begin
      peak_slot <= stage_slot[LATENCY-1];
    end
  end

  assign peak.channel = 4'(LANE + LANES * peak_slot);
  assign peak.amplitude = peak_amplitude[peak_slot];
  assign peak.time_stamp = peak_time[peak_slot];
  assign peak.veto = peak_veto[peak_slot];

  // Properties are plain expressions without implication, so that Icarus reads them as well.

  // frames never overlap the slot schedule
  assert property (@(posedge clk) disable iff (!rst_n)
    !frame_valid || core_reset || schedule_step == '0);

  // count the clock edges since rst_n for the look-back checks
  // In test mode rst_n can come and go with no clock edge, and $past would then reach back
  // to before the reset, so each check waits until its look-back lies after it.
  logic history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 1'b0;
    end else begin
      history <= 1'b1;
    end
  end

  // a core reset lasts past the end of the schedule that it cuts
  assert property (@(posedge clk) disable iff (!rst_n)
    !history || !$past(core_reset) || core_reset || schedule_step == '0);

  // no channel is issued again while its previous sample is in the pipeline
  for (genvar stage = 1; stage < LATENCY; stage++) begin : g_revisit_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !issue_valid || !stage_valid[stage] || stage_slot[stage] != issue_slot);
  end

  // the frame time is replaced only once the previous frame has left the detector
  assert property (@(posedge clk) disable iff (!rst_n)
    !time_capture || stage_valid[LATENCY-1:TIME_STAGE+1] == '0);

  // the warm-up flags agree with the count wherever they are used
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid || stage_valid[2]) || (raw_ready == raw_filled && difference_ready == difference_filled));

  // the difference pick of stage 1 still agrees with the flag in stage 2
  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_valid[2] || (|difference_pick) == difference_ready);

  // the sample count stays at 128 or more until a reset
  assert property (@(posedge clk) disable iff (!rst_n)
    !history || !$past(sample_count[7]) || $past(core_reset) || sample_count[7]);

  // K and L are nonzero and change only in core reset
  assert property (@(posedge clk) disable iff (!rst_n)
    core_reset || (cfg.shaper_k != '0 && cfg.shaper_l != '0));

  assert property (@(posedge clk) disable iff (!rst_n)
    !history || core_reset || $past(core_reset) || ($stable(cfg.shaper_k) && $stable(cfg.shaper_l)));

endmodule
