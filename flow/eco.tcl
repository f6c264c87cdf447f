source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl

# ROUTING AGAIN
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

open_stage 6_route {SS FF}
set ::clock_tree_built 1
set_placement_rc
# The SDC counts port budgets from the register nearest the mean clock arrival, which it picks as it is
# read, so the extracted wires come first, as in sign-off. Read after them, the SDC's port loads are
# timed only once the SPEF is read again. On run r22's final database the SDC read first put two
# scratchpad input paths at +11.6 ps, where sign-off's order gives -7.7 and -8.0 ps.
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_route.spef }
read_constraints
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_route.spef }

# TIMING ECO
# The routed database is repaired against its own extracted wires, which the estimates of the
# earlier stages miss by up to 30 ps of hold at the top. Only new and resized cells move, and only
# their nets are routed again.
set block [ord::get_db_block]
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $setup_misses setup and $hold_misses hold endpoints, $slew_misses slew and $cap_misses capacitance pins short before repair"
file delete -force $build_dir/6_eco_congestion.rpt

# A slew or capacitance miss needs the ECO too: in run r22 a 90-pin net of the tile read 426 ps at its far
# loads once routed, where its global route had shown none.
if {$level eq "cgra_top" || $setup_misses || $hold_misses || $slew_misses || $cap_misses} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental

    # CLOCK BALANCE
    # The top's trunk and taps are balanced again on the extracted wires. Estimates before routing
    # put the rows of tiles up to 110 ps apart (run r08).
    set touched_nets {}
    if {$level eq "cgra_top"} {
        source flow/clock_top.tcl
        set arrival_wires extracted
        load_insertion
        load_taps
        report_arrivals "as routed"
        balance [dict keys $taps]
        report_arrivals "after the clock ECO, new nets unextracted"
    }

    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use $dont_use_cells
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    # No wire length limit here: the route stage has cut the top's long wires where rows allow, and
    # the rest cross a row of tiles in its 4 um edge corridor or a channel. In run r13 the limit
    # put 324 more buffers at the corridors' mouths, and their nets did not route (364 violations).
    # Slew and capacitance are still repaired on the extracted wires.
    repair_design
    # 5 ps each way covers the step from this session's estimates of the new nets to extraction.
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $repair_ceiling
    # At the top, delay cells go at load pins first. In run r15 repair_timing -hold put one HB4xp67
    # behind sp_rd_req_ready[0] for 8 address registers, 117 ps once extracted, and setup missed by 30 ps.
    # What is left it may repair only where 40 ps of setup slack stay.
    allow_hold_cells
    if {$level eq "cgra_top"} { puts "eco: [repair_hold_at_loads 5] delay cells at load pins" }
    repair_timing -hold -hold_margin 5 -setup_margin 40 -max_utilization $repair_ceiling
    set_dont_use $dont_use_cells

    # Unchanged cells are locked while the new, resized and moved ones are legalised.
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

    # Every net of a new, resized or moved cell, and every net whose pins the clock ECO changed,
    # loses its wires and is routed again.
    set nets {}
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![dict exists $before $name] || [lrange [dict get $before $name] 1 2] ne [$inst getLocation]}]
        if {!$moved && $inst ni $changed} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    destroy_wires [dict values $nets]
    puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again globally"
    set congestion_report $build_dir/6_eco_congestion.rpt
    global_route -end_incremental -congestion_report_file $congestion_report
    global_connect
    check_supplies 1

    # Every signal net is routed again, on these guides, by the next stage in a session of its own.
    # Routed incrementally here, the ECO met pins whose access points the wires left in place block:
    # DRT-1231 on SE pins of untouched flops in runs r12 to r14, and in run r14, once their nets were
    # free, 7 violations at three OA211 and AO21 cells that no later round or reroute in this session
    # cleared. A new session with no signal wire in place finds the pins' access afresh and routed the
    # same database clean.
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend signal_nets $net }
    }
    destroy_wires $signal_nets
}

save_stage 6_eco_placed
