source flow/platform.tcl
source flow/cell_count.tcl
source flow/scan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# TARGETS
# The tile starts at the flow's utilization, and placement and repair may add up to six points.
# The top's outline follows the tile grid, so its utilization is only reported.
set target [setting UTILIZATION 0.52]
set tile_aspect_limit 0.02
set chain_limit 600
if {$level eq "cgra_tile"} {
    set chain_count 8
    set signal_layers {M1 M2 M3 M4 M5 M6}
    set pin_layers {M2 M3 M4 M5 M6}
    set supply_pin_layer M6
} else {
    set chain_count 32
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set pin_layers {M2 M3 M4 M5 M6 M7}
    set supply_pin_layer M9
}

# UTILIZATION
set cell_area 0.0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class [$master getName]] in {physical}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    if {![$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
        incr outside
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization: %.1f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$level eq "cgra_tile" && $utilization > $target + 0.06} { fault [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * ($target + 0.06)}]] }
if {$level eq "cgra_tile" && $utilization < $target - 0.02} { fault [format "utilization %.1f%% is under the %.0f%% start" [expr {100 * $utilization}] [expr {100 * $target}]] }
if {$outside} { fault "$outside standard cells lie outside the core" }
if {$unplaced} { fault "$unplaced instances are not placed" }

# OUTLINE AND KEEP-OUTS
if {$level eq "cgra_tile"} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - 1) > $tile_aspect_limit} { fault [format "tile core aspect %.3f is not near square" $aspect] }
} else {
    # Tiles: R0, inside the core, apart, and no standard cell in the vertical channels between them
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend tiles $inst }
    }
    if {[llength $tiles] != 16} { fault "[llength $tiles] tiles placed, not 16" }
    set columns {}
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} { fault "[$tile getName] is [$tile getOrient], not R0" }
        dict set columns [[$tile getBBox] xMin] [[$tile getBBox] xMax]
    }
    set lefts [lsort -integer [dict keys $columns]]
    set spans {}
    foreach tile $tiles { dict set spans [[$tile getBBox] yMin] [[$tile getBBox] yMax] }
    set channels {}
    for {set c 1} {$c < [llength $lefts]} {incr c} {
        set from [dict get $columns [lindex $lefts [expr {$c - 1}]]]
        set to [lindex $lefts $c]
        if {[um [expr {$to - $from}]] > 12.0 + 1e-6} { fault [format "channel of %.2f um is wider than 12 um" [um [expr {$to - $from}]]] }
        lappend channels [list $from $to]
    }
    # A vertical channel is the strip beside a tile row, between two columns.
    set crowded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [cell_class [$master getName]] eq "physical" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel from to
            if {[$box xMax] <= $from || [$box xMin] >= $to} continue
            dict for {bottom top} $spans {
                if {[$box yMax] > $bottom && [$box yMin] < $top} { incr crowded }
            }
        }
    }
    if {$crowded} { fault "$crowded standard cells stand in the vertical channels" }
}

# PINS
# Each pin's side follows the data flow, and each link input is level with its opposite output.
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fault "no port $name"; return {} }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "port $name has no pin"; return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$::die xMin] + [$box getDX]} {
        set side west
    } elseif {$x >= [$::die xMax] - [$box getDX]} {
        set side east
    } elseif {$y <= [$::die yMin] + [$box getDY]} {
        set side south
    } elseif {$y >= [$::die yMax] - [$box getDY]} {
        set side north
    } else {
        set side inside
    }
    return [list $side $x $y $layer]
}

proc expect_side {pattern side} {
    set found 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
        incr found
        lassign [pin_place $name] actual x y layer
        if {$actual ne $side} { fault "$name is on the $actual edge, not $side" }
        if {$layer ni $::pin_layers} { fault "$name is on $layer" }
    }
    if {!$found} { fault "no port matches $pattern" }
}

proc expect_level {first second axis} {
    lassign [pin_place $first] - x1 y1
    lassign [pin_place $second] - x2 y2
    set offset [expr {$axis eq "y" ? abs($y1 - $y2) : abs($x1 - $x2)}]
    if {$offset > 0} { fault "$first and $second are [format %.3f [um $offset]] um apart in $axis" }
}

if {$level eq "cgra_tile"} {
    foreach side {north east south west} {
        foreach pattern [list ${side}_in* ${side}_out*] { expect_side $pattern $side }
    }
    expect_side col_in_* south
    expect_side col_out_* north
    foreach pin {clk rst_n tile_row* tile_col* ctrl_start ctrl_stop stat_busy stat_error scan_en test_mode} { expect_side $pin south }
    expect_side scan_in* west
    expect_side scan_out* east
    foreach {first second axis} {east west y west east y north south x south north x} {
        for {set i 0} {$i < 32} {incr i} { expect_level "${first}_out\[$i\]" "${second}_in\[$i\]" $axis }
        expect_level ${first}_out_valid ${second}_in_valid $axis
        expect_level ${first}_out_ready ${second}_in_ready $axis
    }
    for {set i 0} {$i < 64} {incr i} { expect_level "col_in_data\[$i\]" "col_out_data\[$i\]" x }
    for {set k 0} {$k < 8} {incr k} { expect_level "scan_in\[$k\]" "scan_out\[$k\]" y }
    # Control pins in the middle fifth of the south edge
    foreach pin {clk rst_n ctrl_start ctrl_stop stat_busy stat_error scan_en test_mode} {
        lassign [pin_place $pin] - x
        if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.1 * [$die dx]} { fault "$pin is not near the centre of the south edge" }
    }
} else {
    expect_side sp_* south
    expect_side clk south
    foreach pin {rst_n ev_clk ev_rst_n event_* scan_in* scan_out* scan_en test_mode} { expect_side $pin west }
    lassign [pin_place clk] - x
    if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.02 * [$die dx]} { fault "clk is not at the centre of the south edge" }
}

# LAYERS
# Signal wires and pins stay on the level's layers; supply pins sit on their own layer.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fault "supply pin [$bterm getName] on [[$box getTechLayer] getName]" ; break }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layers} {
            fault "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# SCAN CHAINS
set chains [trace_scan_chains]
set on_chain 0
foreach chain $chains {
    lassign $chain first flops last blocks
    incr on_chain [llength $flops]
    if {$last eq ""} { fault "chain from $first ends on no scan_out port" }
    if {[llength $flops] >= $chain_limit} { fault "chain from $first has [llength $flops] flops" }
    if {$level ne "cgra_tile" && [llength $blocks] != 4} { fault "chain from $first passes [llength $blocks] tiles, not 4" }
}
set flop_count [llength [scan_flops]]
set lengths [lmap chain $chains { llength [lindex $chain 1] }]
puts "scan: [llength $chains] chains of [join $lengths {, }] flops, $on_chain of $flop_count scan flops on them"
if {[llength $chains] != $chain_count} { fault "[llength $chains] chains, not $chain_count" }
if {$on_chain != $flop_count} { fault "[expr {$flop_count - $on_chain}] scan flops are on no chain" }

if {[llength $faults]} {
    puts "floorplan check of $level: [llength $faults] faults"
    exit 1
}
puts "floorplan check of $level: pass"
