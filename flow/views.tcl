# Hand-off views

source flow/back_open.tcl

set view $::env(VIEW)
set input [expr {[info exists ::env(VIEWS_INPUT)] ? $::env(VIEWS_INPUT) : "$build_dir/10_final.odb"}]
set views_dir $build_dir/views
file mkdir $views_dir
puts "Views: $view from $input"
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reserved M7 tracks
#
# Chip buses take every third M7 track, at 0.016 um plus multiples of
# 0.192 um. A wire of the chip on one of them needs 0.048 um of clear M7 on
# each side of the track centre, half its width plus the spacing.
set track_first [expr {round(0.016 * $dbu)}]
set track_period [expr {round(0.192 * $dbu)}]
set track_reach [expr {round(0.048 * $dbu)}]

# Return the reserved track that an M7 span from low to high (DBU) comes
# within reach of, or an empty string
proc reserved_track_hit {low high} {
    global track_first track_period track_reach
    set start [expr {$low - $track_reach}]
    set track [expr {$track_first + (int(floor(double($start - $track_first) / $track_period)) + 1) * $track_period}]
    return [expr {$track < $high + $track_reach ? $track : ""}]
}

# Cut resistances of the platform's RC settings
#
# The technology LEF gives every cut from V1 to V7 17.6 ohm, where the
# platform's set_layer_rc lines give 17.2 ohm for V1 to V3, 11.8 ohm for V4
# and V5, 8.2 ohm for V6 and V7 and 6.3 ohm for V8 (in kilohms there), and
# sign-off extracts with those. With the LEF's values the views read setup
# at SS 2.1 ps and hold at FF 1.0 ps below sign-off on r23's database.
proc set_cut_resistances {} {
    global platform_dir
    set channel [open $platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
            [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohms * 1000.0}]
            incr count
        }
    }
    close $channel
    if {!$count} {
        error "no cut resistance found in $platform_dir/setRC.tcl"
    }
    puts "Views: $count cut resistances from the platform's RC settings"
}

switch $view {
    lef {
        # Mark the clock pins
        foreach name {clk cfg_clk} {
            [$block findBTerm $name] setSigType CLOCK
        }

        # Check the supply metal on M7
        #
        # Signal wires are checked after routing. The abstract opens the
        # reserved tracks to the chip, so supply straps must be clear of
        # them too. A supply via is judged by its M7 enclosure alone,
        # because its M8 enclosure is wider than the strap.
        set m7 [[ord::get_db_tech] findLayer M7]
        set supply_shapes 0
        set supply_hits {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set spans {}
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        set x [lindex [$box getViaXY] 0]
                        foreach part [$via getBoxes] {
                            if {[$part getTechLayer] eq $m7} {
                                lappend spans [list [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}]]
                            }
                        }
                    } elseif {[$box getTechLayer] eq $m7} {
                        lappend spans [list [$box xMin] [$box xMax]]
                    }
                    foreach span $spans {
                        incr supply_shapes
                        set track [reserved_track_hit {*}$span]
                        if {$track ne ""} {
                            lappend supply_hits [format "%s at x %.3f um" [$net getName] [expr {double($track) / $dbu}]]
                        }
                    }
                }
            }
        }
        puts "Views: $supply_shapes M7 supply shapes, [llength $supply_hits] near a reserved track"
        if {[llength $supply_hits]} {
            error "[llength $supply_hits] M7 supply shapes reach a reserved track, such as [lindex $supply_hits 0]"
        }

        # Write the abstract with every used layer blocked
        set occupied $views_dir/bevp.occupied.lef
        write_abstract_lef -bloat_occupied_layers $occupied
        set channel [open $occupied]
        set text [read $channel]
        close $channel
        file delete $occupied

        # Open the reserved M7 tracks
        #
        # The blocked abstract covers all of M7 with one rectangle. It is
        # replaced by strips between the reserved tracks, each as wide as
        # the two free tracks that it covers.
        set m7_pattern {(\n\s*LAYER M7 ;\n)\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
        if {![regexp $m7_pattern $text -> layer_line x0 y0 x1 y1]} {
            error "the abstract has no M7 obstruction of one rectangle"
        }
        set low [expr {round($x0 * $dbu)}]
        set high [expr {round($x1 * $dbu)}]
        set strips {}
        for {set x [expr {$track_first - $track_period}]} {$x < $high} {incr x $track_period} {
            set left [expr {max($x + $track_reach, $low)}]
            set right [expr {min($x + $track_period - $track_reach, $high)}]
            if {$right > $left} {
                lappend strips [format "     RECT  %.3f %s %.3f %s ;" \
                    [expr {double($left) / $dbu}] $y0 [expr {double($right) / $dbu}] $y1]
            }
        }
        regsub $m7_pattern $text "\\1[join $strips \n]\n" text
        set lef $views_dir/bevp.lef
        set channel [open $lef w]
        puts -nonewline $channel $text
        close $channel

        # Read the M7 rectangles back from the written abstract
        set m7_rects 0
        set lef_hits {}
        set layer ""
        foreach line [split $text \n] {
            if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                continue
            }
            if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s} $line -> left right]} {
                incr m7_rects
                set track [reserved_track_hit [expr {round($left * $dbu)}] [expr {round($right * $dbu)}]]
                if {$track ne ""} {
                    lappend lef_hits [format "x %.3f um" [expr {double($track) / $dbu}]]
                }
            }
        }
        set die [$block getDieArea]
        set tracks [expr {([$die xMax] - $track_first) / $track_period + 1}]
        puts "Views: $tracks reserved M7 tracks, $m7_rects M7 rectangles in $lef, [llength $lef_hits] near a reserved track"
        if {[llength $lef_hits]} {
            error "the abstract blocks [llength $lef_hits] reserved M7 tracks, such as [lindex $lef_hits 0]"
        }
        read_lef $lef
        puts "Views: read $lef back"
    }

    lib {
        set corner $::env(CORNER)
        read_libraries $corner

        # Read the functional constraints without a driver on the clock pins
        #
        # write_timing_model counts the driving cell's delay at a clock port
        # (25 ps at SS) into every arc, and the chip's own tree adds its
        # delay again. The SDC runs at global level, where the command is
        # replaced for the read by one that passes only the data inputs on.
        # These keep their driver, whose delay into about 1 fF is near 1 ps.
        rename ::set_driving_cell {}
        proc ::set_driving_cell {args} {
            set data_ports [all_inputs -no_clocks]
            set ports [lmap port [lindex $args end] { expr {$port in $data_ports ? $port : [continue]} }]
            puts "Views: driving cell on [llength $ports] of [llength [lindex $args end]] ports"
            sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
        set ::clock_tree_built 1
        read_constraints constraints/bevp_func.sdc
        rename ::set_driving_cell {}
        namespace eval :: { namespace import sta::set_driving_cell }
        set_cut_resistances
        puts "Views: parasitics [load_parasitics]"

        set lib $views_dir/bevp_$corner.lib
        write_timing_model -library_name bevp_$corner -cell_name bevp $lib

        # Drop the supply pins
        #
        # The model lists the supply ports as plain inputs, where the
        # abstract has them as power and ground pins, so they are taken out.
        set channel [open $lib]
        set text [read $channel]
        close $channel
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set pattern [format {\n    pin\("%s"\) \{\n[^\}]*\}} [$bterm getName]]
            if {![regsub $pattern $text "" text]} {
                error "$lib has no pin [$bterm getName] to drop"
            }
        }
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
        puts "Views: wrote $lib"
    }

    netlist {
        # Find the masters without signal pins (taps, fill, decap)
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set types [lsort -unique [lmap mterm [$master getMTerms] { $mterm getSigType }]]
                if {[llength $types] && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "Views: [llength $physical] masters without signal pins"

        write_verilog -remove_cells $physical $views_dir/bevp.v
        write_verilog -include_pwr_gnd $views_dir/bevp.phys.v
        puts "Views: wrote $views_dir/bevp.v and $views_dir/bevp.phys.v"
    }

    spef {
        # Stop on a database without wires
        #
        # There extraction only warns, and write_spef writes no file and
        # gives no error. Nets without wires in a routed block are counted
        # but let through, because pins that touch need no wire, and opens
        # are judged at sign-off.
        set routed 0
        set open {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            if {[$net getWire] eq "NULL"} {
                lappend open [$net getName]
            } else {
                incr routed
            }
        }
        puts "Views: $routed routed nets, [llength $open] without wires"
        if {[llength $open]} {
            puts "Views: nets without wires include [lrange $open 0 4]"
        }
        if {!$routed} {
            error "$input has no routed nets, so there is nothing to extract"
        }

        # Extract with the kit's one rule set
        #
        # Neither the database nor the DEF may be written after this,
        # because extraction drops the router's patches from the wires.
        set_cut_resistances
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef $views_dir/bevp.spef
        file delete $spef
        write_spef $spef
        if {![file exists $spef]} {
            error "write_spef wrote no $spef"
        }
        puts "Views: wrote $spef"
    }

    sdc {
        # Resolve one mode's constraints at one corner
        #
        # Port delays count from the register nearest the mean clock arrival
        # at the corner, which the written file names as a reference pin.
        # That register differs by corner, so each corner gets a file of its
        # own. The arrivals are taken with the hand-off parasitics, read
        # before the constraints as at sign-off.
        set mode $::env(MODE)
        set corner $::env(CORNER)
        read_libraries $corner
        read_spef $views_dir/bevp.spef

        # Hold the scan enable of every clock gate low
        #
        # With SE at 1, the gate's conditional CLK to GCLK arc, which has a
        # fall only, is true, and OpenSTA then drops the unconditional arc.
        # GCLK never rises, and every register behind a gate is left
        # unclocked in shift. With SE at 0 and ENA free the gate passes the
        # clock as it does in shift. In func SE is 0 already. A timer that
        # reads the shift file warns (STA-1521) at each gate that the scan
        # enable's 1 clashes with the 0, and keeps the 0.
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        if {![llength $gates]} {
            error "no clock gates (ICG*) in the design"
        }
        set gate_enables [get_pins [lmap gate $gates { string cat [get_full_name $gate]/SE }]]
        set_case_analysis 0 $gate_enables
        puts "Views: SE held at 0 on [llength $gates] clock gates"

        # Read the constraints, stopping on any warning but the clash at the
        # clock gates
        set ::clock_tree_built 1
        utl::teeStringBegin
        set failed [catch {read_sdc constraints/bevp_$mode.sdc} message]
        set text [utl::teeStringEnd]
        if {$failed} {
            error $message
        }
        set clash_pattern {^\[WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin (\S+)/SE\.$}
        set clashes 0
        set warnings {}
        foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text] {
            if {[regexp $clash_pattern $line -> gate] && [llength [get_cells -quiet -filter "ref_name =~ ICG*" $gate]]} {
                incr clashes
            } else {
                lappend warnings $line
            }
        }
        if {[llength $warnings]} {
            error "constraints/bevp_$mode.sdc: [llength $warnings] warnings while reading, such as [lindex $warnings 0]"
        }
        puts "Views: SE at 0 overrides the scan enable on $clashes clock gates"

        # Stop on a clock gate that is still held, or whose ENA is constant,
        # since either drops its clock
        set held {}
        foreach gate $gates {
            set name [get_full_name $gate]
            if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "0"
                || [sta::pin_sim_logic_value [get_pins $name/ENA]] in {0 1}} {
                lappend held $name
            }
        }
        if {[llength $held]} {
            error "[llength $held] clock gates drop their clock in $mode, such as [lindex $held 0]"
        }

        set sdc $views_dir/bevp_${mode}_$corner.sdc
        write_sdc -no_timestamp -digits 3 $sdc

        # Name the reference pin of each clock, which must be one
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        foreach clock {clk cfg_clk} {
            set pattern [format {-clock \[get_clocks \{%s\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
            set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line -- $pattern $text] { set pin }]]
            if {[llength $pins] != 1} {
                error "$sdc counts the port delays of $clock from [llength $pins] pins"
            }
            puts "Views: $mode $corner port delays of $clock count from [lindex $pins 0]"
        }
        puts "Views: wrote $sdc"
    }

    default {
        error "unknown view $view"
    }
}
