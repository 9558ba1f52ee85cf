#!/bin/sh
# Runs an RTL testbench in the simulator with part of the design starting
# from random register values and the rest from 0, or with every register
# starting unknown when no part is named.
# Words: simulator command, top module, file list, seed, log, then the parts
# that start random, each a module name or an instance path (with a dot), and
# any plusargs for the testbench.
simulator=$1
top=$2
files=$3
seed=$4
log=$5
shift 5

parts=""
plusargs=""
for part in "$@"; do
  case $part in
    +*) plusargs="$plusargs $part" ;;
    *.*) parts="$parts --two-state-scope $part" ;;
    *) parts="$parts --two-state-module $part" ;;
  esac
done

# Two-state random mode needs the seed of its draw as well as the run's own.
# Without a random part the run stays in four states from X.
start=""
if [ -n "$parts" ]; then
  start="--x-initial 0 --two-state=random:$seed$parts"
fi

# The kit's SRAM models run in their plain behaviour, without timing checks.
# SIM_DEFINES holds the part's defines, empty for the 256-column parts.
"$simulator" sim -f "$files" -DFUNCTIONAL $SIM_DEFINES -nospecify --top "$top" --seed "$seed" \
  $start $plusargs > "$log" 2>&1
status=$?

# assertion and error reports, two lines each
grep -A1 '^ERROR' "$log" | grep -v '^--' | head -n 8
exit $status
