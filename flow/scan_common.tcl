# Scan cell helpers

proc driving_cell {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                return [list $inst [[$inst getMaster] getName]]
            }
        }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc verilog_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Write a chain description: a comment for each lockup latch, then each
# chain's name, length and flops from scan_in to scan_out
proc write_chains {file origin chains lockups} {
    set channel [open $file w]
    puts $channel "# Scan chains of $origin: name, length, flops from scan_in to scan_out"
    foreach entry $lockups {
        lassign $entry latch chain after clock
        puts $channel "# lockup [verilog_name $latch] in chain$chain after [verilog_name $after], clocked with $clock"
    }
    foreach chain [lsort -integer [dict keys $chains]] {
        set order [dict get $chains $chain]
        puts $channel "chain$chain [llength $order] [join [lmap inst $order { verilog_name $inst }]]"
    }
    close $channel
}
