# CLOCKS
# The functional core period is the grade's: 8.333 ns unless the sign-off configuration or the flow sets
# CORE_PERIOD_NS (7.5 ns for the 133 MHz grade).
if {$mode eq "func"} {
    set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.333}]
    set lane_period 10.0
} else {
    set core_period 40.0
    set lane_period 40.0
}
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_a_clk -period $lane_period [get_ports lane_a_clk]
create_clock -name lane_b_clk -period $lane_period [get_ports lane_b_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {lane_a_clk lane_b_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
if {$mode eq "func"} {
    # Scan shift is off and the reset synchronizers are in use in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop shifts, clock gates are open, the SRAMs are idle and resets come straight from their pins.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Capture mode: resets come straight from their pins, while the clock gates and SRAM enables follow the
    # function. scan_en stays live, because its fall before the capture edge is timed only here.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# LANE INTERFACES
# Center-aligned source-synchronous data, timed against the forwarded clock at its own pin in every mode.
set lane_a_inputs [get_ports {lane_a_data[*]}]
set_input_delay -clock lane_a_clk -max 8.25 $lane_a_inputs
set_input_delay -clock lane_a_clk -min 1.75 $lane_a_inputs

set lane_b_inputs [get_ports {lane_b_data[*]}]
set_input_delay -clock lane_b_clk -max 8.25 $lane_b_inputs
set_input_delay -clock lane_b_clk -min 1.75 $lane_b_inputs

# STREAM INTERFACE
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser readout_busy}]
set stream_input [get_ports m_axis_tready]
set core_outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
    set_output_delay {*}$core_outside -max 3.7 $stream_outputs
    set_input_delay {*}$core_outside -max 4.2 $stream_input
} else {
    set_output_delay {*}$core_outside -max 16.0 $stream_outputs
    set_input_delay {*}$core_outside -max 16.0 $stream_input
}
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -min 0.0 $stream_input

# RING INTERFACE
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set ring_outputs [get_ports ring_out]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# BOUNDS
# One bound serves both grades, because it must stay below the 7.5 ns core period of the faster one.
set max_delay 7.0

# SCAN INTERFACE
# The last three chains shift on lane_a_clk, lane_b_clk and ring_clk, and all before them on core_clk.
set scan_inputs [get_ports {scan_in[*]}]
set core_chains [expr {[llength $scan_inputs] - 3}]
set chain_clocks [concat [lrepeat $core_chains core_clk] lane_a_clk lane_b_clk ring_clk]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode in {shift capture}} {
    set chain 0
    foreach clock $chain_clocks {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
        incr chain
    }
    if {$mode eq "shift"} {
        set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_en test_mode}]
        set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
    } else {
        # scan_en reaches the SE, SCE and SRAM enable pins of all four domains, and the tester changes it only
        # while every clock is stopped for a 40 ns period, so it is bounded like the reset pins.
        set_max_delay $max_delay -ignore_clock_latency -from [get_ports scan_en]
        set_false_path -hold -from [get_ports scan_en]
    }
} else {
    # The tester holds the scan ports still in functional mode, so they get a bound in place of a budget.
    set_max_delay $max_delay -from $scan_inputs
    set_max_delay $max_delay -to $scan_outputs
}

# RESETS
# Every reset pin is asserted asynchronously, so its paths are bounded in length and have no hold check.
set reset_inputs [get_ports {core_rst_n lane_a_rst_n lane_b_rst_n ring_rst_n}]
set_max_delay $max_delay -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# The four clocks are asynchronous. Every crossing goes through a synchronizer, Gray code or held-data
# handshake, so each ordered pair of clocks gets a bound on the data path and no hold check.
foreach launch {core_clk lane_a_clk lane_b_clk ring_clk} {
    foreach capture {core_clk lane_a_clk lane_b_clk ring_clk} {
        if {$launch eq $capture} continue
        set_max_delay $max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
