# Time a routed database at one corner, in a session of its own
#
# The SPEF is read before the constraints, as sign-off reads them. The port
# budgets count from the register nearest the mean clock arrival, and that
# register is chosen while the constraints are read. Read on the wire
# estimates, before the SPEF, the choice fell on another register: on the
# final database of r22's hold round, u_fill.beat_data[133]_reg/D read hold
# +9.4 ps at FF that way and -1.7 ps with the SPEF read first, as in
# sign-off.
#
# With VIEW_PINS, prints "SETUP pin slack" for each pin named in that file;
# without, reports hold.

source flow/back_open.tcl
read_db $::env(VIEW_DB)
read_libraries $::env(VIEW_CORNER)
set_wires
read_spef $::env(VIEW_SPEF)
read_built_constraints
if {[info exists ::env(VIEW_PINS)]} {
    set channel [open $::env(VIEW_PINS)]
    foreach name [split [string trim [read $channel]] \n] {
        puts "SETUP $name [get_property [get_pins $name] slack_max]"
    }
    close $channel
} else {
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 10 -format end
}
