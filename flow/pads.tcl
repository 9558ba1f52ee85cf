# Pad ring: corners, pads in the order of the pad list, fillers and bond pads

proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names ${name}_$bit
  }
  return $names
}

proc pad_names {names} {
  return [lmap name $names {string cat pad_ $name}]
}

# Each list runs in the direction of its row: west and east from south to
# north, south and north from west to east.
set west_pads [lreverse [pad_names [concat \
  iovss_w0 vss_w0 ev0_valid ev0_ref [bits ev0_col 7 0] clk [bits ev0_ts 9 0] vdd_w0 iovdd_w0]]]
set south_pads [pad_names [concat \
  iovss_s0 vss_s0 ev1_valid ev1_ref [bits ev1_col 7 0] [bits ev1_ts 9 0] vdd_s0 iovdd_s0]]
set east_pads [pad_names [concat \
  iovss_e0 vss_e0 rst_n test_mode scan_en [lreverse [bits scan_in 3 0]] [lreverse [bits status 3 0]] \
  spi_sclk spi_cs_n spi_mosi spi_miso tck tms tdi tdo trst_n vdd_e0 iovdd_e0]]
set north_pads [pad_names {vss_n0 vdd_n0 vss_n1 vdd_n1}]

# The 512-column part's pads of the ninth column bit come out of synthesis
# named after their generate blocks (g_ev0_col_8.pad_ev0_col_8). They take
# their plain names here, so that the bond pads, the ring's checks and the
# pad list find them as they find the others.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_\w+[./](pad_ev[01]_col_8)$} [string map {\\ {}} [$inst getName]] -> plain_name]} {
    $inst rename $plain_name
  }
}

# Bit 8 follows bit 7 in its lane's bond order. The west list runs against
# the bond order, so there it goes ahead of bit 7.
if {[[ord::get_db_block] findInst pad_ev0_col_8] ne "NULL"} {
  set west_pads [linsert $west_pads [lsearch -exact $west_pads pad_ev0_col_7] pad_ev0_col_8]
}
if {[[ord::get_db_block] findInst pad_ev1_col_8] ne "NULL"} {
  set south_pads [linsert $south_pads [expr {[lsearch -exact $south_pads pad_ev1_col_7] + 1}] pad_ev1_col_8]
}

# the ring's supplies join along it by abutment
connect_supplies

set pad_width 80.0
set corner_size 180.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set row_start [expr {$io_offset + $corner_size}]
set row_end [expr {$die_side - $io_offset - $corner_size}]

# Spreads pads evenly over a stretch of a row at whole microns, with room for
# a filler in every gap.
proc spread_pads {row pads first last} {
  set count [llength $pads]
  set gap [expr {($last - $first - $count * $::pad_width) / ($count + 1)}]
  if {$gap < 2.0} {
    flow_fail "$count pads do not fit between $first and $last on $row"
  }
  set index 0
  foreach pad $pads {
    set location [expr {floor($first + $gap * ($index + 1) + $::pad_width * $index)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

spread_pads IO_WEST $west_pads $row_start $row_end
spread_pads IO_SOUTH $south_pads $row_start $row_end

# The northeast keep-out takes no signal wire, so east signal pads stay
# south of it and north pads west of it. The last two east pads are supplies.
set keepout_clearance 20.0
set east_signal_pads [lrange $east_pads 0 end-2]
set east_signal_end [expr {$keepout_south - $keepout_clearance}]

# On a small die the east pads do not fit south of the keep-out, so they
# close up to 4 um gaps and the top ones reach the core through the gap
# between the pad ring and the core, south of the keep-out.
set east_least_gap 4.0
set east_signal_least [expr {$row_start + [llength $east_signal_pads] * ($pad_width + $east_least_gap) + $east_least_gap}]
if {$east_signal_end < $east_signal_least} {
  set east_signal_end $east_signal_least
}
spread_pads IO_EAST $east_signal_pads $row_start $east_signal_end
spread_pads IO_EAST [lrange $east_pads end-1 end] [expr {max($keepout_south, $east_signal_end)}] $row_end
spread_pads IO_NORTH $north_pads $row_start [expr {$keepout_west - $keepout_clearance}]

place_corners sg13g2_Corner

# The supply pads break spacing rules where they touch another pad, so
# every gap keeps at least the narrowest filler.
set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads 70 um outside the pads, between them and the seal ring
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-70.0}]] pad_*
remove_io_rows

# Chip ports sit on their bond pads. The placer gives each port two pins on
# TopMetal2, one on the bond pad and one on the pad's edge, while signals
# may use Metal1 to Metal5 alone, ports included, and a port with two pins
# stops the router's checker. Each signal port keeps one pin, the bond pad's
# square on Metal5, which the pad reaches by abutment on every metal. A
# supply port gets such a pin on every one of its pads, so that the grid is
# fed from all of them.
place_io_terminals */pad
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  set bond_pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      lappend bond_pads [$iterm getInst]
    }
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {[llength $bond_pads] == 0 || (!$supply && [llength $bond_pads] != 1)} {
    flow_fail "port [$bterm getName] has [llength $bond_pads] bond pads"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach bond_pad $bond_pads {
    set box [$bond_pad getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
