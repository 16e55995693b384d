# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the verifier
# ------------------------------------------------------------------

# ==================================================================
# Speed grade
# ==================================================================

# One layout serves two speed grades (specification, section 20). GRADE
# names the grade in MHz, 160 or 137: a Tcl variable where the reader
# sets one (the sign-off configurations do), else the environment's (the
# Makefile exports it). The compute period and the port budgets come
# from the grade. The budgets keep the block's shares of the period:
# 39.7% for samples, 45.2% for candidates and 50% for verdicts, rounded
# up. The crossings and the reset are bounded to one compute period.
if {[info exists GRADE]} {
  set grade $GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "func.sdc: GRADE is not set: 160 or 137"
}

#                period  samples  candidates  verdicts
set grades {
  160           {6.25    2.483    2.826       3.125}
  137           {7.30    2.90     3.30        3.65}
}
if {![dict exists $grades $grade]} {
  error "func.sdc: unknown grade $grade: 160 or 137"
}
lassign [dict get $grades $grade] clk_period sample_budget candidate_budget verdict_budget

# ==================================================================
# Clocks
# ==================================================================

set ring_period 50.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==================================================================
# Derates and design rules
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==================================================================
# Test controls
# ==================================================================

# Test mode is static in operation and selects ring_clk at the clock mux
set_case_analysis 0 [get_ports test_mode]

# Scan enable is static in operation, so the scan multiplexers pass D
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Compute interfaces (clk)
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sample_inputs    [get_ports {smp_valid smp_epoch smp_data[*]}]
set candidate_inputs [get_ports {cand_valid cand_data[*]}]
set verdict_outputs  [get_ports {vrd_valid vrd_data[*]}]

set_input_delay  {*}$outside -max $sample_budget $sample_inputs
set_input_delay  {*}$outside -min 0.00 $sample_inputs

set_input_delay  {*}$outside -max $candidate_budget $candidate_inputs
set_input_delay  {*}$outside -min 0.00 $candidate_inputs
set_output_delay {*}$outside -max $candidate_budget [get_ports cand_ready]
set_output_delay {*}$outside -min 0.00 [get_ports cand_ready]

set_output_delay {*}$outside -max $verdict_budget $verdict_outputs
set_output_delay {*}$outside -min 0.00 $verdict_outputs
set_input_delay  {*}$outside -max $verdict_budget [get_ports vrd_ready]
set_input_delay  {*}$outside -min 0.00 [get_ports vrd_ready]

# ==================================================================
# Scan ports (clk)
# ==================================================================

set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -min 0.00 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# ==================================================================
# Register ring (ring_clk)
# ==================================================================

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0.00 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.00 [get_ports {ring_out_valid ring_out_data[*]}]

# ==================================================================
# Clock crossings
# ==================================================================

# Crossings are four-phase handshakes through two-flop synchronizers, so data need only settle within a compute period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings are four-phase handshakes through two-flop synchronizers, so data need only settle within a compute period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between asynchronous clocks, since the synchronizers resolve the sampling
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between asynchronous clocks, since the synchronizers resolve the sampling
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ==================================================================
# Resets
# ==================================================================

set_input_delay {*}$outside      -max [expr {0.40 * $clk_period}]  [get_ports rst_n]
set_input_delay {*}$outside      -min 0.00 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.00 [get_ports ring_rst_n]

# Asynchronous reset into its two-stage synchronizer, bounded to one compute period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Asynchronous reset, so it has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# Asynchronous ring reset into its two-stage synchronizer, bounded to one ring period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Asynchronous ring reset, so it has no hold relation to any clock
set_false_path -hold -from [get_ports ring_rst_n]
