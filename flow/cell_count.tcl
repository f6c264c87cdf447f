# CELL CLASSES
# Logic cells leave buffers and ties aside; flops include the scan flops, and clock gates are counted apart.
proc cell_class {master} {
    switch -glob -- $master {
        DFF* - SDF* - DHL* - DLL* { return flop }
        ICG* { return clock_gate }
        BUF* - HB* { return buffer }
        TIE* { return tie }
        TAPCELL* - FILLER* - DECAP* { return physical }
        *_ASAP7_75t_* { return logic }
        default { return block }
    }
}

proc print_counts {label counts area} {
    set all 0
    foreach class {logic buffer tie flop clock_gate block} {
        if {![dict exists $counts $class]} { dict set counts $class 0 }
        incr all [dict get $counts $class]
    }
    puts [format "%s: cells %d, logic cells %d, flops %d, clock gates %d, buffers %d, ties %d, area %.2f um2" \
        $label $all [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts clock_gate]}] \
        [dict get $counts flop] [dict get $counts clock_gate] [dict get $counts buffer] [dict get $counts tie] $area]
}

# YOSYS STATISTICS
# stat -json lists each module once, so the register file's module is counted alone and as part of the level.
proc report_yosys_counts {path level} {
    package require json
    set channel [open $path]
    set text [read $channel]
    close $channel
    set stat [json::json2dict [string range $text [string first "\{" $text] end]]
    set modules [dict get $stat modules]
    set counts {}
    dict for {type number} [dict get $stat design num_cells_by_type] {
        if {[string match {$*} $type] || [dict exists $modules "\\$type"]} continue
        dict incr counts [cell_class $type] $number
    }
    # A module's area already includes the modules below it.
    set area [dict get $modules "\\$level" area]
    print_counts $level $counts $area
    dict for {name module} $modules {
        if {"\\$level" eq $name} continue
        set counts {}
        dict for {type number} [dict get $module num_cells_by_type] {
            if {![string match {$*} $type]} { dict incr counts [cell_class $type] $number }
        }
        print_counts "  [string trimleft $name \\]" $counts [dict get $module area]
    }
}

# DATABASE COUNTS
# Vt shares are of all standard cells, physical ones aside, as the SLVT cap counts them.
proc report_db_counts {label {prefix ""}} {
    set counts {}
    set area 0.0
    set vt_counts {L 0 R 0 SL 0}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {$prefix ne "" && ![string match $prefix* [$inst getName]]} continue
        set master [$inst getMaster]
        set class [cell_class [$master getName]]
        if {$class eq "physical"} continue
        dict incr counts $class
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} { dict incr vt_counts $tag }
    }
    print_counts $label $counts $area
    return [list $counts $area $vt_counts]
}

proc report_vt_share {label vt_counts} {
    set all [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
    if {$all == 0} { return 0.0 }
    set share [expr {100.0 * [dict get $vt_counts SL] / $all}]
    puts [format "%s: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $label \
        [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $share]
    return $share
}

# The register file is the one module kept through synthesis, so its cells carry its instance path.
proc regfile_instance {} {
    set paths {}
    # A cell that the tree builder names after a kept net carries an escaped slash, not a level.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^([^/\\]+)/} [$inst getName] -> path]} { dict set paths $path 1 }
    }
    if {[dict size $paths] > 1} { error "more than one kept module: [dict keys $paths]" }
    return [lindex [dict keys $paths] 0]
}
