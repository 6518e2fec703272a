# Scan shift mode constraints

# Clocks
#
# The tester drives clk and cfg_clk from one 100 MHz clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan enable is held high by the tester throughout shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bevp_common.sdc]

# Ports of the core clock
set core_inputs [concat $axi_inputs $stream_inputs $scan_inputs]
set core_outputs [concat $axi_outputs $stream_outputs $scan_outputs]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports of the AXI4-Lite clock
set_input_delay {*}$cfg_clock -max 3000 $lite_inputs
set_input_delay {*}$cfg_clock -min 0 $lite_inputs
set_output_delay {*}$cfg_clock -max 3000 $lite_outputs
set_output_delay {*}$cfg_clock -min 0 $lite_outputs
