Runs r03 and r04: tracker fix, then ABC's target
================================================

Two placement runs of the integrated design after the tracker's subtrahend moved a cycle earlier.
r03 is commit ``8757d3d`` built from a clean clone by the CI script; r04 is commit ``1abefe0``, which
adds the 16-entry retire queue, the engine's boundary change and an ABC delay target of 700 ps
instead of 943 ps. Both are timed at SS with placement parasitics.

What the tools said
-------------------

r03::

    RESULT mode func clock core_clk setup_wns_ps -100.33474
    RESULT mode func setup_wns_ps -100.33474091687943 setup_tns_ps -12062.165536855719
    u_walker.piece_addr[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  891.12  991.46 -100.33 (VIOLATED)

The worst path ran from ``u_walker.piece_addr[8]`` through eighteen OR gates in a row: the beat
step ``piece_addr[47:6] + 1`` mapped as a ripple chain of its carry.

r04::

    RESULT mode func clock core_clk setup_wns_ps -101.451851
    RESULT mode func setup_wns_ps -101.45184732872099 setup_tns_ps -634.0860639687958

Diagnosis and fixes
-------------------

- The tracker's remaining-count paths, 287 endpoints beyond the target in r02, are gone in r03.
- The total negative slack fell from 12.1 ns to 0.63 ns and the beat step kept its chain and its
  101 ps. The ABC target played no part: the flow's speed script takes no delay target, and a later
  synthesis at 550 ps gave exactly the same 72,611 cells as at 700 ps. The target is back at the
  period; the change in slack comes from the RTL changes and the placement.
- The beat step is now three 14-bit increments selected by the carries below them (commit
  ``5d636da``); run r05 measures it.

Figures
-------

====================================  ======================  ======================
                                      r03                     r04
====================================  ======================  ======================
func, SS, core_clk setup WNS / TNS    -100.3 ps / -12.1 ns    -101.5 ps / -0.63 ns
func, SS, rx_clk setup WNS            +125.0 ps               +114.9 ps
func, SS, hold WNS                    +12.4 ps                +12.5 ps
shift, SS, setup WNS                  +497.0 ps               +475.2 ps
placed cells                          74,363, SLVT 0%         74,257, SLVT 0%
die                                   172.5 x 258.9 um        172.9 x 259.5 um
====================================  ======================  ======================
