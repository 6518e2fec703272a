# Layout picture
#
# Writes a small PNG of the database DB to PNG: macros, registers coloured
# by the unit that holds them, and unnamed logic in light grey.

set database $::env(DB)
set picture $::env(PNG)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Dump boxes by unit
set dump [file rootname $picture].boxes
set channel [open $dump w]
puts $channel "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^g_lane\[\d+\]\.u_(\w+)} $name -> unit]} {
    } elseif {[regexp {^u_(\w+?)[\.\[]} $name -> unit]} {
    } else {
        set unit top
    }
    puts $channel "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel

# Draw it
exec python3 [file join [file dirname [info script]] layout_picture.py] $dump $picture
puts "Layout picture: $picture"
