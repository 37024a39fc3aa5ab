# Rows cut around the macros

# IHP needs no well taps. The halo keeps the first row clear of the SRAM pin edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
