.. ===========================================================================
.. 002_placement_after_rtl_fixes.rst
.. Placement of the RTL with the south-port and ingress fixes
.. ===========================================================================

=========================================
Run 002: placement after the RTL fixes
=========================================

1. Run
------

``make place`` on 8 threads in a clean checkout of commit ``73ca410``, which
holds the RTL changes that run 001 called for. Timing is at SS with 5% OCV,
the specification's uncertainties and ideal clocks.

2. Result
---------

Synthesis gave 46,537 cells. The core is 216.4 x 108.0 um and the placed
design fills 52.1% of it. Global routing at placement ended with no overflow
(M2 40.7%, M3 36.7%, M4 44.9%, M5 18.2%, M6 52.8%, M7 4.4%, 689,374 um of
wire). The project's floorplan check passed every item on the placed database
(``CHECK FLOORPLAN PASS``: 32 chains of 10,781 scan flops, 2,708 pins on their
planned edges and layers, no cell in a macro halo). The slack before and
after the fixes is given in the table below.

=======  =======  =================  =================
Mode     Clock    Run 001 WNS (ps)   Run 002 WNS (ps)
=======  =======  =================  =================
func     fclk     +78.2              +70.4
func     lclk     +77.6              +96.3
func     cclk     +322.1             +400.7
func     s_cclk   -203.4             +729.4
shift    fclk     +277.5             +240.0
shift    lclk     +297.0             +226.6
shift    s_cclk   not reported       +8,729.4
=======  =======  =================  =================

No endpoint fails in either mode, so placed timing is within 5% of every
period in func. The worst hold slack at SS is +8.9 ps with ideal clocks.

3. Not checked
--------------

The clock tree, hold repair, the fast corner and routing are not part of this
run. fclk lost 8 ps against run 001; its worst path still runs from the
ingress registers into the io sideband write enable, which was left as it
was.
