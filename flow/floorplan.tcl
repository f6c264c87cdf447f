source flow/common.tcl
source flow/scan.tcl

# NETLIST AND CONSTRAINTS
load_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints
check_constraints

report_db_counts "$level synthesized"
swap_scan_flops
lassign [report_db_counts "$level scan-swapped"] counts netlist_area
set regfile [regfile_instance]
if {$regfile ne ""} { report_db_counts "$regfile (tile_regfile) scan-swapped" $regfile/ }

# OUTLINE
# The level's own script sets the die and places pins and blocks.
source flow/floorplan_$level.tcl
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core in cells before taps" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * $netlist_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# Pins are snapped to tracks on purpose; one note a pin is noise.
suppress_message PPL 70
place_level_pins
place_level_blocks

# SHORT ROWS
# Rows under 14 um would hold cells out of a tap's reach, so they are removed with their taps.
proc remove_short_rows {} {
    set block [ord::get_db_block]
    set limit [expr {14 * [$block getDbUnitsPerMicron]}]
    set short {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] >= $limit} continue
        dict lappend short [$box yMin] [list [$box xMin] [$box xMax]]
        odb::dbRow_destroy $row
    }
    set taps 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $short [$box yMin]] || [cell_class [[$inst getMaster] getName]] ne "physical"} continue
        foreach span [dict get $short [$box yMin]] {
            lassign $span left right
            if {[$box xMin] >= $left && [$box xMax] <= $right} {
                odb::dbInst_destroy $inst
                incr taps
                break
            }
        }
    }
    puts "rows under 14 um removed: [tcl::mathop::+ 0 {*}[lmap {y spans} $short {llength $spans}]], with $taps taps"
}

# TAPS
# The kit's tap script, with its 25 um spacing and the block halo of the floorplan's choosing.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $row_halo
set ::env(MACRO_ROWS_HALO_Y) $row_halo
source $platform_dir/openRoad/tapcell.tcl
remove_short_rows

check_macros
save_stage 2_floorplan
