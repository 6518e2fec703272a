# Routing checks

# Stop on M7 metal near a reserved track
#
# Every third M7 track, at 0.016 um plus multiples of 0.192 um, belongs to
# the chip's buses. No signal wire or via on M7 may come within 0.048 um of
# one, the layer's spacing plus half a wire. A via is judged by its whole
# outline, which is stricter than its M7 enclosure.
proc check_reserved_tracks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[ord::get_db_tech] findLayer M7]
    set period [expr {round(0.192 * $dbu)}]
    set first [expr {round(0.016 * $dbu)}]
    set reach [expr {round(0.048 * $dbu)}]
    set shape [odb::dbShape]
    set m7_shapes 0
    set intruders {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        for {set index 0} {$index < [$wire count]} {incr index} {
            $wire getShape $index $shape
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7)} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $m7} {
                continue
            }
            incr m7_shapes

            # Take the first reserved track beyond the shape's reach on the
            # left, and see whether the reach on the right gets to it
            set low [expr {[$shape xMin] - $reach}]
            set track [expr {$first + (int(floor(double($low - $first) / $period)) + 1) * $period}]
            if {$track < [$shape xMax] + $reach} {
                lappend intruders [format "%s at x %.3f um" [$net getName] [expr {double($track) / $dbu}]]
            }
        }
    }
    puts "Route: $m7_shapes M7 shapes, [llength $intruders] near a reserved track"
    if {[llength $intruders]} {
        error "[llength $intruders] M7 shapes reach a reserved track, such as [lindex $intruders 0]"
    }
}
