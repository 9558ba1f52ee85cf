#!/bin/sh
# Writes the equivalence job for the placed netlist against the RTL reference.
# Words: wall-clock budget in seconds, threads, then the Liberty files.
budget=$1
threads=$2
shift 2
libraries=$(printf "'%s', " "$@" | sed 's/, $//')

# The pads come from their own models, so the kit's pad Liberty is left out
# and the supply pads, I/O fillers and corners, which carry no logic, are
# dropped. Three clocks, so the pulse guards are off. scan_en and test_mode
# are held at 0, which takes the stitched chains and the clock mux out of the
# comparison.
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/pads.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/pads.v', 'in/reference.v.boxes']
verilog_design1_top: 'sundial_chip'
verilog_design2_top: 'sundial_chip'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: [clk, spi_sclk, tck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['sg13g2_Corner', 'sg13g2_Filler*', 'sg13g2_IOPadVdd', 'sg13g2_IOPadVss', 'sg13g2_IOPadIOVdd', 'sg13g2_IOPadIOVss']
hints: ['in/hints']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
JOB
