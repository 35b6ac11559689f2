# Setup repair on the resized placement, before it is legalized. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
