# Clock sinks and insertion delays

# Map each register of a clock to its clock pin, SRAMs apart
proc clock_sinks {clock} {
    set sinks [dict create flops {} srams {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of $pin]
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "srams" : "flops"}]
        dict set sinks $kind [get_full_name $cell] $pin
    }
    return $sinks
}

# Return the insertion delay of a clock pin in one scene (corner), midway
# between the early and the late arrival of the rising clock edge. A pin
# that the clock does not reach gives an empty string.
proc insertion_delay {pin clock corner} {
    set times {}

    # Read a property first, because the path iterator alone does not make
    # the timer find the pin's arrivals.
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index scene transition source edge
            if {$scene eq $corner && $source eq $clock && $edge eq "^"} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    set seconds [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    return [sta::time_sta_ui $seconds]
}

# Return min, mean and max insertion over a list of clock pins, and stop on
# a pin that the clock misses
proc insertion_summary {pins clock corner} {
    if {![llength $pins]} {
        error "no $clock clock pins to measure at $corner"
    }
    set delays {}
    foreach pin $pins {
        set delay [insertion_delay $pin $clock $corner]
        if {$delay eq ""} {
            error "$clock does not reach [get_full_name $pin] at $corner"
        }
        lappend delays $delay
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    return [list [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays]]
}

# Return the flops, by name and clock pin, whose pins are among a list
proc flops_among {pins flops} {
    set found {}
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set name [get_full_name [get_cells -of $pin]]
        if {[dict exists $flops $name]} {
            dict set found $name [dict get $flops $name]
        }
    }
    return $found
}

# Find the flops on both sides of the paths between cfg_clk and clk
#
# Each cfg_clk flop is traced forward to the endpoints it reaches and
# backward to the flops that reach it, along enabled arcs only, so that
# the scan paths that case analysis turns off do not count.
proc crossing_registers {} {
    set core [dict get [clock_sinks clk] flops]
    set config [dict get [clock_sinks cfg_clk] flops]
    set core_side {}
    set config_side {}
    dict for {name clock_pin} $config {
        set cell [get_cells -of $clock_pin]
        set outputs [get_pins -of $cell -filter "direction==output"]
        set inputs [get_pins -of $cell -filter "direction==input"]
        set reached [concat [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] \
            [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]]
        set others [flops_among $reached $core]
        if {[dict size $others]} {
            set core_side [dict merge $core_side $others]
            dict set config_side $name $clock_pin
        }
    }
    return [dict create clk [dict values $core_side] cfg_clk [dict values $config_side]]
}

# Find the flops of a clock that start or end a path at a port
#
# The flops are traced structurally: forward from each input that is not a
# clock to the endpoints that it reaches, and back from each output to the
# startpoints that reach it, along enabled arcs only. Until run r20 the
# output side read the first pin of each output's worst path, which is the
# clock port once clocks are propagated, so no output register was counted:
# the clock report counted 275 clk port registers where sign-off counted
# 560, and the late u_outbuf output registers went unseen. The scan enable
# is left out: every sign-off mode holds it by case analysis, while the
# back-end sessions leave it free for hold repair, and there it reaches
# every flop (9,213 on the routed database of run r20).
proc port_registers {clock} {
    set flops [dict get [clock_sinks $clock] flops]
    set skipped {scan_en}
    foreach other [all_clocks] {
        lappend skipped {*}[lmap source [get_property $other sources] { get_full_name $source }]
    }
    set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $skipped ? [continue] : $port} }]
    set ends [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
    set starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
    set found [dict merge [flops_among $ends $flops] [flops_among $starts $flops]]
    if {![dict size $found]} {
        error "no $clock register starts or ends a port path"
    }
    return [dict values $found]
}

# Remove the buffers that drive a net with no loads, up the tree
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set driver [$net getFirstOutput]
        if {[llength $loads] || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
