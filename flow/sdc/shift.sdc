# Scan shift constraints

# test clock, 20 MHz
# Each stagger group gets it through its own delay lines, which are real cells, so the
# 2 ns steps come out of the timing itself.
create_clock -name test_clk -period 50.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift
# Select test_clk at every clock mux, through the stagger delay lines, and shift the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Each group's shift select holds scan_en in a latch that opens only while both inputs of its
# clock mux are low, and static timing carries no constant through a latch, so the held
# select gets the same case.
set_case_analysis 1 [get_pins {u_core.u_clock_reset.g_shift_select*.u_hold.u_latch/Q}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board and tester
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# scan inputs change 20 to 30 ns after the test clock edge, outputs are strobed 10 ns before the next
# The tester drives inputs around the falling edge, so that they hold past the latest stagger group's clock.
set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
set_input_delay -clock test_clk -max 30.0 $scan_inputs
set_input_delay -clock test_clk -min 20.0 $scan_inputs
set_output_delay -clock test_clk -max 10.0 [get_ports {evt_data[*]}]
set_output_delay -clock test_clk -min 0.0 [get_ports {evt_data[*]}]

# other pads, driven and strobed by the tester like the scan pins
set tester_inputs [get_ports {adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15] adc_frame ring_din ring_load veto ts_sync evt_ready}]
set_input_delay -clock test_clk -max 30.0 $tester_inputs
set_input_delay -clock test_clk -min 20.0 $tester_inputs
set tester_outputs [get_ports {evt_valid busy ring_dout}]
set_output_delay -clock test_clk -max 10.0 $tester_outputs
set_output_delay -clock test_clk -min 0.0 $tester_outputs

# forwarded event clock
# In test mode the evt_clk port forwards the clock of the event port's stagger group, after
# all three delay lines, as it forwards the divided clock in the functional mode. It is a
# clock there too, generated on the port, and not data for the tester to strobe: timed as
# strobed data, its falling edge had half a test clock period to cross the three delay lines
# and the output pad into 10 pF, and missed the strobe by 0.589 ns at slow (run eco-2300).
create_generated_clock -name evt_clk -source [get_pins u_core.u_clock_reset.u_evt.u_cell/X] \
  -master_clock test_clk -divide_by 1 [get_ports evt_clk]

# functional inputs of the flops
# With scan_en high every scan flop takes SCD and ignores D, as the proof on the cell
# model shows, and the D checks of the kit's scan flop carry no scan-enable condition.
# A functional path between stagger groups could not meet shift hold and functional
# setup together, so it is removed here and timed in the capture and functional modes.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *] \
  -filter "lib_pin_name == D"]

# enables of the clock gates
# With scan_en high on SCE the gate stays open whatever GATE is, so its gating check has
# nothing to protect. The macro clock gates hold GATE low instead, which stops the SRAM
# clocks, and case analysis carries that through.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] \
  -filter "lib_pin_name == GATE"]

# asynchronous reset
# In test mode rst_n reaches every flop directly. The tester moves it only while test_clk
# is stopped, so its delay is bounded to under half a test clock period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# no clock launches it
set_false_path -hold -from [get_ports rst_n]
