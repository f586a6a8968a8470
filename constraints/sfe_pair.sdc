# Two-stripe pair constraints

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
# Bound the free scan_en, timed against clk, into the stripes' ring_clk scan flops to one compute period, as the
# stripes bound their crossings. Only synthesis and layout need it, since the sign-off modes hold scan_en and
# the pair's own registers never cross between the clocks.
if {$sdc_mode eq "flow"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
    # A hold check against an unrelated clock has no meaning.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}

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
    # synchronizers of the pair and of both stripes.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Synthesis and layout leave scan_en free and hold test_mode low. Its reset bypass matters only in
    # shift mode, at 40 ns.
    set_case_analysis 0 [get_ports test_mode]
}

# Output loads
set_load 0.020 [get_ports {s*_spot_tready s*_res_tdata[*] s*_res_tvalid s*_res_tlast s*_scan_out[*]}]
set_load 0.010 [get_ports {s0_halo_w_out_* s1_halo_e_out_*}]
set_load 0.010 [get_ports {s1_ring_out_*}]

# Input drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s*_pix_* s*_spot_tdata[*] s*_spot_tvalid s*_spot_tlast s*_res_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n scan_en test_mode s*_scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s0_halo_w_in_* s1_halo_e_in_* s0_ring_in_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk}]

# Port budgets
source /opt/signoff/sdc.tcl
set compute_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# South edge: pixel, spot and result streams of both stripes, compute control and scan
set south_inputs [get_ports {s*_pix_* s*_spot_tdata[*] s*_spot_tvalid s*_spot_tlast s*_res_tready rst_n scan_en test_mode
    s*_scan_in[0] s*_scan_in[1] s*_scan_in[2] s*_scan_in[3] s*_scan_in[4] s*_scan_in[5] s*_scan_in[6]}]
set south_outputs [get_ports {s*_spot_tready s*_res_tdata[*] s*_res_tvalid s*_res_tlast
    s*_scan_out[0] s*_scan_out[1] s*_scan_out[2] s*_scan_out[3] s*_scan_out[4] s*_scan_out[5] s*_scan_out[6]}]
set_input_delay {*}$compute_clock -max 2.9 $south_inputs
set_input_delay {*}$compute_clock -min 0.0 $south_inputs
set_output_delay {*}$compute_clock -max 2.9 $south_outputs
set_output_delay {*}$compute_clock -min 0.0 $south_outputs

# South edge: ring reset and the ring scan chains
set_input_delay {*}$ring_clock -max 2.9 [get_ports {ring_rst_n s*_scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_rst_n s*_scan_in[7]}]
set_output_delay {*}$ring_clock -max 2.9 [get_ports {s*_scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {s*_scan_out[7]}]

# Outer east and west edges: halo links
set_input_delay {*}$compute_clock -max 4.0 [get_ports {s0_halo_w_in_* s1_halo_e_in_*}]
set_input_delay {*}$compute_clock -min 0.0 [get_ports {s0_halo_w_in_* s1_halo_e_in_*}]
set_output_delay {*}$compute_clock -max 4.0 [get_ports {s0_halo_w_out_* s1_halo_e_out_*}]
set_output_delay {*}$compute_clock -min 0.0 [get_ports {s0_halo_w_out_* s1_halo_e_out_*}]

# Outer east and west edges: register ring
set_input_delay {*}$ring_clock -max 18.0 [get_ports {s0_ring_in_*}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {s0_ring_in_*}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {s1_ring_out_*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {s1_ring_out_*}]
