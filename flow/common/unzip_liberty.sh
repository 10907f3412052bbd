#!/usr/bin/env bash
# Unzip the ASAP7 combinational Liberty files into a level's build folder
set -euo pipefail

dest=$1
mkdir -p "$dest"
for vt in LVT RVT SLVT; do
  for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_"$vt"_??_nldm_*.lib.gz; do
    name=$(basename "$file" .gz)
    gunzip -c "$file" > "$dest/$name.part"
    mv "$dest/$name.part" "$dest/$name"
  done
done
