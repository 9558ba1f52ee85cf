# Three registers on a clock port with no tree between
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports d]
set_output_delay -clock clk 2.0 [get_ports q]
set_false_path -from [get_ports rst_n]
