# Revision 3 on each part's revision 2 layout: the requests that meet a BIST
#
# RTL (doc/interface.rst, Where requests meet and Resets):
#   R33  spectrum_start = spectrum_read_taken && !bist_blocked, where
#        bist_blocked = bist_busy || bist_starting; a refused part 0 read sets
#        TABLE_REFUSED through read_table_refused[0] and loads no response;
#        the store takes a read while bist_run is 0
#   R40  start = accept & ~lanes_enabling in the BIST controller, while
#        bist_starting stays accept
#   R38  u_tap_reset's second stage has no reset (SYNC_ASSERT)
#   R39  so have u_core_reset's and u_hard_reset's
#
# The nets are found from the registers and macro pins that synthesis names,
# so the same change runs on every part. Two kinds of net have no such
# anchor and are named per part below, each checked against its driver: the
# BIST controller's ~start, and a copy of ~spectrum_start that one netlist
# gives the pending flag apart from the decode that drives the spectrum read
# register.
#
#   part     net (driver)                 role
#   100 MHz  _08818_ (_30056_ or4)        ~start
#            _10156_ (_31394_ nand3)      ~spectrum_start into the pending flag
#   grade    _03966_ (_25078_ nand4)      ~start
#   compact  _08718_ (_29960_ or4)        ~start

set part [flow_env ECO_PART base]
set decode_edits [dict create \
  base    {{_10156_ _31394_ sg13g2_nand3_1}} \
  grade   {} \
  compact {}]
# ~start of the BIST controller: net, driver and its master
set start_nets [dict create \
  base    {_08818_ _30056_ sg13g2_or4_1} \
  grade   {_03966_ _25078_ sg13g2_nand4_1} \
  compact {_08718_ _29960_ sg13g2_or4_2}]
if {![dict exists $decode_edits $part] || ![dict exists $start_nets $part]} {
  flow_fail "ECO: no revision 3 mapping for part $part"
}

# The driver moves to a new net, and the old net, with every load and
# buffer on it, is then driven by the cell that the change puts there.
proc split_driver {net name} {
  set driver [driver_of $net]
  set raw [new_net $name]
  join_pin [$driver getInst] [[$driver getMTerm] getName] $raw
  return $raw
}

# the loads of a net, through the repair buffers on it
proc loads_through_buffers {net} {
  set loads {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_through_buffers [pin_net $inst X]]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

proc tie_high {iterms} {
  set pins {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend pins [list $x $y $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  set group 0
  for {set first 0} {$first < [llength $pins]} {incr first 7} {
    set chunk {}
    foreach entry [lrange $pins $first [expr {$first + 6}]] {
      lappend chunk [lindex $entry 2]
    }
    set tie [take_spare tiehi $chunk]
    set net [new_net eco3_tie_high_$::tie_groups]
    incr ::tie_groups
    join_pin $tie L_HI $net
    foreach iterm $chunk {
      join_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
  }
}
set tie_groups 0


# anchors
set run [find_register u_core.u_mbist.run]
set run_q [pin_net $run Q]
set spectrum_read [find_register u_core.u_regs.spectrum_read]
set read_q [pin_net $spectrum_read Q]
set refused_pipe [find_register {u_core.u_regs.read_table_refused[0]}]
set store [find_inst u_core.u_spectrum.u_ram.u_macro]


# R40: the loads of ~start that reach a BIST controller register take
# ~start | D0 | D1, the lane enables as they will be after the edge, so that
# a CTRL write enabling a lane refuses the request. The register file's
# loads keep ~start, which is ~bist_starting in the RTL.
set start_low [expect_driver {*}[dict get $start_nets $part]]
set lane_d {}
foreach lane {0 1} {
  lappend lane_d [pin_net [find_register u_core.u_regs.lane${lane}_enable] D]
}

set controller_d {}
set register_d {}
foreach inst [$block getInsts] {
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL" || [is_combinational $inst]} {
    continue
  }
  if {[string match {u_core.u_mbist.*} [$inst getName]]} {
    dict set controller_d [[$d_pin getNet] getName] 1
  } elseif {[string match {u_core.u_regs.*} [$inst getName]]} {
    dict set register_d [[$d_pin getNet] getName] 1
  }
}
set controller_loads {}
foreach load [loads_through_buffers $start_low] {
  set to_controller [reaches_any $load $controller_d 8]
  set to_registers [reaches_any $load $register_d 8]
  if {$to_controller && $to_registers} {
    flow_fail "ECO: [[$load getInst] getName] takes ~start to the BIST controller and the register file alike"
  }
  if {$to_controller} {
    lappend controller_loads $load
  }
}
if {[llength $controller_loads] == 0} {
  flow_fail "ECO: ~start ([$start_low getName]) reaches no BIST controller register"
}

set next_cell [take_spare or2_1 $controller_loads]
set lanes_next [new_net eco3_lanes_enabled_next]
join_pin $next_cell A [lindex $lane_d 0]
join_pin $next_cell B [lindex $lane_d 1]
join_pin $next_cell X $lanes_next
set refuse_cell [take_spare or2_1 $controller_loads]
set start_refused_low [new_net eco3_start_low]
join_pin $refuse_cell A $start_low
join_pin $refuse_cell B $lanes_next
join_pin $refuse_cell X $start_refused_low
foreach load $controller_loads {
  join_pin [$load getInst] [[$load getMTerm] getName] $start_refused_low
}

# R33: bist_blocked = run | bist_starting = NAND2(~start, ~run), with ~run
# from an inverter beside the run register, so that the new wires do not
# load the run register. The immediate read's paths take bist_blocked
# through one more gate at most.
set run_low_cell [take_spare inv_1 [list [$run findITerm Q]]]
set run_low [new_net eco3_run_low]
join_pin $run_low_cell A $run_q
join_pin $run_low_cell Y $run_low
set blocked_cell [take_spare nand2_1 [list [driver_of $start_low] [$spectrum_read findITerm D]]]
set blocked [new_net eco3_bist_blocked]
join_pin $blocked_cell A $start_low
join_pin $blocked_cell B $run_low
join_pin $blocked_cell Y $blocked
set blocked_low_cell [take_spare inv_1 [list [$blocked_cell findITerm Y] [$spectrum_read findITerm D]]]
set blocked_low [new_net eco3_bist_open]
join_pin $blocked_low_cell A $blocked
join_pin $blocked_low_cell Y $blocked_low

# spectrum_start gated at its logic net, so that the read, the pending flag,
# the address's clock gates and any immediate-read term behind it follow. A
# load on the way to the response register gets a gate of its own beside it.
set response_d {}
foreach inst [$block getInsts] {
  if {[string first {u_core.u_regs.response_data} [string map {\\ {}} [$inst getName]]] == 0} {
    dict set response_d [[[$inst findITerm D] getNet] getName] 1
  }
}
set start_net [unbuffered [pin_net $spectrum_read D]]
set start_loads [loads_of $start_net]
set start_raw [split_driver $start_net eco3_spectrum_start_raw]
set response_loads {}
foreach load $start_loads {
  if {[reaches_any $load $response_d 12]} {
    lappend response_loads $load
  }
}
set start_gate [take_spare and2_1 $start_loads]
join_pin $start_gate A $start_raw
join_pin $start_gate B $blocked_low
join_pin $start_gate X $start_net
foreach load $response_loads {
  join_pin [$load getInst] [[$load getMTerm] getName] $start_raw
}

# a copy of ~spectrum_start that some netlists give the pending flag
foreach edit [dict get $decode_edits $part] {
  lassign $edit net_name driver_name master
  set net [expect_driver $net_name $driver_name $master]
  set loads [loads_of $net]
  set raw [split_driver $net eco3_${net_name}_raw]
  set gate [take_spare or2_1 $loads]
  join_pin $gate A $raw
  join_pin $gate B $blocked
  join_pin $gate X $net
}

# a refused read sets TABLE_REFUSED through the read-ahead pipeline
set pipe_d [pin_net $refused_pipe D]
set pipe_term [take_spare a21oi_1 [list [$refused_pipe findITerm D]]]
set pipe_low [new_net eco3_read_refused_low]
set pipe_new [new_net eco3_read_refused]
join_pin $pipe_term A1 $start_raw
join_pin $pipe_term A2 $blocked
join_pin $pipe_term B1 $pipe_d
join_pin $pipe_term Y $pipe_low
set pipe_inverter [take_spare inv_1 [list [$pipe_term findITerm Y]]]
join_pin $pipe_inverter A $pipe_low
join_pin $pipe_inverter Y $pipe_new
join_pin $refused_pipe D $pipe_new

# the store takes a read while the run is off: A_REN = read & ~run, and
# A_MEN = A_REN | the old enable, which holds every write. Each macro pin is
# driven by a spare BUF4, since the nearest spares stand some 300 um away.
set store_ren [$store findITerm A_REN]
set store_men [$store findITerm A_MEN]
set men_old [pin_net $store A_MEN]
set store_run_cell [take_spare inv_1 [list [$run findITerm Q]]]
set store_run_low [new_net eco3_store_run_low]
join_pin $store_run_cell A $run_q
join_pin $store_run_cell Y $store_run_low
set ren_gate [take_spare and2_1 [list $store_ren]]
set ren_logic [new_net eco3_store_read_take]
join_pin $ren_gate A $read_q
join_pin $ren_gate B $store_run_low
join_pin $ren_gate X $ren_logic
set men_gate [take_spare or2_1 [list $store_men]]
set men_logic [new_net eco3_store_take]
join_pin $men_gate A $ren_logic
join_pin $men_gate B $men_old
join_pin $men_gate X $men_logic
set ren_buffer [take_spare buf_4 [list $store_ren]]
set ren [new_net eco3_store_read_enable]
join_pin $ren_buffer A $ren_logic
join_pin $ren_buffer X $ren
set men_buffer [take_spare buf_4 [list $store_men]]
set men [new_net eco3_store_enable]
join_pin $men_buffer A $men_logic
join_pin $men_buffer X $men
join_pin $store A_REN $ren
join_pin $store A_MEN $men

# R38 and R39: the TAP reset, the core reset and the hard reset reach their
# domains at a clk edge, their second stage's reset pin held high
set stage_pins {}
foreach name {u_tap_reset u_core_reset u_hard_reset} {
  lappend stage_pins [[find_register u_core.u_clkrst.$name.stage2_q] findITerm RESET_B]
}
tie_high $stage_pins

# revision 3: IDCODE version 0x3, ID low byte 0x03
foreach bit {0 8} {
  swap_revision_bit $bit
}
