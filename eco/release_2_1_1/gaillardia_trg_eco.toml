include = ["signoff/gaillardia_trg.limits.toml", "signoff/gaillardia_trg.common.toml"]
design = "designs/gaillardia_trg_eco.json"
patience = 4

# The patched top's synthesis is the reference for equivalence, and the ECO stage's database is the layout
[files]
synth = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/1_2_yosys.v"
odb = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
gds = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/6_final.gds"

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 7220446

# FROZEN
# A metal-only change on release 2.1's routed top: the same cells in the same places, fill included, and the same
# ports, pins, outline and clock tree. The ECO routes on Metal1 to Metal3 with Via1 and Via2, so every layer above
# is held to the release as it stands.
[frozen]
start = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO GOALS
# The edit list touches 15 release nets and adds 8; no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23
