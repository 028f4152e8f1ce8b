# SUPPLIES OF NEW CELLS
# Buffers from repair arrive after the grid was built; tie their supply pins to the rails.
global_connect
