source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 6_eco_placed {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_rc
set block [ord::get_db_block]

# DETAILED ROUTE
# Only a database that the ECO changed has nets without wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco route: $unrouted nets to route"
set drc_report $build_dir/6_eco_drc.rpt
file delete -force $drc_report
set drc_count 0
if {$unrouted} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set drc_count [drt::detailed_route_num_drvs]
}
if {$drc_count} { error "$drc_count routing violations remain after the ECO, see $drc_report" }

# The database is written before extraction, which drops the router's patches. Saved after it in
# run r15, the final DEF carried three M2 ends with no extension that the GDS lost (lvs gds/wires).
save_stage 6_eco_routed

# EXTRACTED TIMING
set congestion_report $build_dir/6_eco_congestion.rpt
if {![file exists $congestion_report]} { set congestion_report $build_dir/6_route_congestion.rpt }
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/6_eco.spef }

report_stage 6_eco_routed [congestion_markers $congestion_report] $drc_count
