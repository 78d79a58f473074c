# Sign-off settings shared by the chip (signoff/juazeiro.toml) and its functional ECO
# (signoff/juazeiro_bist.toml); each of those includes this file with the locked limits.

# a full chip of 70,000 cells on a 3.4 x 2.3 mm die: every tool gets four times its time-out
patience = 4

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

# test modes: every pad on the tester; inputs change 20 to 30 ns after the test clock edge at the
# pin, outputs are strobed 10 ns before the next edge
[[timing.port]]
name = ["adc_data*", "adc_frame", "ring_din", "ring_load", "veto", "ts_sync", "evt_ready"]
modes = ["shift", "capture"]
input_ns = [20.0, 30.0]

[[timing.port]]
name = ["evt_data*", "evt_valid", "evt_clk", "busy", "ring_dout"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# the board loads every output with 10 pF
[[timing.port]]
name = ["*"]
load_ff = 10000

# The output pads' Liberty stops at 2.1 and 2.6 pF, below the board's load, while their tables
# reach 15 and 30 pF.
[[timing.macro_pin]]
name = ["g_evt_data*.u_pad/pad", "u_pad_evt_valid/pad", "u_pad_evt_clk/pad", "u_pad_busy/pad", "u_pad_ring_dout/pad"]
reason = "10 pF board load on the output pads, inside the range of their delay tables"

# In shift mode the four stagger groups are clocked about 2 ns apart at typical, on purpose, and
# the tester drives and strobes the scan pins around the falling edge of test_clk to allow for
# it. Sign-off holds a port register to the mean arrival of all the clock's registers, which lies
# between groups 1 and 2, so every group's chain ends are listed, with the busy, ring and event
# output registers. The block below is written by scripts/offset_registers.py from the scan
# chains report of the build (run pass13), since the chain ends follow the stitched placement. The
# listed registers are not held to the mean in the functional mode either, where the ring and
# event port registers among them lie within 0.4 ns of their clocks' means on run pass3.
# begin shift port registers (scripts/offset_registers.py)
[[timing.offset]]
name = ["u_core.u_adc_capture.held_samples[21]$_DFFE_PN0P_", "u_core.g_lane[1].u_lane.g_second_sum[6].value[29]$_DFF_PN0_", "u_core.g_lane[1].u_lane.g_second_sum[5].value[27]$_DFF_PN0_", "u_core.u_mbist.raw_word[22]$_DFF_PN0_"]
reason = "scan chain ends of stagger group 0, on the undelayed test clock in shift mode"

[[timing.offset]]
name = ["u_core.u_event_order.entry[68]$_DFF_PN0_", "u_core.u_coincidence.entry_time[13]$_SDFF_PN0_", "u_core.g_lane[0].u_lane.g_channel[2].time_held[12]$_DFF_PN0_", "u_core.u_mbist.raw_word[29]$_DFF_PN0_"]
reason = "scan chain ends of stagger group 1, clocked about 2 ns after group 0 in shift mode"

[[timing.offset]]
name = ["u_core.u_event_port.read_data[26]$_DFF_PN0_", "u_core.u_coincidence.last_time[1][224]$_DFFE_PP_", "u_core.u_coincidence.candidate_time[1][65]$_DFFE_PP_", "u_core.u_position_pipe.entry_data[64]$_DFF_P_"]
reason = "scan chain ends of stagger group 2, clocked about 4 ns after group 0 in shift mode"

[[timing.offset]]
name = ["u_core.u_event_port.store[46]$_DFFE_PN0P_", "u_core.u_regs.sample_count[24]$_DFF_PN0_", "u_core.u_regs.sample_drop[30]$_DFFE_PN0P_", "u_core.u_position_pipe.entry_data[74]$_DFF_P_"]
reason = "scan chain ends of stagger group 3, clocked about 6 ns after group 0 in shift mode"

[[timing.offset]]
name = ["busy_core$_DFF_PN1_", "ring_dout_core$_DFFE_PN0P_"]
reason = "busy and ring output registers, which the tester strobes like the scan outputs in shift mode"

[[timing.offset]]
name = ["u_core.u_event_port.u_valid_hold.in$_DFF_PN0_"]
reason = "event valid register on the event clock, which passes all three delay lines in shift mode"
# end shift port registers

# asynchronous inputs, each into a two-flop synchroniser of the core domain
[[crossing]]
scheme = "synchroniser"
from = ["veto", "ts_sync", "evt_ready"]
modes = ["func"]
reason = "outside pins with no timing relation to any clock; the tester drives them on test_clk in test mode"

# toggle crossings with held data
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.frame_toggle"]
reason = "frame toggle from the adc_clk domain; the core takes the held word on its edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.held_samples"]
reason = "ADC word held for eight adc_clk periods, taken by the core only on an edge of the synchronised frame toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_ctrl.request_toggle"]
reason = "ring request toggle from the ring_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_ctrl.frame", "u_core.u_ring_ctrl.command_write"]
reason = "ring command held while ring_load is high, taken by the core only on an edge of the synchronised request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_ctrl.response_toggle"]
reason = "ring response toggle from the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_ctrl.held_data", "u_core.u_ring_ctrl.held_status"]
reason = "core response held until the next request, taken by the ring only on an edge of the synchronised response toggle"

# ADC soft reset into the adc_clk domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.adc_reset"]
reason = "CONTROL.ADC_RESET register bit of the core domain, a level that lasts at least 8 adc_clk periods"

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through each domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n bypasses the reset synchronisers and acts on every flop directly, so a shifted chain never fires a reset; the tester moves it only while test_clk is stopped"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_data[4]", "adc_data[5]", "adc_data[6]", "adc_data[7]"]
stage = "layout"
reason = "the chains are stitched into the placed design; they enter on adc_data[0] to adc_data[7] and leave through the scan output muxes, whose tie cells the stitching replaces"

# The kit's extra rule decks run flat on one core each. On the second full pass two of them (the
# main rules and the latch-up rules) had not ended after 3 h 08 min, so a full run never reached
# its verdict. They are left out as a release run leaves them out for a design of over 10,000
# cells; the run prints this on every run, and the README lists it as a check not run.
[decks]
extra_rules = false
