# Second timing ECO round: threshold voltage swaps on the routed wires
#
# This round times the routed and extracted wires at SS, TT and FF, as
# sign-off does, and changes only the threshold voltage of cells. The kit's
# three flavours of a cell have one layout apart from the implant layers,
# so no wire changes, no net is routed again and the timing read here is
# the final timing. It mends what the first round's estimated new wires
# left.

# The round runs twice: on the first round's routed wires (9_eco to
# 9_eco2), and on the hold round's (9_eco3 to 9_eco4), whose route of the
# whole block moves wires on paths that no cell of that round touched.
#
# The run after the hold round reads the SPEF before the constraints, so
# that the port budgets count from the register that sign-off takes (see
# flow/eco3_view.tcl). The run before it reads the constraints first, as
# when run r22 laid the block out: the other order changes its database,
# and so the hold round's input and route, for port paths that the hold
# round reads again as sign-off does.

source flow/back_open.tcl
set eco2_from [expr {[info exists ::env(ECO2_FROM)] ? $::env(ECO2_FROM) : "9_eco"}]
set eco2_to [expr {[info exists ::env(ECO2_TO)] ? $::env(ECO2_TO) : "9_eco2"}]
set spef_first [expr {$eco2_to ne "9_eco2"}]
puts "ECO2: $eco2_from to $eco2_to"
read_db $build_dir/$eco2_from.odb
set block [ord::get_db_block]
set db [ord::get_db]

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [concat [cell_libs $corner $flow_vts] [macro_libs]] {
        read_liberty -corner $corner $lib
    }
}
if {!$spef_first} {
    read_built_constraints
}
set_wires

# Time the routed wires through a SPEF file read for each corner, as the
# first round does. The extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the wires of the
# database in its session, and this session writes its database.
proc eco_parasitics {odb} {
    global build_dir
    set spef $build_dir/reports/eco2.[pid].spef
    exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
    foreach corner {SS TT FF} {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
eco_parasitics $build_dir/$eco2_from.odb
if {$spef_first} {
    read_built_constraints
}
puts "ECO2: port budgets from [array names ::clock_arrival::chosen]"

# Balance of the two clock trees at the crossing flops, by corner, as the
# project's clock report reads it (bound 30 ps)
set crossing [crossing_registers]
proc crossing_offsets {} {
    global crossing
    set offsets {}
    foreach corner {SS FF} {
        foreach clock {clk cfg_clk} {
            lassign [insertion_summary [dict get $crossing $clock] $clock $corner] least mean($clock) most
        }
        dict set offsets $corner [expr {$mean(cfg_clk) - $mean(clk)}]
    }
    return $offsets
}

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc eco_summary {when} {
    puts "ECO2: timing $when"
    foreach corner {SS TT FF} {
        puts [format "ECO2: %s setup %.2f ps, hold %.2f ps" $corner [worst $corner max] [worst $corner min]]
    }
    report_tns
    dict for {corner offset} [crossing_offsets] {
        puts [format "ECO2: %s cfg_clk mean less clk mean at the crossing flops %.1f ps" $corner $offset]
    }
}
eco_summary "before, routed wires"

# Threshold voltage steps
#
# The flavours run from slow to fast as R, L and SL (regular, low and super
# low threshold). A step changes a cell's master to the next flavour of the
# same cell, if the flow may use it and its layout is the same apart from
# the implants: same size, and the same pins with the same shapes.
#
# Up to run r21 the order here was L, R, SL, so a step towards R went the
# wrong way from L, and a step from SL to "slower" skipped L. Each step is
# kept only where the slack that it aims at rises, so no wrong step stayed;
# but in r21 the scan link into g_lane[13].u_interp.high_partial[8]_reg,
# launched from a register in L, missed hold at FF by 4.95 ps, and the
# launch register had no slower flavour to step to.
#
# The kit's delay cell HB3xp67, which hold repair places in R, may step to
# its other flavours although the flow bars every xp cell for pin access:
# the cell is already placed and routed, and a step keeps its pins.
set vt_order {R L SL}
proc same_layout {a b} {
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} {
            return 0
        }
    }
    return 1
}

proc vt_step {inst direction} {
    global vt_order db dont_use_cells
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch -exact $vt_order $vt] + $direction}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set new_name $stem[lindex $vt_order $index]
    if {![string match HB3xp67_* $name]} {
        foreach pattern $dont_use_cells {
            if {[string match $pattern $new_name]} {
                return ""
            }
        }
    }
    set master [$db findMaster $new_name]
    if {$master eq "NULL" || ![same_layout [$inst getMaster] $master]} {
        return ""
    }
    return $master
}

# Cells on the clock path of a cell's clock pin, from the port down
#
# Followed through buffers, inverters and clock gates, by their A and CLK
# inputs.
proc clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return $path
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set path [linsert $path 0 $cell]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# Split the clock paths of a launch and a capture cell after their last
# common cell
proc clock_branches {launch capture} {
    set a [clock_path $launch]
    set b [clock_path $capture]
    set common 0
    while {$common < [llength $a] && $common < [llength $b] && [lindex $a $common] eq [lindex $b $common]} {
        incr common
    }
    return [list [lrange $a $common end] [lrange $b $common end]]
}

# Margins of the repairs: the timing here is sign-off's, since no wire
# changes (r11: the first figures equal sign-off's to 0.01 ps)
set setup_margin 1.0
set hold_margin 1.0
set swaps {}
proc worst_hold {} {
    return [tcl::mathfunc::min [worst SS min] [worst TT min] [worst FF min]]
}
# Worst edge on the pins that a cell drives, at any corner
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# Clock cells that no step may change: those on the clock paths of the
# port registers, whose distance from their clock's mean sign-off bounds,
# and of the registers that the port budgets count from
set frozen {}
foreach clock {clk cfg_clk} {
    foreach pin [port_registers $clock] {
        foreach cell [clock_path [sta::sta_to_db_inst [get_cells -of $pin]]] {
            dict set frozen $cell 1
        }
    }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    foreach cell [clock_path [sta::sta_to_db_inst [get_cells -of $pin]]] {
        dict set frozen $cell 1
    }
}
puts "ECO2: [dict size $frozen] clock cells held on the port registers' clock paths"

proc tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# The step stays if the endpoint's slack rises, neither the worst setup
# slack at SS nor the worst hold slack at any corner falls below the lower
# of its value before and its margin, the total negative setup slack at SS
# and hold slack at each corner grow no worse, and the edges that the cell
# drives stay within the bound.
proc timing_state {} {
    return [list [worst SS max] [worst_hold] [tns SS max] [tns SS min] [tns TT min] [tns FF min]]
}
proc try_step {inst direction pin side {slew_bound 280.0}} {
    global setup_margin hold_margin swaps
    set master [vt_step $inst $direction]
    if {$master eq ""} {
        return 0
    }
    set old [$inst getMaster]
    set slack_before [get_property $pin slack_$side]
    lassign [timing_state] setup_before hold_before tns_before(SS,max) tns_before(SS,min) tns_before(TT,min) tns_before(FF,min)
    $inst swapMaster $master
    set slack_after [get_property $pin slack_$side]
    lassign [timing_state] setup_after hold_after tns_after(SS,max) tns_after(SS,min) tns_after(TT,min) tns_after(FF,min)
    set accepted [expr {$slack_after > $slack_before + 0.05
        && $setup_after >= min($setup_before, $setup_margin)
        && $hold_after >= min($hold_before, $hold_margin)
        && [driven_slew $inst] <= $slew_bound}]
    foreach key [array names tns_before] {
        if {$tns_after($key) < $tns_before($key) - 0.01} {
            set accepted 0
        }
    }
    if {$accepted} {
        set name [$inst getName]
        set original [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : [$old getName]}]
        dict set swaps $name [list $original [$master getName]]
        puts [format "ECO2: %s %s to %s, %s %s slack %.2f to %.2f ps" $name [$old getName] \
            [$master getName] [get_full_name $pin] $side $slack_before $slack_after]
        return 1
    }
    $inst swapMaster $old
    return 0
}

# Repair the endpoints below a margin, worst first
#
# On a setup path the data cells and the launch clock branch step faster
# and the capture clock branch slower; on a hold path the other way round.
proc repair {side margin} {
    global frozen
    set direction [expr {$side eq "max" ? 1 : -1}]
    for {set round 1} {$round <= 10} {incr round} {
        set ends [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
        puts "ECO2: $side round $round, [llength $ends] endpoints under $margin ps"
        if {![llength $ends]} {
            return 1
        }

        # Read every path before any step, since a step frees the timer's
        # path objects
        set work {}
        foreach end $ends {
            set pin [get_property $end endpoint]
            set data {}
            foreach point [get_property $end points] {
                set point_pin [get_property $point pin]
                if {[string first / [get_full_name $point_pin]] >= 0} {
                    set cell [sta::sta_to_db_inst [get_cells -of $point_pin]]
                    if {$cell ni $data} {
                        lappend data $cell
                    }
                }
            }
            lappend work [list $pin [get_full_name [get_property $end startpoint]] $data]
        }
        set progress 0
        foreach item $work {
            lassign $item pin start data
            set capture [sta::sta_to_db_inst [get_cells -of $pin]]
            set data [lmap cell $data { expr {$cell ne $capture ? $cell : [continue]} }]
            set moves {}
            foreach cell $data {
                lappend moves [list $cell $direction 280.0]
            }

            # Clock cells step only on paths between two registers, and
            # clock edges stay within 55 ps at any corner against the
            # limit of 60 ps at TT
            set launch [lindex $data 0]
            if {$launch ne "" && [string first / $start] >= 0 && [[$launch getMaster] isSequential]
                    && [llength [clock_path $capture]]} {
                lassign [clock_branches $launch $capture] launch_branch capture_branch
                foreach cell $launch_branch {
                    if {![dict exists $frozen $cell] && ![[$cell getMaster] isSequential]} {
                        lappend moves [list $cell $direction 55.0]
                    }
                }
                foreach cell $capture_branch {
                    if {![dict exists $frozen $cell] && ![[$cell getMaster] isSequential]} {
                        lappend moves [list $cell [expr {-$direction}] 55.0]
                    }
                }
            }
            foreach move $moves {
                if {[get_property $pin slack_$side] >= $margin} {
                    break
                }
                lassign $move cell step bound
                while {[get_property $pin slack_$side] < $margin && [try_step $cell $step $pin $side $bound]} {
                    incr progress
                }
            }
        }
        if {!$progress} {
            puts "ECO2: $side round $round made no step"
            return 0
        }
    }
    return 0
}

# Delay cfg_clk along the chain of buffers behind its pin
#
# The chain feeds every cfg_clk register, so slowing its buffers delays
# the whole tree and keeps its balance. Buffers step slower one flavour at
# a time from the pin, while the step brings the SS offset nearer -20 ps: a third
# of the bound as margin, for the least delay that the paths from clk to
# cfg_clk must then carry in hold.
set chain {}
set net [$block findNet cfg_clk]
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set cell [[lindex $loads 0] getInst]
    lappend chain $cell
    set net [[$cell findITerm Y] getNet]
}
puts "ECO2: cfg_clk chain of [llength $chain] buffers: [lmap cell $chain { [$cell getMaster] getName }]"
set offset [dict get [crossing_offsets] SS]
foreach cell $chain {
    if {$offset >= -20.0} {
        break
    }
    set old [$cell getMaster]
    while {[set master [vt_step $cell -1]] ne ""} {
        $cell swapMaster $master
        set trial [crossing_offsets]
        if {abs([dict get $trial SS] + 20.0) < abs($offset + 20.0) && abs([dict get $trial FF]) <= 25.0} {
            set offset [dict get $trial SS]
            puts [format "ECO2: cfg_clk chain %s to %s, offset %.1f ps at SS and %.1f ps at FF" [$cell getName] \
                [$master getName] [dict get $trial SS] [dict get $trial FF]]
            dict set swaps [$cell getName] [list [$old getName] [$master getName]]
        } else {
            $cell swapMaster [vt_step $cell 1]
            break
        }
    }
}

set setup_met [repair max $setup_margin]
set hold_met [repair min $hold_margin]
set setup_met [repair max $setup_margin]

# Sharpen slow signal edges
#
# Sign-off holds every signal pin to Liberty's 320 ps. In run r21 the ECO
# gave the one far load of net25240, 29 um from its driver, the hold cell
# hold25240 (HB3xp67 in R), a repeater beside the load, which left the
# wire before it: sign-off read 340.3 ps at the repeater's input and
# 339.2 ps at the hold cell's output, at SS. A cell whose output or loads
# are over 300 ps steps to a faster flavour while that lowers its worst
# edge, and the step stays on the same terms as a step for slack: neither
# worst slack falls below the lower of its value before and its margin,
# and no total negative slack grows.
set slew_bound 300.0
proc worst_edge {inst} {
    set worst [driven_slew $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
set slow_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || [$inst getFirstOutput] eq "NULL"} {
        continue
    }
    if {[worst_edge $inst] > $slew_bound} {
        lappend slow_cells $inst
    }
}
puts "ECO2: [llength $slow_cells] cells drive edges over $slew_bound ps"
foreach inst $slow_cells {
    while {[set edge [worst_edge $inst]] > $slew_bound && [set master [vt_step $inst 1]] ne ""} {
        set old [$inst getMaster]
        lassign [timing_state] setup_before hold_before tns_before(SS,max) tns_before(SS,min) tns_before(TT,min) tns_before(FF,min)
        $inst swapMaster $master
        set after [worst_edge $inst]
        lassign [timing_state] setup_after hold_after tns_after(SS,max) tns_after(SS,min) tns_after(TT,min) tns_after(FF,min)
        set accepted [expr {$after < $edge
            && $setup_after >= min($setup_before, $setup_margin)
            && $hold_after >= min($hold_before, $hold_margin)}]
        foreach key [array names tns_before] {
            if {$tns_after($key) < $tns_before($key) - 0.01} {
                set accepted 0
            }
        }
        if {!$accepted} {
            $inst swapMaster $old
            puts [format "ECO2: %s stays %s, edge %.1f ps (%.1f ps as %s)" [$inst getName] [$old getName] $edge \
                $after [$master getName]]
            break
        }
        set name [$inst getName]
        set original [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : [$old getName]}]
        dict set swaps $name [list $original [$master getName]]
        puts [format "ECO2: %s %s to %s, edge %.1f to %.1f ps" $name [$old getName] [$master getName] $edge $after]
    }
}

puts "ECO2: [dict size $swaps] cells changed flavour"
dict for {name change} $swaps {
    puts "ECO2: swap $name [lindex $change 0] -> [lindex $change 1]"
}
eco_summary "after, routed wires"
if {!$setup_met || !$hold_met} {
    puts "ECO2: endpoints remain under the margins, see the rounds above"
}
write_stage $eco2_to
