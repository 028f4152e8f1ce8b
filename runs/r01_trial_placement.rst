Run r01: trial placement with placeholder control units
=======================================================

The first pass through synthesis, floorplan and placement ran before the dispatch, decoder and
tracker were written. Those three units were replaced by small placeholders outside the repository,
so the figures below size the datapath and bring up the flow; they are not the design's timing.
All other units were the RTL of commit ``9d6ca6c`` with two engines.

What the tools said
-------------------

Synthesis (``synth_stat.txt``)::

    72045 2.06E+04 cells
    15038 4.39E+03   DFFHQNx1_ASAP7_75t_L
    10190  445.711   INVx1_ASAP7_75t_L

Floorplan, the flow's setup repair on the synthesized netlist (``2_1_floorplan.log``)::

    0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -311.171 | -254390.7 | ... | u_headers.head\[53\]$_DFFE_PP_/D
    Took 374 seconds: repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap

Macro placement, first try::

    [ERROR MPL-0041] Couldn't place u_snapshots.g_macro\[1\].u_ram. Found overlap with other macros

Diagnosis and fixes
-------------------

- The worst floorplan path ran from the header FIFO's rx-clocked entries into the core's head
  register: the crossings had no bound yet and were timed as synchronous paths between unrelated
  clocks. The shared constraints gained ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold`` into every synchronizer's first flop and into the header head register.
  The flow's floorplan repair, which spent six minutes on those paths, is skipped
  (``REMOVE_ABC_BUFFERS = 1``); timing repair runs at placement.
- Back-to-back macro pairs were placed exactly abutting; each macro snaps to the placement grid on
  its own, so the mirrored one moved onto its partner. Pairs now stand 0.27 um apart.
- The placed-design check found every scan chain empty: the stitch script sliced its flop list with
  a misparsed expression. After the fix the check reads 0 faults, longest chain 558 flops.
- The first stitch put 12,746 core flops on 20 chains (639 each, over the 600 target), so the block
  has 32 chains: 4 for ``rx_clk`` and 28 for ``core_clk``.
- The port driver of the specification (``BUFx4_ASAP7_75t_R``) needs the RVT library loaded; RVT cells
  are otherwise kept out of the netlist.

Figures
-------

=================================  ==============================
core area at floorplan              42,038 um2 (51.3% utilization)
die                                 170.8 x 256.4 um (1.501 to 1)
placed timing, func, SS, core_clk   -101.6 ps (placeholder tracker on the worst paths)
placed timing, func, SS, rx_clk     +59.6 ps
placed hold, func, SS               +12.4 ps
global placement                    6 min 50 s on 8 threads
=================================  ==============================

Not checked in this run: the function of the placeholders, routing, clock trees, the fast corner.
