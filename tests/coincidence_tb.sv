// Coincidence unit bench

`timescale 1ns/1ps

module coincidence_tb;
  import juazeiro_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_reset = 1'b1;
  logic [6:0] coinc_window = 7'd29;
  logic [LANES-1:0] peak_valid = '0;
  peak_t [LANES-1:0] peaks = '0;
  logic pair_valid;
  pair_t pair;
  logic veto_drop;

  coincidence dut (.*);

  // run the clock while allowed
  bit clock_run = 1'b1;

  always begin
    #4.1665;
    if (clock_run) clk = ~clk;
  end

  // expected outputs in order
  typedef struct {
    bit veto;
    logic [2:0] tube;
    logic [15:0] amplitude_a;
    logic [15:0] amplitude_b;
    logic [31:0] time_stamp;
    bit pileup;
  } expect_t;

  expect_t expected [$];
  int errors = 0;
  int pairs_seen = 0;
  int vetoes_seen = 0;
  int piled_seen = 0;

  // reference state, with unwrapped 64-bit times
  bit last_valid [2][8];
  longint last_time [2][8];
  bit candidate_valid [2][8];
  longint candidate_time [2][8];
  logic [15:0] candidate_amplitude [2][8];
  bit candidate_pileup [2][8];
  bit candidate_veto [2][8];

  // time of the current cycle, unwrapped
  longint now = 0;
  int cycle = 0;

  function automatic longint distance(longint a, longint b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic void clear_reference();
    for (int side = 0; side < 2; side++) begin
      for (int tube = 0; tube < 8; tube++) begin
        last_valid[side][tube] = 0;
        candidate_valid[side][tube] = 0;
      end
    end
    expected.delete();
  endfunction

  function automatic void push_pair(int tube, longint time_a, logic [15:0] amplitude_a, bit pile_a, bit veto_a,
                                    longint time_b, logic [15:0] amplitude_b, bit pile_b, bit veto_b);
    expect_t entry;
    entry.veto = veto_a || veto_b;
    entry.tube = 3'(tube);
    entry.amplitude_a = amplitude_a;
    entry.amplitude_b = amplitude_b;
    entry.time_stamp = 32'(time_a < time_b ? time_a : time_b);
    entry.pileup = pile_a || pile_b;
    expected.push_back(entry);
  endfunction

  // apply the interface rules to the peaks of one tube in one cycle
  function automatic void reference(int tube, bit [1:0] ends, longint times [2], logic [15:0] amplitudes [2], bit vetoes [2]);
    bit pile [2];
    int window = int'(coinc_window);
    for (int side = 0; side < 2; side++) begin
      if (ends[side]) begin
        pile[side] = last_valid[side][tube] && times[side] - last_time[side][tube] <= window;
        last_valid[side][tube] = 1;
        last_time[side][tube] = times[side];
      end
    end
    if (ends == 2'b11) begin
      if (distance(times[0], times[1]) <= window) begin
        push_pair(tube, times[0], amplitudes[0], pile[0], vetoes[0], times[1], amplitudes[1], pile[1], vetoes[1]);
      end else begin
        for (int side = 0; side < 2; side++) begin
          candidate_valid[side][tube] = 1;
          candidate_time[side][tube] = times[side];
          candidate_amplitude[side][tube] = amplitudes[side];
          candidate_pileup[side][tube] = pile[side];
          candidate_veto[side][tube] = vetoes[side];
        end
      end
    end else begin
      int side = ends[1] ? 1 : 0;
      int other = 1 - side;
      if (candidate_valid[other][tube] && distance(times[side], candidate_time[other][tube]) <= window) begin
        candidate_valid[other][tube] = 0;
        if (side == 0) begin
          push_pair(tube, times[0], amplitudes[0], pile[0], vetoes[0], candidate_time[1][tube],
                    candidate_amplitude[1][tube], candidate_pileup[1][tube], candidate_veto[1][tube]);
        end else begin
          push_pair(tube, candidate_time[0][tube], candidate_amplitude[0][tube], candidate_pileup[0][tube],
                    candidate_veto[0][tube], times[1], amplitudes[1], pile[1], vetoes[1]);
        end
      end else begin
        candidate_valid[side][tube] = 1;
        candidate_time[side][tube] = times[side];
        candidate_amplitude[side][tube] = amplitudes[side];
        candidate_pileup[side][tube] = pile[side];
        candidate_veto[side][tube] = vetoes[side];
      end
    end
  endfunction

  // count cycles and time
  always @(posedge clk) begin
    cycle++;
    now++;
  end

  // compare every output with the reference
  always @(negedge clk) begin
    if (rst_n && (pair_valid || veto_drop)) begin
      if (pair_valid && veto_drop) begin
        $display("ERROR cycle %0d: pair_valid and veto_drop together", cycle);
        errors++;
      end else if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected %s tube %0d time %08x pile-up %0d", cycle,
                 pair_valid ? "pair" : "veto drop", pair.tube, pair.time_stamp, pair.pileup);
        errors++;
      end else begin
        expect_t want;
        want = expected.pop_front();
        if (want.veto != veto_drop) begin
          $display("ERROR cycle %0d: veto drop %0d, expected %0d (tube %0d)", cycle, veto_drop, want.veto, want.tube);
          errors++;
        end else if (pair_valid && (pair.tube != want.tube || pair.amplitude_a != want.amplitude_a
                     || pair.amplitude_b != want.amplitude_b || pair.time_stamp != want.time_stamp
                     || pair.pileup != want.pileup)) begin
          $display("ERROR cycle %0d: pair tube %0d a %04x b %04x time %08x pile-up %0d, expected tube %0d a %04x b %04x time %08x pile-up %0d",
                   cycle, pair.tube, pair.amplitude_a, pair.amplitude_b, pair.time_stamp, pair.pileup,
                   want.tube, want.amplitude_a, want.amplitude_b, want.time_stamp, want.pileup);
          errors++;
        end
        if (pair_valid) begin
          pairs_seen++;
          if (pair.pileup) piled_seen++;
        end else begin
          vetoes_seen++;
        end
      end
    end
  end

  // drive one cycle of peaks, at the falling edge
  task automatic deliver(int tube, bit [1:0] ends, longint times [2], logic [15:0] amplitudes [2], bit vetoes [2]);
    @(negedge clk);
    peak_valid = '0;
    peaks = '0;
    for (int side = 0; side < 2; side++) begin
      if (ends[side]) begin
        peak_valid[side] = 1'b1;
        peaks[side].channel = 4'(2 * tube + side);
        peaks[side].amplitude = amplitudes[side];
        peaks[side].time_stamp = 32'(times[side]);
        peaks[side].veto = vetoes[side];
      end
    end
    reference(tube, ends, times, amplitudes, vetoes);
    @(negedge clk);
    peak_valid = '0;
    peaks = '0;
  endtask

  task automatic idle(longint cycles);
    for (longint count = 0; count < cycles; count++) begin
      @(negedge clk);
    end
  endtask

  // Let a quiet span pass. Past 2000 cycles nothing in the unit changes any
  // more, so the rest of a long span is added to the time at once.
  task automatic quiet(longint span);
    if (span <= 2000) begin
      idle(span);
    end else begin
      idle(2000);
      now += span - 2000;
    end
  endtask

  task automatic wait_drained();
    idle(8);
    if (expected.size() != 0) begin
      $display("ERROR: %0d expected outputs never came", expected.size());
      errors += expected.size();
      expected.delete();
    end
  endtask

  task automatic start();
    rst_n = 1'b0;
    core_reset = 1'b1;
    clear_reference();
    idle(3);
    rst_n = 1'b1;
    idle(2);
    core_reset = 1'b0;
    idle(2);
  endtask

  // item cases at W = 29
  task automatic wrap_cases();
    longint times [2];
    logic [15:0] amplitudes [2] = '{16'h0400, 16'h0300};
    bit vetoes [2] = '{0, 0};
    longint start_time;

    coinc_window = 7'd29;
    start();

    // set the time so that the first peak is at 0x100 after 20 cycles of latency
    @(negedge clk);
    now = 64'h100 + 20;

    $display("case 1: tube 0, both ends at 0x00000100");
    times = '{now - 20, now - 20};
    deliver(0, 2'b11, times, amplitudes, vetoes);

    $display("case 3 (start): tube 1, end A alone at 0x00000200");
    idle(64'h200 + 20 - now);
    times = '{now - 20, 0};
    deliver(1, 2'b01, times, amplitudes, vetoes);
    start_time = times[0];
    wait_drained();

    $display("case 2: tube 0, both ends at 0x800004E8, 2^31 + 1000 cycles after the last");
    quiet(64'h800004E8 + 20 - now);
    times = '{now - 20, now - 20};
    deliver(0, 2'b11, times, amplitudes, vetoes);
    wait_drained();

    $display("case 3: tube 1, end B alone at 0x00000205, 2^32 + 5 cycles after end A");
    quiet(64'h1_00000205 + 20 - now);
    times = '{0, now - 20};
    deliver(1, 2'b10, times, amplitudes, vetoes);
    wait_drained();
    $display("quiet spans passed: %0d cycles from the tube 1 end A peak", times[1] - start_time);
  endtask

  // random traffic against the reference, with quiet spans that cross the wrap
  task automatic random_traffic(int steps);
    int previous_tube = -1;
    longint channel_time [2][8];
    for (int side = 0; side < 2; side++) begin
      for (int tube = 0; tube < 8; tube++) begin
        channel_time[side][tube] = -1000000;
      end
    end

    start();
    @(negedge clk);
    now = 64'hFFFF_F000 + longint'($urandom_range(0, 4095));

    for (int step = 0; step < steps; step++) begin
      int tube;
      bit [1:0] ends;
      longint times [2];
      logic [15:0] amplitudes [2];
      bit vetoes [2];
      int choice = int'($urandom_range(0, 999));

      // change the window now and then
      if (choice < 2) begin
        idle(4);
        coinc_window = 7'($urandom_range(0, 127));
      end

      // leave a gap: none, short, near the window, or long
      if (choice < 8) begin
        longint span;
        case ($urandom_range(0, 3))
          0: span = 64'h8000_0000 + longint'($urandom_range(0, 4000));
          1: span = 64'h1_0000_0000 + longint'($urandom_range(0, 4000)) - 2000;
          2: span = 64'h8000_0000 - longint'($urandom_range(0, 4000));
          default: span = longint'($urandom) * longint'($urandom_range(1, 7));
        endcase
        quiet(span);
      end else if (choice < 150) begin
        idle(longint'($urandom_range(1, 200)));
      end else if (choice < 400) begin
        idle(longint'($urandom_range(1, 30)));
      end

      // pick a tube that did not arrive in the previous cycle
      do begin
        tube = int'($urandom_range(0, 7));
      end while (tube == previous_tube);
      previous_tube = tube;
      ends = 2'($urandom_range(1, 3));

      // stamp each peak 9 to 37 cycles before it arrives, in time order per channel
      for (int side = 0; side < 2; side++) begin
        times[side] = 0;
        amplitudes[side] = 16'($urandom);
        vetoes[side] = $urandom_range(0, 19) == 0;
        if (ends[side]) begin
          times[side] = now + 1 - longint'($urandom_range(9, 37));
          if (times[side] <= channel_time[side][tube]) begin
            times[side] = channel_time[side][tube] + 1;
          end
          channel_time[side][tube] = times[side];
        end
      end
      deliver(tube, ends, times, amplitudes, vetoes);
    end
    wait_drained();
  endtask

  // rst_n with the clock stopped, right after cycles with arrivals
  task automatic reset_without_edge();
    longint times [2];
    logic [15:0] amplitudes [2] = '{16'h0100, 16'h0200};
    bit vetoes [2] = '{0, 0};

    start();
    for (int round = 0; round < 3; round++) begin
      for (int tube = 0; tube < 8; tube++) begin
        times = '{now - 12, now - 12};
        deliver(tube, 2'b11, times, amplitudes, vetoes);
      end

      // Stop the clock low with a peak taken at the last edge and pairs in
      // flight, then pulse rst_n.
      @(negedge clk);
      peak_valid = 2'b11;
      peaks[0].channel = 4'd0;
      peaks[1].channel = 4'd1;
      peaks[0].time_stamp = 32'(now - 12);
      peaks[1].time_stamp = 32'(now - 12);
      @(negedge clk);
      clock_run = 1'b0;
      peak_valid = '0;
      #20;
      rst_n = 1'b0;
      #(200 + 50 * round);
      rst_n = 1'b1;
      clear_reference();
      #30;
      clock_run = 1'b1;
      idle(10);
      if (pair_valid || veto_drop) begin
        $display("ERROR: output after rst_n");
        errors++;
      end
      $display("reset round %0d: rst_n pulsed with the clock stopped", round);
      core_reset = 1'b1;
      idle(2);
      core_reset = 1'b0;
      idle(2);
    end
    wait_drained();
  endtask

  initial begin
    string test;
    int steps;
    if (!$value$plusargs("test=%s", test)) test = "wrap";
    if (!$value$plusargs("steps=%d", steps)) steps = 20000;
    $display("coincidence unit test %s", test);
    case (test)
      "wrap": wrap_cases();
      "random": random_traffic(steps);
      "reset": reset_without_edge();
      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
      end
    endcase
    $display("pairs %0d (piled up %0d), veto drops %0d, errors %0d", pairs_seen, piled_seen, vetoes_seen, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
