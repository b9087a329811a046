#!/bin/bash
# Runs flow/eco_route.tcl until detailed routing completes. A pin without an access point (DRT-1231) adds the nets
# of its instance to the list of nets to clear, and routing starts again, at most four times.
set -o pipefail
log_dir=$1
clear_nets=$ECO_OUT/eco_clear_nets.txt
rm -f "$clear_nets"
if [ -e "$ECO_OUT/eco_unchanged" ]; then
  echo "eco_route: the repair changed nothing, so nothing is routed again"
  exit 0
fi
for attempt in 1 2 3 4; do
  log=$log_dir/eco_route_$attempt.log
  if ECO_CLEAR_NETS=$clear_nets $OPENROAD -no_init -no_splash -exit flow/eco_route.tcl > "$log" 2>&1; then
    echo "eco_route: attempt $attempt routed"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log"
    echo "eco_route: attempt $attempt failed without DRT-1231"
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on $pin without an access point"
  ECO_PIN=$pin ECO_NETS_OUT=$clear_nets $OPENROAD -no_init -no_splash -exit flow/eco_pin_nets.tcl >> "$log" 2>&1 || exit 1
done
echo "eco_route: still DRT-1231 after four attempts"
exit 1
