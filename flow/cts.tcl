source flow/common.tcl
open_stage 4_place {SS FF}
read_constraints
set_placement_rc

# CLOCK TREE
# LVT buffers only, with the tree's wires estimated on M5.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
check_constraints

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
# Shift paths get their hold repair here, with scan_en free.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $repair_ceiling
repair_timing -hold -hold_margin 5 -max_utilization $repair_ceiling
detailed_placement
check_placement -verbose
global_connect
check_supplies 1
check_macros

# REPORTS
estimate_parasitics -placement
report_timing_summary $build_dir/5_cts_timing.rpt {SS FF}
lassign [report_db_counts "$level after the tree"] counts area vt_counts
if {[report_vt_share "$level after the tree" $vt_counts] > 28.0} { error "SLVT is over the 28% cap" }
save_stage 5_cts
