#!/usr/bin/env bash
# Stream a routed DEF to GDS with the kit's cell layouts merged in
# usage: stream_gds.sh DESIGN DEF GDS WORKDIR [EXTRA_LEF ...] [-- EXTRA_GDS ...]
set -euo pipefail

design=$1
def=$2
gds=$3
work=$4
shift 4

asap7=$FLOW_HOME/platforms/asap7
lefs=("$asap7/lef/asap7_tech_1x_201209.lef"
      "$asap7"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
      "$asap7/lef/fakeram_256x64.lef")
layouts=("$asap7"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  lefs+=("$(realpath "$1")")
  shift
done
if [ $# -gt 0 ]; then
  shift
  for file in "$@"; do
    layouts+=("$(realpath "$file")")
  done
fi

# The technology file names its LEFs relative to the DEF's folder, so a
# run-time copy with absolute paths is made, or the vias would be lost.
mkdir -p "$work"
lef_list=$(printf '<lef-files>%s</lef-files>' "${lefs[@]}")
sed "s|<lef-files>.*</lef-files>|$lef_list|" "$asap7/KLayout/asap7.lyt" > "$work/asap7.lyt"

# The SRAM has no layout in the kit and stays an empty cell.
GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$(realpath "$def")" \
  -rd in_files="${layouts[*]}" \
  -rd seal_file="" \
  -rd layer_map="" \
  -rd tech_file="$work/asap7.lyt" \
  -rd out_file="${gds%.gds}.part.gds" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "${gds%.gds}.part.gds" "$gds"
