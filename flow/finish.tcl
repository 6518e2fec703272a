# Final database

source flow/back_open.tcl
read_db $build_dir/9_route.odb

# Connect the supply pins of every cell that the later stages added
global_connect
check_supplies

# Write the database and the DEF
#
# Both are written before any extraction in this session, because
# extract_parasitics drops the router's patches from the wires.
write_def $build_dir/10_final.def
write_stage 10_final
