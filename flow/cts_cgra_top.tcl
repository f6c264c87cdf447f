# TOP CLOCK TREE
# The core clock runs from its south pin up the centre channel, with one trunk node below each row of
# tiles. Each node feeds its row's tile clock pins through a branch along the channel, and the top's
# registers of that row through taps of their own, one for free registers and one for clock gates in
# each quarter of the die's width. Delay buffers ahead of each branch and tap are counted by
# measurement, so that every row of tiles meets the slowest one and every register tap meets the
# tiles' registers. The tree builder then fills in below the register taps only.

source flow/clock_top.tcl
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# The routed trunk's 106 um steps took a third of the delay that M5 estimates gave them (run r08),
# and M7 estimates come closest, so the tree is balanced on those.
set_wire_rc -clock -layer M7
load_insertion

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

proc band_of {x} {
    set die [$::block getDieArea]
    return [expr {min(3, int(4 * ($x - [$die xMin]) / double([$die dx])))}]
}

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
# Groups are named tiles_ROW, registers_ROW_BAND and gates_ROW_BAND.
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
    set by_place {}
    foreach iterm $pins {
        lassign [iterm_xy $iterm] x y
        dict lappend by_place [row_of $y]_[band_of $x] $iterm
    }
    foreach place [lsort [dict keys $by_place]] {
        set members [dict get $by_place $place]
        lassign [centroid $members] x y
        set tap [add_tap ${kind}_$place [lindex [split $place _] 0] $x $y]
        foreach iterm $members { $iterm connect [output_net $tap] }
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
# branches to the tiles stay as placed. Gated nets must be listed, or they get no tree. The tree
# builder also buffers the trunk's long nets, so every group is balanced again after it.
set leaf_nets {}
foreach group $register_groups { lappend leaf_nets [[output_net [dict get $taps $group tap]] getName] }
foreach iterm $gate_pins { lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
lappend leaf_nets [[[$block findBTerm ev_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 12 \
    -sink_clustering_max_diameter 25 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
balance [dict keys $taps]
report_arrivals "after the tree"
set_wire_rc -clock -layer M5
