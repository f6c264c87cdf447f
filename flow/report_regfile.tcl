source flow/common.tcl
source flow/scan.tcl

load_libraries SS
read_db $::env(REPORT_DB)
read_constraints
set_placement_rc
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} { set_propagated_clock [all_clocks] }

# STORAGE FLOPS
# An entry flop is clocked through one of the register file's own clock gates; read paths start
# at these flops and write paths end at them or at their gates' enables.
set regfile [regfile_instance]
if {$regfile eq ""} { error "no register file instance in [[ord::get_db_block] getName]" }
lassign [report_db_counts "$regfile (tile_regfile)" $regfile/] counts area

proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set clock_pins {}
set data_pins {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $regfile/* [$inst getName]] || [cell_class [[$inst getMaster] getName]] ne "flop"} continue
    set gate [gate_of $inst]
    if {$gate eq "" || ![string match $regfile/* [$gate getName]]} continue
    lappend clock_pins [$inst getName]/CLK
    lappend data_pins [$inst getName]/D
    dict set gates [$gate getName]/ENA 1
}
if {![llength $clock_pins]} { error "no gated entry flops in $regfile" }

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set read [worst_slack -from [lmap pin $clock_pins { sta::find_pin $pin }]]
set write [worst_slack -to [lmap pin [concat $data_pins [dict keys $gates]] { sta::find_pin $pin }]]
puts [format "register file %s: %d entry flops, cell area %.2f um2, worst read slack %s ps, worst write slack %s ps" \
    $regfile [llength $clock_pins] $area $read $write]
