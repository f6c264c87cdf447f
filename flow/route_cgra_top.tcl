# ROUTE SETTINGS
# Long wires are cut at 60 um, with slew and capacitance margins. The router's incremental mode failed at
# the top at the first move of the repair on global routes (run r21, twice), and ran through once buffer
# removal was left out of the repairs, so the first attempt leaves it out. flow/route_attempts.sh starts
# again on GRT-0228: the second attempt has every move, and the third leaves what the repair on placement
# wires misses to the timing ECO on extracted wires.
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]
puts "route attempt $attempt"
set placement_margin 45
set incremental_repair [expr {$attempt < 3}]
set wire_repair {-max_wire_length 60 -slew_margin 20 -cap_margin 20}
set repair_moves [expr {$attempt == 1 ? {-skip_buffer_removal} : {}}]
