# Revision 5 on each part's revision 4 layout: READY stays 0 from a run's
# second cycle until the next reset of the clk domain
#
# RTL (doc/interface.rst, Test access port):
#   ready <= (clear_finished || bank_clearing == 0) && !bist_busy
#            && !bist_ending && !done
#          in the register file, bist_ending being the BIST controller's
#          ending, 1 between the edge that ends a run and the one that
#          raises DONE
#
# Revision 4 left ending on the net eco4_ending, the Q of a spare flop.
# READY's next state passes through an AND2 whose other input is ending
# inverted.

set ending [find_net eco4_ending]
set ready [find_register u_core.u_regs.ready]
set ready_next_old [pin_net $ready D]

set settled_cell [take_spare inv_1 [list [driver_of $ending] [$ready findITerm D]]]
set settled [new_net eco5_bist_not_ending]
join_pin $settled_cell A $ending
join_pin $settled_cell Y $settled

set gate_cell [take_spare and2_1 [list [$ready findITerm D] [$settled_cell findITerm Y]]]
set ready_next [new_net eco5_ready_next]
join_pin $gate_cell A $ready_next_old
join_pin $gate_cell B $settled
join_pin $gate_cell X $ready_next
join_pin $ready D $ready_next

# revision 5: IDCODE version 0x5, ID low byte 0x05
foreach bit {0 8} {
  swap_revision_bit $bit
}
