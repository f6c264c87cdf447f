source flow/platform.tcl
set level $::env(LEVEL)
set step $::env(STEP)
set views $::env(VIEWS_DIR)
set view $views/$level
set tile_build [setting TILE_BUILD build/cgra_tile]
set top_build [setting TOP_BUILD build/cgra_top]
set level_build [dict get [list cgra_tile $tile_build cgra_top $top_build] $level]
set final_db [setting FINAL_DB $level_build/7_final.odb]
set faults 0

proc fail {message} {
    puts "FAIL $::level $::step: $message"
    incr ::faults
}

proc finish {} {
    puts "$::level $::step: [expr {$::faults ? "$::faults faults" : "read back"}]"
    exit [expr {$::faults ? 1 : 0}]
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach vt $::all_vts { read_lef [cell_lef $vt] }
}

# COMPARED PORTS
set compared [dict get {cgra_top {sp_* event_*} cgra_tile {north_* east_* south_* west_*}} $level]

proc compared_port {name} {
    foreach pattern $::compared {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# LEF AGAINST THE FINAL DATABASE
if {$step eq "lef"} {
    read_db $final_db
    read_lef $view/$level.lef
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$view/$level.lef has no macro $level"
        finish
    }

    # Outline
    set die [$block getDieArea]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "FIGURE lef_size_um %.3f %.3f" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    if {$width != [$die dx] || $height != [$die dy]} {
        fail "LEF size $width x $height against the die [$die dx] x [$die dy] (nm)"
    }

    # Pins by name, direction, use, layer and shape
    proc shapes {boxes} {
        set found {}
        foreach box $boxes {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return [lsort $found]
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
    }
    set supplies {}
    set groups {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            fail "pin $name of the database is not in the LEF"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        set expected [list [$bterm getIoType] [$bterm getSigType] [shapes $boxes]]
        lassign [dict get $pins $name] io use lef_shapes
        dict unset pins $name
        if {$io ne [lindex $expected 0] || $use ne [lindex $expected 1]} {
            fail "pin $name is $io $use in the LEF, [lrange $expected 0 1] in the database"
        } elseif {$lef_shapes ne [lindex $expected 2]} {
            fail "pin $name has other shapes in the LEF than in the database"
        }
        if {![llength $lef_shapes]} {
            fail "pin $name has no shape"
            continue
        }
        if {$use in {POWER GROUND}} {
            dict set supplies $name [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
            continue
        }

        # Pin map: edge and place along it of each signal pin, grouped by bus
        lassign [lindex $lef_shapes 0] layer x0 y0 x1 y1
        if {$x0 <= 0} {
            set edge west; set along [expr {($y0 + $y1) / 2000.0}]
        } elseif {$x1 >= $width} {
            set edge east; set along [expr {($y0 + $y1) / 2000.0}]
        } elseif {$y0 <= 0} {
            set edge south; set along [expr {($x0 + $x1) / 2000.0}]
        } elseif {$y1 >= $height} {
            set edge north; set along [expr {($x0 + $x1) / 2000.0}]
        } else {
            fail "pin $name at ($x0 $y0 $x1 $y1) is on no edge"
            continue
        }
        set group [regsub {\[\d+\]$} $name {}]
        dict lappend groups [list $group $edge $layer] $along
    }
    foreach name [dict keys $pins] { fail "LEF pin $name is not a pin of the database" }
    puts "FIGURE lef_pins [llength [$master getMTerms]]"
    dict for {name layers} $supplies { puts "FIGURE lef_supply $name $layers" }
    if {[lsort [dict keys $supplies]] ne {VDD VSS}} { fail "supply pins [dict keys $supplies], not VDD and VSS" }
    foreach key [lsort [dict keys $groups]] {
        set places [dict get $groups $key]
        puts [format "FIGURE pin_group %s %s %s %d %.3f %.3f" {*}$key [llength $places] \
            [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
    }

    # Obstructions
    # Every routing layer up to the level's highest wire or pin is obstructed over the whole outline,
    # and no layer above it, which the integrator keeps.
    set highest [[$tech findLayer [expr {$level eq "cgra_tile" ? "M6" : "M7"}]] getRoutingLevel]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
        }
    }
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered [$layer getRoutingLevel]
        }
        if {[$layer getRoutingLevel] > $highest} { fail "obstruction on [$layer getName], above the level's highest wire" }
    }
    set obstructed {}
    for {set routing 1} {$routing <= $highest} {incr routing} {
        set name [[$tech findRoutingLayer $routing] getName]
        if {$routing ni $covered} { fail "$name is used but not obstructed over the outline" } else { lappend obstructed $name }
    }
    set free {}
    for {set routing [expr {$highest + 1}]} {$routing <= [$tech getRoutingLayerCount]} {incr routing} {
        lappend free [[$tech findRoutingLayer $routing] getName]
    }
    puts "FIGURE lef_obstructed $obstructed"
    puts "FIGURE lef_free_above $free"
    finish
}

# NETLIST
# Linked on the kit's LEFs and, at the top, the tile's view; its ports are then held against the LEF.
if {$step eq "netlist"} {
    set netlist $::env(NETLIST)
    read_kit_lefs
    foreach block $hardened_blocks {
        if {$block ne $level} { read_lef $views/$block/$block.lef }
    }
    read_verilog $netlist
    link_design $level
    read_lef $view/$level.lef
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $level]
    set supply_netlist [string match *_power.v $netlist]

    set ports {}
    foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} && !$supply_netlist} continue
        if {![dict exists $ports $name]} {
            fail "LEF pin $name is not a port of $netlist"
            continue
        }
        if {[dict get $ports $name] ne [$mterm getIoType]} {
            fail "port $name is [dict get $ports $name] in $netlist, [$mterm getIoType] in the LEF"
        }
        dict unset ports $name
    }
    foreach name [dict keys $ports] { fail "port $name of $netlist is not a LEF pin" }

    # Supply connections
    # Every supply pin of every instance is on VDD or VSS by name, which is all that Verilog keeps.
    if {$supply_netlist} {
        set open 0
        set connected 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open } else { incr connected }
            }
        }
        if {$open} { fail "$open instance supply pins are not on VDD or VSS" }
        if {!$connected} { fail "no instance supply pin is connected" }
        puts "FIGURE netlist_supply_pins_connected $connected"
    }
    puts "FIGURE netlist_instances [llength [$block getInsts]]"
    puts "FIGURE netlist_ports [llength [$block getBTerms]]"
    finish
}

# TIMING AT THE COMPARED PORTS
# Both sides read the mode's SDC view without its reference pins and its current_design: the
# reference registers exist only in the netlist, so both count the budgets from the clock edge at
# the port. With READING=model the driving cells and the derates go too, as the model was written,
# since write_timing_model leaves the derates out. OUT gets a line a port: name, direction, setup
# slack, hold slack (ps).
proc read_sdc_view {path model} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
    regsub -all -line {^current_design .*$} $text {} text
    if {$::env(READING) eq "model"} {
        puts "FIGURE sdc_driving_cells_dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]"
        puts "FIGURE sdc_derates_dropped [regsub -all -line {^set_timing_derate .*$} $text {} text]"
    }
    if {$model && [regexp {get_(pins|cells|nets) [^\]]*} $text inner]} {
        fail "the SDC names an object inside the block: $inner"
    }
    set edited [file rootname $::env(OUT)].sdc
    set channel [open $edited w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $edited
    puts "FIGURE sdc_reference_pins_dropped $references"
}

proc write_port_slacks {path} {
    set channel [open $path w]
    set count 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![compared_port $name]} continue
        puts $channel "$name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
        incr count
    }
    close $channel
    puts "FIGURE ports_timed $count"
}

proc nominal {path} {
    set channel [open $path]
    set text [read $channel 20000]
    close $channel
    foreach name {nom_voltage nom_temperature} {
        if {![regexp "$name\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { error "no $name in $path" }
        lappend found $value
    }
    return $found
}

if {$step eq "model"} {
    set corner $::env(CORNER)
    set liberty $view/${level}_[string tolower $corner].lib
    suppress_msg 1212
    foreach lib [liberty_files $all_vts $corner] { read_liberty $lib }
    read_liberty $liberty

    # The model's operating point must be the kit's at the corner.
    set kit [nominal [sequential_lib LVT $corner]]
    set own [nominal $liberty]
    puts "FIGURE model_nominal_voltage_temperature $own"
    foreach mine $own theirs $kit {
        if {abs($mine - $theirs) > 1e-6} { fail "$liberty is characterised at $own (V, C), the kit's $corner libraries at $kit" }
    }

    # Wrapper
    # The model stands in a module of its own with the netlist's ports, one to one.
    set channel [open $view/$level.v]
    set ports {}
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[llength $ports]} {
            break
        }
    }
    close $channel
    set wrapper [file rootname $::env(OUT)]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${level}_model ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level u_model ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $wrapper
    link_design ${level}_model

    read_sdc_view $view/${level}_$::env(MODE).sdc 1
    write_port_slacks $::env(OUT)
    finish
}

if {$step eq "routed"} {
    source flow/common.tcl
    set corner $::env(CORNER)
    load_libraries $corner [dict create cgra_tile $tile_build]
    read_db $final_db
    read_spef $view/$level.spef

    # Every loaded net is annotated. Drivers without a load (the tree's dummy loads, an unread
    # input) have no wire to extract.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set text [string trim $text]
    puts $text
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "report_parasitic_annotation gave no count"
        set count 0
    }
    set loaded 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
    }
    puts "FIGURE spef_unannotated_drivers $count"
    if {$loaded} { fail "$loaded loaded nets without parasitics from $view/$level.spef" }

    read_sdc_view $view/${level}_$::env(MODE).sdc 0
    write_port_slacks $::env(OUT)
    finish
}

error "unknown step $step"
