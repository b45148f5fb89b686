.. ===========================================================================
.. runs.rst
.. Table of the implementation runs of lifford_ord
.. ===========================================================================

==========
Run table
==========

Each row is one run of the flow on a committed state of the design. Timing is
at SS with 5% OCV and the specification's uncertainties, in func, with ideal
clocks before the clock tree. Hold is the worst hold slack at SS. The record
of each run gives its reports and the fix that followed.

===  =======  ========  ===============  =========  ========  ========  ===  ==========
Run  Commit   Stage     WNS (ps)         TNS (ps)   Hold      Overflow  DRC  Cell area
===  =======  ========  ===============  =========  ========  ========  ===  ==========
001  e7c9fd5  placement -203.4 (s_cclk)  -1,126.5   +9.0 ps   0         -    7,200 um2
002  73ca410  placement +70.4 (fclk)     0          +8.9 ps   0         -    7,321 um2
===  =======  ========  ===============  =========  ========  ========  ===  ==========

Records:

- Run 001: first synthesis and place
- Run 002: placement after the RTL fixes

No run has reached the clock tree stage on a committed state of the design.
