#!/usr/bin/env bash
# usage: scan_shift.sh band BAND_NETLIST OUTPUT_FOLDER
#        scan_shift.sh top TOP_NETLIST BAND_NETLIST OUTPUT_FOLDER
set -euo pipefail
usage="usage: scan_shift.sh band BAND_NETLIST OUTPUT_FOLDER | top TOP_NETLIST BAND_NETLIST OUTPUT_FOLDER"
level=${1:?$usage}
case $level in
  band)
    top=gaillardia_band
    netlists=("${2:?$usage}")
    out=${3:?$usage}
    defines=()
    ;;
  top)
    top=gaillardia_trg
    netlists=("${2:?$usage}" "${3:?$usage}")
    out=${4:?$usage}
    defines=(-DTOP)
    ;;
  *)
    echo "$usage" >&2
    exit 1
    ;;
esac
scripts=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}
lib=${PLATFORM_LIB:-build/platform/ihp-sg13g2/lib}
seed=${SEED:-1}
threads=${THREADS:-4}
result() {
  echo "SCAN SHIFT $1"
  [[ $1 == PASS ]]
}
for file in "${netlists[@]}" "$lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
  [[ -f $file ]] || { echo "FAIL: $file is missing"; result FAIL; exit 1; }
done
mkdir -p "$out"

# CELL MODELS
# Behavioural models from the library's functions, and stubs for the SRAMs, which no chain goes through
cells="$lib/sg13g2_stdcell_typ_1p20V_25C.lib"
srams="$lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v; design -reset; read_liberty -lib $srams; write_verilog -noattr -blackboxes $out/srams.v" >/dev/null 2>&1 \
  || { tail -5 "$out/models.log"; echo "FAIL: no cell models"; result FAIL; exit 1; }

# CHAIN TRACE
# The flattened netlist gives each chain's flops in order, the inversions along it and the reset stages
reads=""
for file in "${netlists[@]}"; do
  reads+="read_verilog $file; "
done
yosys -q -l "$out/flatten.log" -p "read_liberty -lib $cells $srams; $reads hierarchy -check -top $top; flatten; write_json $out/netlist.json" >/dev/null 2>&1 \
  || { tail -5 "$out/flatten.log"; echo "FAIL: the netlist does not read"; result FAIL; exit 1; }
$python "$scripts/scan_shift_chains.py" prepare "$out/netlist.json" $top "$out" "$seed" | tee "$out/prepare.log" \
  || { result FAIL; exit 1; }
parameters=$(tail -1 "$out/prepare.log")

# BUILD
# The kit's models hold state in primitives that update at once, so a zero-delay run of them loses bits behind the
# clock tree. The library's functions give flops with nonblocking updates, which Verilator runs.
start=$SECONDS
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb $parameters "${defines[@]}" \
  -Mdir "$out/obj" -o scan_shift \
  "$scripts/scan_shift_tb.sv" "${netlists[@]}" "$out/cells.v" "$scripts/scan_shift_cells.v" "$out/srams.v" \
  >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: the netlist does not build"; result FAIL; exit 1; }
echo "Build $((SECONDS - start)) s"

# RUN
# Flops start from random values, so the flush before the length count must clear them
start=$SECONDS
"$out/obj/scan_shift" +vectors="$out/vectors.mem" +verilator+rand+reset+2 +verilator+seed+"$seed" >"$out/run.log" 2>&1 || true
echo "Run $((SECONDS - start)) s"
grep -m 5 '^UNSTEADY' "$out/run.log" || true
grep -m 10 '^MISMATCH' "$out/run.log" || true
if $python "$scripts/scan_shift_chains.py" evaluate "$out" "$out/run.log"; then
  result PASS
else
  result FAIL
fi
