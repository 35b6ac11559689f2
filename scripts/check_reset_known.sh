#!/usr/bin/env bash
# usage: REVISION_SOURCE=REGISTER_FILE check_reset_known.sh TOP_NETLIST BAND_NETLIST [OUTPUT_FOLDER]
set -euo pipefail
top=${1:?usage: check_reset_known.sh TOP_NETLIST BAND_NETLIST [OUTPUT_FOLDER]}
band=${2:?usage: check_reset_known.sh TOP_NETLIST BAND_NETLIST [OUTPUT_FOLDER]}
out=${3:-build/reset_known}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# EXPECTED ID
# From the register file that the top was built from, so an ECO's netlist is read against its patched source
source=${REVISION_SOURCE:?REVISION_SOURCE names no register file}
identification=$(sed -n "s/.*IDENTIFICATION *= *28'h\([0-9a-fA-F_]*\);.*/\1/p" "$source" | tr -d _)
revision=$(sed -n "s/.*METAL_REVISION *= *4'h\([0-9a-fA-F]\);.*/\1/p" "$source")
if [ ${#identification} -ne 7 ] || [ ${#revision} -ne 1 ]; then
  echo "FAIL: no IDENTIFICATION and METAL_REVISION in $source"
  exit 1
fi

# BUILD
# Timing checks and path delays of the kit's models are left out: this is a zero-delay four-state run
iverilog -g2012 -gno-specify -o "$out/reset_known.vvp" -s reset_known_tb \
  scripts/reset_known_tb.v "$top" "$band" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: the netlists do not build"; exit 1; }

# RUN
vvp -n "$out/reset_known.vvp" "+expected_id=$identification$revision" >"$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^RESET KNOWN PASS$' "$out/run.log"
