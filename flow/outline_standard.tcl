# Standard outline of releases 1.0 and 1.1, frozen with the RTL
# The south pad row sets the width, and 52% utilization of the netlist at the freeze set the die
# height, 2,842 um. Later netlists fill the same core, up to the utilization below.
set outline_die_height 2842.0
set core_utilization_max 0.56
set place_density 0.60

# South row pin edges above the core edge: a port band of about 200 um under the edge lists
set south_row_pin_edge 391.34

# Trunk buffers of clk: all three stand at the core centre, as built for releases 1.0 and 1.1,
# and the pad drives the channel wire from the north row alone.
set trunk_steps {centre centre centre}

# The tree builder's balance of the branches below the root is kept as it is.
set clock_branch_levels 0

# The ECO pads hold on every endpoint that its repair visits, as built for release 1.1.
set eco_hold_missed_only 0
