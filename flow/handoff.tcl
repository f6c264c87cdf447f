source flow/common.tcl

set view $::env(VIEW)
set out $::env(VIEWS_DIR)/$level
file mkdir $out
set corner [setting CORNER SS]

# LIBRARIES
# The tile's views come from TILE_BUILD, so that a top can take another tile.
set tile_build [setting TILE_BUILD build/cgra_tile]
load_libraries $corner [dict create cgra_tile $tile_build]
read_db $build_dir/7_final.odb

# ABSTRACT
# write_abstract_lef draws each layer's obstruction over the extent of the level's shapes, which at the
# top stops about 3 um short of the north and east edges. Each one is widened to the whole outline, so
# that no wire of the SoC runs inside the block.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef.written
    set channel [open $out/$level.lef.written]
    set lines [split [read $channel] \n]
    close $channel
    set size [lsearch -inline -regexp $lines {^\s*SIZE }]
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $size -> width height]} { error "no SIZE in the abstract" }
    set obstructions 0
    set layers 0
    set rects 0
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstructions 1 }
        if {$obstructions && [regexp {^\s*END\s*$} $line]} { set obstructions 0 }
        if {$obstructions && [regexp {^\s*LAYER } $line]} { incr layers }
        if {$obstructions && [regexp {^(\s*)RECT } $line -> indent]} {
            set line "${indent}RECT  0 0 $width $height ;"
            incr rects
        }
        lappend edited $line
    }
    if {$rects != $layers} { error "$rects obstruction shapes on $layers layers; one a layer was expected" }
    set channel [open $out/$level.lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    file delete $out/$level.lef.written
    puts "wrote $out/$level.lef, $layers layers obstructed over $width x $height um"
    exit
}

# NETLIST WITH SUPPLY PINS
# Taps and fill stay out, as in the flow's own netlist, so the two netlists differ only in the supply pins.
if {$view eq "netlist"} {
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $out/${level}_power.v
    puts "wrote $out/${level}_power.v"
    exit
}

read_spef $build_dir/7_final.spef
set ::clock_tree_built 1

# TIMING MODEL
# Written like the flow's block views: one corner a session, no driving cells, clocks propagated.
if {$view eq "lib"} {
    set ::timing_view 1
    read_constraints
    set_propagated_clock [all_clocks]
    set name ${level}_[string tolower $corner]
    write_timing_model -library_name $name -cell_name $level $out/$name.lib
    puts "wrote $out/$name.lib from 7_final at $corner"
    exit
}

# CONSTRAINTS OF ONE MODE
# The SDC is read as sign-off reads it, on the routed layout at SS, so each budget names the register
# nearest the mean clock arrival as its reference pin. write_sdc states no units, so the kit's go on
# the first line.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set ::SIGNOFF_MODE $mode
    set ::hand_off_sdc 1
    read_constraints
    set_propagated_clock [all_clocks]
    set path $out/${level}_$mode.sdc
    write_sdc -no_timestamp $path.written
    set channel [open $path.written]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $text
    close $channel
    file delete $path.written
    puts "wrote $path for $mode"
    exit
}

error "unknown view $view"
