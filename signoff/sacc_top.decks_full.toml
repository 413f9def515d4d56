# The kit's main and extra rules. On the first pass's layout the extra rules
# had not ended after three hours, so every time-out is doubled.
patience = 2

[decks]
extra_rules = true
