Runs r17 and r18: the ECO's routing, threshold swaps, the fixed outline and B0
================================================================================

This record covers the trials on run r16's routed database that decided the ECO stage, the failed
clean run r17, and the clean run r18. Trials ran the project's scripts through the flow's ``run``
target on copies of r16's ``6_pre_eco`` database, extraction and SDC, with the same settings as the
ECO stage; none of them is part of a committed result.

Why r16's ECO rerouted everything
---------------------------------

r16's ECO freed the wires of 1,454 nets and ended its detailed routing with 1,453 violations. Its log
shows why: the router read 929,045 guides and assigned 422,206 vertical and 306,329 horizontal wires,
that is every net of the design. Every net of the final database carries the guides of the original
global routing (95,737 of 96,051 nets had both guides and wires), and the detailed router routes
every net that has guides.

Trial C (two buffers inserted, 4 nets freed): with the guides of every net that still had its wires
cleared before ``detailed_route``, the router read 20 guides and assigned 12 wires. Its first
iteration still visits the whole die (9 minutes to 40%, 34.5 GB), and it stopped there with DRT-1231
on ``u_headers.head[27]$_DFFE_PP_/SE``, the pin that stopped r16's ECO too. Every pin of that cell had
a preferred access point in the database, and the router's pin access step reported none without
(``stdCellPinNoAp = 0``): the error comes from a routing worker.

A run of the router that stops on an error leaves the database without wires: in the next attempt of
the same session 96,083 nets had none, and 93,593 had neither wires nor guides. r16's retry therefore
routed the whole design from the original guides, which explains its 32,244 violations in the first
iteration and the 1,453 at its 20-iteration limit.

Consequences in the ECO stage (``eco.tcl``, ``eco_route.tcl``, ``eco_lib.tcl``):

- only the nets without wires keep their guides when the router starts;
- the repair writes a checkpoint with every guide, and each routing attempt is a session of its own;
  a pin that stops the router is added to an access list, and the next session routes its cell's and
  neighbours' nets again as well (at most five attempts, driven by the Makefile);
- where threshold swaps alone close the round, nothing is routed at all (below).

Trial 1 of the routing sessions, with r16's access pin already listed (58 nets freed) and 3,155 nets
to route: 7,013 violations after the first iteration (17 minutes, 37.7 GB), 333 after the second;
in the third it stopped on another scan-enable pin, ``u_tracker.remaining[1][217]$_DFFE_PP_/SE``,
after 50 minutes. Routing a few nets in this database is as slow as the first iterations of a full
routing, and a stop can come late; the ECO avoids it where it can.

Threshold swaps
---------------

With SLVT cells merely allowed, the flow's ``repair_timing`` made no threshold swap on r16's database
and stalled at -19.1 ps on ``u_writer.issued_count[5]`` (from ``host_awready``); it ended at -17.7 ps.
The ECO now swaps every cell on each path with less than 15 ps of setup slack for its SLVT twin, by
path, in rounds (a cell and its twin share footprint and pins; the kit's LEFs differ only in the name
and the threshold implant of the obstruction layers, checked for all 212 cells):

::

    round 1   153 endpoints under 15 ps   855 cells to SLVT
    round 2    37 endpoints               68 cells
    round 3     0 endpoints                0 cells
    setup at SS (slow, typical and fast corners loaded)   -32.0 ps -> +18.2 ps

Hold is then repaired the same way, by RVT twins on the paths under 8 ps at any corner, where the
setup slack through the cell keeps at least 10 ps: 65 cells, and 2 endpoints left under 8 ps with no
cell left to swap. Opening the incremental global router before the swaps made it take the swapped
cells' nets as changed and destroy 2,076 of their wires; the swaps now come first.

Where setup, hold (at least 2 ps at every corner) and the slew and capacitance limits are met after
the swaps, the ECO writes its database without moving a cell or routing a net, and
``6_eco_route.txt`` says so; the project's router check then reads the routing stage's report alone.
Otherwise the repair adds hold buffers and takes the routing path above.

Where the walker's and the host input's slack goes
--------------------------------------------------

``scripts/path_loss.tcl`` on r16 (SS; placement with ideal clocks and placement parasitics, routed with
``6_pre_eco.spef`` and propagated clocks), for the 10 worst walker increment endpoints and the worst
``host_awready`` endpoint:

======================================  =====================  =====================
figure                                  walker, 10 paths       host_awready path
======================================  =====================  =====================
slack placed -> routed                  +11.7 -> -18.0 ps      +5.3 -> -12.0 ps
launch latency (late)                   0 -> 287.7 ps          0 -> 292.6 ps
capture latency (early)                 0 -> 233.2 ps          0 -> 251.2 ps
skew with derates / without             -54.4 / -28.4 ps       -41.4 / -14.2 ps
common path credit                      +19.2 ps               none (port path)
cell delay                              849.4 -> 838.8 ps      423.3 -> 406.3 ps
wire delay                              23.7 -> 33.4 ps        6.7 -> 8.6 ps
stages                                  33 -> 35               15
launch register load                    fanout 2, 1.5 fF       port net 9.2 -> 11.4 fF
======================================  =====================  =====================

The loss is the clock tree, which the placement repair did not see (it times with ideal clocks): the
walker's ``arrival`` and ``prepared_increment`` registers, 40 to 60 um apart, hang on different
level-2 branches of the register tree (28.4 ps of skew, and 6.8 ps of derate that the common path does
not give back), against 9.7 ps of added wire; the 512-bit rotation is not on these paths (the
launching register drives 2 pins). On the host input path the late derate on the 290 ps reference
latency costs 27 ps and the skew 14 ps. The fix at the cause would be a placement group for the walker
loop's registers, so that the tree builder puts them on one subtree, and a setup margin of about 40 ps
on input-port paths at placement. Neither was tried: each needs a new placement, and the remaining
time allowed one clean run. The SLVT swaps on these paths recover the loss after routing. The figures
in the script's first run were read from its logs; the script was corrected afterwards (pin delay of
the port driver, name lookup) and its final form was not run again.

Hold buffers of the tree stage
------------------------------

``scripts/hold_classes.tcl`` on r16's ``4_cts`` database: the 8,455 hold buffers of the tree stage
traced to their endpoints, removed in a scratch session, and hold timed again with placement
parasitics at SS and FF (4,084 endpoints under 15 ps, against 4,094 in the repair's own log):

==================  =======  =========  ============  ===========  ================
class               buffers  endpoints  needed delay  at 5 ps      mean skew
==================  =======  =========  ============  ===========  ================
scan shift (SI)     897      539        5.65 ns       306          19.1 ps
register to reg.    3,236    2,269      18.97 ns      654          21.9 ps
input ports         2,509    631        21.11 ns      1,763        26.8 ps
SRAM pins           1,813    645        14.29 ns      1,117        35.5 ps
total               8,455    4,084                    3,840
==================  =======  =========  ============  ===========  ================

(The "at 5 ps" column scales each class's buffers by its needed delay at a 5 ps margin, an estimate.)
Timing the shift paths with scan enable held at 1 changes nothing (the SI hold check does not depend
on SE). Ordering each chain's leaf groups from the latest clock arrival to the earliest took the scan
endpoints from 539 to 292 in a timing trial (about 550 buffers fewer). A 5 ps margin at the tree stage
would leave about 3,840 buffers, with the residue to the ECO. None of these cuts was applied: each
changes the tree stage, and the ECO's routing of the residue was not yet reliable; they stand as the
next steps.

r17: a clean clone of ``73fa3dd``
---------------------------------

With the SLVT Liberty loaded into synthesis (the cells barred), synthesis mapped another netlist
(79,126 instances at the floorplan against r16's 79,784), and global routing stopped with GRT-0229
(vertical edge usage 65,443 against a limit of 3,400 at gcell (32, 150)). The SLVT cells are loaded
from the ECO on only since ``1a00b7e``.

r18: a clean clone of ``1a00b7e``
---------------------------------

Synthesis gave r16's netlist (``1_2_yosys.v`` equal but for source attributes), and the fixed outline
(``DIE_AREA``/``CORE_AREA``) gave r16's floorplan: the tree stage, the repair at global routing
(+14.9 ps hold margin reached, the same endpoints) and the first iteration of detailed routing
(30,566 violations) repeat r16's.
Its detailed routing ended with 0 violations. The clone was fast-forwarded to ``a62eaa2`` before its
ECO (changes to the ECO's and B0's scripts only); the ECO then made 923 SLVT and 65 RVT swaps, added
5 cells, destroyed 217 wires and started its first routing session. The session in which r18 ran ended
during that routing, and its build folder was not kept: r18 has no result after detailed routing.
That ECO would have routed even without its hold miss: in a trial of the same script on r16's
database, ``sta::worst_slack_cmd`` read -423.3 ps of setup after the swaps, where the worst path of
every group had +18.2 ps, so the test for "swaps alone close the round" could never pass; ``870f3b9``
reads the worst slack from the paths instead.
Run r19 (its own record) repeats r18 from a clean clone.
