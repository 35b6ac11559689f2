include = ["signoff/gaillardia_trg.limits.toml", "signoff/gaillardia_trg.common.toml"]
design = "designs/gaillardia_trg.json"
patience = 4

[files]
synth = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/1_2_yosys.v"
odb = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
gds = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.gds"

