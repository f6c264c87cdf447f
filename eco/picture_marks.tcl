source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ECO CELLS
# New, resized and added register cells from the patch stage, and the cells that the Vt stage swapped.
set names {}
set channel [open $build_dir/6_patch_cells.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {changed register}} { lappend names [lindex $line 1] }
}
close $channel
set channel [open $build_dir/6_eco_vt.log]
foreach line [split [read $channel] \n] {
    if {[regexp {^setup by vt: (\S+) \S+ to SL,} $line -> name]} { lappend names $name }
}
close $channel

set out [open $build_dir/eco_marks.txt w]
set missing 0
foreach name [lsort -unique $names] {
    # Register names keep their escaped brackets in the database.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    set box [$inst getBBox]
    puts $out [format "%.3f %.3f %.3f %.3f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $units}}]]
}
close $out
puts "eco marks: [expr {[llength [lsort -unique $names]] - $missing}] cells marked, $missing names not in the database"
if {$missing} { error "$missing ECO cells are not in the final database" }
