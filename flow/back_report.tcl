# Back-end stage report

source flow/back_open.tcl

# Load one stage in one mode at one corner
lassign [list $::env(STAGE) $::env(MODE) $::env(CORNER)] stage mode corner
read_db $build_dir/$stage.odb
read_libraries $corner

# Parasitics before the constraints, so that the port budgets count from
# the register that sign-off takes (see flow/eco3_view.tcl)
set parasitics [load_parasitics]
set ::clock_tree_built 1
read_constraints constraints/bevp_$mode.sdc
set block [ord::get_db_block]

# Report timing
set report $build_dir/reports/$stage.$mode.$corner.txt
file mkdir [file dirname $report]
utl::teeFileBegin $report
puts "Report of $stage in mode $mode at corner $corner, parasitics $parasitics"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count standard cells and their area, leaving out taps, fill and decap
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Read the router's figures that the stages keep in the database
set routing ""
foreach {property label} {global_route_overflow overflow route_drc_markers "DRC markers"} {
    set found [odb::dbIntProperty_find $block $property]
    if {$found ne "NULL"} {
        append routing [format ", %s %d" $label [$found getValue]]
    }
}
puts [format "Summary: %s %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d cells, %.0f um2%s" \
    $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cells $area $routing]
utl::teeFileEnd
