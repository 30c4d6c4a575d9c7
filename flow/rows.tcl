# Rows round the macros

# The halos are placement blockages from the macro step. Rows stop two sites
# short of the macros' short edges, so that neither the rails nor the cells'
# own Metal1 touch a macro's Metal1 obstruction, and they stop a row short
# of the long edges, where a rail would run on the macro's Metal1.
cut_rows -halo_width_x 0.96 -halo_width_y 4
