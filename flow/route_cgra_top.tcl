# ROUTE SETTINGS
# Long wires are cut at 60 um, with slew and capacitance margins. The incremental mode failed at the top
# too (run r21), so flow/route_attempts.sh runs the stage again on GRT-0228: the second attempt leaves
# buffer removal out of every repair, which took the tile's repair past the failing move in a trial, and
# the third leaves what the first repair misses to the timing ECO on extracted wires.
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]
puts "route attempt $attempt"
set placement_margin 45
set incremental_repair [expr {$attempt < 3}]
set wire_repair {-max_wire_length 60 -slew_margin 20 -cap_margin 20}
if {$attempt == 2} {
    rename repair_timing repair_timing_every_move
    proc repair_timing {args} { repair_timing_every_move {*}$args -skip_buffer_removal }
}
