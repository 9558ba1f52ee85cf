# Hand-off views of the final layout at one corner: parasitics, timing model and abstract
#
# Each corner runs in a session of its own. With several corners loaded the
# fast timing model takes the slow clock-to-output delays, which would hide
# hold misses at the next level.

source flow/views_read.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
read_physical_views
read_timing_views $corner

# layout and functional constraints on the built tree
read_def $::env(VIEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics, as sign-off extracts them
source flow/extract.tcl
extract_signoff_wires
write_signoff_spef $out_dir/sundial_chip_$corner.spef $corner
read_spef $out_dir/sundial_chip_$corner.spef

# timing model
write_timing_model -library_name sundial_chip_$corner $out_dir/sundial_chip_$corner.lib
report_checks -path_delay max -group_path_count 1 > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 1 > $out_dir/hold_$corner.rpt

# abstract, from the typical session alone
if {$corner eq "typ"} {
  write_abstract_lef $out_dir/sundial_chip.lef
}
