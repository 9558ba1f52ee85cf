#!/bin/sh
# Fails on layout logs that show an unconstrained endpoint, a constraint that
# matches nothing, an illegal placement or an unconnected supply, or that are
# missing.
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "missing log: $log"
    status=1
    continue
  fi
  # the flow's own stops, errors, unmatched names and empty exceptions
  # (STA-0349, 0361, 0363, 0366: object not found; STA-0471, 0472: does
  # nothing), placement faults (DPL), supply pins left off a net (PDN-0189)
  # and power grid faults (PSM)
  if grep -n -E 'FLOW-ERROR|\[ERROR |STA-03(49|61|63|66)|STA-047[0-9]|are [0-9]+ unconstrained endpoints|\[(ERROR|WARNING) DPL-|PDN-0189|\[(ERROR|WARNING) PSM-' "$log"; then
    echo "in $log"
    status=1
  fi
done
exit $status
