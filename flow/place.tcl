# Placement

source flow/open.tcl
read_db $build_dir/4_scan_replace.odb
read_libraries SS
read_constraints $flow_sdc
check_constraints

# Set wire parasitics, routing layers and the cells that repair may use
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Place timing-driven
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
report_step global_placement

# Repair slew, capacitance and fanout, then setup, where a cell may also
# move to a faster Vt
estimate_parasitics -placement
repair_design
report_step repair_design
repair_timing -setup
report_step repair_timing

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

report_worst_slack -max
report_tns
write_stage 5_place
