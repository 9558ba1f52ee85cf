# Scan mode: shift and capture at 25 MHz on clk, with the TAP still running

# clocks
# In test_mode the clock mux puts the SPI framing flops on clk, so spi_sclk
# clocks nothing here and the framing paths are timed as clk paths.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode opens every clock gate, holds the resets off and selects clk at
# the SPI clock mux. scan_en is left free so that the shift paths and the
# capture cycle are both timed.
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The tri-state pads' tables end at 10 pF on the pad, and the pad's own pin
# adds 0.25 pF, so the board may put at most 9.5 pF on the released outputs.
set_load 9.5 [get_ports {spi_miso tdo}]

# tester inputs and outputs on clk, 40% of the period each way
set clocked_inputs [get_ports {scan_en scan_in* ev0_* ev1_* spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 16.0 $clocked_inputs
set_input_delay -clock clk -min 0.0 $clocked_inputs
set clocked_outputs [get_ports {status* spi_miso}]
set_output_delay -clock clk -max 16.0 $clocked_outputs
set_output_delay -clock clk -min 0.0 $clocked_outputs

# TAP, 25% of the TCK period each way; tdo leaves on the falling edge
set_input_delay -clock tck -max 12.5 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 12.5 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Asynchronous inputs: rst_n reaches no flop while test_mode holds the resets
# off, and trst_n still clears the TAP. Both keep the functional bound of
# 10 ns, with no hold check.
set async_inputs [get_ports {rst_n trst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Crossings between clk and tck: the BIST request passes a two-flop
# synchronizer, and the BIST result and the boundary cells are held while the
# other side reads them. The crossings check of sign-off holds the design to
# that list. Each path is bounded to 10 ns without clock latency and has no
# hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
