#!/usr/bin/env bash
# ============================================================================
# own_stage_loss.sh : clock tree stage summary 40 ps worse
# ============================================================================

# Deliberate test bug: the clock tree summary loses 40 ps of setup WNS, so
# placement loses more than its margin to the next stage.

set -eu
summary=build/ebp/reports/4_cts.summary

awk '
  $1 == "setup_wns_ss_ps" { printf "%-29s%.1f\n", $1, $2 - 40; changed = 1; next }
  { print }
  END { exit !changed }
' "$summary" > "$summary.worse" || {
  echo "own_stage_loss: no setup_wns_ss_ps in $summary"
  exit 1
}
mv "$summary.worse" "$summary"
