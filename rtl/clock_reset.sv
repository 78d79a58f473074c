// Clocks, resets and test clocking

module clock_reset
  import juazeiro_pkg::*;
#(
  parameter int STAGGER_STAGES = 5,
  parameter int RING_GROUP = 0,
  parameter int EVENT_GROUP = GROUPS - 1
) (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic ring_clk,
  input  logic test_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [GROUPS-1:0] clk_core,
  output logic clk_adc,
  output logic clk_adc_fall,
  output logic clk_ring,
  output logic clk_evt,
  output logic rst_core_n,
  output logic rst_adc_n,
  output logic rst_ring_n,
  output logic rst_evt_n
);

  logic [GROUPS-1:0] test_delayed;
  logic [GROUPS-1:0] test_group;
  logic adc_clk_n;
  logic evt_divider;

  // stagger the shift clocks, 2 ns a group at the typical corner
  assign test_delayed[0] = test_clk;

  for (genvar group = 1; group < GROUPS; group++) begin : g_stagger
    delay_line #(
      .STAGES(STAGGER_STAGES)
    ) u_delay (
      .in(test_delayed[group-1]),
      .out(test_delayed[group])
    );
  end

  // align the groups again for capture
  // Each select is held in a latch that opens only while test_clk and the group's delayed
  // clock are both low, so a scan_en change between shift and capture never cuts a pulse
  // short or adds one.
  assign test_group[0] = test_clk;

  for (genvar group = 1; group < GROUPS; group++) begin : g_shift_select
    logic select_held;

    clock_select_latch u_hold (
      .clk0(test_clk),
      .clk1(test_delayed[group]),
      .select(scan_en),
      .select_held(select_held)
    );

    clock_mux u_mux (
      .clk0(test_clk),
      .clk1(test_delayed[group]),
      .select(select_held),
      .clk_out(test_group[group])
    );
  end

  // core clock of each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_core
    clock_mux u_mux (
      .clk0(core_clk),
      .clk1(test_group[group]),
      .select(test_mode),
      .clk_out(clk_core[group])
    );
  end

  // ADC clock, rising and falling capture (group 0)
  clock_inverter u_adc_invert (
    .clk(adc_clk),
    .clk_n(adc_clk_n)
  );

  clock_mux u_adc_rise (
    .clk0(adc_clk),
    .clk1(test_group[0]),
    .select(test_mode),
    .clk_out(clk_adc)
  );

  clock_mux u_adc_fall (
    .clk0(adc_clk_n),
    .clk1(test_group[0]),
    .select(test_mode),
    .clk_out(clk_adc_fall)
  );

  // ring clock, in the group of the west pads
  clock_mux u_ring (
    .clk0(ring_clk),
    .clk1(test_group[RING_GROUP]),
    .select(test_mode),
    .clk_out(clk_ring)
  );

  // event clock, core clock divided by two, in the group of the event pads
  always_ff @(posedge clk_core[EVENT_GROUP] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      evt_divider <= 1'b0;
    end else begin
      evt_divider <= ~evt_divider;
    end
  end

  clock_mux u_evt (
    .clk0(evt_divider),
    .clk1(test_group[EVENT_GROUP]),
    .select(test_mode),
    .clk_out(clk_evt)
  );

  // reset synchronisers, one a domain
  reset_sync u_core_reset (
    .clk(clk_core[GROUPS-1]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_adc_reset (
    .clk(clk_adc),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_adc_n)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ring_n)
  );

  reset_sync u_evt_reset (
    .clk(clk_evt),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_evt_n)
  );

endmodule
