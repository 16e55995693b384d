# ------------------------------------------------------------------
# layout_image.tcl
# Picture of the placed layout
# ------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_RESULTS)/3_place.def

# About 1,000 pixels across the height, with cells and macros but no
# wires. The viewer runs the commands once it is up, then closes.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::layout_image_commands [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/*} visible false" \
  "save_image -resolution [expr {$height / 1000.0}] $::env(FLOW_REPORTS)/place.png"] "; "]
gui::show $::layout_image_commands false
