Run r06: the CI script on a clean clone
=======================================

Commit ``1b4d188`` (header-word bound bound again after the scan swap, 10 um context macro gaps,
completion region sized for its cells), built by ``.ci/run`` in a fresh clone with an empty ``HOME``.
All ten CI checks passed: lock, model, flow, function (design, bench, mutants), flow constraints,
floorplan utilization and targets, both deliberate-fault checks of the project's scripts, and the
early sign-off run.

What the tools said
-------------------

::

    pass  flow  (893 s)
    pass  function
    pass  flow_constraints  (81 s)
    pass  early  (66 s)
    10 passed, 0 failed

    RESULT mode func clock core_clk setup_wns_ps -80.508987
    RESULT mode func setup_wns_ps -80.50898868656712 setup_tns_ps -13929.199183118712
    u_walker.next_block_addr[47]$_DFFE_PP_/D          891.09  971.60  -80.51 (VIOLATED)
    u_decoder.increment3[44]$_DFFE_PP_/D              886.22  965.56  -79.34 (VIOLATED)
    u_engines.engine[0].unit.level[2].unit.accumulator[45]$_SDFF_PP0_/D  891.06  965.41  -74.35 (VIOLATED)

The flow's own repair session now reads the same worst slack (-80.509 ps at its first iteration),
so its SDC carries the crossing bounds as written.

Diagnosis
---------

The flow's post-placement timing repair (``repair_timing`` in ``3_6_place_repair_timing``, 12 threads)
was tried on this database as an experiment outside the flow's stages. It printed no iteration past
its first line in 15 minutes and was stopped, so it gives no figure.

Every path beyond the 47 ps target is a one-cycle 48-bit add: the walker's next block address, the
decoder's inc3, the engine's accumulator. They are left for the next RTL change (a faster adder
mapping, or each add split across the cycle before it).

Figures
-------

=====================================  ====================
func, SS, core_clk setup WNS / TNS     -80.5 ps / -13.9 ns
func, SS, rx_clk setup WNS             +91.0 ps
func, SS, hold WNS                     +12.4 ps
shift, SS, setup WNS                   +483.4 ps
synthesized cells                      72,611
placed cells                           75,391, SLVT 0%
core at the floorplan                  43,043 um2, 51.1%
die                                    172.8 x 259.4 um
CI time                                about 20 minutes
=====================================  ====================
