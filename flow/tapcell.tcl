# Rows cut around the macros, with their keep-out. The kit needs no taps.
cut_rows -halo_width_x 10 -halo_width_y 10
