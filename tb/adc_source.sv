// ADC lanes and veto source

`timescale 1ns/1ps

module adc_source (
  input  logic adc_clk,
  input  longint core_cycle,
  output logic [15:0] adc_data,
  output logic adc_frame,
  output logic veto
);

  typedef struct {
    logic [191:0] samples;
    bit veto;
    int glitch_slot;
    int id;
    realtime not_before;
  } word_t;

  word_t queue [$];
  word_t current;
  logic [15:0] lane_word [16];

  // slot on the pins, -1 while idle
  int pin_slot = -1;
  realtime last_edge = 0.0;

  // records by frame id
  longint end_cycle [int];
  realtime end_time [int];
  realtime start_time [int];
  int words_sent = 0;
  int words_started = 0;

  initial begin
    adc_data = '0;
    adc_frame = 1'b0;
    veto = 1'b0;
  end

  function automatic void push(logic [191:0] samples, bit with_veto, int glitch_slot, int id, realtime not_before);
    word_t word;
    word.samples = samples;
    word.veto = with_veto;
    word.glitch_slot = glitch_slot;
    word.id = id;
    word.not_before = not_before;
    queue.push_back(word);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && pin_slot < 0;
  endfunction

  task automatic wait_idle();
    while (!idle())
      #10;
  endtask

  // Drive each slot 5 ns after the edge before the one that samples it,
  // which keeps 5 ns of hold and 5 ns of settle around every edge.
  always @(adc_clk) begin : slot_step
    int sampled;
    int next;
    bit rising;
    realtime edge_time;
    edge_time = $realtime;
    last_edge = edge_time;
    rising = adc_clk;
    sampled = pin_slot;

    // close the word whose last bit was just sampled
    if (sampled == 15) begin
      if (current.id >= 0) begin
        end_cycle[current.id] = core_cycle;
        end_time[current.id] = edge_time;
      end
      words_sent++;
    end

    #5;

    // pick the slot for the next edge
    next = -1;
    if (sampled >= 0 && sampled < 15) begin
      next = sampled + 1;
    end else if (!rising && queue.size() > 0) begin
      if (queue[0].not_before <= edge_time + 10.0) begin
        current = queue.pop_front();
        next = 0;
        words_started++;
        if (current.id >= 0)
          start_time[current.id] = edge_time + 10.0;
        for (int c = 0; c < 16; c++)
          lane_word[c] = {4'($urandom), current.samples[12*c +: 12]};
      end
    end

    // drive data, frame and veto
    if (next >= 0) begin
      for (int c = 0; c < 16; c++)
        adc_data[c] = lane_word[c][15 - next];
      adc_frame = (next < 8) ^ (next == current.glitch_slot);
      if (current.veto && next == 5)
        veto = 1'b1;
      if (next == 12)
        veto = 1'b0;
    end else begin
      adc_data = '0;
      adc_frame = 1'b0;
    end
    pin_slot = next;
  end

endmodule
