# Runs one stage when the content of its inputs has changed, not their dates.
# tclsh flow/run_stage.tcl CHECKPOINT LOG {INPUT ...} {SETTING ...} COMMAND ...
lassign $argv checkpoint log inputs settings
set command [lrange $argv 4 end]

# HASH
# Inputs are hashed by content; settings and the command line by value.
set lines {}
foreach path $inputs {
    if {![file exists $path]} {
        puts stderr "[file tail $checkpoint]: input $path is missing"
        exit 1
    }
    lappend lines [lindex [exec sha256sum $path] 0]
}
lappend lines $settings $command
set hash [lindex [exec sha256sum << [join $lines \n]] 0]
set stamp $checkpoint.hash

if {[file exists $checkpoint] && [file exists $stamp]} {
    set channel [open $stamp]
    set old [string trim [read $channel]]
    close $channel
    if {$old eq $hash} {
        puts "[file tail $checkpoint]: inputs unchanged, kept"
        exit 0
    }
}

# RUN
file delete -force $stamp $checkpoint
file mkdir [file dirname $checkpoint]
set start [clock seconds]
set failed [catch {exec {*}$command |& tee $log >@ stdout} message]
set seconds [expr {[clock seconds] - $start}]
if {$failed || ![file exists $checkpoint]} {
    if {$failed} { puts stderr $message }
    puts stderr "[file tail $checkpoint]: failed after $seconds s, see $log"
    exit 1
}
set channel [open $stamp w]
puts $channel $hash
close $channel
puts "[file tail $checkpoint]: done in $seconds s"
