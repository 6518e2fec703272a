# Functional mode constraints

# Clocks
#
# cfg_clk is the core clock divided by two outside the block. Both start at
# the same origin and are timed together as synchronous clocks.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]

# The chip keeps the two clock pins within 20 ps of each other at every
# corner, which adds to the uncertainty of every path between them.
set_clock_uncertainty -from clk -to cfg_clk -setup 50
set_clock_uncertainty -from cfg_clk -to clk -setup 50
set_clock_uncertainty -from clk -to cfg_clk -hold 28
set_clock_uncertainty -from cfg_clk -to clk -hold 28

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bevp_common.sdc]

# AXI4 read manager
set_input_delay {*}$core_clock -max 470 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 470 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# AXI4-Stream manager
set_input_delay {*}$core_clock -max 380 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Scan ports, idle in this mode
set_input_delay {*}$core_clock -max 380 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 380 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# AXI4-Lite subordinate and interrupt
set_input_delay {*}$cfg_clock -max 850 $lite_inputs
set_input_delay {*}$cfg_clock -min 0 $lite_inputs
set_output_delay {*}$cfg_clock -max 850 $lite_outputs
set_output_delay {*}$cfg_clock -min 0 $lite_outputs
