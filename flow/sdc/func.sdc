# Functional mode constraints

# core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# ADC forwarded clock, data on both edges
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]

# control ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# event clock
# The divided clock is defined on the mux after the divider flop, because the tree
# builder crashes on a generated clock at a flop's own output.
create_generated_clock -name evt_divided -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_clock_reset.u_evt.u_cell/X]

# The event port budget counts from the forwarded clock at its pad, so the clock is
# generated again on the output port.
create_generated_clock -name evt_clk -source [get_pins u_core.u_clock_reset.u_evt.u_cell/X] \
  -master_clock evt_divided -divide_by 1 [get_ports evt_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional clocks and scan off
# Select the functional clock at every test clock mux and keep the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board ties test_clk low when no tester drives it.
set_case_analysis 0 [get_ports test_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# ADC lanes, settled 4.5 ns after each edge at the pin and held 1 ns past the next
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $adc_inputs

# event port, against the forwarded clock at its pin
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_output_delay -clock evt_clk -max 7.0 $event_outputs
set_output_delay -clock evt_clk -min -1.0 $event_outputs

# event port sequencer and store into the event output registers
# byte_index, send_slot and sending step only in the core cycles where evt_clk falls (the
# port's evt_phase copies the divider, and an assertion in the core checks that it does),
# so they never change at an evt_clk rise. The slot being sent is never written while it is
# sent (two assertions in the port), and evt_data has no meaning while evt_valid is low. So
# no bit that the output registers take with evt_valid high changes at the rise, and the
# hold check is made against the next core edge. Setup keeps its one core period.
set_multicycle_path -hold 1 -start \
  -from [get_cells {u_core.u_event_port.byte_index* u_core.u_event_port.send_slot* u_core.u_event_port.sending*
    u_core.u_event_port.store[*}] \
  -to [get_clocks evt_divided]

# control ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_load}]
# ring_dout must be valid 40 ns after the edge, the next chip's ring_din budget, so the
# output delay is the other 60 ns of the period.
set_output_delay -clock ring_clk -max 60.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# scan inputs of the flops
# With scan_en low every scan flop takes D, so nothing that reaches SCD is captured. The
# chains join flops of different clocks inside a stagger group, so these paths keep only
# a crossing's bound of one core period, and their hold check is dropped.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *] \
  -filter "lib_pin_name == SCD"]
set_max_delay 8.333 -ignore_clock_latency -to $scan_data_pins
# SCD is not captured while scan_en is low
set_false_path -hold -to $scan_data_pins

# crossings between unrelated clocks
# Each crossing is bounded to one core period, the shortest period on either side, and
# its hold check is dropped, since no edge of one clock relates to the other.
set crossing_bound 8.333

# ADC frame toggle into its core synchroniser
set_max_delay $crossing_bound -ignore_clock_latency \
  -to [get_pins {u_core.u_adc_capture.u_toggle_sync.first*/D}]
# no hold between adc_clk and core_clk
set_false_path -hold -to [get_pins {u_core.u_adc_capture.u_toggle_sync.first*/D}]

# ADC held word into frame_samples
# The word is held for eight adc_clk periods and is taken two to four core cycles after
# its toggle, which the synchroniser above carries.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_core.u_adc_capture.held_samples*}] -to [get_clocks core_clk]
# no hold between adc_clk and core_clk
set_false_path -hold -from [get_cells {u_core.u_adc_capture.held_samples*}] -to [get_clocks core_clk]

# ADC soft reset bit into its adc_clk synchroniser
set_max_delay $crossing_bound -ignore_clock_latency \
  -to [get_pins {u_core.u_adc_capture.u_reset_sync.first*/D}]
# no hold between core_clk and adc_clk
set_false_path -hold -to [get_pins {u_core.u_adc_capture.u_reset_sync.first*/D}]

# ring request and response toggles into their synchronisers
set ring_toggles [get_pins {u_core.u_ring_ctrl.u_request_sync.first*/D u_core.u_ring_ctrl.u_response_sync.first*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $ring_toggles
# no hold between ring_clk and core_clk
set_false_path -hold -to $ring_toggles

# ring command into the core request registers
# The command stays in the frame while ring_load is high, at least four ring_clk
# periods, and the core takes it after the request toggle is synchronised.
set ring_command [get_cells {u_core.u_ring_ctrl.frame* u_core.u_ring_ctrl.command_write*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_command -to [get_clocks core_clk]
# no hold between ring_clk and core_clk
set_false_path -hold -from $ring_command -to [get_clocks core_clk]

# core response into the ring frame
# The response is held until the next request, and the ring takes it after the response
# toggle is synchronised.
set ring_response [get_cells {u_core.u_ring_ctrl.held_status* u_core.u_ring_ctrl.held_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_response -to [get_clocks ring_clk]
# no hold between core_clk and ring_clk
set_false_path -hold -from $ring_response -to [get_clocks ring_clk]

# asynchronous inputs
# veto, ts_sync and evt_ready enter two-flop synchronisers. One core period from the pad
# keeps them seen two to three core cycles after the pad.
set asynchronous_inputs [get_ports {veto ts_sync evt_ready}]
# Give them a core-clock reference so that their synchroniser inputs count as constrained.
set_input_delay 0.0 -clock core_clk $asynchronous_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
# no clock launches them
set_false_path -hold -from $asynchronous_inputs

# rst_n is asserted asynchronously and released through each domain's reset synchroniser,
# so only its delay to the synchronisers is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# no clock launches it, and the synchronisers take its release
set_false_path -hold -from [get_ports rst_n]

# level output
# The board reads busy as a level, not against a clock. Bound its pad delay to one core
# period so that it follows the core cycle by cycle.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports busy]
# no clock samples it on the board
set_false_path -hold -to [get_ports busy]
