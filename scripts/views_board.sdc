# Board-side additions to the chip's func constraints around its timing model

# The board clocks arrive at the chip's pins and the model adds its own tree.
set_propagated_clock [all_clocks]

# The model leaves out exceptions with -through or -to, and the status
# registers are inside it, so their two-cycle path is set from the clock.
set_multicycle_path -setup 2 -from [get_clocks clk] -to [get_ports status*]
set_multicycle_path -hold 1 -from [get_clocks clk] -to [get_ports status*]
