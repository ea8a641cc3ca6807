#!/bin/bash
# Layout pictures of the latest stage of each level for the run records
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/pictures
mkdir -p "$work" runs/pictures

# Write each level's DEF and draw it
for level in rob_slice bluegill_rob; do
  stage=""
  for candidate in 8_final 6_cts 5_place; do
    if [ -f "build/$level/$candidate.odb" ]; then
      stage=$candidate
      break
    fi
  done
  [ -n "$stage" ] || { echo "pictures: no database of $level"; exit 1; }
  echo "pictures: $level at $stage"
  printf 'read_db build/%s/%s.odb\nwrite_def %s/%s.def\n' "$level" "$stage" "$work" "$level" > "$work/$level.tcl"
  openroad -exit -no_init "$work/$level.tcl" > "$work/$level.log" 2>&1
  extra=()
  [ "$level" = bluegill_rob ] && extra=("$(realpath build/rob_slice_views/rob_slice.lef)")
  "${PYTHON_EXE:-python3}" scripts/layout_picture.py "$work/$level.def" "runs/pictures/$level.png" "${extra[@]}"
done
