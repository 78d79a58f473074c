// ADC capture lanes

module adc_capture
  import juazeiro_pkg::*;
(
  input  logic clk_adc,
  input  logic clk_adc_fall,
  input  logic rst_adc_n,
  input  logic [CHANNELS-1:0] adc_data,
  input  logic adc_frame,
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic adc_reset,
  output logic frame_valid,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0] frame_samples,
  output logic samples_dropped
);

  localparam int SPACING_BITS = $clog2(MIN_FRAME_SPACING + 1);

  logic frame_rise;
  logic frame_fall;
  logic frame_rise_last;
  logic lanes_reset;
  logic collecting;
  logic [2:0] pairs;
  logic word_start;
  logic frame_rose_late;
  logic word_end;
  logic frame_toggle;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] held_samples;

  logic toggle_sync;
  logic toggle_seen;
  logic arrival;
  logic in_reset;
  logic [SPACING_BITS-1:0] since_frame;
  logic spaced;
  logic settling;
  logic take;
  logic drop;

  // sample the frame on both edges
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      frame_rise <= 1'b0;
    end else begin
      frame_rise <= adc_frame;
    end
  end

  always_ff @(posedge clk_adc_fall or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      frame_fall <= 1'b0;
      frame_rise_last <= 1'b0;
    end else begin
      frame_fall <= adc_frame;
      frame_rise_last <= frame_rise;
    end
  end

  // bring the ADC soft reset over
  sync_2ff u_reset_sync (
    .clk(clk_adc_fall),
    .rst_n(rst_adc_n),
    .d(adc_reset),
    .q(lanes_reset)
  );

  // Framing runs one half period behind the pads, at the falling edge that
  // takes the second bit of a pair. A start belongs to the rising edge just
  // before it, a late frame rise to the falling edge before that.
  assign word_start = frame_rise & ~frame_fall;
  assign frame_rose_late = frame_fall & ~frame_rise_last;
  assign word_end = collecting & (pairs == 3'd7) & ~word_start & ~frame_rose_late & ~lanes_reset;

  // count bit pairs of the word in progress
  always_ff @(posedge clk_adc_fall or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      collecting <= 1'b0;
      pairs <= '0;
    end else if (lanes_reset) begin
      collecting <= 1'b0;
      pairs <= '0;
    end else if (word_start) begin
      collecting <= 1'b1;
      pairs <= 3'd1;
    end else if (frame_rose_late || word_end) begin
      collecting <= 1'b0;
      pairs <= '0;
    end else if (collecting) begin
      pairs <= pairs + 3'd1;
    end
  end

  // deserialise each lane
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lane
    logic [5:0] rise_bits;
    logic [4:0] fall_bits;

    // take odd bits at rising edges
    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        rise_bits <= '0;
      end else begin
        rise_bits <= {rise_bits[4:0], adc_data[channel]};
      end
    end

    // take even bits at falling edges
    always_ff @(posedge clk_adc_fall or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        fall_bits <= '0;
      end else begin
        fall_bits <= {fall_bits[3:0], adc_data[channel]};
      end
    end

    // Hold bits 11:0 of the word. Bit 0 comes straight from the pad at the
    // edge that samples it, so the toggle can leave in the same edge.
    always_ff @(posedge clk_adc_fall or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        held_samples[channel] <= '0;
      end else if (word_end) begin
        held_samples[channel] <= {rise_bits[5], fall_bits[4], rise_bits[4], fall_bits[3],
                                  rise_bits[3], fall_bits[2], rise_bits[2], fall_bits[1],
                                  rise_bits[1], fall_bits[0], rise_bits[0], adc_data[channel]};
      end
    end
  end

  // announce each held frame
  always_ff @(posedge clk_adc_fall or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      frame_toggle <= 1'b0;
    end else if (word_end) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // see each frame arrive in the core
  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(frame_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign arrival = toggle_sync ^ toggle_seen;
  assign in_reset = core_reset | adc_reset;

  // The spacing counter also times the quiet period after either reset,
  // which has the same length. Settling marks that period, so a frame that
  // arrives in it is ignored without counting as dropped.
  assign spaced = since_frame == SPACING_BITS'(MIN_FRAME_SPACING);
  assign take = arrival & ~in_reset & spaced;
  assign drop = arrival & ~in_reset & ~spaced & ~settling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_frame <= '0;
      settling <= 1'b1;
    end else if (in_reset) begin
      since_frame <= '0;
      settling <= 1'b1;
    end else if (take) begin
      since_frame <= '0;
      settling <= 1'b0;
    end else if (!spaced) begin
      since_frame <= since_frame + SPACING_BITS'(1);
    end
  end

  // take the held word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= '0;
    end else if (take) begin
      frame_samples <= held_samples;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      samples_dropped <= 1'b0;
    end else begin
      frame_valid <= take;
      samples_dropped <= drop;
    end
  end

  // count the clock edges since rst_n for the look-back checks
  // In test mode rst_n can come and go with no clock edge, and $past would then reach back
  // to before the reset, so each check waits until its look-back lies after it.
  logic [MIN_FRAME_SPACING-1:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[MIN_FRAME_SPACING-2:0], 1'b1};
    end
  end

  // check the frame spacing
  for (genvar distance = 1; distance <= MIN_FRAME_SPACING; distance++) begin : g_spacing_check
    assert property (@(posedge clk) disable iff (!rst_n)
      frame_valid && history[distance - 1] |-> !$past(frame_valid, distance));
  end

endmodule
