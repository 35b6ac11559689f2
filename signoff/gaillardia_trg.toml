include = "signoff/gaillardia_trg.limits.toml"
design = "designs/gaillardia_trg.json"
patience = 4

[files]
synth = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/1_2_yosys.v"
odb = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.odb"
gds = "build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "gaillardia_band"
lef = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/gaillardia_band.lef"
gds = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/6_final.gds"
lib = { slow = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/gaillardia_band_slow.lib", typical = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/gaillardia_band_typ.lib", fast = "build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/gaillardia_band_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gaillardia_trg.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/gaillardia_trg.scan_shift.sdc"]

# PORT BUDGETS
# Scan shift keeps the functional budgets
[[timing.port]]
name = ["band*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_*", "trig_*"]
modes = ["scan_shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rd_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["p*"]
modes = ["scan_shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous outside pins, each released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.ack", "u_reset.sample_ready"]
reason = "request and acknowledge levels of the APB handshake, and the sample domain's last reset stage as its ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata", "u_regs.read_data"]
reason = "held while the request is up, and taken only once the synchronized request or acknowledge has changed"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]",
         "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
         "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the slave takes each access from psel alone, accesses are word-aligned, and no register is wider than 16 writable bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and chains are stitched after global placement"
