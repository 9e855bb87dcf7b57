# Tile constraints with the issue outputs unconstrained

# Drop both output delays of the issue port group
/\$issue$/d
