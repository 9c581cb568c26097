#!/bin/bash
# Log check of the layout tool

set -u

# Fail on constraints that match nothing, open supplies and illegal placement
codes='STA-0349|STA-0350|STA-0363|STA-0366|STA-0471|STA-0391|PSM-0069|DPL-0036|DPL-0044|GPL-0301'
status=0
if [ $# -eq 0 ]; then
  echo "check_log: no log given"
  exit 2
fi
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    status=1
    continue
  fi
  if grep -E "\[(WARNING|ERROR) ($codes)\]" "$log"; then
    echo "check_log: $log holds messages that fail the flow"
    status=1
  else
    echo "check_log: $log is clean"
  fi
done
exit $status
