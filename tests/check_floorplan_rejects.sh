#!/bin/bash
# The floorplan check must reject a partition that breaks its floorplan targets.
set -u
cd "$(dirname "$0")/.."

case_def=tests/cases/floorplan_bad/clu_part.def
output=$(python3 scripts/check_floorplan.py --level part --floorplan $case_def --placed $case_def)
status=$?
sed 's/^/| /' <<< "$output"

if [ $status -ne 1 ]; then
  echo "floorplan check exited with $status on $case_def, expected 1"
  echo "0 passed, 1 failed"
  exit 1
fi
for item in "utilisation" "input queue orientation" "lane 1 table on west edge" "south macro row" \
            "keep-out blockages" "keep-outs clear" "pins on east edge" "pin layer" "pin groups" \
            "supply pins" "grid layers" "scan flops" "chain ends at pins"; do
  if ! grep -q "^FAIL clu_part: $item:" <<< "$output"; then
    echo "floorplan check let '$item' pass on $case_def"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "floorplan check rejects $case_def"
echo "1 passed, 0 failed"
