# Scan flops in place of the chain flops, before the power grid
source flow/setup.tcl

set block [ord::get_db_block]

# In shift mode scan_en from its pad drives every scan enable. Each scan
# input starts on the flop's own output until the chains are stitched
# after global placement.
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  flow_fail "scan_en pad drives no net"
}

set swapped 0
foreach candidate [scan_candidates] {
  lassign $candidate flop twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$flop getPlacementStatus]
  set location [$flop getLocation]
  set orientation [$flop getOrient]
  $flop rename ${name}_unscanned

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus $status
  }
  odb::dbInst_destroy $flop
  incr swapped
}
puts "SCAN swapped $swapped flops to scan flops"

# Clock gates that synthesis inferred come with their test enable tied off.
# In test mode every gate must be open, so those enables go to test_mode.
set test_mode [[[$block findInst pad_test_mode] findITerm p2c] getNet]
if {$test_mode eq "NULL"} {
  flow_fail "test_mode pad drives no net"
}
set opened 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$gate findITerm SCE]
  set net [$enable getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $test_mode
    incr opened
  }
}
puts "SCAN tied $opened clock gate test enables to test_mode"

# tie cells left without a load, but for the revision ties, whose open half
# is kept for a metal change (rtl/sd_revision.sv)
foreach tie [$block getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [is_revision_tie $tie]} {
    continue
  }
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_def [flow_env OUTPUT_DEF build/scan/sundial_chip.def]
