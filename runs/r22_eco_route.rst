Run r22: A0's ECO routed from every net's guide, with repair rounds
===================================================================

Run r21's build (``runs/r21_entry_names.rst``) had a routed A0 database before the ECO with no router
violation, and an ECO whose incremental routing stalled at 50 violations. Run r22 continues in the same
clone, fast-forwarded to ``7a18b75``: the content stamps of synthesis, floorplan, placement, tree,
routing and the final stage matched their inputs, so those stages were kept, and the ECO with every
stage after it ran from ``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record``. Every figure is this
run's unless it names another; 14 threads throughout.

The ECO's repair
----------------

The ECO repeated r21's exactly (same database, same script)::

    eco: before, corners slow typ fast
    worst slack max -22.2
    worst slack min -3.6
    eco: 246 cells swapped to SLVT
    eco: 2121 cells swapped to RVT for hold; setup 16.3 ps, hold 3.6 ps, 23 slew and capacitance misses
    eco: after the repair
    worst slack max 16.3
    worst slack min 8.7
    eco: 7 cells added, 0 removed, 0 resized, 2367 swapped to another threshold, 7 placed again

The seven new cells need routing, so the stage writes its checkpoint and routes.

First try: every net from its guide, 64 iterations (``8872b91``)
----------------------------------------------------------------

Routing only the changed nets (r21) went 1,624, 132, 84, 60, 52, 50, 50, 50 violations and held 14 M1
and 26 M2 spacing violations through passes of 20 minutes each. ``8872b91`` routes every net again
from the checkpoint's guides instead, as B0 does. The router's count by iteration::

    29,863  4,304  3,298  114  5  5  ...  2 (16th)  1 (17th)  1 ... 3 (25th)  1 (26th)

From the 17th iteration one M4 metal spacing violation stayed (three in one iteration); each later
iteration took about a minute and a half. With the stock limit of 64 iterations the session could
have gone on for about 40 minutes more, and with a violation left it writes nothing, so it was
stopped in the 27th iteration (log kept outside the repository). The second try below repeated its
count iteration by iteration and reached 0 in the 28th: this try would have ended clean one
iteration later, and stopping it cost the 1 h 40 min of routing that the second try spent again.

Second try: 30 iterations and repair rounds (``7a18b75``)
---------------------------------------------------------

``flow/scripts/eco_route.tcl`` now stops the route of every net after 30 iterations and, where the
router's count is above 0 and at most 200, reads the router's report: the wires of the signal nets
that a marker names, and of the nets of every cell within 0.5 um of a marker, are destroyed, and those
nets are routed again in the same session (at most 20 iterations; two rounds at most). The reader of
the report fails on a marker without its box (tried on a one-line report) and names 157 nets of 113
cells for the eight markers of r21's main route report after its fifth iteration.

The route of every net repeated the first try's count iteration by iteration (the same database and
thread count), held one M4 spacing violation from the 17th iteration and cleared it in the 28th::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:04:29, elapsed time = 01:32:10, memory = 33915.06 (MB), peak = 39362.00 (MB)
    eco_route: round 0 ends with 0 violations in the router's count

So no repair round ran: the repair rounds are written and their report reader tried, but they have
not yet routed anything. The router's report ``6_eco_drc.rpt`` is empty. Fill, the final report and
the GDS followed.

A0's sign-off
-------------

``signoff run signoff/pearlite_dtu.toml --record`` on the final database (excerpt in
``runs/r22/a0_signoff.txt``)::

    SIGNOFF PASS pearlite_dtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked limits beside it to compare; the
repository's copies are compared by ``signoff lock`` in CI. ``record`` wrote the run's 17 figures to
``runs/signoff.csv``.

=========================  ===============================================================================
item                       r22 sign-off
=========================  ===============================================================================
setup, func                +6.6 ps SS (``cpl_ready`` to ``u_tracker.port_record[116]``), +121.9 ps TT,
                           +183.0 ps FF
setup, shift               +525.4 ps SS
hold                       +30.3 ps SS, +15.3 ps TT, +5.9 ps FF (``u_engines.engine[0].unit.fetched[37]``
                           to ``u_decoder.snap_wdata[380]/SI``), both modes
slew, capacitance          0 pins over at any corner; worst slew 0.301 ns FF, 0.297 ns SS (limit 0.32);
                           worst load 14.6 fF of 23.0
clocks                     port skew 25.3 ps of 47.2 on ``core_clk`` at SS, 15.8 ps of 50 on ``rx_clk``;
                           clock slew 42.1 ps of 60; mean arrival 263.6 ps ``core_clk`` at SS
rtl, equiv                 15,424 registers, 791 outputs and 2,572 macro inputs proved equal to the RTL;
                           15,400 registers equal to the synthesized netlist
routing, lvs, drc          0 violations, 0 opens of 94,801 signal nets; LVS by tracing passes; the deck on
                           98 of 486 windows, 0 judged violations (80,098 markers of 15 rules that stock
                           blocks break, not judged)
IR drop                    2.78% VDD, 2.77% VSS (at most 3%)
power                      135.5 mW at SS on the workload (leakage 3.4 mW, macros 104.8 mW)
tests                      bench 16/16, coverage 99.82% lines and 98.81% branches, mutants 30 of 30 and
                           19 of 20 in control logic, gate simulation 24/24
=========================  ===============================================================================

The project's checks
--------------------

``scripts/project_checks.sh A0`` in the same run: all seven pass (excerpt in
``runs/r22/project_checks.txt``): scan shift of all 32 chains (15,330 scan flops, longest 544), the
four-state reset simulation, utilization (51.1% of the fixed core at the floorplan) and the fixed
outline (45,533 um2), the final targets (pins, macros, SLVT share 246 of 93,165 cells, 0.3%, layers,
scan, the completion region's 253 cells), the router's count (0 in the main route's report and 0 in
the ECO's), and the clock report at SS and FF: ``core_clk`` registers 257.5 to 313.3 ps at SS (skew
55.8 ps), 148.0 to 197.5 ps at FF; ``rx_clk`` 187.7 to 227.4 ps at SS.

A0's port paths under both sets of budgets
------------------------------------------

``make port-slack`` on the final database (``runs/r22/port_slack.txt``, worst of each group, ps):

==========  ======  ========  ========  ========  ========
group       check   A0, SS    B0, SS    A0, FF    B0, FF
==========  ======  ========  ========  ========  ========
rx_in       setup   +303.7    +203.7    +451.1    +351.1
rx_out      setup   +338.3    +238.3    +451.8    +351.8
host_out    setup   +248.7    +135.7    +369.3    +256.3
host_in     setup   +23.6     +23.6     +230.7    +230.7
cpl_in      setup   +6.6      +6.6      +183.0    +183.0
cpl_out     setup   +202.3    +202.3    +328.9    +328.9
any         hold    +52.7     +52.7     +22.6     +22.6
==========  ======  ========  ========  ========  ========

B0's budgets take 100 ps from every ``rx_t*`` path and 113 ps from the host write outputs, and each
keeps over 135 ps at SS. The least setup slack is the completion input ``cpl_ready`` (+6.6 ps, the
sign-off's worst path), which B0's budgets do not change but B0's pin move does.

After the project checks
------------------------

``make signoff`` went on to B0. ``flow/scripts/b0.tcl`` ran on r22's final database
(``runs/r22/b0_script.txt``): 1,851 clock tree cells and 1,125 clock nets held, the 130 completion
pins placed on M4 from 196.140 um up the east edge, the moved nets estimated again (worst setup
-150.3 ps at that point, against +11.2 ps before the move), 191 cells to SLVT, 119 cells added, 77
resized, and after its repair +11.2 ps setup and +10.2 ps hold in the script's estimate. Its route of
every net (about 95 minutes on this machine) could not end, nor B0's sign-off run, before this
run's time ran out, so the run was stopped as B0's routing began. The B0 checkpoint
(``6_b0_unrouted.odb``) is in the build folder; no B0 figure here is routed or signed off.

Then, on the same final A0 database and outside ``make signoff``: ``make port-slack``, ``make
unit-image`` (``doc/images/layout_units.png``) and ``make handoff HANDOFF_LEVELS=A0`` (views built and
read back, sign-off verdict PASS in ``views.txt``).

A trial of the repair round
---------------------------

The repair round's steps were run alone (a session outside the repository, 6 threads, beside CI) on
r22's final A0 database with the fillers removed: the eight markers of r21's main-route report after
its fifth iteration named or lay within 0.5 um of 157 nets (61 cells), all with guides, whose wires
were destroyed; then the router with the other wires kept::

    repair_test: 8 markers, 61 cells, 157 nets; 157 wires destroyed, 0 without guides
    [INFO DRT-0199]   Number of violations = 1129.
    [INFO DRT-0199]   Number of violations = 128.

Its first two iterations took 25 and 31 minutes and went as r21's routing of the changed nets did
(1,624, then 132): freed nets in a fully routed die meet the kept wires everywhere along their guides.
The trial was stopped in its third iteration for lack of time, so whether a repair round converges is
not known; where it does, it costs about as much as the route of every net did from its 17th
iteration on.

What this run closes and leaves
-------------------------------

- A0 passes the whole sign-off and the project's checks on one final database, from the flow of
  ``7a18b75``. The build was not started from an empty folder: the stages to the final report are
  r21's (clean clone of ``c6d2fcc`` and two fast-forwards), kept because their inputs' content is
  unchanged up to ``7a18b75``.
- The ECO's routing is the route of every net from its guides; routing only the changed nets did not
  converge on this placement (r21). The repair rounds have not routed an ECO; their one trial (above)
  went 1,129 and 128 violations in two iterations and was stopped.
- Setup at SS is met by the ECO's 246 SLVT swaps (+6.6 ps), not at the cause of the loss after
  routing; the tree stage's 7,742 hold buffers (r21's tree) were not cut.
- B0 on this database: scripted to the checkpoint before routing; routing, sign-off, disturbance
  report and B0 hand-off views remain.
