# tclsh tests/flat_timing.tcl FLAT_DIR
lassign $argv flat_dir
set faults 0

# The named figures of one session, or - with a FAIL where one is missing
proc read_figures {path} {
    set channel [open $path]
    set figures [dict create {*}[read $channel]]
    close $channel
    return $figures
}

proc figure_row {figures names label} {
    set row {}
    foreach name $names {
        if {![dict exists $figures $name]} {
            puts "FAIL $label gives no $name"
            incr ::faults
            lappend row -
        } else {
            lappend row [dict get $figures $name]
        }
    }
    return $row
}
puts [format "%-8s %-6s %10s %12s %10s %12s %14s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "boundary setup" "boundary hold"]
foreach mode {func shift capture} {
    foreach corner {SS FF} {
        set path $flat_dir/${mode}_$corner/figures.txt
        if {![file exists $path]} {
            puts "FAIL no figures for $mode at $corner"
            incr faults
            continue
        }
        set row [figure_row [read_figures $path] {max_wns_ps max_tns_ps min_wns_ps min_tns_ps max_boundary_wns_ps min_boundary_wns_ps} "$mode $corner"]
        puts [format "%-8s %-6s %10s %12s %10s %12s %14s %14s" $mode $corner {*}$row]

        # Setup is signed off at SS, hold at both corners.
        lassign $row setup_wns - hold_wns
        if {$corner eq "SS" && [string is double -strict $setup_wns] && $setup_wns < 0} {
            puts "FAIL $mode SS setup WNS $setup_wns ps"
            incr faults
        }
        if {[string is double -strict $hold_wns] && $hold_wns < 0} {
            puts "FAIL $mode $corner hold WNS $hold_wns ps"
            incr faults
        }
    }
}
# REGISTER FILE OF EACH TILE COPY, FUNCTIONAL MODE AT SS
set path $flat_dir/func_SS/figures.txt
if {[file exists $path]} {
    set figures [read_figures $path]
    puts [format "%-10s %8s %12s %16s %17s" "tile copy" entries "area (um2)" "read slack (ps)" "write slack (ps)"]
    for {set row 0} {$row < 4} {incr row} {
        for {set column 0} {$column < 4} {incr column} {
            set values [figure_row $figures [lmap name {entries area_um2 read_ps write_ps} { string cat regfile_${row}_${column}_$name }] "func SS"]
            puts [format "%-10s %8s %12s %16s %17s" "($row,$column)" {*}$values]
            lassign $values - - read write
            foreach {kind slack} [list read $read write $write] {
                if {[string is double -strict $slack] && $slack < 0} {
                    puts "FAIL register file of tile ($row,$column) misses $kind setup by $slack ps"
                    incr faults
                }
            }
        }
    }
}

if {$faults} {
    puts "FLAT TIMING FAIL: $faults faults"
    exit 1
}
puts "FLAT TIMING PASS"
