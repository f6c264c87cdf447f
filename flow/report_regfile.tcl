# Sourced by each stage after its parasitics are set, or run alone on REPORT_DB.
if {[info exists ::env(REPORT_DB)] && ![info exists ::build_dir]} {
    source flow/common.tcl
    source flow/scan.tcl
    load_libraries SS
    read_db $::env(REPORT_DB)
    if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} { set ::clock_tree_built 1 }
    read_constraints
    set_placement_rc
    if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
        read_spef $::env(REPORT_SPEF)
    } else {
        estimate_parasitics -placement
    }
    if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} { set_propagated_clock [all_clocks] }
    set report_now 1
}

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

proc setup_scene {} {
    if {[llength [sta::scenes]] > 1} { return {-scenes SS} }
    return {}
}

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}[setup_scene] {*}$args]
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# STORAGE FLOPS
# An entry flop is clocked through one of the register file's own clock gates. Read paths start
# at these flops and write paths end at them or at their gates' enables. Setup is read at SS.
proc report_regfile {{label ""}} {
    set regfile [regfile_instance]
    if {$regfile eq ""} { error "no register file instance in [[ord::get_db_block] getName]" }
    lassign [report_db_counts "$regfile (tile_regfile)" $regfile/] counts area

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

    set read [worst_slack -from [lmap pin $clock_pins { sta::find_pin $pin }]]
    set write [worst_slack -to [lmap pin [concat $data_pins [dict keys $gates]] { sta::find_pin $pin }]]
    puts [format "%sregister file %s: %d entry flops, cell area %.2f um2, worst read slack %s ps, worst write slack %s ps" \
        $label $regfile [llength $clock_pins] $area $read $write]
}

if {[info exists report_now]} { report_regfile }
