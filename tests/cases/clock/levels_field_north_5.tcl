# One region of the table a level short of the tree, so the clock report must
# fail on that region's count at both levels of the design.
source scripts/clock_levels.tcl
set levels(field_north) 5
