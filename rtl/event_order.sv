// Event ordering

module event_order
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic [31:0] now,
  input  logic [31:0] ts_offset,
  input  logic event_valid,
  input  event_t event_in,
  output logic write_valid,
  output event_t write_event,
  output logic order_drop
);

  localparam int DEPTH = REORDER_DEPTH;

  // entry 0 holds the oldest event
  event_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] entry_valid;

  // arrival stage, with its order against every entry
  event_t arrival;
  logic arrival_valid;
  logic [DEPTH-1:0] arrival_earlier;

  logic [DEPTH-1:0] incoming_earlier;
  logic [31:0] arrival_gap;
  logic incoming_before_arrival;

  logic [DEPTH:0] goes_before;
  logic [DEPTH-1:0] take_lower;
  logic [DEPTH-1:0] take_arrival;
  logic [DEPTH-1:0] take_upper;

  event_t [DEPTH:1] entry_above;
  logic [DEPTH:1] valid_above;
  logic [DEPTH:1] earlier_above;

  logic [31:0] head_age;
  logic [31:0] second_age;
  logic head_due;
  logic head_due_next;
  logic release_head;
  logic full;
  logic accept;

  logic [31:0] write_time;
  logic [31:0] write_detail;

  // compare the incoming event with every entry and with the arrival ahead of it
  for (genvar place = 0; place < DEPTH; place++) begin : g_compare
    logic [31:0] gap;

    assign gap = event_in.time_stamp - entry[place].time_stamp;
    assign incoming_earlier[place] = gap[31];
  end

  assign arrival_gap = event_in.time_stamp - arrival.time_stamp;
  assign incoming_before_arrival = arrival_gap[31];

  // register the arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrival <= event_in;
      arrival_valid <= event_valid && !core_reset;
    end
  end

  // find the place of the arrival, equal times behind the entries already held
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    assign goes_before[place] = !entry_valid[place] || arrival_earlier[place];
  end

  assign goes_before[DEPTH] = 1'b1;

  // take the arrival unless all places stay full
  assign full = entry_valid[DEPTH-1];
  assign accept = arrival_valid && !core_reset && (!full || release_head);

  // select the source of every place
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      take_lower[place] = 1'b0;
      take_arrival[place] = 1'b0;
      take_upper[place] = 1'b0;
      if (release_head) begin
        if (!(accept && place > 0 && goes_before[place])) begin
          take_arrival[place] = accept && goes_before[place+1];
          take_upper[place] = !take_arrival[place];
        end
      end else if (accept) begin
        take_lower[place] = place > 0 && goes_before[place-1];
        take_arrival[place] = !take_lower[place] && goes_before[place];
      end
    end
  end

  assign entry_above = {event_t'('0), entry[DEPTH-1:1]};
  assign valid_above = {1'b0, entry_valid[DEPTH-1:1]};
  assign earlier_above = {1'b0, incoming_earlier[DEPTH-1:1]};

  // move the entries, and the incoming event's order with them
  for (genvar place = 0; place < DEPTH; place++) begin : g_move
    logic keep;
    event_t entry_next;
    logic valid_next;
    logic earlier_next;
    event_t entry_below;
    logic valid_below;
    logic earlier_below;

    if (place == 0) begin : g_bottom
      assign entry_below = '0;
      assign valid_below = 1'b0;
      assign earlier_below = 1'b0;
    end else begin : g_upper
      assign entry_below = entry[place-1];
      assign valid_below = entry_valid[place-1];
      assign earlier_below = incoming_earlier[place-1];
    end

    // select with one-hot and-or terms, which map to two and-or-invert cells a bit
    assign keep = !(take_lower[place] || take_arrival[place] || take_upper[place]);

    assign entry_next = ({$bits(event_t){take_upper[place]}} & entry_above[place+1])
                      | ({$bits(event_t){take_arrival[place]}} & arrival)
                      | ({$bits(event_t){take_lower[place]}} & entry_below)
                      | ({$bits(event_t){keep}} & entry[place]);
    assign valid_next = (take_upper[place] && valid_above[place+1])
                      || take_arrival[place]
                      || (take_lower[place] && valid_below)
                      || (keep && entry_valid[place]);
    assign earlier_next = (take_upper[place] && earlier_above[place+1])
                        || (take_arrival[place] && incoming_before_arrival)
                        || (take_lower[place] && earlier_below)
                        || (keep && incoming_earlier[place]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[place] <= '0;
        entry_valid[place] <= 1'b0;
        arrival_earlier[place] <= 1'b0;
      end else begin
        entry[place] <= entry_next;
        entry_valid[place] <= valid_next && !core_reset;
        arrival_earlier[place] <= earlier_next;
      end
    end
  end

  // age the head and the entry behind it
  assign head_age = now - entry[0].time_stamp;
  assign second_age = now - entry[1].time_stamp;
  assign release_head = entry_valid[0] && head_due;

  // Judge the next head one cycle ahead, so that the wide release fanout starts at a flop. The write
  // follows two cycles after the check, in the cycle in which the age reaches the window. An arrival
  // that becomes the head is judged from the next cycle on, which costs nothing because it is never
  // due on arrival.
  always_comb begin
    if (release_head) begin
      head_due_next = !second_age[31] && (second_age >= 32'(REORDER_WINDOW - 2));
    end else begin
      head_due_next = !head_age[31] && (head_age >= 32'(REORDER_WINDOW - 2));
    end
    if (take_arrival[0]) begin
      head_due_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_due <= 1'b0;
    end else begin
      head_due <= head_due_next;
    end
  end

  // register the written event and the drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      order_drop <= 1'b0;
      write_time <= '0;
      write_detail <= '0;
    end else begin
      write_valid <= release_head && !core_reset;
      order_drop <= arrival_valid && !core_reset && !accept;
      if (release_head) begin
        write_time <= entry[0].time_stamp;
        write_detail <= entry[0][31:0];
      end
    end
  end

  // report the time against the offset in force in the write cycle
  assign write_event = {write_time - ts_offset, write_detail};

  // keep the places sorted and packed from entry 0
  for (genvar place = 1; place < DEPTH; place++) begin : g_check
    logic [31:0] gap;

    assign gap = entry[place].time_stamp - entry[place-1].time_stamp;

    assert property (@(posedge clk) disable iff (!rst_n)
      entry_valid[place] |-> (entry_valid[place-1] && !gap[31]));
  end

endmodule
