source flow/platform.tcl
source flow/cell_count.tcl

# Half of the tile's logic cells move to their SLVT twins, which breaks the 28% cap.
read_db [setting TILE_BUILD build/cgra_tile]/7_final.odb
set db [ord::get_db]
set swapped 0
set logic [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[cell_class [[$inst getMaster] getName]] eq "logic" ? $inst : [continue]}
}] *]
set goal [expr {[llength $logic] / 2}]
foreach inst $logic {
    if {$swapped >= $goal} break
    regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
    set master [$db findMaster $twin]
    if {$master eq "NULL" || $twin eq [[$inst getMaster] getName]} continue
    $inst swapMaster $master
    incr swapped
}
puts "swapped $swapped of [llength $logic] logic cells to SLVT"
write_db $::env(FAULT_DB)
