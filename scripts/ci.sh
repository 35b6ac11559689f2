#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
band_results=build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base
top_results=build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base
checks=lock,design,bench
if [[ ${CI_MUTANTS:-no} == yes ]]; then
  checks+=,mutants
fi

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), log $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

rm -rf "$out"
mkdir -p "$out"

# FUNCTION
step band-function signoff run signoff/gaillardia_band.toml --only "$checks" --out "$out/gaillardia_band.function"
step top-function signoff run signoff/gaillardia_trg.toml --only "$checks" --out "$out/gaillardia_trg.function"

# PARTITION THROUGH GLOBAL PLACEMENT
step band-place make band-place
step band-placed-database make check-placed
step band-placed-case make check-placed-case
step band-early signoff run signoff/gaillardia_band.toml --early "$band_results/3_3_place_gp.odb" --out "$out/gaillardia_band.early"

# TOP SYNTHESIS
step top-synth make top-synth
step top-early signoff run signoff/gaillardia_trg.toml --early "$top_results/1_2_yosys.v" --out "$out/gaillardia_trg.early"

# PROJECT CHECKS
step floorplan-targets make check-floorplan
step withdrawn-shape make check-withdrawn-shape
step withdrawn-shape-case make check-withdrawn-shape-case

echo "total $SECONDS s"
if (( failed )); then
  echo "failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
