# tclsh tests/handoff_views.tcl [VIEWS_DIR [LEVEL ...]]
# The routed levels are read from TILE_BUILD and TOP_BUILD, and the top's tile views from TILE_BUILD.
set views [expr {[llength $argv] ? [lindex $argv 0] : "build/views"}]
set levels [expr {[llength $argv] > 1 ? [lrange $argv 1 end] : {cgra_tile cgra_top}}]
source flow/platform.tcl
set builds {}
foreach level {cgra_tile cgra_top} name {TILE_BUILD TOP_BUILD} {
    dict set builds $level [setting $name build/$level]
}
set openroad {openroad -no_init -no_splash -exit -threads 2}
set sta {sta -no_init -no_splash -exit -threads 2}
set faults 0

# TOLERANCE
# write_timing_model leaves out the SDC's derates, and its checks are scalars taken with ideal edges at
# the ports. Read the same way, with no driving cells and no derates on either side, a model port's
# setup or hold slack may differ from the routed level's by at most 2 ps: the output arcs' load
# tables, the only interpolation, cost a few tenths of a picosecond. The faults that the readback is
# for are larger: the clock port's driving cell counted into every arc (about 25 ps), another
# corner's view (tens of picoseconds), or a view of the clock-tree database (about 40 ps of latency).
# Read as sign-off reads it, with BUFx2 at every input and 5% derates, the model misses the slow edge
# at clk and the derates inside the block. That comparison is printed for the integrator and not judged.
set tolerance 2.0

proc fault {message} {
    puts "FAIL $message"
    incr ::faults
}

# One reading in a tool of its own. Its FIGURE and FAIL lines are repeated here; an exit without a
# FAIL line of its own is a fault too.
proc run {level name command} {
    set log $::views/readback/$level/$name.log
    set failed [catch {exec env LEVEL=$level VIEWS_DIR=$::views BUILD_DIR=[dict get $::builds $level] THREADS=2 {*}$command >& $log}]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set own 0
    foreach line $lines {
        if {[string match "FAIL *" $line]} {
            incr own
            fault [string range $line 5 end]
        } elseif {[string match "FIGURE *" $line]} {
            puts "  $level $name: [string range $line 7 end]"
        }
    }
    if {$failed && !$own} {
        fault "$level $name stopped with an error, see $log"
        foreach line [lrange $lines end-6 end] { puts "      $line" }
    }
    if {!$failed && $own} { fault "$level $name reported faults but exited 0" }
    return [expr {!$failed}]
}

proc port_slacks {path} {
    set found {}
    if {![file exists $path]} { return $found }
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name direction setup hold
        dict set found $name [list $direction $setup $hold]
    }
    close $channel
    return $found
}

proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# MODEL AGAINST THE ROUTED LEVEL
# Every compared port must be timed on both sides. Read as the model was written, setup at every port
# and hold at the inputs must agree within the tolerance. Hold at the outputs is not judged: the model
# has one clock-to-output arc, the late one, which it also gives for hold.
proc compare {level corner reading routed_path model_path} {
    set routed [port_slacks $routed_path]
    set model [port_slacks $model_path]
    if {![dict size $routed]} {
        fault "$level $corner: no routed port slacks in $routed_path"
        return
    }
    set worst {}
    set least {}
    set misses 0
    set unjudged 0
    dict for {name values} $routed {
        if {![dict exists $model $name]} {
            fault "$level $corner: port $name is missing from the model's wrapper"
            continue
        }
        set direction [lindex $values 0]
        foreach check {setup hold} routed_slack [lrange $values 1 2] model_slack [lrange [dict get $model $name] 1 2] {
            if {![timed $routed_slack] || ![timed $model_slack]} {
                fault "$level $corner $check at $name: routed $routed_slack, model $model_slack; both must be timed"
                continue
            }
            set key [expr {$check eq "setup" ? "setup" : "hold_$direction"}]
            set difference [expr {$model_slack - $routed_slack}]
            if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $difference $name]
            }
            foreach side {routed model} value [list $routed_slack $model_slack] {
                if {![dict exists $least $key $side] || $value < [dict get $least $key $side]} { dict set least $key $side $value }
            }
            if {abs($difference) <= $::tolerance} continue
            if {$reading ne "model" || $key eq "hold_output"} {
                incr unjudged
            } elseif {[incr misses] <= 10} {
                fault [format "%s %s %s at %s: model %.1f ps, routed %.1f ps, %+.1f ps over the %.1f ps tolerance" \
                    $level $corner $check $name $model_slack $routed_slack $difference $::tolerance]
            }
        }
    }
    if {$misses > 10} { fault "$level $corner: [expr {$misses - 10}] more port checks beyond the tolerance" }
    foreach key {setup hold_input hold_output} {
        if {![dict exists $worst $key]} continue
        lassign [dict get $worst $key] difference name
        puts [format "  %-9s %-2s %-7s %-11s worst slack routed %8.1f model %8.1f ps, largest difference %+6.2f ps at %s" \
            $level $corner $reading $key [dict get $least $key routed] [dict get $least $key model] $difference $name]
    }
    puts "  $level $corner $reading: [dict size $routed] ports, $unjudged checks beyond $::tolerance ps not judged"
}

foreach level $levels {
    set view $views/$level
    file mkdir $views/readback/$level
    puts "$level"

    # GDS IN KLAYOUT
    set blocks [expr {$level eq "cgra_top" ? [list -rd blocks=cgra_tile=$views/cgra_tile/cgra_tile.gds] : {}}]
    run $level gds [list klayout -zz -r flow/handoff_gds.py -rd action=check -rd top=$level -rd gds=$view/$level.gds \
        -rd lef=$view/$level.lef {*}$blocks]

    # LEF AND NETLISTS IN OPENROAD
    run $level lef [list env STEP=lef {*}$openroad flow/handoff_read.tcl]
    foreach netlist [list $view/$level.v $view/${level}_power.v] {
        run $level [file rootname [file tail $netlist]] [list env STEP=netlist NETLIST=$netlist {*}$openroad flow/handoff_read.tcl]
    }

    # LIBERTY IN OPENSTA
    # Func mode at every corner against the routed level, read as the model was written and as
    # sign-off reads it; shift and capture are read at SS.
    foreach corner {SS TT FF} {
        foreach reading {model signoff} {
            set name [string tolower $corner]_func_$reading
            set base $views/readback/$level/$name
            file delete ${base}_routed.txt ${base}_model.txt
            set settings [list CORNER=$corner MODE=func READING=$reading]
            run $level routed_$name [list env STEP=routed {*}$settings OUT=${base}_routed.txt {*}$openroad flow/handoff_read.tcl]
            run $level model_$name [list env STEP=model {*}$settings OUT=${base}_model.txt {*}$sta flow/handoff_read.tcl]
            compare $level $corner $reading ${base}_routed.txt ${base}_model.txt
        }
    }
    foreach mode {shift capture} {
        set path $views/readback/$level/ss_${mode}_model.txt
        run $level model_ss_$mode [list env STEP=model CORNER=SS MODE=$mode READING=signoff OUT=$path {*}$sta flow/handoff_read.tcl]
    }
}

if {$faults} {
    puts "HANDOFF VIEWS FAIL: $faults faults"
    exit 1
}
puts "HANDOFF VIEWS PASS: [join $levels { and }], tolerance $tolerance ps"
