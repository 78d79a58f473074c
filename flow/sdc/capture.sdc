# Scan capture constraints

# test clock, 20 MHz, on every group with the delay lines bypassed
create_clock -name test_clk -period 50.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# capture
# Select test_clk at every clock mux and bypass the stagger delay lines, so the four
# groups are aligned and every flop takes D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Each group's shift select holds scan_en in a latch that opens only while both inputs of its
# clock mux are low, and static timing carries no constant through a latch, so the held
# select gets the same case.
set_case_analysis 0 [get_pins {u_core.u_clock_reset.g_shift_select*.u_hold.u_latch/Q}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board and tester
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# scan pins: inputs change 20 to 30 ns after the test clock edge, outputs are strobed 10 ns before the next
set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
set_input_delay -clock test_clk -max 30.0 $scan_inputs
set_input_delay -clock test_clk -min 20.0 $scan_inputs
set_output_delay -clock test_clk -max 10.0 [get_ports {evt_data[*]}]
set_output_delay -clock test_clk -min 0.0 [get_ports {evt_data[*]}]

# other pads, driven and strobed by the tester like the scan pins
set tester_inputs [get_ports {adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15] adc_frame ring_din ring_load veto ts_sync evt_ready}]
set_input_delay -clock test_clk -max 30.0 $tester_inputs
set_input_delay -clock test_clk -min 20.0 $tester_inputs
set tester_outputs [get_ports {evt_valid evt_clk busy ring_dout}]
set_output_delay -clock test_clk -max 10.0 $tester_outputs
set_output_delay -clock test_clk -min 0.0 $tester_outputs

# asynchronous reset
# In test mode rst_n reaches every flop directly. The tester moves it only while test_clk
# is stopped, so its delay is bounded to under half a test clock period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# no clock launches it
set_false_path -hold -from [get_ports rst_n]
