Run r07: the flow's delay-mapping ABC script
============================================

Commit ``8c99c11`` (``ABC_AREA = 1`` in the flow settings; the RTL as in ``00f2820``), built through
detailed placement in the working tree and timed at SS with placement parasitics and the committed SDC.

What the tools said
-------------------

Synthesis alone, timed with ideal wires (the same RTL, both scripts)::

    speed script (r06 setting)   WNS -81.2 ps   72,611 cells   21,008 um2
    ABC_AREA = 1                 WNS +22.3 ps   75,970 cells   20,904 um2

After detailed placement::

    RESULT mode func clock core_clk setup_wns_ps -21.01841
    RESULT mode func clock rx_clk setup_wns_ps 51.727345
    RESULT mode func setup_wns_ps -21.018409319281496 setup_tns_ps -592.6588687954904
    RESULT mode func hold_wns_ps 12.504526977769086
    RESULT mode shift setup_wns_ps 562.2606847040323 setup_tns_ps 0.0
    u_tracker.remaining[1][57]$_DFFE_PP_/D   883.19  904.20  -21.02 (VIOLATED)

Diagnosis
---------

The r06 violators were 48-bit adds and a 21-bit subtract that the speed script (``&if``, ``&synch2``
and ``&nf`` rounds with area recovery) had mapped into chains of up to 20 majority gates. The
flow's area script (``strash``, ``dch``, ``map -B 0.9``) maps for delay against the cells' own
timing and keeps the prefix structure of the flow's Kogge-Stone carry map. With it every
adder path left the list; synthesis gave 4.6% more cells and 0.5% less area. The RTL is unchanged.

The paths left are the completion tracker's remaining-count update: a 32-to-1 selection of the
message's count, the subtract, and a fanout to all 32 counts (-21 ps). rx_clk lost 39 ps of its
margin (+91.0 to +51.7 ps) and stays within its target.

Figures
-------

=====================================  ====================
func, SS, core_clk setup WNS / TNS     -21.0 ps / -0.59 ns
func, SS, rx_clk setup WNS             +51.7 ps
func, SS, hold WNS                     +12.5 ps
shift, SS, setup WNS                   +562.3 ps
synthesized cells                      75,970
placed cells                           78,211, SLVT 0%
core at the floorplan                  42,855 um2, 51.2%
die                                    172.4 x 258.8 um (1.501 to 1)
longest scan chain                     543 flops
=====================================  ====================
