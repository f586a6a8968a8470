# Spot finder stripe constraints

# Mode selection
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
# The compute clock's functional period: the 156.25 MHz grade, or CLOCK_PERIOD where the same layout is
# timed at another grade (7.27 ns for 137.5 MHz). Shift mode runs both clock pins at the tester's 40 ns.
set func_period 6.4
if {[info exists ::env(CLOCK_PERIOD)]} {
    set func_period $::env(CLOCK_PERIOD)
}
set compute_period $func_period
if {$sdc_mode eq "shift"} {
    set compute_period 40.0
}
# Each crossing between the clocks is bounded to one functional compute period, in every mode.
set crossing_bound $func_period
set ring_period 40.0

# Compute clock
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.8 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Clock crossings
# The two clocks are asynchronous and meet only in synchronizers. Bound each crossing to one compute period,
# without clock latency, so that the first stage sees a short wire.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check between unrelated clocks has no meaning; the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Self-test port enables
# The macros' Liberty has no check on A_BIST_EN or B_BIST_EN. Each comes from a register beside its macro that
# changes only in a cycle in which the functional and self-test memory enables are both low, so one compute period
# bounds the path.
set_max_delay $func_period -from [get_clocks clk] -to [get_pins {*/A_BIST_EN */B_BIST_EN}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test control
if {$sdc_mode eq "func"} {
    # Functional mode holds scan and test control low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds scan_en high to shift the chains, and test_mode high, which bypasses the reset
    # synchronizers and holds the SRAM enables low.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Synthesis and layout leave scan_en free, so that repair sees the shift paths too, and hold test_mode
    # low: its reset bypass reaches every flop but matters only in shift mode, at 40 ns.
    set_case_analysis 0 [get_ports test_mode]
}

# Output loads
set_load 0.020 [get_ports {spot_tready res_tdata[*] res_tvalid res_tlast scan_out[*]}]
set_load 0.010 [get_ports {halo_w_out_* halo_e_out_*}]
set_load 0.010 [get_ports {ring_out_*}]

# Input drivers
# SDC_CLOCK_DRIVERS=0 leaves the clock ports undriven, for timing views of the placed block.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pix_* spot_tdata[*] spot_tvalid spot_tlast res_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {halo_w_in_* halo_e_in_* ring_in_*}]
if {![info exists ::env(SDC_CLOCK_DRIVERS)] || $::env(SDC_CLOCK_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk}]
}

# Port budgets
source /opt/signoff/sdc.tcl
set compute_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# South edge: pixel and spot streams, result stream, compute control
set south_inputs [get_ports {pix_* spot_tdata[*] spot_tvalid spot_tlast res_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set south_outputs [get_ports {spot_tready res_tdata[*] res_tvalid res_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute_clock -max 2.9 $south_inputs
set_input_delay {*}$compute_clock -min 0.0 $south_inputs
set_output_delay {*}$compute_clock -max 2.9 $south_outputs
set_output_delay {*}$compute_clock -min 0.0 $south_outputs

# South edge: ring reset and ring scan chain
set_input_delay {*}$ring_clock -max 2.9 [get_ports {ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_rst_n scan_in[7]}]
set_output_delay {*}$ring_clock -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# East and west edges: halo links
set_input_delay {*}$compute_clock -max 4.0 [get_ports {halo_w_in_* halo_e_in_*}]
set_input_delay {*}$compute_clock -min 0.0 [get_ports {halo_w_in_* halo_e_in_*}]
set_output_delay {*}$compute_clock -max 4.0 [get_ports {halo_w_out_* halo_e_out_*}]
set_output_delay {*}$compute_clock -min 0.0 [get_ports {halo_w_out_* halo_e_out_*}]

# East and west edges: register ring
set_input_delay {*}$ring_clock -max 18.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_*}]
