#!/bin/sh
# Stream a routed level to GDS with KLayout
#   stream.sh DESIGN DEF OUT_GDS "LEF..." "GDS..."
# The cell views of the fakeram macros are empty in the kit, so their cells
# stay empty in the stream, as in the platform's own flow.
set -e
design=$1
def=$2
out=$3
lefs=$4
gds=$5
platform=$FLOW_HOME/platforms/asap7
tech=$(dirname "$out")/$design.lyt

echo "stream: technology file for $design"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$tech" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $lefs \
  --reference-dir "$(dirname "$def")"

echo "stream: merging $def into $out"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" -rd in_def="$def" -rd in_files="$gds" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$tech" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"
echo "stream: wrote $out"
