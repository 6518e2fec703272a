# Global routing

source flow/back_open.tcl

# Load the design at both corners
read_db $build_dir/7_cts.odb
read_corners
read_built_constraints
set_wires
set block [ord::get_db_block]

# Give every constant pin a tie cell of its own
#
# Synthesis maps each constant to one tie cell, whose single low and high
# nets then reach 58 output ports across the die at several ns of slew.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}
detailed_placement

# Route globally, and stop on any overflow
#
# The floorplan leaves every third M7 track out of the track grid, so the
# router's M7 capacity already counts only the two free tracks of three.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/8_grt.congestion.rpt -verbose
odb::dbIntProperty_create $block global_route_overflow 0

# Repair with global-route parasitics
#
# Setup keeps a guard band of the estimates' spread against extracted
# wires, 22 ps at the 90th percentile (run r8). The tree stage repaired
# the bulk of hold with no margin, and hold is repaired here again on the
# global routes of the finished tree with 10 ps. The 22 ps band was
# measured on long setup paths at SS; hold paths are short and timed at
# FF, where the same wire error is a smaller delay. With 22 ps on the r9
# database, hold repair met 9,481 endpoints and did not finish in 80
# minutes. The routed ECO repairs what is left with its own margin.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
keeping_input_buffers { repair_timing -setup -setup_margin 22 -repair_tns 100 }

# Time hold buffers on placement estimates
#
# With global routes as the source, hold repair met 2,600 endpoints on the
# r10 database and printed no pass in 13 minutes, on one core. With
# placement as the source, each new net gets the calibrated estimate, every
# other net keeps its global-route estimate, and the repaired nets are
# routed once below.
global_route -start_incremental
est::set_parasitics_src placement
unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10
set_dont_use $dont_use_cells

# Legalize the repairs and route their nets again
#
# The router must be in incremental mode before the hold buffers are
# inserted. Started after them, it met their nets unknown during
# legalization and the session stopped with signal 11 (r10).
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/8_grt.incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded
write_stage 8_grt
