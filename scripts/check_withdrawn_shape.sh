#!/usr/bin/env bash
set -uo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

if (( $# == 0 )); then
  echo "usage: check_withdrawn_shape.sh FOLDER..." >&2
  exit 2
fi

checked=0
named=0
for folder in "$@"; do
  if [[ ! -d $folder ]]; then
    echo "FAIL: no folder $folder" >&2
    exit 2
  fi
  while IFS= read -r -d '' file; do
    checked=$((checked + 1))
    grep -a -q -F "$withdrawn" "$file"
    status=$?
    if (( status == 0 )); then
      echo "FAIL: $file names $withdrawn"
      named=$((named + 1))
    elif (( status != 1 )); then
      echo "FAIL: cannot read $file" >&2
      exit 2
    fi
  done < <(find "$folder" -type f \( -name '*.v' -o -name '*.def' -o -name '*.odb' \) -print0)
done

# An empty search proves nothing
if (( checked == 0 )); then
  echo "FAIL: no netlist, DEF or database under $*" >&2
  exit 2
fi

if (( named > 0 )); then
  echo "FAIL: $named of $checked files name $withdrawn"
  exit 1
fi
echo "PASS: none of $checked netlists, DEFs and databases names $withdrawn"
