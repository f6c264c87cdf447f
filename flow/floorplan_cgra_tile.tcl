# TILE OUTLINE
# The core is the one set at RTL freeze, where the scan-swapped cells filled 52% of it, in whole pairs of
# rows and groups of four sites; the die area that it gives is a limit of the specification. Release 1.1's
# logic starts at a higher share of it. The top places every copy on a 0.432 by 2.16 um grid, where sites,
# rows and the M4 and M5 tracks of all copies line up.
set core_x 91.584
set core_y 91.800
set margin_x 1.296
set margin_y 1.08
set die_area [list 0 0 [expr {$core_x + 2 * $margin_x}] [expr {$core_y + 2 * $margin_y}]]
set core_area [list $margin_x $margin_y [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]]
set row_halo 2

# PINS
# Each link input sits level with the opposite output (east_out[i] with west_in[i]), so a link
# crosses the channel straight. East and west pins are on M4, north and south pins on M5.
proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc put_pin {name layer x y} {
    if {$name eq ""} return
    if {$layer eq "M4"} {
        place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] -pin_size {0.4 0.024} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $y] -pin_size {0.024 0.4} -force_to_die_boundary
    }
}

# Slots spread evenly over the middle of an edge.
proc edge_slots {count length} {
    set start [expr {0.06 * $length}]
    set pitch [expr {0.88 * $length / ($count - 1)}]
    set slots {}
    for {set j 0} {$j < $count} {incr j} { lappend slots [expr {$start + $j * $pitch}] }
    return $slots
}

# A pair is {pin on the first edge, pin on the opposite edge}; either may be empty.
proc link_pairs {first second} {
    set pairs {}
    foreach from [bus_bits ${first}_out 32] to [bus_bits ${second}_in 32] back [bus_bits ${first}_in 32] forth [bus_bits ${second}_out 32] {
        lappend pairs [list $from $to] [list $back $forth]
    }
    lappend pairs [list ${first}_out_valid ${second}_in_valid] [list ${first}_in_valid ${second}_out_valid]
    lappend pairs [list ${first}_out_ready ${second}_in_ready] [list ${first}_in_ready ${second}_out_ready]
    return $pairs
}

proc place_level_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[[$block getDieArea] dx] / double($dbu)}]
    set height [expr {[[$block getDieArea] dy] / double($dbu)}]

    # East and west: links, with scan chain k at the height of its band of flops
    set pairs [link_pairs east west]
    set scan_pairs {}
    for {set k 0} {$k < 8} {incr k} { lappend scan_pairs [list "scan_out\[$k\]" "scan_in\[$k\]"] }
    set slots [edge_slots [expr {[llength $pairs] + 8}] $height]
    set scan_slots {}
    for {set k 0} {$k < 8} {incr k} { lappend scan_slots [expr {round(($k + 0.5) * [llength $slots] / 8 - 0.5)}] }
    set next 0
    for {set j 0} {$j < [llength $slots]} {incr j} {
        set k [lsearch $scan_slots $j]
        if {$k >= 0} {
            lassign [lindex $scan_pairs $k] east west
        } else {
            lassign [lindex $pairs $next] east west
            incr next
        }
        put_pin $east M4 $width [lindex $slots $j]
        put_pin $west M4 0 [lindex $slots $j]
    }

    # South and north: links to the west, control at the centre of the south edge, column bus to the east
    set pairs [link_pairs north south]
    set control {clk rst_n tile_row[0] tile_row[1] tile_col[0] tile_col[1] ctrl_start ctrl_stop stat_busy stat_error scan_en test_mode}
    foreach pin $control { lappend pairs [list "" $pin] }
    lappend pairs {col_out_valid col_in_valid} {col_out_ready col_in_ready}
    foreach bus {kind rows data} bits {3 4 64} {
        foreach from [bus_bits col_out_$bus $bits] to [bus_bits col_in_$bus $bits] { lappend pairs [list $from $to] }
    }
    foreach pair $pairs x [edge_slots [llength $pairs] $width] {
        lassign $pair north south
        put_pin $north M5 $x $height
        put_pin $south M5 $x 0
    }

    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced]} { error "pins without a place: [lrange $unplaced 0 9]" }
}

proc place_level_blocks {} {}
