Run r05: walker beat step split, then the flow's own SDC
========================================================

Commit ``5d636da``: the walker's 42-bit beat step as three 14-bit increments chosen by carries, ABC at
700 ps. Synthesis through detailed placement, timed at SS with placement parasitics and the
committed SDC.

What the tools said
-------------------

::

    RESULT mode func clock core_clk setup_wns_ps -109.840469
    RESULT mode func setup_wns_ps -109.84047049170303 setup_tns_ps -19861.252277800355
    u_walker.next_block_addr[47]$_DFFE_PP_/D            891.27 1001.11 -109.84 (VIOLATED)
    u_walker.prepared_first_addr[47]$_DFFE_PP_/D        886.40  981.19  -94.80 (VIOLATED)
    u_engines.engine[0].unit.level[2].unit.accumulator[45]$_SDFF_PP0_/D  891.88  979.55  -87.66 (VIOLATED)

The flow's timing repair after placement (``3_6_place_repair_timing``) started from::

    0* | ... | -766.395 | -18548.6 | -25992.4 | 493 | u_payload.u_ram.g_macro\[0\].u_ram/wclk

and was stopped. The flow check of the CI run on the same commit failed::

    [ERROR PSM-0069] Check connectivity failed on VSS.

Diagnosis and fixes
-------------------

- The beat step left the worst paths. What remains beyond the 47 ps target are 48-bit adds of one
  cycle each: the walker's next block address and first piece address and the engine's
  accumulator, which ABC maps with long carry chains. The run's total negative slack (19.9 ns) is
  higher than r04's (0.63 ns) with the same logic outside the walker, so the mapping of these adds
  moves by tens of picoseconds from run to run.
- The -766 ps in the flow's own session came from its written SDC: the scan swap recreates the header
  head register's flops, so the header-word crossing bound lost its endpoints and became a bound from
  ``rx_clk`` to everything, including the payload macros' clock pins. The synthesis hook now binds
  the bound again after the swap, and the flow check fails on any exception from a clock with no
  endpoint. Timing read with the committed SDC, as above and at sign-off, was not affected.
- The VSS rails of the short rows between the context macros had no strap: the 6 um gaps less the
  grid's 1 um halo missed every VSS strap. The gaps are now 10 um.

Figures
-------

=====================================  ====================
func, SS, core_clk setup WNS / TNS     -109.8 ps / -19.9 ns
func, SS, rx_clk setup WNS             +118.6 ps
func, SS, hold WNS                     +12.4 ps
shift, SS, setup WNS                   +518.8 ps
synthesized cells                      72,611
placed cells                           75,647, SLVT 0%
die                                    172.8 x 259.4 um
=====================================  ====================
