# Flat timing of the top with every tile copy in place, one mode and corner a session:
# sta -no_init -no_splash -exit flow/flat_timing.tcl, with MODE, CORNER and OUT in the environment.
# TILE_BUILD and TOP_BUILD name the levels' final files, TILE_SPEF the tile's parasitics.
source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# NETLISTS AND PARASITICS
set tile_build [setting TILE_BUILD build/cgra_tile]
set top_build [setting TOP_BUILD build/cgra_top]
foreach lib [liberty_files $all_vts $corner] { read_liberty $lib }
read_verilog $tile_build/7_final.v
read_verilog $top_build/7_final.v
link_design cgra_top
set tiles [get_cells * -filter "ref_name == cgra_tile"]
if {[llength $tiles] != 16} { error "[llength $tiles] tile copies in the top, not 16" }
read_spef $top_build/7_final.spef
set tile_spef [setting TILE_SPEF $tile_build/7_final.spef]
foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source constraints/cgra_top.sdc
set_propagated_clock [all_clocks]
write_sdc $out/constraints_read.sdc

set figures [open $out/figures.txt w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "$::mode $::corner $name $value"
}

# CLOCK THROUGH THE GATES
# This OpenSTA drops the clock gate's unconditional CLK to GCLK arc, its only rising one, as soon as
# the condition of a falling arc ((ENA) + (!ENA * SE)) is 1. With scan_en at 1 in shift mode every
# gate then passes no rising edge, and the registers behind it lose their clock. A gate with SE or
# ENA at 1 is open and passes both edges, and sign-off times those registers through it. So a case
# value that reaches a gate's ENA or SE as a 1 is moved from its port onto the leaf pins behind the
# port's buffers, and the gate pins are left free. The port is held for the whole mode, so its paths
# to those gate pins are false.
proc case_loads {pin value} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set load [$pins next]
        if {![$load is_leaf] || ![$load is_load]} continue
        if {[$load is_top_level_port]} {
            lappend found [list $load $value]
            continue
        }
        set cell [get_lib_cells -of_objects [$load instance]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set next [expr {[get_property $cell is_inverter] ? !$value : $value}]
            foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                lappend found {*}[case_loads $output $next]
            }
        } else {
            lappend found [list $load $value]
        }
    }
    $pins finish
    return $found
}

set freed 0
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} continue
    set gate_pins {}
    set held {0 {} 1 {}}
    foreach load [case_loads [sta::get_port_pin $port] $value] {
        lassign $load pin level
        if {$level == 1 && ![$pin is_top_level_port] && [string match ICG* [get_property [$pin instance] ref_name]]
            && [get_property $pin lib_pin_name] in {ENA SE}} {
            lappend gate_pins $pin
        } else {
            dict lappend held $level $pin
        }
    }
    if {![llength $gate_pins]} continue
    unset_case_analysis $port
    foreach level {0 1} {
        if {[llength [dict get $held $level]]} { set_case_analysis $level [dict get $held $level] }
    }
    set_false_path -from $port -to $gate_pins
    puts "[get_full_name $port]: case value $value moved to [llength [dict get $held 0]] pins at 0 and [llength [dict get $held 1]] at 1, [llength $gate_pins] clock gate pins left free"
    incr freed [llength $gate_pins]
}
figure clock_gate_pins_freed $freed

# Gate pins that logic other than buffers holds at 1 are counted, and fail the check.
set gates 0
set gates_held 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    incr gates
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            if {$gates_held < 10} { puts "clock gate pin [get_full_name $pin] held at 1" }
            incr gates_held
            break
        }
    }
}
figure clock_gates $gates
figure clock_gates_held_high $gates_held

# SCRATCHPAD REFERENCE
# The SDC counts the sp_* budgets from the register nearest the mean clock arrival of the whole
# design, and the specification counts them from the interface registers. The sp_* delays are set
# again here, with the SDC's own values, against the interface register nearest the interface
# registers' mean. Disabled arcs are traced too, so every mode takes the same registers.
set sp_inputs [get_ports sp_* -filter "direction == input"]
set sp_outputs [get_ports sp_* -filter "direction == output"]

set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name [$pin instance]] $pin }
set clk_pins {}
foreach pin [all_registers -clock_pins -clock clk] { dict set clk_pins [get_full_name $pin] 1 }

proc interface_registers {pins} {
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::register_clock_pins $name]} { dict set found $name [dict get $::register_clock_pins $name] }
    }
    return $found
}
set capture [interface_registers [get_fanout -from $sp_inputs -endpoints_only -flat -trace_arcs all]]
set launch [interface_registers [get_fanin -to $sp_outputs -startpoints_only -flat -trace_arcs all]]
set interface [dict merge $capture $launch]
if {![dict size $capture] || ![dict size $launch]} {
    error "[dict size $capture] registers capture sp_* inputs and [dict size $launch] launch sp_* outputs"
}

# Arrivals are read only after a full update, since this sta crashes on a pin's arrival read
# before the first search.
sta::find_timing
set early {}
set late {}
set arrivals {}
dict for {name pin} $interface {
    set clock_pin [get_full_name $pin]
    if {![dict exists $clk_pins $clock_pin]} { error "interface register $name is not clocked by clk" }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
        error "interface register $name has no clk arrival"
    }
    lappend early $low
    lappend late $high
    dict set arrivals $name [expr {($low + $high) / 2.0}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set ranked [lsort -real -index 0 [lmap name [lsort [dict keys $arrivals]] {
    list [expr {abs([dict get $arrivals $name] - $mean)}] $name
}]]
set sp_reference_name [lindex $ranked 0 1]
set sp_reference [dict get $interface $sp_reference_name]

# Each sp_* delay line that the SDC wrote is issued again with only its reference pin changed.
set channel [open $out/constraints_read.sdc]
set lines [split [read $channel] \n]
close $channel
set sdc_references {}
set reissued 0
foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{sp_[^\}]*\}\]$} $line]} continue
    if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line clause sdc_reference_name]} {
        error "an sp_* delay of the SDC has no reference pin: $line"
    }
    dict set sdc_references $sdc_reference_name 1
    eval [string map [list $clause {-reference_pin $sp_reference}] $line]
    incr reissued
}
if {[dict size $sdc_references] != 1} { error "the SDC's sp_* delays name [dict size $sdc_references] reference pins" }
set sdc_reference [get_pins [lindex [dict keys $sdc_references] 0]]

# The delays as now set must name the interface reference, twice for every sp_* port.
write_sdc $out/constraints_timed.sdc
set channel [open $out/constraints_timed.sdc]
set lines [split [read $channel] \n]
close $channel
set counted 0
foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{sp_[^\}]*\}\]$} $line]} continue
    if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> name]
        || [get_full_name [get_pins $name]] ne [get_full_name $sp_reference]} {
        error "an sp_* delay is not against the interface reference: $line"
    }
    incr counted
}
set expected [expr {2 * [llength [concat $sp_inputs $sp_outputs]]}]
if {$reissued != $expected || $counted != $expected} {
    error "$reissued sp_* delays set again and $counted found against the interface reference, for $expected expected"
}

sta::find_timing
set sdc_low [get_property $sdc_reference arrival_min_rise]
set sdc_high [get_property $sdc_reference arrival_max_rise]
puts "sp_* budgets against [get_full_name $sp_reference] in place of [get_full_name $sdc_reference]"
figure sp_capture_registers [dict size $capture]
figure sp_launch_registers [dict size $launch]
figure sp_registers [dict size $interface]
figure sp_arrival_min_ps [format %.1f [tcl::mathfunc::min {*}$early]]
figure sp_arrival_mean_ps [format %.1f $mean]
figure sp_arrival_max_ps [format %.1f [tcl::mathfunc::max {*}$late]]
figure sp_reference_ps [format %.1f [dict get $arrivals $sp_reference_name]]
figure sdc_reference_ps [format %.1f [expr {($sdc_low + $sdc_high) / 2.0}]]

# SLACK
foreach delay {max min} {
    figure ${delay}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    figure ${delay}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}

proc worst_slack {paths} {
    if {![llength $paths]} { return none }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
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
    figure ${delay}_boundary_wns_ps [worst_slack [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]]
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -digits 1 > $out/boundary_$delay.rpt
    report_checks -path_delay $delay -group_path_count 5 -digits 1 > $out/worst_$delay.rpt
}

# SCRATCHPAD PATHS
foreach delay {max min} {
    figure sp_input_${delay}_ps [worst_slack [find_timing_paths -path_delay $delay -from $sp_inputs -group_path_count 1]]
    figure sp_output_${delay}_ps [worst_slack [find_timing_paths -path_delay $delay -to $sp_outputs -group_path_count 1]]
    report_checks -path_delay $delay -from $sp_inputs -group_path_count 5 -digits 1 > $out/sp_$delay.rpt
    report_checks -path_delay $delay -to $sp_outputs -group_path_count 5 -digits 1 >> $out/sp_$delay.rpt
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
# sees. Rising edges only, since every register and clock gate takes the rising edge. A register
# without an arrival is counted here and fails the check.
set clocked {}
foreach clock {clk ev_clk} {
    set early {}
    set late {}
    set untimed 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set clocked [get_full_name $pin] 1
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
            if {$untimed < 10} { puts "no $clock arrival at [get_full_name $pin]" }
            incr untimed
            continue
        }
        lappend early $low
        lappend late $high
    }
    figure ${clock}_registers_without_arrival $untimed
    if {![llength $early]} { error "no register of $clock has a clock arrival" }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    figure ${clock}_registers [llength $early]
    figure ${clock}_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$early]]
    figure ${clock}_insertion_mean_ps [format %.1f $mean]
    figure ${clock}_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$late]]
    figure ${clock}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        if {$unclocked < 10} { puts "no clock at [get_full_name $pin]" }
        incr unclocked
    }
}
figure registers_without_clock $unclocked
report_clock_skew -setup -digits 1 > $out/clock_skew.rpt
close $figures
