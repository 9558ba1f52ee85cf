# Functional mode: core at 100 MHz with the host and the TAP running

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off in functional operation. test_mode also steers the SPI framing
# flops onto spi_sclk through the clock mux and lets the resets through.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan data pins of the chain heads, which
# scan_en = 0 deselects. The scan flops' checks on those pins ignore the
# select, so the inputs are held here to keep them out of functional timing.
set_case_analysis 0 [get_ports scan_in*]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The tri-state pads' tables end at 10 pF on the pad, and the pad's own pin
# adds 0.25 pF, so the board may put at most 9.5 pF on the released outputs.
set_load 9.5 [get_ports {spi_miso tdo}]

# event lanes, against clk at its pin
set event_inputs [get_ports {ev0_* ev1_*}]
set_input_delay -clock clk -max 4.5 $event_inputs
set_input_delay -clock clk -min 1.0 $event_inputs

# status pins, against clk at its pin
set_output_delay -clock clk -max 12.0 [get_ports status*]
set_output_delay -clock clk -min 0.0 [get_ports status*]

# The status registers load only on the update phase, every other cycle, as
# the assertion in the status unit checks, so the pins have two cycles.
set status_registers [get_cells u_core.u_status.status_q*]
set_multicycle_path -setup 2 -from $status_registers -to [get_ports status*]
set_multicycle_path -hold 1 -from $status_registers -to [get_ports status*]

# SPI, 40% of the SCLK period each way. spi_cs_n moves at least half a
# period away from the rising edges, so it is timed as an SCLK input as well.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# TAP, 25% of the TCK period each way; tdo leaves on the falling edge
set_input_delay -clock tck -max 12.5 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 12.5 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Asynchronous inputs: rst_n reaches only reset synchronizers, and trst_n a
# reset synchronizer and the TAP's own clear, as the crossings check of
# sign-off confirms. Each path is bounded to 10 ns and has no hold check.
set async_inputs [get_ports {rst_n trst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Crossings between clk, spi_sclk and tck: the request toggles pass two-flop
# synchronizers, and the command, response and BIST result beside them are
# held while the other side reads them. The crossings check of sign-off holds
# the design to that list. Each path is bounded to 10 ns without clock latency
# and has no hold check.
foreach launch {clk spi_sclk tck} {
  foreach capture {clk spi_sclk tck} {
    if {$launch eq $capture} continue
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
