# SRAM clock slew bound on a slow SRAM clock

source flow/open.tcl
set database [expr {[info exists ::env(CASE_DB)] ? $::env(CASE_DB) : "$build_dir/7_cts.odb"}]
set bad_db $build_dir/cases/sram_slow_clock.odb
read_db $database
set block [ord::get_db_block]

# Weaken the buffer at the first SRAM's clock pin and move it to the far corner
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram $inst
        break
    }
}
if {$sram eq ""} {
    puts "SRAM clock slew test: FAIL, no SRAM in $database"
    exit 1
}
set pin [$sram findITerm clk]
set buffer ""
foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
    }
}
if {$buffer eq ""} {
    puts "SRAM clock slew test: FAIL, no driver at [$sram getName]/clk"
    exit 1
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$pin getAvgXY] found pin_x pin_y
set core [$block getCoreArea]
set far_x [expr {$pin_x - [$core xMin] > [$core xMax] - $pin_x ? [$core xMin] : [$core xMax] - 1000}]
set far_y [expr {$pin_y - [$core yMin] > [$core yMax] - $pin_y ? [$core yMin] : [$core yMax] - 1000}]
$buffer setLocation $far_x $far_y
puts "SRAM clock slew test: [$buffer getName] at [$sram getName]/clk made BUFx2 in R and moved to ($far_x, $far_y)"
file mkdir [file dirname $bad_db]
write_db $bad_db

# Expect the clock report to fail on that SRAM's slew
set status [catch {exec env CLOCK_DB=$bad_db CORNER=SS openroad -no_init -exit scripts/clock_report.tcl} output]
set line [lsearch -inline [split $output \n] "*SRAM [$sram getName] clock slew*"]
if {$status && $line ne ""} {
    puts "SRAM clock slew test: the report failed as it should: [string trim $line]"
    exit 0
}
puts "SRAM clock slew test: FAIL, the report passed a slow SRAM clock or failed for another reason"
puts [join [lrange [split $output \n] end-12 end] \n]
exit 1
