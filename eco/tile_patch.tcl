source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
package require json

open_stage 6_start {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_rc
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_start.spef }
set db [ord::get_db]
set block [ord::get_db_block]
report_stage 6_start_before [congestion_markers $build_dir/6_route_congestion.rpt] 0

set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# NETS AND CELLS OF THE PATCH
# The database keeps the brackets of a flat name escaped; only port buses have real bits.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
    return $inst
}

proc patch_net {reference} {
    set block [ord::get_db_block]
    if {[dict exists $reference old]} {
        set net [find_net [dict get $reference old]]
        if {$net eq "NULL"} { error "patch names net [dict get $reference old], which the database lacks" }
        return $net
    }
    if {[dict exists $reference new]} {
        set name [dict get $reference new]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        return $net
    }
    set value [dict get $reference const]
    set name eco_tie_$value
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lassign [expr {$value eq "1" ? $::tie_high : $::tie_low}] master pin
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_cell_$value]
        [$tie findITerm $pin] connect $net
        lappend ::patch_cells $tie
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The next scan inputs and scan outputs on one net move to another.
proc move_chain_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set load [$iterm getInst]
            $iterm disconnect
            [$load findITerm SI] connect $to
        }
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}

set patch_cells {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin reference} [dict get $cell conns] { connect_pin $inst $pin [patch_net $reference] }
    lappend patch_cells $inst
}

# NEW REGISTERS
# Each is the scan flop of its Vt. It is placed with the new cells below, then clocked, enabled and
# chained like the nearest chained register of its clock, which it follows in the chain.
set added_registers {}
set new_flops {}
foreach flop [dict get $patch flops] {
    set name [dict get $flop name]
    regexp {_ASAP7_75t_(\w+)$} [dict get $flop master] -> tag
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$tag] [escaped $name]]
    dict for {pin net_reference} [dict get $flop conns] { connect_pin $inst $pin [patch_net $net_reference] }
    lappend patch_cells $inst
    lappend new_flops [list $inst [expr {[string match *dp_clk* [dict get $flop clock]] ? "*dp_clk" : "*clk_regs"}]]
}

# CHANGED ENDPOINTS
# An added register is named as synthesis named it; its inputs are found by the name without the suffix.
set register_names [dict get $patch register_names]
foreach flop [dict get $patch flops] {
    dict set register_names [regsub {\$_[A-Z0-9_]+_$} [dict get $flop name] {}] [dict get $flop name]
}
set rewired 0
foreach rewire [dict get $patch rewires] {
    set endpoint [dict get $rewire endpoint]
    if {[llength $endpoint] > 1} { error "patch changes output port $endpoint, which the ECO keeps" }
    if {[dict exists $register_names $endpoint]} {
        set inst [find_inst [dict get $register_names $endpoint]]
    } else {
        set inst [find_inst $endpoint]
    }
    if {$inst eq "NULL"} { error "no register $endpoint in the database" }
    connect_pin $inst [dict get $rewire pin] [patch_net [dict get $rewire net]]
    incr rewired
}
puts "eco: [llength $patch_cells] cells added, $rewired register inputs rewired"

# REMOVED REGISTERS
# A removed register's chain neighbours are joined around it.
set removed_names {}
foreach name [dict get $patch removed] {
    set inst [find_inst $name]
    move_chain_loads [[$inst findITerm QN] getNet] [[$inst findITerm SI] getNet]
    lappend removed_names [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    puts "eco: register $name removed"
}

# DEAD LOGIC
# Cells whose outputs no longer reach a load go, repeatedly.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match {SDFH*} [$master getName]] || [string match {ICG*} [$master getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { incr used; continue }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { incr used; break }
            }
        }
        if {!$outputs || $used} continue
        lappend removed_names [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        set swept 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed_names] cells removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, taken over those already placed.
proc placed_neighbours {inst {fanout_limit 40}} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > $fanout_limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}

set unplaced [lmap inst $patch_cells { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
# Nets of more than 40 pins are left out, since their mean says little, until a cell has no other net.
for {set pass 0} {$pass < 21 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set points [placed_neighbours $inst [expr {$pass < 20 ? 40 : 1000000}]]
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells have no placed neighbour" }

# SPREADING
# Global placement from these first places spreads the new cells, with every start cell held in place
# (FIRM), up to a density of 0.75. Left at their means, the 7,246 cells of the release 1.1 patch with
# the chunk-skip rule packed the gather unit's region so that global routing overflowed.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
puts "eco: [llength $held] start cells held, [expr {[llength [$block getInsts]] - [llength $held]}] free for spreading"
global_placement -skip_initial_place -skip_io -density 0.75 -routability_driven
foreach inst $held { $inst setPlacementStatus PLACED }

proc chained_flops {pattern} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match $pattern [$clock getName]]} continue
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
                break
            }
        }
    }
    return $flops
}

foreach entry $new_flops {
    lassign $entry inst pattern
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach candidate [chained_flops $pattern] {
        if {$candidate eq $inst} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no chained register on a $pattern clock net for [$inst getName]" }
    foreach pin {CLK SE} { connect_pin $inst $pin [[$best findITerm $pin] getNet] }
    set chain_net [[$best findITerm QN] getNet]
    move_chain_loads $chain_net [[$inst findITerm QN] getNet]
    connect_pin $inst SI $chain_net
    lappend added_registers [list [$inst getName] [$best getName]]
    puts "eco: new register [$inst getName] placed [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um from [$best getName], clocked and chained after it"
}
global_connect

# REPAIR
# The new nets carry only estimates here, so the repair keeps margins: 10 ps for hold, and 50 ps for setup,
# since every net is routed again and the worst path of the 1.1 patch with the chunk-skip rule lost 48 ps from
# these estimates to the extracted route (+10.9 ps repaired, -37.1 ps routed, with a setup margin of 10 ps).
estimate_parasitics -placement
report_timing_summary $build_dir/6_patch_estimated.rpt {SS FF}
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
repair_design
repair_timing -setup -setup_margin 50 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 30
set_dont_use $dont_use_cells
report_timing_summary $build_dir/6_patch_repaired.rpt {SS FF}

# LEGALISATION
# Unchanged cells are locked, so only the new and resized ones move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# FULL ROUTE
# Every signal wire is destroyed and the tile is routed globally again; the detailed route then routes
# every net. Unchanged cells keep their places, and the clock tree its cells. The incremental global
# route of a window around the changed cells stopped with a segmentation fault in updateDirtyRoutes on
# this patch (design review DR-36).
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_resources
global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_eco_patch_congestion.rpt
global_connect
check_supplies 1

# RECORD
set channel [open $build_dir/6_patch_cells.txt w]
foreach inst $changed { puts $channel "changed [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed_names { puts $channel "removed [join $entry { }]" }
foreach entry $added_registers { puts $channel "register [join $entry { }]" }
foreach name [dict keys $nets] { puts $channel "rerouted $name" }
close $channel
puts "eco: [llength $changed] cells new or changed, [llength $removed_names] removed, [dict size $nets] nets to route again"
save_stage 6_patch
