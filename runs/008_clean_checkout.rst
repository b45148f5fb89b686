.. ===========================================================================
.. 008_clean_checkout.rst
.. First make signoff from a clean checkout
.. ===========================================================================

===========================================
Run 008: make signoff from a clean checkout
===========================================

1. Run
------

A fresh clone of commit ``7577f78`` (the clock tree of run 005, the scripts
of run 004 otherwise) ran ``make signoff`` on 8 threads with an empty build
folder. It rebuilt synthesis, floorplan, grid, placement, clock tree, global
and detailed routing, fill, GDS and views, ran the whole
``signoff run signoff/lifford_ord.toml --record``, and then the project's
checks one after another. It took from 20:24 to 23:24 on a machine shared
with other runs. The clone held no copy of the locked limits' source, so the
lock check was not applicable there. ``signoff lock`` in the working
checkout gave ``LOCK PASS``.

Every stage figure equals run 005's to the last digit (setup -3.1 ps at SS,
hold -0.3 ps at FF, lclk skew 117.3 ps), so the flow repeats exactly at a
fixed thread count.

2. Sign-off
-----------

``signoff run`` ended with::

    SIGNOFF FAIL lifford_ord (not signed off): 23 passed; failed: slack, record;
    open: ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The failed and open items are given in the table below.

==========  ============================================================
Check       Tool's line
==========  ============================================================
slack       setup/func/SS -0.003141 ns, u_regs.io_en_reg/QN to
            u_egress.p_credit[7]_reg/D, 2 of 23288 endpoints;
            hold/func/FF and hold/shift/FF -0.000344 ns at a
            register-file write data pin, 1 endpoint
record      nothing fails under the pending row lifford_ord:record
            (18 figures were written to runs/signoff.csv)
ir          drop/VDD 11.57 %, drop/VSS 9.2644 % (grid of run 004)
clocks      port_skew/func/SS/lclk 0.059159 ns at 2 of 1480 port
            registers; slew/func/TT 88.546 ps at
            u_ingress.in_req[7]_reg/CLK, 17 of 10961 pins
electrical  slew/func/SS 44 pins over 0.32 ns, worst 0.3691 ns;
            slew/func/FF 20 pins, worst 0.3242 ns
==========  ============================================================

The record check fails only on its stale pending row: the run wrote its
figures, and the row has since been removed.

3. Project checks
-----------------

The project's checks on the final database and its SPEF gave the results in
the table below.

===============  ======  ====================================================
Check            Result  Figures
===============  ======  ====================================================
check-scan       PASS    32 chains, 10,781 flops, longest 363, no error
check-xprop      PASS    no control output unknown after reset
check-clocks     FAIL    SS func: lclk skew 117.3 ps, fclk 101.7 ps, slew
                         109.9 ps; FF: fclk skew 81.6 ps, 55 pins over 60 ps
report-hold      PASS    8.67% of cell area (9,941 buffers, 724.7 um2)
check-cells      PASS    SLVT 15.71%, utilization 57.13%
===============  ======  ====================================================

The hold buffers by cause, at FF in func, are given in the table below.

===============  =======  =========  ======
Cause            Buffers  Area um2   Share
===============  =======  =========  ======
lclk and cclk    269      19.61      0.23%
SRAM pins        396      28.87      0.35%
scan chains      5,253    382.94     4.58%
other            4,023    293.28     3.51%
total            9,941    724.70     8.67%
===============  =======  =========  ======

This run proves the chain from a clean checkout. Its misses are those of
run 005, whose causes run 006 (clock wire RC) and run 007 (power grid) take
up.
