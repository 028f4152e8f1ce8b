Run r32: B0 with the clock nets' wires kept (trial, not adopted)
================================================================

Question: B0 keeps every clock buffer, clock gate and clock leaf of A0, but run r31's B0 routes every
signal net again from its guide, the clock nets among them, so B0's mean clock arrivals came 0.3 to
2.7 ps later than A0's and its worst clock pin slew at TT 47.9 ps against A0's 37.8 ps (r31 hand-off
and sign-offs). Does B0's route converge when the clock nets keep A0's wires?

Change tried (``runs/r32/keep_clock.patch``, on ``5463fd6``): ``flow/scripts/eco_route.tcl`` with
``ECO_ROUTE_KEEP_CLOCK=1`` leaves out of the route of every net each clock net that still has its
wire, and ``flow/b0.mk`` sets it for B0's routes. The patch is not applied to the flow.

Run: a clone of ``5463fd6`` with the patch, its build folder a copy of run r31's A0 results and stamps
(B0's results removed), ``make b0 FLOW_THREADS=14`` with ``-o`` on A0's stamps and ECO, 05:57 to
07:20 UTC on 2026-12-26, nothing else running on the machine.

Result:

- B0's script repeated r31's: the same estimate (+12.7 ps setup), the same 227 cells added, and a
  checkpoint ``6_b0_unrouted.odb`` byte for byte r31's (SHA-256 ``45cd5468...``). The two runs differ
  only in the route.
- The route kept the wires of 1,008 of the 1,125 clock nets; the other 117 had lost theirs in B0's
  script, which destroys the wires of every net of the cells it changes and of the cells beside them.
  88,751 wires were destroyed and 94,019 nets routed.
- The router's count went 31,557, 2,936, 1,764, 79, 54, 53, 53 in iterations 0 to 6 (64 minutes),
  where r31's route of every net from the same checkpoint went 30,309, 4,596, 3,314, 129, 5, 4 and
  reached 0 at iteration 15. In iteration 7 (stubborn tiles) the router grew to 49.0 GB and the
  kernel stopped it for lack of memory (``runs/r32/b0_route.txt``); r31's route peaked at 39.0 GB.

Reading: the only difference from r31 is the kept clock wires, and with them the count stops near 53
from the fourth iteration on, as the route of only the changed nets held about 50 on r21's placement:
the router cannot move a kept wire, and the violations against it stay. Which wires the 53 violations
touch was not read (the router writes its report only at the end). A route that keeps the clock wires
would need the clock nets near each remaining violation freed with their guides, which the repair
rounds of ``eco_route.tcl`` do not do for nets whose guides were cleared.

Decision: not adopted. B0 stays as released (r31): every net routed again, clock arrivals 0.3 to 2.7
ps later than A0's, within every limit. The item stays open in the README.
