# Stage session

source flow/settings.tcl
set_thread_count $thread_count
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
