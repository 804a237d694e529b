# No rows in the lane column or its channels, and a narrow halo on the
# logic side of every macro
cut_rows -halo_width_x 5.0 -halo_width_y 20.0
