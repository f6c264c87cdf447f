source flow/common.tcl

# The top's SDC cuts the setup of every clk scan input and tile scan input in func and capture mode.
# That holds only if scan_en, held low there, reaches every scan flop's SE pin and every tile's
# scan_en pin as a constant 0, if the scan flop then ignores SI, and if the scan_in ports of either
# level drive nothing but scan inputs. This session checks one level in one mode.
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
load_libraries SS [dict create cgra_tile $::env(TILE_BUILD)]
read_db $::build_dir/7_final.odb
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

# FAULT CASE
# One scan flop's SE pin is moved onto its own D net, which no case analysis holds.
if {[info exists ::env(FAULT_SE)]} {
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect [[$inst findITerm D] getNet]
        puts "fault case: SE of [$inst getName] moved to its D net"
        break
    }
}

set ::clock_tree_built 1
read_constraints

# ENABLE PINS
set flops 0
set masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
        dict set masters $master 1
        set value [sta::pin_sim_logic_value [get_pins [$inst getName]/SE]]
        if {$value ne "0"} { fault "[$inst getName]/SE is $value in $mode mode" }
    } elseif {[[$inst getMaster] isBlock]} {
        set value [sta::pin_sim_logic_value [get_pins [$inst getName]/scan_en]]
        if {$value ne "0"} { fault "[$inst getName]/scan_en is $value in $mode mode" }
    }
}
if {!$flops} { fault "no scan flops in $level" }
puts "enable: $flops scan flops of [dict size $masters] masters"

# SCAN FLOP FUNCTION
# Each master's next state, from its Liberty text, must not depend on SI with SE low and must with
# SE high, at every D.
proc next_state {master} {
    foreach vt $::all_vts {
        set file [sequential_lib $vt SS]
        set channel [open |[list zcat -f $file]]
        set text [read $channel]
        close $channel
        set start [string first "cell ($master)" $text]
        if {$start < 0} continue
        set end [string first "  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        if {[regexp {next_state : "([^"]+)"} $body -> expression]} { return $expression }
    }
    return ""
}

proc evaluate {expression values} {
    set tcl [string map {* && + ||} $expression]
    dict for {name value} $values { set tcl [regsub -all "\\m$name\\M" $tcl $value] }
    return [expr $tcl]
}

dict for {master -} $masters {
    set expression [next_state $master]
    if {$expression eq ""} { fault "no next_state for $master"; continue }
    foreach enable {0 1} {
        set depends 0
        foreach data {0 1} {
            if {[evaluate $expression [dict create D $data SE $enable SI 0]] != [evaluate $expression [dict create D $data SE $enable SI 1]]} {
                set depends 1
            }
        }
        if {$depends != $enable} { fault "$master next state \"$expression\": SI counts $depends with SE at $enable" }
    }
    puts "function: $master \"$expression\""
}

# SCAN INPUT PORTS
# From each scan_in port, through buffers and inverters, every load is a scan flop's SI or, at the
# top, a tile's scan input.
proc scan_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} continue
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} continue
        if {$depth < 64 && ([cell_class $master] eq "buffer" || [string match INV* $master])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
            continue
        }
        lappend loads "[$inst getName]/$pin"
    }
    return $loads
}

set inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} continue
    incr inputs
    foreach load [scan_loads [$bterm getNet] 0] { fault "[$bterm getName] reaches $load" }
}
if {!$inputs} { fault "no scan_in ports" }
puts "scan inputs: $inputs ports reach scan inputs alone"

if {$faults} {
    puts "SCAN ENABLE FAIL $level $mode: $faults faults"
    exit 1
}
puts "SCAN ENABLE PASS $level $mode"
