==========================
Pearlite-DTU design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it and recomputing its budgets. Findings R1 to R13 come from that review. A second review of the
plan added cases S1 to S6, each of which held. The specification includes every fix below. Tests named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``host_wready`` is low for one cycle on beat 1 of a two-beat burst. Port flops that act on a
       registered ready load beat 2 and lose beat 1, or send beat 1 twice. The same holds for AW and the
       completion port.
     - high
     - Each ready input drives the hold enables of its own port flops (about 580 loads for W, about
       320 ps of its 407 ps budget). The skid buffer sits behind the port flops.
     - ``test=stalls`` (single-cycle and long stalls on AW, W, B and completions at every beat position,
       with assertions that valid and data hold until ready)
   * - R2
     - An rx reset alone clears the write pointer while the core reads the payload buffer. Several Gray
       bits change at once and the core reads stale beats. A core reset in mid-packet leaves the rx side
       writing the packet's rest with no header, so later packets are read out of place.
     - high
     - Either reset starts a flush. Pointers are cleared only after both sides have stopped, by the
       flush and never by a reset. ``rx_tready`` is low while either side is in reset or a flush is
       pending, and packets in the buffer or in flight are discarded and not counted. Packets stay
       cut-through, since store-and-forward would hold only about 78% of line rate for 4 KiB packets.
     - ``test=resets_rx``, ``test=resets_core``, ``test=resets_both``, ``test=reset_phases`` (each reset
       alone and both together, in mid-traffic, at the minimum length, from a random start, in each cycle
       of a transfer between the clocks, then traffic checked against the model and an access in the first
       cycle after each reset)
   * - R3
     - ``rx_rst_n`` falls 0.3 ns into a cycle with ``rx_tvalid`` and ``rx_tready`` high, and the beat is
       taken at the next edge and lost. An AW in flight at a core reset leaves the host waiting for W
       beats, and a random ``host_awvalid`` at power-up issues a write.
     - high
     - ``rx_tready``, ``host_awvalid``, ``host_wvalid``, ``host_bready`` and ``cpl_valid`` are ANDed after
       their flops with the asynchronously asserted reset.
     - ``test=reset_phases`` (assertion that no handshake completes while the logic behind it is in reset,
       resets at random phases), four-state simulation in which no control output is unknown after reset
   * - R4
     - A post of message 9 sits behind 64 payload beats of another message, while the header of a short
       packet of message 9 reaches dispatch first. The packet reads a stale context and is dropped or
       written to the old buffer.
     - high
     - Dispatch is the in-order point. The decoder reads a configuration packet's beats by address when
       dispatch reaches its header, and later headers wait until the write is done.
     - ``test=ordering`` (a post followed at once by its data behind a long packet of another message,
       snapshots and datatypes written just before use)
   * - R5
     - From a random power-up state, an idle engine's clock gate stays closed through the whole reset, so
       its result-valid flop keeps a 1 and the walker writes to a random address.
     - medium
     - Every clock gate's enable includes its domain's reset.
     - ``test=resets_rx``, ``test=resets_core``, ``test=resets_both`` from random start states, gate-level
       runs from random starts, four-state simulation
   * - R6
     - A block length of 0 divides by zero and gives zero-byte segments forever. A snapshot with
       ``i1 = 2^19`` used after its datatype is rewritten with ``c1 = 1`` gives a quotient that 8 divider
       steps truncate, and the block writes outside the posted buffer.
     - medium
     - The decoder range-checks every datatype and snapshot and ignores a rewrite of an entry that a posted
       message names. A refused snapshot puts its message in error, and packets of a message in error are
       dropped. Every piece carries at least one byte.
     - ``test=malformed`` (each malformed case, with the outcome of the interface specification and a check
       that no write falls outside a posted buffer)
   * - R7
     - On unaligned 64-byte blocks every block takes two W beats, so a walker that steps every other cycle,
       or one engine at 256-byte packets, still shows 1,000 W beats per 1,000 cycles. The throughput figure
       could not fail.
     - medium
     - A second figure, ``ingress_beats_per_kcycle``, on aligned 64-byte blocks and long blocks in
       back-to-back packets of 512/``FF_ENGINES`` bytes. Both figures have a locked limit of 1,000.
     - ``test=workload``, and the deliberate-fault run with the walker slowed to every other cycle, in which
       the ingress figure is seen to fail
   * - R8
     - Responses of packets 5 and 6 of message 9 arrive in consecutive cycles. Both read 1,280 acknowledged
       bytes and both write 1,536, so the count ends 256 short and no completion is sent.
     - medium
     - The tracker keeps the per-message counts in flops, so consecutive updates of one message both take
       effect. The context protocol is model-checked before its RTL.
     - protocol models (``make model``) with each counterexample kept as a bench case, ``test=responses``
       (consecutive responses for one message)
   * - R9
     - About 8,000 flops are about 16% of 51,000 cells. As SLVT, and with the SLVT that repair adds, the
       share reaches about 32% against the 28% cap.
     - medium
     - Flops and clock buffers are LVT. SLVT comes only from repair and, if the insertion cap needs it,
       from clock buffers chosen by name, all counted.
     - Vt-share script on every placed and routed database, in CI from placement on
   * - R10
     - A 16-byte-aligned contiguous buffer takes five W beats for each four-beat packet, 85% of the stream's
       full rate.
     - medium
     - None needed. The target is the 400 Gb/s line rate, and five beats take 4.72 ns against 5.12 ns per
       256-byte packet. The specification states this.
     - ``test=unaligned_rate``, which prints the time per packet as a figure
   * - R11
     - The B0 port budgets (ingress 500 ps, host write output 490 ps) are not in the locked B0 limits.
     - high
     - None needed. The locked B0 limits hold what B0 shares with A0, and the B0 configuration states its
       own ingress and host write budgets, as a late change's own targets. A B0 run without them fails for
       want of a budget on those ports.
     - B0 sign-off run, and a check of the B0 configuration's budgets against the requirements
   * - R12
     - The sign-off cell ceiling is twice the planned 51,000 cells.
     - medium
     - None needed. The ceiling allows for synthesis settings, which move the count by half. The README
       tracks the placed count against 51,000, ``FF_ENGINES`` is set to come nearest it, and nothing is
       padded or cut to reach it.
     - cell count at first synthesis and at every placed run, in the runs table
   * - R13
     - The four snapshot and two datatype macros take 133.4 um of a core about 150 um wide, before pin
       channels.
     - medium
     - The macros pair back to back with pins outward and share channels. At the estimated core width of
       157 um each channel is about 5.9 um against about 4.3 um needed with halos. If the placed design
       shows less, the datatype pair moves below the snapshot row.
     - floorplan check in CI (keep-outs, orientation, channel widths), placed layout picture
   * - S1
     - A 1,024-byte message arrives as four 256-byte packets. Two are written and counted, then an rx reset
       alone discards the third in flight while the counts survive. The transport cannot tell which were
       counted and re-sends all four, the count reaches 1,024 early, and the completion goes out before two
       packets are written.
     - high
     - Every flush sets ``R`` back to ``L`` and ``O`` to 0 in every ACTIVE message, after all issued writes
       have been answered. The transport re-sends every packet of every message not completed, and a
       re-sent post is ignored.
     - ``test=resets_rx`` (completion only after every byte is written, checked against the model),
       protocol models (``make model``)
   * - S2
     - The write master has issued AW with ``awlen`` 3 and one W beat when an rx reset alone discards the
       rest of the packet. The host, not reset, still expects three beats, so the next packet's beats fill
       the old burst. Waiting for the payload hangs the flush, and ``host_wready`` may stay low for any
       time, so no fixed reset length covers it.
     - high
     - The flush completes every issued burst with zero-strobe beats and collects every response before
       the pointers are cleared. It stays pending after the reset's release for as long as that takes,
       with ``rx_tready`` low.
     - ``test=reset_phases`` and ``test=resets_rx`` with host stalls on W and B
   * - S3
     - An rx reset alone falls after beat 2 of a four-beat packet. The transport holds beat 3 with
       ``rx_tvalid`` high, and after release the parser takes it as a first beat with a random header.
       Discarding up to ``rx_tlast`` after every reset would instead lose the first packet after power-up.
     - high
     - Bit 0 of ``rx_tuser`` marks the first beat of a packet (SOP). After a flush and after every
       ``rx_tlast`` the parser discards beats until it sees SOP.
     - ``test=resets_rx``, ``test=reset_phases``, ``test=malformed`` (first beats with SOP = 0)
   * - S4
     - A message posted with length 512 receives 1,024 bytes. The two packets beyond the length arrive
       first, are written past the posted data and counted, and a normal completion goes out. A packet at
       16 KiB or more reads a snapshot left by an earlier post and writes into that message's old buffer.
     - high
     - Dispatch compares ``d + n`` with the posted length. A packet beyond it is dropped, its bytes are
       counted, and the message gets status 4.
     - ``test=malformed``
   * - S5
     - The core reset asserts just before a clock edge while the decoder writes a datatype. The
       asynchronous edge reaches the synchronous resets at different times, so the write enable captures 1
       while an address bit captures its reset value and another entry is overwritten. The same edge can
       violate a clock gate's enable setup and cut a clock pulse. Timing analysis does not see the
       asynchronous edge and zero-delay simulation captures all bits together.
     - medium
     - The reset synchronizer adds a flop that asserts the reset synchronously too. Its output drives every
       synchronous reset, every clock-gate enable and every memory control, and the asynchronously asserted
       reset only gates the handshake outputs.
     - constraints and timing runs (the synchronous reset is timed as an ordinary path at both edges),
       ``test=reset_phases``, four-state simulation
   * - S6
     - A refused snapshot puts a message in error, its packets are dropped, and the count never reaches the
       length, so no completion is sent and the datatype stays locked. A write answered with SLVERR has no
       defined outcome, a normal completion or a hang.
     - high
     - Dropped packets of an ACTIVE message count their bytes, so a message in error completes with the
       first error's status and becomes FREE. A response with ``bresp`` other than OKAY or ``bid`` other
       than 0 sets status 5.
     - ``test=host_errors``, ``test=malformed``
