# ------------------------------------------------------------------
# layout_constraints.tcl
# Constraint changes for the layout flow
# ------------------------------------------------------------------

# Scan enable is freed in the layout, so that the shift paths get hold
# repair together with the functional ones.
unset_case_analysis [get_ports scan_en]

# Ports keep a wider hold margin than register paths. Hold at the
# first scan flops and the output registers came out up to 0.1 ns below
# the estimate after the tree, while register paths, repaired at the
# same margin, kept 0.14 ns or more that nothing used.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set port_margin $::env(PORT_HOLD_MARGIN)
  set clk_outside  [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
  set_input_delay  {*}$clk_outside -min -$port_margin \
    [get_ports {smp_valid smp_epoch smp_data[*] cand_valid cand_data[*] vrd_ready scan_in[*] scan_en}]
  set_output_delay {*}$clk_outside -min -$port_margin \
    [get_ports {cand_ready vrd_valid vrd_data[*] scan_out[*]}]
  set_input_delay  {*}$ring_outside -min -$port_margin [get_ports {ring_in_valid ring_in_data[*]}]
  set_output_delay {*}$ring_outside -min -$port_margin [get_ports {ring_out_valid ring_out_data[*]}]
}

# Scan enable is static in the functional mode, where sign-off holds it
# by case analysis, and shift times it at 40 ns. Its functional setup
# budget is left out of the layout: at 6.25 ns it made the scan-enable
# tree the worst path of setup repair, which grew it to 2,885 cells.
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
