# TOP CLOCK TREE PROCEDURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set arrival_wires placement

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} { return [[$inst findITerm Y] getNet] }

# DELAY CHAINS
# A chain grows or shrinks at its tap end, so that the buffers that stay keep their names and places,
# and a new buffer never takes the name of one removed.
# The nets whose pins change are kept in touched_nets for the ECO.
set delay_serial 0
set touched_nets {}
proc set_delays {group count} {
    set tap [dict get $::taps $group]
    set delays [dict get $tap delays]
    set tap_input [[dict get $tap tap] findITerm A]
    while {[llength $delays] > $count} {
        set last [lindex $delays end]
        set input [[$last findITerm A] getNet]
        set output [output_net $last]
        $tap_input disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        $tap_input connect $input
        lappend ::touched_nets [$input getName]
        set delays [lrange $delays 0 end-1]
    }
    while {[llength $delays] < $count} {
        set input [$tap_input getNet]
        $tap_input disconnect
        while {[$::block findInst clk_delay_${group}_$::delay_serial] ne "NULL"} { incr ::delay_serial }
        set inst [clock_buffer clk_delay_${group}_$::delay_serial $::delay_buffer [dict get $tap x] [dict get $tap y] $input]
        incr ::delay_serial
        $tap_input connect [output_net $inst]
        lappend ::touched_nets [$input getName] [[output_net $inst] getName]
        lappend delays $inst
    }
    dict set ::taps $group delays $delays
}

# The taps of a built tree, found by name, with their chains traced back to the trunk.
proc load_taps {} {
    set ::taps {}
    foreach inst [$::block getInsts] {
        if {![string match clk_tap_* [$inst getName]]} continue
        set group [string range [$inst getName] 8 end]
        set delays {}
        set net [[$inst findITerm A] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} break
            set delays [linsert $delays 0 $driver]
            set net [[$driver findITerm A] getNet]
        }
        lassign [$inst getLocation] x y
        dict set ::taps $group [dict create row [lindex [split $group _] 1] tap $inst source $net x $x y $y delays $delays]
    }
}

# ARRIVALS
# Rising-edge clock arrivals, late at SS and early at FF. A tile's registers are its clock pin plus
# the mean of the min and max clock tree paths of the tile's view at that corner.
proc view_insertion {corner} {
    set channel [open build/cgra_tile/cgra_tile_[string tolower $corner].lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} { error "no clk pin in the $corner tile view" }
    set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $clock_pin -> value]} {
            error "no $type in the $corner tile view"
        }
        lappend values $value
    }
    if {[lindex $values 1] <= 0.0} { error "the $corner tile view has no clock insertion delay" }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc arrival {name corner} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise [expr {$corner eq "SS" ? "max" : "min"}]]
    if {$path eq "NULL" || $path eq ""} { error "no clock arrival at $name" }
    return [sta::time_sta_ui [$path arrival]]
}

proc sink_pins {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
        if {$output ne "NULL" && ![[$inst getMaster] isBlock] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[sink_pins [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# {group {min mean max}} at one corner. With arrival_wires "extracted" the annotated parasitics stand.
proc group_arrivals {corner} {
    if {$::arrival_wires ne "extracted"} { estimate_parasitics -$::arrival_wires }
    sta::worst_slack_cmd max
    set found {}
    dict for {group tap} $::taps {
        set times {}
        set internal [expr {[string match tiles_* $group] ? [dict get $::insertion $corner] : 0.0}]
        foreach iterm [sink_pins [output_net [dict get $tap tap]]] {
            lappend times [expr {[arrival [pin_name $iterm] $corner] + $internal}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set found $group [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    return $found
}

proc report_arrivals {title} {
    puts "clock arrivals $title (ps, rising edge, tiles at their registers)"
    foreach corner {SS FF} {
        set all {}
        dict for {group times} [group_arrivals $corner] {
            lassign $times low mean high
            puts [format "  %-4s %-12s %7.1f %7.1f %7.1f" $corner $group $low $mean $high]
            lappend all $low $high
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts [format "  %-4s %-12s %7.1f to %7.1f, spread %.1f" $corner all $low $high [expr {$high - $low}]]
    }
}

# BALANCE
# Every group is brought to the latest row of tiles that has no delay buffers, at SS. A chain's step
# is the delay that its last change gave, 20 ps until it has changed once.
proc balance {groups} {
    set step {}
    set last {}
    for {set round 0} {$round < 6} {incr round} {
        set arrivals [group_arrivals SS]
        set target 0.0
        dict for {group times} $arrivals {
            if {[string match tiles_* $group] && ![llength [dict get $::taps $group delays]]} {
                set target [expr {max($target, [lindex $times 1])}]
            }
        }
        set changed 0
        foreach group $groups {
            set count [llength [dict get $::taps $group delays]]
            set mean [lindex [dict get $arrivals $group] 1]
            if {[dict exists $last $group]} {
                lassign [dict get $last $group] old_count old_mean
                if {$count != $old_count && $mean > $old_mean} {
                    dict set step $group [expr {($mean - $old_mean) / ($count - $old_count)}]
                }
            }
            dict set last $group [list $count $mean]
            set delay [expr {[dict exists $step $group] ? [dict get $step $group] : 20.0}]
            set wanted [expr {max(0, $count + round(($target - $mean) / $delay))}]
            if {$wanted != $count} {
                set_delays $group $wanted
                incr changed
            }
            puts [format "balance round %d: %-12s %7.1f ps against %7.1f, %2d delay buffers of %4.1f ps" $round $group $mean $target $wanted $delay]
        }
        if {!$changed} break
    }
}

proc load_insertion {} {
    set ::insertion [dict create SS [view_insertion SS] FF [view_insertion FF]]
    puts [format "tile view insertion: SS %.1f ps, FF %.1f ps" [dict get $::insertion SS] [dict get $::insertion FF]]
}
