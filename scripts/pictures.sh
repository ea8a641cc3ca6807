#!/bin/bash
# Layout pictures of the latest stage of each level for the run records
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/pictures
mkdir -p "$work" runs/pictures

# Write each level's DEF from its latest database, and the slice abstract that the top holds
for level in rob_slice bluegill_rob; do
  database=""
  for stage in 5_place 6_cts 8_final; do
    candidate=build/$level/$stage.odb
    # Skip a later stage that is older than an earlier one, since it is left from a previous run
    if [ -f "$candidate" ] && { [ -z "$database" ] || [ "$candidate" -nt "$database" ]; }; then
      database=$candidate
    fi
  done
  [ -n "$database" ] || { echo "pictures: no database of $level"; exit 1; }
  echo "pictures: $level from $database"
  printf 'read_db %s\nwrite_def %s/%s.def\n' "$database" "$work" "$level" > "$work/$level.tcl"
  if [ "$level" = bluegill_rob ]; then
    printf 'odb::write_lef [[[ord::get_db] findMaster rob_slice] getLib] %s/rob_slice_abstract.lef\n' "$work" >> "$work/$level.tcl"
  fi
  openroad -exit -no_init -threads 1 "$work/$level.tcl" > "$work/$level.log" 2>&1
done

# Draw the slice, then the top with the slice's contents in every instance
python="${PYTHON_EXE:-python3}"
"$python" scripts/layout_picture.py "$work/rob_slice.def" runs/pictures/rob_slice_full.png \
  --small runs/pictures/rob_slice.png
"$python" scripts/layout_picture.py "$work/bluegill_rob.def" runs/pictures/bluegill_rob_full.png \
  --block "$work/rob_slice.def" --lef "$work/rob_slice_abstract.lef" --small runs/pictures/bluegill_rob.png
