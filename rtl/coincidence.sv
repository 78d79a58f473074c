// Coincidence and pile-up

module coincidence
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic [6:0] coinc_window,
  input  logic [LANES-1:0] peak_valid,
  input  peak_t [LANES-1:0] peaks,
  output logic pair_valid,
  output pair_t pair,
  output logic veto_drop
);

  // cycles from the peak that closes a pair to pair_valid or veto_drop
  localparam int LATENCY = 3;

  // share of PAIR_TO_ORDER_MAX that the position pipeline leaves to pairing
  localparam int LATENCY_LIMIT = 3;

  // index 0 is end A (even channel), index 1 end B
  localparam int SIDES = 2;

  // An end's last time and a candidate are forgotten at the second tick of
  // the age counter after they were written, 513 to 1024 cycles on. A peak
  // reaches this unit at most 37 cycles after its time, so an entry is kept
  // while it can pair or pile up (W + 37 cycles at most), and the signed
  // 32-bit differences below only ever span about a thousand cycles.
  localparam int AGE_BITS = 9;

  // Data registers carry no reset. Every use of their content is qualified
  // by a valid bit that both resets clear.

  // keep the state of each end of each tube
  logic last_valid [SIDES][TUBES];
  logic last_old [SIDES][TUBES];
  logic [31:0] last_time [SIDES][TUBES];
  logic candidate_valid [SIDES][TUBES];
  logic candidate_old [SIDES][TUBES];
  logic [15:0] candidate_amplitude [SIDES][TUBES];
  logic [31:0] candidate_time [SIDES][TUBES];
  logic candidate_pileup [SIDES][TUBES];
  logic candidate_veto [SIDES][TUBES];

  // count the age period
  logic [AGE_BITS-1:0] age_count;
  logic age_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + 1'b1;
    end
  end

  assign age_tick = &age_count;

  // sort the lanes' peaks by end
  logic arrive_any;
  logic [2:0] arrive_tube;
  logic [SIDES-1:0] arrive_valid;
  logic [SIDES-1:0][15:0] arrive_amplitude;
  logic [SIDES-1:0][31:0] arrive_time;
  logic [SIDES-1:0] arrive_veto;

  always_comb begin
    arrive_tube = '0;
    arrive_valid = '0;
    arrive_amplitude = '0;
    arrive_time = '0;
    arrive_veto = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (peak_valid[lane]) begin
        arrive_tube = arrive_tube | peaks[lane].channel[3:1];
      end
      for (int side = 0; side < SIDES; side++) begin
        if (peak_valid[lane] && int'(peaks[lane].channel[0]) == side) begin
          arrive_valid[side] = 1'b1;
          arrive_amplitude[side] = arrive_amplitude[side] | peaks[lane].amplitude;
          arrive_time[side] = arrive_time[side] | peaks[lane].time_stamp;
          arrive_veto[side] = arrive_veto[side] | peaks[lane].veto;
        end
      end
    end
  end

  assign arrive_any = |peak_valid;

  // register the arrivals
  logic entry_valid;
  logic [2:0] entry_tube;
  logic [SIDES-1:0] entry_side;
  logic [SIDES-1:0][15:0] entry_amplitude;
  logic [SIDES-1:0][31:0] entry_time;
  logic [SIDES-1:0] entry_veto;

  always_ff @(posedge clk) begin
    entry_tube <= arrive_tube;
    entry_side <= arrive_valid;
    entry_amplitude <= arrive_amplitude;
    entry_time <= arrive_time;
    entry_veto <= arrive_veto;
  end

  // read the tube's times
  logic [SIDES-1:0] seen_valid;
  logic [SIDES-1:0][31:0] seen_time;
  logic [SIDES-1:0] waiting_valid;
  logic [SIDES-1:0][31:0] waiting_time;

  for (genvar side = 0; side < SIDES; side++) begin : g_read_times
    assign seen_valid[side] = last_valid[side][entry_tube];
    assign seen_time[side] = last_time[side][entry_tube];
    assign waiting_valid[side] = candidate_valid[side][entry_tube];
    assign waiting_time[side] = candidate_time[side][entry_tube];
  end

  // measure the time since the last peak of each end
  logic [SIDES-1:0][31:0] since_last;
  logic [SIDES-1:0] since_small;
  logic [SIDES-1:0][6:0] since_low;

  for (genvar side = 0; side < SIDES; side++) begin : g_since_last
    assign since_last[side] = entry_time[side] - seen_time[side];
    assign since_small[side] = since_last[side][31:7] == '0;
    assign since_low[side] = since_last[side][6:0];
  end

  // Compare end A's time with end B's. A missing end is stood in for by its
  // candidate, which covers rule 2 and both cases of rule 3 with one compare.
  logic [SIDES-1:0][31:0] side_time;
  logic [31:0] separation;
  logic partner;
  logic [31:0] earlier_time;

  for (genvar side = 0; side < SIDES; side++) begin : g_side_time
    assign side_time[side] = entry_side[side] ? entry_time[side] : waiting_time[side];
  end

  assign separation = side_time[0] - side_time[1];
  assign partner = (entry_side[0] || waiting_valid[0]) && (entry_side[1] || waiting_valid[1]);
  assign earlier_time = separation[31] ? side_time[0] : side_time[1];

  // Register each difference as its low seven bits and whether the bits above
  // are all zero or all one. The window compare then fits the next cycle.
  logic decide_valid;
  logic [2:0] decide_tube;
  logic [SIDES-1:0] decide_side;
  logic [SIDES-1:0][15:0] decide_amplitude;
  logic [SIDES-1:0] decide_veto;
  logic [SIDES-1:0] decide_seen;
  logic [SIDES-1:0] decide_since_small;
  logic [SIDES-1:0][6:0] decide_since_low;
  logic decide_partner;
  logic decide_separation_small_positive;
  logic decide_separation_small_negative;
  logic [6:0] decide_separation_low;
  logic [31:0] decide_time;

  always_ff @(posedge clk) begin
    decide_tube <= entry_tube;
    decide_side <= entry_side;
    decide_amplitude <= entry_amplitude;
    decide_veto <= entry_veto;
    decide_seen <= entry_side & seen_valid;
    decide_since_small <= since_small;
    decide_since_low <= since_low;
    decide_partner <= partner;
    decide_separation_small_positive <= separation[31:7] == '0;
    decide_separation_small_negative <= &separation[31:7];
    decide_separation_low <= separation[6:0];
    decide_time <= earlier_time;
  end

  // flag a peak at most W after the last one of its end
  logic [SIDES-1:0] piled;

  for (genvar side = 0; side < SIDES; side++) begin : g_pileup
    assign piled[side] = decide_seen[side] && decide_since_small[side] && decide_since_low[side] <= coinc_window;
  end

  // pair when the two times differ by at most W
  logic near;
  logic close;

  assign near = (decide_separation_small_positive && decide_separation_low <= coinc_window) || (decide_separation_small_negative && {1'b0, decide_separation_low} + {1'b0, coinc_window} >= 8'd128);
  assign close = decide_partner && near;

  // read the tube's candidates
  logic [SIDES-1:0][15:0] held_amplitude;
  logic [SIDES-1:0] held_pileup;
  logic [SIDES-1:0] held_veto;

  for (genvar side = 0; side < SIDES; side++) begin : g_read_candidates
    assign held_amplitude[side] = candidate_amplitude[side][decide_tube];
    assign held_pileup[side] = candidate_pileup[side][decide_tube];
    assign held_veto[side] = candidate_veto[side][decide_tube];
  end

  // form the pair from new peaks and candidates
  logic closing;
  logic [SIDES-1:0][15:0] pair_amplitude;
  logic [SIDES-1:0] pair_pileup;
  logic [SIDES-1:0] pair_veto;

  assign closing = decide_valid && close;

  for (genvar side = 0; side < SIDES; side++) begin : g_pair
    assign pair_amplitude[side] = decide_side[side] ? decide_amplitude[side] : held_amplitude[side];
    assign pair_pileup[side] = decide_side[side] ? piled[side] : held_pileup[side];
    assign pair_veto[side] = decide_side[side] ? decide_veto[side] : held_veto[side];
  end

  always_ff @(posedge clk) begin
    pair.tube <= decide_tube;
    pair.amplitude_a <= pair_amplitude[0];
    pair.amplitude_b <= pair_amplitude[1];
    pair.time_stamp <= decide_time;
    pair.pileup <= |pair_pileup;
  end

  // advance the stage valids and pulse the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      decide_valid <= 1'b0;
      pair_valid <= 1'b0;
      veto_drop <= 1'b0;
    end else if (core_reset) begin
      entry_valid <= 1'b0;
      decide_valid <= 1'b0;
      pair_valid <= 1'b0;
      veto_drop <= 1'b0;
    end else begin
      entry_valid <= arrive_any;
      decide_valid <= entry_valid;
      pair_valid <= closing && !(|pair_veto);
      veto_drop <= closing && (|pair_veto);
    end
  end

  // use up the partner's candidate, or replace the own one
  logic [SIDES-1:0] use_up;
  logic [SIDES-1:0] replace;

  for (genvar side = 0; side < SIDES; side++) begin : g_update
    assign use_up[side] = closing && !decide_side[side];
    assign replace[side] = decide_valid && !close && decide_side[side];
  end

  // update the state of each end of each tube
  for (genvar side = 0; side < SIDES; side++) begin : g_state_side
    for (genvar tube = 0; tube < TUBES; tube++) begin : g_state_tube
      logic record;
      logic take;
      logic drop;

      assign record = entry_valid && entry_side[side] && entry_tube == 3'(tube);
      assign take = replace[side] && decide_tube == 3'(tube);
      assign drop = use_up[side] && decide_tube == 3'(tube);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last_valid[side][tube] <= 1'b0;
          candidate_valid[side][tube] <= 1'b0;
        end else if (core_reset) begin
          last_valid[side][tube] <= 1'b0;
          candidate_valid[side][tube] <= 1'b0;
        end else begin
          if (age_tick && last_old[side][tube]) begin
            last_valid[side][tube] <= 1'b0;
          end
          if (age_tick && candidate_old[side][tube]) begin
            candidate_valid[side][tube] <= 1'b0;
          end
          if (record) begin
            last_valid[side][tube] <= 1'b1;
          end
          if (drop) begin
            candidate_valid[side][tube] <= 1'b0;
          end
          if (take) begin
            candidate_valid[side][tube] <= 1'b1;
          end
        end
      end

      // The candidate's time is copied from the end's last time, which took
      // this peak's time one cycle earlier. That saves a stage of time
      // registers and relies on a tube never arriving in consecutive cycles.
      always_ff @(posedge clk) begin
        if (age_tick) begin
          last_old[side][tube] <= 1'b1;
          candidate_old[side][tube] <= 1'b1;
        end
        if (record) begin
          last_time[side][tube] <= entry_time[side];
          last_old[side][tube] <= 1'b0;
        end
        if (take) begin
          candidate_old[side][tube] <= 1'b0;
          candidate_amplitude[side][tube] <= decide_amplitude[side];
          candidate_time[side][tube] <= last_time[side][tube];
          candidate_pileup[side][tube] <= piled[side];
          candidate_veto[side][tube] <= decide_veto[side];
        end
      end
    end
  end

  // check that all peaks of a cycle come from one tube, at most one from each end
  for (genvar first = 0; first < LANES; first++) begin : g_check_first
    for (genvar second = first + 1; second < LANES; second++) begin : g_check_second
      assert property (@(posedge clk)
        !rst_n || !(peak_valid[first] && peak_valid[second]) || (peaks[first].channel[3:1] == peaks[second].channel[3:1] && peaks[first].channel[0] != peaks[second].channel[0]));
    end
  end

  // check that a tube never arrives in consecutive cycles, since its state
  // is read a cycle before it is written
  assert property (@(posedge clk)
    !rst_n || !(entry_valid && decide_valid) || entry_tube != decide_tube);

  // check that the peaks of an end come in time order
  for (genvar side = 0; side < SIDES; side++) begin : g_check_order
    assert property (@(posedge clk)
      !rst_n || !(entry_valid && entry_side[side] && seen_valid[side]) || !since_last[side][31]);
  end

  // The checks below compare with history registers that rst_n clears, in
  // place of $past, because in test mode rst_n can come and go with no clock
  // edge.
  logic [LATENCY-1:0] arrive_history;
  logic entry_expected;
  logic decide_expected;
  logic output_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_history <= '0;
      entry_expected <= 1'b0;
      decide_expected <= 1'b0;
      output_expected <= 1'b0;
    end else begin
      arrive_history <= {arrive_history[LATENCY-2:0], arrive_any};
      entry_expected <= arrive_any && !core_reset;
      decide_expected <= entry_valid && !core_reset;
      output_expected <= closing && !core_reset;
    end
  end

  // check the fixed latency from the closing peak, unless core_reset intervened
  assert property (@(posedge clk)
    !rst_n || !(pair_valid || veto_drop) || arrive_history[LATENCY-1]);

  for (genvar back = 1; back <= LATENCY; back++) begin : g_check_reset
    assert property (@(posedge clk)
      !rst_n || !$past(core_reset, back) || !(pair_valid || veto_drop));
  end

  assert property (@(posedge clk)
    !rst_n || entry_valid == entry_expected);

  assert property (@(posedge clk)
    !rst_n || decide_valid == decide_expected);

  assert property (@(posedge clk)
    !rst_n || (pair_valid || veto_drop) == output_expected);

  // stay inside the pairing share of the latency budget
  assert property (@(posedge clk)
    LATENCY <= LATENCY_LIMIT);

endmodule
