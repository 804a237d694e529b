# MACRO KEEP-OUTS
# No rows within the halo of an SRAM, which leaves room for its pin escapes and supply straps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
