# Compact outline of release 1.2: the same width and netlist, a die at most 2,500 um high
# With the port band 108 um deep under the edge lists, the macro rows need a core of
# 300 + 480 + 191.34 um; 2,500 um leaves 451 rows (1,704.78 um), 63.7% used after the
# floorplan, on purpose above the standard outline's 52%.
set outline_die_height 2500.0
set core_utilization_max 0.66
set place_density 0.70

# South row pin edges above the core edge: the standard outline's port band was a third used,
# and the spine takes the room
set south_row_pin_edge 300.0

# Trunk buffers of clk along the wire they drive, in um below the mouth of the channel between
# the hash banks, the last one at the core centre
set trunk_steps {12.0 330.0 650.0}

# Branches below the clk root balanced by their mean arrival, down to the second level of
# buffers (flow/cts.tcl)
set clock_branch_levels 2

# The ECO puts hold buffers only on endpoints under the margin.
set eco_hold_missed_only 1
