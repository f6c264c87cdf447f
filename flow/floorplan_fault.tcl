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

# Cut the chain at the first scan flop whose QN drives another flop's SI. Port buffers sit between the
# scan pins and the chains, so the cut is found from the flops, not from the pin.
set cut ""
foreach inst [$block getInsts] {
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
    foreach load [[$qn getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set cut [$inst getName]
            break
        }
    }
    if {$cut ne ""} {
        $qn disconnect
        break
    }
}
if {$cut eq ""} { error "no scan flop drives another's SI, so no chain was cut" }

write_db $::env(FAULT_DB)
puts "wrote $::env(FAULT_DB) with east_out\[3\] on the north edge and the chain cut after $cut"
