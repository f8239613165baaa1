#!/bin/sh
# The ring release spread run must fail when the first ring command comes on the fourth ring_clk edge.
set -eu
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if PYTHONDONTWRITEBYTECODE=1 python3 scripts/sim/switch_sim.py --only spread --plusargs +first_ring_edge=4 \
    > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the switch simulation passed a ring command on the fourth ring_clk edge after a spread release"
  exit 1
fi
if ! grep -Eq '^spread: ERROR: .*capture of a read-modify-write, .*first command on edge 4: ring read ' "$work/check.log" ||
   ! grep -q '^SWITCH FAIL:' "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the switch simulation failed for another reason"
  exit 1
fi
echo "PASS: the spread run failed with the first ring command on the fourth edge"
