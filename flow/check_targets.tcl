source flow/platform.tcl
source flow/cell_count.tcl

set tile_build [setting TILE_BUILD build/cgra_tile]
set tile_db [setting TILE_DB $tile_build/7_final.odb]
set top_db [setting TOP_DB [setting TOP_BUILD build/cgra_top]/7_final.odb]
set flat_dir [setting FLAT_DIR [setting CHECKS_DIR build]/cgra_top/flat_timing]
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc open_db {path} {
    if {![file exists $path]} { error "no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [$db getChip]
}

# Cell area, cell count and SLVT count of a block's standard cells, physical cells aside.
proc block_cells {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set physical 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch [cell_class [$master getName]] {
            physical {
                if {[string match TAPCELL* [$master getName]]} { set physical [expr {$physical + $size}] }
                continue
            }
            block { set area [expr {$area + $size}]; continue }
        }
        set area [expr {$area + $size}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list $cells $slvt $area $physical $core_area]
}

# SLVT AND UTILIZATION
# SLVT is at most 28% of each level's own cells. Utilization counts cells, taps and tiles over the core.
foreach {level path} [list cgra_tile $tile_db cgra_top $top_db] {
    lassign [block_cells [[open_db $path] getBlock]] cells slvt area taps core_area
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "%s: %d cells, %d SLVT (%.1f%%), utilization %.1f%% of a %.1f um2 core" \
        $level $cells $slvt $share [expr {100.0 * ($area + $taps) / $core_area}] $core_area]
    if {$share > 28.0} { fault [format "%s has %.1f%% SLVT cells, over 28%%" $level $share] }
}

# The tile's starting netlist is the scan-swapped netlist on the floorplan, before any placement repair.
# Release 1.1 has no floorplan of its own and names v1.0's in TILE_START_DB.
set start [setting TILE_START_DB $tile_build/2_floorplan.odb]
lassign [block_cells [[open_db $start] getBlock]] cells slvt area taps core_area
set utilization [expr {100.0 * $area / $core_area}]
puts [format "cgra_tile starting netlist: %.1f um2, %.1f%% of the core" $area $utilization]
if {abs($utilization - 52.0) > 1.0} { fault [format "the tile starts at %.1f%% utilization, not 52%%" $utilization] }

# TOP CLOCK FROM FLAT TIMING
# Arrival at every register, the tiles' own included, in functional mode at each corner.
foreach corner {SS FF} {
    set path $flat_dir/func_$corner/figures.txt
    if {![file exists $path]} {
        fault "no flat timing figures at $path"
        continue
    }
    set channel [open $path]
    set figures [dict create {*}[read $channel]]
    close $channel
    foreach name {clk_registers clk_insertion_min_ps clk_insertion_mean_ps clk_insertion_max_ps clk_skew_ps} {
        if {![dict exists $figures $name]} { fault "flat timing at $corner gives no $name" }
    }
    if {[dict exists $figures clk_skew_ps]} {
        puts [format "top clk at %s: %s registers, insertion %s to %s ps (mean %s ps), skew %s ps" $corner \
            [dict get $figures clk_registers] [dict get $figures clk_insertion_min_ps] \
            [dict get $figures clk_insertion_max_ps] [dict get $figures clk_insertion_mean_ps] [dict get $figures clk_skew_ps]]
    }
}

if {$faults} {
    puts "TARGETS FAIL: $faults faults"
    exit 1
}
puts "TARGETS PASS"
