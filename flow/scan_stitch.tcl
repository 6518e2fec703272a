# Scan chain stitching

source flow/open.tcl
read_db $build_dir/5_place.odb

# Stitching is serial work, and the small legalization after it repeats
# exactly at two threads.
set_thread_count 2
source flow/scan_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$synth_vt]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_$synth_vt]

# Trace a net back through buffers, and through clock gates if asked, to
# the input port that drives it. Any other driver gives an empty name.
proc driving_port {net {through_gates 0}} {
    for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        lassign [driving_cell $net] inst master
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the flop that feeds a D pin through buffers and inverters alone
proc feeding_flop {inst} {
    set net [[$inst findITerm D] getNet]
    for {set hops 0} {$hops < 100} {incr hops} {
        lassign [driving_cell $net] source master
        if {[regexp {^(DFF|SDF)} $master]} {
            return $source
        } elseif {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Sort the registers
set scan_flops {}
set plain_flops {}
set cleared_flops {}
set gates {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master] && [$inst findITerm RESETN] ne "NULL"} {
        lappend cleared_flops $inst
    } elseif {[string match DFFH* $master]} {
        lappend plain_flops $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend others "[$inst getName] ($master)"
    }
}
if {[llength $others]} {
    error "[llength $others] registers are neither rising-edge flops nor clock gates, such as [lindex $others 0]"
}

# Find the reset synchronizers
#
# Each is two flops with an asynchronous clear and two plain flops after
# them, every stage fed by the one before through buffers or inverters only.
set feeders [dict create]
foreach inst [concat $scan_flops $plain_flops] {
    dict set feeders $inst [feeding_flop $inst]
}
set synchronizer_flops $cleared_flops
set stage $cleared_flops
foreach step {1 2} {
    set next {}
    dict for {inst feeder} $feeders {
        if {$feeder in $stage && $inst ni $synchronizer_flops} {
            lappend next $inst
        }
    }
    lappend synchronizer_flops {*}$next
    set stage $next
}
if {![llength $cleared_flops] || [llength $synchronizer_flops] != 2 * [llength $cleared_flops]} {
    error "[llength $cleared_flops] flops with a clear and [expr {[llength $synchronizer_flops] - [llength $cleared_flops]}] after them do not form two-plus-two reset synchronizers"
}
set unstitched {}
foreach inst $synchronizer_flops {
    if {$inst in $scan_flops} {
        lappend unstitched [$inst getName]
    }
}
if {[llength $unstitched]} {
    error "reset synchronizer flops are scan flops: [join $unstitched {, }]"
}
foreach inst $plain_flops {
    if {$inst ni $synchronizer_flops} {
        error "[$inst getName] is a plain flop outside the reset synchronizers and would miss the chains"
    }
}
puts "Scan: reset synchronizer flops [join [lsort [lmap inst $synchronizer_flops {verilog_name $inst}]] {, }]"

# Check that every clock gate and scan flop has its enable on scan_en
set loose {}
foreach inst [concat $gates $scan_flops] {
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend loose [verilog_name $inst]
    }
}
if {[llength $loose]} {
    error "[llength $loose] clock gates or scan flops have SE off scan_en, such as [join [lrange $loose 0 4] {, }]"
}
puts "Scan: [llength $gates] clock gates and [llength $scan_flops] scan flops have SE on scan_en"

# Find the clock port of every scan flop
set domains [dict create]
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] already has its scan input connected"
    }
    set clock [driving_port [[$inst findITerm CLK] getNet] 1]
    if {$clock eq ""} {
        error "the clock of [$inst getName] does not trace back to a port through buffers and clock gates"
    }
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
    dict set position $inst [center $inst]
}
dict for {clock flops} $domains {
    puts "Scan: [llength $flops] flops on $clock"
}

# Set the chain lengths, equal within one flop
set flop_count [llength $scan_flops]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# Give each chain a column of the core
#
# Columns run west to east in the order of the chains' port pairs on the
# south edge. The largest clock domain fills them by x. Every smaller
# domain joins the column that holds its median flop, or the nearest free
# one, so each chain changes clock at most once.
set pairs {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend pairs [list $k [expr {[lindex [port_center "scan_in\[$k\]"] 0] + [lindex [port_center "scan_out\[$k\]"] 0]}]]
}
set columns [lmap pair [lsort -integer -index 1 $pairs] { lindex $pair 0 }]
set by_size [lsort -integer -decreasing -index 1 [lmap clock [dict keys $domains] { list $clock [llength [dict get $domains $clock]] }]]
set main_clock [lindex $by_size 0 0]

proc sort_by_x {flops} {
    global position
    set items [lmap inst $flops { list $inst [lindex [dict get $position $inst] 0] }]
    return [lmap item [lsort -integer -index 1 $items] { lindex $item 0 }]
}

set all_by_x [sort_by_x $scan_flops]
set column_edges {}
set start 0
foreach chain $columns {
    incr start [lindex $lengths $chain]
    lappend column_edges [lindex [dict get $position [lindex $all_by_x [expr {$start - 1}]]] 0]
}

set hosted [dict create]
set quotas [lmap chain $columns { lindex $lengths $chain }]
foreach entry [lrange $by_size 1 end] {
    lassign $entry clock count
    set xs [lsort -integer [lmap inst [dict get $domains $clock] { lindex [dict get $position $inst] 0 }]]
    set median [lindex $xs [expr {$count / 2}]]
    set home 0
    while {$home < $chain_count - 1 && $median > [lindex $column_edges $home]} {
        incr home
    }
    set choice ""
    for {set distance 0} {$distance < $chain_count && $choice eq ""} {incr distance} {
        foreach column [list [expr {$home - $distance}] [expr {$home + $distance}]] {
            if {$choice eq "" && $column >= 0 && $column < $chain_count && ![dict exists $hosted $column]
                    && [lindex $quotas $column] >= $count} {
                set choice $column
            }
        }
    }
    if {$choice eq ""} {
        error "the $count flops on $clock fit no chain"
    }
    dict set hosted $choice $clock
    lset quotas $choice [expr {[lindex $quotas $choice] - $count}]
}

set main_by_x [sort_by_x [dict get $domains $main_clock]]
set start 0
set members [dict create]
for {set column 0} {$column < $chain_count} {incr column} {
    set quota [lindex $quotas $column]
    dict set members $column [lrange $main_by_x $start [expr {$start + $quota - 1}]]
    incr start $quota
}

# Order flops along bands that run north through the west half of a group
# and back south through its east half, each band entered from the end
# nearer the last flop, so that a chain starts and ends near the south edge.
#
# A band of height h holding flops at density d has links of about
# 1 / (d h) across and h / 3 up, which is least at h = sqrt(3 / d). Round it
# to whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
    }
}
set band_height [expr {max(1, round(sqrt(3.0 * $free_area / $flop_count) / $row_height)) * $row_height}]
puts [format "Scan: bands of %.2f um" [expr {double($band_height) / [$block getDbUnitsPerMicron]}]]

proc band_walk {flops from_x} {
    global position band_height
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[dict get $position $inst] }]]
    set bottom [tcl::mathfunc::min {*}[lmap item $by_x { lindex $item 2 }]]
    set top_band [expr {([tcl::mathfunc::max {*}[lmap item $by_x { lindex $item 2 }]] - $bottom) / $band_height}]
    set half [expr {[llength $by_x] / 2}]
    set bands [dict create]
    set index 0
    foreach item $by_x {
        set band [expr {([lindex $item 2] - $bottom) / $band_height}]
        if {$index >= $half} {
            set band [expr {2 * $top_band + 1 - $band}]
        }
        dict lappend bands $band $item
        incr index
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set items [dict get $bands $band]
        if {abs([lindex $items 0 1] - $from_x) > abs([lindex $items end 1] - $from_x)} {
            set items [lreverse $items]
        }
        lappend order {*}[lmap item $items { lindex $item 0 }]
        set from_x [lindex $items end 1]
    }
    return $order
}

proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain
#
# A lockup latch, open while its clock is low, is clocked with the last
# flop before a change of clock. It holds that flop's bit through the high
# phase, so the next flop takes it even when its own clock edge comes late.
set chains [dict create]
set lockups {}
set ties {}
set total_wire 0
for {set column 0} {$column < $chain_count} {incr column} {
    set chain [lindex $columns $column]
    lassign [port_center "scan_in\[$chain\]"] x y
    set segments {}
    if {[dict exists $hosted $column]} {
        lappend segments [dict get $domains [dict get $hosted $column]]
    }
    lappend segments [dict get $members $column]
    set order {}
    foreach segment $segments {
        set order [concat $order [band_walk $segment $x]]
        set x [lindex [dict get $position [lindex $order end]] 0]
    }

    lassign [port_center "scan_in\[$chain\]"] x y
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[llength [$net getITerms]]} {
        error "scan_in\[$chain\] already has loads"
    }
    set previous ""
    set wire 0
    foreach inst $order {
        lassign [dict get $position $inst] next_x next_y
        if {$previous ne "" && [dict get $clock_of $inst] ne [dict get $clock_of $previous]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] latch_x latch_y
            place_beside $latch $latch_x $latch_y
            lappend lockups [list $latch $chain $previous [dict get $clock_of $previous]]
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        lassign [list $next_x $next_y] x y
        set previous $inst
    }

    # Drive scan_out from the last flop in place of the tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [driving_cell $port_net] cell cell_master
    if {[string match BUF* $cell_master]} {
        set input [$cell findITerm A]
        lassign [driving_cell [$input getNet]] tie tie_master
        if {![string match TIE* $tie_master]} {
            error "scan_out\[$chain\] is buffered from a net that no tie drives"
        }
        lappend ties [$input getNet]
        $input disconnect
        $input connect $net
        lassign [center $cell] port_x port_y
    } elseif {[string match TIE* $cell_master] && [llength [$port_net getITerms]] == 1} {
        odb::dbInst_destroy $cell
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [port_center "scan_out\[$chain\]"] port_x port_y
        place_beside $buffer $port_x [expr {max($port_y, [$core yMin])}]
    } else {
        error "scan_out\[$chain\] is driven by neither a tie nor a buffer from one"
    }
    incr wire [expr {abs($port_x - $x) + abs($port_y - $y)}]
    incr total_wire $wire
    dict set chains $chain $order
    puts [format "Scan: chain%d of %d flops, %d um of links" $chain [llength $order] \
        [expr {$wire / [$block getDbUnitsPerMicron]}]]
}

# Remove ties that no longer drive anything
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set tie [lindex [driving_cell $net] 0]
        puts "Scan: removing [verilog_name $tie], which drove only the scan outputs"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts [format "Scan: %d lockup latches, %d um of links in all" [llength $lockups] \
    [expr {$total_wire / [$block getDbUnitsPerMicron]}]]

# Check that no chain ends on a synchronizer flop
dict for {chain order} $chains {
    if {[lindex $order end] in $synchronizer_flops} {
        error "chain$chain ends on [verilog_name [lindex $order end]] of a reset synchronizer"
    }
}

# Legalize the new cells and connect their supplies
detailed_placement
global_connect
check_placement -verbose

# Write the chain description
write_chains $build_dir/6_scan.chains "6_scan.odb from flow/scan_stitch.tcl" $chains $lockups

write_stage 6_scan
