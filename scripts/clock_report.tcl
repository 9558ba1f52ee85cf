# Insertion delay and skew of each clock, and the port registers' place in it, at one corner

source flow/views_read.tcl
set corner $::env(REPORT_CORNER)
if {[catch {read_physical_views; read_timing_views $corner} message]} {
  puts "CLOCK-ERROR: $message"
  exit 1
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set failures {}
set lines {}
lappend lines "corner $corner, parasitics [expr {$routed ? {extracted} : {estimated}}]"

# A tree is built when no clock port or pad drives registers directly, and
# no net of the tree exceeds the kit's fanout limit.
set fanout_limit 8
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set unbuilt 0
set wide 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set clock_pins 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[dict exists $register_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        incr clock_pins
      }
    }
  }
  if {$clock_pins == 0} {
    continue
  }
  set source_cell ""
  if {$driver eq ""} {
    set source_cell "port"
  } elseif {[[[$driver getInst] getMaster] getType] eq "PAD_INPUT" ||
            [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    set source_cell [[$driver getInst] getName]
  }
  if {$source_cell ne "" && $clock_pins > 1} {
    lappend failures "clock net [$net getName] from $source_cell drives $clock_pins registers with no tree"
    incr unbuilt
  }
  if {$loads > $fanout_limit} {
    lappend failures "clock net [$net getName] drives $loads pins, over the limit of $fanout_limit"
    incr wide
  }
}

# Registers on port paths: ends of paths from inputs, starts of paths to outputs
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [[get_property $path endpoint] instance]]
  if {[dict exists $registers $cell]} {
    dict set port_registers $cell 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [[get_property $path startpoint] instance]]
  if {[dict exists $registers $cell]} {
    dict set port_registers $cell 1
  }
}

# Arrival at each register, midway between early and late, as the port
# budgets count it. Macros and clock gates are left out.
lappend lines [format "%-10s %7s %7s %7s %7s %7s %6s %8s %7s %s" clock registers mean min max skew ports port_off window worst]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_macro] || [string match *lgcp* [get_name $lib_cell]]} {
      continue
    }
    # A pin may see several clocks (behind the SPI clock mux), so the
    # arrival is read for this clock's rising edge alone.
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    dict set arrivals [get_full_name $cell] [expr {($late + $early) / 2}]
  }
  if {[dict size $arrivals] == 0} {
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]

  # The window is 3% of the period or 500 ps, whichever is wider, because
  # the design holds macros.
  set window [expr {max(0.03 * $period, 0.5)}]
  set port_count 0
  set port_off 0.0
  set worst "-"
  dict for {register arrival} $arrivals {
    if {![dict exists $port_registers $register]} {
      continue
    }
    incr port_count
    set off [expr {abs($arrival - $mean)}]
    if {$off > $port_off} {
      set port_off $off
      set worst [format "%s at %.3f" $register $arrival]
    }
  }
  lappend lines [format "%-10s %7d %7.3f %7.3f %7.3f %7.3f %6d %8.3f %7.3f %s" \
    $name [dict size $arrivals] $mean $least $most [expr {$most - $least}] $port_count $port_off $window $worst]
  if {$port_off > $window} {
    lappend failures [format "%s: port register %s, %.3f ns from the mean, over %.3f" $name $worst $port_off $window]
  }
}

lappend lines "clock nets with no tree: $unbuilt, over the fanout limit: $wide"
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock report: FAIL" : "clock report: pass"}]

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
