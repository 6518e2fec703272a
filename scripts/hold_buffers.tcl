# Hold buffers by class

set db_file $::env(HOLD_DB)
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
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
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr buffers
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
}
if {$buffers == 0} {
    puts "hold buffers: none named hold* in $db_file"
}
puts "hold buffers: $buffers in $db_file"
dict for {class count} $counts {
    puts [format "hold buffers: %-10s %6d" $class $count]
}
