source flow/common.tcl

# One corner a session: with two loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
load_libraries $corner
read_db $build_dir/$::env(VIEW_SOURCE).odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    puts "wrote $build_dir/$level.lef"
    exit
}

# TIMING VIEW
# The SDC is read without its driving cells, which write_timing_model would fold into every arc.
set ::timing_view 1
set tree_built [string match {[5-9]_*} $::env(VIEW_SOURCE)]
if {$tree_built} { set ::clock_tree_built 1 }
read_constraints
set_placement_rc
set spef $build_dir/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# Once the tree is built the view carries its insertion delay.
if {$tree_built} { set_propagated_clock [all_clocks] }
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $build_dir/$name.lib
puts "wrote $build_dir/$name.lib from $::env(VIEW_SOURCE) at $corner"
