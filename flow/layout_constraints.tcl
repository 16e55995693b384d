# ------------------------------------------------------------------
# layout_constraints.tcl
# Constraint changes for the layout flow
# ------------------------------------------------------------------

# Scan enable is freed in the layout, so that the shift paths get hold
# repair together with the functional ones.
unset_case_analysis [get_ports scan_en]
