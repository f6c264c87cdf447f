# tclsh tests/scan_shift.tcl LEVEL [TILE_NETLIST [TOP_NETLIST]]
# The netlists default to TILE_BUILD and TOP_BUILD, and the work goes under CHECKS_DIR.
lassign $argv level tile_netlist top_netlist
source flow/platform.tcl
if {$tile_netlist eq ""} { set tile_netlist [setting TILE_BUILD build/cgra_tile]/7_final.v }
if {$top_netlist eq ""} { set top_netlist [setting TOP_BUILD build/cgra_top]/7_final.v }
set checks [setting CHECKS_DIR build]
set work $checks/$level/scan_shift
file mkdir $work

# CELL MODELS
set models $checks/cell_models.v
if {![file exists $models] || [file mtime $models] < [file mtime flow/cell_models.tcl]} {
    exec env MODELS=$models yosys -q -c flow/cell_models.tcl >@ stdout 2>@ stderr
}

# SCAN FLOPS IN THE NETLIST
proc scan_flops {path} {
    set channel [open $path]
    set count [regexp -all -line {^\s*SDFH\w+\s} [read $channel]]
    close $channel
    return $count
}

set tile_flops [scan_flops $tile_netlist]
if {$level eq "cgra_tile"} {
    set netlists [list $tile_netlist]
    set flops $tile_flops
    set defines {}
    set limit 600
} else {
    set netlists [list $tile_netlist $top_netlist]
    set flops [expr {[scan_flops $top_netlist] + 16 * $tile_flops}]
    set defines {-DTOP}
    set limit 4096
}
if {$tile_flops == 0} { error "no scan flops in $tile_netlist" }
puts "$level: $flops scan flops in the netlist"

# BUILD AND RUN
# Verilator warns about the netlist's unconnected outputs and the models' style; none of it bears on shifting.
exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb {*}$defines -Mdir $work -o scan_shift \
    $models tests/cases/clock_gate_cells.v {*}$netlists tests/scan_shift_tb.sv >& $work/build.log
set failed [catch {exec $work/scan_shift +flops=$flops +limit=$limit 2>@1} output]
puts $output
if {$failed || ![regexp {SCAN SHIFT PASS} $output]} { exit 1 }
