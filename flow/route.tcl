source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 5_cts {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_rc

set_routing_resources

# GLOBAL ROUTE
set congestion_report $build_dir/6_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
set overflow [congestion_markers $congestion_report]
estimate_parasitics -global_routing
report_corners $build_dir/6_route_global_timing.rpt

# REPAIR ON PLACEMENT WIRES
# The router's incremental mode failed at the first move of a repair on global routes at both levels
# (GRT-0228, an edge usage of 65535, which is an underflow; run r21). So each level is first repaired on
# placement wires, with a margin for what global routes lose against them, and routed again in full.
source flow/route_$level.tcl
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_design {*}$wire_repair
repair_timing -setup -setup_margin $placement_margin -repair_tns 100 -max_utilization $repair_ceiling {*}$repair_moves
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_ceiling {*}$repair_moves
set_dont_use $dont_use_cells
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $congestion_report
set overflow [congestion_markers $congestion_report]
estimate_parasitics -global_routing
report_corners $build_dir/6_route_global_timing_2.rpt

# REPAIR ON GLOBAL ROUTES
# Where the level allows the router's incremental mode, cells that repair moves or adds are routed again
# incrementally. Otherwise the rest waits for the timing ECO on extracted wires.
if {$incremental_repair} {
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use $dont_use_cells
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    global_route -start_incremental
    repair_design {*}$wire_repair
    repair_timing -setup -repair_tns 100 -max_utilization $repair_ceiling {*}$repair_moves
    allow_hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_ceiling {*}$repair_moves
    set_dont_use $dont_use_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    set overflow [congestion_markers $congestion_report]
}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners $build_dir/6_route_repaired_timing.rpt

# DETAILED ROUTE
set drc_report $build_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this normally finds nothing to repair.
set antennas [check_antennas -report_file $build_dir/6_route_antenna.rpt]
if {$antennas} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set drc_count [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $build_dir/6_route_antenna.rpt]
}
puts "antennas: $antennas nets over the rule"

# The database is written before extraction, which drops the router's patches.
save_stage 6_route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_route.spef }
report_stage 6_route $overflow $drc_count
if {$drc_count} { error "$drc_count routing violations remain, see $drc_report" }
