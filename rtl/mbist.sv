// Memory BIST

module mbist
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic core_reset,
  input  logic port_idle,
  output bist_t bist,
  output logic busy,
  output logic done,
  output logic refused,
  output logic fail,
  output logic [12:0] result,
  input  logic [LINE_MACROS/2-1:0][15:0] raw_data,
  input  logic [LINE_MACROS/2-1:0][15:0] diff_data,
  input  logic [3:0][31:0] table_data,
  input  logic [63:0] buffer_data
);

  localparam logic [8:0] LAST_ADDRESS = 9'h1FF;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    LEAVE,
    DRAIN,
    FINISH
  } phase_t;

  phase_t phase;
  bist_t bus;
  logic bus_memory_enable;
  logic bus_write_enable;
  logic bus_read_enable;
  logic [8:0] bus_address;
  logic bus_data;
  logic enable_held;
  logic reset_seen;
  logic core_reset_before;
  logic accept;
  logic [2:0] element;
  logic second_op;
  logic element_down;
  logic next_element_down;
  logic single_op;
  logic address_done;
  logic [2:0] next_element;
  logic next_second_op;
  logic next_write;

  // The start strobe comes in the cycle after the write, so a write that sets CORE_RESET
  // and MBIST_START together would be judged on a core that has not stopped yet. Judge
  // CORE_RESET as it stood before the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_before <= 1'b1;
    end else begin
      core_reset_before <= core_reset;
    end
  end

  // start only with the core held in reset and the event port quiet, and BIST_EN cleared
  assign accept = start & core_reset & core_reset_before & port_idle & ~reset_seen & (phase == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= start & ~accept;
    end
  end

  // step through the march
  assign element_down = element == 3'd3 || element == 3'd4;
  assign next_element_down = element == 3'd2 || element == 3'd3;
  assign single_op = element == 3'd0 || element == ELEMENT_LAST;
  assign address_done = element_down ? bus.address == '0 : bus.address == LAST_ADDRESS;

  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    if (!single_op && !second_op) begin
      next_second_op = 1'b1;
    end else if (address_done) begin
      next_element = element + 3'd1;
    end
  end

  // write the element's parity, read the opposite
  assign next_write = next_element == '0 || next_second_op;

  // The bus leaves on flops: BIST_EN rises two cycles before the first
  // access and falls one cycle after the last, with every memory enable low
  // in between, as the wrappers check.
  // The BIST port's memory, write and read enables have an asynchronous reset, so rst_n stops
  // every BIST access at once, also while the clock is stopped and whatever a scan shift left in
  // them. The march's phase, element, address and data have none: the core reset clears them at
  // its first clock edge (the reset synchroniser holds the core reset over at least one edge),
  // and BIST_EN a clock edge later, so the enables are low for a cycle before BIST_EN falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_memory_enable <= 1'b0;
      bus_write_enable <= 1'b0;
      bus_read_enable <= 1'b0;
    end else begin
      unique case (phase)
        SETTLE: begin
          bus_memory_enable <= 1'b1;
          bus_write_enable <= 1'b1;
          bus_read_enable <= 1'b0;
        end
        MARCH: begin
          if (element == ELEMENT_LAST && address_done) begin
            bus_memory_enable <= 1'b0;
            bus_write_enable <= 1'b0;
            bus_read_enable <= 1'b0;
          end else begin
            bus_write_enable <= next_write;
            bus_read_enable <= ~next_write;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      bus_address <= '0;
      bus_data <= 1'b0;
    end else begin
      unique case (phase)
        IDLE: begin
          if (accept) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          phase <= SETTLE;
        end
        SETTLE: begin
          phase <= MARCH;
          element <= '0;
          second_op <= 1'b0;
          bus_address <= '0;
          bus_data <= 1'b0;
        end
        MARCH: begin
          if (element == ELEMENT_LAST && address_done) begin
            phase <= LEAVE;
          end else begin
            element <= next_element;
            second_op <= next_second_op;
            bus_data <= next_element[0];
            if (!next_second_op) begin
              if (next_element != element) begin
                bus_address <= next_element_down ? LAST_ADDRESS : '0;
              end else if (element_down) begin
                bus_address <= bus_address - 9'd1;
              end else begin
                bus_address <= bus_address + 9'd1;
              end
            end
          end
        end
        LEAVE: begin
          phase <= DRAIN;
        end
        DRAIN: begin
          phase <= FINISH;
        end
        FINISH: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // clear BIST_EN one edge after the march's enables
  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      enable_held <= 1'b0;
    end else if (accept) begin
      enable_held <= 1'b1;
    end else if (phase == LEAVE) begin
      enable_held <= 1'b0;
    end
  end

  always_comb begin
    bus.enable = enable_held;
    bus.memory_enable = bus_memory_enable;
    bus.write_enable = bus_write_enable;
    bus.read_enable = bus_read_enable;
    bus.address = bus_address;
    bus.data = bus_data;
  end

  assign bist = bus;

  assign busy = phase != IDLE;
  assign done = phase == FINISH;

  // Read data comes out of the macro one cycle after the access, into a
  // flop at the pin, and is compared one cycle later.
  logic read_access;
  logic [1:0] compare_valid;
  logic [1:0] expected;
  logic [1:0] buffer_valid;
  logic [LINE_MACROS/2-1:0][15:0] raw_word;
  logic [LINE_MACROS/2-1:0][15:0] diff_word;
  logic [3:0][31:0] table_word;
  logic [63:0] buffer_word;
  logic [12:0] mismatch;

  assign read_access = bus.memory_enable & bus.read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      expected <= '0;
      buffer_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[0], read_access};
      expected <= {expected[0], ~bus.data};
      buffer_valid <= {buffer_valid[0], ~bus.address[8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_word <= '0;
      diff_word <= '0;
      table_word <= '0;
      buffer_word <= '0;
    end else begin
      raw_word <= raw_data;
      diff_word <= diff_data;
      table_word <= table_data;
      buffer_word <= buffer_data;
    end
  end

  // compare every bit with the expected value
  for (genvar line = 0; line < LINE_MACROS / 2; line++) begin : g_line
    assign mismatch[2 * line] = raw_word[line] != {16{expected[1]}};
    assign mismatch[2 * line + 1] = diff_word[line] != {16{expected[1]}};
  end

  for (genvar table_index = 0; table_index < 4; table_index++) begin : g_table
    assign mismatch[LINE_MACROS + table_index] = table_word[table_index] != {32{expected[1]}};
  end

  // compare the buffer below address 256 only
  assign mismatch[12] = buffer_valid[1] & (buffer_word != {64{expected[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (accept) begin
      result <= '0;
    end else if (compare_valid[1]) begin
      result <= result | mismatch;
    end
  end

  assign fail = |result;

  // check that a read and a write never meet
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bus.write_enable && bus.read_enable));

endmodule
