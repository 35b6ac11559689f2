#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
band_results=build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base
top_results=build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base
# Coverage joins the function checks at RTL freeze, and a failing coverage check fails its lane
checks=lock,design,bench,coverage
if [[ ${CI_MUTANTS:-no} == yes ]]; then
  checks+=,mutants
fi

# Each step leaves its log and a result line, so that lanes can run side by side
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/results/$name"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $log" | tee "$out/results/$name"
  fi
}

rm -rf "$out"
mkdir -p "$out/results"

# FUNCTION
# The bench builds take most of the time, so each level has its own lane
step band-function signoff run signoff/gaillardia_band.toml --only "$checks" --out "$out/gaillardia_band.function" &
step top-function signoff run signoff/gaillardia_trg.toml --only "$checks" --out "$out/gaillardia_trg.function" &

# An ECO's patched RTL and bench, in the copy that make eco-source writes, once eco/ holds a patch
eco_function() {
  make eco-source && signoff run signoff/gaillardia_trg_eco.toml --only "$checks" --out "$out/gaillardia_trg_eco.function"
}
eco_steps=()
if compgen -G "eco/*.patch" >/dev/null; then
  eco_steps=(eco-function)
  step eco-function eco_function &
fi

# PARTITION THROUGH GLOBAL PLACEMENT
# The top's synthesis reads the partition's views from its placed database
(
  step band-place make band-place
  step band-placed-database make check-placed
  step band-placed-case make check-placed-case
  step band-early signoff run signoff/gaillardia_band.toml --early "$band_results/3_3_place_gp.odb" --out "$out/gaillardia_band.early"

  # TOP SYNTHESIS
  step top-synth make top-synth
  step top-early signoff run signoff/gaillardia_trg.toml --early "$top_results/1_2_yosys.v" --out "$out/gaillardia_trg.early"

  # FLOORPLAN AND SCAN TARGETS
  # The top's outline follows the partition's abstract, which its synthesis writes
  step floorplan-targets make check-floorplan
  step floorplan-targets-case make check-floorplan-case

  # WITHDRAWN SHAPE
  step withdrawn-shape make check-withdrawn-shape
  step withdrawn-shape-case make check-withdrawn-shape-case
) &

wait

# SUMMARY
steps=(band-function top-function "${eco_steps[@]}" band-place band-placed-database band-placed-case band-early top-synth top-early
  floorplan-targets floorplan-targets-case withdrawn-shape withdrawn-shape-case)
passed=0
failed=0
echo
for name in "${steps[@]}"; do
  if [[ -f $out/results/$name ]] && grep -q '^PASS' "$out/results/$name"; then
    passed=$((passed + 1))
    cat "$out/results/$name"
  else
    failed=$((failed + 1))
    if [[ -f $out/results/$name ]]; then
      cat "$out/results/$name"
    else
      echo "FAIL $name: no result"
    fi
    if [[ -f $out/$name.log ]]; then
      tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
  fi
done
echo "total $SECONDS s"
echo "$passed passed, $failed failed"
(( failed == 0 ))
