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

# Worst path of each port in the layout the model was made from. Sign-off
# lists only the worst path of each endpoint, so the view check needs the
# endpoint here to tell whether sign-off's list holds the port's own path.
set port_paths [open $out_dir/ports_$corner.tsv w]
foreach port [get_ports *] {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      puts $port_paths [join [list [get_full_name $port] $side [format %.6f [get_property $worst slack]] \
        [get_full_name [get_property $worst endpoint]]] \t]
    }
  }
}
close $port_paths

# abstract, from the typical session alone
if {$corner eq "typ"} {
  write_abstract_lef $out_dir/sundial_chip.lef
}
