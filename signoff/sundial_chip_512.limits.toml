# Sundial-TGH chip, 512-column part: the specification's limits.
# The 512-column part is the same processor for the 512-column sensor of the
# same family: the same 100 MHz forwarded clock and I/O timing, 21-bit events
# with a 9-bit column, eight histogram banks and twenty SRAMs. Everything but
# the cell ceiling and the outline is held to the 100 MHz part's limits.
kind = "block"
kit = "ihp-sg13g2"

# planned size at twice the estimate of about 36,000 cells (the 100 MHz
# part's 28,870 with four more bank units, a 2-to-8 crossbar, a ninth column
# bit through both lanes and BIST of nine more macros), since synthesis
# settings alone move the count by half
cells = 72000

# slow 1.08 V 125 C for setup, fast for hold, typical for power and IR
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% on each core rail at 1.25 times full-load power. Static drop scales with
# current, so the bar at the full-load workload's own power is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# full-load power and IR from the workload run's window with both lanes
# saturated and the fitter draining, not from the whole run
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[timing]
# crossings between clk, spi_sclk and tck, and the asynchronous resets
max_delay_ns = 10.0

# core clock: the sensor's forwarded clock, also the scan clock in shift mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# event inputs, both lanes, against the forwarded clock at its pin
[[timing.port]]
name = ["ev0_*", "ev1_*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"

# Released outputs (spi_miso here, tdo below). The tri-state pads' tables
# end at 10 pF at the pad, and the pad's own pin adds 0.25 pF, so the board
# may put 9.5 pF on these pins. spi_miso keeps 40% of its period in shift too.
[[timing.port]]
name = ["spi_miso"]
output_pct = [0.0, 40.0]
against = "pin"
load_ff = 9500.0

# SPI target inputs: 40% of the SPI period
[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"

# status outputs: 8 ns clock-to-output into 10 pF, updated every other core
# cycle, so the receiver keeps 20 - 8 = 12 ns of the two-cycle path
[[timing.port]]
name = ["status*"]
modes = ["func", "bist"]
output_ns = [0.0, 12.0]
against = "pin"
load_ff = 10000.0

# test access port, every mode: a quarter of the TCK period each way
[[timing.port]]
name = ["tck", "tms", "tdi", "trst_n"]
input_pct = [0.0, 25.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tdo"]
output_pct = [0.0, 25.0]
against = "pin"
load_ff = 9500.0

# scan shift: scan inputs, and the status pins as scan outputs
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# The outline follows from 52% starting utilization of this part's netlist
# with its scan flops and its twenty macros over the core less the keep-out;
# its die-area goal is added once the first full layout has measured them.

# throughput at uniform column load over all 512 columns (2000 = two events
# every cycle)
[[goal]]
figure = "bench_events_per_kcycle"
min = 2000

# throughput with every hit in one bank
[[goal]]
figure = "bench_onebank_events_per_kcycle"
min = 1000

# frame turnaround: at most the 4,200 cycles that the 256-column parts accept
# at their slowest fitter; four fitter lanes drain this part's 8,192 words in
# about 2,100
[[goal]]
figure = "bench_frame_cycles"
max = 4200
