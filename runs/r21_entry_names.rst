Run r21: the tracker's registers named by entry, a new A0 build, and a B0 trial on r19's database
=================================================================================================

Two strands ran side by side: a new A0 build from a clean clone, whose synthesis keeps the tracker's
registers named by entry, and the B0 script with its new routing on run r19's routed A0 database.
Every figure is this run's unless it names another; the flow ran with 14 threads throughout.

The rtl miss closed in synthesis, with the RTL unchanged
---------------------------------------------------------

r19's sign-off failed ``rtl`` because the flow's synthesis took the tracker's per-message arrays for
memories and widened them (run r20's record). The slang front end reads every unpacked array as a
memory candidate unless told otherwise; ``--no-implicit-memories`` (``SYNTH_SLANG_ARGS`` in
``flow/config.mk``, commit ``c6d2fcc``) makes them register arrays, named by entry. No array of the
design is meant as an inferred memory: its 17 SRAMs are macros. The check ran with ``--only rtl`` on a
copy of the configuration whose database is this setting's floorplan, with r19's RTL unchanged::

    PASS  rtl          6 of 6 items passed, 248 s

Synthesis then gives 78,956 cells (r19: 79,767; r20's packed RTL: 78,757).

Global routing after repair
---------------------------

Run r20's build stopped when the incremental global route after the timing repair ended in congestion
(GRT-0116). The stage was run again on r20's tree database with ``flow/scripts/grt_pre.tcl`` of
``c6d2fcc``, which routes every net again from scratch where an incremental route ends in congestion:
the failure recurred step by step, and the complete route after it had no overflow at 26.91% use
(run r20's record, last section). r21's own build did not need it (below).

The A0 build
------------

A clean clone of ``c6d2fcc`` with an empty build folder ran ``make grt`` and then, in the same clone,
``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record`` once the B0 trial's detailed routing had left
the machine's memory. Two commits were taken in by fast-forward during it, each changing scripts
after detailed routing only, so the content stamps kept every stage before the ECO (below). It is
therefore again not one ``make signoff`` of one commit.

=========================  ===============================================================================
stage                      r21
=========================  ===============================================================================
synthesis                  78,956 cells
placement repair           setup met (+2.7 ps against the 20 ps margin's target), 3 buffers, 218 hold buffers
tree                       **7,742 hold buffers** (r19: 8,455; r20: 10,725); 725 buffers on 2 long nets;
                           the tree stage's repair left -19.1 ps against its 20 ps margin on 8 endpoints
global route               overflow 0 in the first route (26.31% used); repair: 142 buffers on 68 nets,
                           then DPL-0036 on ``wire23571`` (BUFx10, top core row at y 259.2 um), placed
                           by ``grt_pre.tcl``'s second try; timing repair -32.9 ps against its 20 ps margin
                           (``u_writer.issued_count[5]``, 77 endpoints), 188 buffers, 223 resized,
                           576 hold buffers; the incremental route after it passed (23.5 minutes)
detailed route             29,823 violations after the first iteration, 0 at the end; 1 h 19 min,
                           38.5 GB
before the ECO             setup -22.2 ps, hold -3.6 ps (the ECO's view over SS, TT and FF; r19: -32.0 ps)
ECO                        246 cells to SLVT (setup +16.3 ps), 2,121 to RVT for hold; then 23 slew and
                           capacitance misses repaired by 7 new cells (hold +8.7 ps), so 223 wires were
                           destroyed and routed again
=========================  ===============================================================================

The ECO's first routing stopped before routing anything: the access list
(``flow/eco_access_known.txt``) names pins found on r16's and r19's placements, and one of them,
``u_tracker.remaining[1][217]/SE``, is a name of r19's widened memory that this netlist does not have.
``31c5d95`` reports such a pin and passes over it; the clone was fast-forwarded to it and
``make signoff`` ran again from the ECO. ``e211d31`` (B0's script, below) was taken in the same way
before the B0 stage, which the run did not reach.

ECO routing, attempt 1 (the changed nets and those of the access list's cells, 711 nets, at most 30
iterations): the router's count after each of its first eight iterations was 1,624, 132, 84, 60, 52, 50,
50, 50, about seven minutes an iteration from the second on, and the run was stopped after 70
minutes, as it did not converge. ``0eb1957`` then limits this attempt to ten iterations, fails it where
violations remain, and follows any failed first attempt with the route of every net from its guides;
that was not run. So r21 has no final A0 database, GDS or whole sign-off run.

Fifteen sign-off checks ran on the routed database before the ECO (``6_pre_eco.odb``; a copy of the
configuration naming it, ``--only``; excerpt in ``runs/r21/pre_eco_signoff.txt``)::

    PASS  rtl          6 of 6 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  clocks       16 of 16 items passed, 857 s
    FAIL  slack        setup/func/SS: -0.022154 ns, u_decoder.snap_wdata[84] to u_decoder.increment2[39]; 11 of 32437 endpoints miss
                       hold/func/FF: -0.000761 ns, u_decoder.snap_wdata[358] to u_aligner.shift_data[499]/SI; 1 endpoint
    FAIL  electrical   slew/func/FF: 23 pins over; worst _092177_/B 0.334 ns (at most 0.32)

with ``size``, ``structure``, ``placement``, ``grid``, ``macros``, ``parasitics``, ``corners``,
``power`` (135.5 mW) and ``ir`` passing as well. ``rtl`` thus passes on a routed database of this
synthesis; ``slack`` and ``electrical`` are the ECO's work (its swaps alone gave +16.3 ps of setup).
``drc``, ``lvs`` and the function checks need the GDS or were not part of this run.

The B0 trial on r19's database
------------------------------

The clone of r19's build (commit ``b85198d``, with r19's routed A0 database and B0 checkpoint) was
fast-forwarded to ``1e2a819`` and ``make b0`` ran with the stamps of every A0 stage held
(``make -o``): the new scripts change nothing that A0's stages ran, since ``grt_pre.tcl`` acts only
where a step fails and r19's ECO routed nothing. ``flow/scripts/b0.tcl`` moved the 130 completion pins
(M4, from 196.140 um up the east edge), added 70 cells, resized 23 and made 319 threshold swaps; the
routing session then destroyed every signal wire (92,410) and routed all 96,119 nets from the
checkpoint's guides: 30,975 violations after the first iteration, 0 at the end, in 1 h 32 min
(with the A0 build beside it), 39.4 GB. Then the final report and the GDS.

Its disturbance report (``make b0-disturbance``; excerpt in ``runs/r21/b0_trial_disturbance.txt``)::

    b0_disturbance: 70 added, 0 removed, 342 resized, 146 moved
    b0_disturbance: added or moved 0.21% of A0's instances (at most 4%)
    b0_disturbance: clock trees: 1876 tree cells and 15433 clock pins in A0, 1876 and 15433 in B0, 0 differences
    DISTURBANCE PASS

``scripts/project_checks.sh B0`` passed all seven checks (scan shift, four-state, utilization, final
targets, router count 0, clocks at SS and FF). ``make signoff-b0`` (excerpt in
``runs/r21/b0_trial_signoff.txt``) passed 26 checks, ``frozen``, ``equiv``, ``routing``, ``drc``,
``lvs`` and ``ir`` among them, and failed four::

    FAIL  electrical   slew/func/SS: 15 pins over; worst output1626/A 0.4303 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.026286 ns, cpl_ready to u_tracker.state[1][1]/D; 116 of 32447 endpoints miss
    FAIL  rtl          r19's netlist (the widened tracker arrays, above)
    ERROR record       runs/signoff.csv has no row for pearlite_dtu_b0

``rtl`` is r19's netlist and goes with ``c6d2fcc``; ``record`` wants a recorded B0 run. The other two
have one cause, found in ``b0.tcl``. After moving the pins and port buffers, the script estimates the
moved nets again from their new places, but the timer kept the delays that it had computed from A0's
extraction: the worst setup read +10.4 ps before and after the estimate, the same path as in A0, so the
repair saw no setup violation on the completion paths and buffered only part of the long new nets.
Run alone on r19's database with ``sta::delays_invalid`` after the estimate (``e211d31``), the script
reads -174.2 ps on ``cpl_ready`` to ``u_tracker.port_record[1]`` and 15 and more completion port
buffers over the slew limit, and its repair then inserts 59 buffers on 43 nets (before: 36 on 20),
leaving +12.2 ps of setup and +10.0 ps of hold on its estimate; it adds 93 cells, resizes 23 and swaps
320. That result was not routed or signed off.

What this leaves
----------------

- ``rtl``: fixed at its cause in synthesis and passing on r21's netlist before the ECO; closed only
  with a whole sign-off of a final database of this synthesis.
- A0 of ``c6d2fcc`` and later has no final database; the next step is the ECO's second routing
  attempt (every net from its guides), then the GDS and the whole sign-off.
- B0: the route-all session converged on r19's database, and the disturbance report and project
  checks pass there; the sign-off's setup and slew misses have their cause fixed in ``e211d31``, which
  is not yet routed. B0 waits for A0's final database.
- No run is one ``make signoff`` of one commit (fast-forwards to ``31c5d95`` and ``e211d31``).
