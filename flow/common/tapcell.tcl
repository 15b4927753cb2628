# Rows and macro keep-outs
#
# The kit has no tap or end cells. Rows are cut around each macro by its halo,
# so no cell is placed in the keep-out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
