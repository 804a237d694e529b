# FILL
# Plain fill cells before detailed routing: the kit's decap cells break
# Metal1 spacing.
filler_placement $::env(FILL_CELLS)
check_placement
