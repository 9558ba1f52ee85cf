# Memory BIST mode: the engines run at the functional clock with the host and
# the TAP live. Every macro port's CLK and BIST_CLK share one clock net, so the
# BIST paths are timed through the same clocks, ports and crossings as in
# functional operation.
source [file join [file dirname [info script]] func.sdc]
