# Physical and timing views of the kit's cells, pads and SRAMs

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# memories that only some parts hold, such as the 512-column part's skew tables
if {[info exists ::env(EXTRA_SRAM_MASTERS)]} {
  lappend sram_masters {*}$::env(EXTRA_SRAM_MASTERS)
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/sg13g2_io.lef
  read_lef $::platform_dir/lef/bondpad_70x70.lef
  foreach master $::sram_masters {
    read_lef $::kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# One corner's Liberty, or with a scene name the same files under that
# corner of a multi-corner session.
proc read_timing_views {corner {scene ""}} {
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  if {![dict exists $views $corner]} {
    error "no corner $corner"
  }
  lassign [dict get $views $corner] cell_view pad_view sram_view
  set corner_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$corner_option $::kit_dir/sg13g2_stdcell/lib/$cell_view.lib
  read_liberty {*}$corner_option $::kit_dir/sg13g2_io/lib/$pad_view.lib
  foreach master $::sram_masters {
    read_liberty {*}$corner_option $::kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
  }
}
