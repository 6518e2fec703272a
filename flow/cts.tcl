# Clock tree synthesis

source flow/back_open.tcl

# Load the design at both corners with ideal clocks
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/6_scan.odb"}]
puts "Clock tree: reading $input"
read_db $input
read_corners
read_constraints $flow_sdc
check_constraints
set_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12_ASAP7_75t_SL

# Find a site inside the core next to a pin, below the halo of a macro
# that stands under the pin
proc pin_location {port} {
    global block dbu macro_halo
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
        set macro [$inst getBBox]
        if {[[$inst getMaster] isBlock] && $x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo
                && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
            set y [expr {[$macro yMin] - $halo}]
        }
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffer each clock port at its pin
#
# The port's driver then sees one short wire, and the tree starts from a
# strong buffer. The port buffer is of a size that the tree builder does
# not use, because it skips a clock net that already holds one of its own
# buffers (CTS-0105).
foreach clock {clk cfg_clk} {
    insert_buffer -net $clock -buffer_cell BUFx16f_ASAP7_75t_SL -location [pin_location $clock] \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}

# Take the SRAM clock pins off the clk net
#
# The tree builder gives macros a tree of their own, which clocked them far
# from the flops. They join the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}
puts "Clock tree: [llength $srams] SRAM clock pins set aside"

# Build the trees of clk and cfg_clk
#
# The tree builder picks its dummy loads from the fast corner's libraries,
# which have no physical cells (CTS-0118), so no dummy loads are used.
clock_tree_synthesis -root_buf $tree_buffer \
    -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $tree_buffer] \
    -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Buffer clock wires longer than 60 um
#
# The tree builder's own limit of 126 um left clock pins at 100 ps of slew
# at TT, where sign-off allows 60 ps.
repair_clock_nets -max_wire_length 60
detailed_placement
set_propagated_clock [all_clocks]

# Balance cfg_clk to clk at the crossing flops
#
# A chain of tree buffers at the cfg_clk port delays the whole cfg_clk
# tree. One buffer is inserted to measure a stage at each corner, the
# count that leaves the least difference at both corners follows, and the
# stage at the port is then sized to trim what remains.
set crossing [crossing_registers]
puts "Clock tree: [llength [dict get $crossing clk]] clk and [llength [dict get $crossing cfg_clk]] cfg_clk crossing flops"

# Measure cfg_clk less clk at the crossing flops at both corners
proc crossing_difference {} {
    global crossing
    estimate_parasitics -placement
    set difference {}
    foreach corner {SS FF} {
        lassign [insertion_summary [dict get $crossing clk] clk $corner] least core
        set mean($corner) $core
        lassign [insertion_summary [dict get $crossing cfg_clk] cfg_clk $corner] least config
        dict set difference $corner [expr {$config - $core}]
    }
    puts [format "Clock tree: clk %.1f ps at SS and %.1f ps at FF, cfg_clk less clk %.1f ps and %.1f ps" \
        $mean(SS) $mean(FF) [dict get $difference SS] [dict get $difference FF]]
    return $difference
}

proc worst_of {difference} {
    return [expr {max(abs([dict get $difference SS]), abs([dict get $difference FF]))}]
}

# Insert one more stage at the port
set chain 0
proc add_delay_stage {} {
    global chain tree_buffer
    incr chain
    insert_buffer -net cfg_clk -buffer_cell $tree_buffer -location [pin_location cfg_clk] \
        -buffer_name cfg_clk_delay_$chain -net_name cfg_clk_delay_$chain
}

# Measure one stage, then add the best count of them
set before [crossing_difference]
if {[dict get $before SS] < 0} {
    add_delay_stage
    set after [crossing_difference]
    set step [dict map {corner value} $after { expr {$value - [dict get $before $corner]} }]
    set best_count 1
    set best_error [worst_of $after]
    for {set count 2} {$count <= 40} {incr count} {
        set error [expr {max(abs([dict get $before SS] + $count * [dict get $step SS]),
                             abs([dict get $before FF] + $count * [dict get $step FF]))}]
        if {$error < $best_error} {
            set best_count $count
            set best_error $error
        }
    }
    while {$chain < $best_count} {
        add_delay_stage
    }
    set difference [crossing_difference]

    # Size the stage at the port
    set first_stage [lindex [lmap iterm [[$block findNet cfg_clk] getITerms] { $iterm getInst }] 0]
    set last [get_cells [$first_stage getName]]
    set best_cell $tree_buffer
    set best_error [worst_of $difference]
    foreach cell {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
        replace_cell $last $cell
        set error [worst_of [crossing_difference]]
        if {$error < $best_error} {
            set best_cell $cell
            set best_error $error
        }
    }
    replace_cell $last $best_cell
    puts "Clock tree: $chain delay stages at the cfg_clk port, the first one $best_cell"
}

# Hang each SRAM on the clk register tree
#
# Every SRAM input has a hold time of 50 ps, which cost five buffers an
# input when the SRAMs hung at the leaves. Each SRAM is clocked instead 40
# to 80 ps (at FF) before the earliest flop that drives it, from the
# ungated net of the clk tree nearest its clock pin that gives that
# arrival. Earlier
# still, the SRAM's output reaches the flops that take it before their
# hold time ends, and its input paths run out of setup slack.
estimate_parasitics -placement
set sram_lead 40.0
set sram_window 40.0

# List the ungated nets of the clk tree with their arrival at FF
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            set arrival [insertion_delay [get_pins [$inst getName]/[[$output getMTerm] getName]] clk FF]
            lappend tree_nets [list [$output getNet] $inst $arrival]
            lappend pending [$output getNet]
        }
    }
}
puts "Clock tree: [llength $tree_nets] ungated nets on the clk tree"

# Find each SRAM's target from the flops that drive it
foreach inst $srams {
    set drivers {}
    set inputs [get_pins -of [get_cells [$inst getName]] -filter "direction==input"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        foreach clock {clk cfg_clk} {
            set delay [insertion_delay $pin $clock FF]
            if {$delay ne ""} {
                lappend drivers $delay
            }
        }
    }
    set target [expr {[tcl::mathfunc::min {*}$drivers] - $sram_lead}]
    lassign [[$inst findITerm clk] getAvgXY] found x y

    # Give the SRAM a buffer of its own, moved beside each net's driver in
    # turn, so that the SRAM comes a nearly fixed delay after the net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_sram_[$inst getName]]
    set sram_net [odb::dbNet_create $block clknet_sram_[$inst getName]]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net
    $buffer setPlacementStatus PLACED

    # Take the nearest net whose arrival plus that delay falls in the
    # window, and learn the delay again from each try
    set candidates {}
    foreach candidate $tree_nets {
        lassign $candidate tree_net driver net_arrival
        lassign [$driver getLocation] driver_x driver_y
        lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $tree_net $driver $net_arrival]
    }
    set candidates [lsort -real -index 0 $candidates]
    set offset 30.0
    set arrival ""
    for {set attempt 0} {$attempt < 6 && $arrival eq ""} {incr attempt} {
        set chosen ""
        foreach candidate $candidates {
            lassign $candidate distance tree_net driver net_arrival
            set expected [expr {$net_arrival + $offset}]
            if {$expected <= $target && $expected >= $target - $sram_window} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        set candidates [lsearch -all -inline -not -exact $candidates $chosen]
        lassign $chosen distance tree_net driver net_arrival
        lassign [$driver getLocation] driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set arrival [insertion_delay [get_pins [$inst getName]/clk] clk FF]
        set offset [expr {$arrival - $net_arrival}]
        if {$arrival > $target || $arrival < $target - $sram_window} {
            [$buffer findITerm A] disconnect
            set arrival ""
        }
    }
    if {$arrival eq ""} {
        error "no clk tree net clocks [$inst getName] within $sram_window ps below its target of $target ps"
    }
    puts [format "Clock tree: %s on %s, %.1f ps at FF for a target of %.1f ps, %.1f um away" [$inst getName] \
        [$tree_net getName] $arrival $target [expr {double($distance) / $dbu}]]
}
global_connect

# Check the balance once the new cells are legal
detailed_placement
set difference [crossing_difference]
if {[worst_of $difference] > 30} {
    error "cfg_clk stays [format %.1f [worst_of $difference]] ps off clk at the crossing flops"
}

# Read the constraints again with propagated clocks
read_built_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner
#
# Both corners are loaded, so setup repair works on SS and hold repair on
# FF, each against its own Liberty views.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Legalize, and keep the database for a look if that fails
#
# Hold buffers on the AXI4-Lite inputs start at their pins above the
# homography SRAM, about 180 rows from the nearest free site, so the
# legalizer may move cells 300 rows.
if {[catch {detailed_placement -max_displacement {1000 300}} message]} {
    write_db $build_dir/7_cts_unplaced.odb
    error "legalization after repair failed, see $build_dir/7_cts_unplaced.odb: $message"
}
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 7_cts
