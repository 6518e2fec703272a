# Stage session

source flow/settings.tcl
set_thread_count $thread_count
set stage_start [clock seconds]
source $platform_dir/liberty_suppressions.tcl

proc read_libraries {corner} {
    global flow_vts
    foreach lib [concat [cell_libs $corner $flow_vts] [macro_libs]] {
        read_liberty $lib
    }
}

# A constraint that names nothing only warns in OpenSTA, so stop the stage
# on any warning while the SDC is read.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings while reading, such as [lindex $warnings 0]"
    }
}

# Stop on an unconstrained endpoint, an unclocked register, a register with
# two clocks, a combinational loop or a generated clock off its master.
# Inputs without an input delay are left to sign-off, because the resets
# have only their bound, and so are scan inputs until the chains are
# stitched.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set kind ""
    set problems {}
    set waiting 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Warning: There (?:are|is) \d+ (.+)\.$} $line -> kind]} {
            continue
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
            if {[string match "unconstrained endpoint*" $kind] && [string match */SI $item]} {
                incr waiting
            } else {
                lappend problems "$kind: $item"
            }
        } else {
            error "check_setup printed a line that was not understood: $line"
        }
    }
    puts "Constraints: $waiting scan inputs wait for the chains"
    if {[llength $problems]} {
        error "the constraints leave [llength $problems] problems, such as [lindex $problems 0]"
    }
}

proc report_step {name} {
    global stage_start
    puts "Step $name done at [expr {[clock seconds] - $stage_start}] s"
}

# Run a body with the first buffer of each input held do-not-touch
#
# Sign-off wants a buffer between each switching input and its logic, and
# setup repair may remove a buffer between an input and its loads. The
# mark is taken off again at once, because global_connect skips a
# do-not-touch cell and hold repair cannot connect a buffer to its input.
proc keeping_input_buffers {body} {
    set kept {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend kept $inst
            }
        }
    }
    catch {uplevel 1 $body} result options
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    return -options $options $result
}

proc write_stage {name} {
    global build_dir stage_start
    write_db $build_dir/$name.odb
    puts "Stage $name: [expr {[clock seconds] - $stage_start}] s"
}

# Stop on a supply pin off its net or a grid shape that reaches no pin
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are off their nets, such as [lindex $loose 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
