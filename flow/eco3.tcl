# Hold buffers on the routed wires
#
# The second round steps flavours only, and can run out of steps where the
# launch flop is already in R. This round times the routed wires at FF
# alone, as sign-off does, puts a delay cell before each endpoint whose hold
# slack lies under its margin, and routes the block again.
# Scan inputs (SI) take the cell at once, because a scan link is a short
# wire from the chain's previous flop with setup to spare. A data input on
# a path from an input port takes it only where its setup slack at SS,
# read in a session of its own, leaves room for the cell. Other hold
# misses are reported and left.

source flow/back_open.tcl
read_db $build_dir/9_eco2.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load FF alone
#
# With SS, TT and FF loaded, the second round read hold at FF 5.7 ps worse
# than a session with FF alone on the same wires (r22). The SPEF is read
# before the constraints, so that the port budgets count from the register
# that sign-off takes (see flow/eco3_view.tcl).
read_libraries FF
set_wires

# Time the routed wires through a SPEF file from a session of its own
set spef $build_dir/reports/eco3.[pid].spef
exec env EXTRACT_DB=$build_dir/9_eco2.odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract_spef.tcl \
    >@ stdout 2>@ stderr
read_spef $spef
read_built_constraints
puts "ECO3: port budgets from [array names ::clock_arrival::chosen]"
puts "ECO3: timing before"
report_worst_slack -max
report_worst_slack -min

# List the endpoints under the hold margins
#
# Scan inputs take a margin of 5 ps and data inputs on paths from input
# ports one of 15 ps, because the route of the whole block that follows
# moves the clock wires too: on r22, u_fill.beat_data[133]_reg/D lost
# 3.0 ps of hold at FF in sign-off through that route.
set hold_margin 5.0
set port_margin 15.0
set setup_room 100.0
set links {}
set port_pins {}
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $port_margin]
if {[llength $paths] >= 100000} {
    error "100000 endpoints or more under $port_margin ps of hold: the list is cut"
}
puts "ECO3: [llength $paths] endpoints under $port_margin ps of hold at FF"
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {[get_property $pin lib_pin_name] eq "SI" && $slack < $hold_margin} {
        lappend links [list $name $slack]
    } elseif {[string first / $start] < 0 && [get_property $pin lib_pin_name] eq "D"} {
        dict set port_pins $name $slack
    } elseif {$slack < $hold_margin} {
        puts [format "ECO3: %s at %.2f ps, left" $name $slack]
    }
}

# Read the setup slack of the port paths' data inputs at SS
if {[dict size $port_pins]} {
    set pin_file $build_dir/reports/eco3.[pid].pins
    set channel [open $pin_file w]
    puts $channel [join [dict keys $port_pins] \n]
    close $channel
    set answer [exec env VIEW_DB=$build_dir/9_eco2.odb VIEW_SPEF=$spef VIEW_CORNER=SS VIEW_PINS=$pin_file \
        openroad -no_init -exit flow/eco3_view.tcl 2>@ stderr]
    file delete $pin_file
    set setup {}
    foreach line [split $answer \n] {
        if {[lindex $line 0] eq "SETUP"} {
            dict set setup [lindex $line 1] [lindex $line 2]
        }
    }
    dict for {name slack} $port_pins {
        if {![dict exists $setup $name]} {
            error "no setup slack at SS was read for $name"
        }
        set room [dict get $setup $name]
        if {$room >= $setup_room} {
            lappend links [list $name $slack]
        } else {
            puts [format "ECO3: %s at %.2f ps, left: %.1f ps of setup at SS" $name $slack $room]
        }
    }
}
puts "ECO3: [llength $links] endpoints under their hold margins"

# Put a delay cell before each
#
# The platform bars HB3xp67 for pin access, but it has the pin bars of
# BUFx2; it is freed for these insertions alone, as in the tree stage.
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set changed {}
unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_R]
set count 0
foreach link $links {
    lassign $link name slack
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lappend changed [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [list [get_pins $name]] -buffer_cell HB3xp67_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco3_hold_$count -net_name eco3_hold_net_$count
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend changed [[$iterm getNet] getName]
    puts [format "ECO3: %s at %.2f ps given %s" $name $slack [$buffer getName]]
    incr count
}
set_dont_use $dont_use_cells

file delete $spef

# Legalize the new cells alone
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# Take the wires off every net and route the block again
#
# Routed beside the kept wires, the 114 changed nets stopped the router in
# its second pass with DRT-1231 on D, SI and SE pins of kept flops (r22),
# as the first round's route did in r20, so this round routes the whole
# block again from the guides, as the first round does.
set changed [lsort -unique $changed]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO3: [llength $changed] nets changed; the wires of every net taken off"
set drc_report $build_dir/reports/9_eco3.drc.rpt
file delete $drc_report
set_routing_layers -signal $signal_layers -clock M5-M7
detailed_route -output_drc $drc_report -verbose 1
set markers [route_markers $drc_report]
set property [odb::dbIntProperty_find $block route_drc_markers]
if {$property eq "NULL"} {
    odb::dbIntProperty_create $block route_drc_markers $markers
} else {
    $property setValue $markers
}
puts "ECO3: $markers DRC markers"
if {$markers} {
    write_db $build_dir/9_eco3_drc.odb
    error "the hold round's route left $markers DRC markers, see $drc_report and $build_dir/9_eco3_drc.odb"
}
write_stage 9_eco3

# Time the result on its own extracted wires, in a session of its own, so
# that the port budgets count from the register that sign-off takes on
# the new wires
exec env EXTRACT_DB=$build_dir/9_eco3.odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract_spef.tcl \
    >@ stdout 2>@ stderr
puts "ECO3: timing after at FF, routed wires"
exec env VIEW_DB=$build_dir/9_eco3.odb VIEW_SPEF=$spef VIEW_CORNER=FF openroad -no_init -exit flow/eco3_view.tcl \
    >@ stdout 2>@ stderr
file delete $spef
