# Synthesis of sundial_chip at the slow corner
lassign $argv out_dir file_list sdc_file threads defines

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $threads

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wires, so no wire-load model is used.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads are placed by hand, scan flops come from the flow's scan step and delay
# cells are kept for hold repair. sg13g2_lgcp_1 is barred so that every
# inferred clock gate has a test enable, which synthesis ties to test_mode as
# in the root gates.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells sg13g2_slgcp_1

set channel [open $file_list]
set files [split [string trim [read $channel]] "\n"]
close $channel
# the 512-column part sets the column count by a define
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top sundial_chip {*}$define_options {*}$files

read_sdc $sdc_file

# Synthesis keeps a multiplexer on every enable behind a clear that it takes
# for untimed, so here the resets and the test inputs are timed as plain
# inputs and those registers can take clock gates. Sign-off times them as
# the mode constraints say.
unset_path_exceptions -from [get_ports {rst_n trst_n}]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode scan_en}]
set_input_delay 0.0 -clock tck [get_ports trst_n]

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/sundial_chip.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cell counts and standard-cell area; logic leaves out buffers, ties, macros and pads
set total 0
set buffers 0
set ties 0
set macro_count 0
set pads 0
set cell_area 0.0
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    incr macro_count
    continue
  }
  if {[string match sg13g2_IOPad* $master]} {
    incr pads
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  }
}
set channel [open $out_dir/cells.txt w]
puts $channel "total $total"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "macros $macro_count"
puts $channel "pads $pads"
puts $channel "logic [expr {$total - $buffers - $ties - $macro_count - $pads}]"
puts $channel "cell_area_um2 [format %.0f $cell_area]"
close $channel
