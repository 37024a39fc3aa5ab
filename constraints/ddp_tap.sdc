# ddp_tap, modes func and shift (SIGNOFF_MODE); the layout flow, which sets no mode, reads it as mode flow

if {[info exists ::SIGNOFF_MODE]} {
    set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set signoff_mode $::env(SIGNOFF_MODE)
} else {
    set signoff_mode flow
}
if {$signoff_mode ni {func shift flow}} {
    error "ddp_tap.sdc: no mode $signoff_mode"
}

# Speed grade: the core clock's period in ns, 8.0 (125 MHz, releases 1.0 to 2.0) unless CLK_PERIOD_NS names
# another, as a Tcl variable (sign-off's mode vars) or in the environment (synthesis and the layout flow)
if {[info exists ::CLK_PERIOD_NS]} {
    set clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
} else {
    set clk_period 8.0
}
if {$clk_period ni {8.0 6.667}} {
    error "ddp_tap.sdc: no speed grade of $clk_period ns"
}

# Clocks
if {$signoff_mode eq "shift"} {
    set core_clock scan_clk
    set core_period 40.0
} else {
    set core_clock clk
    set core_period $clk_period
}
create_clock -name $core_clock -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Timing views are written with TIMING_VIEW set. They keep the chain inputs' arcs, which the top times in shift
# mode, and carry no port driver, which would be counted into every arc and then again by the top's wiring.
set timing_view [info exists ::env(TIMING_VIEW)]

# Test controls
if {$signoff_mode eq "func"} {
    # Functional operation: scan shift off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {!$timing_view} {
        # The chain inputs are held low outside test, so the first scan stage of each chain sees a constant
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
} elseif {$signoff_mode eq "shift"} {
    # Scan shift: clock gates forced on
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The layout flow leaves the test controls free, so that the shift paths get their hold repair at the
    # functional period too. Both controls are static in each mode of operation.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# The top puts a buffer beside every signal pin and keeps its nets within 0.5 ns of slew, so each input is
# taken as a buf_2 whose input turns that slowly.
if {!$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X -input_transition_rise 0.5 -input_transition_fall 0.5 [all_inputs]
}
set_load 0.015 [all_outputs]

# Port budgets of each speed grade (doc/budgets.rst): the top's share of the cycle on the pixel, score and reset
# paths. The 6.667 ns budgets split the slack that flat timing of release 2.0 left on each path between the levels.
if {$clk_period == 8.0} {
    set tap_budget 5.0
    set score_budget 5.0
    set reset_budget 3.5
} else {
    set tap_budget 3.6
    set score_budget 3.2
    set reset_budget 2.8
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival ring_clk]

# Pixels from the distribution registers
set_input_delay {*}$core_outside -max $tap_budget [get_ports {tap_data[*] tap_valid tap_sol tap_ctrl[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {tap_data[*] tap_valid tap_sol tap_ctrl[*]}]

# Scores to the return registers
set_output_delay {*}$core_outside -max $score_budget [get_ports {score_data[*] score_valid score_sol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {score_data[*] score_valid score_sol}]

# Resets from the top's reset stages, timed as synchronous (recovery and removal)
set_input_delay {*}$core_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 24.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Register ring
set_input_delay {*}$ring_outside -max 24.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 24.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains
set_output_delay {*}$core_outside -max 16.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]
if {$signoff_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_in[0] scan_in[1]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
    set_input_delay {*}$ring_outside -max 16.0 [get_ports {scan_in[2]}]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
} else {
    # The tester strobes scan_out only in shift mode, so in func mode the last register of each chain has no
    # setup requirement towards it. The hold check stays.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
if {$signoff_mode eq "flow"} {
    # Chain inputs for hold repair in the flow; their setup is the shift mode's
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Crossing from ring_clk
# clk and ring_clk are asynchronous. The only paths between them carry the shadow BASE and SHIFT, which are held
# on ring_clk while a commit is pending and through a ring reset, and copied into the core only on the apply flag
# of tap_ctrl, which the top raises from its synchronised commit request. Bounding them to one core period keeps the copy settled
# within the cycle it is taken.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks $core_clock]
# No hold requirement between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_clock]
