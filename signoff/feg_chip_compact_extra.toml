# The kit's extra DRC rules on the compact outline, run by make signoff OUTLINE=compact after the
# main call
include = "signoff/feg_chip_compact.files.toml"

[decks]
extra_rules = true
