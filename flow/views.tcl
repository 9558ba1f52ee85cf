# Hand-off views of the final layout at one corner: parasitics, timing model and abstract
#
# Each corner runs in a session of its own. With several corners loaded the
# fast timing model takes the slow clock-to-output delays, which would hide
# hold misses at the next level.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "VIEW-ERROR: no corner $corner"
  exit 1
}
lassign [dict get $views $corner] cell_view pad_view sram_view

# libraries of this corner
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
read_liberty $kit/sg13g2_io/lib/$pad_view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

# layout and functional constraints on the built tree
read_def $::env(VIEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/sundial_chip_$corner.spef
read_spef $out_dir/sundial_chip_$corner.spef

# timing model
write_timing_model -library_name sundial_chip_$corner $out_dir/sundial_chip_$corner.lib
report_checks -path_delay max -group_path_count 1 > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 1 > $out_dir/hold_$corner.rpt

# abstract, from the typical session alone
if {$corner eq "typ"} {
  write_abstract_lef $out_dir/sundial_chip.lef
}
