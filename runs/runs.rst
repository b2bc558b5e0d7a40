Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner with 5% OCV and the
specification's uncertainty, from the flow's own timing, not from ``signoff``. Area is the standard-cell area
without taps, fill and decap.

======  ===========  ======================  ============  ============  ============  =======  =======  ========  ======================
Run     Commit       Stage reached           WNS clk_core  TNS clk_core  WNS clk_pkt   Hold     DRC      Overflow  Cells, cell area
======  ===========  ======================  ============  ============  ============  =======  =======  ========  ======================
r01     f89868c      placement, trial tree   -392.9 ps     -169.9 ns     -111.0 ps     not run  not run  not run   145,318, 20,351 um2
r02     a3c530b      global placement,       -284.3 ps     -191.3 ns     not recorded  not run  not run  not run   136,047, 18,343 um2
                     repair stopped
r02b    12:31 tree   placement, repair,      -281.9 ps     -99.0 ns      +2.3 ps       not run  not run  not run   137,282, not recorded
                     trial tree
======  ===========  ======================  ============  ============  ============  =======  =======  ========  ======================

Records: :doc:`r01_first_placement`, :doc:`r02_retimed_placement` (r02 and r02b).
