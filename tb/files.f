// ------------------------------------------------------------------
// files.f
// Sources of the top-level testbench, from the project root
// ------------------------------------------------------------------
-f rtl/files.f
tb/ring_register_pkg.sv
tb/ring_monitor.sv
tb/sprt_verifier_tb.sv
tb/gate_windows.sv
tb/crossing_holds.sv
