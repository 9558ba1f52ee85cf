# Extraction of the routed wires as sign-off reads them

# The via resistances and the capacitance scale of each corner are those of
# sign-off's extraction. The bond pads' 70 um pin squares read as about 1.6 pF
# on every pad net, which sign-off does not see, so the nets of the ports are
# left out of the SPEF and keep their pin loads only. The pins stay in the
# layout.
set signoff_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_signoff_wires {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::signoff_process_corner]} {
    define_process_corner -ext_model_index 0 sg13g2
    set ::signoff_process_corner sg13g2
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}

proc write_signoff_spef {file corner} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 0} {
      lappend nets [$net getName]
    }
  }
  write_spef -nets $nets $file.nominal
  set source [open $file.nominal]
  set text [read $source]
  close $source
  file delete $file.nominal
  set scale [dict get $::signoff_capacitance_scale $corner]
  set target [open $file w]
  puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $target
}
