# Hand-off views of one corner read back as an integrator would, and timed against sign-off

set corner $::env(CHECK_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(CHECK_DIR)
set tolerance $::env(SLACK_TOLERANCE)
set pessimism $::env(PESSIMISM_TOLERANCE)
set unbudgeted $::env(UNBUDGETED_PORTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}

set failures {}
set lines {}
proc fail {message} {
  lappend ::failures $message
  lappend ::lines "FAIL $message"
}

# Any view that cannot be read stops the check here.
proc read_view {command args} {
  if {[catch {$command {*}$args} message]} {
    puts "FAIL views $::corner: $command [lindex $args end]: $message"
    exit 1
  }
}

# abstract
read_view read_lef $platform_dir/lef/sg13g2_tech.lef
read_view read_lef $view_dir/sundial_chip.lef
set master [[ord::get_db] findMaster sundial_chip]
if {$master eq "NULL"} {
  puts "FAIL views $corner: no macro sundial_chip in the LEF"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Die and bond pads of the final layout. The pads are 70 um squares placed
# with their origin at the lower left, whatever the orientation.
set die {}
set pad_boxes {}
set net_of_pad {}
set def [open $::env(FINAL_DEF)]
set section ""
set net ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) } $line -> section]} {
  } elseif {[regexp {^END } $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) bondpad_70x70 \+ \S+ \( (\S+) (\S+) \)} $line -> name x y]} {
    dict set pad_boxes $name [list $x $y [expr {$x + 70 * $units}] [expr {$y + 70 * $units}]]
  } elseif {$section in {NETS SPECIALNETS}} {
    regexp {^\s*- (\S+)} $line -> net
    foreach {-> pad} [regexp -all -inline {\( (IO_BOND_\S+) pad \)} $line] {
      dict set net_of_pad $pad $net
    }
  }
}
close $def
if {[llength $die] != 4 || [dict size $pad_boxes] == 0} {
  puts "FAIL views $corner: no die area or no bond pads in $::env(FINAL_DEF)"
  exit 1
}

# size
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set size_text [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fail "LEF size $size_text, die [expr {$die_width / $units}] x [expr {$die_height / $units}] um"
} else {
  lappend lines "PASS LEF size $size_text equals the die"
}

# Every shape of a pin must be a bond pad on the pin's own net, and every
# pad must be taken by exactly one shape.
set claimed {}
set supply_shapes 0
set signal_pins 0
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set at [format "(%.3f %.3f)" [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
      set pad ""
      dict for {name pad_box} $pad_boxes {
        if {$pad_box eq $rect} {
          set pad $name
          break
        }
      }
      if {$pad eq ""} {
        fail "pin $pin at $at lies on no bond pad"
        continue
      }
      if {![dict exists $net_of_pad $pad] || [dict get $net_of_pad $pad] ne $pin} {
        fail "pin $pin at $at lies on $pad, which is not on net $pin"
      }
      dict lappend claimed $pad $pin
    }
  }
  if {$shapes == 0} {
    fail "pin $pin has no shape"
  }
  if {$supply} {
    incr supply_shapes $shapes
  } else {
    incr signal_pins
  }
}
dict for {pad pins} $claimed {
  if {[llength $pins] > 1} {
    fail "bond pad $pad carries [llength $pins] pin shapes ([join $pins {, }])"
  }
}
foreach pad [dict keys $pad_boxes] {
  if {![dict exists $claimed $pad]} {
    fail "bond pad $pad has no pin"
  }
}
lappend lines "INFO $signal_pins signal pins and $supply_shapes supply shapes against [dict size $pad_boxes] bond pads"

# Obstructions on every routing layer must reach out to the pad ring on
# all four sides. The abstract draws the layout's own shapes, so the share
# of the die they cover is reported rather than held to a limit.
set margin [tcl::mathfunc::min {*}[lmap box [dict values $pad_boxes] {lindex $box 0}]]
set extents {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if {![dict exists $extents $layer]} {
    dict set extents $layer $box
    continue
  }
  lassign [dict get $extents $layer] x0 y0 x1 y1
  dict set extents $layer [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
    [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {![dict exists $extents $name]} {
    fail "no obstruction on $name"
    continue
  }
  lassign [dict get $extents $name] x0 y0 x1 y1
  if {$x0 > $margin || $y0 > $margin || $x1 < $die_width - $margin || $y1 < $die_height - $margin} {
    fail [format "obstructions on %s span only (%.1f %.1f) to (%.1f %.1f)" $name \
      [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  }
}
if {[llength $failures] == 0} {
  lappend lines "PASS every pin on its own bond pad, every pad taken, obstructions across the die on every routing layer"
}

# timing model, with the corner's cells for the board's driving cell
read_view read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
read_view read_liberty $view_dir/sundial_chip_$corner.lib

# Wrapper with the chip as a black box, its ports taken from the netlist view
set netlist [open $view_dir/sundial_chip.v]
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line] || [regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
}
close $netlist
set wrapper $work_dir/sundial_board_$corner.v
set out [open $wrapper w]
puts $out "// generated by scripts/check_views.tcl from $view_dir/sundial_chip.v"
puts $out "module sundial_board ([join [lmap connection $connections {string trim [lindex [split $connection (] 1] )}] {, }]);"
puts $out [join $declarations \n]
puts $out "  sundial_chip chip (\n[join $connections ,\n]\n  );"
puts $out "endmodule"
close $out
read_view read_verilog $wrapper
read_view link_design sundial_board
lappend lines "INFO wrapper sundial_board with [llength $connections] ports of the netlist view"

# The chip's own constraints as the board sees them, with what the model
# cannot carry put back by scripts/views_board.sdc
read_view read_sdc $view_dir/sundial_chip_func.sdc
read_view read_sdc $::env(BOARD_SDC)

# Sign-off's port paths of the flat layout at this corner. Its list holds
# the worst path of each endpoint, so an input port counts where it starts one.
set signoff_dirs [glob -nocomplain -type d $::env(SIGNOFF_TIMING)/func/${corner}_*]
if {[llength $signoff_dirs] != 1 || ![file readable [lindex $signoff_dirs 0]/sta.tsv]} {
  puts "FAIL views $corner: no sign-off timing of func at $corner under $::env(SIGNOFF_TIMING)"
  exit 1
}
set ports [lmap port [get_ports *] {get_full_name $port}]
set signoff {}
set listed {}
set facts [open [lindex $signoff_dirs 0]/sta.tsv]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields -> side role is_port slack endpoint startpoint
  if {![dict exists $listed $endpoint $side] || $slack < [lindex [dict get $listed $endpoint $side] 0]} {
    dict set listed $endpoint $side [list $slack $startpoint]
  }
  foreach port [list $endpoint $startpoint] {
    if {$port ni $ports} continue
    if {![dict exists $signoff $port $side] || $slack < [dict get $signoff $port $side]} {
      dict set signoff $port $side $slack
    }
  }
}
close $facts
if {[dict size $signoff] == 0} {
  puts "FAIL views $corner: no port path in [lindex $signoff_dirs 0]/sta.tsv"
  exit 1
}

# Each port's worst path in the session that wrote the model, with its endpoint
set flat {}
if {[catch {open $view_dir/ports_$corner.tsv} paths_file]} {
  puts "FAIL views $corner: $paths_file"
  exit 1
}
while {[gets $paths_file line] >= 0} {
  lassign [split $line \t] port side slack endpoint
  dict set flat $port $side [list $slack $endpoint]
}
close $paths_file

# port paths through the model
set compared 0
lappend lines [format "%-12s %9s %9s %7s %9s %9s %7s" port setup_so setup_vw delta hold_so hold_vw delta]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [lsort $ports] {
  if {$port in $clock_ports} continue
  if {$port in $unbudgeted} {
    lappend lines "INFO $port not compared: timed by set_max_delay -ignore_clock_latency alone, which the model cannot carry"
    continue
  }
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set row [format "%-12s" $port]
  set notes {}
  foreach side {max min} {
    set paths [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1]
    set model ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$model eq "" || $slack < $model} {
        set model $slack
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set reference [expr {[dict exists $signoff $port $side] ? [dict get $signoff $port $side] : ""}]

    # Sign-off lists only the worst path of each endpoint. Where the one at
    # the end of the port's worst path starts elsewhere, sign-off's figure
    # for the port comes from another endpoint and can only be higher. The
    # model is then held to it for optimism alone, and for pessimism to the
    # timing of the session that wrote it.
    set hidden ""
    if {$direction eq "-from" && $model ne "" && [dict exists $flat $port $side]} {
      lassign [dict get $flat $port $side] own endpoint
      if {[dict exists $listed $endpoint $side]} {
        lassign [dict get $listed $endpoint $side] worse start
        if {$start ne $port} {
          set hidden $own
          lappend notes [format "INFO %s %s: sign-off lists %s at %.3f ns from %s, the model reads %.3f ns and its layout %.3f ns" \
            $port $check $endpoint $worse $start $model $own]
        }
      }
    }

    if {$model eq "" || ($reference eq "" && $hidden eq "")} {
      append row [format " %9s %9s %7s" [expr {$reference eq "" ? "-" : [format %.3f $reference]}] \
        [expr {$model eq "" ? "-" : [format %.3f $model]}] -]
      if {$reference ne ""} {
        fail "$port $check: sign-off times it, the model does not"
      }
      continue
    }
    incr compared
    if {$hidden eq ""} {
      set delta [expr {$model - $reference}]
      append row [format " %9.3f %9.3f %+7.3f" $reference $model $delta]
      if {$delta > $tolerance || -$delta > $pessimism} {
        fail [format "%s %s slack %.3f ns through the views, %.3f ns at sign-off" $port $check $model $reference]
      }
      continue
    }
    set delta [expr {$model - $hidden}]
    if {$reference eq ""} {
      append row [format " %9s %9.3f %+6.3f*" - $model $delta]
    } else {
      append row [format " %9.3f %9.3f %+6.3f*" $reference $model $delta]
    }
    if {$reference ne "" && $model - $reference > $tolerance} {
      fail [format "%s %s slack %.3f ns through the views, %.3f ns at sign-off" $port $check $model $reference]
    }
    if {-$delta > $pessimism} {
      fail [format "%s %s slack %.3f ns through the views, %.3f ns in the layout it was written from" $port $check $model $hidden]
    }
  }
  lappend lines $row {*}$notes
}
lappend lines "INFO $compared port slacks compared with sign-off, at most $tolerance ns better or $pessimism ns worse (* against the layout's own timing)"

# result
set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "$status views $corner: [llength $failures] failures"
set report [open $::env(CHECK_REPORT) w]
puts $report "# generated by scripts/check_views.tcl at the $corner corner"
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
