include = ["signoff/gaillardia_trg.limits.toml", "signoff/gaillardia_trg.common.toml"]
design = "designs/gaillardia_trg_eco.json"
patience = 4

# The patched top's synthesis is the reference for equivalence, and the ECO stage's database is the layout
[files]
synth = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/1_2_yosys.v"
odb = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
gds = "build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base/6_final.gds"

# FROZEN
# The ECO starts from the release's routed top. It adds the patched cones' cells in free sites, removes the release
# cells that the patched cones leave without a load, and routes the nets that it touched again. Ports, pins, outline,
# placement and the clock tree stay those of the release.
[frozen]
start = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_trigger/u_queue/_626_", "u_trigger/u_queue/_627_", "u_trigger/u_queue/_628_", "u_trigger/u_queue/_629_",
  "u_trigger/u_queue/_630_", "u_trigger/u_queue/_632_", "u_trigger/u_queue/_635_", "u_trigger/u_queue/_637_",
  "u_trigger/u_queue/_887_", "u_trigger/u_queue/_888_", "u_trigger/u_queue/_889_", "u_trigger/u_queue/_890_",
  "u_trigger/u_queue/_891_", "u_trigger/u_queue/_892_", "u_trigger/u_queue/_893_", "u_trigger/u_queue/_894_",
  "u_trigger/u_queue/_895_", "u_trigger/u_queue/_896_", "u_trigger/u_queue/_897_", "u_trigger/u_queue/_924_",
]
reason = "the 20 release cells of the event queue's write pointer, overflow and entry-enable logic that drive nothing once the patched cones take those endpoints; the stage removes them as dead logic (FLW-0068)"

# ECO GOALS
# The edit list holds 270 cells (the patched cones less the logic that the release already has, gate for gate); the
# stage may add fanout buffers, hold delay cells or antenna diodes to them, up to 10% more. Only cells of the release
# cones (34) may go, and no release cell is resized or moved. The stage routes 424 nets again (every net of a new
# cell and every release net that lost a pin), and detailed routing may rewire up to as many neighbours.
[[goal]]
figure = "cells_added"
max = 297

[[goal]]
figure = "cells_removed"
max = 34

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 848
