#!/bin/sh
# Runs a testbench on a gate-level netlist in the simulator, four-state from
# X, with the kit's cell models and their specify blocks off.
# Words: simulator command, top module, file list, include folder, log, then more sources and plusargs.
simulator=$1
top=$2
files=$3
includes=$4
log=$5
shift 5

# FUNCTIONAL selects the SRAM models' plain behaviour, without the wiring of
# their timing checks.
# SIM_DEFINES holds the part's defines (-DSUNDIAL_COLUMNS=512), empty for
# the 256-column parts.
"$simulator" sim -f "$files" -DFUNCTIONAL $SIM_DEFINES -nospecify +incdir+"$includes" --top "$top" --threads 4 "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
exit $status
