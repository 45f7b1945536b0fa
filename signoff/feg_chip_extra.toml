# The kit's extra DRC rules on the standard outline, run by make signoff after the main call
include = "signoff/feg_chip.files.toml"

[decks]
extra_rules = true
