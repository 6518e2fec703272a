# Clock tree levels

source flow/back_open.tcl

set corner $::env(CORNER)
puts "Clock levels: reading $::env(CLOCK_DB) at $corner"

# Load both corners with propagated clocks
read_db $::env(CLOCK_DB)
read_corners
read_built_constraints
set_wires
set parasitics [load_parasitics]
set_propagated_clock [all_clocks]
if {$corner ni [sta::scenes]} {
    error "CORNER must be one of [sta::scenes], not $corner"
}
set scene [sta::find_scene $corner]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "Clock levels: parasitics $parasitics"

# Return the insertion delay of a pin, measured once
proc arrival {pin} {
    global arrivals corner clock
    set name [get_full_name $pin]
    if {![info exists arrivals($clock,$name)]} {
        set arrivals($clock,$name) [insertion_delay $pin $clock $corner]
        if {$arrivals($clock,$name) eq ""} {
            error "$clock does not reach $name at $corner"
        }
    }
    return $arrivals($clock,$name)
}

proc port_arrival {} {
    return [arrival [sta::get_port_pin_error pin [get_ports $::clock]]]
}

# Name the kind of a clock cell
proc cell_kind {name master} {
    switch -glob -- $name {
        *_port_buffer* { return port }
        cfg_clk_stage_* { return stage }
        delaybuf_* { return delay }
        clock_trim_* { return trim }
        max_length* - wire* { return repeater }
        clkbuf_* { return tree }
    }
    return [expr {[string match ICG* $master] ? "gate" : "other"}]
}

# Return the cells from the port to a clock pin, each as its name, master,
# kind, clock input and output
proc clock_path {pin} {
    global paths
    set name [get_full_name $pin]
    if {[info exists paths($name)]} {
        return $paths($name)
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
        if {![llength [get_ports -quiet -of_objects $net]]} {
            error "no driver on the clock net of $name"
        }
        return [set paths($name) {}]
    }

    # Follow the gate's clock input, or a buffer's only input
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    if {![llength $input]} {
        set input [get_pins -of_objects $cell -filter "direction==input"]
    }
    if {[llength $input] != 1} {
        error "cannot tell the clock input of [get_full_name $cell]"
    }
    set master [get_property $cell ref_name]
    set stage [list [get_full_name $cell] $master [cell_kind [get_full_name $cell] $master] $input $driver]
    return [set paths($name) [concat [clock_path $input] [list $stage]]]
}

# Return the fanout and the half perimeter in um of the net an output drives
proc net_size {pin} {
    set box [[[sta::sta_to_db_pin $pin] getNet] getTermBBox]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    return [list $fanout [expr {double([$box dx] + [$box dy]) / $::dbu}]]
}

proc slew {pin} {
    return [[lindex [$pin vertices] 0] slew_scenes_string rise [list $::scene] max 0 1]
}

# Split the insertion of a clock pin by kind of cell, wire between cells
# and the leaf wire into the pin. The first wire holds the delay of the
# driving cell that the constraints set on the port.
set kinds {port tree delay repeater gate trim stage other wire leaf}
proc insertion_parts {pin} {
    set parts [dict create cells 0]
    foreach kind $::kinds { dict set parts $kind 0.0 }
    set previous [port_arrival]
    foreach stage [clock_path $pin] {
        lassign $stage name master kind input output
        dict incr parts cells
        dict set parts wire [expr {[dict get $parts wire] + [arrival $input] - $previous}]
        dict set parts $kind [expr {[dict get $parts $kind] + [arrival $output] - [arrival $input]}]
        set previous [arrival $output]
    }
    dict set parts leaf [expr {[arrival $pin] - $previous}]
    return $parts
}

# Print the mean of each part over a set of clock pins
proc print_parts {title pins} {
    if {![llength $pins]} {
        return [puts [format "%-10s %6d" $title 0]]
    }
    set sums [dict map {kind value} [insertion_parts [lindex $pins 0]] { expr 0.0 }]
    foreach pin $pins {
        dict for {kind value} [insertion_parts $pin] {
            dict set sums $kind [expr {[dict get $sums $kind] + $value}]
        }
    }
    set count [llength $pins]
    set means [dict map {kind sum} $sums { expr {$sum / $count} }]
    set total [tcl::mathop::+ {*}[lmap kind $::kinds { dict get $means $kind }]]
    set insertion [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / $count}]
    puts [format "%-10s %6d %6.2f%s %8.1f %8.1f" $title $count [dict get $means cells] \
        [join [lmap kind $::kinds { format " %8.1f" [dict get $means $kind] }] ""] $total $insertion]
}

set clock clk
set flops [dict values [dict get [clock_sinks clk] flops]]
puts "Clock levels: measuring [llength $flops] clk flops"
set ranked [lsort -real -index 1 [lmap pin $flops { list $pin [arrival $pin] }]]

# Count the levels to each flop, and the cells at each level
set depths [dict create]
set levels [dict create]
foreach pin $flops {
    set path [clock_path $pin]
    dict incr depths [llength $path]
    set level 0
    foreach stage $path {
        dict set levels [incr level] [lindex $stage 0] [lrange $stage 1 2]
    }
}
puts "\nLevels from the clk port to the flops at $corner"
foreach depth [lsort -integer [dict keys $depths]] {
    puts [format "    %2d levels %6d flops" $depth [dict get $depths $depth]]
}
puts "\nCells by level"
foreach level [lsort -integer [dict keys $levels]] {
    set masters [dict create]
    foreach cell [dict values [dict get $levels $level]] {
        dict incr masters "[lindex $cell 0] ([lindex $cell 1])"
    }
    puts [format "    %2d  %s" $level [join [lmap {master count} [lsort -stride 2 $masters] { string cat "$count $master" }] ", "]]
}
set others [lmap {name cell} [concat {*}[dict values $levels]] { expr {[lindex $cell 1] eq "other" ? $name : [continue]} }]
if {[llength $others]} {
    puts "Clock levels: [llength $others] cells of no known kind, such as [lrange $others 0 4]"
}

# Print the clock path of the median flop and of the five latest and earliest
puts "\nClock paths, ps at $corner: wire and slew are at the cell's input, fanout and um of the net it drives"
set picks [concat [list [lindex $ranked [expr {[llength $ranked] / 2}]]] [lreverse [lrange $ranked end-4 end]] [lrange $ranked 0 4]]
foreach pick $picks label {median latest latest latest latest latest earliest earliest earliest earliest earliest} {
    lassign $pick pin insertion
    puts [format "\n%s %s, %.1f ps" $label [get_full_name $pin] $insertion]
    puts [format "    %-2s %-44s %-22s %-8s %6s %6s %7s %6s %6s %6s" "" cell master kind wire cell arrival slew fanout um]
    set previous [port_arrival]
    set level 0
    foreach stage [clock_path $pin] {
        lassign $stage name master kind input output
        lassign [net_size $output] fanout span
        puts [format "    %2d %-44s %-22s %-8s %6.1f %6.1f %7.1f %6s %6d %6.1f" [incr level] $name $master $kind \
            [expr {[arrival $input] - $previous}] [expr {[arrival $output] - [arrival $input]}] [arrival $output] \
            [slew $input] $fanout $span]
        set previous [arrival $output]
    }
    puts [format "    %-2s %-44s %-22s %-8s %6.1f %6s %7.1f %6s" "" [get_full_name $pin] flop "" \
        [expr {$insertion - $previous}] "" $insertion [slew $pin]]
}

# Split the mean insertion into parts that add up, gated and free flops apart
set gated {}
set free {}
foreach pin $flops {
    lappend [expr {"gate" in [lmap stage [clock_path $pin] { lindex $stage 2 }] ? "gated" : "free"}] $pin
}
puts "\nMean insertion by part, ps at $corner (leaf is the wire into the flop, wire all the others)"
puts [format "%-10s %6s %6s%s %8s %8s" clock flops cells [join [lmap kind $kinds { format " %8s" $kind }] ""] sum mean]
print_parts clk $flops
print_parts "clk gated" $gated
print_parts "clk free" $free
set clock cfg_clk
print_parts cfg_clk [dict values [dict get [clock_sinks cfg_clk] flops]]
puts "\nClock levels: done"
