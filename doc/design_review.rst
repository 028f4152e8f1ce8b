==========================
Pearlite-DTU design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it and recomputing its budgets. Findings R1 to R13 come from that review. A second review of the
plan added cases S1 to S6, each of which held. The specification includes every fix below.

In the last column a plain name such as ``stalls`` is a run of the top-level testbench (``make bench``),
and ``make model`` runs the two Murphi models of the context protocol. The floorplan check and the flow
check are the project's own checks that CI runs on the placed database, and their items are named as the
checks print them. Where a check is not yet run, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``host_wready`` is low for one cycle on beat 1 of a two-beat burst. Port registers that act on a
       registered ready lose beat 1 or send it twice. The same holds for AW and completions.
     - high
     - Each ready input acts on its own port registers directly: ``host_awready`` and ``host_wready``
       through the enable of their bank's clock gate, ``cpl_ready`` through the hold of the record
       register. The skid entries sit behind the port registers.
     - ``stalls`` (one-cycle stalls at every W beat position, on AW and on completions, then random
       stalls), with the bench's check that valid and data hold until ready
   * - R2
     - An rx reset alone clears the write pointer while the core reads the payload buffer, and several
       Gray bits change at once. A core reset in mid-packet leaves the rx side writing the rest of the
       packet with no header.
     - high
     - Either reset starts a flush, and only the flush clears the pointers, once both sides have stopped.
       ``rx_tready`` is low from either reset until the flush ends. Packets in the buffer or in flight
       are discarded and not counted. Packets stay cut-through.
     - ``resets_rx``, ``resets_core``, ``resets_both``, ``reset_phases``
   * - R3
     - ``rx_rst_n`` falls 0.3 ns into a cycle with a beat on the port, and the beat is taken and lost. A
       random ``host_awvalid`` at power-up issues a write.
     - high
     - The five handshake outputs are ANDed after their flops with the asynchronously asserted reset.
     - ``reset_phases`` (bench check that no transfer completes in reset). The four-state simulation of
       control outputs after reset is not yet written.
   * - R4
     - A post of message 9 sits behind 64 payload beats while a short packet of message 9 reaches
       dispatch first and reads a stale context.
     - high
     - Dispatch is the in-order point. The decoder reads a configuration packet's beats when dispatch
       reaches its header, and later headers wait until it is done.
     - ``ordering``
   * - R5
     - From a random power-up state an idle engine's clock gate stays closed through the reset, and its
       result-valid flop keeps a 1.
     - medium
     - Every clock gate's enable includes its domain's synchronous reset.
     - ``resets_rx``, ``resets_core``, ``resets_both``, ``reset_phases``, all from random flop values.
       Gate-level runs from random starts and the four-state simulation are not yet run.
   * - R6
     - A block length of 0 divides by zero and gives empty pieces forever. A snapshot with ``i1 = 2^19``
       used after its datatype is rewritten with ``c1 = 1`` gives a quotient that the divider's 7 steps
       truncate.
     - medium
     - The decoder checks every datatype and snapshot and ignores a rewrite of an entry that a posted
       message names. A refused snapshot puts its message in error. Every piece carries at least one
       byte.
     - ``malformed``, ``datatypes``
   * - R7
     - On unaligned 64-byte blocks every block takes two W beats, so a walker that steps every other
       cycle still shows 1,000 W beats per 1,000 cycles.
     - medium
     - A second figure, ``ingress_beats_per_kcycle``, on back-to-back 512-byte packets
       (512/``FF_ENGINES``) of aligned 64-byte blocks and of long blocks. Both figures have a locked
       limit of 1,000.
     - ``workload``. The deliberate-fault run, with the walker slowed to every other cycle, is not yet
       run.
   * - R8
     - Responses of packets 5 and 6 of message 9 in consecutive cycles both read 1,280 acknowledged bytes
       and both write 1,536.
     - medium
     - The per-message counts are flops, and a drop and a response for one message in one cycle are
       summed. The context protocol is model-checked.
     - ``make model``, ``responses``
   * - R9
     - About 15,000 flops are about 20% of the 73,000 synthesized cells. As SLVT, and with the SLVT that
       repair adds, the share passes the 28% cap.
     - medium
     - Flops and clock buffers are LVT. SLVT comes only from repair and, if the insertion cap needs it,
       from clock buffers chosen by name, all counted.
     - floorplan check, item ``slvt_share``, on the placed database. The same check on the routed
       database is not yet run.
   * - R10
     - A contiguous buffer that starts off a 64-byte boundary takes nine W beats for each eight-beat
       packet of 512 bytes, 89% of the stream's full rate.
     - medium
     - None needed. The target is the 400 Gb/s line rate, and nine beats take 8.49 ns against 10.24 ns
       per 512-byte packet.
     - ``unaligned_rate``, which prints ``unaligned_write_ps_per_packet`` and fails above 10,240 ps
   * - R11
     - The B0 port budgets (ingress 500 ps, host write output 490 ps) are not in the locked B0 limits.
     - high
     - None needed. The B0 configuration states its own ingress and host write budgets, as a late
       change's own targets.
     - B0 sign-off run, not yet run
   * - R12
     - The sign-off cell ceiling is twice the planned 51,000 cells.
     - medium
     - None needed. Synthesis settings move the count by half. The planned size is now about 73,000
       cells after synthesis and 75,000 to 80,000 placed (*Pearlite-DTU specification*, section Cell
       count). ``FF_ENGINES`` is 1, and nothing was padded or cut.
     - cell count at first synthesis (72,743) and at every placed run, in the runs table
   * - R13
     - The four snapshot and two datatype macros take 133.4 um of a core about 150 um wide, before pin
       channels.
     - medium
     - The macros pair back to back with pins outward and share four channels. On the first floorplan
       each is about 8.6 um wide against about 4.3 um needed with keep-outs.
     - floorplan check, items ``macro_channels``, ``macro_keepout``, ``macro_orientation`` and
       ``macro_overlap``, and flow check, item ``macros_legal``
   * - S1
     - A 1,024-byte message arrives as four 256-byte packets. Two are counted, an rx reset alone discards
       the third, the transport re-sends all four, and the completion goes out before two packets are
       written.
     - high
     - Every flush sets ``R`` back to ``L`` and ``O`` to 0 in every ACTIVE message, after every issued
       write has been answered. The transport re-sends every packet of every message not completed.
     - ``resets_rx``, ``make model``
   * - S2
     - An AW with ``awlen`` 3 and one W beat have been issued when an rx reset alone discards the rest of
       the packet. The host still expects three beats.
     - high
     - The flush finishes every committed burst with zero-strobe beats and collects every response
       before the pointers are cleared, and stays pending after the reset for as long as that takes.
     - ``reset_phases``, and ``resets_rx`` in its pass with W and B stalls
   * - S3
     - An rx reset alone falls after beat 2 of a four-beat packet, and after the release the parser takes
       beat 3 as a first beat with a random header.
     - high
     - Bit 0 of ``rx_tuser`` marks a packet's first beat (SOP). After a flush and after every
       ``rx_tlast`` the parser discards beats until it sees SOP.
     - ``resets_rx``, ``reset_phases``, ``malformed`` (beats without SOP)
   * - S4
     - A message posted with length 512 receives 1,024 bytes. The packets beyond the length are written
       and counted, and a normal completion goes out.
     - high
     - Dispatch compares ``d + n`` with the posted length. A packet beyond it is dropped, its bytes are
       counted, and the message gets status 4.
     - ``malformed``
   * - S5
     - The core reset asserts just before a clock edge while the decoder writes a datatype. The write
       enable captures 1 while an address bit captures its reset value, or a clock gate's enable misses
       its setup.
     - medium
     - Two flops assert the reset synchronously for every synchronous reset, memory control and clock-gate
       enable. The asynchronously asserted reset only gates the handshake outputs.
     - structure and the crossing constraints: the reset pins are bounded into the synchronizers' clear
       pins only, and the synchronous reset is timed as an ordinary path. A zero-delay simulation cannot
       show this case.
   * - S6
     - A refused snapshot puts a message in error, its count never reaches the length and no completion
       is sent. A write answered with SLVERR has no defined outcome.
     - high
     - Dropped packets of an ACTIVE message count their bytes, so a message in error completes with the
       first error's status. A response with ``bresp`` not OKAY or ``bid`` not 0 sets status 5.
     - ``host_errors``, ``malformed``
