# CLOCK TREE KEPT
# The patch stage's timing repair may swap a clock-tree buffer to a faster flavour of the same footprint
# (run r20: three buffers on the clk tree, to SLVT). The ECO keeps v1.0's clock tree, so every cell that
# drives a clock net and stands in the start netlist gets its start cell back. The footprint and the pins
# stay, so the wires and the extracted parasitics stand.
source flow/common.tcl
open_stage 6_route {SS FF}
set block [ord::get_db_block]

# Start cells, by instance name, from the start netlist.
set start {}
set channel [open $build_dir/6_start.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(} $line -> master name]} {
        dict set start [string trimleft $name \\] $master
    }
}
close $channel
if {![dict size $start]} { error "no cell read from $build_dir/6_start.v" }

set drivers 0
set restored 0
foreach inst [$block getInsts] {
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {!$clock_driver} continue
    incr drivers
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    set was [dict get $start $name]
    set is [[$inst getMaster] getName]
    if {$was eq $is} continue
    set master [[ord::get_db] findMaster $was]
    if {$master eq "NULL"} { error "no cell $was for $name" }
    $inst swapMaster $master
    puts "clock tree: $name back from $is to $was"
    incr restored
}
if {!$drivers} { error "no cell drives a clock net in $build_dir/6_route.odb" }
puts "clock tree: $drivers cells drive clock nets, $restored given their start cells back"
save_stage 6_eco_routed
