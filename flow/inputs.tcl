# Flow inputs

package require json
source [file join [file dirname [info script]] settings.tcl]

switch [lindex $argv 0] {
    rtl {
        set channel [open [lindex $argv 1]]
        set design [json::json2dict [read $channel]]
        close $channel

        # Leave out simulation models. A file that defines a macro is one,
        # since synthesis takes the macros from their Liberty views.
        set files {}
        foreach path [dict get $design files] {
            set channel [open $path]
            set text [read $channel]
            close $channel
            set model 0
            foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
                if {$name in $macro_masters} { set model 1 }
            }
            if {!$model} { lappend files $path }
        }
    }
    kit {
        set files [concat $tech_lef [cell_lefs $flow_vts] [macro_lefs] \
            [cell_libs SS $flow_vts] [cell_libs FF $flow_vts] [macro_libs] \
            $platform_dir/openRoad/make_tracks.tcl $platform_dir/setRC.tcl \
            $platform_dir/liberty_suppressions.tcl]
    }
    default {
        error "usage: inputs.tcl rtl DESIGN_JSON | kit"
    }
}
puts [join $files]
