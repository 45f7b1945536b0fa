# Compact outline of release 1.2 (make signoff OUTLINE=compact)
include = "signoff/feg_chip_compact.files.toml"

# The kit's extra DRC rules run in a second call (feg_chip_compact_extra.toml), as for the
# standard outline.
[decks]
extra_rules = false
