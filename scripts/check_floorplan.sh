#!/usr/bin/env bash
# Floorplan and scan targets: the database must pass, and each injected fault must fail
set -uo pipefail
level=$1
database=$2
check=(openroad -no_init -no_splash -python -exit scripts/check_floorplan.py "$level" "$database")

"${check[@]}" || { echo "floorplan check failed on $database"; exit 1; }

faults=(pin_side chain)
if [ "$level" = bm25_part ]; then
  faults+=(macro_orient)
fi
for fault in "${faults[@]}"; do
  output=$("${check[@]}" --inject "$fault" 2>&1)
  status=$?
  if [ "$status" -ne 1 ] || ! grep -q "FLOORPLAN CHECK FAIL" <<<"$output"; then
    echo "$output" | tail -n 5
    echo "injected fault $fault was not caught (exit $status)"
    exit 1
  fi
  echo "injected fault $fault caught"
done
