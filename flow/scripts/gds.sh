#!/usr/bin/env bash
# Stream a final DEF to GDS with the kit's cell layouts
set -euo pipefail
stem=$1
design=$2
lefs=$3
gds_files=$4
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

# Write the layer technology with LEF paths counted from the DEF's folder
# KLayout drops the vias of a DEF whose LEFs it can't find, with a warning only.
# shellcheck disable=SC2086
${PYTHON_EXE:-python3} "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$stem.lyt" \
  --lef-files $lefs \
  --reference-dir "$(dirname "$stem")"

# Merge the cells' layouts under the routed top cell
# The SRAM models have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$stem.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$stem.gds" \
  -rd tech_file="$stem.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

# Stop on an empty stream
test -s "$stem.gds"

# Write it again with zero dates, so that the same database gives the same file
klayout -zz -rd gds_file="$stem.gds" -r "$(dirname "$0")/gds_dates.py"
test -s "$stem.gds.tmp"
mv "$stem.gds.tmp" "$stem.gds"
