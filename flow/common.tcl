source flow/platform.tcl
source flow/cell_count.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's SIMPLE libraries put timing groups on output pins, which STA skips with a warning each.
suppress_message STA 1212

# One corner is loaded a session, so a view or a report never mixes the slow and fast tables.
# Repair after the clock tree loads SS and FF together, to fix hold at both.
# BLOCK_BUILDS maps a hardened block to the folder of its views (default build/BLOCK), so that the
# hand-off and the checks can read a level against another build of its blocks.
proc load_libraries {{corners SS} {block_builds {}}} {
    read_lef $::tech_lef
    foreach vt $::all_vts { read_lef [cell_lef $vt] }
    set blocks {}
    foreach block $::hardened_blocks {
        if {$block eq $::level} { continue }
        dict set blocks $block [expr {[dict exists $block_builds $block] ? [dict get $block_builds $block] : "build/$block"}]
    }
    dict for {block dir} $blocks { read_lef $dir/$block.lef }
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [liberty_files $::all_vts $corner] { read_liberty {*}$corner_args $lib }
        dict for {block dir} $blocks { read_liberty {*}$corner_args $dir/${block}_[string tolower $corner].lib }
    }
}

# The synthesized flavours only, until repair is allowed to trade Vt for slack.
proc restrict_cells {} {
    set_dont_use $::dont_use_cells
    set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
}

proc open_stage {name {corners SS}} {
    load_libraries $corners
    read_db $::build_dir/$name.odb
    restrict_cells
}

# CONSTRAINTS
# Object queries fail while the SDC is read, so a constraint that names nothing stops the flow.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query arguments} {
    set found [uplevel 2 [list ::sta::$query {*}$arguments]]
    if {"-quiet" in $arguments} { return $found }
    if {"-of_objects" in $arguments || "-filter" in $arguments} {
        if {![llength $found]} { error "$query $arguments matches nothing" }
        return $found
    }
    # Each pattern must match on its own, so one stale name in a list still stops the flow.
    set flags {}
    set patterns {}
    foreach argument $arguments {
        if {[string match -* $argument]} { lappend flags $argument } else { lappend patterns {*}$argument }
    }
    foreach pattern $patterns {
        if {![llength [uplevel 2 [list ::sta::$query {*}$flags -quiet $pattern]]]} { error "$query $pattern matches nothing" }
    }
    return $found
}

proc read_constraints {} {
    foreach query $::strict_queries {
        rename ::$query ::strict_$query
        proc ::$query {args} "strict_query $query \$args"
    }
    set failed [catch {uplevel #0 [list source constraints/$::level.sdc]} message options]
    foreach query $::strict_queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { return -options $options $message }
}

# Every endpoint and port must be timed, and every register clocked.
proc check_constraints {} {
    set report [with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -generated_clocks
    }]
    set text [string trim $text]
    if {$text ne ""} {
        puts $text
        error "constraints leave paths untimed or unclocked"
    }
    puts "constraints: every endpoint and port constrained"
}

# PARASITICS
proc set_placement_rc {} {
    source $::platform_dir/setRC.tcl
    # The kit's estimate for clock wires is M2-like; the tree runs on M5.
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ROUTING LAYERS
# M1 serves only pin access. The tile routes to M6; the top adds M7, and its M8 and M9 carry power alone.
# M2 loses most of its tracks to the cells' pins and M3 to the vias down to them, so both are
# held further below capacity than the layers above. The M5 and M6 straps take their own share.
proc set_routing_resources {} {
    set top_layer [expr {$::level eq "cgra_tile" ? "M6" : "M7"}]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
        if {$layer eq "M7" && $top_layer eq "M6"} continue
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its kind, and each net passes check_power_grid.
# Until the cells are legal the grid is checked alone, since only rows put cells on the rails.
proc check_supplies {{legal 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on a supply net" }
    foreach net {VDD VSS} {
        if {$legal} { check_power_grid -net $net } else { check_power_grid -net $net -floorplanning }
    }
    puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# MACROS
# Each hardened block is fixed inside the core, on the row grid, in R0, and overlaps no other block.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        set where [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is [$inst getPlacementStatus], not fixed"; incr faults
        }
        if {[$inst getOrient] ne "R0"} { puts "macro $name is [$inst getOrient]"; incr faults }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name at $where leaves the core"; incr faults
        }
        if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} {
            puts "macro $name at $where is off the row grid"; incr faults
        }
        foreach {other other_box} $boxes {
            lassign $other_box x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "macro $name overlaps $other"; incr faults
            }
        }
        lappend boxes $name $where
    }
    if {$faults} { error "$faults illegal macro placements" }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# REPAIR CEILING
# Utilization that repair may reach; at the top the tiles alone fill over 80% of the core.
set repair_ceiling [expr {$level eq "cgra_tile" ? 70 : 95}]

# HOLD MARGIN
# Hold is repaired 15 ps past zero, for the step from estimated to extracted wires and the 4 to 6 ps
# that a tile's registers lose in flat timing against the tile alone.
set hold_margin 15

# HOLD CELLS
# The top's scratchpad inputs arrive on the port budget at the mean register latency, about 80 ps
# before the strip's late registers at SS once the derates are counted, so several hundred paths
# need a long hold delay. The kit's delay cells, which the *xp* pattern bars, serve there.
proc allow_hold_cells {} {
    if {$::level eq "cgra_top"} {
        unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    }
}

# HOLD AT LOAD PINS
# repair_timing -hold buffers at drivers only, and leaves an endpoint whose every driver also leads to
# a tight setup path (RSZ-0064). In run r13 sp_wr_ready reached 17 address registers through one
# buffer whose other loads missed setup, while each register's own input pin had 150 ps to spare.
# Such an endpoint gets a delay cell ahead of the load pin on its hold path with the most setup
# slack: the longest cell where that slack is at least 120 ps, the shortest where it is at least 60.
proc repair_hold_at_loads {margin {rounds 3}} {
    set block [ord::get_db_block]
    set serial 0
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths {}
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set names {}
            foreach pin [[$end path] pins] {
                if {[$pin is_load] && ![$pin is_top_level_port]} { lappend names [get_full_name $pin] }
            }
            lappend paths $names
        }
        set chosen {}
        set stuck {}
        foreach names $paths {
            set best ""
            set best_slack -1e9
            foreach name $names {
                set pin [get_pins $name]
                if {[get_property $pin is_register_clock]} continue
                set slack [get_property $pin slack_max]
                if {$slack > $best_slack} {
                    set best $name
                    set best_slack $slack
                }
            }
            if {$best_slack >= 120} {
                dict set chosen $best HB4xp67_ASAP7_75t_L
            } elseif {$best_slack >= 60} {
                if {![dict exists $chosen $best]} { dict set chosen $best HB1xp67_ASAP7_75t_L }
            } else {
                lappend stuck [lindex $names 0]
            }
        }
        puts "hold at load pins, round $round: [llength $paths] endpoints within $margin ps, [dict size $chosen] delay cells"
        if {[llength $stuck]} { puts "hold at load pins: no pin with 60 ps of setup slack on the hold paths to [join $stuck {, }]" }
        if {![dict size $chosen]} break
        dict for {name cell} $chosen {
            while {[$block findInst hold_load_$serial] ne "NULL"} { incr serial }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_load_$serial -net_name hold_load_net_$serial
            incr inserted
        }
    }
    return $inserted
}

# REPORTS
proc report_timing_summary {path {corners SS}} {
    with_output_to_variable text {
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
        report_checks -path_delay min -group_path_count 5 -digits 1
    }
    set channel [open $path w]
    puts $channel $text
    close $channel
    puts [format "timing at %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" [join $corners " and "] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    puts "wrote $::build_dir/$name.odb"
}

# STAGE FIGURES
# Setup is read at SS and hold at SS and FF, from a session with both corners loaded.
proc corner_slack {corner min_max} {
    set scene [sta::find_scene $corner]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}

proc report_corners {path} {
    set channel [open $path w]
    foreach corner {SS FF} {
        foreach delay {max min} {
            if {$corner eq "FF" && $delay eq "max"} continue
            with_output_to_variable text "report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1"
            puts $channel $text
        }
    }
    close $channel
    lassign [corner_slack SS max] setup_wns setup_tns
    lassign [corner_slack SS min] ss_hold_wns ss_hold_tns
    lassign [corner_slack FF min] ff_hold_wns ff_hold_tns
    puts [format "timing: setup SS WNS %.1f ps TNS %.1f ps, hold SS WNS %.1f ps TNS %.1f ps, hold FF WNS %.1f ps TNS %.1f ps" \
        $setup_wns $setup_tns $ss_hold_wns $ss_hold_tns $ff_hold_wns $ff_hold_tns]
    return [list $setup_wns $ss_hold_wns $ff_hold_wns]
}

# Overflow and DRC count are given by the stage; before routing they do not exist yet.
proc report_stage {stage {overflow "not routed"} {drc "not routed"}} {
    puts "== $stage figures"
    report_corners $::build_dir/${stage}_timing.rpt
    puts "routing: overflow $overflow, DRC count $drc"
    lassign [report_db_counts "$::level $stage"] counts area vt_counts
    set share [report_vt_share "$::level $stage" $vt_counts]
    if {$::level eq "cgra_tile"} { report_regfile "$stage " }
    if {$share > 28.0} { error "SLVT is [format %.1f $share]% of the cells, over the 28% cap" }
}

# The guides are written only where global routing left a gcell over its capacity.
proc congestion_markers {path} {
    if {![file exists $path]} { return 0 }
    set channel [open $path]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
