// Control ring master

`timescale 1ns/1ps

module ring_master (
  input  logic rst_n,
  input  logic ring_dout,
  output logic ring_clk,
  output logic ring_din,
  output logic ring_load
);

  localparam int OP_COMMAND = 0;
  localparam int OP_COLLECT = 1;
  localparam int OP_ALIGN = 2;
  localparam int OP_AFTER_RESET = 3;

  realtime period_ns = 100.0;
  int load_cycles = 4;
  realtime pause_ns = 0.0;
  realtime last_rise = 0.0;
  realtime slot_time = -1.0;
  realtime last_load_time = 0.0;
  longint rises = 0;
  int rises_since_reset = 0;
  int errors = 0;
  int commands = 0;
  bit verbose = 0;

  // the clock stops low when cleared
  bit running = 1;

  // response waiting in the ring register
  bit have_response = 0;
  logic [47:0] last_command = '0;
  int last_expect = -1;
  logic [47:0] last_response = '0;
  bit first_after_reset = 0;

  // requests, served one at a time by the process below
  typedef struct {
    int op;
    logic [47:0] frame;
    int expect_status;
  } request_t;

  request_t requests [$];
  int issued = 0;
  int completed = 0;
  event request_posted;
  event request_done;

  // Stretch the low phase once when asked to, which moves every later edge
  // against the other clocks.
  initial begin
    ring_clk = 1'b0;
    ring_din = 1'b0;
    ring_load = 1'b0;
    #17.9;
    forever begin
      wait (running);
      last_rise = $realtime;
      rises++;
      if (rst_n)
        rises_since_reset++;
      ring_clk = 1'b1;
      #(period_ns / 2.0);
      ring_clk = 1'b0;
      #(period_ns / 2.0 + pause_ns);
      pause_ns = 0.0;
    end
  end

  always @(rst_n)
    rises_since_reset = 0;

  // Load time of a command started from the current slot
  function automatic realtime next_load_time();
    return last_rise + 49.0 * period_ns + pause_ns;
  endfunction

  // forget the register content after rst_n
  function automatic void forget();
    have_response = 0;
    slot_time = -1.0;
  endfunction

  // Post a request and wait for it; the caller resumes in the time step in
  // which the request ends, so back-to-back requests keep their slots.
  task automatic run(int op, logic [47:0] frame, int expect_status);
    request_t request;
    int ticket;
    request.op = op;
    request.frame = frame;
    request.expect_status = expect_status;
    requests.push_back(request);
    issued++;
    ticket = issued;
    ->request_posted;
    while (completed < ticket)
      @(request_done);
  endtask

  task automatic command(logic [47:0] frame, int expect_status);
    run(OP_COMMAND, frame, expect_status);
  endtask

  task automatic collect(output logic [47:0] response);
    run(OP_COLLECT, 48'h0, -1);
    response = last_response;
  endtask

  task automatic flush();
    run(OP_COLLECT, 48'h0, -1);
  endtask

  task automatic align();
    run(OP_ALIGN, 48'h0, -1);
  endtask

  // Wait until the register takes its first frame after rst_n rises.
  // Returns 1 when the next command starts at the third rising edge.
  task automatic align_after_reset(output bit first);
    run(OP_AFTER_RESET, 48'h0, -1);
    first = first_after_reset;
  endtask

  task automatic write(logic [13:0] address, logic [31:0] data);
    run(OP_COMMAND, {2'b10, address, data}, 2);
  endtask

  // a write whose response rst_n may clear
  task automatic write_unchecked(logic [13:0] address, logic [31:0] data);
    run(OP_COMMAND, {2'b10, address, data}, -2);
  endtask

  task automatic write_expect(logic [13:0] address, logic [31:0] data, int expect_status);
    run(OP_COMMAND, {2'b10, address, data}, expect_status);
  endtask

  task automatic read_expect(logic [13:0] address, int expect_status, output logic [31:0] data);
    run(OP_COMMAND, {2'b01, address, 32'h0}, expect_status);
    run(OP_COLLECT, 48'h0, -1);
    data = last_response[31:0];
  endtask

  task automatic read(logic [13:0] address, output logic [31:0] data);
    read_expect(address, 1, data);
  endtask

  // Read a list back to back, each response leaving with the next command
  logic [13:0] list_address [$];
  logic [31:0] list_data [$];

  task automatic read_list();
    list_data.delete();
    foreach (list_address[i]) begin
      run(OP_COMMAND, {2'b01, list_address[i], 32'h0}, 1);
      if (i > 0)
        list_data.push_back(last_response[31:0]);
    end
    run(OP_COLLECT, 48'h0, -1);
    list_data.push_back(last_response[31:0]);
  endtask

  // Server

  task automatic error(string message);
    errors++;
    $display("FAIL %0.1f ns ring: %s", $realtime, message);
  endtask

  // Check a response against the command that produced it
  task automatic check_response(logic [47:0] response);
    last_response = response;
    if (verbose)
      $display("       ring: %h -> %h", last_command, response);
    if (last_expect == -2)
      return;
    if (last_expect >= 0 && response[47:46] != 2'(last_expect))
      error($sformatf("command %h answered %h, status %b expected", last_command, response, 2'(last_expect)));
    else if (response[45:32] != last_command[45:32])
      error($sformatf("command %h answered %h, address changed", last_command, response));
    else if (last_expect == 2 && response[31:0] != last_command[31:0])
      error($sformatf("write %h answered %h, data not returned", last_command, response));
  endtask

  // Start 30 to 35 ns after a rising edge, the slot in which ring_din and
  // ring_load change. Idle edges shift zeros through the register and lose
  // any response waiting there.
  task automatic serve_align();
    if ($realtime < slot_time || $realtime > slot_time + 5.0) begin
      if (have_response)
        error($sformatf("response to %h lost while the ring idled", last_command));
      have_response = 0;
      @(posedge ring_clk);
      #30;
      slot_time = $realtime;
    end
  endtask

  task automatic shift_frame(logic [47:0] frame_in, output logic [47:0] frame_out);
    for (int i = 47; i >= 0; i--) begin
      ring_din = frame_in[i];
      ring_load = 1'b0;
      #30;
      frame_out[i] = ring_dout;
      @(posedge ring_clk);
      #30;
    end
    slot_time = $realtime;
  endtask

  task automatic load_frame();
    ring_load = 1'b1;
    @(posedge ring_clk);
    last_load_time = $realtime;
    repeat (load_cycles - 1)
      @(posedge ring_clk);
    #30;
    ring_load = 1'b0;
    slot_time = $realtime;
  endtask

  task automatic serve_after_reset();
    while (!rst_n)
      #1;
    forget();
    if (rises_since_reset < 2) begin
      while (rises_since_reset < 2)
        @(posedge ring_clk);
      first_after_reset = 1;
    end else begin
      first_after_reset = (rises_since_reset == 2 && $realtime <= last_rise + 30.0);
    end
    if (first_after_reset) begin
      #(last_rise + 30.0 - $realtime);
      slot_time = $realtime;
    end else begin
      serve_align();
    end
  endtask

  initial begin
    request_t request;
    logic [47:0] shifted;
    forever begin
      // Collect a response that no request follows within 1 ns, so that an
      // idle ring never loses it.
      while (requests.size() == 0) begin
        if (have_response) begin
          #1;
          if (requests.size() == 0 && have_response) begin
            shift_frame(48'h0, shifted);
            check_response(shifted);
            have_response = 0;
          end
        end else begin
          @(request_posted);
        end
      end
      request = requests.pop_front();
      case (request.op)
        OP_COMMAND: begin
          serve_align();
          shift_frame(request.frame, shifted);
          if (have_response)
            check_response(shifted);
          load_frame();
          commands++;
          have_response = 1;
          last_command = request.frame;
          last_expect = request.expect_status;
        end
        OP_COLLECT: begin
          if (have_response) begin
            serve_align();
            shift_frame(48'h0, shifted);
            check_response(shifted);
            have_response = 0;
          end
        end
        OP_ALIGN: serve_align();
        default: serve_after_reset();
      endcase
      completed++;
      ->request_done;
    end
  end

endmodule
