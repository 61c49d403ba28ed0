#!/usr/bin/env bash
# ============================================================================
# eco1_scan_swap.sh : two neighbouring flops of an ECO 1 chain swapped
# ============================================================================

# Deliberate test bug: the chain list of ECO 1 gives flops 17 and 18 of
# chain 2 in the wrong order, which the scan order check must find.

set -eu
list=build/eco1/results/scan_chains.txt

awk '
  /^chain / { chain = $2; position = 0; print; next }
  /^ /      { position++ }
  chain == 2 && position == 17 { held = $0; next }
  chain == 2 && position == 18 { print; print held; next }
  { print }
' "$list" > "$list.swapped"

if cmp -s "$list" "$list.swapped"; then
  echo "eco1_scan_swap: chain 2 has no flops 17 and 18 in $list"
  exit 1
fi
mv "$list.swapped" "$list"
