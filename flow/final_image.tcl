# ------------------------------------------------------------------
# final_image.tcl
# Picture of the routed layout
# ------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_RESULTS)/6_final.def

# About 1,200 pixels across the width, with wires, cells, macros and
# pins. Fill cells and the supply grid are left out, so that the
# floorplan stays readable at this size.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::final_image_commands [join [list \
  "gui::fit" \
  "gui::set_display_controls {Instances/Physical/*} visible false" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "save_image -resolution [expr {$width / 1200.0}] $::env(LAYOUT_IMAGE)"] "; "]
gui::show $::final_image_commands false
