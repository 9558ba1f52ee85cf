# Revision 4 on each part's revision 3 layout: a swap waits for a BIST, and
# DONE rises alone
#
# RTL (doc/interface.rst, Frames, Where requests meet and Test access port):
#   swap = swap_request && !drain_busy && !bist_blocked && bank_clearing == 0
#          in the frame controller, bist_blocked being the register file's
#          bist_busy || bist_starting
#   ending <= finish in the BIST controller, DONE set by ending and cleared
#          by start, so the edge that ends a run moves BUSY, PASS and the
#          fail bits and the next one DONE alone
#   clock_request = take | run | ending
#
# Revision 3 left bist_blocked on the net eco3_bist_blocked. ending is a
# spare flop on the BIST controller's gated clock.

set blocked [find_net eco3_bist_blocked]
set drain_busy [find_register u_core.u_regs.u_frame.drain_busy]
set done [find_register u_core.u_mbist.done]
set bist_gate [find_inst u_core.u_clkrst.u_gate_bist.u_cell]

# the nets that a register's output reaches through repair buffers
proc buffered_copies {net} {
  set nets [list [$net getName]]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_copies [pin_net $inst X]]
    }
  }
  return $nets
}

# swap: each pin that reads drain_busy, or a copy of it behind buffers and
# inverter pairs, and leads to fit_start (which takes swap itself) or to
# swap_pending, reads drain_busy | bist_blocked instead. Some netlists
# build the swap term and the pending flag's from two copies of
# ~drain_busy & ~clearing, so every such pin moves, not one net.
set targets [dict create]
foreach name {fit_start swap_pending} {
  dict set targets [[pin_net [find_register u_core.u_regs.u_frame.$name] D] getName] 1
}
set copies [dict create [[pin_net $drain_busy Q] getName] 0]
set pending [list [pin_net $drain_busy Q]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set copy [pin_net $inst [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {![dict exists $copies [$copy getName]]} {
        dict set copies [$copy getName] [expr {[dict get $copies [$net getName]] ^ ($kind eq "inv")}]
        lappend pending $copy
      }
    }
  }
}
set swap_pins [dict create]
dict for {name inverted} $copies {
  foreach load [loads_of [find_net $name]] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]] || ![reaches_any $load $targets 5]} {
      continue
    }
    if {$inverted} {
      flow_fail "ECO: [[$load getInst] getName] takes ~drain_busy into the swap logic"
    }
    dict lappend swap_pins $name $load
  }
}
if {[dict size $swap_pins] == 0} {
  flow_fail "ECO: no pin takes drain_busy into the swap logic"
}
set index 0
dict for {name loads} $swap_pins {
  set hold_cell [take_spare or2_1 $loads]
  set hold [new_net eco4_swap_held_$index]
  incr index
  join_pin $hold_cell A [find_net $name]
  join_pin $hold_cell B $blocked
  join_pin $hold_cell X $hold
  foreach load $loads {
    join_pin [$load getInst] [[$load getMTerm] getName] $hold
  }
}

# DONE: its next state is (~start & done) | finish in one cell, whose finish
# pin moves to the new ending flop
set done_d [unbuffered [pin_net $done D]]
set done_cell [[driver_of $done_d] getInst]
set done_q_nets [buffered_copies [pin_net $done Q]]
set finish_pins {}
set known 0
foreach iterm [$done_cell getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set name [[$iterm getNet] getName]
  if {$name in $done_q_nets || $name eq "eco3_start_low"} {
    incr known
  } else {
    lappend finish_pins $iterm
  }
}
if {[[$done_cell getMaster] getName] ne "sg13g2_a21o_1" || $known != 2 || [llength $finish_pins] != 1} {
  flow_fail "ECO: DONE's next state is not (~start & done) | finish in [$done_cell getName] ([[$done_cell getMaster] getName])"
}
set finish_pin [lindex $finish_pins 0]
set finish [$finish_pin getNet]

set ending_cell [take_spare sdfrbpq_1 [list [$done findITerm CLK] $finish_pin]]
set ending [new_net eco4_ending]
join_pin $ending_cell D $finish
join_pin $ending_cell CLK [pin_net $done CLK]
join_pin $ending_cell RESET_B [pin_net $done RESET_B]
join_pin $ending_cell Q $ending
join_pin $done_cell [[$finish_pin getMTerm] getName] $ending

# The controller's clock gate also opens for the edge that raises DONE. The
# enable's logic stands beside the controller and a buffer chain takes it
# to the gate, so the OR goes in at the logic net, made of a NOR2 and an
# inverter since that group's OR2 is taken.
set request [unbuffered [pin_net $bist_gate GATE]]
set request_loads [loads_of $request]
if {[llength $request_loads] != 1} {
  flow_fail "ECO: the BIST clock gate's enable [$request getName] has [llength $request_loads] loads, expected one"
}
set request_load [lindex $request_loads 0]
set request_low_cell [take_spare nor2_1 [list [driver_of $request]]]
set request_low [new_net eco4_bist_clock_idle]
join_pin $request_low_cell A $request
join_pin $request_low_cell B $ending
join_pin $request_low_cell Y $request_low
set request_cell [take_spare inv_1 [list [$request_low_cell findITerm Y]]]
set request_new [new_net eco4_bist_clock_request]
join_pin $request_cell A $request_low
join_pin $request_cell Y $request_new
join_pin [$request_load getInst] [[$request_load getMTerm] getName] $request_new

# revision 4: IDCODE version 0x4, ID low byte 0x04
foreach bit {0 1 2 8 9 10} {
  swap_revision_bit $bit
}
