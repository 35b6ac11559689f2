# REPAIR AFTER LEGALIZATION
# Legalization moves repair buffers off the bank column, up to half its width, so their nets are repaired
# again. Setup is repaired here too, since the reset's recovery to the far channels needs a better tree
# than repair_design builds. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

source [file join [file dirname [info script]] top_fence_sides.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
