# Broken level case settings of the speed grade

export PLACE_DENSITY = 0.65
