# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the verifier
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]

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

# Test mode selects clk at the ring clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free on purpose, so that both the scan paths and the
# functional D paths (ring to compute included) are timed on clk.

# ==================================================================
# Scan ports (clk)
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -min 0.00 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# ==================================================================
# Functional ports (clk)
# ==================================================================

set functional_inputs [get_ports {smp_valid smp_epoch smp_data[*] cand_valid cand_data[*] vrd_ready ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {cand_ready vrd_valid vrd_data[*] ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $functional_inputs
set_input_delay  {*}$outside -min 0.00 $functional_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $functional_outputs
set_output_delay {*}$outside -min 0.00 $functional_outputs

# ==================================================================
# Resets
# ==================================================================

set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$outside -min 0.00 [get_ports {rst_n ring_rst_n}]

# Asynchronous reset, which reaches every compute register through the test bypass, bounded to one shift period
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# Asynchronous reset, so it has no hold relation to the shift clock
set_false_path -hold -from [get_ports rst_n]
# Asynchronous ring reset, which reaches every ring register through the test bypass, bounded to one shift period
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ring_rst_n]
# Asynchronous ring reset, so it has no hold relation to the shift clock
set_false_path -hold -from [get_ports ring_rst_n]
