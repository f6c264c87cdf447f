# TOP CLOCK TREE
# The core clock runs from its south pin up the centre channel, with one trunk node below each row of
# tiles. Each node feeds its row's tile clock pins through a branch along the channel, and the top's
# registers of that row through taps of their own, one for free registers and one for clock gates.
# Delay buffers ahead of each branch and tap are counted by measurement, so that every row of tiles
# meets the slowest one and every register tap meets the tiles' registers. The tree builder then
# fills in below the register taps only.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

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
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} { return [[$inst findITerm Y] getNet] }

# SINKS
# Tiles are the blocks on the clock net, gates are found by their GCLK output, and every other sink is
# a register. A sink belongs to the nearest row of tile clock pins at or above it.
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tile_pins $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
set rows {}
foreach iterm $tile_pins { lappend rows [lindex [iterm_xy $iterm] 1] }
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 4 || [llength $tile_pins] != 16} { error "clock pins of [llength $tile_pins] tiles in [llength $rows] rows" }
puts "top clock sinks: [llength $tile_pins] tiles, [llength $gate_pins] clock gates, [llength $register_pins] registers"

proc row_of {y} {
    set row 0
    foreach row_y $::rows {
        if {$y > $row_y} { incr row }
    }
    return [expr {min($row, [llength $::rows] - 1)}]
}

set port_box [$clock_port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# TRUNK
set trunk_nodes {}
set source $clock_net
foreach row_y $rows {
    set node [clock_buffer clk_trunk_[llength $trunk_nodes] $trunk_buffer $centre_x [expr {$row_y - 6 * $dbu}] $source]
    lappend trunk_nodes $node
    set source [output_net $node]
}
foreach iterm [concat $tile_pins $gate_pins $register_pins] { $iterm disconnect }

# TAPS
# Groups are named tiles_ROW, registers_ROW and gates_ROW.
set taps {}
proc add_tap {group row x y} {
    set source [output_net [lindex $::trunk_nodes $row]]
    set tap [clock_buffer clk_tap_$group $::trunk_buffer $x $y $source]
    dict set ::taps $group [dict create row $row tap $tap source $source x $x y $y delays {}]
    return $tap
}

# Two tiles a side under each branch buffer
for {set row 0} {$row < [llength $rows]} {incr row} {
    set row_y [lindex $rows $row]
    set driver [add_tap tiles_$row $row $centre_x [expr {$row_y - 3 * $dbu}]]
    foreach side {left right} {
        set pins {}
        foreach iterm $tile_pins {
            lassign [iterm_xy $iterm] x y
            if {$y != $row_y} continue
            if {($x < $centre_x) == ($side eq "left")} { lappend pins $iterm }
        }
        lassign [centroid $pins] x
        set branch [clock_buffer clk_branch_${row}_$side $trunk_buffer $x [expr {$row_y - 2 * $dbu}] [output_net $driver]]
        foreach iterm $pins { $iterm connect [output_net $branch] }
    }
}

foreach {kind pins} [list registers $register_pins gates $gate_pins] {
    set by_row {}
    foreach iterm $pins { dict lappend by_row [row_of [lindex [iterm_xy $iterm] 1]] $iterm }
    dict for {row members} $by_row {
        lassign [centroid $members] x y
        set tap [add_tap ${kind}_$row $row $x $y]
        foreach iterm $members { $iterm connect [output_net $tap] }
    }
}

# DELAY CHAINS
proc set_delays {group count} {
    set tap [dict get $::taps $group]
    foreach inst [dict get $tap delays] {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set input [dict get $tap source]
    set delays {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [clock_buffer clk_delay_${group}_$index $::delay_buffer [dict get $tap x] [dict get $tap y] $input]
        lappend delays $inst
        set input [output_net $inst]
    }
    set tap_input [[dict get $tap tap] findITerm A]
    $tap_input disconnect
    $tap_input connect $input
    dict set ::taps $group delays $delays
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
set insertion [dict create SS [view_insertion SS] FF [view_insertion FF]]
puts [format "tile view insertion: SS %.1f ps, FF %.1f ps" [dict get $insertion SS] [dict get $insertion FF]]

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

# {group {min mean max}} at one corner
proc group_arrivals {corner} {
    estimate_parasitics -placement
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

set_propagated_clock [all_clocks]
set tile_groups {}
set register_groups {}
dict for {group tap} $taps {
    if {[string match tiles_* $group]} { lappend tile_groups $group } else { lappend register_groups $group }
}
balance $tile_groups

# LEAF TREES
# Only the register taps, the gated clocks and the event clock get trees, so the trunk and the
# branches to the tiles stay as placed. Gated nets must be listed, or they get no tree.
set leaf_nets {}
foreach group $register_groups { lappend leaf_nets [[output_net [dict get $taps $group tap]] getName] }
foreach iterm $gate_pins { lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
lappend leaf_nets [[[$block findBTerm ev_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 12 \
    -sink_clustering_max_diameter 25 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
balance $register_groups
report_arrivals "after the tree"
