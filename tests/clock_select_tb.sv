// Shift select bench of the clock block

`timescale 1ns/1ps

module clock_select_tb;
  import juazeiro_pkg::*;

  localparam realtime PERIOD_NS = 50.0;
  localparam realtime MIN_HIGH_NS = 20.0;
  localparam realtime MIN_LOW_NS = 15.0;

  logic test_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [GROUPS-1:0] clk_core;
  logic clk_adc;
  logic clk_adc_fall;
  logic clk_ring;
  logic clk_evt;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic rst_evt_n;

  clock_reset dut (
    .core_clk(1'b0),
    .adc_clk(1'b0),
    .ring_clk(1'b0),
    .test_clk(test_clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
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

  // watch each group clock and the event clock
  wire [GROUPS:0] root = {clk_evt, clk_core};
  int edges [GROUPS+1];
  int faults = 0;
  realtime rose [GROUPS+1];
  realtime fell [GROUPS+1];
  bit checking = 1'b0;

  for (genvar r = 0; r <= GROUPS; r++) begin : g_watch
    always @(root[r]) begin
      if (checking) begin
        if (root[r] === 1'b1) begin
          edges[r]++;
          if ($realtime - fell[r] < MIN_LOW_NS) begin
            faults++;
            $display("ERROR clock %0d: low for %0.2f ns before %0.2f ns", r, $realtime - fell[r], $realtime);
          end
          rose[r] = $realtime;
        end else if (root[r] === 1'b0) begin
          if ($realtime - rose[r] < MIN_HIGH_NS) begin
            faults++;
            $display("ERROR clock %0d: high for %0.2f ns before %0.2f ns", r, $realtime - rose[r], $realtime);
          end
          fell[r] = $realtime;
        end else begin
          faults++;
          $display("ERROR clock %0d: unknown at %0.2f ns", r, $realtime);
        end
      end
    end
  end

  // count one rising edge a period on every clock
  task automatic edge_check();
    for (int r = 0; r <= GROUPS; r++) begin
      if (checking && edges[r] != 1) begin
        faults++;
        $display("ERROR clock %0d: %0d rising edges in the period before %0.2f ns", r, edges[r], $realtime);
      end
      edges[r] = 0;
    end
  endtask

  // one test_clk period, with scan_en changed at an offset after the rising edge
  task automatic period(realtime offset, logic value);
    fork
      begin
        #(offset);
        scan_en = value;
      end
    join_none
    test_clk = 1'b1;
    #(PERIOD_NS / 2);
    test_clk = 1'b0;
    #(PERIOD_NS / 2);
    edge_check();
  endtask

  initial begin
    int changes = 0;
    for (int r = 0; r <= GROUPS; r++) begin
      edges[r] = 0;
      rose[r] = -100.0;
      fell[r] = -100.0;
    end

    // settle in shift
    #(PERIOD_NS);
    repeat (4) period(PERIOD_NS, 1'b1);
    checking = 1'b1;

    // move scan_en across its window: 20 to 30 ns after the edge, both ways
    for (realtime offset = 20.0; offset <= 30.0; offset += 0.25) begin
      period(offset, 1'b0);
      period(offset, 1'b1);
      period(PERIOD_NS, 1'b1);
      changes += 2;
    end
    $display("clock_select: %0d scan_en changes, %0d faults", changes, faults);
    if (faults == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
