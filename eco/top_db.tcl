source flow/platform.tcl
set tile_dir $::env(ECO_TILE)
set out_dir $::env(ECO_TOP)
read_db build/cgra_top/7_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# NEW TILE ABSTRACT
# The ECO'd tile's LEF comes in as a library of its own, and each tile instance takes its master in place
# of v1.0's. The pins, pin order and outline are v1.0's, so placement and wiring stand as they are.
set lib [odb::read_lef $db $tile_dir/cgra_tile.lef]
set master [$lib findMaster cgra_tile]
if {$master eq "NULL"} { error "no cgra_tile in $tile_dir/cgra_tile.lef" }
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile" || [$inst getMaster] eq $master} continue
    if {![$inst swapMaster $master]} { error "[$inst getName] does not take the new tile master" }
    incr swapped
}
if {$swapped != 16} { error "$swapped tile instances swapped, expected 16" }
write_db $out_dir/7_final.odb
puts "wrote $out_dir/7_final.odb: $swapped tiles on the new abstract"
