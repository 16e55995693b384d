# ------------------------------------------------------------------
# eco_image.tcl
# Picture of the ECO's new cells on the routed layout
# ------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Cells that the start layout lacks, in the highlight colour
set start_cells {}
set handle [open $::env(ECO_START_CELLS)]
foreach name [split [read $handle] "\n"] {
  dict set start_cells $name 1
}
close $handle
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match FILLER_* $name]} {
    lappend added $inst
  }
}
puts "eco_image: [llength $added] new cells"

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::eco_image_added $added
set ::eco_image_commands [join [list \
  "gui::fit" \
  "gui::set_display_controls {Instances/Physical/*} visible false" \
  "gui::set_display_controls {Nets/*} visible false" \
  "foreach inst \$::eco_image_added { gui::highlight_inst \[\$inst getName\] 0 }" \
  "save_image -resolution [expr {$width / 1200.0}] $::env(ECO_IMAGE)"] "; "]
gui::show $::eco_image_commands false
