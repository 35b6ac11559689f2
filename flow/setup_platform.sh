#!/usr/bin/env bash
set -euo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
added=RM_IHPSG13_2P_256x32_c2_bm_bist

stock=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
output=${1:?usage: setup_platform.sh OUTPUT_FOLDER}
platform=$output/ihp-sg13g2
stamp=$output/ihp-sg13g2.sha256

# VIEWS TO ADD
views=(
  "$sram/lef/$added.lef lef"
  "$sram/lib/${added}_slow_1p08V_125C.lib lib"
  "$sram/lib/${added}_typ_1p20V_25C.lib lib"
  "$sram/lib/${added}_fast_1p32V_m55C.lib lib"
  "$sram/gds/$added.gds gds"
  "$sram/cdl/$added.cdl cdl"
  "$sram/verilog/$added.v verilog"
)

# INPUT DIGEST
# The copy is redone when any input changes in content, whatever its date.
digest=$(
  {
    (cd "$stock" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
    for view in "${views[@]}"; do
      sha256sum "${view% *}"
    done
    sha256sum "$0"
  } | sha256sum | cut -d' ' -f1
)
if [[ -d $platform && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "platform up to date: $platform"
  exit 0
fi

# COPY
mkdir -p "$output"
staging=$(mktemp -d "$output/.staging.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -r "$stock" "$staging/ihp-sg13g2"
chmod -R u+w "$staging/ihp-sg13g2"

# WITHDRAWN SHAPE
find "$staging/ihp-sg13g2" -type f -name "*$withdrawn*" -print -delete
grep -rlI "$withdrawn" "$staging/ihp-sg13g2" | while read -r file; do
  echo "removing $withdrawn from $file"
  sed -i "/$withdrawn/d" "$file"
done

# TWO-PORT 256x32
for view in "${views[@]}"; do
  cp "${view% *}" "$staging/ihp-sg13g2/${view#* }/"
done

# The copy must not name the withdrawn shape anywhere, binary views included
if grep -rl "$withdrawn" "$staging/ihp-sg13g2"; then
  echo "ERROR: $withdrawn still named in the platform copy" >&2
  exit 1
fi

rm -rf "$platform"
mv "$staging/ihp-sg13g2" "$platform"
echo "$digest" > "$stamp"
echo "platform written: $platform"
