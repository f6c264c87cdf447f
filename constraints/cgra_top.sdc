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

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
set event_period [expr {$mode eq "shift" ? 10000.0 : 5000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ev_clk -period $event_period [get_ports ev_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ev_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ev_clk}]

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
        # so that their setup to every scan flop, clock gate and reset mux is timed here. The tester holds
        # both resets released while it shifts and while it moves the test pins, so they are held high.
        set_case_analysis 1 [get_ports rst_n]
        set_case_analysis 1 [get_ports ev_rst_n]
    }
    capture {
        # Capture mode pulses the functional clocks with scan_en low and test_mode high.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# PORT DRIVE AND LOAD
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set event [at_mean_arrival ev_clk]

# SCRATCHPAD ON CLK
set scratchpad_inputs [get_ports {sp_rd_req_ready sp_rd_valid sp_rd_data sp_wr_ready}]
set scratchpad_outputs [get_ports {sp_rd_req_valid sp_rd_req_addr sp_rd_ready sp_wr_valid sp_wr_addr sp_wr_data}]
set_input_delay {*}$core -max 720 $scratchpad_inputs
set_input_delay {*}$core -min 0 $scratchpad_inputs
set_output_delay {*}$core -max 720 $scratchpad_outputs
set_output_delay {*}$core -min 0 $scratchpad_outputs

# EVENT PORT ON EV_CLK
set_input_delay {*}$event -max 2500 [get_ports event_start]
set_input_delay {*}$event -min 0 [get_ports event_start]
set_output_delay {*}$event -max 2500 [get_ports {event_done event_error}]
set_output_delay {*}$event -min 0 [get_ports {event_done event_error}]

# SCAN AND TEST PINS ON CLK
# Chains shift at 100 MHz with 3 ns on each side, and scan_en and test_mode take the tester's 3 ns
# too. In the other modes the scan pins only reach scan inputs, a fifth of the period on each side
# stands for their hold and the views, and their setup is cut below. Chain 0 ends in the event-clock
# flops, so scan_out[0] is timed on ev_clk.
set scan_delay [expr {$mode eq "shift" ? 3000.0 : 0.2 * $core_period}]
set core_scan_outputs {}
for {set chain 1} {$chain < 32} {incr chain} { lappend core_scan_outputs [get_ports "scan_out\[$chain\]"] }
set_input_delay {*}$core -max $scan_delay [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$event -max $scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$event -min 0 [get_ports {scan_out[0]}]
# scan_en and test_mode fan out to all sixteen tiles, which take them at 60% of the period.
set_input_delay {*}$core -max $scan_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
if {$mode eq ""} {
    # The flow takes the setup of scan_en and test_mode over nine core cycles (10 ns, the scan clock), so
    # that repair does not size the scan-enable network and the reset muxes for 1.111 ns. The views keep
    # true setup arcs, since write_timing_model takes them from the path delays and not from the cycle count.
    set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
    # Their paths into event-clock flops fall under the crossing bound below, which outranks a cycle
    # count, so they get the same nine core cycles as a bound of their own.
    set_max_delay -ignore_clock_latency [expr {9 * $core_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks ev_clk]
}

# SCAN PATHS OUTSIDE SHIFT
# With scan_en held low in func and capture, no scan flop or tile takes its scan input and scan_out
# carries no data, so the chains' setup is cut there and timed in shift mode alone. Their hold stays.
# The flow times them over nine core cycles, like scan_en. The event-clock flops at the end of chain 0
# keep the crossing bound, so only clk registers are listed.
set scan_stages [get_pins -quiet -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == SI"]
if {[llength $scan_stages]} {
    # Flat timing reads the tiles as modules, whose own SI pins are listed above.
    set scan_tiles {}
    foreach scan_tile [get_cells -quiet -filter "ref_name == cgra_tile"] {
        if {![get_property $scan_tile is_hierarchical]} { lappend scan_tiles $scan_tile }
    }
    if {[llength $scan_tiles]} {
        set scan_stages [concat $scan_stages [get_pins -of_objects $scan_tiles -filter "direction == input && lib_pin_name =~ scan_in*"]]
    }
    if {$mode eq ""} {
        # Scan inputs take the scan clock's 10 ns in the flow.
        set_multicycle_path -setup 9 -to $scan_stages
        # Their hold stays at the launch edge.
        set_multicycle_path -hold 8 -to $scan_stages
        # The scan outputs take 10 ns too.
        set_multicycle_path -setup 9 -to $core_scan_outputs
        # Their hold stays at the launch edge.
        set_multicycle_path -hold 8 -to $core_scan_outputs
    } elseif {$mode ne "shift"} {
        # scan_in reaches only scan inputs, and none is taken while scan_en is low.
        set_false_path -setup -from [get_ports scan_in]
        # scan_out is read only while the chains shift.
        set_false_path -setup -to $core_scan_outputs
        # The hand-off SDC views name ports alone, which the SoC's model has, so they keep the two cuts
        # above and leave this one out.
        if {![info exists ::hand_off_sdc] || !$::hand_off_sdc} {
            # No scan input is taken while scan_en is low.
            set_false_path -setup -to $scan_stages
        }
    }
}

# ASYNCHRONOUS RESETS
# rst_n and ev_rst_n are asynchronous at the pins and enter through cgra_sync, so they are bounded
# to one core period and carry no hold check. The zero input delays only give the timer a start for
# the bound. In shift and capture mode test_mode takes the pins around the synchronizers, and the
# tester changes them only while the clocks are stopped.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ev_clk [get_ports ev_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n ev_rst_n}]
set_false_path -hold -from [get_ports {rst_n ev_rst_n}]

# CLOCK CROSSINGS
# clk and ev_clk are asynchronous and every crossing enters a cgra_sync handshake. Each direction is
# bounded to one core period so that the handshake's latency holds, and has no hold check.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ev_clk]
    set_max_delay -ignore_clock_latency 1111 -from [get_clocks ev_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ev_clk]
    set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks clk]
} else {
    # In shift mode the tester drives both pins from one scan clock, so paths across are timed as
    # synchronous, setup and hold. That covers chain 0's step from its lockup latch into the
    # event-clock flops. No chain steps from an event-clock flop into a clk flop, so every path that
    # way is a functional crossing into cgra_sync, live only while scan_en is low, and its hold check
    # is cut.
    set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks clk]
}
