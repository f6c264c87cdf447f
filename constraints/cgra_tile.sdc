# MODE
# Sign-off names the mode. The flow names none and leaves scan_en and test_mode free, so that shift paths
# get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode ""
}
if {$mode ni {"" func shift capture}} { error "unknown mode $mode" }

# CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
switch $mode {
    func {
        # Functional mode holds both test pins low.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode leaves scan_en and test_mode free at the slow scan clock, which they switch against,
        # so that their setup to every scan flop and clock gate is timed here.
    }
    capture {
        # Capture mode pulses the functional clock with scan_en low and test_mode high.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# PORT DRIVE AND LOAD
# Timing views are written without them, because the model's own tables carry drive and load.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

# BUDGETS
# Every port of the tile is registered inside it and faces a register in a neighbour or in the
# strip. Each side takes 40% of the period and the channel 20%, so the outside sees 60% of it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

proc tile_inputs {ports} {
    set_input_delay {*}$::outside -max $::budget [get_ports $ports]
    set_input_delay {*}$::outside -min 0 [get_ports $ports]
}

proc tile_outputs {ports} {
    set_output_delay {*}$::outside -max $::budget [get_ports $ports]
    set_output_delay {*}$::outside -min 0 [get_ports $ports]
}

# Neighbour links
tile_inputs {north_in east_in south_in west_in}
tile_inputs {north_in_valid east_in_valid south_in_valid west_in_valid}
tile_inputs {north_out_ready east_out_ready south_out_ready west_out_ready}
tile_outputs {north_out east_out south_out west_out}
tile_outputs {north_out_valid east_out_valid south_out_valid west_out_valid}
tile_outputs {north_in_ready east_in_ready south_in_ready west_in_ready}

# Column bus
tile_inputs {col_in_valid col_in_kind col_in_rows col_in_data col_out_ready}
tile_outputs {col_out_valid col_out_kind col_out_rows col_out_data col_in_ready}

# Control and status
# rst_n arrives synchronous from a register in the strip over up to 400 um of repeated wire.
tile_inputs {rst_n ctrl_start ctrl_stop}
tile_outputs {stat_busy stat_error}

# Straps
# The top ties tile_row and tile_col. They take the same budget as every other input, because
# the port limits leave no input below 60% of the period.
tile_inputs {tile_row tile_col}

# Scan
# Chains and the test pins run from tile to tile like the links.
tile_inputs {scan_en test_mode scan_in}
tile_outputs {scan_out}
if {$mode eq ""} {
    # The flow takes the setup of scan_en and test_mode over nine core cycles (10 ns, the scan clock), so
    # that repair does not size the scan-enable network for 1.111 ns. The views keep true setup arcs,
    # since write_timing_model takes them from the path delays and not from the cycle count.
    set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}
