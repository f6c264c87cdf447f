# Flat timing of the top with every tile copy in place, one mode and corner a session:
# sta -no_init -no_splash -exit flow/flat_timing.tcl, with MODE, CORNER and OUT in the environment.
source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# NETLISTS AND PARASITICS
foreach lib [liberty_files $all_vts $corner] { read_liberty $lib }
read_verilog build/cgra_tile/7_final.v
read_verilog build/cgra_top/7_final.v
link_design cgra_top
set tiles [get_cells * -filter "ref_name == cgra_tile"]
if {[llength $tiles] != 16} { error "[llength $tiles] tile copies in the top, not 16" }
read_spef build/cgra_top/7_final.spef
set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : "build/cgra_tile/7_final.spef"}]
foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source constraints/cgra_top.sdc
set_propagated_clock [all_clocks]

# SLACK
set figures [open $out/figures.txt w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "$::mode $::corner $name $value"
}
foreach delay {max min} {
    figure ${delay}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    figure ${delay}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}

# PATHS ACROSS A TILE BOUNDARY
# Every path that enters or leaves a tile passes one of its pins; the clock pins carry no data.
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {![string match */clk [get_full_name $pin]]} { lappend boundary $pin }
    }
}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
    if {[llength $paths]} {
        figure ${delay}_boundary_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
        figure ${delay}_boundary_wns_ps none
    }
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -digits 1 > $out/boundary_$delay.rpt
    report_checks -path_delay $delay -group_path_count 5 -digits 1 > $out/worst_$delay.rpt
}

# REGISTER FILE OF EACH TILE COPY
# The tile's netlist keeps the register file's cells under names that begin u_regfile/. Read paths
# start at its entry flops, write paths end at them or at its clock gates' enables.
set regfile_cells {}
foreach cell [get_cells -hierarchical *] {
    set full [get_full_name $cell]
    set split [string first /u_regfile/ $full]
    if {$split > 0} { dict lappend regfile_cells [string range $full 0 [expr {$split - 1}]] $cell }
}
foreach tile $tiles {
    set name [get_full_name $tile]
    if {![regexp {g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} $name -> row column]} { error "no grid place in $name" }
    if {![dict exists $regfile_cells $name]} { error "no register-file cells in $name" }
    set area 0.0
    set outputs {}
    set targets {}
    foreach cell [dict get $regfile_cells $name] {
        set local [string range [get_full_name $cell] [string length $name/] end]
        set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
        if {[string match u_regfile/entry* $local]} {
            lappend outputs [sta::find_pin [get_full_name $cell]/QN]
            lappend targets [sta::find_pin [get_full_name $cell]/D]
        } elseif {[string match ICG* [get_property $cell ref_name]]} {
            lappend targets [sta::find_pin [get_full_name $cell]/ENA]
        }
    }
    if {![llength $outputs] || "NULL" in $outputs || "NULL" in $targets} { error "register-file cells of $name not found whole" }

    # A pin's slack_max is the worst setup slack of the paths through it.
    set read [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set write [tcl::mathfunc::min {*}[lmap pin $targets { get_property $pin slack_max }]]
    figure regfile_${row}_${column}_entries [llength $outputs]
    figure regfile_${row}_${column}_area_um2 [format %.2f $area]
    figure regfile_${row}_${column}_read_ps [format %.1f $read]
    figure regfile_${row}_${column}_write_ps [format %.1f $write]
}

# CLOCK ARRIVAL AT EVERY REGISTER
# Registers inside the tiles count with the top's own, so the spread is the skew that the design
# sees. Rising edges only, since every register and clock gate takes the rising edge.
foreach clock {clk ev_clk} {
    set pins [all_registers -clock_pins -clock $clock]
    set early {}
    set late {}
    set untimed 0
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        # A clock pin that the mode's case analysis leaves without an arrival reads as infinite.
        if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
            incr untimed
            continue
        }
        lappend early $low
        lappend late $high
    }
    if {![llength $early]} { error "no register of $clock has a clock arrival" }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    figure ${clock}_registers [llength $early]
    figure ${clock}_registers_without_arrival $untimed
    figure ${clock}_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$early]]
    figure ${clock}_insertion_mean_ps [format %.1f $mean]
    figure ${clock}_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$late]]
    figure ${clock}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
report_clock_skew -setup -digits 1 > $out/clock_skew.rpt
close $figures
