source flow/common.tcl
source flow/scan.tcl
source flow/report_regfile.tcl
open_stage 4_place {SS FF}
read_constraints
set_placement_rc

# CLOCK TREE
# LVT buffers only, with the tree's wires estimated on M5. Levels are balanced across the clock
# gates, so the gated datapath and the register file's entry gates sit on branches as deep as
# the free clock's. The top's tree is built by its own script, since the stock builder balanced
# the tiles' registers against the strip's poorly (run r05).
estimate_parasitics -placement
if {$level eq "cgra_top"} {
    source flow/cts_cgra_top.tcl
} else {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets
}
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints

# TREE FIGURES
estimate_parasitics -placement
report_clock_skew -setup -scenes SS -include_internal_latency -digits 1
report_clock_skew -hold -scenes FF -include_internal_latency -digits 1
report_clock_latency -scenes SS -include_internal_latency -digits 1

# TIMING REPAIR
# Shift paths get their hold repair here, with scan_en free. The hold margin covers the step from
# estimated to extracted wires and the few ps that a tile loses in flat timing.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -max_utilization $repair_ceiling
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_ceiling
set_dont_use $dont_use_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
check_macros

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
