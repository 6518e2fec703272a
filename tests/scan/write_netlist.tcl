# Scan netlist for the flush bench

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc chain_flop {chains chain position} {
    global block
    set name [lindex [dict get $chains chain$chain] $position]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "flop $name of the chain description is not in the database"
    }
    return $inst
}

proc link {from to} {
    set iterm [$to findITerm SI]
    $iterm disconnect
    $iterm connect [[$from findITerm QN] getNet]
}

# Break chain 3 on purpose if asked, to see the bench fail
#
# Flops count from 1 at scan_in. swap: flops 501 and 502 trade places, so
# the length stays and only the order is wrong. skip: flop 501 is bypassed,
# so the chain is one short.
set fault [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
if {$fault ne ""} {
    set chains [dict create]
    set channel [open $::env(SCAN_CHAINS)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(chain\d+) \d+ (.*)$} $line -> name flops]} {
            dict set chains $name $flops
        }
    }
    close $channel
    set before [chain_flop $chains 3 499]
    set first [chain_flop $chains 3 500]
    set second [chain_flop $chains 3 501]
    set after [chain_flop $chains 3 502]
    switch $fault {
        swap {
            link $before $second
            link $second $first
            link $first $after
        }
        skip {
            link $before $second
        }
        default {
            error "unknown fault $fault, not swap or skip"
        }
    }
    puts "Scan netlist: fault $fault in chain3 at [string map {\\ {}} [$first getName]]"
}

# Leave out cells without signal pins, such as taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Scan netlist: $::env(SCAN_NETLIST) without [join $physical {, }]"
