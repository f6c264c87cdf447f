# TOP OUTLINE
# Tiles stand on a 4x4 grid in R0 over a control strip along the south edge. Tile pitches step by
# 0.432 um in x and 2.16 um in y so that every copy keeps its rows and M4/M5 tracks on the top's,
# with channels of at most 12 um.
set tile_master [[ord::get_db] findMaster cgra_tile]
if {$tile_master eq "NULL"} { error "no cgra_tile view; build the tile first" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_x [expr {[$tile_master getWidth] / double($dbu)}]
set tile_y [expr {[$tile_master getHeight] / double($dbu)}]
set pitch_x [expr {0.432 * floor(($tile_x + 12.0) / 0.432)}]
set pitch_y [expr {2.16 * floor(($tile_y + 12.0) / 2.16)}]
set strip_y 21.6
set margin_x 4.32
set margin_y 4.32
set core_x [expr {3 * $pitch_x + $tile_x}]
set core_y [expr {$strip_y + 3 * $pitch_y + $tile_y}]
set die_area [list 0 0 [expr {$core_x + 2 * $margin_x}] [expr {$core_y + 2 * $margin_y}]]
set core_area [list $margin_x $margin_y [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]]
# Rows stop one row short of each tile, so that no follow-pin rail of the top lies on a tile's edge,
# inside its obstruction.
set row_halo 0.27
puts [format "tile grid: tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f x %.3f um, strip %.2f um" \
    $tile_x $tile_y $pitch_x $pitch_y [expr {$pitch_x - $tile_x}] [expr {$pitch_y - $tile_y}] $strip_y]

proc tile_origin {row column} {
    return [list [expr {$::margin_x + $column * $::pitch_x}] [expr {$::margin_y + $::strip_y + $row * $::pitch_y}]]
}

# TILES
# A tile's grid place follows its tile_row and tile_col straps, which synthesis ties off.
proc place_level_blocks {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [tile_position $inst] row column
        if {[dict exists $placed $row,$column]} { error "two tiles at row $row column $column" }
        dict set placed $row,$column 1
        lassign [tile_origin $row $column] x y
        $inst setOrient R0
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus FIRM
    }
    if {[dict size $placed] != 16} { error "[dict size $placed] tiles placed, not 16" }
}

# PINS
# South: stream k under column k, the write port in the middle with clk at the centre.
# West: event, reset and test pins beside the strip, and the chains of tile row r beside row r.
proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc put_pin {name layer x y} {
    if {$layer eq "M4"} {
        place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] -pin_size {0.4 0.024} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $y] -pin_size {0.024 0.4} -force_to_die_boundary
    }
}

proc spread {names from to side} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set position $from
    foreach name $names {
        if {$side eq "south"} { put_pin $name M5 $position 0 } else { put_pin $name M4 0 $position }
        set position [expr {$position + $step}]
    }
}

proc bits {name from to} {
    set names {}
    for {set i $from} {$i <= $to} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc place_level_pins {} {
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double($::dbu)}]
    set centre [expr {$width / 2}]

    # Write port around clk
    set write [concat sp_wr_valid sp_wr_ready [bits sp_wr_addr 0 15] [bits sp_wr_data 0 127]]
    set half [expr {[llength $write] / 2}]
    set write_span [expr {0.72 * [llength $write]}]
    spread [lrange $write 0 [expr {$half - 1}]] [expr {$centre - $write_span / 2}] [expr {$centre - 1.0}] south
    put_pin clk M5 $centre 0
    spread [lrange $write $half end] [expr {$centre + 1.0}] [expr {$centre + $write_span / 2}] south

    # Read streams, each kept clear of the write port
    for {set k 0} {$k < 4} {incr k} {
        set stream [concat "sp_rd_req_valid\[$k\]" "sp_rd_req_ready\[$k\]" [bits sp_rd_req_addr [expr {16 * $k}] [expr {16 * $k + 15}]] \
            "sp_rd_valid\[$k\]" "sp_rd_ready\[$k\]" [bits sp_rd_data [expr {64 * $k}] [expr {64 * $k + 63}]]]
        lassign [tile_origin 0 $k] left
        set right [expr {$left + $::tile_x}]
        if {$k == 1} { set right [expr {min($right, $centre - $write_span / 2 - 1.0)}] }
        if {$k == 2} { set left [expr {max($left, $centre + $write_span / 2 + 1.0)}] }
        spread $stream [expr {$left + 1.0}] [expr {$right - 1.0}] south
    }

    # West: event, reset and test pins beside the strip
    set strip_bottom $::margin_y
    spread {ev_clk ev_rst_n event_start event_done event_error rst_n scan_en test_mode} \
        [expr {$strip_bottom + 2.0}] [expr {$strip_bottom + $::strip_y - 2.0}] west

    # Chain 8r+j enters and leaves beside tile row r
    for {set row 0} {$row < 4} {incr row} {
        lassign [tile_origin $row 0] - bottom
        set names {}
        for {set j 0} {$j < 8} {incr j} {
            set chain [expr {8 * $row + $j}]
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
        spread $names [expr {$bottom + 4.0}] [expr {$bottom + $::tile_y - 4.0}] west
    }

    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced]} { error "pins without a place: [lrange $unplaced 0 9]" }
}
