# Scan order from the clock tree

# Read the stitched chains
#
# Each chain keeps its flops, its ports and its one change of clock. Only
# the order inside each clock's segment changes.
source flow/scan_common.tcl
set chain_file $build_dir/6_scan.chains
set channel [open $chain_file]
set chain_names [dict create]
set lockup_names [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^# lockup (\S+) in chain(\d+) after \S+, clocked with (\S+)$} $line -> latch chain clock]} {
        dict set lockup_names $chain $latch
    } elseif {[regexp {^chain(\d+) (\d+) (.*)$} $line -> chain length names]} {
        if {[llength $names] != $length} {
            error "chain$chain of $chain_file lists [llength $names] flops for a length of $length"
        }
        dict set chain_names $chain $names
    }
}
close $channel
if {[dict size $chain_names] != 8} {
    error "$chain_file holds [dict size $chain_names] chains, not 8"
}

set scan_insts [dict create]
set latch_insts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_insts [verilog_name $inst] $inst
    } elseif {[string match DLL* $master]} {
        dict set latch_insts [verilog_name $inst] $inst
    }
}

# Measure the clock arrival of every scan flop
estimate_parasitics -placement
set flop_clock [dict create]
set flop_pin [dict create]
foreach clock {clk cfg_clk} {
    dict for {name pin} [dict get [clock_sinks $clock] flops] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set flop_clock [$inst getName] $clock
        dict set flop_pin [$inst getName] $pin
    }
}

proc flop_arrival {inst corner} {
    global flop_clock flop_pin
    set name [$inst getName]
    set delay [insertion_delay [dict get $flop_pin $name] [dict get $flop_clock $name] $corner]
    if {$delay eq ""} {
        error "[dict get $flop_clock $name] does not reach [verilog_name $inst] at $corner"
    }
    return $delay
}

# Order one clock segment in windows of arrival
#
# The flops are taken latest first, in windows of scan_window ps at FF.
# Within a window the walk goes to the nearest flop, so every link either
# stays within scan_window ps or runs from a later flop to an earlier one,
# and its capture edge never comes more than scan_window ps after its
# launch edge.
proc window_order {flops x y} {
    global scan_window
    set items [lsort -real -decreasing -index 1 [lmap inst $flops {
        list $inst [flop_arrival $inst FF] {*}[center $inst]
    }]]
    set order {}
    while {[llength $items]} {
        set top [lindex $items 0 1]
        set window {}
        set rest {}
        foreach item $items {
            if {[lindex $item 1] >= $top - $scan_window} {
                lappend window $item
            } else {
                lappend rest $item
            }
        }
        set items $rest
        while {[llength $window]} {
            set best 0
            set best_distance ""
            set index 0
            foreach item $window {
                set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set item [lindex $window $best]
            set window [lreplace $window $best $best]
            lappend order [lindex $item 0]
            lassign [lrange $item 2 3] x y
        }
    }
    return $order
}

proc link_length {order start end} {
    lassign $start x y
    set length 0
    foreach inst $order {
        lassign [center $inst] next_x next_y
        incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        lassign [list $next_x $next_y] x y
    }
    lassign $end next_x next_y
    return [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
}

# Count the links whose capture edge comes after their launch edge at FF
proc late_links {order} {
    set count 0
    set worst 0.0
    set previous ""
    foreach inst $order {
        if {$previous ne "" && [dict get $::flop_clock [$inst getName]] eq [dict get $::flop_clock [$previous getName]]} {
            set lag [expr {[flop_arrival $inst FF] - [flop_arrival $previous FF]}]
            if {$lag > 0} {
                incr count
                set worst [expr {max($worst, $lag)}]
            }
        }
        set previous $inst
    }
    return [list $count $worst]
}

# Reorder and restitch each chain
set scan_window 8.0
set new_chains [dict create]
set new_lockups {}
set dbu [$block getDbUnitsPerMicron]
set total_before 0
set total_after 0
dict for {chain names} $chain_names {
    set old_order [lmap name $names {
        if {![dict exists $scan_insts $name]} {
            error "chain$chain names $name, which is no scan flop"
        }
        dict get $scan_insts $name
    }]

    # Check the links against the chain description
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $in_net
    set previous ""
    set latch ""
    foreach inst $old_order {
        set si_net [[$inst findITerm SI] getNet]
        if {$previous ne "" && [dict get $flop_clock [$inst getName]] ne [dict get $flop_clock [$previous getName]]} {
            set latch [lindex [driving_cell $si_net] 0]
            if {$latch eq "" || ![string match DLL* [[$latch getMaster] getName]]
                    || [[$latch findITerm D] getNet] ne $net} {
                error "chain$chain has no lockup latch before [verilog_name $inst]"
            }
            set net $si_net
        }
        if {$si_net ne $net} {
            error "[verilog_name $inst] of chain$chain is not linked as $chain_file says"
        }
        set net [output_net $inst QN]
        set previous $inst
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [lindex [driving_cell $port_net] 0]
    if {$out_buffer eq "" || [[$out_buffer findITerm A] getNet] ne $net} {
        error "scan_out\[$chain\] is not driven through a buffer from the last flop of chain$chain"
    }
    if {($latch ne "") != [dict exists $lockup_names $chain]} {
        error "chain$chain has lockup latches other than $chain_file lists"
    }

    # Split the chain by clock, and order each segment
    set segments {}
    set segment {}
    set previous ""
    foreach inst $old_order {
        if {$previous ne "" && [dict get $flop_clock [$inst getName]] ne [dict get $flop_clock [$previous getName]]} {
            lappend segments $segment
            set segment {}
        }
        lappend segment $inst
        set previous $inst
    }
    lappend segments $segment
    lassign [port_center "scan_in\[$chain\]"] x y
    set order {}
    foreach segment $segments {
        set order [concat $order [window_order $segment $x $y]]
        lassign [center [lindex $order end]] x y
    }

    # Stitch in the new order
    set start [port_center "scan_in\[$chain\]"]
    set end [center $out_buffer]
    incr total_before [link_length $old_order $start $end]
    incr total_after [link_length $order $start $end]
    set net $in_net
    set previous ""
    foreach inst $order {
        if {$previous ne "" && [dict get $flop_clock [$inst getName]] ne [dict get $flop_clock [$previous getName]]} {
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] disconnect
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            lappend new_lockups [list $latch $chain $previous [dict get $flop_clock [$previous getName]]]
            set net [[$latch findITerm Q] getNet]
        }
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set previous $inst
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $net
    dict set new_chains $chain $order

    lassign [late_links $old_order] old_late old_worst
    lassign [late_links $order] late worst
    puts [format "Scan order: chain%d of %d flops, links %.0f um (was %.0f), %d links capture late by up to %.1f ps at FF (was %d, %.1f)" \
        $chain [llength $order] [expr {double([link_length $order $start $end]) / $dbu}] \
        [expr {double([link_length $old_order $start $end]) / $dbu}] $late $worst $old_late $old_worst]
}
puts [format "Scan order: %.0f um of links in all, was %.0f um" [expr {double($total_after) / $dbu}] \
    [expr {double($total_before) / $dbu}]]
detailed_placement

# Write the chain description
write_chains $build_dir/7_cts.chains "7_cts.odb from flow/scan_order.tcl" $new_chains $new_lockups
