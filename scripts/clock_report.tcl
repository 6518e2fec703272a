# Clock tree report

source flow/back_open.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/10_final.odb"}]
set corner $::env(CORNER)
set stage [file rootname [file tail $database]]
puts "Clock report: $database at $corner"

# Load one corner with propagated clocks
read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_constraints $flow_sdc
set scene [sta::scenes]
set parasitics [load_parasitics]

set lines [list "Clock report of $stage at $corner, parasitics $parasitics" ""]
set failures {}

# Run one section, and record a section that cannot be computed as a failure
proc section {title body} {
    global lines failures
    puts "Clock report: $title"
    lappend lines $title
    if {[catch {uplevel 1 $body} message]} {
        lappend lines "    cannot be computed: $message"
        lappend failures "$title cannot be computed: $message"
    }
    lappend lines ""
}

# Add one indented line to the report
proc row {args} {
    global lines
    lappend lines "    [format {*}$args]"
}

# Check that a tree stands between each clock port and its registers
section "Clock trees" {
    foreach clock {clk cfg_clk} {
        set direct 0
        set sinks [clock_sinks $clock]
        set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
        dict for {name pin} [dict get $sinks flops] {
            if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
                incr direct
            }
        }
        row "%-8s %5d flops, %d SRAMs, %d flops on the port net" $clock \
            [dict size [dict get $sinks flops]] [dict size [dict get $sinks srams]] $direct
        if {$direct} {
            lappend failures "$clock drives $direct flops with no tree between"
        }
    }
}

# Return the driver of the net on a database pin, or ""
proc net_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

# Return the distance in um from an SRAM's clock pin to the tap buffer, the
# driver two buffers up, and that buffer's name
proc tap_distance {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver [net_driver $iterm]
    if {$driver eq ""} {
        error "[get_full_name $pin] has no driver"
    }
    set tap [net_driver [[$driver getInst] findITerm A]]
    if {$tap eq ""} {
        error "the buffer at [get_full_name $pin] has no driver"
    }
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}] [[$tap getInst] getName]]
}

# Bound on the clock slew at an SRAM's clock pin (plan, Clock tree, step 5)
set sram_slew_bound 60.0

# Insertion delay and clock slew at the flops and SRAMs of each clock
section "Insertion delay (ps)" {
    row "%-8s %8s %8s %8s %8s %10s" clock min mean max skew "max slew"
    foreach clock {clk cfg_clk} {
        set sinks [clock_sinks $clock]
        set pins [dict values [dict get $sinks flops]]
        lassign [insertion_summary $pins $clock $scene] least mean most
        set clock_mean($clock) $mean
        set slews [lsort -real -index 0 [lmap pin $pins { list [get_property $pin slew_max] $pin }]]
        lassign [lindex $slews end] slew slew_pin
        row "%-8s %8.1f %8.1f %8.1f %8.1f %10.1f at %s" $clock $least $mean $most [expr {$most - $least}] \
            $slew [get_full_name $slew_pin]
        dict for {name pin} [dict get $sinks srams] {
            set sram_slew [get_property $pin slew_max]
            lassign [tap_distance $pin] distance tap
            row "%-8s %8.1f at SRAM %s, slew %.1f (bound %.0f), tap %s %.1f um from the pin" "" \
                [insertion_delay $pin $clock $scene] $name $sram_slew $sram_slew_bound $tap $distance
            if {$sram_slew > $sram_slew_bound} {
                lappend failures [format "SRAM %s clock slew %.1f ps, over the bound of %.0f ps" \
                    $name $sram_slew $sram_slew_bound]
            }
        }
    }
}

# Skew at the flops on port paths
section "Port registers (ps)" {
    row "%-8s %6s %8s %8s %8s %16s" clock flops min max skew "off clock mean"
    foreach clock {clk cfg_clk} {
        set pins [port_registers $clock]
        lassign [insertion_summary $pins $clock $scene] least mean most
        set offset [expr {max($most - $clock_mean($clock), $clock_mean($clock) - $least)}]
        row "%-8s %6d %8.1f %8.1f %8.1f %16.1f" $clock [llength $pins] $least $most [expr {$most - $least}] $offset
    }
}

# Balance of the two trees at the crossing flops
set bound 30.0
section "Crossing registers (ps)" {
    set crossing [crossing_registers]
    row "%-8s %6s %8s %8s %8s" clock flops min mean max
    foreach clock {clk cfg_clk} {
        set pins [dict get $crossing $clock]
        lassign [insertion_summary $pins $clock $scene] least crossing_mean($clock) most
        row "%-8s %6d %8.1f %8.1f %8.1f" $clock [llength $pins] $least $crossing_mean($clock) $most
    }
    set difference [expr {$crossing_mean(cfg_clk) - $crossing_mean(clk)}]
    row "cfg_clk mean less clk mean: %.1f ps, bound %.0f ps" $difference $bound
    if {abs($difference) > $bound} {
        lappend failures [format "cfg_clk is %.1f ps off clk at the crossing flops, more than %.0f ps" $difference $bound]
    }
}

# Write the report
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "$verdict clock report of $stage at $corner"
foreach failure $failures {
    lappend lines "    $failure"
}
file mkdir $build_dir/reports
set report $build_dir/reports/clock.$stage.$corner.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "Clock report: written to $report"
if {[llength $failures]} {
    exit 1
}
