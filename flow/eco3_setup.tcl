# Setup slack at SS of a list of pins

source flow/back_open.tcl
read_db $::env(SETUP_DB)
read_libraries SS
read_built_constraints
set_wires
read_spef $::env(SETUP_SPEF)
set channel [open $::env(SETUP_PINS)]
foreach name [split [string trim [read $channel]] \n] {
    puts "SETUP $name [get_property [get_pins $name] slack_max]"
}
close $channel
