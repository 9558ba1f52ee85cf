# Picture of the routed layout with the spare groups marked
#
# Highlights and labels exist only in the GUI, so this runs under -gui with
# an offscreen display and leaves by exit. Every error is caught to reach
# that exit, since the GUI would otherwise wait for input.
if {[catch {
  source flow/views_read.tcl
  read_physical_views
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # spare and tie-off cells by group
  set points [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    dict lappend points $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  if {[dict size $points] == 0} {
    error "no spare cells in $::env(PICTURE_DEF)"
  }

  set centres [dict create]
  dict for {group cells} $points {
    set count [llength $cells]
    dict set centres $group [list [expr {[tcl::mathop::+ {*}[lmap p $cells {lindex $p 0}]] / $count}] \
                                  [expr {[tcl::mathop::+ {*}[lmap p $cells {lindex $p 1}]] / $count}]]
  }

  # A group is a few tens of microns across, a few pixels here, so a ring
  # marks it. Its number goes on the side away from the nearest other group.
  dict for {group centre} $centres {
    lassign $centre x y
    set nearest Inf
    set side 1
    dict for {other place} $centres {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$other ne $group && $distance < $nearest} {
        set nearest $distance
        set side [expr {[lindex $place 0] > $x ? -1 : 1}]
      }
    }
    add_label -position [list $x $y] -anchor center -color red -size 24 "\u25ef"
    add_label -position [list [expr {$x + $side * 55}] $y] -anchor [expr {$side > 0 ? "left center" : "right center"}] \
      -color yellow -size 14 $group
  }

  # The GUI has no view area of its own offscreen, so the die is given.
  set die [$block getDieArea]
  save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 1100 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
} message]} {
  puts "ERROR $message"
  exit 1
}
exit
