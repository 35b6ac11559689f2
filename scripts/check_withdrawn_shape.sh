#!/usr/bin/env bash
set -uo pipefail

# Every variant of the withdrawn shape shares this prefix
withdrawn=RM_IHPSG13_1P_1024x64
here=$(cd "$(dirname "$0")" && pwd)

usage() {
  echo "usage: check_withdrawn_shape.sh FOLDER..." >&2
  echo "       check_withdrawn_shape.sh --final PLATFORM_FOLDER FILE..." >&2
  exit 2
}

if (( $# == 0 )); then
  usage
fi

# FINAL VIEWS
# Each named file is read as what it is: a netlist, DEF or list as text, a database in OpenROAD, a GDS by its cell
# names. A missing or unreadable file fails.
if [[ $1 == --final ]]; then
  (( $# >= 3 )) || usage
  platform=$2
  shift 2
  failed=0
  named=0
  read_files=0

  fail() {
    echo "FAIL: $*"
    failed=$((failed + 1))
  }

  for file in "$@"; do
    if [[ ! -s $file ]]; then
      fail "$file is missing or empty"
      continue
    fi
    case $file in
      *.odb)
        names=$(DATABASE=$file openroad -threads 1 -no_init -exit "$here/handoff_masters.tcl" 2>&1)
        summary=$(grep '^READ ' <<< "$names")
        if [[ -z $summary ]]; then
          fail "$file was not read: $(tail -n 2 <<< "$names" | tr '\n' ' ')"
          continue
        fi
        echo "read $file: ${summary#READ }"
        found=$(grep '^MASTER \|^INSTANCE ' <<< "$names" | grep -F "$withdrawn")
        ;;
      *.gds)
        names=$("${PYTHON_EXE:-python3}" - "$file" 2>&1 <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.each_cell()]
print(f"READ {len(names)} cells, top {' '.join(cell.name for cell in layout.top_cells())}")
for name in names:
    print(f"CELL {name}")
EOF
        )
        summary=$(grep '^READ ' <<< "$names")
        if [[ -z $summary ]]; then
          fail "$file was not read: $(tail -n 2 <<< "$names" | tr '\n' ' ')"
          continue
        fi
        echo "read $file: ${summary#READ }"
        found=$(grep '^CELL ' <<< "$names" | grep -F "$withdrawn")
        ;;
      *.list)
        # A flow's view list, as print-VAR writes it: every view it names is read too
        views=$(sed -n 's/^[A-Z_]*: //p' "$file" | tr ' ' '\n' | grep '^/' | sort -u)
        if [[ -z $views ]]; then
          fail "$file names no view"
          continue
        fi
        echo "read $file: $(wc -l < "$file") lists, $(wc -l <<< "$views") views"
        found=$(grep -n -F "$withdrawn" "$file" | head -n 3)
        while IFS= read -r view; do
          if [[ ! -s $view ]]; then
            fail "$file lists $view, which is missing"
          elif grep -a -q -F "$withdrawn" "$view"; then
            fail "$view, listed in $file, names $withdrawn"
            named=$((named + 1))
          fi
        done <<< "$views"
        ;;
      *.v | *.def)
        if ! lines=$(wc -l < "$file"); then
          fail "cannot read $file"
          continue
        fi
        echo "read $file: $lines lines"
        found=$(grep -n -F "$withdrawn" "$file" | head -n 3)
        ;;
      *)
        fail "$file is of no known kind"
        continue
        ;;
    esac
    read_files=$((read_files + 1))
    if [[ -n $found ]]; then
      fail "$file names $withdrawn: $(head -n 1 <<< "$found")"
      named=$((named + 1))
    fi
  done

  # Kit copy: no view may carry the name, in its file name or its contents
  if [[ ! -d $platform/lef || ! -d $platform/lib || ! -d $platform/gds ]]; then
    fail "no kit copy with lef, lib and gds folders at $platform"
  else
    for kind in lef lib gds cdl verilog; do
      echo "read $platform/$kind: $(find "$platform/$kind" -type f | wc -l) views," \
        "macros $(find "$platform/$kind" -type f -name 'RM_IHPSG13_*' -printf '%f\n' | sed 's/\..*//; s/_\(slow\|typ\|fast\)_.*//' | sort -u | tr '\n' ' ')"
    done
    while IFS= read -r view; do
      fail "kit copy holds $view"
      named=$((named + 1))
    done < <(find "$platform" -type f -name "*$withdrawn*")
    while IFS= read -r view; do
      fail "kit copy file $view names $withdrawn"
      named=$((named + 1))
    done < <(grep -rl -F "$withdrawn" "$platform")
    read_files=$((read_files + 1))
  fi

  if (( failed > 0 )); then
    echo "WITHDRAWN SHAPE FAIL: $failed failures, $named of them name $withdrawn, in $read_files inputs read"
    exit 1
  fi
  echo "WITHDRAWN SHAPE PASS: none of $read_files inputs names $withdrawn"
  exit 0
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
