# Timing ECO on the routed database
#
# The clock trees were balanced and hold was repaired on wires estimated
# from placement. This stage times the routed wires as sign-off does, at
# SS, TT and FF, mends what the estimates left (reset port buffers, clock
# pin slew, port registers far from the clock mean, signal slew, setup and
# hold), then takes the wires off every net and routes the whole block
# again from the global routes.

source flow/back_open.tcl
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the three corners, with the SRAMs' typical views in each
#
# TT is loaded for the clock pin slew, whose limit is set at TT.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [concat [cell_libs $corner $flow_vts] [macro_libs]] {
        read_liberty -corner $corner $lib
    }
}
read_built_constraints
set_wires

# Time the routed wires through a SPEF file read for each corner
#
# One read_spef without a corner left hold at FF 7 ps worse than sign-off
# on the r3 database. The extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the wires of its
# session.
set spef $build_dir/reports/eco.[pid].spef
exec env EXTRACT_DB=$build_dir/9_route.odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract_spef.tcl \
    >@ stdout 2>@ stderr
foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
}
file delete $spef

proc eco_summary {when} {
    puts "ECO: timing $when"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
}
eco_summary before

# Estimate the wires of every net that repair touches
#
# With the extracted parasitics alone, repair timed each new net without
# wires (EST-0027), and in r6 routed hold buffers then drove up to 22 fF.
# With placement as the source, each new or changed net gets the
# calibrated estimate and every other net keeps its extracted wires. The
# global-route source stopped the session with signal 8 at the first
# inserted buffer (r6 database).
est::set_parasitics_src placement

# Record each cell's master, so that only new and resized cells move
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Record the pins of every signal and clock net
#
# A pin counts by its cell's name, footprint, place and orientation. The
# three threshold voltage flavours of a cell share one layout apart from
# their implant layers, so a flavour swap leaves the net's wires good.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# Buffer the inputs that still meet a cell other than a buffer at their pins
#
# The reset ports fed the synchronizer flops directly, with no buffer
# between port and logic. Every other input had a buffer first in run r20,
# from placement or from hold repair, but hold repair buffers only the
# loads that need it, so any input is checked here. The clock ports have
# their own buffers from the tree stage.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {[$master isBlock] || $cell eq "" || ![get_property $cell is_buffer]} {
            lappend bare [[$iterm getInst] getName]
        }
    }
    if {![llength $bare]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + 3 * $dbu / 2), [$core xMax] - 3 * $dbu / 2)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + 3 * $dbu / 2), [$core yMax] - 3 * $dbu / 2)}]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    puts "ECO: input $port met [join $bare {, }] with no buffer between, given a port buffer"
}

# Sharpen clock pins with slow edges
#
# The clock pin slew limit is 60 ps at TT. A leaf net of a gated branch
# spread its flops over 76 um and reached 104 ps. The sinks far from the
# driver are grouped, and each group gets a tree buffer at its centre.
# Slew is read at the worst of the three corners, which is at most a few
# ps above TT on these wire-bound nets, against 55 ps.
set clock_slew_bound 55.0
set clock_buffer BUFx12_ASAP7_75t_SL
proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set slow_nets {}
foreach clock {clk cfg_clk} {
    dict for {name pin} [dict get [clock_sinks $clock] flops] {
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew_bound} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set slow_nets [$net getName] $net
            puts [format "ECO: clock pin %s at %.1f ps" $name $slew]
        }
    }
}
set split 0
dict for {name net} $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    lassign [location_of $driver] driver_x driver_y
    set far [lmap iterm $loads {
        lassign [location_of $iterm] x y
        expr {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu ? $iterm : [continue]}
    }]

    # Group the far sinks around the one farthest from the driver
    while {[llength $far]} {
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap iterm $far {
            lassign [location_of $iterm] x y
            list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
        }]] 0 1]
        lassign [location_of $seed] seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [location_of $iterm] x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 20 * $dbu} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [location_of $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        incr split
        set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -load_pins $pins -buffer_cell $clock_buffer \
            -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
            -buffer_name eco_clkbuf_$split -net_name eco_clknet_$split
        puts [format "ECO: %d clock pins of %s on a new buffer at (%.1f, %.1f) um" $count $name \
            [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    }
}
puts "ECO: $split clock buffers for [dict size $slow_nets] nets with slow clock pins"

# Bring port registers nearer the clock mean
#
# Sign-off allows the registers on port paths 5% of the period (47 ps) from
# the mean arrival of their clock at every corner. A late register's group
# moves first: the clock gate above its leaf buffer, or the leaf buffer of
# an ungated register, takes its clock from the input net of the buffer
# that drives it, one stage earlier. In r16, 80 u_fill registers under
# three gate copies came 61 to 66 ps late on the routed wires, and moving
# two registers a net brought in six of them. A register that is still
# more than 40 ps late then moves to the input net of its leaf buffer, one
# stage earlier; one that is as early gets a buffer of its own. A first try
# at 36 ps moved 57 read data registers onto one net, which then drove 63
# loads, so at most two registers join any net. Single registers move from
# 40 ps on, since in run r18 the group moves left no register over 44 ps in
# this view, and the latest cfg_clk port register 47.5 ps late on the
# routed wires. A clock buffer that a move leaves without loads goes, as a
# trim buffer did in a trial on run r20's routed database, where the three
# u_outbuf output gate copies had been trimmed at the tree stage and came
# 50 to 51 ps late on the routed wires.
set port_bound 44.0
set port_single_bound 40.0

# Return the port registers of a clock with their latest and earliest
# offsets from the clock's mean at SS, TT and FF
proc port_offsets {clock} {
    set all_pins [dict values [dict get [clock_sinks $clock] flops]]
    foreach corner {SS TT FF} {
        lassign [insertion_summary $all_pins $clock $corner] least mean($corner) most
    }
    set found {}
    foreach pin [port_registers $clock] {
        set offsets {}
        foreach corner {SS TT FF} {
            set delay [insertion_delay $pin $clock $corner]
            if {$delay eq ""} {
                error "$clock does not reach [get_full_name $pin] at $corner"
            }
            lappend offsets [expr {$delay - $mean($corner)}]
        }
        lappend found [list $pin [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets]]
    }
    return $found
}

# Return the clock input of a late register's group: the clock gate within
# two buffers above it, else the leaf buffer that drives it
proc group_head {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        return ""
    }
    set inst $leaf
    for {set level 0} {$level < 2} {incr level} {
        set above [[[$inst findITerm A] getNet] getFirstOutput]
        if {$above eq "NULL"} {
            break
        }
        set inst [$above getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* $master]} {
            break
        }
    }
    return [$leaf findITerm A]
}

set heads {}
foreach clock {clk cfg_clk} {
    foreach entry [port_offsets $clock] {
        lassign $entry pin late early
        if {$late <= $port_bound} {
            continue
        }
        set head [group_head [sta::sta_to_db_pin $pin]]
        if {$head eq "" || [dict exists $heads [[$head getInst] getName]]} {
            continue
        }
        set net [$head getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        dict set heads [[$head getInst] getName] 1
        $head disconnect
        $head connect $upper
        puts [format "ECO: group of port register %s (%.1f ps late) moved, %s/%s from %s to %s" \
            [get_full_name $pin] $late [[$head getInst] getName] [[$head getMTerm] getName] [$net getName] [$upper getName]]
        remove_unloaded $net
    }
}

set joined {}
foreach clock {clk cfg_clk} {
    foreach entry [port_offsets $clock] {
        lassign $entry pin late early
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$late > $port_single_bound} {
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            set driver_inst [$driver getInst]
            if {![string match BUF* [[$driver_inst getMaster] getName]]} {
                puts [format "ECO: port register %s is %.1f ps late behind %s, left as it is" $name $late \
                    [[$driver_inst getMaster] getName]]
                continue
            }
            set upper [[$driver_inst findITerm A] getNet]
            if {[dict exists $joined [$upper getName]] && [dict get $joined [$upper getName]] >= 2} {
                puts [format "ECO: port register %s is %.1f ps late, and %s has taken two already" $name $late \
                    [$upper getName]]
                continue
            }
            dict incr joined [$upper getName]
            $iterm disconnect
            $iterm connect $upper
            puts [format "ECO: port register %s %.1f ps late, moved from %s to %s" $name $late \
                [$net getName] [$upper getName]]
            remove_unloaded $net
        } elseif {$early < -$port_bound} {
            set inst [$iterm getInst]
            insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_SL \
                -location [lmap value [$inst getLocation] { expr {double($value) / $dbu} }] \
                -buffer_name eco_portbuf_[$inst getId] -net_name eco_portnet_[$inst getId]
            puts [format "ECO: port register %s %.1f ps early, given a buffer" $name $early]
        }
    }
}

# Break long signal wires whose far pins have slow edges
#
# repair_design judges a net's slew at its driver. In r5 a BUFx16f at
# (147, 121) um drove seven loads 80 to 90 um away at (222 to 234, 149 to
# 153) um: 21 ps at the driver and 366 ps at the far pins, against sign-off's
# 320 ps, which was left from r3 on. Each input pin is read here, and a net
# with a pin over 280 ps (40 ps below the limit, for the change that routing
# again brings) gets a buffer for its far loads: at their centre if they
# lie within 40 um of the driver, else half way, as a repeater. A net with
# more than four far loads gets the strongest buffer: in r16 a BUFx4f took
# 36 far loads of a net on the worst setup path, and drove their 52.9 fF
# at 87.6 ps of slew with 40.7 ps of delay, and setup at SS went from
# -25.7 ps before the ECO to -41.4 ps after it on the routed wires.
set signal_slew_bound 280.0
set signal_buffer BUFx4f_ASAP7_75t_SL
set strong_signal_buffer BUFx12f_ASAP7_75t_SL
set strong_far_loads 4
set slow_signal_nets {}
foreach pin [get_pins -filter "direction==input" */*] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $signal_slew_bound} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm isClocked]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set slow_signal_nets [$net getName] $net
        puts [format "ECO: signal pin %s at %.1f ps" [get_full_name $pin] $slew]
    }
}
set repeaters 0
dict for {name net} $slow_signal_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "ECO: net $name has no driving cell, left as it is"
        continue
    }
    lassign [location_of $driver] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location_of $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu} {
                lappend far $iterm
                incr sum_x $x
                incr sum_y $y
            }
        }
    }
    if {![llength $far]} {
        puts "ECO: net $name has no load beyond 15 um, left to repair_design"
        continue
    }
    set centre_x [expr {double($sum_x) / [llength $far]}]
    set centre_y [expr {double($sum_y) / [llength $far]}]
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
    if {$distance > 40} {
        set centre_x [expr {($centre_x + $driver_x) / 2.0}]
        set centre_y [expr {($centre_y + $driver_y) / 2.0}]
    }
    incr repeaters
    set pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer_cell [expr {[llength $far] > $strong_far_loads ? $strong_signal_buffer : $signal_buffer}]
    insert_buffer -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
        -buffer_name eco_repeater_$repeaters -net_name eco_repeated_$repeaters
    puts [format "ECO: %d far loads of %s, %.0f um from the driver, on a buffer at (%.1f, %.1f) um" \
        [llength $far] $name $distance [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
}
puts "ECO: $repeaters buffers on [dict size $slow_signal_nets] nets with slow signal pins"

# Repair slew, setup at SS and hold at FF
#
# New nets are timed on estimated wires, as set above. In r5
# setup repair cloned 16 drivers and split their loads, and the routed
# clones' input nets then carried up to 46 fF: setup at SS went from +10 ps
# in this view to -110 ps at sign-off. Setup is therefore repaired by
# sizing, threshold voltage and pin swaps only, which leave every net and
# its routed parasitics as they are.
#
# The margins were set when only the changed nets were routed again, for
# the error of the estimated new wires alone; the block is now routed
# again in full (below), and the second round times the result.
set eco_setup_margin 8
set eco_hold_margin 4
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] eq $footprint} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/9_eco.congestion.rpt
eco_summary "before routing, new nets on estimated wires"

# Take the wires off every net, and list the nets whose pins changed
#
# Since r13 the ECO took the wires off only the nets whose pins changed
# and routed them beside the kept wires. In run r20 that route stopped
# three times with DRT-1231, "pin does not have access point", on kept
# nets: twice at 40% of its first pass on the SE pins of two scan flops
# (the second time with six access points a pin asked for), and once,
# with the scan enable nets taken off as well, in its third pass on the SI
# pin of another. The router raises this error when none of a pin's
# access points lies inside the worker's box (its source,
# FlexDRWorker::initNet_term); it takes the pins of a kept net from the
# ends of the net's wires inside the worker's outer margin, and the SE, SI
# and D pins of SDFHx1 are M2 strips up to 1 um long, so a kept wire can
# reach one end of a pin whose access points all lie beyond the box. A
# pin access run on the same database found no pin without points. The
# first route, where no net has wires, never stopped so, and the ECO
# routes the block again from the guides, as r12 did.
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $build_dir/reports/9_eco.changed_nets w]
puts $channel [join $changed \n]
close $channel
puts "ECO: [llength $changed] nets changed; the wires of every net taken off"

# Route the block again
#
# The clock nets keep the tree's non-default rule, as in the first route.
# It was taken off from r13 on, when the router held kept clock wires to
# the rule's doubled spacing and left 2,072 markers (r13); no wire is kept
# now.
set drc_report $build_dir/reports/9_eco.drc.rpt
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
puts "ECO: $markers DRC markers"
if {$markers} {
    write_db $build_dir/9_eco_drc.odb
    error "the ECO route left $markers DRC markers, see $drc_report and $build_dir/9_eco_drc.odb"
}
write_stage 9_eco
