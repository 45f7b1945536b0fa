# laypnr options for the clock tree stage, sourced by flow/cts.tcl

# The tree builder otherwise spends skew on data paths, which would move the port registers away
# from their clock's mean arrival.
# A clock gate whose registers lie apart is copied beside each group, where the copies can be proved.
# Left to the libraries' pace, leaves aim at 84 ps at the registers and drive three pins on average,
# with a large buffer each. 180 ps at the slow corner is about 120 ps at typical, under the sign-off
# limit of 150 ps there, and the builder aims a fifth below it. Leaves of sg13g2_buf_2 and
# sg13g2_buf_4 then drive up to the fanout limit, where a leaf of sg13g2_buf_8 took 16 uW. At a
# 150 ps aim these two cells could not carry the heavier leaves, and the tree lost its balance.
set cts_tool_args [list -max_skew $cts_max_skew -clone_clock_gates -max_slew 0.18 \
  -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}]

# laypnr options for the ECO's hold repair, sourced by flow/eco.tcl
# Without -hold_missed_only the repair also pads endpoints that already meet the margin: on
# release 1.1's layout 1,216 of its 1,325 buffers served endpoints 0.10 to 0.17 ns clear.
set eco_hold_args [expr {$eco_hold_missed_only ? [list -hold_missed_only] : [list]}]
