source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 6_eco {SS FF}
set ::clock_tree_built 1

# FILL
# Filler cells only: after routing a decap's own M1 can break spacing to a signal wire. Each Vt
# has its own implant, so every flavour's fillers are offered.
set fillers {}
foreach vt $all_vts {
    foreach name {FILLERxp5 FILLER} { lappend fillers ${name}_ASAP7_75t_[vt_tag $vt] }
}
unset_dont_use $fillers
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies 1
check_macros

# DESIGN RULES
# The router's checker runs again with the fill in place. Run bare like this it also marks some
# false violations on the edges of its own windows, so the count is reported and the routing
# stage's own count is the one that stops the flow.
set drc_report $build_dir/7_final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set drc_count [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# OUTPUTS
# The netlist leaves out taps and fill, which have no function.
save_stage 7_final
write_def $build_dir/7_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/7_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/7_final.spef }
# The SDC follows the extracted wires, as in sign-off, so that its port budgets count from the same
# reference registers, and the SPEF is read again for the SDC's port loads.
read_constraints
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build_dir/7_final.spef }
set overflow [congestion_markers $build_dir/6_route_congestion.rpt]
report_stage 7_final $overflow $drc_count
