.. ===========================================================================
.. 004_eco.rst
.. ECO stage on the routed database of run 004
.. ===========================================================================

=================================
Run 004: ECO on the routed design
=================================

1. Run
------

``flow/eco.tcl`` was run with ``openroad -threads 4`` on the routed database
and extraction of run 004, with the thread count of the session set to 4.
``make eco`` was not used, because the stamps of the clock tree and later
stages no longer match the scripts of run 004, so make would have rebuilt the
design from the clock tree. No ECO route completed, and ``flow/finish.tcl``
still reads the routed database.

2. Slew repair
--------------

Before repair, the flow's extraction gives the same counts as sign-off's
electrical check: 49 pins over the 320 ps Liberty limit at SS and 20 at FF.
``repair_design`` without a margin found 27 nets. With a 10% slew and
capacitance margin it found 73 nets, inserted 62 buffers and resized 8 cells.
The hold repair that follows then started from -8.1 ps at a register-file
write data pin and ended at +5.1 ps with 16 buffers. Setup repair found no
violation with the 5 ps margin. The repaired design was legalised with 78
cells moved, at most 9.8 um. Slews after the route were not measured.

3. DRT-1231
-----------

The stop in the first ECO route was::

    [ERROR DRT-1231] Pin u_cache_queue.sb_pstamp\[103\]\[3\]_reg/SE does not have access point

The repair did not touch that pin. Its net (``net9296``, a scan-enable
net) kept its pins, and no cell that the ECO added, moved or resized lies
within 11 um of the register. Neighbouring cells are therefore not the
cause.

The routed database is not clean to the router once it is read back.
``drt::check_drc`` on ``routed.odb`` alone reports 794 markers, although
detailed routing ended with none, and the same 794 appear after fill. The
markers are given by type in the table below.

================================  =====  =====  =====  =====  =====
Type                              M1     M2     M3     M4     M5
================================  =====  =====  =====  =====  =====
End-of-line keep-out              0      275    168    24     58
Metal spacing                     2      74     35     6      12
End-of-line spacing               0      23     15     8      19
Corner spacing                    0      19     23     9      1
Minimum width                     0      3      19     0      1
================================  =====  =====  =====  =====  =====

One of them is a corner spacing on M3 between ``net9296`` and
``clknet_leaf_218_fclk_regs``. The ECO's detailed route checks the whole die
in its first passes. It found 915 markers after the first pass and 424 after
the second (183 of them M1 spacing, which did not fall), and works on every
marker, so nets that the repair never touched are routed again. DRT-1231 came
in the third pass, on such a net. Each of the first two passes took about
15 minutes on 8 threads and up to 27 GB. Why the pin then had no access
point was not established. The database also holds 27,143 access points
that the first route stored, and section 4 shows that they upset the
router's write-back.

4. Held nets
------------

Two trials held every net that kept its wire as a special net without
guides, so that only the taken-up nets were routed. The first, on the
repaired database of the earlier ECO run, routed in 7.7 minutes on 4 threads
with no marker left. The second was the whole stage with the repair of
section 2 and the wires of the cells beside each changed cell taken up too
(255 wires, 62,389 nets held). Its detailed route took 22.7 minutes on 4
threads and 14 GB, and left one M1 spacing marker between ``net9096`` and
``u_egress.u_io_stage.entry_next[1505]`` after 45 passes. The stage took
1,710 s. Neither trial is usable, for the reasons below:

- The router dropped the ordinary wires of the special nets, and after the
  route 62,389 nets had no wire. The held wires were therefore most likely
  no obstacle to the new ones either, which was not checked.
- With the stored access points left in, writing the result back crashed in
  ``dbITerm::setAccessPoint``. With them removed first, it did not.

The nets to be held need their shapes as special wires for the router to see
them, or the source of the 794 read-back markers must be found, before the
ECO route can be limited to the changed nets.

5. Result
---------

The figures are given in the table below. The after-route column stays
empty, since no route completed.

=============================  ===================  =========================
Figure                         Before (routed)      After ECO route
=============================  ===================  =========================
Slew over limit, SS            49 pins              not measured
Slew over limit, FF            20 pins              not measured
Setup, both corners, flow      +6.6 ps              not measured
Hold, both corners, flow       +2.1 ps              not measured
Nets repaired for slew         27 (no margin)       73 (10% margin)
Router markers                 794 (check_drc)      not measured
=============================  ===================  =========================
