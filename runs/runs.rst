Flow runs
=========

Every figure is at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainty, timed
after placement with estimated parasitics unless the stage says otherwise. WNS and TNS are setup
slack on ``core_clk`` in ``func`` mode; ``rx_clk`` and ``shift`` are in each record.

=====  ==========  ===========  ========  =========  =======  ========  =====  =========  ===========  ========================================
run    commit      stage        WNS ps    TNS ns     hold ps  overflow  DRC    area um2   cells        record
=====  ==========  ===========  ========  =========  =======  ========  =====  =========  ===========  ========================================
r01    9d6ca6c     placement    -101.6    n/a        +12.4    not run   not    42,038     68,383       ``r01_trial_placement.rst``
r02    e1ee349     placement    -123.5    -27.3      +12.4    not run   not    42,970     75,141       ``r02_integrated_placement.rst``
=====  ==========  ===========  ========  =========  =======  ========  =====  =========  ===========  ========================================

Area is the core area; cells are placed standard cells without taps and fill. r01 used placeholder
control units and is not the design's timing.
