# Compact outline of release 1.2: the same netlist in a die of the same width and at most 2,500 um
# high, with the files that both of its configurations judge
include = "signoff/feg_chip.common.toml"

[files]
synth = "build/synth/feg_chip.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/gds/feg_chip.gds"

# 3,450 x 2,500 um at most
[[goal]]
figure = "die_area_um2"
max = 8625000
