# Rows round the macros

# The halos are placement blockages from the macro step, and rows stop eight
# sites short of a macro's short edges and a row short of its long edges as
# well. At two sites the cells' wells came within 0.72 um of the SRAMs' wells
# and buried layer, against 1.8 um (NW.b1), 2.2 um (NBL.d) and 3.2 um (NBL.c)
# in the kit's rules, and a rail over the long edge would run on the macro's
# Metal1.
cut_rows -halo_width_x 3.84 -halo_width_y 4
