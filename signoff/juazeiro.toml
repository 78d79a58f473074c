include = ["signoff/juazeiro.limits.toml", "signoff/juazeiro.common.toml"]
design = "design.json"

[files]
synth = "build/juazeiro/synth/juazeiro.v"
odb = "build/juazeiro/final/juazeiro.odb"
gds = "build/juazeiro/final/juazeiro.gds"

# shift select latches of stagger groups 1 to 3
[[allow]]
what = "latch"
names = ["u_core.u_clock_reset.g_shift_select*.u_hold.u_latch"]
reason = "each holds its group's shift select while either of the mux's clocks is high, so that a scan_en change makes no short or extra clock pulse (specification, Clocks)"
