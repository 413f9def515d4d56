# The kit's extra rules are left out at this size, as a release run leaves
# them out over 10,000 cells.
[decks]
extra_rules = false
