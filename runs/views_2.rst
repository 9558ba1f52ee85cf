Views 2: spi_mosi hold of the 111 MHz grade
===========================================

``make GRADE=111 LAYOUT_THREADS=6 SIGNOFF_JOBS=6 signoff`` rebuilt the grade
in an empty ``build/g111``. The GDS was 9146f23c..., equal to its record, and
sign-off gave ``SIGNOFF PASS sundial_chip_111: 30 passed``. ``make GRADE=111
check-views`` then failed at slow on one item, as at the release::

    FAIL spi_mosi hold slack 1.376 ns through the views, 1.964 ns at sign-off
    spi_mosi        18.771    18.461  -0.310     1.964     1.376  -0.587

The typical and fast corners passed, with the same port 0.375 and 0.268 ns
worse through the views.

Cause
-----

The model is right, and the check was comparing it with a figure for another
path. Sign-off's ``sta.tsv`` lists only the worst path of each endpoint. So
the check can take a sign-off figure for an input only from an endpoint whose
own worst path starts at that input. For ``spi_mosi`` at hold that endpoint
is ``u_spi.shift_in[0]``. The input's worst path, though, ends at
``u_spi.next_address[1]``, where sign-off lists the register's own loop
instead::

    slack  min  hold  0.752691  u_core.u_spi.next_address[1]$_DFFE_PP0P_/D  u_core.u_spi.next_address[1]$_DFFE_PP0P_/Q
    slack  min  hold  1.963752  u_core.u_spi.shift_in[0]$_DFF_PP0_/D        spi_mosi

We timed the flat layout in openroad with sign-off's own ``final.odb``,
SPEF, Liberty and ``constraints/grade111/func.sdc``. The path from
``spi_mosi`` to ``next_address[1]/D`` has 1.377 ns of slack, and the path to
``shift_in[0]/D`` has 1.964 ns, the same as sign-off's row. Both share the
pad and the hold chain ``hold3200``, ``hold3606`` and ``rebuffer2519``. After
that, the branch to ``shift_in[0]`` has two more delay cells (``hold2649``,
``hold2650``, 1.418 ns), while the branch to ``next_address[1]`` goes through
three gates of the address mux (0.833 ns). The model's hold arc is the worst
path over all of the input's capture registers. At the board it reads
1.3764 ns, against 1.3765 ns in the flat layout. The driving cell, the clock
latency folded into the arc and the board SDC add nothing to the gap.

How far apart the two branches lie depends on where the layout's hold repair
put its delay cells, so it changes from one layout to the next. For the
100 MHz part the gap stayed under the 0.5 ns bound. The same check showed the
effect elsewhere at slow. The worst ``tdi`` setup path ends at
``u_tap.bypass_q``, and the worst ``tms`` hold path at ``u_tap.state[1]``,
where sign-off lists paths between registers. The event inputs' setup paths
end at their receiver registers, where sign-off lists the path from
``u_tap.select_extest``.

Fix
---

``flow/views.tcl`` now writes ``ports_CORNER.tsv`` beside the timing model.
It gives the slack and the endpoint of each port's worst path in the session
that wrote the model. ``scripts/check_views.tcl`` looks up sign-off's row at
that endpoint. Where that row starts at the port, the port is judged as
before. Where it starts elsewhere, sign-off's figure for the port comes from
another endpoint and can only be higher. The model must then read at most
0.1 ns better than that figure, and at most 0.5 ns worse than the session's
own timing of the path. Such rows carry a ``*`` and an ``INFO`` line naming
the listed path. ``scripts/views.mk`` treats the new file as a view input
and copies it for the fault case. Tolerances, the board SDC and the
constraints are unchanged. Rebuilding the views gave the same Liberty, SPEF,
LEF, netlist and GDS checksums as before.

=================  ======  ================================  ================================
port               corner  before (sign-off / views, delta)  after (reference / views, delta)
=================  ======  ================================  ================================
``spi_mosi`` hold  slow    1.964 / 1.376, -0.587, FAIL       1.377 / 1.376, -0.000*
``spi_mosi`` hold  typ     1.170 / 0.795, -0.375             0.795 / 0.795, -0.000*
``spi_mosi`` hold  fast    0.752 / 0.484, -0.268             0.484 / 0.484, +0.000*
``tdi`` setup      slow    33.993 / 33.814, -0.179           33.814 / 33.814, -0.000*
``tms`` hold       slow    1.198 / 1.083, -0.115             1.084 / 1.083, -0.000*
=================  ======  ================================  ================================

After the change ``make GRADE=111 check-views`` passes at slow, typical and
fast, with 100 port slacks compared at each. At slow, 14 of them are
against the session's own timing (``spi_mosi`` hold, ``tdi`` setup, ``tms``
hold and the setup of 11 event inputs), at typical 2 and at fast 2.
``make GRADE=111 check-views-faults`` still fails on the moved pin, with
the three expected lines. In hand-made copies of the slow views, a missing
``ports_slow.tsv`` stopped the check, and ``spi_mosi`` hold set to 2.000 ns
in that file failed it::

    FAIL spi_mosi hold slack 1.376 ns through the views, 2.000 ns in the layout it was written from

Setup of ``spi_mosi`` is still 0.310 ns worse through the views than at
sign-off. Here the model agrees with its own session (18.460 ns), so this
gap lies between that session's timing and sign-off's. It is inside the
bound and was not looked into.

Not checked
-----------

The 100 MHz part was not rebuilt, because ``build/`` is used by others. Its
views predate ``ports_CORNER.tsv``, so its check fails on the missing file
until ``make views`` writes them again. Which of its ports would then be
judged against the session's own timing was not seen. Where sign-off does
not list a port's own worst path, that path is now checked only against the
session that wrote the model, and no longer against sign-off's extraction.
The flat openroad run was made at slow only.
