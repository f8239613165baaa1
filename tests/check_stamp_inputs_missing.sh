#!/bin/sh
# The stamp input check must refuse a top whose input list leaves out a hook script that its
# flow names (here hdr_grt_setup.tcl, the global route hook).
set -eu
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

inputs=$(make -s --no-print-directory --eval 'print-value: ; @echo $(TOP_INPUTS)' print-value \
  | sed 's| flow/scripts/hdr_grt_setup.tcl||')
if python3 scripts/check_stamp_inputs.py "TOP_INPUTS=$inputs" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the stamp input check passed a list without hdr_grt_setup.tcl"
  exit 1
fi
if ! grep -q 'FAIL moorhen_hdr: flow/scripts/hdr_grt_setup.tcl is named by its flow' "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the stamp input check failed for another reason"
  exit 1
fi
cat "$work/check.log"
echo "PASS: the stamp input check refused a list without hdr_grt_setup.tcl"
