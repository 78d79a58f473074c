// Juazeiro-PSD chip with pad ring

module juazeiro_chip (
  input  logic core_clk,
  input  logic rst_n,
  input  logic veto,
  input  logic ts_sync,
  output logic busy,
  input  logic [15:0] adc_data,
  input  logic adc_clk,
  input  logic adc_frame,
  output logic [7:0] evt_data,
  output logic evt_valid,
  output logic evt_clk,
  input  logic evt_ready,
  input  logic ring_clk,
  input  logic ring_din,
  input  logic ring_load,
  output logic ring_dout,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en
);

  logic core_clk_core;
  logic rst_n_core;
  logic veto_core;
  logic ts_sync_core;
  logic busy_core;
  logic [15:0] adc_data_core;
  logic adc_clk_core;
  logic adc_frame_core;
  logic [7:0] evt_data_core;
  logic evt_valid_core;
  logic evt_clk_core;
  logic evt_ready_core;
  logic ring_clk_core;
  logic ring_din_core;
  logic ring_load_core;
  logic ring_dout_core;
  logic test_clk_core;
  logic test_mode_core;
  logic scan_en_core;

  // south row, west to east: ADC lanes, ADC clock and frame, event port
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_adc_data
    sg13g2_IOPadIn u_pad (
      .pad(adc_data[bit_index]),
      .p2c(adc_data_core[bit_index])
    );
  end

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad(adc_clk),
    .p2c(adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_frame (
    .pad(adc_frame),
    .p2c(adc_frame_core)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_evt_data
    sg13g2_IOPadOut30mA u_pad (
      .pad(evt_data[bit_index]),
      .c2p(evt_data_core[bit_index])
    );
  end

  sg13g2_IOPadOut30mA u_pad_evt_valid (
    .pad(evt_valid),
    .c2p(evt_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_evt_clk (
    .pad(evt_clk),
    .c2p(evt_clk_core)
  );

  sg13g2_IOPadIn u_pad_evt_ready (
    .pad(evt_ready),
    .p2c(evt_ready_core)
  );

  // north row
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_veto (
    .pad(veto),
    .p2c(veto_core)
  );

  sg13g2_IOPadIn u_pad_ts_sync (
    .pad(ts_sync),
    .p2c(ts_sync_core)
  );

  sg13g2_IOPadOut16mA u_pad_busy (
    .pad(busy),
    .c2p(busy_core)
  );

  // west row
  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad(ring_din),
    .p2c(ring_din_core)
  );

  sg13g2_IOPadIn u_pad_ring_load (
    .pad(ring_load),
    .p2c(ring_load_core)
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout (
    .pad(ring_dout),
    .c2p(ring_dout_core)
  );

  // east row
  sg13g2_IOPadIn u_pad_test_clk (
    .pad(test_clk),
    .p2c(test_clk_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  // core supply: one pair south, three north, one each on west and east
  for (genvar pair = 0; pair < 6; pair++) begin : g_core_supply
    (* keep *) sg13g2_IOPadVdd u_vdd ();
    (* keep *) sg13g2_IOPadVss u_vss ();
  end

  // I/O supply: two pairs south, two north, one each on west and east
  for (genvar pair = 0; pair < 6; pair++) begin : g_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();
  end

  juazeiro_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .veto(veto_core),
    .ts_sync(ts_sync_core),
    .busy(busy_core),
    .adc_data(adc_data_core),
    .adc_clk(adc_clk_core),
    .adc_frame(adc_frame_core),
    .evt_data(evt_data_core),
    .evt_valid(evt_valid_core),
    .evt_clk(evt_clk_core),
    .evt_ready(evt_ready_core),
    .ring_clk(ring_clk_core),
    .ring_din(ring_din_core),
    .ring_load(ring_load_core),
    .ring_dout(ring_dout_core),
    .test_clk(test_clk_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core)
  );

endmodule
