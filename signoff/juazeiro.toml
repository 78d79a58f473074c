include = "signoff/juazeiro.limits.toml"
design = "design.json"

[files]
synth = "build/juazeiro/synth/juazeiro.v"
odb = "build/juazeiro/final/juazeiro.odb"
gds = "build/juazeiro/final/juazeiro.gds"

# pads and SRAMs come from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# timing modes, functional first
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# the event clock as divided on the mux after its divider, before the pad
[[timing.clock]]
name = ["evt_divided"]
modes = ["func"]
period_ns = 16.666

# test modes: every pad on the tester, 10 ns from the test clock edge at the pin (the default at pads)
[[timing.port]]
name = ["adc_data*", "adc_frame", "ring_din", "ring_load", "veto", "ts_sync", "evt_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["evt_data*", "evt_valid", "evt_clk", "busy", "ring_dout"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# the board loads every output with 10 pF
[[timing.port]]
name = ["*"]
load_ff = 10000
