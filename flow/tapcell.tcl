# ------------------------------------------------------------------
# tapcell.tcl
# Row cutting around the macros
# ------------------------------------------------------------------

# The kit needs no well taps. Rows end a halo away from every macro,
# which keeps the channels around the SRAMs free of cells.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
