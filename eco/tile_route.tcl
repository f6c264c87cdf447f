source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 6_patch {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_rc
set block [ord::get_db_block]

# DETAILED ROUTE
# The patch stage destroyed every signal wire, so every net is routed.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco route: $unrouted nets to route"
set drc_report $build_dir/6_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]
if {$drc_count} { error "$drc_count routing violations remain after the ECO, see $drc_report" }
save_stage 6_route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_route.spef }
report_stage 6_route [congestion_markers $build_dir/6_eco_patch_congestion.rpt] $drc_count
