# Hold buffers by class

set db_file $::env(HOLD_DB)
if {![file exists $db_file]} {
    error "no database $db_file"
}
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
if {$corner ne ""} {
    source flow/back_open.tcl
}
read_db $db_file
set block [ord::get_db_block]

# Repair names its cells hold<N>; the hold round on the routed wires names
# its own eco3_hold_<N>
proc is_hold {inst} {
    return [regexp {^(hold|eco3_hold_)[0-9]+$} [$inst getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find whether a net comes from an input port, directly or through one buffer
proc from_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set source [driver $net]
    if {$source eq "NULL" || [[$source getMaster] isBlock] || ![string match BUF* [[$source getMaster] getName]]} {
        return 0
    }
    set before [input_net $source]
    return [expr {$before ne "NULL" && [llength [$before getBTerms]]}]
}

# Walk back to the net that feeds a chain of hold buffers
proc chain_source {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL" || ![is_hold $source]} {
            return $net
        }
        set net [input_net $source]
    }
    return NULL
}

# Walk forward to the pins that a chain of hold buffers reaches
proc chain_loads {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        set net [[$cell getFirstOutput] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Sort every hold buffer by the chain it stands in
set counts [dict create sram_input 0 scan_in 0 port_input 0 other 0]
set buffers 0
set masters [dict create]
set chains [dict create]
set hold_class [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr buffers
    dict incr masters [[$inst getMaster] getName]
    set class other
    set loads [chain_loads $inst]
    set pins [lmap iterm $loads { [$iterm getMTerm] getName }]
    if {[llength [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]]} {
        set class sram_input
    } elseif {"SI" in $pins} {
        set class scan_in
    } else {
        set source [chain_source $inst]
        if {$source ne "NULL" && [from_port $source]} {
            set class port_input
        }
    }
    dict incr counts $class
    dict set hold_class [$inst getName] $class
    set source [chain_source $inst]
    if {$source ne "NULL"} {
        dict set chains [$source getName] [list $class $source]
        dict lappend chain_buffers [$source getName] $inst
    }
}
if {$buffers == 0} {
    puts "hold buffers: none named hold* or eco3_hold_* in $db_file"
}
puts "hold buffers: $buffers in $db_file"
dict for {class count} $counts {
    puts [format "hold buffers: %-10s %6d" $class $count]
}
dict for {master count} $masters {
    puts [format "hold buffers: %-24s %6d" $master $count]
}

# Split sign-off's workload power by group
#
# POWER_TABLE names the power/instances.tsv of a sign-off run on the same
# database. Clock cells drive a clock net, and registers include the
# lockup latch.
if {[info exists ::env(POWER_TABLE)]} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [string map {\\ {}} [$inst getName]]
        set output [$inst getFirstOutput]
        if {[$master isBlock]} {
            set group SRAM
        } elseif {[dict exists $hold_class [$inst getName]]} {
            set group "hold buffers, [dict get $hold_class [$inst getName]]"
        } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            set group registers
        } elseif {[string match ICG* [$master getName]]
                || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
            set group "clock network"
        } else {
            set group "other logic"
        }
        dict set groups $name $group
    }
    set channel [open $::env(POWER_TABLE)]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "$::env(POWER_TABLE) does not start with the columns of sign-off's instance table"
    }
    set totals [dict create]
    set total 0.0
    set rows 0
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage power
        if {![dict exists $groups $name]} {
            error "$name of $::env(POWER_TABLE) is not in $db_file"
        }
        set group [dict get $groups $name]
        dict set totals $group [expr {([dict exists $totals $group] ? [dict get $totals $group] : 0.0) + $power}]
        set total [expr {$total + $power}]
        incr rows
    }
    close $channel
    if {$rows != [dict size $groups]} {
        error "$::env(POWER_TABLE) has $rows instances, $db_file [dict size $groups]"
    }
    foreach group [lsort [dict keys $totals]] {
        set count [llength [lsearch -all -exact [dict values $groups] $group]]
        puts [format "power: %-28s %7d cells %8.2f mW %5.1f%%" $group $count \
            [expr {[dict get $totals $group] * 1e3}] [expr {100.0 * [dict get $totals $group] / $total}]]
    }
    puts [format "power: %-28s %7d cells %8.2f mW" total $rows [expr {$total * 1e3}]]
}

# Time each chain with its buffers taken out
#
# Hold slack at the chain's loads less the delay from the chain's source to
# them gives the slack of a direct wire, which is within a few ps of what
# the path would have without its buffers. Extracted wires are read from a
# routed database, placement estimates otherwise.
if {$corner eq ""} {
    exit
}
read_libraries $corner
read_built_constraints
set_wires
puts "hold buffers: parasitics [load_parasitics], corner $corner"

proc pin_of {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc min_arrival {pin} {
    if {$pin eq ""} {
        return ""
    }
    set times [lmap property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        expr {$value eq "" ? [continue] : $value}
    }]
    return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set bins {0 -5 -10 -20 -40}
set table [dict create]
dict for {name entry} $chains {
    lassign $entry class source
    set first ""
    foreach inst [dict get $chain_buffers $name] {
        if {[input_net $inst] eq $source} {
            set first $inst
        }
    }
    set input [lindex [lmap iterm [$first getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set start [min_arrival [pin_of $input]]
    set worst ""
    set worst_without ""
    foreach iterm [chain_loads $first] {
        set pin [pin_of $iterm]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_min]
        set arrival [min_arrival $pin]
        if {$slack eq "" || $arrival eq "" || $start eq "" || $slack > 1e10} {
            continue
        }
        set without [expr {$slack - ($arrival - $start)}]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        set worst_without [expr {$worst_without eq "" ? $without : min($worst_without, $without)}]
    }
    set count [llength [dict get $chain_buffers $name]]
    if {$worst_without eq ""} {
        dict incr table "$class untimed" $count
        continue
    }
    set bin "below [lindex $bins end]"
    foreach edge $bins {
        if {$worst_without >= $edge} {
            set bin "at least $edge"
            break
        }
    }
    dict incr table "$class $bin" $count
    dict incr table "$class chains" 1
}
puts "hold buffers: buffers by the hold slack at $corner that their chain's loads would have without them (ps)"
foreach class {scan_in port_input sram_input other} {
    set line [format "hold buffers: %-10s" $class]
    foreach edge $bins {
        append line [format " %8s" [expr {[dict exists $table "$class at least $edge"] ? [dict get $table "$class at least $edge"] : 0}]]
    }
    set below "$class below [lindex $bins end]"
    set untimed "$class untimed"
    append line [format " %8s untimed %s" [expr {[dict exists $table $below] ? [dict get $table $below] : 0}] \
        [expr {[dict exists $table $untimed] ? [dict get $table $untimed] : 0}]]
    puts $line
}
puts "hold buffers: columns at least [join $bins {, }] ps, then below [lindex $bins end] ps"
