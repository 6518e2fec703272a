# Placement

source flow/open.tcl
read_db $build_dir/4_scan_replace.odb
read_libraries SS
read_constraints $flow_sdc
check_constraints

# Set wire parasitics, routing layers and the cells that repair may use
source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort cells by function from their Liberty views
set registers [dict create]
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        dict set registers $inst 1
    }
}
set functions [dict create]
proc function {inst} {
    global functions registers
    set master [$inst getMaster]
    if {![dict exists $functions $master]} {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        set inputs [lmap mterm [$master getMTerms] {
            expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
        }]
        if {$cell eq "" || [$master isBlock]} {
            set function other
        } elseif {[get_property $cell is_buffer]} {
            set function buffer
        } elseif {[get_property $cell is_inverter]} {
            set function inverter
        } elseif {![llength $inputs]} {
            set function constant
        } else {
            set function other
        }
        dict set functions $master $function
    }
    if {[dict exists $registers $inst]} {
        return register
    }
    return [dict get $functions $master]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk back from a port buffer through buffers and inverters to the cell
# that makes the value
proc source_behind {buffer} {
    set inst $buffer
    while 1 {
        set iterm [driver [[signal_input $inst] getNet]]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        if {[function $inst] ni {buffer inverter}} {
            return $inst
        }
    }
}

# Walk forward from an input port through buffers and inverters to the D
# pins of registers and to the first logic cells. The scan pins belong to
# the chains and the clears to the reset synchronizers, so neither makes a
# port register. Clock gates are left out of the logic, because the tree
# stage moves each of their copies to its registers.
proc cells_after {net} {
    set found [dict create registers {} gates {}]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            switch [function $inst] {
                buffer - inverter {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend nets $output
                    }
                }
                register {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict lappend found registers $inst
                    }
                }
                other {
                    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                        dict lappend found gates $inst
                    }
                }
            }
        }
    }
    return $found
}

# Give every output port a buffer of its own
#
# An output keeps the buffer that synthesis left on it only when that
# buffer drives the port alone, and otherwise gets a new one, so that any
# long wire lies behind the buffer. A port that switches is driven by a
# BUFx4. A constant output keeps the BUFx2 from synthesis, placed beside
# the pin like the others, and global route gives it a tie cell of its own
# 1 um away.
set strong_buffer [$db findMaster BUFx4_ASAP7_75t_$synth_vt]

# Put a new buffer between a port's net and every cell on it: for an input
# the port drives the buffer, for an output the buffer drives the port.
#
# Each ready input gets one too. Its first gates stand beside its pin, and
# sign-off wants a buffer between each switching port and its logic; in
# run r20 hold repair had buffered the other loads of m_axis_tready but not
# its OA21x2, so the port met logic directly. Setup repair runs with the
# inputs' first buffers held (keeping_input_buffers).
proc port_buffer {net number side} {
    global block strong_buffer
    set inner [odb::dbNet_create $block "port_buffer_net_$number"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $strong_buffer "port_buffer_$number"]
    lassign [expr {$side eq "input" ? [list $net $inner] : [list $inner $net]}] from to
    [signal_input $buffer] connect $from
    [$buffer getFirstOutput] connect $to
    return $buffer
}

set ports {}
set inserted 0
set constants 0
set ready_inputs {s_axil_bready s_axil_rready m_axi_arready m_axis_tready}
set first_gates 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] != 1} {
        continue
    }
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffers {}
        if {$name in $ready_inputs} {
            set buffer [port_buffer $net $inserted input]
            incr inserted
            set buffers [list $buffer]
        }
        set after [cells_after $net]
        set cells [dict get $after registers]
        if {$name in $ready_inputs} {
            set gates [lsort -unique [dict get $after gates]]
            if {![llength $gates]} {
                error "ready input $name meets no logic before its registers"
            }
            incr first_gates [llength $gates]
            set cells [concat $buffers $gates $cells]
        }
        lappend ports $bterm $cells
        continue
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
        error "output $name has no driver"
    }
    set buffer [$iterm getInst]
    if {[function $buffer] ne "buffer" || [llength [$net getITerms]] > 1} {
        set buffer [port_buffer $net $inserted output]
        incr inserted
    }
    set source [source_behind $buffer]
    if {$source eq ""} {
        error "output $name has an undriven net behind its buffer [$buffer getName]"
    }
    switch [function $source] {
        register {
            if {[$buffer getMaster] ne $strong_buffer} {
                $buffer swapMaster $strong_buffer
            }
            lappend ports $bterm [list $buffer $source]
        }
        constant {
            incr constants
            lappend ports $bterm [list $buffer]
        }
        default {
            lappend ports $bterm [list $buffer]
        }
    }
}
puts "Ports: $inserted port buffers inserted, $constants constant outputs, $first_gates first gates of the ready inputs"

# Free sites of the rows, by row, as sorted intervals of taken space
set rows_at [dict create]
set taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
    dict set taken $row {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
            dict lappend taken $row [list [$box xMin] [$box xMax]]
        }
    }
}
dict for {row intervals} $taken {
    dict set taken $row [lsort -integer -index 0 $intervals]
}
set row_heights [lsort -integer [dict keys $rows_at]]

# Find the free site nearest to a point for a cell of the given width, in
# rows ordered by their distance from the point. Returns the row, x and
# the distance from the point to the cell's centre.
proc nearest_site {x y width} {
    global rows_at taken row_heights
    set best {}
    set best_distance inf
    set heights [lsort -real -index 1 [lmap height $row_heights { list $height [expr {abs($height - $y)}] }]]
    foreach pair $heights {
        lassign $pair height dy
        if {$dy >= $best_distance} {
            break
        }
        foreach row [dict get $rows_at $height] {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set half [expr {[$box dy] / 2}]
            set row_dy [expr {abs($height + $half - $y)}]
            set start [$box xMin]
            foreach interval [concat [dict get $taken $row] [list [list [$box xMax] [$box xMax]]]] {
                lassign $interval taken_from taken_to
                set end $taken_from
                if {$end - $start >= $width} {
                    set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
                    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
                    if {$left < $start} {
                        incr left $site
                    }
                    if {$left + $width > $end} {
                        set start [expr {max($start, $taken_to)}]
                        continue
                    }
                    set distance [expr {abs($left + $width / 2 - $x) + $row_dy}]
                    if {$distance < $best_distance} {
                        set best [list $row $left $distance]
                        set best_distance $distance
                    }
                }
                set start [expr {max($start, $taken_to)}]
            }
        }
    }
    return $best
}

proc take_site {inst row left} {
    global taken
    set width [[$inst getMaster] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set taken $row [lsort -integer -index 0 [concat [dict get $taken $row] [list [list $left [expr {$left + $width}]]]]]
}

# Place the port cells beside their pins
#
# Every port buffer and port register goes to the free site nearest to its
# pin, buffers before registers, in pin order along each edge. They stay
# fixed through global placement, so that the logic behind them is drawn
# towards the edge and the long wires end up inside the block.
set pins {}
foreach {bterm cells} $ports {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [list $bterm $cells [$box xCenter] [$box yCenter]]
}
set port_cells {}
set worst 0
foreach pin [lsort -integer -index 3 [lsort -integer -index 2 $pins]] {
    lassign $pin bterm cells x y
    foreach inst $cells {
        if {[dict exists $port_cells $inst]} {
            continue
        }
        set found [nearest_site $x $y [[$inst getMaster] getWidth]]
        if {![llength $found]} {
            error "no free site for [$inst getName] of [$bterm getName]"
        }
        lassign $found row left distance
        take_site $inst $row $left
        dict set port_cells $inst [$bterm getName]
        set worst [expr {max($worst, $distance)}]
    }
}
puts [format "Ports: %d port cells fixed beside their pins, the farthest %.2f um away" \
    [dict size $port_cells] [expr {double($worst) / $dbu}]]

# Place timing-driven
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
report_step global_placement

# Release the port cells, so that legalization can make room for a cell
# that repair resizes
dict for {inst port} $port_cells {
    $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then setup, where a cell may also
# move to a faster Vt
estimate_parasitics -placement
repair_design
report_step repair_design
# Keep a guard band equal to the spread of the estimates against extracted
# wires, 23 ps at the 90th percentile (run r8)
keeping_input_buffers { repair_timing -setup -setup_margin 23 }
report_step repair_timing

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report how far the port cells ended from their pins
set worst 0
set worst_port ""
dict for {inst port} $port_cells {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - [$box xCenter]) + abs(([$cell yMin] + [$cell yMax]) / 2 - [$box yCenter])}]
    if {$distance > $worst} {
        set worst $distance
        set worst_port "$port ([$inst getName])"
    }
}
puts [format "Ports: after legalization the farthest port cell is %.2f um from its pin, at %s" \
    [expr {double($worst) / $dbu}] $worst_port]

report_worst_slack -max
report_tns
write_stage 5_place
