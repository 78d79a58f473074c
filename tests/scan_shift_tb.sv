// Scan shift through all chains

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 200;
  localparam int MAX_CYCLES = 20000;
  localparam realtime PERIOD_NS = 50.0;
  localparam realtime INPUT_DELAY_NS = 10.0;
  localparam realtime SAMPLE_NS = 40.0;
  localparam realtime CORE_PERIOD_NS = 8.333;

  logic test_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] adc_data = '0;

  wire busy;
  wire [7:0] evt_data;
  wire evt_valid;
  wire evt_clk;
  wire ring_dout;

  juazeiro_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .veto(1'b0),
    .ts_sync(1'b0),
    .busy(busy),
    .adc_data(adc_data),
    .adc_clk(1'b0),
    .adc_frame(1'b0),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_clk(evt_clk),
    .evt_ready(1'b1),
    .ring_clk(1'b0),
    .ring_din(1'b0),
    .ring_load(1'b0),
    .ring_dout(ring_dout),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // SRAM enable and clock pins, and clock mux outputs, of the netlist, written by the script
  `include "sram_pins.svh"
  `include "clock_roots.svh"

  bit watching = 1'b0;
  logic [SRAM_PINS-1:0] pin_last;
  int pin_edges [SRAM_PINS];
  realtime pin_asserted [SRAM_PINS];
  realtime pin_unknown [SRAM_PINS];

  // note each pin that changes, goes unknown or has an enable asserted
  task automatic check_pins(bit count_edges);
    for (int pin = 0; pin < SRAM_PINS; pin++) begin
      if (count_edges && sram_pin[pin] !== pin_last[pin])
        pin_edges[pin]++;
      if ($isunknown(sram_pin[pin]) && pin_unknown[pin] < 0)
        pin_unknown[pin] = $realtime;
      if (!SRAM_CLOCK[pin] && sram_pin[pin] === 1'b1 && pin_asserted[pin] < 0)
        pin_asserted[pin] = $realtime;
    end
    pin_last = sram_pin;
  endtask

  always @(sram_pin)
    if (watching)
      check_pins(1);

  // count each clock root's rising edges and its pulse widths while scan_en changes
  localparam realtime MIN_PULSE_NS = 15.0;
  bit select_watch = 1'b0;
  int select_faults = 0;
  int root_edges [CLOCK_ROOTS];
  realtime root_rose [CLOCK_ROOTS];
  realtime root_fell [CLOCK_ROOTS];

  for (genvar root = 0; root < CLOCK_ROOTS; root++) begin : g_root_watch
    always @(clock_root[root]) begin
      if (select_watch) begin
        if (clock_root[root] === 1'b1) begin
          root_edges[root]++;
          if ($realtime - root_fell[root] < MIN_PULSE_NS) begin
            select_faults++;
            $display("scan_shift: %s low for %0.2f ns before %0.2f ns", clock_root_name(root),
                     $realtime - root_fell[root], $realtime);
          end
          root_rose[root] = $realtime;
        end else if (clock_root[root] === 1'b0) begin
          if ($realtime - root_rose[root] < MIN_PULSE_NS) begin
            select_faults++;
            $display("scan_shift: %s high for %0.2f ns before %0.2f ns", clock_root_name(root),
                     $realtime - root_rose[root], $realtime);
          end
          root_fell[root] = $realtime;
        end else begin
          select_faults++;
          $display("scan_shift: %s unknown at %0.2f ns", clock_root_name(root), $realtime);
        end
      end
    end
  end

  // one test_clk period with scan_en set at an offset after the rising edge, then one rising edge a root
  task automatic select_period(realtime offset, logic value);
    for (int root = 0; root < CLOCK_ROOTS; root++)
      root_edges[root] = 0;
    fork
      begin
        #(offset);
        scan_en = value;
      end
    join_none
    test_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    test_clk = 1'b0;
    #(PERIOD_NS / 2.0);
    for (int root = 0; root < CLOCK_ROOTS; root++) begin
      if (root_edges[root] != 1) begin
        select_faults++;
        $display("scan_shift: %s rose %0d times in the period before %0.2f ns", clock_root_name(root),
                 root_edges[root], $realtime);
      end
    end
  endtask

  // count SRAM memory, write and read enables that are set or unknown while rst_n holds the chip after test mode
  bit exit_watch = 1'b0;
  int exit_faults = 0;

  task automatic check_exit_pins();
    for (int pin = 0; pin < SRAM_PINS; pin++) begin
      if (!SRAM_CLOCK[pin] && !SRAM_BIST_EN[pin] && sram_pin[pin] !== 1'b0) begin
        exit_faults++;
        $display("scan_shift: after test mode, %s is %b at %0.2f ns with rst_n low", sram_pin_name(pin),
                 sram_pin[pin], $realtime);
      end
    end
  endtask

  always @(sram_pin)
    if (exit_watch)
      check_exit_pins();

  int chain_length [CHAINS];
  int cycles;
  int seed = 1;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Find the shift depth that reproduces the whole pattern, -1 if none
  // Icarus 13 crashes on a variable declared with an initial value inside this loop, so
  // the variables are declared at the top.
  function automatic int measured_depth(int chain);
    int depth;
    int cycle;
    bit match;
    for (depth = 1; depth < cycles - EXTRA_CYCLES / 2; depth++) begin
      match = 1;
      for (cycle = depth; cycle < cycles && match; cycle++)
        if (seen[cycle][chain] !== pattern[cycle-depth][chain])
          match = 0;
      if (match)
        return depth;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;
    int length;
    int sram_faults;

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain%0d=%%d", chain), length)) begin
        chain_length[chain] = length;
      end else begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("RESULT failed=%0d", CHAINS);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("RESULT failed=%0d", CHAINS);
      $finish;
    end
    $display("scan_shift: test_mode=1 scan_en=1, %0d shift cycles at %0.0f ns, seed %0d", cycles, PERIOD_NS, seed);
    for (int cycle = 0; cycle < cycles; cycle++)
      pattern[cycle] = $random(seed);

    // Hold test_mode and scan_en one period with test_clk low before the first shift
    // edge, as a tester applies them. The clock-stop latches of the SRAM wrappers
    // load while the clock is low and are unknown in the simulation until then.
    #(PERIOD_NS);

    // watch the SRAM pins from the first shift edge
    for (int pin = 0; pin < SRAM_PINS; pin++) begin
      pin_edges[pin] = 0;
      pin_asserted[pin] = -1.0;
      pin_unknown[pin] = -1.0;
    end
    check_pins(0);
    watching = 1'b1;
    $display("scan_shift: watching %0d enable and clock pins of the SRAMs from %0.0f ns", SRAM_PINS, $realtime);

    // shift: scan-in 10 ns after each rising edge, scan-out read 10 ns before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      test_clk = 1'b1;
      #(INPUT_DELAY_NS);
      adc_data[CHAINS-1:0] = pattern[cycle];
      #(PERIOD_NS / 2.0 - INPUT_DELAY_NS);
      test_clk = 1'b0;
      #(SAMPLE_NS - PERIOD_NS / 2.0);
      seen[cycle] = evt_data;
      #(PERIOD_NS - SAMPLE_NS);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    watching = 1'b0;

    // report every SRAM pin that was not held
    sram_faults = 0;
    for (int pin = 0; pin < SRAM_PINS; pin++) begin
      string kind;
      string asserted;
      string unknown;
      if (pin_edges[pin] == 0 && pin_asserted[pin] < 0 && pin_unknown[pin] < 0)
        continue;
      sram_faults++;
      kind = SRAM_CLOCK[pin] ? "clock" : "enable";
      asserted = "never 1";
      if (pin_asserted[pin] >= 0)
        asserted = $sformatf("1 from %0.1f ns", pin_asserted[pin]);
      unknown = "never unknown";
      if (pin_unknown[pin] >= 0)
        unknown = $sformatf("unknown from %0.1f ns", pin_unknown[pin]);
      $display("scan_shift: SRAM pin %s (%s): %0d edges, %s, %s",
               sram_pin_name(pin), kind, pin_edges[pin], asserted, unknown);
    end
    $display("scan_shift: %0d of %0d SRAM pins held until %0.0f ns", SRAM_PINS - sram_faults, SRAM_PINS, $realtime);

    // compare each chain's output with its input, one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int compared;
      errors = 0;
      compared = 0;
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
        compared++;
        if (seen[cycle][chain] !== pattern[cycle-chain_length[chain]][chain])
          errors++;
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d: %0d flops, %0d bits out after exactly %0d cycles",
                 chain, chain_length[chain], compared, chain_length[chain]);
      end else begin
        int depth;
        failed++;
        depth = measured_depth(chain);
        if (depth > 0)
          $display("scan_shift: chain %0d: %0d flops, %0d of %0d bits wrong, the pattern comes out after %0d cycles",
                   chain, chain_length[chain], errors, compared, depth);
        else
          $display("scan_shift: chain %0d: %0d flops, %0d of %0d bits wrong, no shift depth reproduces the pattern",
                   chain, chain_length[chain], errors, compared);
      end
    end

    // change scan_en between shift and capture across its window, 20 to 30 ns after the edge
    for (int root = 0; root < CLOCK_ROOTS; root++) begin
      root_rose[root] = -100.0;
      root_fell[root] = -100.0;
    end
    select_watch = 1'b1;
    for (int step = 0; step <= 20; step++) begin
      select_period(20.0 + 0.5 * step, 1'b0);
      select_period(20.0 + 0.5 * step, 1'b1);
      select_period(PERIOD_NS, 1'b1);
    end
    select_watch = 1'b0;
    $display("scan_shift: 42 scan_en changes between shift and capture, %0d clock faults at %0d clock muxes",
             select_faults, CLOCK_ROOTS);

    // Fill every scan flop with 1, the worst state a shift can leave the BIST controller in
    adc_data[CHAINS-1:0] = '1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      test_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      test_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
    adc_data = '0;
    $display("scan_shift: %0d cycles of ones shifted, leaving test mode with rst_n low", cycles);

    // leave test mode as a tester does: scan_en, rst_n, test_mode, then the core clock
    #30 scan_en = 1'b0;
    #100 rst_n = 1'b0;
    #100;
    check_exit_pins();
    exit_watch = 1'b1;
    test_mode = 1'b0;
    #100;
    fork
      begin
        while (exit_watch) begin
          core_clk = 1'b1;
          #(CORE_PERIOD_NS / 2.0);
          core_clk = 1'b0;
          #(CORE_PERIOD_NS / 2.0);
        end
      end
    join_none
    #300;
    exit_watch = 1'b0;
    rst_n = 1'b1;
    $display("scan_shift: SRAM enables set or unknown %0d times from the fall of test_mode to the rise of rst_n",
             exit_faults);
    $display("RESULT failed=%0d sram_pins=%0d sram_faults=%0d select_changes=42 select_faults=%0d exit_faults=%0d", failed,
             SRAM_PINS, sram_faults, select_faults, exit_faults);
    $finish;
  end

endmodule
