# laypnr options for the clock tree stage, sourced by flow/cts.tcl

# The tree builder otherwise spends skew on data paths, which would move the port registers away
# from their clock's mean arrival.
# A clock gate whose registers lie apart is copied beside each group, where the copies can be proved.
set cts_tool_args [list -max_skew $cts_max_skew -clone_clock_gates]
