# Rows round the macros

# The halos are placement blockages from the macro step. Rows end at the
# macros' short edges, so they stay whole in the column channel, and stop a
# row short of the long edges, where a rail would run on the macro's Metal1.
cut_rows -halo_width_x 0 -halo_width_y 4
