# Read-back of the netlist, parasitics and constraints

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# Read the corner's cells first, so that their ps and fF set the SDC units
foreach lib [concat [cell_libs $corner $flow_vts] [macro_libs]] {
    read_liberty $lib
}
read_verilog $views_dir/bevp.v
link_design bevp
puts "timing: $mode $corner, [llength [get_cells *]] instances in bevp.v"

# Read the parasitics and count the nets left without them
read_spef $views_dir/bevp.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no count: $annotation"
}
puts "timing: $unannotated drivers without parasitics"

set sdc bevp_${mode}_$corner.sdc
read_sdc $views_dir/$sdc
set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
puts "timing: clocks [join $clocks {, }] from $sdc"
if {$clocks ne {cfg_clk clk}} {
    error "$sdc defines the clocks {$clocks}, not clk and cfg_clk"
}

# Report the worst setup and hold slack in ps
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "no slack figure: setup '$setup', hold '$hold'"
}
puts [format "timing: %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
