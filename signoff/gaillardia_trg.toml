include = ["signoff/gaillardia_trg.limits.toml", "signoff/gaillardia_trg.common.toml"]
design = "designs/gaillardia_trg.json"
patience = 4

[files]
synth = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/1_2_yosys.v"
odb = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
gds = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.gds"

# OUTLINE
# The top built on the derived partition: 3,398.88 x 2,124.36 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 7220446
