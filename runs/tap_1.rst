TAP 1: boundary scan and memory BIST on the final netlist, from the BSDL
========================================================================

``make tap-runs`` ran at commit bd28d4d on the final netlist
(build/final/sundial_chip.v, the signed-off layout). The simulator runs the
netlist four-state from X with the kit's cell, pad and SRAM models and no
specify blocks. The testbench (scripts/tap_tb.sv) no longer has the TAP typed
in. It includes a file that scripts/bsdl_svh.py writes from
doc/sundial_chip.bsdl, with the instruction length and capture value, every
opcode, the IDCODE, the TCK rate, the MBIST register length, and the boundary
register cell by cell with its pin, its capture flop and its safe value. A
BSDL that disagrees with the chip therefore fails the netlist run.

Runs
----

The times are wall seconds of each simulator call, compile included.

======================  ==========================================  ========  =========
run                     what it covers                              result    seconds
======================  ==========================================  ========  =========
``boundary``            IDCODE after reset and by opcode, BYPASS    pass      0.2
                        under all 12 codes, SAMPLE with ``clk``
                        held low and high, PRELOAD of the safe
                        values, four EXTEST rounds, cells
                        transparent under IDCODE and after
                        Test-Logic-Reset
``mbist``               MBIST register before and after a request,  pass      0.7
                        March C- over all eleven macros
``mbist_stuck_bit``     the same with bit 31 of the BIST write      fails,    0.7
                        data of bank 2 buffer 1 tied low            as meant
``check-bsdl-fault``    the BSDL with cells 12 and 35 swapped, and  both      0.5
                        with an attribute that the reader does      caught
                        not know
======================  ==========================================  ========  =========

Boundary scan::

     4.657 us  IDCODE 15d47001 after Test-Logic-Reset and under opcode 0001
    33.457 us  BYPASS one bit long under all 12 opcodes
    41.961 us  PRELOAD 0010 of 071ab96ad1c, taken by the core under EXTEST 0000
    46.621 us  EXTEST captured 1ffffefffff from the pins, core takes 04ed7855e11
  PASS boundary scan: IDCODE 15d47001, BYPASS under 12 opcodes, SAMPLE/PRELOAD and EXTEST over 41 cells

Memory BIST, then the same with the stuck bit::

    13.045 us  MBIST 1000 requested, register 8000
   115.725 us  MBIST register 6000 after 8500 cycles
  PASS memory BIST: register 6000 (DONE, PASS, none of the 11 macros failing) within 8500 cycles

   115.725 us  MBIST register 4020 after 8500 cycles
  failing macro: bank 2 buffer 1 (bit 5 is 1)
  FAIL memory BIST: 1 mismatches, failing bank 2 buffer 1

The swapped BSDL fails at the two pins that trade places, and the reader
refuses the unknown attribute::

  mismatch: SAMPLE captured 037b9621a6c, pins 03fb9620a6c, differing at ev1_ts[4] ev0_ts[2]
  mismatch: EXTEST round 0: the core took 10f378b87e9, expected 107378b97e9, differing at ev1_ts[4] ev0_ts[2]
  caught: FAIL BSDL build/checks/faults/bsdl/unread.bsdl: attributes not read: BOUNDARY_LENGHT

Before and after
----------------

=======================================  ======================  =======================================
item                                     before                  after
=======================================  ======================  =======================================
register order, opcodes, IDCODE          typed into the bench    read from the BSDL
BYPASS codes run                         2 (``1111``, ``0110``)  all 12
PRELOAD                                  shifted under SAMPLE    own step, safe values on the valid cells
failing BIST report                      register bits           register bits and macro names
planted faults in ``make check-faults``  7                       8, all caught
=======================================  ======================  =======================================

Not checked
-----------

The BSDL was checked only by the project's own reader and by the netlist
runs, not by a board tester's BSDL compiler. The runs have no timing, so
TCK at 20 MHz and ``tdo`` on the falling edge are covered by sign-off's
timing of the TAP, not here. The bench's cycle count adds up only the
waits between polls and leaves out the ``clk`` cycles of each scan, so it is
not the run length: DONE was read at 115.725 us for a request at 13.045 us,
10,268 cycles of the 10 ns clock, against the 10,251 cycles of
``BIST_BUSY`` that the interface gives. The stuck bit covers one macro of
eleven, and a refused BIST request is covered by the top-level bench, not
by these runs. The linkage pins have no cells and are not reached by
EXTEST.
