# Scan flop replacement

source flow/open.tcl
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the reset synchronizers
#
# They hold the only flops with an asynchronous clear, and every flop of
# theirs stays as it is, so that no chain passes through them.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm RESETN] ne "NULL"} {
        lappend synchronizers [string range [$inst getName] 0 [string last . [$inst getName]]]
    }
}
set synchronizers [lsort -unique $synchronizers]
puts "Scan: reset synchronizers [join $synchronizers {, }]"

# Swap each plain flop for its scan twin, with the enable connected and the
# scan input left for the stitching after placement
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} {
        continue
    }
    set inside 0
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} { set inside 1 }
    }
    if {$inside} {
        incr kept
        continue
    }
    set connections [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [$iterm getNet]]}
    }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach connection $connections {
        lassign $connection pin net
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, $kept synchronizer flops kept"

write_stage 4_scan_replace
