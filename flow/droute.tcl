# Detailed routing

source flow/back_open.tcl
source flow/route_checks.tcl
read_db $build_dir/8_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route
set drc_report $build_dir/reports/9_route.drc.rpt
file delete $drc_report
set_routing_layers -signal $signal_layers -clock M4-M7
detailed_route -output_drc $drc_report -verbose 1

# Check the routed design, and keep the database for a look if a check
# fails
proc after_routing {body} {
    global build_dir
    if {[catch {uplevel 1 $body} message]} {
        write_db $build_dir/9_route_failed.odb
        error "$message (routed database kept in $build_dir/9_route_failed.odb)"
    }
}
after_routing {
    # Count the router's markers
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    odb::dbIntProperty_create $block route_drc_markers $markers
    puts "Route: $markers DRC markers"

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
    # spacing to the routed wires.
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    check_placement -verbose
    global_connect
    check_supplies
}

# Keep a database with markers apart from the stage's output
if {$markers} {
    write_db $build_dir/9_route_drc.odb
    error "detailed routing left $markers DRC markers, see $drc_report and $build_dir/9_route_drc.odb"
}
write_stage 9_route
