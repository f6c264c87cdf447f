# A placed database with two planted faults, for the floorplan check to catch: one link pin
# moved to the wrong edge and one scan chain cut after its first flop.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set pin [lindex [[$block findBTerm "east_out\[3\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 400}] [expr {$x + 24}] [$die yMax]

set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        [[$iterm getInst] findITerm QN] disconnect
        break
    }
}

write_db $::env(FAULT_DB)
puts "wrote $::env(FAULT_DB) with east_out\[3\] on the north edge and chain 0 cut"
