# Frozen cells that the symmetric-MVD change removes, adds to the clock tree or moves
# Placeholder until the change is built

[frozen]
except = []
