# Final database

source flow/back_open.tcl
source flow/route_checks.tcl
read_db $build_dir/9_eco4.odb
set block [ord::get_db_block]

# Check antennas
#
# The ASAP7 technology LEF has no antenna rules, so the check has nothing
# to find and no diodes are inserted.
check_antennas

# Check the reserved M7 tracks
check_reserved_tracks

# Fill the rows
#
# Only filler cells go in after routing, because decap cells can break the
# spacing to the routed wires. The placer fills beside each cell with a
# filler of the cell's own threshold voltage, so every flavour is offered.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose

# Rename nets that share an instance's name
#
# insert_buffer numbers a buffer and its output net alike, and a Verilog
# netlist cannot hold a wire and a cell of one name.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "Final: $renamed nets renamed apart from instances"

# Connect the supply pins of every cell that the later stages added
global_connect
check_supplies

# Write the database and the DEF
#
# Both are written before any extraction in this session, because
# extract_parasitics drops the router's patches from the wires.
write_def $build_dir/10_final.def
write_stage 10_final
