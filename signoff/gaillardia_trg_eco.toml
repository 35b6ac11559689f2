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
