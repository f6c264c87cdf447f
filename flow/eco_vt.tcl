source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 6_eco_routed {SS FF}
set ::clock_tree_built 1
set_placement_rc
# The SDC counts port budgets from the register nearest the mean clock arrival, which it picks as it is
# read, so the extracted wires come first, as in sign-off. Read after them, the SDC's port loads are
# timed only once the SPEF is read again. On run r22's final database the SDC read first put two
# scratchpad input paths at +11.6 ps, where sign-off's order gives -7.7 and -8.0 ps.
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_eco.spef }
read_constraints
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_eco.spef }

# SETUP BY THRESHOLD VOLTAGE
# After the ECO's route, the last setup misses get faster flavours of their path's cells. A swap keeps
# the footprint and the pins, so the wires and their parasitics stand. A swap that leaves a hold
# slack under the margin at the cell's output, or does not help its endpoint, is undone.
proc repair_setup_by_vt {margin hold_margin} {
    set swaps 0
    set tried {}
    set stuck {}
    for {set round 1} {$round <= 200} {incr round} {
        set end ""
        foreach candidate [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
            if {![dict exists $stuck [get_full_name [$candidate pin]]]} {
                set end $candidate
                break
            }
        }
        if {$end eq ""} break
        # The pin object serves flops and ports alike, where get_pins finds no port.
        set endpoint_pin [$end pin]
        set endpoint [get_full_name $endpoint_pin]
        set before [sta::time_sta_ui [$end slack]]
        set insts {}
        foreach pin [[$end path] pins] {
            if {[$pin is_driver] && ![$pin is_top_level_port]} { lappend insts [get_full_name [$pin instance]] }
        }
        set swapped 0
        foreach name $insts {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set inst [get_cells $name]
            set cell [get_full_name [get_lib_cells -of_objects $inst]]
            set master [lindex [split $cell /] end]
            if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
            set faster [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
            if {$faster eq ""} continue
            replace_cell $inst $faster
            set after [get_property $endpoint_pin slack_max]
            set hold [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
            if {$after <= $before || $hold < $hold_margin} {
                replace_cell $inst [get_lib_cells $cell]
                continue
            }
            puts [format "setup by vt: %s %s to SL, %s from %.1f to %.1f ps" $name $base $endpoint $before $after]
            incr swaps
            set swapped 1
            break
        }
        if {!$swapped} {
            puts [format "setup by vt: no swap helps %s (%.1f ps)" $endpoint $before]
            dict set stuck $endpoint 1
        }
    }
    return $swaps
}

# In run r15 the route left setup 6.2 ps short at the scratchpad inputs, behind hold cells of earlier
# stages; 33 swaps brought every endpoint to 5 ps and left hold at FF as it was.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
puts "eco: [repair_setup_by_vt 5 5] cells swapped to SLVT"
set_dont_use $dont_use_cells

save_stage 6_eco
set congestion_report $build_dir/6_eco_congestion.rpt
if {![file exists $congestion_report]} { set congestion_report $build_dir/6_route_congestion.rpt }
report_stage 6_eco [congestion_markers $congestion_report] 0
