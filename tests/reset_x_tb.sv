// Four-state reset test

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_NS = 200.0;
  localparam realtime SETTLE_NS = 400.0;
  localparam realtime WATCH_NS = 5000.0;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;

  logic rst_n = 1'bx;
  logic veto = 1'bx;
  logic ts_sync = 1'bx;
  logic [15:0] adc_data = 'x;
  logic adc_frame = 1'bx;
  logic evt_ready = 1'bx;
  logic ring_din = 1'bx;
  logic ring_load = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;

  wire busy;
  wire [7:0] evt_data;
  wire evt_valid;
  wire evt_clk;
  wire ring_dout;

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

  // clocks, free-running with unrelated phases
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #4.166;
      core_clk = 1'b0;
      #4.167;
    end
  end

  initial begin
    #3.7;
    forever #10.0 adc_clk = ~adc_clk;
  end

  initial begin
    #17.9;
    forever #50.0 ring_clk = ~ring_clk;
  end

  initial begin
    #6.1;
    forever #25.0 test_clk = ~test_clk;
  end

  // output checks
  bit watching = 0;
  int samples = 0;
  int unknown = 0;
  int evt_clk_rises = 0;

  task automatic check_output(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("reset_x: %0.3f ns %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      samples += 5;
      check_output("busy", {7'b0, busy});
      check_output("evt_valid", {7'b0, evt_valid});
      check_output("evt_clk", {7'b0, evt_clk});
      check_output("ring_dout", {7'b0, ring_dout});
      check_output("evt_data", evt_data);
    end
  end

  always @(posedge evt_clk) begin
    if (watching)
      evt_clk_rises++;
  end

  // reset sequence
  initial begin
    $display("reset_x: inputs unknown, clocks running");
    #20.0;

    // strap functional mode, then assert the chip reset
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    $display("reset_x: %0.1f ns rst_n low for %0.0f ns, other inputs unknown", $realtime, RESET_NS);
    #(RESET_NS);

    // release the reset with the inputs idle
    rst_n = 1'b1;
    veto = 1'b0;
    ts_sync = 1'b0;
    adc_data = '0;
    adc_frame = 1'b0;
    evt_ready = 1'b1;
    ring_din = 1'b0;
    ring_load = 1'b0;
    $display("reset_x: %0.1f ns rst_n high, inputs idle", $realtime);

    // wait out the synchronisers, three ring_clk cycles at most
    #(SETTLE_NS);
    watching = 1;
    $display("reset_x: %0.1f ns watching busy, evt_valid, evt_clk, ring_dout, evt_data", $realtime);
    #(WATCH_NS);
    watching = 0;

    $display("reset_x: busy=%b evt_valid=%b ring_dout=%b evt_data=%b, %0d evt_clk rises",
             busy, evt_valid, ring_dout, evt_data, evt_clk_rises);
    $display("RESULT unknown=%0d samples=%0d window_ns=%0.0f", unknown, samples, WATCH_NS);
    $finish;
  end

endmodule
