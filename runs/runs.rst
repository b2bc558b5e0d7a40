Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner with 5% OCV and the
specification's uncertainty, from the flow's own timing, not from ``signoff``. Area is the standard-cell area
without taps, fill and decap.

=====  ==========  ====================  ===========  ===========  ==========  ========  ===  =========  ================
Run    Commit      Stage reached         WNS clk_core TNS clk_core WNS clk_pkt Hold      DRC  Overflow   Cells, area
=====  ==========  ====================  ===========  ===========  ==========  ========  ===  =========  ================
r01    f89868c     placement, trial CTS  -392.9 ps    -169.9 ns    -111.0 ps   not run   --   not run    145,318, 20,351 um2
=====  ==========  ====================  ===========  ===========  ==========  ========  ===  =========  ================

Records: :doc:`r01_first_placement`.
