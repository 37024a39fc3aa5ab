# ostia_ddp, modes func and shift (SIGNOFF_MODE); the layout flow, which sets no mode, reads it as mode flow

if {[info exists ::SIGNOFF_MODE]} {
    set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set signoff_mode $::env(SIGNOFF_MODE)
} else {
    set signoff_mode flow
}
if {$signoff_mode ni {func shift flow}} {
    error "ostia_ddp.sdc: no mode $signoff_mode"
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
    error "ostia_ddp.sdc: no speed grade of $clk_period ns"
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

# Test controls
if {$signoff_mode eq "func"} {
    # Functional operation: scan shift off, reset synchronisers and partition reset pins in use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The chain inputs are held low outside test, so the first scan stage of each chain sees a constant
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$signoff_mode eq "shift"} {
    # Scan shift: clock gates forced on, resets taken from the pins past their synchronisers
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The layout flow leaves the test controls free, so that the shift paths get their hold repair at the
    # functional period too. Both controls are static in each mode of operation.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Timing views are written with TIMING_VIEW set and carry no port driver, which the chip's wiring would count again.
set timing_view [info exists ::env(TIMING_VIEW)]
if {!$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Slew limit
# Each partition input is driven by a top buffer beside the pin, and the partition is closed for a buf_2 whose
# own input turns in 0.5 ns (constraints/ddp_tap.sdc). The limit keeps every top net, those into these buffers
# included, within that edge.
set_max_transition 0.5 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival ring_clk]

# Pixel taps
set_input_delay {*}$core_outside -max 3.6 [get_ports {pix_data[*] pix_valid pix_sol}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_data[*] pix_valid pix_sol}]

# Defect map
set_output_delay {*}$core_outside -max 3.2 [get_ports {map_data[*] map_valid map_sol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {map_data[*] map_valid map_sol}]

# Events
set_output_delay {*}$core_outside -max 3.2 [get_ports {ev_data[*] ev_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ev_data[*] ev_valid}]
set_input_delay {*}$core_outside -max 4.0 [get_ports ev_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ev_ready]

# Register ring
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains
set core_scan_in {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12] scan_in[13]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[13]}
set ring_scan_in {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[14]}
set ring_scan_out {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[14]}
set_output_delay {*}$core_outside -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$ring_outside -max 10.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_out]
if {$signoff_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 10.0 [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
    set_input_delay {*}$ring_outside -max 10.0 [get_ports $ring_scan_in]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
} else {
    # The tester strobes scan_out only in shift mode, so in func mode the last register of each chain has no
    # setup requirement towards it. The hold check stays.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
if {$signoff_mode eq "flow"} {
    # Chain inputs for hold repair in the flow; their setup is the shift mode's
    set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Asynchronous resets
# In func mode each reset reaches only the synchroniser chain of its domain (ddp_reset_sync). In shift mode it reaches every register through the test_mode bypass, while
# the tester holds it high. Its release is taken on the clock by the synchronisers, so the pin is bounded to one
# core period instead of being timed against a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset pin has no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between the core clock and ring_clk
# clk and ring_clk are asynchronous. Every path between them ends at a ddp_sync first stage (commit and snapshot
# requests and acknowledges, the ring side's started flag), or at a register that takes held data (shadow words, restart flag, status
# snapshot) only once a synchronised handshake allows it. Bounding each path to one core period keeps the held
# data settled before its qualifier leaves the synchroniser.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks ring_clk]
# The same bound towards the core clock
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks $core_clock]
# No hold requirement between asynchronous clocks
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks ring_clk]
# No hold requirement between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_clock]
