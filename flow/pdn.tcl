# Power grid

source flow/open.tcl
read_db $build_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# M7 carries only single-track straps on the two free tracks between
# reserved ones, so that no supply metal or via lands on a reserved track.
# The offset counts from the core edge at 1.08 um to the first strap's
# centre at 1.232 um, the free track six periods of 0.192 um above the one
# at 0.080 um, and the pitch is 28 periods.
#
# M5 straps stand 2.7 um apart so that a rail that ends at a macro halo
# reaches a strap within 2.7 um. At 5.4 um the clock buffers beside the
# SRAM banks hung on up to 4 um of bare rail.
#
# Each M8 and M9 pair starts with VSS. The pitches of 20.64 um (nine pairs
# on M8) and 20.88 um (thirteen on M9) bring the last pair to about 2 um
# inside the top and east core edges, as the first pair is at the bottom
# and west ones. With 21.6 um the last VSS strap stood 18 to 19 um short
# of those edges.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset 0.152
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.88 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
#
# The SRAM supply pins run across each macro on M4. M5 straps over the
# macro reach them and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies

write_stage 3_pdn
