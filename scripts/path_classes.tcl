# Worst setup path of each class that binds the core clock, at one corner,
# for the records of the 111 MHz grade (doc/plan.rst, The 111 MHz grade).
# A placed layout is estimated as the flow estimates it (with the router's
# settings in PNR_SETTINGS), a routed one extracted or read from SPEF.
#
#   CLASS_DEF     layout            CLASS_SDC   mode constraints
#   CLASS_CORNER  slow, typ, fast   CLASS_SPEF  parasitics (optional)
#   CLASS_REPORT  output file
#
# Each class must match paths: a class that finds none fails, since a
# renamed register would otherwise read as a class that met timing.

source flow/views_read.tcl
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "slow"}]
# The cells' timing views are the platform's, as in the flow and sign-off;
# the pads' and memories' are the kit's.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[catch {
  read_physical_views
  lassign [dict get $views $corner] cell_view pad_view sram_view
  read_liberty $platform_dir/lib/$cell_view.lib
  read_liberty $kit_dir/sg13g2_io/lib/$pad_view.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
  }
} message]} {
  puts "CLASS-ERROR: $message"
  exit 1
}
read_def $::env(CLASS_DEF)
# A placement has no tree yet, so it is judged with ideal clocks
# (CLASS_IDEAL=1), as the placement's own report is.
set ideal [expr {[info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(CLASS_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
# on-chip variation with the common part of the launch and capture clock
# paths credited back
if {[info commands sta::set_analysis_type_cmd] ne ""} {
  sta::set_analysis_type_cmd on_chip_variation
} else {
  set_operating_conditions -analysis_type on_chip_variation
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "read from $::env(CLASS_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set parasitics extracted
} else {
  # the wire values that the flow's placement estimates use
  source $platform_dir/setRC.tcl
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
  estimate_parasitics -placement
  set parasitics estimated
}

set period [get_property [get_clocks clk] period]
set lines {}
set failures 0
lappend lines [format "corner %s, parasitics %s, clk period %.2f ns%s" $corner $parasitics $period [expr {$ideal ? ", clocks ideal" : ""}]]

proc pins_of {pattern} {
  set pins [get_pins -quiet -hierarchical $pattern]
  return $pins
}

# name, from, to: each a list of kind and pattern (pins, cells or ports)
proc objects {kind pattern} {
  switch $kind {
    pins {return [get_pins -quiet -hierarchical $pattern]}
    cells {return [get_cells -quiet $pattern]}
    ports {return [get_ports -quiet $pattern]}
    registers {return [all_registers -clock [get_clocks clk]]}
    any {return {}}
  }
}

set classes {
  clock_gate_enables {any {}} {pins */GATE}
  response_data {any {}} {pins u_core.u_regs.response_data*/D}
  correct_time_to_out_bin {pins u_core.u_gate*.correct_time*/CLK} {pins u_core.u_gate*.out_bin*/D}
  skew_table_read {cells u_core.u_gate*.u_skew.u_macro} {pins u_core.u_gate*.correct_time*/D}
  bank_read_to_bist {cells u_core.u_bank*.u_buf*.u_macro} {pins u_core.u_bank*.u_bist.*/D}
  status_outputs {any {}} {ports status*}
  event_inputs {ports {ev0_* ev1_*}} {any {}}
  register_to_register {registers {}} {registers {}}
}

foreach {name from to} $classes {
  set options {}
  lassign $from kind pattern
  if {$kind ne "any"} {
    set start [objects $kind $pattern]
    if {[llength $start] == 0} {
      lappend lines "FAIL $name: nothing matches $pattern"
      incr failures
      continue
    }
    lappend options -from $start
  }
  lassign $to kind pattern
  if {$kind ne "any"} {
    set end [objects $kind $pattern]
    if {[llength $end] == 0} {
      lappend lines "FAIL $name: nothing matches $pattern"
      incr failures
      continue
    }
    lappend options -to $end
  }
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend lines "FAIL $name: no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend lines [format "%-24s %8.3f ns  %s -> %s" $name $slack $startpoint $endpoint]
  if {$name eq "register_to_register"} {
    lappend lines [format "fmax_register_to_register %.1f MHz (period %.2f ns less %.3f ns)" \
      [expr {1000.0 / ($period - $slack)}] $period $slack]
  }
}

# endpoints of clk with under 1.5 ns of setup slack
set close 0
set endpoints 0
foreach pin [concat [all_registers -clock [get_clocks clk] -data_pins] [get_ports status*]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  incr endpoints
  if {$slack < 1.5} {
    incr close
  }
}
lappend lines "endpoints_under_1p5ns $close of $endpoints"

set channel [open $::env(CLASS_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
  exit 1
}
