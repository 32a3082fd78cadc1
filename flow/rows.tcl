# ROWS
# The rows stop short of each macro by its keepout, and IHP needs no tap cells.
cut_rows -halo_width_x 2 -halo_width_y 2
