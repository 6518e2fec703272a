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

# Find a site beside the macro that stands under a pin, in the channel on
# the side nearer the pin, and fall back to the site below it
proc channel_location {port} {
    global block dbu macro_halo
    lassign [pin_location $port] below_x below_y
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [$box xCenter]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) - round(1.0 * $dbu)}]
    set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    foreach macro $macros {
        if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo
                && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
            set sides [lsort -integer -index 0 [list \
                [list [expr {$x - [$macro xMin] + $halo}] [expr {[$macro xMin] - $halo}]] \
                [list [expr {[$macro xMax] + $halo - $x}] [expr {[$macro xMax] + $halo}]]]]
            foreach side $sides {
                set side_x [lindex $side 1]
                set free [expr {$side_x > [$core xMin] && $side_x < [$core xMax]}]
                foreach other $macros {
                    if {$side_x > [$other xMin] - $halo && $side_x < [$other xMax] + $halo
                            && $y > [$other yMin] - $halo && $y < [$other yMax] + $halo} {
                        set free 0
                    }
                }
                if {$free} {
                    return [list [expr {double($side_x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
            return [list $below_x $below_y]
        }
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffer each clock port at its pin
#
# The port's driver then sees one short wire, and the tree starts from a
# strong buffer. The port buffer is of a size that the tree builder does
# not use, because it skips a clock net that already holds one of its own
# buffers (CTS-0105). Where an SRAM stands under the clk pin, the buffer
# goes into the channel beside it, since below the SRAM the port's driver
# saw 88 um of wire, which cost the clk tree 12 ps at SS. The cfg_clk
# buffer is spread along its trunk with the delay stages below.
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [channel_location clk] \
    -buffer_name clk_port_buffer -net_name clk_port
insert_buffer -net cfg_clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [pin_location cfg_clk] \
    -buffer_name cfg_clk_port_buffer -net_name cfg_clk_port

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

# Split each clock gate by the placement of its registers
#
# Synthesis gives one gate to each enable, and one gate drove 1,973
# registers across the whole die from a corner 150 um off their centre.
# The tree builder then balanced deep gated branches against shallow free
# ones with over a hundred delay buffers. Each gate is copied instead, so
# that every copy drives at most gate_sinks registers within gate_span um
# and stands at their centre. The copies share the enables. Small groups
# that were let spread wider hung behind chains of wire repeaters and
# formed the late tail of the tree.
set gate_sinks 32
set gate_span 30.0

proc split_sinks {sinks} {
    global gate_sinks gate_span dbu
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $sinks] <= $gate_sinks && max($width, $height) <= $gate_span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gate_count 0
set copy_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    incr gate_count
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set part 0
    foreach group [split_sinks $sinks] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
        if {$part == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$part]
            set net [odb::dbNet_create $block [$gated_net getName]_part$part]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copy_count
        }
        incr part
    }
}
global_connect
detailed_placement
puts "Clock tree: $gate_count clock gates, $copy_count copies added"

# Build the trees of clk and cfg_clk
#
# The tree builder picks its dummy loads from the fast corner's libraries,
# which have no physical cells (CTS-0118), so no dummy loads are used. The
# clock gates form the tree's macro sinks, which it clustered by fours over
# up to 168 um, so their clusters are held to eight gates within 40 um. The
# upper half of each tree takes the doubled spacing rule.
clock_tree_synthesis -root_buf $tree_buffer \
    -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $tree_buffer] \
    -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr half \
    -macro_clustering_size 8 -macro_clustering_max_diameter 40

# Connect the loads of a buffer to its input net, and remove it
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Take out the tree builder's balancing buffers
#
# The builder pads every branch to its latest one, with up to four BUFx12
# in series ahead of the register tree, which cost the mean register 45 ps
# at SS. The trim loop below balances to the median instead.
set balancers [lmap inst [$block getInsts] { expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $balancers {
    bypass_buffer $inst
}

# Drive each gate's leaf buffers from the gate
#
# The builder gives every gate copy a tree two levels deep, even for nine
# registers within 5 um, and its single root buffer costs about 20 ps. The
# gates take the strongest SLVT size instead and drive the leaf level.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set roots 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    $gate swapMaster $gate_master
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm getInst] ne $gate ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] == 1 && [string match clkbuf_0_* [[lindex $loads 0] getName]]} {
        bypass_buffer [lindex $loads 0]
        incr roots
    }
}
puts "Clock tree: [llength $balancers] balancing buffers removed, $roots gate tree roots bypassed"

# Size the leaf buffers under the clock gates to their loads
#
# The builder gives a gate's leaf buffers its strongest size. In run r16
# 1,140 such BUFx12 drove 7.2 registers on average and 17 at most, and drew
# 8.5 mW of the 100.6 mW workload at TT. The same database with BUFx4 in
# their place read 95.6 mW on sign-off's power check (run r19a). The trim
# loop below balances the groups again.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set leaves 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate && [[$inst getMaster] getName] eq $tree_buffer} {
            $inst swapMaster $leaf_master
            incr leaves
        }
    }
}
puts "Clock tree: $leaves gate leaf buffers set to BUFx4"

# Buffer clock wires longer than 60 um
#
# The tree builder's own limit of 126 um left clock pins at 100 ps of slew
# at TT, where sign-off allows 60 ps. The repeaters on clock wires take the
# strongest SLVT buffer, because the smaller and LVT sizes that repair picks
# sat on the latest branches.
repair_clock_nets -max_wire_length 60
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeaters 0
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {[regexp {^(wire|max_length)[0-9]+$} [$inst getName]] && $output ne "NULL"
            && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        $inst swapMaster $repeater_master
        incr repeaters
    }
}
puts "Clock tree: $repeaters clock wire repeaters set to BUFx16f"
detailed_placement
set_propagated_clock [all_clocks]

# Trim the arrival of each group of registers
#
# The registers under one clock gate or one leaf buffer of the ungated tree
# arrive within a few ps of each other, but the tree builder's balancing
# leaves the groups up to 90 ps apart. A group that comes early gets delay
# buffers at its driver's clock input until it is within trim_window ps of
# the median register. Groups that come late stay as they are: moving them
# to earlier nets of the tree, directly or through a lead buffer, loaded
# those nets and made other groups later still.
set trim_window 10.0
set trim_buffer BUFx4_ASAP7_75t_SL
set flop_pins [dict create]
dict for {name pin} [dict get [clock_sinks clk] flops] {
    dict set flop_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# Find each group's driver from one of its registers
set group_flop [dict create]
dict for {name pin} $flop_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set leaf $inst
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        if {$leaf eq ""} {
            set leaf $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$leaf ne "" && ![dict exists $group_flop [$leaf getName]]} {
        dict set group_flop [$leaf getName] $pin
    }
}
set group_pins [dict create]
foreach name [dict keys $group_flop] {
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    dict set group_pins $name [list $inst $input]
}
puts "Clock tree: [dict size $group_flop] register groups"

# Find the timing pin of each group's clock input
#
# Gate names hold escaped brackets, which get_pins reads as a pattern, so
# the gates' pins are matched through the database instead.
set gate_inputs [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set gate_inputs [[$iterm getInst] getName] $pin
    }
}
set group_inputs [dict map {name value} $group_pins {
    expr {[dict exists $gate_inputs $name] ? [dict get $gate_inputs $name] : [get_pins $name/A]}
}]
proc group_input {name} {
    return [dict get $::group_inputs $name]
}

# List the nets of the ungated clk tree with the arrival at their driver
proc ungated_tree_nets {corner} {
    global block
    set nets {}
    set pending [list [$block findNet clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                set arrival [insertion_delay [get_pins [$inst getName]/[[$output getMTerm] getName]] clk $corner]
                lappend nets [list [$output getNet] $inst $arrival]
                lappend pending [$output getNet]
            }
        }
    }
    return $nets
}

# Measure every group, and return the median over registers
proc group_arrivals {} {
    global group_flop flop_pins arrivals
    estimate_parasitics -placement
    set arrivals [dict map {name pin} $group_flop { insertion_delay $pin clk SS }]
    set all [lsort -real [lmap pin [dict values $flop_pins] { insertion_delay $pin clk SS }]]
    set groups [lsort -real [dict values $arrivals]]
    set median [lindex $all [expr {[llength $all] / 2}]]
    puts [format "Clock tree: registers %.1f to %.1f ps at SS, median %.1f, groups %.1f to %.1f ps" \
        [lindex $all 0] [lindex $all end] $median [lindex $groups 0] [lindex $groups end]]
    return $median
}
set target [group_arrivals]

# Tap a net of the tree for a clock pin
#
# Each candidate is {distance net driver arrival}. The tap buffer goes
# beside the driver of the nearest net whose arrival plus the tap's delay
# falls between low and high at the pin, and the delay is learnt again from
# each try. Returns the arrival ("" when no try fell in the window), the
# candidate taken and the tries that missed, each {candidate arrival}; a
# miss is left disconnected.
proc connect_tap {tap candidate} {
    lassign $candidate distance tree_net driver
    $tap setLocation {*}[$driver getLocation]
    [$tap findITerm A] connect $tree_net
}
proc tap_search {tap candidates offset low high pin corner} {
    set tries {}
    for {set attempt 0} {$attempt < 12} {incr attempt} {
        set chosen ""
        foreach candidate $candidates {
            set expected [expr {[lindex $candidate 3] + $offset}]
            if {$expected <= $high && $expected >= $low} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        set candidates [lsearch -all -inline -not -exact $candidates $chosen]
        connect_tap $tap $chosen
        estimate_parasitics -placement
        set arrival [insertion_delay $pin clk $corner]
        set offset [expr {$arrival - [lindex $chosen 3]}]
        if {$arrival <= $high && $arrival >= $low} {
            return [list $arrival $chosen $tries]
        }
        lappend tries [list $chosen $arrival]
        [$tap findITerm A] disconnect
    }
    return [list "" "" $tries]
}

# Put a trim buffer at a tap's input
#
# The buffers are made in the database like the taps, since insert_buffer
# on a tap's pin left the parasitics inconsistent (EST-0104).
proc add_trim_stage {tap name} {
    global block trim_buffer
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] $name]
    set trim_net [odb::dbNet_create $block ${name}_net]
    $trim_net setSigType CLOCK
    set input [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$trim findITerm A] connect $input
    [$trim findITerm Y] connect $trim_net
    [$tap findITerm A] connect $trim_net
    $trim setLocation {*}[$tap getLocation]
    $trim setPlacementStatus PLACED
}

# Hang late leaf buffers from earlier nets of the tree
#
# The tree builder roots the clk tree at the centre of its sinks, 86 um
# below the clk pin, and reaches the groups along the top edge through its
# third level and three wire repeaters, back past the trunk that it came
# down. The u_fill registers that take m_axi_rdata hung there 46 to 60 ps
# after the clk mean at SS (run r14), where sign-off holds port registers
# within 47 ps of the mean. A buffer that drives only groups whose mean
# lies more than late_limit ps after the median is hung instead from the
# nearest ungated net of the tree that brings that mean to the median,
# through a tap buffer beside the net's driver, as the SRAMs are below. An
# early tap gets trim buffers at its input, and groups that the move makes
# early are trimmed with the rest. Buffers left without loads go. On the
# r14 scan database (run r15) this moved 14 leaf buffers and took the
# registers from 277.5-356.1 to 270.8-322.2 ps at SS after trimming, and
# the clk port registers from 60.0 to 27.4 ps off the mean. On the
# placement of run r16 the fallback to early nets took the clk port
# registers from 44.7 to 24.3 ps off the mean at SS after trimming (run
# r17, estimates).
set late_limit 20.0
set late_window 10.0
set late_reach 120.0

# Return the nets below a net of the tree, through buffers
proc nets_below {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[nets_below [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

# Find each buffer that drives only groups, with its groups' arrivals
set parents [dict create]
dict for {name arrival} $arrivals {
    lassign [dict get $group_pins $name] inst input
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend parents [[$driver getInst] getName] $arrival
    }
}
set late_parents {}
dict for {name times} $parents {
    set inst [$block findInst $name]
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $loads] != [llength $times]} {
        continue
    }
    set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {$excess > $late_limit} {
        lappend late_parents [list $name $excess]
    }
}
set retaps 0
foreach late [lsort -real -decreasing -index 1 $late_parents] {
    lassign $late name excess
    set inst [$block findInst $name]
    set old_net [[$inst findITerm A] getNet]
    set before [insertion_delay [get_pins $name/A] clk SS]
    set goal [expr {$before - $excess}]
    lassign [$inst getLocation] x y
    set below [nets_below [[$inst getFirstOutput] getNet]]
    set candidates {}
    foreach candidate [ungated_tree_nets SS] {
        lassign $candidate tree_net driver net_arrival
        if {$tree_net in $below || $tree_net eq $old_net || $net_arrival eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $tree_net $driver $net_arrival]
    }
    set candidates [lsort -real -index 0 $candidates]

    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_tap_$name]
    set tap_net [odb::dbNet_create $block clknet_tap_$name]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $tap_net
    $tap setPlacementStatus PLACED

    # Take the nearest net that brings the input into the window, else the
    # nearest early miss delayed by trim buffers, else keep the old net
    lassign [tap_search $tap $candidates 20.0 [expr {$goal - $late_window}] $goal [get_pins $name/A] SS] \
        arrival chosen tries
    set early [lmap try $tries { expr {[lindex $try 1] < $goal ? [list [expr {$goal - [lindex $try 1]}] {*}$try] : [continue]} }]

    # With no net near the window, try the early nets within late_reach um,
    # latest first, then the nearest early one, until one brings the input
    # before the goal, learning the tap's delay from each try. Without this, a leaf with only the trunk and the
    # upper levels early enough stayed late: on the placement of run r16,
    # the leaf of the u_fill gate copies stayed 47.1 ps late.
    if {$arrival eq "" && ![llength $early]} {
        set early_nets [lmap candidate $candidates { expr {[lindex $candidate 3] < $goal - $late_window ? $candidate : [continue]} }]
        set reach [lmap candidate $early_nets { expr {[lindex $candidate 0] <= $late_reach * $dbu ? $candidate : [continue]} }]
        set fallbacks [concat [lsort -real -decreasing -index 3 $reach] [lrange $early_nets 0 0]]
        set offset 20.0
        set tried 0
        foreach fallback $fallbacks {
            if {[lindex $fallback 3] + $offset >= $goal} {
                continue
            }
            if {[incr tried] > 8} {
                break
            }
            connect_tap $tap $fallback
            estimate_parasitics -placement
            set try_arrival [insertion_delay [get_pins $name/A] clk SS]
            [$tap findITerm A] disconnect
            if {$try_arrival < $goal} {
                set early [list [list [expr {$goal - $try_arrival}] $fallback $try_arrival]]
                break
            }
            set offset [expr {$try_arrival - [lindex $fallback 3]}]
        }
    }
    if {$arrival eq "" && ![llength $early]} {
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $old_net
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        puts [format "Clock tree: %s stays, %.1f ps late, no earlier net found" $name $excess]
        continue
    }
    set added 0
    if {$arrival eq ""} {
        lassign [lindex [lsort -real -index 0 $early] 0] miss chosen arrival
        connect_tap $tap $chosen
        while {$arrival < $goal - $late_window && $added < 8} {
            add_trim_stage $tap clock_trim_tap_[$inst getId]_$added
            incr added
            estimate_parasitics -placement
            set arrival [insertion_delay [get_pins $name/A] clk SS]
        }
    }
    lassign $chosen distance tree_net
    remove_unloaded $old_net
    incr retaps
    puts [format "Clock tree: %s hung from %s with %d trim buffers, %.1f um away, input %.1f to %.1f ps at SS for %.1f" \
        $name [$tree_net getName] $added [expr {double($distance) / $dbu}] $before $arrival $goal]
}
puts "Clock tree: $retaps late buffers hung from earlier nets"
if {$retaps} {
    set target [group_arrivals]
}

# Delay each early group, one buffer a round
set trim_count 0
for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {name arrival} $arrivals {
        if {$arrival >= $target - $trim_window} {
            continue
        }
        lassign [dict get $group_pins $name] inst input
        insert_buffer -load_pins [group_input $name] -buffer_cell $trim_buffer \
            -location [lmap value [$inst getLocation] { expr {double($value) / $dbu} }] \
            -buffer_name clock_trim_$trim_count -net_name clock_trim_net_$trim_count
        incr trim_count
        incr added
    }
    puts "Clock tree: round $round, $added delay buffers added at register groups"
    if {!$added} {
        break
    }
    group_arrivals
}
detailed_placement
group_arrivals
foreach {name arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9] {
    puts [format "Clock tree: late group %s at %.1f ps" $name $arrival]
}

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
        -buffer_name cfg_clk_stage_$chain -net_name cfg_clk_delay_$chain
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

    # Spread the stages along the trunk from the pin to the cfg_clk tree
    #
    # Stacked at the pin, the stages drew their current from one spot of
    # the grid. The stages, the port buffer and the wire buffers behind it
    # are spaced evenly instead on the line from the pin to the tree's root.
    set stages {}
    set net [[$block findBTerm cfg_clk] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] != 1} {
            error "the cfg_clk trunk branches at net [$net getName] before the tree"
        }
        set load [lindex $loads 0]
        if {[string match clkbuf_* [$load getName]]} {
            break
        }
        lappend stages $load
        set net [[$load getFirstOutput] getNet]
    }
    lassign [$load getLocation] root_x root_y
    lassign [pin_location cfg_clk] pin_x pin_y
    set pin_x [expr {round($pin_x * $dbu)}]
    set pin_y [expr {round($pin_y * $dbu)}]
    set count [llength $stages]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        [lindex $stages $index] setLocation [expr {round($pin_x + $fraction * ($root_x - $pin_x))}] \
            [expr {round($pin_y + $fraction * ($root_y - $pin_y))}]
    }
    detailed_placement
    puts [format "Clock tree: %d cfg_clk trunk cells spread over %.1f um" $count \
        [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]]
    set difference [crossing_difference]

    # Size the stage at the port
    set first_stage [lindex $stages 0]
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

set tree_nets [ungated_tree_nets FF]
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

    # Give the SRAM a buffer beside its clock pin, outside the halo, and a
    # tap buffer beside the driver of the net that it taps
    #
    # With one buffer at the tapped net's driver, the buffers drove up to
    # 183 um of clock wire at up to 243 ps of slew at TT (run r6), and the
    # four bank buffers stood together at the worst spot of the grid. With
    # one buffer at the SRAM, its wire loaded the tapped net and made that
    # net's registers late. The tap buffer carries the long wire instead.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_sram_[$inst getName]]
    set sram_net [odb::dbNet_create $block clknet_sram_[$inst getName]]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net
    set box [$inst getBBox]
    set clear [expr {round(($macro_halo + 1.0) * $dbu)}]
    set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $clear : [$box xMax] + $clear}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_sram_tap_[$inst getName]]
    set tap_net [odb::dbNet_create $block clknet_sram_tap_[$inst getName]]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    $tap setPlacementStatus PLACED

    # List the ungated nets with their arrivals at FF, nearest to the
    # SRAM's clock pin first
    set sram_candidates {}
    foreach candidate $tree_nets {
        lassign $candidate tree_net driver net_arrival
        if {$net_arrival eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lappend sram_candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $tree_net $driver $net_arrival]
    }
    set sram_candidates [lsort -real -index 0 $sram_candidates]

    # Take the nearest net whose arrival plus the tap's delay falls in the
    # window, else the nearest miss
    lassign [tap_search $tap $sram_candidates 60.0 [expr {$target - $sram_window}] $target \
        [get_pins [$inst getName]/clk] FF] arrival chosen tries
    if {$arrival eq ""} {
        if {![llength $tries]} {
            error "no clk tree net can clock [$inst getName] near its target of $target ps"
        }
        set misses [lmap try $tries { list [expr {abs([lindex $try 1] - $target + $sram_window / 2)}] {*}$try }]
        lassign [lindex [lsort -real -index 0 $misses] 0] miss chosen arrival
        connect_tap $tap $chosen
        puts [format "Clock tree: %s outside its window, %.1f ps from its middle" [$inst getName] $miss]

        # Delay an early tap with trim buffers at its input
        set added 0
        while {$arrival < $target - $sram_window && $added < 6} {
            add_trim_stage $tap clock_trim_sram_[$inst getId]_$added
            incr added
            estimate_parasitics -placement
            set arrival [insertion_delay [get_pins [$inst getName]/clk] clk FF]
        }
        if {$added} {
            puts [format "Clock tree: %s tap delayed by %d trim buffers" [$inst getName] $added]
        }
    }
    lassign $chosen distance tree_net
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

# Order the chains by clock arrival
source flow/scan_order.tcl

# Read the constraints again with propagated clocks
read_built_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, and the bulk of hold at the fast one
#
# Global route repairs hold again with its own margin, on parasitics that
# time the tree's wires closer to the routed ones. Alone it re-routed every
# net that it changed and did not finish 9,481 endpoints in an hour (run
# r9), so the tree stage takes the bulk first with no margin.
repair_design
keeping_input_buffers { repair_timing -setup -setup_margin 23 -repair_tns 100 }

# Repair hold with the kit's delay cell
#
# The platform bars every xp cell for pin access, but HB3xp67 has the pin
# bars of BUFx2 and gives 2.2 times its delay at FF in 1.2 times its area.
# repair_timing takes one cell for the whole pass, so HB3xp67 in R is the
# only one freed, and for this pass alone.
unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
set_dont_use $dont_use_cells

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
