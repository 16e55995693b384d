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

# Spare clusters and the revision cells, in two highlight colours, on
# the layout and on a second picture of the macros and these alone
set ::final_image_spares {}
set ::final_image_revision {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "$::env(SPARE_PREFIX)_*" $name]} {
    lappend ::final_image_spares $name
  } elseif {[string match $::env(REVISION_TIE_CELLS) $name] || [string match revision_alt_* $name]} {
    lappend ::final_image_revision $name
  }
}
puts "final_image: [llength $::final_image_spares] spare cells, [llength $::final_image_revision] revision cells"

# About 1,200 pixels across the width, with wires, cells, macros and
# pins. Fill cells and the supply grid are left out, so that the
# floorplan stays readable at this size.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::final_image_commands [join [list \
  "gui::fit" \
  "gui::set_display_controls {Instances/Physical/*} visible false" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "foreach name \$::final_image_spares { gui::highlight_inst \$name 0 }" \
  "foreach name \$::final_image_revision { gui::highlight_inst \$name 1 }" \
  "save_image -resolution [expr {$width / 1200.0}] $::env(LAYOUT_IMAGE)" \
  "gui::set_display_controls {Nets/*} visible false" \
  "gui::set_display_controls {Instances/StdCells/*} visible false" \
  "save_image -resolution [expr {$width / 1200.0}] $::env(SPARES_IMAGE)"] "; "]
gui::show $::final_image_commands false
