# Synthesis sources

package require json
source [file join [file dirname [info script]] settings.tcl]

# Read the file list
set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel

# Leave out simulation models. A file that defines a macro is one, since
# synthesis takes the macros from their Liberty views.
set sources {}
foreach path [dict get $design files] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set model 0
    foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        if {$name in $macro_masters} { set model 1 }
    }
    if {!$model} { lappend sources $path }
}
puts [join $sources]
