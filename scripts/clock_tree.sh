#!/bin/sh
# Clock tree figures of one xdc database at SS, TT and FF, one openroad session a corner
# Usage: scripts/clock_tree.sh DATABASE [SPEF_SS SPEF_TT SPEF_FF]
set -eu

if [ $# -ne 1 ] && [ $# -ne 4 ]; then
  echo "usage: $0 DATABASE [SPEF_SS SPEF_TT SPEF_FF]" >&2
  exit 2
fi
database=$1
spef_SS=${2:-}
spef_TT=${3:-}
spef_FF=${4:-}
dir=${CLOCK_DIR:-build/clockreport/$(basename "$database" .odb)}
mkdir -p "$dir"

# The gate levels are reported at the slow corner only
for corner in SS TT FF; do
  rm -f "$dir/clock_$corner.csv"
  eval spef=\$spef_$corner
  levels=0
  if [ $corner = SS ]; then
    levels=1
  fi
  if ! CLOCK_ODB=$database CLOCK_SDC=${CLOCK_SDC:-constraints/flow.sdc} CLOCK_CORNER=$corner \
    CLOCK_SPEF=$spef CLOCK_DIR=$dir CLOCK_LEVELS=$levels \
    openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl \
    > "$dir/clock_tree_$corner.log" 2>&1; then
    grep -E '^(\[ERROR|Error)' "$dir/clock_tree_$corner.log" >&2 || true
    echo "CLOCK TREE FAIL: corner $corner, see $dir/clock_tree_$corner.log" >&2
    exit 1
  fi
done

head -n 1 "$dir/clock_SS.csv" > "$dir/clock_tree.csv"
for corner in SS TT FF; do
  tail -n +2 "$dir/clock_$corner.csv" >> "$dir/clock_tree.csv"
done
grep -h '^CLOCK ' "$dir/clock_tree_SS.log" "$dir/clock_tree_TT.log" "$dir/clock_tree_FF.log"
sed -n '/^LEVELS /,$p' "$dir/clock_tree_SS.log"
