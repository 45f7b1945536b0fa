# Standard outline of releases 1.0 and 1.1 (make signoff)
include = "signoff/feg_chip.files.toml"

# The kit's extra DRC rules run in a second call on the same build (feg_chip_extra.toml), since
# this call alone takes the machine's memory near its end.
[decks]
extra_rules = false
