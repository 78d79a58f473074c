// Position pipeline

module position_pipe
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  input  logic pair_valid,
  input  pair_t pair,
  input  logic [CHANNELS-1:0][15:0] gain,
  input  logic [CHANNELS-1:0][15:0] offset,
  input  logic table_request,
  input  logic table_write,
  input  logic [10:0] table_address,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,
  input  bist_t bist,
  output logic [3:0][31:0] bist_table_data,
  output logic event_valid,
  output event_t event_out
);

  // stage registered at the end of each step, counted from pair_valid
  localparam int STAGE_SELECT = 1;
  localparam int STAGE_PRODUCT = STAGE_SELECT + 1;
  localparam int STAGE_SCALE = STAGE_PRODUCT + 1;
  localparam int STAGE_SUM = STAGE_SCALE + 1;
  localparam int DIVIDE_STAGES = 8;
  localparam int STAGE_LOOKUP = STAGE_SUM + DIVIDE_STAGES;
  localparam int STAGE_READ = STAGE_LOOKUP + 1;
  localparam int STAGE_ENTRY = STAGE_READ + 1;
  localparam int STAGE_BLEND = STAGE_ENTRY + 1;
  localparam int LATENCY = STAGE_BLEND + 1;

  // latency budget from the later peak leaving its lane to event_order
  localparam int PAIRING_LATENCY_LIMIT = 3;
  localparam int MERGE_WAIT = 1;
  localparam int HAND_OVER = 1;

  // index 0 is end A, index 1 end B
  localparam int SIDES = 2;

  // Data registers carry no reset. Every use of their content is qualified
  // by a valid bit that both resets clear.

  // carry the valid and the pair's fields through every stage
  logic [LATENCY:1] stage_valid;
  logic [LATENCY:1][2:0] stage_tube;
  logic [LATENCY:1][31:0] stage_time;
  logic [LATENCY:1] stage_pileup;
  logic [LATENCY:STAGE_LOOKUP][11:0] stage_energy;
  logic [STAGE_ENTRY:STAGE_LOOKUP][7:0] stage_fraction;
  logic [STAGE_ENTRY:STAGE_LOOKUP] stage_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], pair_valid};
    end
  end

  // Table accesses enter at the lookup stage while the pipeline is held in
  // core reset, so the tube field carries the access's macro and word.
  always_ff @(posedge clk) begin
    stage_tube[1] <= pair.tube;
    stage_time[1] <= pair.time_stamp;
    stage_pileup[1] <= pair.pileup;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      stage_time[stage] <= stage_time[stage - 1];
      stage_pileup[stage] <= stage_pileup[stage - 1];
      if (stage == STAGE_LOOKUP && table_request) begin
        stage_tube[stage] <= table_address[10:8];
      end else begin
        stage_tube[stage] <= stage_tube[stage - 1];
      end
    end
  end

  // select gain and offset of both ends
  logic [SIDES-1:0][15:0] select_amplitude;
  logic [SIDES-1:0][15:0] select_gain;
  logic [SIDES-1:0][15:0] select_offset;

  always_ff @(posedge clk) begin
    select_amplitude[0] <= pair.amplitude_a;
    select_amplitude[1] <= pair.amplitude_b;
    select_gain[0] <= gain[{pair.tube, 1'b0}];
    select_gain[1] <= gain[{pair.tube, 1'b1}];
    select_offset[0] <= offset[{pair.tube, 1'b0}];
    select_offset[1] <= offset[{pair.tube, 1'b1}];
  end

  // Multiply and add the offset in one carry-save tree. The offset row is
  // shifted up by 12, so the later shift down by 12 leaves it exact.
  logic [SIDES-1:0][15:0] scale_value;

  for (genvar side = 0; side < SIDES; side++) begin : g_scale
    logic [16:0][33:0] rows;
    logic [33:0] tree_sum;
    logic [33:0] tree_carry;
    logic [33:0] product_sum;
    logic [33:0] product_carry;
    logic [33:0] total;
    logic [15:0] clamped;
    logic [15:0] value;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
      assign rows[bit_index] = select_gain[side][bit_index] ? {18'd0, select_amplitude[side]} << bit_index : '0;
    end

    assign rows[16] = {{6{select_offset[side][15]}}, select_offset[side], 12'd0};

    carry_save_tree #(
      .ROWS(17),
      .WIDTH(34)
    ) u_tree (
      .rows(rows),
      .sum(tree_sum),
      .carry(tree_carry)
    );

    // finish the sum and clamp to 16 bits
    assign total = product_sum + product_carry;
    assign clamped = total[33] ? 16'd0 : (|total[32:28]) ? 16'hFFFF : total[27:12];

    always_ff @(posedge clk) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
      value <= clamped;
    end

    assign scale_value[side] = value;
  end

  // Form S and 3S for the divider. A zero S divides by 1 instead, which
  // gives Q = 0 and leaves S[16:5] for the energy unchanged.
  logic [16:0] charge_sum;
  logic [3:0][18:0] triple_rows;
  logic [18:0] triple_sum;
  logic [18:0] triple_carry;
  logic [18:0] charge_triple;
  logic charge_zero;

  assign charge_sum = {1'b0, scale_value[0]} + {1'b0, scale_value[1]};
  assign charge_zero = !(|scale_value[0]) && !(|scale_value[1]);
  assign triple_rows[0] = {3'd0, scale_value[0]};
  assign triple_rows[1] = {2'd0, scale_value[0], 1'b0};
  assign triple_rows[2] = {3'd0, scale_value[1]};
  assign triple_rows[3] = {2'd0, scale_value[1], 1'b0};

  carry_save_tree #(
    .ROWS(4),
    .WIDTH(19)
  ) u_triple_tree (
    .rows(triple_rows),
    .sum(triple_sum),
    .carry(triple_carry)
  );

  assign charge_triple = triple_sum + triple_carry;

  // divide in eight radix-4 stages, index 0 loaded by the sum stage
  logic [DIVIDE_STAGES-1:0][16:0] divide_remainder;
  logic [DIVIDE_STAGES-1:0][16:0] divide_divisor;
  logic [DIVIDE_STAGES-1:0][18:0] divide_triple;
  logic [DIVIDE_STAGES-1:1][15:0] divide_quotient;
  logic [DIVIDE_STAGES-1:0][1:0] step_quotient;
  logic [DIVIDE_STAGES-1:0][16:0] step_remainder;

  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    divider_stage u_stage (
      .remainder(divide_remainder[stage]),
      .divisor(divide_divisor[stage]),
      .divisor_triple(divide_triple[stage]),
      .quotient(step_quotient[stage]),
      .remainder_next(step_remainder[stage])
    );
  end

  always_ff @(posedge clk) begin
    divide_remainder[0] <= {1'b0, scale_value[0]};
    divide_divisor[0] <= {charge_sum[16:1], charge_sum[0] | charge_zero};
    divide_triple[0] <= {charge_triple[18:2], charge_triple[1:0] | {2{charge_zero}}};
    divide_quotient[1] <= {14'd0, step_quotient[0]};
    for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
      divide_remainder[stage] <= step_remainder[stage - 1];
      divide_divisor[stage] <= divide_divisor[stage - 1];
      divide_triple[stage] <= divide_triple[stage - 1];
    end
    for (int stage = 2; stage < DIVIDE_STAGES; stage++) begin
      divide_quotient[stage] <= {divide_quotient[stage - 1][13:0], step_quotient[stage - 1]};
    end
  end

  // load the lookup stage from the divider or from a table access
  logic [7:0] lookup_index;
  logic lookup_write;
  logic [31:0] lookup_write_data;
  logic [15:0] quotient;

  assign quotient = {divide_quotient[DIVIDE_STAGES - 1][13:0], step_quotient[DIVIDE_STAGES - 1]};

  // carry energy and fraction to where they are used
  always_ff @(posedge clk) begin
    stage_energy[STAGE_LOOKUP] <= divide_divisor[DIVIDE_STAGES - 1][16:5];
    stage_fraction[STAGE_LOOKUP] <= quotient[7:0];
    for (int stage = STAGE_LOOKUP + 1; stage <= LATENCY; stage++) begin
      stage_energy[stage] <= stage_energy[stage - 1];
    end
    for (int stage = STAGE_LOOKUP + 1; stage <= STAGE_ENTRY; stage++) begin
      stage_fraction[stage] <= stage_fraction[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    lookup_write_data <= table_write_data;
    if (table_request) begin
      lookup_index <= table_address[7:0];
    end else begin
      lookup_index <= quotient[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_access <= '0;
      lookup_write <= 1'b0;
    end else begin
      stage_access <= {stage_access[STAGE_ENTRY-1:STAGE_LOOKUP], table_request};
      lookup_write <= table_request && table_write;
    end
  end

  // read the position tables, tubes 2m and 2m+1 in macro m
  logic [3:0] table_enable;
  logic [8:0] table_word;
  logic [3:0][31:0] table_data;
  logic [3:0][31:0] entry_data;

  assign table_word = {stage_tube[STAGE_LOOKUP][0], lookup_index};

  for (genvar macro = 0; macro < 4; macro++) begin : g_table
    assign table_enable[macro] = (stage_valid[STAGE_LOOKUP] || stage_access[STAGE_LOOKUP]) && stage_tube[STAGE_LOOKUP][2:1] == 2'(macro);

    sram_1p_512x32 u_table (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .enable(table_enable[macro]),
      .write(lookup_write),
      .address(table_word),
      .write_data(lookup_write_data),
      .read_data(table_data[macro]),
      .bist(bist)
    );
  end

  assign bist_table_data = table_data;

  // take each macro's read data straight into a flop
  always_ff @(posedge clk) begin
    entry_data <= table_data;
  end

  // pick the tube's entry, answer a table access
  logic [31:0] entry;

  assign entry = entry_data[stage_tube[STAGE_ENTRY][2:1]];
  assign table_done = stage_access[STAGE_ENTRY];
  assign table_read_data = entry;

  // Interpolate as base * 256 + slope * f in one carry-save tree, so the
  // shift down by 8 afterwards leaves the base exact.
  logic [8:0][25:0] blend_rows;
  logic [25:0] blend_tree_sum;
  logic [25:0] blend_tree_carry;
  logic [25:0] blend_sum;
  logic [25:0] blend_carry;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_blend_row
    assign blend_rows[bit_index] = stage_fraction[STAGE_ENTRY][bit_index] ? {{10{entry[15]}}, entry[15:0]} << bit_index : '0;
  end

  assign blend_rows[8] = {2'd0, entry[31:16], 8'd0};

  carry_save_tree #(
    .ROWS(9),
    .WIDTH(26)
  ) u_blend_tree (
    .rows(blend_rows),
    .sum(blend_tree_sum),
    .carry(blend_tree_carry)
  );

  always_ff @(posedge clk) begin
    blend_sum <= blend_tree_sum;
    blend_carry <= blend_tree_carry;
  end

  // finish the position and clamp to 16 bits
  logic [25:0] blend_total;
  logic [15:0] position;
  logic [15:0] event_position;

  assign blend_total = blend_sum + blend_carry;
  assign position = blend_total[25] ? 16'd0 : blend_total[24] ? 16'hFFFF : blend_total[23:8];

  always_ff @(posedge clk) begin
    event_position <= position;
  end

  assign event_valid = stage_valid[LATENCY];
  assign event_out.time_stamp = stage_time[LATENCY];
  assign event_out.position = event_position;
  assign event_out.energy = stage_energy[LATENCY];
  assign event_out.pileup = stage_pileup[LATENCY];
  assign event_out.tube = stage_tube[LATENCY];

  // check that regs accesses the tables only while the pipeline is held
  // in core reset
  assert property (@(posedge clk)
    !rst_n || !table_request || core_reset);

  // count the clock edges since rst_n for the look-back checks
  // In test mode rst_n can come and go with no clock edge, and $past would then reach back
  // to before the reset, so each check waits until its look-back lies after it.
  logic [LATENCY-1:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[LATENCY-2:0], 1'b1};
    end
  end

  // Every stage passes its valid on unless core_reset is set, so a pair
  // leaves exactly LATENCY cycles after it came in.
  assert property (@(posedge clk)
    !rst_n || !history[0] || stage_valid[1] == $past(pair_valid && !core_reset));

  for (genvar stage = 2; stage <= LATENCY; stage++) begin : g_check_stage
    assert property (@(posedge clk)
      !rst_n || !history[0] || stage_valid[stage] == $past(stage_valid[stage - 1] && !core_reset));
  end

  // check the whole distance in two halves to keep each look-back short
  assert property (@(posedge clk)
    !rst_n || !history[LATENCY / 2 - 1] || !stage_valid[LATENCY / 2] || $past(pair_valid, LATENCY / 2));

  assert property (@(posedge clk)
    !rst_n || !history[LATENCY - LATENCY / 2 - 1] || !event_valid
    || $past(stage_valid[LATENCY / 2], LATENCY - LATENCY / 2));

  // keep the peak-to-ordering path inside PAIR_TO_ORDER_MAX
  assert property (@(posedge clk)
    PAIRING_LATENCY_LIMIT + MERGE_WAIT + LATENCY + HAND_OVER <= PAIR_TO_ORDER_MAX);

endmodule
