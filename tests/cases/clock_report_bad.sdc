# ------------------------------------------------------------------
# clock_report_bad.sdc
# Compute clock of the open SRAM clock test
# ------------------------------------------------------------------

create_clock -name clk -period 7.30 [get_ports clk]
