==========================
Pearlite-DTU specification
==========================

Pearlite-DTU is the receive-side datatype unpack engine of one port of a 400G HPC NIC. It takes the
packets of posted receives from a 512-bit AXI4-Stream, works out where each payload byte belongs in a
host buffer described by a derived datatype, and writes the bytes there through a 512-bit AXI4 write
master. When every byte of a message has been written and acknowledged by the host, the block sends one
128-bit completion record. Packets of a message arrive in any order, each tagged with its message ID and
byte offset. Datatypes, loop-state snapshots and posted receives arrive as configuration packets on the
same stream.

The block is one flat level, ``pearlite_dtu``, in ASAP7 at 1.06 GHz. It runs on two asynchronous clocks,
``rx_clk`` (1.000 ns) from the transport layer and ``core_clk`` (0.943 ns). It holds 17 SRAM macros and
about 73,000 cells after synthesis, about 75,000 to 80,000 once placed (estimate). The parameter
``FF_ENGINES`` (1 to 3) sets the number of fast-forward engines. It is 1, the default in the RTL,
because one engine comes nearest the planned size (see Cell count under Floorplan).

Bit layouts of every port and packet field, the outcome of every request and the ordering rules are
given in *Pearlite-DTU interface*. Figures marked "estimate" below rest on a cell-count estimate, on the
macros' typical-only timing views or on a hand calculation.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Messages
     - 32 (5-bit ID)
   * - Message length
     - 1 byte to 512 KiB
   * - Packet payload
     - 1 to 4,096 bytes, 1 to 64 beats of 64 bytes
   * - Datatypes
     - 64 entries
   * - Loop nest
     - a contiguous block inside up to three strided loops
   * - Snapshots
     - one per 16 KiB of message, 32 per message
   * - Host address
     - 48 bits, carried in a 64-bit ``awaddr`` whose upper 16 bits are zero
   * - Payload buffer
     - 128 beats (8 KiB)
   * - Header FIFO
     - 16 headers


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - Ingress parser
     - rx
     - Registers the stream at the pins, checks framing, writes payload beats into the payload buffer and
       pushes one header per packet into the header FIFO at the packet's first beat. Drives
       ``rx_tready`` from a registered almost-full.
   * - Payload buffer
     - rx write, core read
     - Eight two-clock macros side by side, 128 beats of 512 bits, used as a circular FIFO of beats with
       Gray-coded pointers. It is also the data crossing into the core clock.
   * - Header FIFO
     - rx write, core read
     - 16 headers in flops, Gray-coded pointers.
   * - Dispatch
     - core
     - The in-order point. Takes headers in stream order, decides each data packet against its message's
       state, hands accepted packets to the engines in turn, starts the decoder on configuration
       packets and holds every later header until the decoder has finished.
   * - Configuration decoder
     - core
     - Reads a configuration packet's beats from the payload buffer by address, range-checks them and
       writes the datatype, snapshot and context memories.
   * - Fast-forward engines (``FF_ENGINES``)
     - core
     - Read the datatype and the snapshot below a packet's offset, and recover the loop indices and host
       address at the packet's first byte. Each takes a header every 8 cycles.
   * - Segment walker
     - core
     - Takes engine results in packet order and emits one piece (host address, length, payload
       position) per cycle.
   * - Byte aligner and write master
     - core
     - Reads payload beats, rotates bytes to the host alignment, issues AW and W with strobes, splits
       bursts at 4 KiB and matches write responses to packets.
   * - Completion tracker
     - core
     - Keeps each message's accounting in flops, and queues and sends the completion record once every
       byte is accounted for.

A data packet's header reaches dispatch through the header FIFO while its payload beats are still
arriving, so packets move through the block cut-through. Dispatch decides the packet, an engine finds the
loop state at its first byte, and the walker steps from there through the blocks of the datatype. The
aligner reads the beats that each piece needs and writes them to the host. Each beat is freed in the
payload buffer once it has left the aligner. When the write response of a packet's last burst returns,
the tracker subtracts the packet's length from its message's remaining count.


Storage
=======

Datatype memory
---------------

Two ``fakeram7_64x256`` macros hold 64 entries of 512 bits, the low half in the first macro. The first
224 bits of an entry are the payload of the datatype write unchanged (block length, three counts, ``s1``,
``j1``, ``j2``). The decoder adds the two increments the walker needs and zeroes the rest.

.. list-table:: Stored datatype entry
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [223:0]
     - as written (see *Pearlite-DTU interface*, section Datatype write)
   * - [271:224]
     - ``inc2 = s1 + j1``, 48 bits
   * - [319:272]
     - ``inc3 = s1 + j1 + j2``, 48 bits
   * - [511:320]
     - zero

A valid flag per entry is kept in flops. A core reset clears all 64 flags and leaves the memory as it is.

Snapshot memory
---------------

Four ``fakeram_256x128`` macros hold 1,024 snapshots of 128 bits. Snapshot ``k`` of message ``m`` is in
macro ``k[1:0]`` at address ``{m, k[4:2]}``. One beat of a snapshot write carries four consecutive
snapshots, one for each macro, so it is written in one cycle. An engine reads one macro for each packet.

Message contexts
----------------

Three ``fakeregfile_32x46`` macros hold 32 entries of 138 bits with the fields that only the completion
record needs. The state that dispatch and the tracker change per packet is kept in flops, so two updates
of one message in consecutive cycles both take effect.

.. list-table:: Context memory entry
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [95:0]
     - completion tag
   * - [115:96]
     - message length ``L``
   * - [121:116]
     - datatype index
   * - [137:122]
     - unused

.. list-table:: Per-message state in flops (32 copies, 60 bits each)
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - FREE, ACTIVE or COMPLETING
   * - status
     - 3
     - 0 while OK, else the first error's code
   * - datatype
     - 6
     - index of the posted datatype, for the rewrite check
   * - ``L``
     - 20
     - posted length
   * - ``R``
     - 21, signed
     - bytes still to be accounted
   * - ``O``
     - 8
     - accepted packets whose writes have not all been answered

Payload buffer and header FIFO
------------------------------

Each of the eight ``fakeregfile_128x64`` macros holds 64 bits (8 byte lanes) of every beat. The write
mask is tied to all ones. Pointers are 8 bits, a 7-bit beat index and a wrap bit, and cross between the
clocks in Gray code through two-flop synchronizers. Read data is valid the cycle after the read enable.
The header FIFO holds 16 entries of a packet's type, message ID, datatype index, offset, length and first
beat pointer, plus a flag that marks a framing-error marker.


Datatypes and the loop nest
===========================

A datatype describes a block of ``blen`` contiguous bytes repeated in up to three nested strided loops
with counts ``c1``, ``c2``, ``c3`` and strides ``s1``, ``s2``, ``s3`` (48-bit two's complement, zero and
negative allowed). The block with indices ``(i1, i2, i3)`` starts at host address

``A = base + i1*s1 + i2*s2 + i3*s3``.

The message's bytes fill the blocks in order with ``i1`` fastest. Byte ``x`` of the message is byte
``x mod blen`` of block ``n = x div blen``, where ``i1 = n mod c1``, ``i2 = (n div c1) mod c2`` and
``i3 = n div (c1*c2)``. Level 3 never wraps. Its index counts on, and the message length bounds it. The
count ``c3`` is therefore used only to check snapshots, and the block does not compare the message length
with ``blen*c1*c2*c3``.

The entry holds the jumps ``j1 = s2 - c1*s1`` and ``j2 = s3 - c2*s2`` in place of ``s2`` and ``s3``.
Stepping from one block to the next adds one of three increments to ``A``:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Step
     - Increment
     - Why
   * - ``i1`` does not wrap
     - ``inc1 = s1``
     -
   * - ``i1`` wraps, ``i2`` does not
     - ``inc2 = s1 + j1``
     - ``s2 - (c1-1)*s1``
   * - ``i1`` and ``i2`` wrap
     - ``inc3 = s1 + j1 + j2``
     - ``s3 - (c2-1)*s2 - (c1-1)*s1``

A snapshot records the loop state at message byte ``16384*k``: the byte in block ``b``, the indices
``i1``, ``i2``, ``i3`` and the block's host address ``A``. The host computes and writes the snapshots of
each message after posting it. The decoder checks each one against the message's datatype, which it
reads once for each snapshot packet and whose block length and counts it captures for every beat. These
equal the datatype memory's read data until the packet is done, because no engine read is granted and no
datatype is written while the decoder runs.


Fast-forward engine
===================

For a packet at offset ``d`` of message ``m``, the engine reads snapshot ``d >> 14`` of ``m`` and the
message's datatype, and carries the remainder ``r = d mod 16384`` up the loop nest by division.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Level
     - Division
     - New state
   * - 0
     - ``q0 = (b + r) div blen``
     - ``b' = (b + r) mod blen``
   * - 1
     - ``q1 = (i1 + q0) div c1``
     - ``i1' = (i1 + q0) mod c1``
   * - 2
     - ``q2 = (i2 + q1) div c2``
     - ``i2' = (i2 + q1) mod c2``
   * - 3
     -
     - ``i3' = i3 + q2``

The block address moves by ``A' = A + q0*s1 + q1*j1 + q2*j2`` (modulo 2^48). This follows from the
address formula, since ``i1' - i1 = q0 - c1*q1``, ``i2' - i2 = q1 - c2*q2`` and ``i3' - i3 = q2``.

Because ``r < 2^14`` and a well-formed snapshot has ``b < blen``, ``q0`` is at most ``r``, and each
later quotient is at most the one before it (``i1 < c1`` gives ``q1 <= q0``, and likewise for ``q2``).
Every quotient is therefore below 2^14, and a radix-4 divider that retires two quotient bits a cycle needs
7 steps a level. A level takes 8 cycles, the first to load its operands and the other seven to step. The
bound holds only for well-formed entries, which is why the decoder checks every datatype and snapshot when
it writes them. Each product is formed alongside its division, two quotient bits a step, by accumulating
``4*acc + digit*s`` with the multiples ``0``, ``s``, ``2s`` and ``3s`` of a 48-bit operand. The
accumulator runs two cycles behind the divider, so the last product step of a level falls in the first
cycle of the next.

.. list-table:: Engine latency, from the dispatch request register
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Header register
     - 1
   * - Datatype and snapshot read (macro, capture register)
     - 2
   * - Level 0, load and 7 steps, with ``q0*s1``
     - 8
   * - Level 1, load and 7 steps, with ``q1*j1``
     - 8
   * - Level 2, load and 7 steps, with ``q2*j2``
     - 8
   * - Result register, last product step, address register
     - 3
   * - Total
     - 30

Each level has its own divider, so one engine holds up to three packets and starts a new one every 8
cycles. A read waits while the decoder owns the memories, and a header that reaches a busy engine waits
for its next boundary, so 30 cycles is the least. Dispatch hands accepted packets to the engines in turn,
and the walker takes their results in the same turn, which keeps packet order without a reorder buffer.
The level-3 index is not passed on because the walker never wraps level 3.

With ``N`` engines a header can start every ``8/N`` core cycles, 7.54/``N`` ns. At the stream's full
rate of one beat per rx cycle a packet of ``B`` bytes lasts ``ceil(B/64)`` ns, so the engines keep up with
packets down to 512/``N`` bytes (512, 256 and 171 bytes for one, two and three engines). The block is
built with one engine, so line rate holds down to 512-byte packets.


Segment walker
==============

The walker keeps, for the current packet, the block address ``A``, the next piece's host address ``p``,
the bytes left in the block and in the packet, the indices ``i1`` and ``i2`` with registered flags that
mark ``i1 = c1-1`` and ``i2 = c2-1``, and the payload position of the next byte. In each cycle it emits
one piece, the bytes of the current block that fall inside one 64-byte host beat:

``length = min(64 - p mod 64, bytes left in block, bytes left in packet)``, which is always at least 1.

If the block goes on, ``p`` advances by the length. If the block ends inside the packet, the walker
chooses the wrapping level from the registered flags, adds ``inc1``, ``inc2`` or ``inc3`` to the 48-bit
block address, sets ``p`` to the new block address, reloads the block's byte count, and updates the
indices and their flags for the next step. The flags of the next state come from comparisons that do not
wait for the addition. No multiply or divide is in this step.

This step is the one loop of the design that cannot be pipelined, because each piece depends on the one
before it. Its budget is given under Timing budgets. Every piece carries at least one byte, so the walker
always moves forward.

A piece also marks the start and end of bursts. A burst opens at the first piece of every block, at the
first piece of every packet and at every 4 KiB host boundary. It closes at the block's end, the packet's
end or the next 4 KiB boundary. Because host beats are 64-byte aligned, a burst that stays inside one
4 KiB page has at most 64 beats, so the AXI4 limit on INCR bursts never needs a cut of its own. On a
burst's first piece the walker also registers the burst's beat count,
``ceil((p mod 64 + run)/64)``, where ``run`` is the least of the bytes left in the block, the bytes left
in the packet and the bytes to the next 4 KiB boundary.


Byte aligner
============

For a piece at host address ``p`` whose first byte is at payload byte position ``P`` (beat pointer and
lane), let ``e = P - (p mod 64)``. The aligner reads beats ``e >> 6`` and ``(e >> 6) + 1`` as a two-beat
window of 128 bytes and takes output lane ``h`` from window byte ``h + ((P - p) mod 64)``. Lanes outside
the piece are masked by the strobes, so the window may reach into a beat of the previous packet.

The aligner takes pieces into a two-entry queue, works out the rotation ``(P - p) mod 64`` and the beats
the piece needs in a decode stage, reads the payload buffer in a request stage and loads the window. It
then spends two stages on the 1024-to-512-bit byte funnel, three 2:1 mux levels each. The first stage
shifts by multiples of 8 bytes (32, 16, 8) and keeps 71 bytes, and the second shifts by 4, 2 and 1 bytes
and forms the strobes. Each select is held in a true and a complement register, so that every 2:1 mux is
one AND-OR cell. The payload buffer is read ahead, so a change of packet costs no cycle.

The AW and W port registers of the write master sit at the east edge. Each bank is clocked through one
clock gate whose enable is ``!valid || ready`` of its port, so ``host_awready`` and ``host_wready`` hold
their banks through the gate enable rather than through about 580 mux selects. A skid entry in front of
each bank takes the next request while the port holds, so the ready towards the aligner is registered.
A burst's first W beat is loaded only after its AW has been loaded into the AW port register, so a W beat
never reaches the port ahead of its burst's AW.


Host writes
===========

Every burst is AXI4 INCR with 64-byte beats (``awsize`` 6) and ID 0. ``awaddr`` is the address of the
burst's first written byte and may be unaligned. ``awlen`` is the beat count minus one, at most 63. Each
piece is one W beat. Lane ``h`` of ``wdata`` carries the byte for host address ``(p & ~63) + h``, ``wstrb``
marks exactly the piece's bytes, and ``wlast`` marks the burst's last beat. Bytes of different blocks are
never merged into one beat, so a block shorter than 64 bytes costs one burst of one beat.

W beats follow the order of their bursts, and the write master never interleaves bursts. Because every
write uses one ID, the host returns responses in issue order, and the write master matches each response
to the oldest burst without one. It holds up to 8 addresses issued ahead of their data and up to 64 bursts
whose last beat it has taken and whose response has not returned. When that burst FIFO is full, no further
beat is taken from the aligner. ``host_bready`` rises one edge after ``srst_n``, at the 5th ``core_clk``
edge after ``core_rst_n`` rises (the 6th if the pin rises inside the recovery window of the first
synchronizer flop), and stays high until ``core_rst_n`` falls. A packet
is done when the response to its last burst returns. Its write failed if any of its responses had a
``bresp`` other than OKAY or a ``bid`` other than 0.


Accounting and completion
=========================

Dispatch decides every data packet in one cycle against its message's state in flops. It drops packets of
a message that is not ACTIVE or has nothing left to account, counts the bytes of packets it drops for an
ACTIVE message that is in error or that a packet overruns, and hands every other packet to an engine.
When a packet is done, the tracker subtracts its length from ``R``, decrements ``O``, and records a host
write error. An ACTIVE message with ``R <= 0`` and ``O = 0`` is marked ready. A round-robin pick takes
one ready message at a time, makes it COMPLETING, reads its record from the context memory into a
two-entry queue in front of the port register, and the message becomes FREE in the cycle its record
transfers. A pick is made only while fewer than two queue entries are taken or on their way, so the queue
cannot overflow, and a message waits in its ready flag for as long as the port is stalled. The exact
rules and outcomes are in *Pearlite-DTU interface*, sections Data packets and Completions.

Counting dropped bytes means that a message in error still completes, with the first error's status, once
the transport has delivered its whole length. A completion is sent only when every accepted packet of the
message has had all its write responses. This is the ordering rule that the host relies on.

Configuration packets are applied in stream order with data packets. Dispatch starts the decoder when a
configuration header reaches it, after every earlier data packet has read its datatype and snapshot, and
holds every later header until the decoder reports the write done. The context protocol (post, packets in
any order, write responses, completion, re-post and datatype rewrite) is model-checked with the Murphi
models that ``make model`` runs.


Throughput and buffering
========================

The block writes one W beat per core cycle whenever a piece is ready. A 64-byte block at an unaligned
address takes two beats, and the walker runs ahead of the aligner. Blocks shorter than 64 bytes cost one
cycle each. With aligned blocks of 64 bytes or more the ingress accepts one beat per rx cycle, the
stream's full rate, for packets down to 512/``FF_ENGINES`` bytes, 512 bytes with the one engine built.

The stream's full rate is 512 Gb/s, 28% above the 400 Gb/s line rate. A 512-byte packet into a
contiguous buffer that starts off a 64-byte boundary takes nine W beats for its eight stream beats,
8.49 ns, against 10.24 ns per packet at line rate, so it holds line rate though not the stream's full
rate.

From a header at the pins to its first W beat takes about 45 core cycles (estimate), most of it the
engine's 30. At the full stream rate about 45 beats arrive in that time, so the 128-beat buffer leaves
about 80 beats (5 KiB) to absorb host stalls. Packets stay cut-through. If packets were stored whole
before being read, the 8 KiB buffer would hold only about 78% of line rate for 4 KiB packets.

Two figures from the sustained workload check these rates, each with a locked limit of 1,000. With one
engine the ingress workload uses 512-byte packets (eight beats). A third figure, from a run of its own,
checks the unaligned case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Workload
   * - ``ingress_beats_per_kcycle``
     - Ingress beats accepted per 1,000 rx cycles over the steady part of a back-to-back stream of
       packets of 512/``FF_ENGINES`` bytes (rounded up to whole beats), carrying 64-byte blocks at
       64-byte-aligned addresses with a 128-byte stride, and long blocks. A walker slower than one piece a
       cycle or engines slower than their header rate lower it.
   * - ``write_beats_per_kcycle``
     - W beats per 1,000 core cycles over the steady part of a run of 64-byte blocks at unaligned
       addresses. An aligner slower than one beat a cycle lowers it.
   * - ``unaligned_write_ps_per_packet``
     - Time per 512-byte packet over the steady part of a stream into a contiguous buffer 16 bytes past a
       64-byte boundary. The run fails above 10,240 ps, the packet time at line rate.


Clocks, crossings and clock gates
=================================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 0.943 ns
     - everything but the ingress side, and the read side of both crossing FIFOs
   * - ``rx_clk``
     - 1.000 ns
     - ingress parser, write side of the payload buffer and the header FIFO
   * - both, ``shift``
     - 10 ns
     - scan shift, driven by the tester on both clock ports

Either clock may run at any period longer than its rated one, at any ratio to the other. The clocks are
asynchronous and cross in three places: the payload buffer (data inside the macros, pointers in Gray code
through two-flop synchronizers), the header FIFO (flop storage, Gray pointers), and the resets and flush
handshake. Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups. Synchronizers sit behind the ``dtu_sync`` wrapper.

Clock gates (ASAP7 ICG behind the ``dtu_clock_gate`` wrapper) gate the 512-bit stages, the stages of the
engine and of the aligner, and the AW and W port banks, where the gate is also the hold of the port.
Each gate's enable is the stage enable ORed with the inverted synchronous reset of its domain, so that a
synchronous reset reaches the flops behind a closed gate. ``scan_en`` opens every gate.


Resets
======

Each domain has a reset synchronizer (``dtu_reset_sync``) with two outputs:

* ``arst_n`` comes from two flops that the reset pin clears asynchronously, so it is asserted at once and
  released after two edges of the domain's clock. It only gates the handshake outputs, ``rx_tready`` in
  the rx domain and ``host_awvalid``, ``host_wvalid``, ``host_bready`` and ``cpl_valid`` in the core
  domain. ``rx_tready`` is also gated by the core reset, seen through a second reset synchronizer on
  ``rx_clk``, whose ``srst_n`` also sets the flush request.
* ``srst_n`` passes ``arst_n`` through two more flops without a clear, so it is asserted and released
  synchronously. ``arst_n`` can fall at any moment, so the first of them may go metastable, and the second
  gives it a cycle to settle before the reset reaches the synchronous logic, the memory controls and the
  clock-gate enables. ``srst_n`` drives every synchronous reset, every clock-gate enable and every memory
  control.

Every functional flop has a synchronous reset or none, so that every one can be an ASAP7 scan flop. Because
``srst_n`` changes only on a clock edge, every flop and macro input sees the reset at the same edge and
static timing checks both edges of it. An asynchronous edge reaching the synchronous logic directly could
let a macro's write enable capture its old value while an address bit captures its reset value.
``test_mode`` selects the reset pin in place of both outputs.

Pointer flops of the crossing FIFOs are never cleared by a reset. Only the flush clears them, once both
sides have stopped, so a reset of one domain alone never moves a pointer that the other domain is
reading.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect
     - Kept
   * - ``rx_rst_n`` alone
     - The rx domain is reset and ``rx_tready`` goes low at once. A flush runs after release. Every
       packet in the buffer or in flight is discarded and not counted. In every ACTIVE message ``R`` is
       set back to ``L`` and ``O`` to 0. The parser then waits for a first beat (SOP).
     - Messages and their status, datatypes, snapshots, contexts, the completion queue. Completions of
       finished messages still go out, and the flush waits until they have.
   * - ``core_rst_n`` alone
     - The core domain, the AXI master and the completion port are reset. Every message becomes FREE,
       every datatype invalid and the completion queue empty. ``rx_tready`` goes low at once, and the rx
       side stops until the flush that the core reset starts has ended.
     - The contents of the datatype, snapshot and context memories (the datatypes unusable until
       rewritten).
   * - Both
     - As a core reset, and the rx domain is reset too. One flush covers both.
     -

The host's AXI slave and completion consumer must be reset together with ``core_rst_n``. After a core
reset every datatype is invalid and every message FREE, so the transport re-sends every datatype write,
and the post, snapshot writes and data packets of every message not completed. After an rx reset alone it
re-sends the snapshot writes and data packets of every message not completed, and any post or datatype
write that may still have been in the block, because the flush discards those too. A re-sent post of a
message that is still posted is ignored. The exact duties are in *Pearlite-DTU interface*, section
Transport layer and host.

Minimum reset length
--------------------

The minimum length of ``rx_rst_n`` is 4 ``rx_clk`` cycles, 4.000 ns. The minimum length of ``core_rst_n``
is 4 ``core_clk`` cycles or 2 ``rx_clk`` cycles, whichever is longer, 3.772 ns at the rated clocks. Both
clocks run while ``core_rst_n`` is applied. We require the reset to be complete while the pin is still
low. We count the edges of the domain's clock after the pin falls, taking the worst phase, where the pin
falls inside the setup window of the first edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What happens
   * - at once
     - Both asynchronously cleared flops are cleared, so ``arst_n`` falls and the handshake outputs go
       low.
   * - 1
     - The first synchronous flop samples ``arst_n`` as it falls and may miss it or go metastable. We
       count nothing at this edge.
   * - 2
     - The first synchronous flop captures the low level for certain. The second samples the first's
       value from edge 1, which has settled but may still be high.
   * - 3
     - The second synchronous flop captures the low level and ``srst_n`` falls. The clock-gate latches are
       transparent while the clock is low, so in the second half of this cycle every gate takes an enable
       that includes the reset and opens.
   * - 4
     - Every synchronous flop, behind a gate or not, takes its reset value, and every memory control
       register goes inactive. The reset is complete. The pin is still low and rises just before edge 5
       at the earliest, possibly inside the recovery window of the first asynchronously cleared flop.

After the pin rises, ``arst_n`` rises two or three edges later, after edge 6 at the earliest, so the
handshake outputs stay forced low for two more edges after every flop behind them holds its reset value.
``srst_n`` follows two edges after ``arst_n``, so the logic is held in reset from edge 4 to edge 8 at
least. A shorter pulse is stretched by the synchronizer, but below two cycles ``arst_n`` could release the
handshake outputs one edge before the flops behind them are reset. Four cycles is the least whole number
for which the reset completes with the pin still low. With ``test_mode`` set, the pin drives the reset
directly and 4 cycles give at least three clean reset edges.

The reset length does not have to cover the flush. The flush that a reset starts runs on after release for
as long as it takes, and ``rx_tready`` stays low until it has ended. The core reset reaches the rx side
through a second synchronizer on ``rx_clk``. A pulse that holds no ``rx_clk`` edge clears only its two
asynchronously cleared flops, so its ``srst_n``, which sets ``rx_req``, falls at the 2nd ``rx_clk`` edge
after release, the edge at which its ``arst_n`` ungates ``rx_tready``: a beat can then be taken and be
discarded by the flush that follows. A pulse that holds one ``rx_clk`` edge is handled, and with the
first edge left out, as in the count above, that takes 2 ``rx_clk`` cycles.

Flush handshake
---------------

Either reset starts a flush (``dtu_flush``). The handshake flops are not cleared by the reset of the side
that receives them. The rx request flop ``rx_req`` is set while the rx reset, or the core reset as seen in
the rx domain, is applied, and it clears on the rising edge of the command as seen in the rx domain.
``core_flush_stop`` is high in STOP, CMD and CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Step
     - Core side
     - rx side
   * - start
     - The core FSM resets into STOP, or enters STOP when it sees ``rx_req``.
     - ``rx_req`` is set while either reset is applied. ``rx_tready`` is low.
   * - STOP
     - Dispatch takes no header and the engines and walker stop. The write master finishes every burst
       whose AW has been committed to the port with zero-strobe beats and collects every response. The
       tracker lets every finished message's record transfer. The FSM waits until both report drained
       and ``done`` is 0.
     - ``rx_tready`` stays low, held by ``rx_req``.
   * - CMD
     - ``cmd = 1``.
     - On the rising edge of ``cmd`` as seen, clears the write pointer, the parser and the write side of
       the header FIFO and drops ``rx_req``. ``done`` follows one cycle later.
   * - CLEAR
     - On seeing ``done``, drops ``cmd``. At the first ``core_clk`` edge after ``cmd`` falls, clears the
       read and free pointers, dispatch, engines, walker and aligner, and sets ``R = L`` and ``O = 0`` in
       every ACTIVE message.
     - ``done`` follows ``cmd`` to 0.
   * - IDLE
     - On seeing ``done = 0``, resumes.
     - Resumes four rx cycles after neither reset, ``rx_req``, ``cmd`` nor ``done`` is seen, and
       ``rx_tready`` may rise.

A burst counts as issued once its AW has been committed to the AW port register. AXI4 requires the AW to
stay until accepted, and the host expects ``awlen + 1`` beats, so the beats not yet sent go out with zero
strobes. A W beat already presented keeps its data. No new AW is committed during a flush. Responses
collected during the flush are neither counted nor checked, so an error in one sets no status, and the
packet is written again when the transport re-sends it. Because the flush waits for the host and the
completion consumer, no fixed reset length could cover it, which is why the flush stays pending after
release.

``rx_tready`` is low from the assertion of either reset until the handshake ends: ``rx_req`` holds it low
up to the rx clear, and ``cmd`` and ``done`` as seen in the rx domain hold it low after that. The rx side
then holds the stop four cycles more: the core clears the free and read pointers at the first ``core_clk``
edge after ``cmd`` falls, and their cleared values need five rx edges to reach ``rx_tready`` (the two
synchronizer flops, the pointer decode register, the space flag and the ready flop). Without that hold
the ready flop could sample space flags that still came from the pointers before the flush (a four-state
gate simulation showed it unknown for one cycle). Where a ``core_clk`` cycle is longer than about three
``rx_clk`` cycles, the hold ends first and ``rx_tready`` waits for the space flags (step 7). Because
``rx_req`` is set for as long as a reset is applied, a flush that clears during a long reset is followed
by another, so the last flush always ends after the release.

After the drain, the handshake makes four synchronizer crossings (``cmd`` up, ``done`` up, ``cmd`` down,
``done`` down), each two to three edges of the receiving clock, and the four-cycle hold follows. A core
reset leaves the core side drained as soon as it ends, so after a core reset the time until ``rx_tready``
rises depends on the two clocks alone. The table counts it in edges, each strictly after the event
before, with two edges for each synchronizer as in RTL simulation. It covers a core reset alone, with an
rx reset, and a second core reset that lands in the flush of an earlier reset of either domain, where no
rx reset ends more than two rx cycles after ``core_rst_n`` rises. The table holds provided two ``rx_clk``
edges fall after ``core_rst_n`` rises, or after ``rx_rst_n`` rises if that is later, and before the 6th
``core_clk`` edge after ``core_rst_n`` rises. Otherwise the rx side sees ``cmd`` while ``rx_req`` is
still set, and steps 3 to 7 follow once more, step 3 then at the 6th ``core_clk`` edge after step 6.

.. list-table:: ``rx_tready`` after a core reset
   :header-rows: 1
   :widths: 8 36 56

   * - Step
     - Event
     - Edge
   * - 1
     - ``cmd`` forced low
     - 3rd ``core_clk`` edge after ``core_rst_n`` falls
   * - 2
     - ``done`` low
     - at the latest the 3rd ``rx_clk`` edge after step 1
   * - 3
     - ``cmd`` rises
     - 6th ``core_clk`` edge after ``core_rst_n`` rises, or the 3rd ``core_clk`` edge after step 2 if
       that is later
   * - 4
     - ``done`` rises, the rx side clears
     - 3rd ``rx_clk`` edge after step 3
   * - 5
     - ``cmd`` falls, the core side clears
     - 3rd ``core_clk`` edge after step 4
   * - 6
     - ``done`` falls
     - 3rd ``rx_clk`` edge after step 5
   * - 7
     - ``rx_tready`` rises
     - 5th ``rx_clk`` edge after step 6, or after the first ``core_clk`` edge after step 5 if that is
       later

Step 3 waits for step 2 only where the reset caught ``done`` high and, for a reset of the minimum length,
the ``rx_clk`` period is more than 5/3 of the ``core_clk`` period (1.57 ns). At the specified clocks
``rx_tready`` therefore rises at most 9 ``core_clk`` cycles plus 11 ``rx_clk`` cycles after
``core_rst_n`` rises, 19.5 ns, whether the reset is the first or a second one. In silicon a metastable
first flop adds one edge to each of the six crossings in steps 1 to 6 and to the release of the reset
synchronizer, which gives at most 8 ``core_clk`` plus 17 ``rx_clk`` cycles, 24.5 ns. The testbench holds
every core reset that the table covers to its steps, counted from the reset pins, and fails where
``rx_tready`` rises later. It runs each reset alone and both together at the minimum length, from a
random start state, in each cycle of a transfer between the clocks and in mid-traffic, and a core reset
over the flush of a first reset with ``rx_clk`` slowed to 1.6 and 2.2 ns.

At power-up both resets are applied with every flop at a random value. The core FSM resets into STOP,
``cmd`` is 0 in STOP, and ``done`` follows it to 0 through its synchronizer, so the handshake reaches
CMD and clears the pointers whatever their start values.


Errors
======

Errors never stop the block. They set a message's status (first error wins), and the message completes
with that status once its whole length has been accounted for. Packets of a message in error are dropped
and their bytes counted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Error
     - Status
     - Found by
   * - Post names an invalid datatype
     - 1
     - decoder, at the post
   * - Post length 0 or over 512 KiB
     - 2
     - decoder, at the post. A length of 0 or over 512 KiB is taken as 0 whatever the status, so the
       message completes at once.
   * - Snapshot fails its check
     - 3
     - decoder. That snapshot is not written.
   * - Packet beyond the posted length
     - 4
     - dispatch, ``d + n > L``
   * - Host write error
     - 5
     - write master, ``bresp`` not OKAY or ``bid`` not 0
   * - Framing error
     - 6
     - parser, through a framing-error marker (below)

The parser pushes at most one marker per packet into the header FIFO, for the message ID in header bits
[7:3] whatever the packet's type. A first beat with length 0 or over 4,096 pushes a marker with that beat
and no header, and the rest of the packet is discarded. A packet whose header was pushed gets a marker
after its header, pushed at its last beat (a cycle later when the first beat is also the last), if
``rx_tlast`` came early or late or any ``rx_tkeep`` was wrong. Dispatch passes a marker to the tracker in
stream order like a packet decision. It sets status 6 if the message is ACTIVE with status 0 and is
otherwise ignored, and it counts no bytes. The packet's own header has been decided before its marker, so
a packet with a framing error is written and counted as usual, filler beats included.

A datatype write with a zero block length or count marks the entry invalid and leaves the memory as it
was. A datatype write to an entry that a posted message names is ignored, so the message keeps using the
entry it was posted with. Two things are not checked. A message's length is not compared with the size
of its datatype, and a snapshot left by an earlier post of the same message ID is used as it is, so
rewriting the snapshots after each post is the host's duty. The outcome of every case at the ports is in
*Pearlite-DTU interface*.


Timing budgets
==============

Delays below are for LVT cells at SS (0.63 V, 100 C), from the kit's Liberty at light load. A scan
flop's clock-to-output is about 65 ps and its setup about 37 ps, and a gate level with its wire takes 30
to 45 ps. The budget is roughly 12 to 15 gate levels a cycle. Every path carries 5% OCV, and memory
paths a further 10% derate because the macros have typical views only.

Walker loop
-----------

.. list-table:: ``core_clk``, 943 ps (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock to output of the state flops
     - 65
   * - Wrapping level from the registered flags, 2 levels
     - 70
   * - Increment select, 2 levels
     - 70
   * - 48-bit prefix adder, 9 levels
     - 330
   * - Next-state select and fanout to the state flops
     - 90
   * - Setup
     - 37
   * - Setup uncertainty
     - 28
   * - OCV on the data path and the unshared clock path
     - 40
   * - Total
     - 730
   * - Margin
     - about 210

The piece length, the bytes-left updates and the flag updates run beside the adder and are shorter. The
rotation and strobes are computed from the registered piece in the next stage, so the 512-bit fanout is
not on the loop.

Memory paths
------------

A macro's read data arrives about 240 ps after the clock (218 ps typical with the 10% derate). Taken
straight into a flop, with 30 ps of wire, 37 ps of setup and 28 ps of uncertainty, the path leaves about
600 ps (estimate), so the engines, decoder and aligner register memory outputs before any logic. Macro
inputs need 55 ps of setup and 55 ps of hold after derate. The hold is met with delay buffers next to the
macro pins, about five to an input, which the channels beside the macro pin edges must hold.

Ports
-----

Port budgets count from the mean clock arrival at the registers. We also subtract the largest offset of a
port register from that mean that sign-off allows, taken as 5% of the period (47 ps on ``core_clk``,
50 ps on ``rx_clk``). The need column is our estimate of the path inside the block.

.. list-table:: Port budgets, A0
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Ports
     - Clock
     - Outside delay
     - Inside budget
     - Need (estimate)
     - Margin
   * - ``rx_t*`` inputs to port flops
     - rx
     - 400 ps
     - 483 ps
     - 70 ps
     - 413 ps
   * - ``rx_tready`` (flop, AND, buffer)
     - rx
     - 400 ps
     - 520 ps
     - 170 ps
     - 350 ps
   * - ``host_aw*``, ``host_w*``, ``host_bready`` outputs
     - core
     - 377 ps
     - 491 ps
     - 170 ps
     - 321 ps
   * - ``host_bid``, ``host_bresp``, ``host_bvalid`` inputs
     - core
     - 424 ps
     - 407 ps
     - 70 ps
     - 337 ps
   * - ``host_wready`` to the W port clock gate and W control flops
     - core
     - 424 ps
     - 407 ps
     - 250 ps
     - 157 ps
   * - ``host_awready`` to the AW port clock gate and AW control flops
     - core
     - 424 ps
     - 407 ps
     - 250 ps
     - 157 ps
   * - ``cpl_data``, ``cpl_valid`` outputs
     - core
     - 424 ps
     - 444 ps
     - 220 ps
     - 224 ps
   * - ``cpl_ready`` to about 130 hold selects
     - core
     - 424 ps
     - 407 ps
     - 250 ps
     - 157 ps

Inside budgets are the period less the outside delay, the setup uncertainty, the register offset and, for
inputs, the setup time. A master port cannot act on a registered ready, so the three ready inputs act on
their own port registers directly. ``host_awready`` and ``host_wready`` each reach the enable of the one
clock gate of their port register bank, ``!valid || ready``, which is timed like a flop's data input
against the rising edge. Each also reaches a few control flops (the valid flop, the skid entry, the count
of issued burst lengths and, for AW, the write enables of that 8-entry list), about six gate levels from
the pin (estimate). ``cpl_ready`` drives the hold selects of the 124 record flops behind ``cpl_data`` and
of the flop behind ``cpl_valid``, and the read pointer and counts of the completion queue. The completion
paths in the A0 table include up to about 180 um of buffered wire from the south edge to the completion
region, about 110 ps (estimate). For the B0 pin site they grow to about 270 um, about 55 ps more
(estimate), so they hold for either pin site.

Input hold is judged with a zero outside delay against the same mean arrival. Input paths that have only
a buffer between pin and flop get hold buffers where a register's clock arrives late.

.. list-table:: Port budgets that change in B0
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Ports
     - Clock
     - Outside delay
     - Inside budget
     - Need (estimate)
     - Margin
   * - ``rx_t*`` inputs
     - rx
     - 500 ps
     - 383 ps
     - 70 ps
     - 313 ps
   * - ``rx_tready``
     - rx
     - 500 ps
     - 420 ps
     - 170 ps
     - 250 ps
   * - ``host_aw*``, ``host_w*``, ``host_bready`` outputs
     - core
     - 490 ps
     - 378 ps
     - 170 ps
     - 208 ps

In ``shift`` mode every port has 40% of the 10 ns period outside the block.


Floorplan
=========

Cell count
----------

The plan was about 51,000 placed cells, about 8,000 of them flops. The first synthesis of the full RTL
with one engine (OpenROAD-flow-scripts, ASAP7 LVT) gave 72,743 cells, 15,209 of them flops, and
21,000 um2 with the macros. We therefore plan about 73,000 cells after synthesis and about 75,000 to
80,000 placed cells once timing repair, hold buffers and tap cells are in (estimate). No function was cut
and nothing was added to reach a count. The count is above the plan for these reasons:

* The kit's flops have only an inverted output, so most flops come with an inverter, about 10,000
  inverters in all.
* The engine carries every field of the walk through five stages, about 2,600 flops.
* The aligner's two-beat window and its stages hold about 2,800 flops.
* The write master's 64-entry burst FIFO and its skid entries hold about 2,600 flops.
* The header FIFO holds about 960 flops.
* The per-message state of the tracker holds about 1,900 flops.

Each further engine would add about 9,300 cells and 2,600 flops, so ``FF_ENGINES`` is 1, and line rate
holds down to 512-byte packets.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - 2,247
     - payload buffer
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
     - snapshots
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
     - datatypes
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 3
     - 306
     - contexts
   * - Total
     -
     - 17
     - 11,284
     -

Areas are the LEF outlines, which the floorplan uses. The Liberty files state a smaller area (10,987 um2
in total).

The floorplan sizes the core from the synthesized netlist after the scan flops have been swapped in, so
that cells and macros take 52% of the core area. The core has an aspect ratio of 1.513, so that with a
2 um margin between core and die the die is 1.5 tall to 1 wide. The first floorplan of the integrated
design gave a die of 172.7 by 259.2 um, a core of about 168.7 by 255.2 um and 51.2% utilization, and its
detailed placement 75,141 standard cells without taps and fill (run record *Integrated design through
detailed placement*). The floorplan check holds the utilization at the floorplan to 52% within 1.5
points. Timing repair and hold buffers raise it by routing, to about 53 to 54% (estimate).

Placement by data flow
----------------------

The payload path runs west to east across the middle of the die and the header path along the north.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip
     - Ingress port flops along the whole west edge, parser, write side of the header FIFO, west of the
       payload columns.
   * - Payload columns
     - The eight payload macros in two columns of four, back to back 0.27 um apart with 1.08 um between
       macros in a column, a fifth of the core width in from its west edge (33.7 um on the first
       floorplan) and centred in the height below the north row. The west column's pins face the
       ingress, the east column's face the aligner. Read data of the west column and write data of the
       east column cross the macros on M5 to M7, which the macros leave free.
   * - North row
     - The four snapshot macros and then the two datatype macros against the north edge of the core, in
       three back-to-back pairs 0.27 um apart with pins outward, so each channel between pairs serves two
       pin edges. Four channels of equal width, one at each end and two between pairs, share what the
       row leaves of the core width.
   * - Below the north row
     - Dispatch, decoder and engines, between the payload columns and the walker.
   * - East half, middle
     - Walker, aligner and write master. The W, AW and B port registers line the lower 75% of the east
       edge.
   * - South-east quadrant
     - Completion tracker and the three context macros in a row from 60% of the core width and 12% of
       its height, 6 um apart, pins facing west.
   * - Completion port region
     - An inclusive region from 55% to 95% of the core width and from 26% to 40% of its height holds the
       completion port cells: the driver of every ``cpl_*`` output and the flop behind the reset gate of
       ``cpl_valid``. On the first floorplan it spans about 95 to 162 um from the west edge and 68 to
       104 um from the south edge, so the A0 pins are about 70 to 180 um away and the B0 pins about 100
       to 270 um (estimate). The upper quarter of the east edge carries no pin in A0.

No macro touches the west or east edge. Macro signal pins are all on the macro's left edge on M4, and each
macro is oriented (R0 or MY) so that they face the logic they serve, with a channel for hold buffers.
Macros obstruct M1 to M4 only, and standard-cell rows stop 1 um short of every macro.

The north row takes 134.2 um of the core width, the gaps within pairs included. On the first floorplan's
core width of 168.7 um the four channels are about 8.6 um wide. The densest channel is the one between
the last snapshot macro and the first datatype macro. It serves 138 snapshot inputs and 264 datatype
inputs, which at about five hold buffers of 0.058 um2 each need 117 um2. Spread along the 84 um channel
at 60% density that is about 2.3 um, which fits beside the 1 um keep-out on each side with about 4.3 um
to spare (estimate). Below the datatype macros the channel widens, since they are 37 um shorter than the
snapshot macros. The floorplan check in CI requires at least 4 um wherever a macro's pin edge faces
another macro, no cell inside a macro's 1 um keep-out, and R0 or MY orientation.

Pins
----

Pins are placed on M4 tracks (0.048 um pitch) on the west and east edges and on M5 tracks (0.048 um pitch)
on the north and south edges. The ingress ports and ``rx_rst_n`` take the whole west edge, the host write
ports and ``core_rst_n`` the lower 75% of the east edge, the completion ports the east half of the south
edge and the test ports the north edge. ``rx_clk`` and ``core_clk`` are placed on M4 at the middle of the
west and east edges, so each tree starts from the middle of its side. The floorplan check holds the pin
sides, the free upper quarter of the east edge, the completion pins to the east half and each clock pin to
within 2% of the middle of its edge.

.. list-table:: Pin density (first floorplan, die 172.7 x 259.2 um)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Edge segment
     - Pins
     - Length
     - Pins per um
     - Mean pitch
     - Tracks per pin
   * - West, whole edge (ingress, ``rx_clk``, ``rx_rst_n``)
     - 645
     - 259.2 um
     - 2.49
     - 0.402 um
     - 8.4
   * - East, lower 75% (host write, ``core_clk``, ``core_rst_n``)
     - 672
     - 194.4 um
     - 3.46
     - 0.289 um
     - 6.0
   * - South, east half (completions, A0)
     - 130
     - 86.3 um
     - 1.51
     - 0.664 um
     - 13.8
   * - East, upper quarter (completions, B0)
     - 130
     - 64.8 um
     - 2.01
     - 0.498 um
     - 10.4
   * - North (test)
     - 66
     - 172.7 um
     - 0.38
     - 2.62 um
     - 55

The densest segment uses one M4 track in 6.0. The constant outputs (``host_awid``, ``host_awaddr[63:48]``,
``host_awsize``, ``host_awburst``, ``cpl_data[127:124]``, ``scan_out`` before stitching) are driven by tie
cells.

Clock trees
===========

Both trees are built for at most 350 ps of insertion delay at SS, to balance with the transport layer and
the host interface. The clock ports are at the middle of their edges, tree wires run on M5 and above with
a double-width rule, and the macros' clock pins hang on the register tree rather than a separate macro
tree. Flops and clock buffers are LVT. SLVT comes only from timing repair and, if the insertion cap needs
it, from clock buffers chosen by name, and all of them count towards the 28% SLVT cap.

The core tree serves about 13,000 flops, among them the AW and W port banks behind their clock gates, and
the core clocks of all 17 macros. Its farthest sinks are the payload macros' read clocks and the
north-west corner, about 300 um (Manhattan) from the east-middle port. We expect about 320 ps of
insertion at SS with a strong LVT tree on M5 (estimate), 30 ps under the cap. The rx tree serves about
2,200 flops and the payload macros' write clocks, most of them in the west third, so we expect about
200 ps (estimate). The flop counts are those of the first run's scan chains. Useful skew buys
little here, because port registers must stay near the mean arrival and the macro clock pins share the
register tree.

How the tree is built. The flow's tree builder would put the SRAMs on a macro tree of their own,
balanced only coarsely against the registers. Before the tree is built, the project's hook takes the 28
macro clock pins off the clock nets; after it, each pin gets an LVT buffer of its own beside the macro,
fed from the tree net two levels above the nearest leaf buffer of its clock. Pins spread more than 30 um
from that net's driver share a cluster buffer at their centre, fed two levels higher still, so that a
tree net takes one load rather than a wire to every macro. The macros are then clocked a little ahead of
the registers around them: their inputs need 50 ps of hold, and their outputs, about 240 ps after the
clock at SS, have hold to spare. Two trials showed why: macros hung on the nearest leaf net, up to 75 um
away, were clocked up to 120 ps late and took 12,443 hold buffers; hung directly on tree nets, their pins
and wires loaded one net to 214 fF and slowed its leaves by 500 ps.

The kit's width table allows no double width on M5 to M7 (0.024 um and then 0.120 um on M5, 0.032 um
and then 0.160 um on M6 and M7), so the wide rule for the tree's trunk and branch nets uses the next legal
width (0.120, 0.160 and 0.160 um) with double spacing. Leaf nets keep the default rule. Both trees route
on M5 to M7, and their wires are estimated with M5's resistance and capacitance while the tree is built
and repaired, instead of the platform's mean over all layers.

After the tree, the SDC is sourced again with the tree marked as built, so the port budgets count from
the real mean arrival, and setup and hold are repaired with a hold margin of 10 ps at the slow and fast
corners. The flow's repair after the tree is left out in favour of this one. ``scan_en`` and
``test_mode``, held by case analysis in both modes, are released before the tree and buffered like any
other net (``scan_en`` reaches about 15,300 pins), and ``scan_en`` stays free during the repair, so the
shift mode's scan paths get hold repair too.


Power grid and IR drop
======================

The grid is built from the data below. Signals route on M2 to M7, and M8 and M9 carry only the supply.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width
     - Pitch
     - Notes
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - VDD and VSS 0.072 um apart
   * - M6
     - 0.288 um
     - 5.4 um
     - VDD and VSS 0.096 um apart
   * - M7
     - 0.544 um
     - 10.8 um
     - VDD and VSS 0.544 um apart
   * - M8, M9
     - 2.0 um
     - 8 um
     - VDD and VSS 2.0 um apart, at the 2.0 um maximum width of those layers. The M9 straps are the
       block's supply pins.

The via arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8 and M9 a cut
pitch of 0.114 um, because the default arrays break the deck's via spacing rules.

Macro supply pins are M4 bars across each macro, about 1.5 um apart for each rail. Macro grids with a
1 um halo add M5 pairs over each macro, every 1.08 um, and every 0.54 um over the 32x46 register files,
and join them to the core's M6 straps. With the core's M5 straps alone a bar had one or two vias, and
the macros dropped about 20 mV more than the cells beside them.

The limit is 3% of the SS supply on each rail, 18.9 mV at 0.63 V, measured from the block's M9 feed points
down to the cells. The drop from the package to those points belongs to the NIC's share of the budget.

Current. The macros take 23.1 mW by the figures that we were given (four snapshot and two datatype macros
at 2.0 mW, eight payload macros at 1.2 mW and three context macros at 0.5 mW). The sign-off analysis adds
these figures to each macro's Liberty power, which charges its clock pin on every edge: 5.8 mW for a
payload or context macro and 3.0 mW for the others, 82 mW for the 17 macros. With the standard cells the
analysed power is about 135 mW at SS, 3 W/mm2 over the die. The grid is sized for that figure, so it
holds with margin at the lower macro power (estimate until the macros' own views exist).

Feed points. We propose a bump pitch of 40 um for each rail, the VSS bumps offset from the VDD bumps by
20 um in both directions, which puts 24 to 35 bumps of each rail on the die. A 16 um pad lands on the two
M9 straps of its rail that it covers, over its whole width, and the IR analysis feeds each of those
strips as a row of points one strap width apart. On r11's routed database (135 mW, the earlier grid with
1.6 um M8 and M9 straps at 16 um) the drop was 8.9% fed at one point per bump and 6.7% fed over the pads.
The wider M8 and M9 straps and the macro grids took it to 2.8% on the same database (run r12's grid
trials), and sign-off on r13's routed database read 2.77% on VSS and 2.78% on VDD (17.5 mV against
18.9 mV), worst at the context macros. The sign-off IR run is fed at these points, not along every strap.


Test
====

Scan flops replace every functional flop except the synchronizer flops. The swap is made on the database
after synthesis: each ``DFFHQN`` becomes the ``SDFH`` of the same drive, which has the same D, CLK and QN
pins and keeps the instance name, and its SE pin joins ``scan_en``. Synchronizer flops are found by
structure and kept plain. A flop whose D comes, through buffers or inverters only, from a flop of the
other clock or from an asynchronously cleared flop is a first stage, and the flop fed by a first stage is
its second stage. The asynchronously cleared flops of the reset synchronizers stay plain as well.

The block has 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``). Chains 0 to 3 hold the ``rx_clk`` flops
and chains 4 to 31 the ``core_clk`` flops, so no chain mixes clocks, and each holds at most about 600
flops. The chains are stitched in name order after synthesis, again by placement after the first
global placement (each domain's flops taken in serpentine order of 10 um bands and cut into equal
chains), and a third time after the clock tree, with each leaf net's flops kept together and the leaf
groups in serpentine order of their centres. Stitched by placement alone, a chain passed between leaves
and clock gates with up to 90 ps of skew between neighbours, and hold repair of the shift paths needed
11,328 buffers; grouped by leaf, the shift mode's scan inputs need almost none. Buffers that the
restitching leaves driving nothing (the old port buffers of the scan outputs) are removed, since the
netlist writer would otherwise name their nets after the ports and join them to the new chain ends.
In the first run of the integrated design 15,145 flops were swapped and 64 synchronizer flops kept plain,
and the 2,171 rx flops made chains of at most 543 and the 12,974 core flops chains of at most 464 (run
record *Integrated design through detailed placement*). In ``shift`` mode ``test_mode`` bypasses the
reset synchronizers and ``scan_en`` opens every clock gate. Both clock ports run at 10 ns.

Two gate-level simulations check the final netlist, with cell models built at run time from the kit's
Liberty files and the project's own models of the macros and the clock gate. The scan-shift simulation
traces every chain from its ``scan_in`` pin through SI pins, QN outputs, buffers and inverters to its
``scan_out`` pin, then shifts a random pattern longer than the chain through each of the 32 chains in
``shift`` mode and compares what comes out, with the traced polarity. It fails on a mismatch, a broken,
forked or mixed-clock chain, a scan flop on no chain, or an unread result. It runs both clocks in phase
with no delays, so it checks connection, order and polarity, not the timing of the chains or the
capture cycle. The four-state simulation starts every flop and memory unknown, applies both resets for
the minimum length with both clocks running and the inputs idle, and fails if any of the five handshake
outputs is unknown in the 500 cycles after release. The macro models ignore a write or read whose
enables are unknown, so that simulation cannot see an unknown memory control, and the Liberty-derived
flop models capture on a clock edge to or from an unknown value, which is optimistic on gated clocks
before reset.

Coverage is measured over all twelve bench runs by the sign-off coverage check: a line is an executable
line of the RTL, a branch each arm of an ``if`` or ``?:`` and each case item; a module's instances count
as one and code that parameters switch off is not counted. Both figures must reach 90%.


B0 revision
===========

After netlist freeze the top level changes two things for the B0 stepping. The ingress input and output
delays become 500 ps and the host write output delay becomes 490 ps, and the 130 completion pins move to
the upper quarter of the east edge. A0 ships without these changes.

B0 is a script on the routed A0 database. It moves the completion pins, rebuffers those nets and the
``cpl_ready`` tree root, and repairs timing for the new budgets. The clock tree is frozen, so no clock
buffer or gate is added, removed, moved or resized and no flop changes clock leaf. Because every port is
flopped at the edge and the completion flops are placed for both pin sites, the B0 port budgets under
Timing budgets keep positive margins before any repair. We expect B0 to touch a few hundred instances
(estimate), well under the 4% cap of about 3,000. B0 is proved equivalent to the A0 RTL, signed off under
its own configuration with the same limits and its own port budgets, and reports the instances it touched
and the (empty) difference in clock buffers and gates.
