# Standard outline of releases 1.0 and 1.1: the files that both of its configurations judge
include = "signoff/feg_chip.common.toml"

[files]
synth = "build/synth/feg_chip.v"
def = "build/pnr/final.def"
gds = "build/gds/feg_chip.gds"
