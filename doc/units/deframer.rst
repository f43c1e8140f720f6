Deframer and descriptor path
============================

Each link has its own deframer in the dsp domain. It takes the pass-3 symbol records of its
link, finds the frame start, descrambles the data symbols, checks the frame header and the
CRC-32, and writes the payload into a ping-pong frame buffer that the MAC reads directly on
eth_tx. A completed frame is announced by a frame descriptor. The four descriptor streams are
merged in order of frame completion and cross to eth_tx through the descriptor FIFO. The MAC
returns each buffer half with a release, which crosses back to dsp.

The modules are:

============================ ======= ====================================================
Module                       Domain  Role
============================ ======= ====================================================
``deframer #(LINK)``         dsp     frame sync, descrambler, CRC, header check, buffer
``deframer_buffer``          both    4,096 x 8 dual-clock EBR (two ping-pong halves)
``descriptor_arbiter``       dsp     completion-order queue of the four deframers
``descriptor_fifo``          both    8-entry descriptor FIFO, Gray pointers, LUT RAM
``descriptor_path``          both    arbiter, FIFO, flush handshake, release toggles
``link_layer``               all     four deframers, descriptor path, ``eth_mac_tx``, ``eth_mac_rx``
============================ ======= ====================================================

``link_layer`` is a convenience wrapper. The top level can use it or wire the modules
itself. Its ports are the union of the deframer dsp ports (``symbols`` and the events as
four-bit vectors, one ``slots_per_frame``), ``mac_flush``, and the ports of ``eth_mac_tx`` and
``eth_mac_rx`` (the receive addresses as ``rx_local_mac`` and ``rx_local_ip``). Its parameter
``RESET_TIMEOUT_CYCLES`` is passed to the MAC.

Deframer ports
--------------

Every port is in dsp except the buffer read port.

==================== === ====================== ===============================================
Port                 Dir Type                   Meaning
==================== === ====================== ===============================================
``clk``, ``rst``     in  logic                  dsp clock and reset (active high)
``symbols``          in  ``symbol_stream_t``    pass-3 decisions of link ``LINK``
``slots_per_frame``  in  [3:0]                  S, sampled at each frame start
``descriptor_valid`` out logic                  a descriptor is offered
``descriptor_ready`` in  logic                  the descriptor path takes it this cycle
``descriptor``       out ``frame_descriptor_t`` oldest completed frame of this link
``buffer_release``   in  [1:0]                  clears MAC ownership of half 0 or 1
``frame_ok``         out logic                  pulse, descriptor queued with a good CRC
``crc_error``        out logic                  pulse, descriptor queued with a CRC error
``overflow``         out logic                  pulse, frame dropped for want of a buffer half
``sync_lost``        out logic                  pulse, frame sync lost
``clk_eth_tx``       in  logic                  buffer read clock
``rd_addr``          in  [11:0]                 ``{half, byte[10:0]}``, payload byte address
``rd_data``          out [7:0]                  data two ``clk_eth_tx`` cycles after ``rd_addr``
==================== === ====================== ===============================================

The release port is named ``buffer_release`` because ``release`` is a SystemVerilog keyword.
Events are single-cycle pulses and can occur in any cycle.

Symbol input
------------

A record is taken in every cycle with ``symbols.strobe`` high. Only ``tag``, ``frame_slot``,
``hard_i``, ``hard_q`` and ``locked`` are used. The position in the slot is ``tag[8:0]``, and a
symbol is a pilot when that position is below 32. The ``pilot`` flag and the soft values are
ignored. A hard bit of 0 stands for +1 and 1 for -1, as in the contract mapping, so the hard bit
is the line bit.

Each record is registered once at the input, together with its position tests, the frame-start
block count and the continuity terms against the previous record, and the frame logic works
from those registers. That stage costs one dsp cycle of latency and nothing else: the frame-start
count and the previous record are tracked on every record, whatever the frame state, as the
rules below describe. The timing reason is the route from the pass-3 demodulator, which ends in
that register instead of in six levels of frame logic.

Frame sync
----------

The deframer has three states.

- **Hunt.** It looks for a frame-start block: 32 records with ``frame_slot`` 0, positions 0 to
  31 and consecutive tags, each with ``locked`` high. A symbol
  matches when both hard bits equal ``FRAME_START_PILOT[LINK]`` (bit 2k for I and bit 2k+1 for
  Q of symbol k). The block passes when at least 28 of its 32 symbols match. The decision is
  taken on position 31 and the frame starts there.
- **Frame.** Every symbol must continue the sequence: ``locked`` high, tag equal to the previous
  tag plus one (modulo 2^16, so position 511 is followed by position 0 of the next slot count),
  and ``frame_slot`` equal to the previous one, or one higher after position 511. Any other
  record ends the frame, pulses ``sync_lost`` and returns to hunt. The frame in progress is
  discarded and its half is free again.
- **Expect.** After the last data symbol (slot S-1, position 511) the next frame-start block
  must follow at once, under the same continuity rule. If it passes on position 31 the next frame
  starts. If it fails, or continuity breaks inside it, ``sync_lost`` pulses and the deframer
  returns to hunt.

A failed block in hunt is silent. A frame is written to the buffer only if its own
frame-start block passed, so a frame whose start was missed is never sent.

The threshold of 28 tolerates four symbol errors. With independent errors, a block is missed
with probability 2e-10 at an SER of 1e-3 and 4e-4 at 2 %. The closest other pilot sequence of
any link agrees with a frame-start sequence in 12 of 32 symbols, and random data in 28 or more
with probability 2e-13.

Frame content
-------------

S is ``slots_per_frame`` at the frame start, with 0 read as 1 and values above 12 read as 12.
A frame carries 120 S bytes: an 8-byte header, 120 S - 12 payload bytes and a CRC-32.

- The scrambler state is loaded with ``SCRAMBLER_SEED[LINK]`` at the frame start. For each data
  bit, ``out = s[14] ^ s[13]``, ``s = {s[13:0], out}`` and the data bit is the line bit xor
  ``out``. The I bit of a data symbol is descrambled first, then the Q bit. Pilots are not
  descrambled and do not advance the scrambler.
- Data bits fill bytes most significant bit first, four data symbols per byte.
- Header: byte 0 link, byte 1 flags (ignored), bytes 2 and 3 payload length, bytes 4 to 7 frame
  counter, both big-endian.
- The CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value and final xor
  0xFFFFFFFF) is computed over header and payload, and the frame's last four bytes carry it least
  significant byte first.

Payload byte i is written to buffer address ``{half, i}``. Header and CRC bytes are not stored.

Completion and the descriptor
-----------------------------

The frame is complete on the third rising edge after the one on which the input register takes
its last data symbol (one for the input register and two for the frame logic). If the frame had a buffer half, its descriptor is queued on that edge, ``frame_ok`` or
``crc_error`` pulses for the following cycle, and ``descriptor_valid`` is high from then on.
Note that the event and ``descriptor_valid`` rise on the same edge, so a counter clocked by
``clk`` counts the event on the edge after ``descriptor_valid`` is first high.

================= =================================================================
Field             Value
================= =================================================================
``link``          ``LINK``
``buffer``        half that holds the payload
``length``        120 S - 12, from S at the frame start (never from the header)
``frame_count``   header bytes 4 to 7
``status[0]``     CRC error: the received CRC differs from the computed one
``status[1]``     header mismatch: link byte differs from ``LINK``, or the length field
                  differs from 120 S - 12
``status[7:2]``   0
================= =================================================================

Every synchronized frame is queued, whatever its status. A deframer holds at most two
descriptors, one per half, and always offers the older one first. A descriptor is taken in a
cycle with ``descriptor_valid`` and ``descriptor_ready`` both high.

Buffer ownership
----------------

A half is in one of four conditions: free, filling, waiting (descriptor queued in the
deframer) or owned by the MAC.

- At a frame start the deframer takes half 0 if it is free, otherwise half 1. If neither is
  free, the frame is dropped: it is tracked for sync but nothing is written and no descriptor
  is queued, and ``overflow`` pulses at the frame start.
- A half becomes MAC-owned in the cycle its descriptor is taken, and stays owned until
  ``buffer_release`` for that half is high in a cycle. A release for a half that the MAC does
  not own has no effect. If a take and a release of the same half fall in one cycle, the take
  wins.
- The MAC-owned bits have no reset and are never cleared by ``rst``. A dsp reset discards the
  frame being filled and any waiting descriptor (their halves become free), but a half owned by
  the MAC stays owned, so the MAC can finish reading it. ``buffer_release`` acts during a dsp
  reset too.
- The waiting descriptors and the handshake flops use a two-flop synchronous copy of ``rst``,
  so an asynchronous reset edge never reaches the descriptor handshake in mid-cycle. They are
  cleared two cycles after ``rst`` rises and released two cycles after it falls.

The buffer contents are not reset. The read port returns whatever was last written.

Descriptor arbiter
------------------

The arbiter keeps an eight-entry queue of link numbers. A link number is appended in the cycle
in which that deframer pulses ``frame_ok`` or ``crc_error``, so the queue is in order of frame
completion. Links completing in the same cycle are appended in link order. The head link's
descriptor goes to the FIFO when the FIFO is ready, and ``descriptor_ready`` is high only for
the head link. This keeps completion order even when a link has two frames waiting, which
happens while eth_tx is held in reset. The queue cannot overflow because each link holds at most
two descriptors. The queue uses the same synchronous reset copy as the deframer.

Descriptor FIFO
---------------

The FIFO has eight 54-bit entries in distributed RAM, with 4-bit Gray-coded pointers and
two-flop synchronizers in each direction. Eight entries cover the worst case, every half of
every link owned by the MAC. The write pointer has no dsp reset. It is cleared only by the
flush, so descriptors already in the FIFO survive a dsp reset and are sent. The read pointer is
reset with eth_tx.

========================= ======= =================================================
Port                      Domain  Meaning
========================= ======= =================================================
``write_valid``           dsp     descriptor offered by the arbiter
``write_ready``           dsp     not full and no flush
``flush``                 dsp     clears the write pointer, refuses writes
``read_valid``            eth_tx  not empty and the MAC side is enabled
``read_ready``            eth_tx  the MAC takes the head entry
``read_reset``            eth_tx  eth_tx reset
========================= ======= =================================================

Descriptor path ports
---------------------

============================== ====== === =========================================
Port                           Domain Dir Meaning
============================== ====== === =========================================
``clk_dsp``, ``rst_dsp``       dsp    in  dsp clock and reset
``completed[3:0]``             dsp    in  ``frame_ok | crc_error`` of each deframer
``descriptor_valid[3:0]``      dsp    in  from the deframers
``descriptor_ready[3:0]``      dsp    out to the deframers
``descriptors[3:0]``           dsp    in  from the deframers
``buffer_release[3:0][1:0]``   dsp    out to the deframers, per link and half
``mac_flush``                  dsp    out flush in progress (status for ctrl)
``clk_eth_tx``, ``rst_eth_tx`` eth_tx in  eth_tx clock and reset
``mac_descriptor_valid``       eth_tx out to the MAC
``mac_descriptor_ready``       eth_tx in  from the MAC
``mac_descriptor``             eth_tx out head of the FIFO
``release_valid``              eth_tx in  from the MAC, one pulse per datagram
``release_link[1:0]``          eth_tx in  link of the released half
``release_buffer``             eth_tx in  released half
============================== ====== === =========================================

Reset of eth_tx and the flush
-----------------------------

A four-phase handshake re-establishes the FIFO after every eth_tx reset.

#. ``rst_eth_tx`` sets a flag at once. Within three eth_tx cycles the state machine raises
   ``flush_request``.
#. In dsp, ``flush_request`` passes a two-flop synchronizer and becomes ``mac_flush``. While it
   is high the FIFO write pointer is held at zero, ``write_ready`` is low, and both
   ``buffer_release`` bits of every link are held high, which frees every MAC-owned half.
   ``mac_flush`` is echoed as the acknowledge.
#. When eth_tx sees the acknowledge after its reset has ended, it clears the flag, drops the
   request and waits for the acknowledge to fall.
#. Only then is the read side enabled. By that time both pointers are zero and the Gray
   synchronizers carry settled values.

The handshake flops and both synchronizers have no reset, so a reset of either side in the
middle of the handshake cannot lose a request or an acknowledge. A new eth_tx reset during the
handshake starts another round once the current one is complete. If the dsp clock is stopped,
the handshake waits and the MAC sends nothing until dsp runs again.

Descriptors that the deframers still hold wait for the FIFO and are sent after the handshake.
Frames that start while both halves are waiting are dropped with an overflow event. A descriptor
written in the two or three dsp cycles between the eth_tx reset edge and ``mac_flush`` is
flushed with the rest, and its half is freed.

Release path
------------

The MAC pulses ``release_valid`` with ``release_link`` and ``release_buffer`` once per
datagram. Each of the eight link and half pairs has its own toggle in eth_tx, synchronized into
dsp by two flops and turned back into a pulse by an edge detector. None of these flops is
reset, so a release in flight survives a reset on either side. A release reaches
``buffer_release`` within four dsp cycles of ``release_valid``.

Reset summary
-------------

=================== ======================================================================
Event               Effect on the link layer
=================== ======================================================================
dsp reset           Deframers return to hunt. Frames being filled and waiting descriptors
                    are lost without an event. MAC-owned halves, the FIFO contents and
                    releases in flight are kept. The first symbol after the reset is taken.
eth_tx reset        The MAC stops at once. The host applies it only between datagrams (see
                    Ethernet MAC, Reset deferral). The FIFO is flushed, every MAC-owned half is freed, and
                    waiting descriptors are sent once the handshake completes.
Clock loss          dsp is held in reset as above. Halves owned by the MAC stay owned until
                    it releases them, which takes effect when the dsp clock returns.
=================== ======================================================================

A reset takes back no event that was given before it. A descriptor that was waiting at the
reset pulsed ``frame_ok`` or ``crc_error`` when it was queued, and a frame dropped at its start
pulsed ``overflow`` then, even if the reset later cuts it. The reset itself adds no event.

Clock crossings
---------------

======================== ============= ================================================
Signal                   Direction     Mechanism and bound
======================== ============= ================================================
descriptor FIFO pointers both          4-bit Gray, two flops, skew under one period
descriptor FIFO data     dsp to eth_tx LUT RAM, read two or more cycles after the write
``flush_request``        eth_tx to dsp level, two flops
flush acknowledge        dsp to eth_tx level, two flops
release toggles          eth_tx to dsp eight toggles, two flops each, edge detect
frame buffer             dsp to eth_tx dual-clock EBR, ownership keeps the halves apart
======================== ============= ================================================

Resources and timing
--------------------

Synthesis with ``synth_ecp5 -nowidelut`` and out-of-context place and route on the
LFE5U-85F, CABGA554, grade 8, with ``--placer static``:

======================= ====== ====== ==== ===== =================== ======================
Module                  LUT4   CCU2C  EBR  Mult  Target              Fmax, seeds 1-4
======================= ====== ====== ==== ===== =================== ======================
``deframer``            291    33     2    0     107 MHz             133 to 138 MHz
``descriptor_path``     314    0      0    0     107 / 167 MHz       158-172 / 323-377 MHz
``link_layer``          2,416  248    8    0     (synthesis only)
======================= ====== ====== ==== ===== =================== ======================

The deframer also uses 11 and the descriptor path 14 ``TRELLIS_DPR16X4`` cells, and the whole
link layer 58. A deframer needs two EBRs, not four, because 2 x 2,048 bytes fit in a
4,096 x 8 dual-port configuration. The figures come from
``make -C tb/dev/linklayer synth pnr``.

Development harness
-------------------

``make -C tb/dev/linklayer`` lints the link layer and runs the Verilator harness. The harness
builds framed, scrambled links in C++ with its own CRC and scrambler, drives four deframers, the
descriptor path and the MAC through ``link_layer``, and decodes the RGMII output.

=================== =========================================================================
Scenario            Checks
=================== =========================================================================
``basic``           S = 2, two links completing in the same cycle, CRC errors in payload and
                    CRC bytes, wrong link byte, wrong length field, events per link
``full``            S = 12, 1,428-byte payload, four datagrams back to back at exactly
                    1,502 byte times each
``slots``           the register changes after every frame start, through 2, 0, 13, 1, 15, 3
                    and 2, so frames of 2, 1, 12, 1, 12, 3 and 2 slots follow each other
                    without a sync loss, each with its own length
``sync``            4 symbol errors in a frame-start block (kept), 5 (lost), 5 single-bit
                    errors from hunt, ``locked`` low in mid-frame, a missing symbol
``dsp_reset``       dsp reset with both halves of every link owned by a held-off MAC,
                    release so that a symbol arrives in the first cycle after it, and a dsp
                    reset while a datagram is on the wire
``eth_reset``       deferred eth_tx reset with a descriptor waiting, then a hold-off over
                    two frames per link that would overflow if a half had leaked
``eth_reset_twice`` eth_tx held in reset with two frames per link waiting, released through
                    a train of short resets of varying width and spacing
``overflow``        eth_tx held in reset over four frames, two waiting frames per link sent
                    in completion order, overflow events for the dropped frames
``arp``             ARP requests answered, ignored (other IP, bad FCS) or lost (eth_rx reset),
                    a request in the first cycle after an eth_rx reset, and replies that
                    never pass a waiting data frame
``timeout``         separate build with a 300-cycle time-out, datagram cut with TX_ER
``known_answers``   the model's known answers (``tests/cases/known_answers.txt``): the line
                    symbols of a one-slot frame per link must give exactly the model's
                    datagram, and the harness CRC and scrambler must match the model's
=================== =========================================================================

Every received datagram is checked byte for byte against the frame it came from, and the
order of datagrams against frame completion. On every eth_tx cycle the harness also checks that
the MAC works only on a half that its deframer records as MAC-owned, that TXD is zero between
datagrams, and that ``quiet`` stays low until 12 idle byte times have passed at the pads.

The harness was run on copies of the RTL with one fault planted in each. Every fault was caught
by at least one scenario.

================================================ =============================================
Planted fault                                    Failing scenarios
================================================ =============================================
MAC-owned bits cleared by the dsp reset          ``dsp_reset``
IPv4 protocol word wrong in the checksum sum     all
flush does not clear the FIFO write pointer      ``eth_reset``, ``eth_reset_twice``,
                                                 ``overflow``, ``timeout``
flush state machine reset with eth_tx            ``overflow``
ARP reply preferred over a waiting descriptor    ``arp``
line byte not cleared between datagrams          all
``quiet`` from the internal gap count            ``eth_reset``
S of the frame read from the live register       ``slots``
S outside 1 to 12 not clamped                    ``slots``
================================================ =============================================

The last four faults were not run in the separate ``timeout`` build, and the line-byte fault
was planted in a copy that also had the ``quiet`` fault and predates the ``slots`` scenario.

Unit testbench
--------------

The independent testbench (``make -C tb/unit/deframer``) drives its symbols 1 ns after the
clock edge and reads the buffer with the two-cycle latency of ``rd_data``. Under Verilator 5.046
it passes all 92 of its checks.

The testbench follows the event rules of this section and of the reset summary. Its earlier
version expected ``frame_ok`` one cycle ahead of ``descriptor_valid``, no ``frame_ok`` for the
frame that was waiting at the dsp reset and no ``overflow`` for the frame that found no free half
just before it. We kept the RTL and changed the testbench, for these reasons:

- The deframer cannot know at completion that a later reset will discard the descriptor, and a
  count that a reset could take back would break the counter rule of the interface document.
- Nothing outside dsp can tell the event one cycle ahead of the descriptor from the event on the
  same edge. What matters is that no descriptor is taken before its event, because the
  arbiter queues a link on the event and only then offers ``descriptor_ready``. The testbench
  checks that on every take, and it takes frame 102 in the first cycle it is offered.

With ``frame_ok`` delayed by two cycles in a copy of the RTL, the completion check and the take
check both fail.

Ownership model
---------------

The ownership and flush protocol is model-checked with rumur (``make -C tb/dev/linklayer
model``). The model has one link with two halves, a two-entry FIFO, the flush handshake and the
release toggles. Each rule is one clock edge of one side or one reset edge, and resets of dsp
and eth_tx can occur at any point. The signals that cross from one side are sampled together,
because their sources change at least three cycles apart and the routed skew of each crossing
is below one destination period.

It checks four properties:

- the MAC only sends from a half it owns,
- a half is never filled while the MAC owns it,
- the FIFO never holds more than its depth outside a flush,
- every owned half is in the FIFO, being sent, on its way back as a release, or covered by a
  flush in progress, so no half can leak.

The model explores 63,856 states without an error in under a second. It confirms three design
rules, and each one, when reversed in a copy of the model, breaks the first property:

- The handshake state machine and its synchronizers are not reset. If eth_tx resets the state
  machine while the acknowledge of the previous round is still high, eth_tx takes that stale
  acknowledge as the answer to the new request, and the MAC takes a descriptor whose half the
  dsp side has not yet flushed.
- The MAC-owned bits are outside the dsp reset.
- The flush clears the FIFO write pointer.

The first counterexample is the basis of the ``eth_reset_twice`` scenario. That scenario does
not fail on an RTL copy with the state machine reset, because the harness clocks never place
the second reset inside the narrow window that the model finds. The model leaves out the other
links and the arbiter order, the payload, the time-out cut and ARP, which are covered in
simulation. Its deadlock check is vacuous, because the clock-edge rules are always enabled.
