include = "signoff/gaillardia_band.limits.toml"
design = "designs/gaillardia_band.json"

[files]
synth = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/1_2_yosys.v"
odb = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/6_final.odb"
gds = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested in place by the top's bench, which holds the acquisition banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# OUTLINE
# The derived outline of scripts/derive_outline.tcl: 1,971.84 x 506.52 um, 52.0% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 998777

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gaillardia_band.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/gaillardia_band.scan_shift.sdc"]

# PORT BUDGETS
# The partition's own share of the top's budgets: its band pins see the top's 3.5 ns and its wire
[[timing.port]]
name = ["band_valid", "band_data"]
input_ns = [0.0, 3.8]

# The top's 10 ns scan budget and its wire
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["scan_shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and chains are stitched after global placement"
