======================
Pearlite-DTU interface
======================

Pearlite-DTU has three functional interfaces. Packets and configuration come in on a 512-bit AXI4-Stream
slave clocked by ``rx_clk``. Host writes go out on a 512-bit AXI4 write master, and completion records on
a 128-bit valid/ready stream, both clocked by ``core_clk``. The two clocks are asynchronous. Each has its
own active-low reset, asserted asynchronously. The block has no software-visible registers. Everything it
stores is written by configuration packets, whose fields are given below.

A transfer happens on a rising edge of the port's clock at which valid and ready are both high. A sender
holds valid and its data until the transfer.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 44 18

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - In reset
   * - ``rx_clk``
     - in
     - 1
     -
     - ingress clock, 1.000 ns
     -
   * - ``rx_rst_n``
     - in
     - 1
     -
     - ingress reset, active low, asynchronous
     -
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
     -
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
     -
   * - ``rx_tdata``
     - in
     - 512
     - rx
     - payload bytes, byte 0 in bits [7:0]
     -
   * - ``rx_tkeep``
     - in
     - 64
     - rx
     - byte enables, checked against the header length
     -
   * - ``rx_tuser``
     - in
     - 64
     - rx
     - header on a packet's first beat. On other beats only bit 0 (SOP) is read.
     -
   * - ``rx_tlast``
     - in
     - 1
     - rx
     - last beat of a packet
     -
   * - ``rx_tvalid``
     - in
     - 1
     - rx
     - beat valid
     -
   * - ``rx_tready``
     - out
     - 1
     - rx
     - beat accepted. Low while either domain is in reset, while a flush is pending and while the payload
       buffer or header FIFO is nearly full: more than 120 of the buffer's 128 beats or 8 of the FIFO's
       16 headers in use, as seen on the rx side a cycle late, so a few more beats can follow the limit.
     - 0
   * - ``host_awid``
     - out
     - 4
     - core
     - always 0
     - 0
   * - ``host_awaddr``
     - out
     - 64
     - core
     - address of the burst's first written byte, may be unaligned. Bits [63:48] are 0.
     - undefined
   * - ``host_awlen``
     - out
     - 8
     - core
     - beats minus one, 0 to 63
     - undefined
   * - ``host_awsize``
     - out
     - 3
     - core
     - always 6 (64-byte beats)
     - 6
   * - ``host_awburst``
     - out
     - 2
     - core
     - always 1 (INCR)
     - 1
   * - ``host_awvalid``
     - out
     - 1
     - core
     - AW valid
     - 0
   * - ``host_awready``
     - in
     - 1
     - core
     - AW ready. Drives the clock-gate enable of the AW port registers directly.
     -
   * - ``host_wdata``
     - out
     - 512
     - core
     - write data, lane ``h`` for host address ``beat base + h``
     - undefined
   * - ``host_wstrb``
     - out
     - 64
     - core
     - byte strobes
     - undefined
   * - ``host_wlast``
     - out
     - 1
     - core
     - last beat of a burst
     - undefined
   * - ``host_wvalid``
     - out
     - 1
     - core
     - W valid
     - 0
   * - ``host_wready``
     - in
     - 1
     - core
     - W ready. Drives the clock-gate enable of the W port registers directly.
     -
   * - ``host_bid``
     - in
     - 4
     - core
     - response ID. Anything but 0 is a host write error.
     -
   * - ``host_bresp``
     - in
     - 2
     - core
     - response. Anything but OKAY (0) is a host write error.
     -
   * - ``host_bvalid``
     - in
     - 1
     - core
     - response valid
     -
   * - ``host_bready``
     - out
     - 1
     - core
     - 1 from the 5th ``core_clk`` edge after ``core_rst_n`` rises (the 6th if the pin rises inside the
       reset synchronizer's recovery window) until ``core_rst_n`` falls
     - 0
   * - ``cpl_data``
     - out
     - 128
     - core
     - completion record
     - undefined
   * - ``cpl_valid``
     - out
     - 1
     - core
     - completion valid
     - 0
   * - ``cpl_ready``
     - in
     - 1
     - core
     - completion ready. Drives the hold of the completion port registers directly.
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens every clock gate. 0 in functional mode.
     -
   * - ``test_mode``
     - in
     - 1
     -
     - selects the reset pins in place of the reset synchronizers. 0 in functional mode.
     -
   * - ``scan_in``
     - in
     - 32
     -
     - scan chain inputs. Chains 0 to 3 hold ``rx_clk`` flops, chains 4 to 31 ``core_clk`` flops.
     -
   * - ``scan_out``
     - out
     - 32
     -
     - scan chain outputs. No meaning in functional mode.
     -

Either clock may run at any period longer than its rated one, at any ratio to the other. "In reset" is
the output's value while the logic behind it is in reset. Data outputs are undefined whenever their
valid is 0. Every port is registered at the edge, with no logic between pin and flop, except the three
ready inputs above and the five handshake outputs ``rx_tready``, ``host_awvalid``,
``host_wvalid``, ``host_bready`` and ``cpl_valid``. Each of those outputs is its flop ANDed with the
asynchronously asserted reset of its domain (``rx_tready`` also with the core reset), so no transfer
completes once a reset is asserted or before the first clock edge after power-up.


Packets
=======

A packet is one or more beats, the last with ``rx_tlast``. Its header travels on ``rx_tuser`` with the
first beat.

.. list-table:: Header on ``rx_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [0]
     - SOP, 1 on a packet's first beat only
   * - [2:1]
     - type: 0 data, 1 post, 2 datatype write, 3 snapshot write
   * - [7:3]
     - message ID (data, post, snapshot write)
   * - [13:8]
     - datatype index (datatype write)
   * - [32:14]
     - byte offset ``d`` in the message (data). Bits [16:14] are the first snapshot group ``g`` (snapshot
       write).
   * - [45:33]
     - payload length ``n`` in bytes, 1 to 4,096
   * - [63:46]
     - reserved, ignored

Bits that a packet's type does not use are ignored.

Payload byte ``x`` of a packet is in beat ``x/64``, lane ``x%64``, bits ``[8*(x%64)+7 : 8*(x%64)]``. A
packet has exactly ``ceil(n/64)`` beats. ``rx_tkeep`` is all ones on every beat but the last, whose
``rx_tkeep`` has the low ``((n-1)%64)+1`` bits set.

Framing
-------

After a flush, and after every ``rx_tlast``, the parser expects a first beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A beat with SOP = 0 where a first beat is expected
     - Accepted and discarded. No header, no error.
   * - A first beat with length 0 or over 4,096
     - The packet is accepted and discarded up to ``rx_tlast``, and a framing-error marker is pushed for
       message ID [7:3]. Its bytes are never counted.
   * - ``rx_tlast`` before the expected beat count
     - The parser writes filler beats of zero bytes up to the expected count. ``rx_tready`` falls a cycle
       late (two cycles when a faulty one-beat packet's marker is pushed just before), so one more beat can
       be accepted at the first or second ``rx_clk`` edge after the beat with the early ``rx_tlast``, and
       that beat waits while the filler beats are written. A marker follows the header.
   * - More beats than expected
     - The beats past the count are discarded up to ``rx_tlast``. A marker follows the header.
   * - ``rx_tkeep`` not as the rule above on any beat
     - A marker follows the header.
   * - SOP = 1 on a beat inside a packet
     - Ignored, the beat is payload.

A packet gets at most one marker. For a first beat with an invalid length it is pushed with that beat,
and no header is pushed. Otherwise it is pushed at the packet's last beat, after the header, or one cycle
later when the first beat is also the last. A packet whose header was pushed is processed like any other,
filler beats included, whatever its type. Markers reach dispatch in stream order with the headers. A marker
for a message that is ACTIVE with status 0 sets status 6, and any other marker has no effect. A marker
counts no bytes. The marker uses header bits [7:3] for every packet type, including a datatype write, whose
bits [7:3] carry no message ID.


Configuration packets
=====================

Configuration fields are in ``rx_tdata`` of the packet's first beat, and for a snapshot write of every
beat. Reserved bits are ignored. ``n`` is 64 for each beat of a configuration packet.

Datatype write
--------------

Type 2, datatype index in header bits [13:8], one beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [19:0]
     - ``blen``, block length in bytes
   * - [39:20]
     - ``c1``, count of level 1
   * - [59:40]
     - ``c2``, count of level 2
   * - [79:60]
     - ``c3``, count of level 3
   * - [127:80]
     - ``s1``, level-1 stride, 48-bit two's complement, in bytes
   * - [175:128]
     - ``j1 = s2 - c1*s1``, 48-bit two's complement
   * - [223:176]
     - ``j2 = s3 - c2*s2``, 48-bit two's complement
   * - [511:224]
     - reserved

The block with loop indices ``(i1, i2, i3)`` starts at ``base + i1*s1 + i2*s2 + i3*s3`` (modulo 2^48). A
message's bytes fill block after block with ``i1`` fastest. Level 3 never wraps, so ``i3`` counts on and
the message length bounds it.

Outcome. If any message that is not FREE names the entry, the write is ignored. Otherwise an entry with
``blen``, ``c1``, ``c2`` or ``c3`` equal to 0 is stored as invalid, and any other entry is stored as valid.
A core reset marks all 64 entries invalid.

Post
----

Type 1, message ID in header bits [7:3], one beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [5:0]
     - datatype index
   * - [25:6]
     - message length ``L`` in bytes, 1 to 524,288
   * - [31:26]
     - reserved
   * - [127:32]
     - completion tag, 96 bits, returned in the completion record
   * - [511:128]
     - reserved

Outcome. A post for a message that is not FREE is ignored. Otherwise the message becomes ACTIVE with
``R = L`` and ``O = 0``, and status 1 if the datatype is invalid, else 2 if the length is 0 or over
524,288, else 0. A length of 0 or over 524,288 is taken as 0 whatever the status, so the message
completes at once. The length is not compared with the size of the datatype.

Snapshot write
--------------

Type 3, message ID in header bits [7:3], first group ``g`` in header bits [16:14], ``ceil(n/64)`` beats.
Beat ``j`` carries snapshots ``4(g+j)`` to ``4(g+j)+3``, snapshot ``4(g+j)+k`` in bits
``[128k+127:128k]``. Beats with ``g + j > 7`` are ignored.

.. list-table:: One snapshot
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [19:0]
     - ``b``, byte in block
   * - [39:20]
     - ``i1``
   * - [59:40]
     - ``i2``
   * - [79:60]
     - ``i3``
   * - [127:80]
     - host address of the block's first byte, 48 bits

Snapshot ``k`` is the loop state at message byte ``16384*k``. A data packet at offset ``d`` uses snapshot
``d >> 14``.

Outcome. The write is ignored unless the message is ACTIVE with status 0. Each snapshot is checked against
the message's datatype (``b < blen``, ``i1 < c1``, ``i2 < c2``, ``i3 < c3``). One that fails is not written
and sets status 3, and the others are written. Snapshots are kept through every reset.


Data packets
============

Dispatch decides a data packet (message ``m``, offset ``d``, length ``n``) in stream order, in one cycle,
against the message's current state. The first rule that matches applies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - ``m`` not ACTIVE, or ``R <= 0``
     - Dropped, not counted.
   * - ``m`` ACTIVE with status other than 0
     - Dropped, ``R -= n``.
   * - ``d + n > L``
     - Dropped, ``R -= n``, status 4.
   * - otherwise
     - Accepted, ``O += 1``, written to the host.

At the 3rd ``core_clk`` edge after the last response of an accepted packet transfers, ``R -= n`` and
``O -= 1``, and if any of its responses had ``host_bresp`` other than 0 or ``host_bid`` other than 0,
status 5 is set. An error status is set only while the status is 0, so the first error wins. An ACTIVE
message with ``R <= 0`` and ``O = 0`` goes to COMPLETING, its record is queued, and it becomes FREE in the
cycle the record transfers.


Host writes
===========

For an accepted packet the block finds the loop state at byte ``d`` and walks the datatype from there.

* A piece is the bytes of one block inside one 64-byte-aligned host beat, at most 64 bytes, never past
  the block's end or the packet's end. Each piece is one W beat.
* A burst is the run of pieces of one block, cut at every 4 KiB host boundary and at the packet's end. It
  therefore has at most 64 beats. A new packet always starts a new burst.
* AW carries the address of the burst's first byte (unaligned allowed), ``awlen`` = beats - 1,
  ``awsize`` 6, ``awburst`` INCR and ``awid`` 0.
* Lane ``h`` of ``host_wdata`` carries the byte for host address ``(address & ~63) + h`` of its beat.
  ``host_wstrb`` marks exactly the piece's bytes, and ``host_wlast`` the burst's last beat. Unstrobed
  lanes are undefined. Bytes of different blocks never share a beat.
* W beats follow the order of their bursts. A burst's first W beat is presented no earlier than the cycle
  after its AW was first presented, so the host may wait for AW before it accepts W.
* All writes use ID 0, so responses return in issue order and each belongs to the oldest burst still
  waiting for one. A packet is done when the response to its last burst returns.

Bursts are issued in stream order of their packets and in walk order inside a packet. Where a datatype
maps two bytes to one host address (a zero or overlapping stride), the byte issued later is the one the
host keeps, since writes with one ID take effect in order.


Completions
===========

.. list-table:: Completion record on ``cpl_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [95:0]
     - completion tag from the post
   * - [115:96]
     - message length from the post (0 for a length of 0 or over 524,288)
   * - [120:116]
     - message ID
   * - [123:121]
     - status
   * - [127:124]
     - reserved, 0

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Meaning
     - Set by
   * - 0
     - OK
     - every byte written and every response OKAY
   * - 1
     - datatype invalid
     - a post that names an invalid datatype
   * - 2
     - length invalid
     - a post with length 0 or over 524,288
   * - 3
     - snapshot refused
     - a snapshot that fails its check
   * - 4
     - packet beyond length
     - a data packet with ``d + n > L``
   * - 5
     - host write error
     - a response with ``host_bresp`` not OKAY or ``host_bid`` not 0
   * - 6
     - framing error
     - a framing-error marker

Every post that is not ignored gives exactly one record. A record is sent only after every accepted
packet of its message has had all its write responses. Records of different messages come in any order.
``cpl_valid`` and ``cpl_data`` hold until ``cpl_ready``.


Resets and the flush at the ports
=================================

Either reset starts a flush. The flush stops both sides, completes every issued burst (every AW already
presented) with zero-strobe beats, collects every response, lets every record of a finished message
transfer, and then discards every packet in the payload buffer or in flight. A discarded packet is not
counted, and in every ACTIVE message ``R`` is set back to ``L`` and ``O`` to 0. The flush runs on after
the reset is released for as long as the host takes to accept those beats and return those responses and
the completion consumer takes to accept those records.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During reset
     - After release
   * - ``rx_tready``
     - 0 from the assertion of either reset, before the next ``rx_clk`` edge
     - 0 until the flush has ended. The first beat accepted after that must be a first beat (SOP),
       otherwise beats are discarded until one.
   * - ``host_awvalid``, ``host_wvalid``
     - 0 in core reset. In an rx reset alone, issued bursts are completed with zero-strobe beats.
     - No new burst until the flush has ended.
   * - ``host_bready``
     - 0 in core reset, 1 otherwise
     - 1
   * - ``cpl_valid``
     - 0 in core reset. In an rx reset alone, records of finished messages are still sent, and the flush
       waits for them.
     - Records follow as messages complete.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - State afterwards
   * - ``rx_rst_n`` alone
     - Messages keep their state and status, with ``R = L`` and ``O = 0`` if ACTIVE. Datatypes, snapshots
       and queued records are kept.
   * - ``core_rst_n`` alone
     - Every message FREE, every datatype invalid, the record queue empty. Snapshot contents kept.
   * - Both
     - As ``core_rst_n`` alone.

The minimum length of ``rx_rst_n`` is 4 ``rx_clk`` cycles, and of ``core_rst_n`` 4 ``core_clk`` cycles or
2 ``rx_clk`` cycles, whichever is longer, with both clocks running. A response that returns during a
flush is taken and neither counted nor checked, so an error in it sets no status. The packet is written
again when the transport re-sends it.

The core side learns of an rx reset alone through the flush request, which rises at the 3rd ``rx_clk``
edge after ``rx_rst_n`` falls and stops the core side at the 3rd ``core_clk`` edge after that. A new AW
can still be presented at that edge, and a response is counted only if it transfers at the 1st ``core_clk``
edge after the request rises or earlier. A synchronizer flop that goes metastable adds an edge to
either count.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome or order
   * - A post and data packets of its message
     - Stream order. Data packets before the post are dropped and not counted. Data packets after it see
       the ACTIVE message.
   * - A datatype write and messages that use the entry
     - The write is ignored while any ACTIVE or COMPLETING message names the entry, so such messages keep
       the entry they were posted with. After they are FREE the write applies to every later post.
   * - A datatype write and a post that names it
     - Stream order. A post before the write checks the entry as it was, a post after it as written.
   * - Two datatype writes to one entry
     - The later in stream order stands, unless it is ignored as above.
   * - A snapshot write and a data packet that reads it
     - Stream order. Every data packet before the write has read its snapshot before the write applies,
       and every later one reads the new snapshot. A refused snapshot leaves the old content in place.
   * - Two snapshot writes to one snapshot
     - The later in stream order stands.
   * - Data packets of one message
     - Order free. Each is decided, written and counted on its own. The record follows the last response
       of the message, whatever the order.
   * - Two write responses for one message in consecutive cycles
     - Both count.
   * - A completion and a re-post of its message ID
     - A post decided before the record transfers, including in the same cycle, is ignored. A post after
       the transfer starts a new message.
   * - Completions of two messages
     - Order free.
   * - A framing error and its packet
     - The packet is decided and, if accepted, written (filler beats included) and counted as usual. The
       marker follows its header and sets status 6. A packet with an invalid length is discarded and its
       bytes never counted, so its message reaches ``R <= 0`` only if a flush follows and the transport
       re-sends the range.
   * - Two errors for one message
     - The first to take effect sets the status, later ones are ignored. A host write error takes effect
       at the 3rd ``core_clk`` edge after its packet's last response transfers, an error in the stream
       when dispatch or the decoder reaches its packet, a varying time after the packet arrives. So the
       order of a host write error and an error in the stream is free.
   * - A flush and packets in flight
     - Issued bursts finish with zero strobes, so bytes already written stay written. Every packet not yet
       done is discarded and not counted. Records already queued are sent after an rx reset alone and
       dropped by a core reset.


Transport layer and host
========================

The block relies on the following from the transport layer and the host.

* Every packet follows the framing rules above.
* A datatype write comes before any post that names the entry, a post before its message's snapshot
  writes and data packets, and a snapshot write before every data packet that reads it. Data packets of
  one message come in any order and may interleave with other messages.
* Each data packet is delivered once, and the data packets of a message cover its bytes 0 to ``L-1``
  exactly once. A duplicate or overlapping packet is counted twice and can complete the message early.
* After each post, the snapshots that the message's packets read are written again. A snapshot left by
  an earlier post of the same message ID is used as it is, and the block does not check for one.
* A message ID is posted again only after its record has transferred and no packet of the earlier message
  can still arrive.
* After a core reset every datatype is invalid and every message FREE. The transport re-sends, in stream
  order, every datatype write, and the post, snapshot writes and data packets of every message whose
  record had not transferred when the reset was asserted.
* After an rx reset alone messages, datatypes and snapshots are kept. The transport re-sends, in stream
  order, the snapshot writes and data packets of every message whose record has not transferred. A post
  or datatype write that may still have been in the block is re-sent too, because the flush discards it,
  and datatype writes are then re-sent from the earliest such one on. A re-sent post is ignored while its
  message is ACTIVE or COMPLETING, and the post of a message whose record may already have transferred
  must not be re-sent.
* The host's AXI slave returns exactly one response for each burst, with ID 0. It and the completion
  consumer are reset together with ``core_rst_n``.
* Both clocks run while ``core_rst_n`` is applied, and ``rx_clk`` while ``rx_rst_n`` is applied. Either
  clock may stop while neither reset is applied.
