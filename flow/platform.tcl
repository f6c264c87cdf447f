# ASAP7 KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# SETTINGS
# A script's setting from the environment, or its default.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Libraries named by Vt flavour (LVT, RVT, SLVT) and corner (SS, TT, FF)
proc vt_tag {vt} {
    return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

proc cell_gds {vt} {
    return $::platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}

proc sequential_lib {vt corner} {
    return $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc liberty_files {vts corner} {
    set files {}
    foreach vt $vts {
        lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files [sequential_lib $vt $corner]
    }
    return $files
}

# Every flavour is loaded for timing, so the clock gate (RVT in the RTL) has a view.
# Which flavours logic may take is set by dont_use below.
set all_vts {LVT RVT SLVT}

# CELLS KEPT OUT
# The fractional drives congest the pins. Flops map only to DFFHQNx1, the one flop that the scan swap
# replaces: DFFHQx4 has no scan twin and no scan flop has an asynchronous reset or a falling edge.
# Scan flops and clock gates come only from the scan swap and the RTL wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFASRHQN* DFFL* DHL* DLL*}

# SITE, TIES, TAPS
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# DESIGN SOURCES
# The block's RTL list lives in designs/LEVEL.json and the top's in design.json.
proc design_json {level} {
    package require json
    set path designs/$level.json
    if {![file exists $path]} { set path design.json }
    set channel [open $path]
    set design [json::json2dict [read $channel]]
    close $channel
    if {[dict get $design top] ne $level} { error "$path has top [dict get $design top], not $level" }
    return $design
}

# Level of each hardened block below the top
set hardened_blocks {cgra_tile}
