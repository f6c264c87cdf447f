yosys -import
source flow/platform.tcl
source flow/cell_count.tcl

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set design [design_json $level]
set synth_vts [setting SYNTH_VT LVT]

# LIBRARIES
# Kit cells are read as black boxes so that the RTL can name them (the clock gate wrapper does).
foreach lib [liberty_files $all_vts SS] { read_liberty -lib $lib }
set map_libs [liberty_files $synth_vts SS]
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
foreach vt $all_vts {
    if {$vt ni $synth_vts} { lappend dont_use_args -dont_use *_ASAP7_75t_[vt_tag $vt] }
}

# RTL
# The size parameter takes a trial value from make; the committed default stays in the RTL.
set parameters {}
if {[info exists ::env(RF_ENTRIES)] && $::env(RF_ENTRIES) ne "" && $level eq "cgra_tile"} {
    lappend parameters -G RF_ENTRIES=$::env(RF_ENTRIES)
}
set include_args {}
foreach dir [expr {[dict exists $design inc] && [dict get $design inc] ne "null" ? [dict get $design inc] : {}}] {
    lappend include_args -I $dir
}
set blackbox_args {}
foreach block $hardened_blocks {
    if {$block ne $level} { lappend blackbox_args --blackboxed-module $block }
}
read_slang -D SYNTHESIS --keep-hierarchy --top $level {*}$parameters {*}$include_args {*}$blackbox_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $level

# SYNCHRONIZERS
# The scan stitcher keeps each cgra_sync first stage directly ahead of its second stage, so it needs the
# instance paths, which flattening loses.
set sync_paths {}
foreach module [tee -q -s result.string select -list-mod =A:*] {
    if {$module eq "cgra_sync"} { error "cgra_sync has no instance path in its module name" }
    set prefix cgra_sync\$$level.
    if {[string first $prefix $module] == 0} { lappend sync_paths [string range $module [string length $prefix] end] }
}
set channel [open $out/1_synth_sync.txt w]
puts $channel [join [lsort $sync_paths] \n]
close $channel

# HIERARCHY
# The register file stays a module of its own so that its area and slack can be reported per tile.
# Every other module, clock gate wrappers included, is flattened into the level.
set regfile_modules [lsearch -all -inline -glob [tee -q -s result.string select -list-mod =A:*] {tile_regfile*}]
if {$level eq "cgra_tile" && ![llength $regfile_modules]} { error "no tile_regfile module below $level" }
foreach module $regfile_modules { setattr -mod -set keep_hierarchy 1 $module }
foreach block $hardened_blocks {
    if {$block ne $level} { catch { setattr -mod -set keep_hierarchy 1 =$block } }
}

# GENERIC SYNTHESIS
# No adder map and no generic ABC pass: the kit's FA/HA cells and the generic mapping left 8x8 multipliers slow.
# Carry chains as parallel-prefix trees: the stock $lcu map is a ripple, which put the ALU's 32-bit add at
# about 700 ps of the 1,111 ps period.
synth -top $level -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $level -flatten -noabc -run fine:
opt -purge
if {[llength $regfile_modules] == 1 && [lindex $regfile_modules 0] ne "tile_regfile"} {
    yosys rename [lindex $regfile_modules 0] tile_regfile
    chtype -map [lindex $regfile_modules 0] tile_regfile
}

# REGISTERS
# Register names are kept on the cells so that equivalence matches them and the scan stitcher can report them.
splitnets
renames -wire
dfflibmap -liberty [sequential_lib LVT SS] {*}$dont_use_args
opt -purge

# MAPPING
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# HARDENED BLOCKS
# The black box keeps its parameter's default on each instance, which a cell netlist can't carry.
foreach block $hardened_blocks {
    if {$block ne $level} { setparam -unset RF_ENTRIES t:$block }
}

# CHECKS
tee -o $out/1_synth_check.rpt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [liberty_files $all_vts SS] { lappend stat_args -liberty $lib }
tee -q -o $out/1_synth_stat.json stat -json {*}$stat_args
tee -o $out/1_synth_stat.rpt stat {*}$stat_args
report_yosys_counts $out/1_synth_stat.json $level

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
