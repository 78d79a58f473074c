// Memory BIST over the control ring

`timescale 1ns/1ps

module mbist_tb;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONTROL = 14'h0001;
  localparam logic [13:0] STATUS = 14'h0002;
  localparam logic [13:0] MBIST_RESULT = 14'h0030;
  localparam logic [31:0] CHIP_ID = 32'h4A50_5344;
  localparam logic [1:0] READ = 2'b01;
  localparam logic [1:0] WRITE = 2'b10;

  localparam realtime RING_PERIOD_NS = 100.0;
  localparam realtime RING_SLOT_NS = 30.0;
  localparam int POLL_LIMIT = 60;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;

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
    .adc_data(16'h0000),
    .adc_clk(adc_clk),
    .adc_frame(1'b0),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_clk(evt_clk),
    .evt_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // clocks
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
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;

  // Shift a frame in, most significant bit first, in the slot 30 ns after
  // each rising edge, and read what leaves on ring_dout in the same slot.
  // Every task starts and ends in a slot.
  task automatic shift_frame(input logic [47:0] frame_in, output logic [47:0] frame_out);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      ring_din = frame_in[bit_index];
      frame_out[bit_index] = ring_dout;
      @(posedge ring_clk);
      #(RING_SLOT_NS);
    end
  endtask

  // execute the frame in the register, load held for four edges
  task automatic load_frame();
    ring_load = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    #(RING_SLOT_NS);
    ring_load = 1'b0;
  endtask

  // Run one command; the answer leaves while the next frame goes in
  task automatic command(input logic [1:0] code, input logic [13:0] address, input logic [31:0] data,
                         output logic [47:0] response);
    logic [47:0] previous;
    shift_frame({code, address, data}, previous);
    load_frame();
    shift_frame(48'h0, response);
    if (response[45:32] !== address) begin
      errors++;
      $display("mbist: command %b at %h answered %h", code, address, response);
    end
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] value);
    logic [47:0] response;
    command(READ, address, 32'h0, response);
    if (response[47:46] !== 2'b01) begin
      errors++;
      $display("mbist: read of %h answered status %b", address, response[47:46]);
    end
    value = response[31:0];
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result;
    logic [47:0] response;
    realtime start_ns;
    int polls;

    $display("mbist: rst_n low for 200 ns");
    #200.0;
    rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    #(RING_SLOT_NS);

    read_register(ID, value);
    $display("mbist: ID %h", value);
    if (value !== CHIP_ID) begin
      errors++;
      $display("mbist: ID %h, %h expected", value, CHIP_ID);
    end

    // start with the core held in reset
    start_ns = $realtime;
    command(WRITE, CONTROL, 32'h0000_0005, response);
    if (response[47:46] !== 2'b10) begin
      errors++;
      $display("mbist: start answered status %b", response[47:46]);
    end
    $display("mbist: %0.1f us started, busy=%b", $realtime / 1000.0, busy);

    // poll STATUS until MBIST_DONE
    status = '0;
    polls = 0;
    while (status[1] !== 1'b1 && polls < POLL_LIMIT) begin
      read_register(STATUS, status);
      polls++;
      $display("mbist: %0.1f us STATUS %h, busy=%b", $realtime / 1000.0, status, busy);
      $fflush();
    end
    read_register(MBIST_RESULT, result);
    $display("mbist: %0.1f us STATUS %h MBIST_RESULT %h", $realtime / 1000.0, status, result);

    $display("RESULT done=%b fail=%b busy=%b refused=%b result=%h errors=%0d elapsed_us=%0.1f",
             status[1], status[2], status[0], status[3], result[12:0], errors,
             ($realtime - start_ns) / 1000.0);
    $finish;
  end

endmodule
