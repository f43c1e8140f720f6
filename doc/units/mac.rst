Ethernet MAC
============

``eth_mac_tx`` turns every frame descriptor into one Ethernet II, IPv4 and UDP datagram on
RGMII. It runs on eth_tx at 125 MHz and moves one byte per cycle. Descriptors are taken from
the descriptor FIFO in order, so datagrams leave in order of frame completion. The payload is
read straight from the deframer's frame buffer, and the buffer half is released once the
datagram is on the wire. The same transmitter sends ARP replies for the requests that
``eth_mac_rx`` decodes on eth_rx.

=================== ======= ===========================================================
Module              Domain  Role
=================== ======= ===========================================================
``eth_mac_tx``      eth_tx  ``mac_tx_core`` and ``rgmii_tx``
``mac_tx_core``     eth_tx  datagram and ARP reply byte stream, FCS, reset deferral
``rgmii_tx``        eth_tx  ODDRX1F cells for TXD, TX_CTL and TXC
``eth_mac_rx``      eth_rx  ``rgmii_rx`` and ``arp_receiver``
``rgmii_rx``        eth_rx  DELAYF and IDDRX1F cells for RXD and RX_CTL, byte assembly
``arp_receiver``    eth_rx  frame parser, FCS check, ARP request decode
=================== ======= ===========================================================

The descriptor FIFO, the release toggles and the flush handshake belong to the descriptor path
and are described with the deframer.

Ports
-----

========================= ====== ========================== ==========================================
Port                      Dir    Type                       Meaning
========================= ====== ========================== ==========================================
``clk``, ``rst``          in     logic                      eth_tx clock (125 MHz) and reset
``clk_90``                in     logic                      eth_tx clock shifted by 90 degrees
``descriptor_valid``      in     logic                      descriptor FIFO not empty
``descriptor_ready``      out    logic                      descriptor taken this cycle
``descriptor``            in     ``frame_descriptor_t``     head of the descriptor FIFO
``buffer_address``        out    [11:0]                     ``rd_addr`` of all four deframers
``buffer_data``           in     [3:0][7:0]                 ``rd_data`` of deframers 0 to 3
``release_valid``         out    logic                      pulse, datagram done with its half
``release_link``          out    [1:0]                      link of the released half
``release_buffer``        out    logic                      released half
``source_mac``            in     [47:0]                     Ethernet source address
``destination_mac``       in     [47:0]                     Ethernet destination address
``source_ip``             in     [31:0]                     IPv4 source address
``destination_ip``        in     [31:0]                     IPv4 destination address
``source_port``           in     [15:0]                     UDP source port
``destination_port_base`` in     [15:0]                     UDP destination port of link 0
``arp_request_toggle``    in     logic                      from eth_rx, toggles once per request
``arp_request_mac``       in     [47:0]                     requester's MAC, held by eth_rx
``arp_request_ip``        in     [31:0]                     requester's IP, held by eth_rx
``arp_ack_toggle``        out    logic                      echo of the last request taken
``reset_request``         in     logic                      host asks for an eth_tx reset (synchronized)
``quiet``                 out    logic                      the reset can be applied now
``phy_held``              in     logic                      ``phy_reset_n`` low (synchronized)
``rgmii_txc``             out    logic                      to the TXC pad
``rgmii_tx_ctl``          out    logic                      to the TX_CTL pad
``rgmii_txd``             out    [3:0]                      to the TXD pads
========================= ====== ========================== ==========================================

The address and port inputs come from the ctrl shadow registers. They are sampled when a
descriptor is taken, so a datagram is always built from one consistent set. Addresses are
given in network order, with the first byte on the wire in the most significant bits.

Datagram format
---------------

L is the descriptor's ``length`` (120 S - 12, 1,428 at S = 12). Offsets count from the first
preamble byte. Multi-byte fields are big-endian except the FCS.

====== ===== ====================== ==============================================
Offset Bytes Field                  Value
====== ===== ====================== ==============================================
0      7     preamble               0x55
7      1     SFD                    0xD5
8      6     destination MAC        ``destination_mac``
14     6     source MAC             ``source_mac``
20     2     EtherType              0x0800
22     1     version, IHL           0x45
23     1     DSCP, ECN              0x00
24     2     total length           L + 36
26     2     identification         0x0000
28     2     flags, fragment offset 0x4000 (DF)
30     1     TTL                    64
31     1     protocol               17
32     2     header checksum        ones' complement of the header sum
34     4     source IP              ``source_ip``
38     4     destination IP         ``destination_ip``
42     2     UDP source port        ``source_port``
44     2     UDP destination port   ``destination_port_base`` + link (modulo 2^16)
46     2     UDP length             L + 16
48     2     UDP checksum           0x0000
50     1     link                   descriptor ``link``
51     1     status                 descriptor ``status``
52     2     length                 L
54     4     frame counter          descriptor ``frame_count``
58     L     payload                buffer bytes ``{buffer, 0}`` to ``{buffer, L-1}``
58+L   4     FCS                    CRC-32 of offsets 8 to 57+L, least significant byte first
====== ===== ====================== ==============================================

No padding is ever needed, because L is at least 108. The identification field is zero,
which is allowed for an atomic datagram with DF set.

ARP reply
---------

An ARP reply is 8 bytes of preamble and SFD, a 60-byte frame and the FCS, 84 byte times with
the gap (0.67 us).

====== ===== ====================== ==============================================
Offset Bytes Field                  Value
====== ===== ====================== ==============================================
0      8     preamble, SFD          as for a datagram
8      6     destination MAC        requester's MAC
14     6     source MAC             ``source_mac``
20     2     EtherType              0x0806
22     8     ARP fixed fields       0x0001, 0x0800, 6, 4, opcode 0x0002
30     6     sender MAC             ``source_mac``
36     4     sender IP              ``source_ip``
40     6     target MAC             requester's MAC
46     4     target IP              requester's IP
50     18    padding                0x00
68     4     FCS                    CRC-32 of offsets 8 to 67
====== ===== ====================== ==============================================

The transmitter holds one pending reply. A request is taken from eth_rx when no reply is
pending and eth_tx is out of reset, and the toggle is echoed at that moment.

Scheduling
----------

- A descriptor is taken only while the transmitter is idle and ``reset_request`` is low.
- An ARP reply starts only while the transmitter is idle, ``reset_request`` is low and no
  descriptor is waiting. A management frame therefore never passes a waiting data frame.
- A data frame that arrives while a reply is on the wire waits for that reply only, because
  the next choice prefers data. At most one reply (0.67 us) is ever ahead of a data frame.
- While ``phy_held`` is high, a datagram or reply that has been taken is dropped before its
  preamble, in the same way as one dropped by the reset time-out, and a datagram's half is
  released. One already on the wire is finished. Descriptors keep being taken, so the
  deframers never stall behind a PHY held in reset.
- ``phy_held`` is high while ``phy_reset_n`` is low, which is during the 2^20 ctrl cycles
  (21 ms) of power-on PHY reset after every ctrl reset and while PHY_CONTROL.reset is set. No
  datagram or reply therefore leaves in the first 21 ms after reset_n.

Timing
------

- The header is prepared in six cycles after the descriptor is taken. The datagram then starts
  as soon as 12 idle byte times have passed since the last FCS byte of the previous datagram.
- Back-to-back datagrams are spaced by exactly 74 + L byte times from preamble to preamble,
  1,502 byte times (12.02 us) at L = 1,428, which is the figure the latency budget assumes.
  The inter-frame gap is exactly 12 byte times when the next descriptor is waiting.
- The payload is read three cycles ahead of its place in the stream (address register, then
  the frame buffer's two read registers, see the deframer's ``rd_data``). Byte i of the payload
  is read with ``buffer_address`` equal to ``{buffer, i}``.
- With the port idle, the first byte of the receiver header reaches the pins 0.57 us after the
  deframer receives the frame's last data symbol (harness figure, scenarios ``basic`` and
  ``full``). The latency budget allows 2.4 us for this step.
- ``release_valid`` pulses while the last FCS byte is on its way to the pads. It rises on the
  seventh rising edge after the one that samples the last payload address, so the half's last
  byte has left both read registers five edges before the release.

RGMII output
------------

One byte leaves per eth_tx cycle through ODDRX1F cells clocked by ``clk``. Between
datagrams, and during the eth_tx reset, TX_CTL is low and TXD is zero on both edges.

============== ============================== ==============================
Pad            Rising edge (D0)               Falling edge (D1)
============== ============================== ==============================
``TXD[3:0]``   byte bits 3 to 0               byte bits 7 to 4
``TX_CTL``     TX_EN                          TX_EN xor TX_ER
``TXC``        1                              0
============== ============================== ==============================

TXC is an ODDRX1F clocked by ``clk_90``, so its edges sit 2 ns after the data edges and the
PHY samples in the middle of each 4 ns half bit. The PHY is expected to add no delay of its
own on the transmit path. The budget below marks the figures that are assumed.

========================================== ===========
Item                                       Value
========================================== ===========
half bit at 125 MHz DDR                    4.0 ns
TXC offset from data                       2.0 ns
skew between the RGMII output pads         0.4 ns, assumed
PLL phase error of ``clk_90``              0.2 ns, assumed
board skew TXC to data                     0.2 ns, assumed
setup and hold left at the PHY             1.2 ns each
PHY setup and hold requirement             1.0 ns, assumed
========================================== ===========

The output cells are not in the out-of-context timing run, because ODDRX1F must drive a real
pad. Their timing is covered by the full-chip run of the top level.

Receive path
------------

``eth_mac_rx`` runs on RXC (eth_rx). IDDRX1F cells capture RXD and RX_CTL on both edges, with
the low nibble and RX_DV on the rising edge and the high nibble and RX_DV xor RX_ER on the
falling edge, as the PHY drives them with its own receive clock delay. ``arp_receiver`` then
checks every frame. It compares each data byte in the cycle it arrives and registers the result
as one flag per check (not broadcast, not the local MAC, wrong fixed field, sender field), and its
frame checks take the flags a cycle later. The input registers sit at the pins and the parser
wherever the placer puts it, and with the compares in front of the checks the whole image had
taken the byte through six LUT levels after a 3 ns route from the pins.

- A frame begins with one or more 0x55 bytes and the SFD 0xD5. Anything else, or RX_ER in the
  preamble, discards the frame until RX_DV falls.
- The destination MAC must be the broadcast address or ``local_mac``.
- Bytes 12 to 21 after the SFD must be 0x0806, 0x0001, 0x0800, 6, 4 and opcode 0x0001, and the
  target IP (bytes 38 to 41) must equal ``local_ip``. The target MAC is not checked.
- The frame, FCS included, must be 64 to 1,522 bytes long, have no RX_ER and leave the CRC
  register at the residue 0xDEBB20E3.

The requester's MAC and IP (bytes 22 to 31) are placed on a held bus and the request toggle
flips four cycles after the parser sees RX_DV fall. With the transmitter idle, the reply
started 16 eth_tx cycles after the last byte of the request in the harness before the flags were
registered, which adds one eth_rx cycle. A request that
arrives while the previous one has not been echoed is dropped, which ARP tolerates. The toggles have no reset on either side, so a reset
never fakes a request. An eth_rx reset discards the frame being received. The next frame is
taken normally, even one whose preamble starts in the first cycle after the reset.

``local_mac`` and ``local_ip`` are eth_rx copies of the source MAC and IP registers, from the
ctrl shadow of eth_rx.

``rgmii_rx`` puts a DELAYF in front of each IDDRX1F, all five at ``rx_delay`` taps, to bring
the sampling point into the middle of the nibble (*Crosslink receiver interface*, section
RGMII, Receive). DELAYF has no parallel load. The cells start at ``START_DELAY`` taps, the reset
value of RGMII_RX_DELAY, after configuration and while ``rst`` is high, and then take one MOVE
every four cycles until they reach ``rx_delay``. With ``rx_half_bit`` set, a byte is the
falling-edge nibble of one cycle below the rising-edge nibble of the next, with RX_DV from the
first and RX_ER from both, which adds one cycle of latency.

========================= ====== ========================== ==========================================
Port of ``eth_mac_rx``    Dir    Type                       Meaning
========================= ====== ========================== ==========================================
``clk``, ``rst``          in     logic                      RXC and the eth_rx reset
``rx_delay``              in     [6:0]                      DELAYF taps on RXD and RX_CTL
``rx_half_bit``           in     logic                      byte from a falling then a rising nibble
``rgmii_rx_ctl``          in     logic                      from the RX_CTL pad
``rgmii_rxd``             in     [3:0]                      from the RXD pads
``local_mac``             in     [47:0]                     own MAC address
``local_ip``              in     [31:0]                     own IPv4 address
``arp_request_toggle``    out    logic                      toggles once per accepted request
``arp_request_mac``       out    [47:0]                     requester's MAC
``arp_request_ip``        out    [31:0]                     requester's IP
``arp_ack_toggle``        in     logic                      echo from eth_tx
========================= ====== ========================== ==========================================

Clock crossings
---------------

=========================== ================ =====================================================================
Signal                      Direction        Mechanism and bound
=========================== ================ =====================================================================
ARP request toggle          eth_rx to eth_tx toggle, two flops, no reset
ARP request bus (80 bits)   eth_rx to eth_tx held from the toggle until the echo, bus skew under one eth_tx period
ARP echo toggle             eth_tx to eth_rx toggle, two flops, no reset
``reset_request``           ctrl to eth_tx   synchronized on the host side
address and port inputs     ctrl to eth_tx   shadow registers, sampled once per datagram
``local_mac``, ``local_ip`` ctrl to eth_rx   shadow registers of eth_rx
RGMII_RX_DELAY fields       ctrl to eth_rx   shadow registers of eth_rx
``phy_held``                ctrl to eth_tx   ctrl flop, two flops at the top level
=========================== ================ =====================================================================

Reset deferral
--------------

The host never resets eth_tx in the middle of a datagram. It raises ``reset_request`` and
waits for ``quiet``.

- While ``reset_request`` is high, no new descriptor is taken. A datagram that has been taken
  is sent in full.
- ``quiet`` is high while ``reset_request`` is high, the transmitter is idle and the 12-byte
  gap after the last datagram has passed at the pads. The host may then reset eth_tx. The idle
  bytes are counted at the line register, and ``quiet`` is a register because ctrl samples it
  through a synchronizer. That register makes up for the cycle that the ODDRX1F cells add
  before the pads, so ``quiet`` rises as the 12th idle byte leaves the pads.
- A time-out counts ``clk`` cycles while ``reset_request`` is high. After 1,625 cycles
  (13 us, parameter ``RESET_TIMEOUT_CYCLES``) a datagram still being sent is cut. The byte that
  follows the last one sent is a single byte time with TX_EN and TX_ER both high (TX_CTL high on
  the rising edge and low on the falling edge), so the PHY corrupts the frame instead of ending
  it short. TX_EN then falls and the 12-byte gap follows. A descriptor taken but not yet started
  is dropped. In both cases the half is released.
- ``quiet`` therefore rises at most 13 us plus 16 cycles after ``reset_request`` (316 cycles
  with the 300-cycle harness time-out). Without a time-out it rises at most 12.1 us after the
  request, since preparation takes six cycles, a datagram at most 1,490 byte times, the output
  pipeline three cycles and the gap 12.
- If ``reset_request`` falls without a reset, the transmitter carries on with the next
  descriptor.
- ARP replies follow the same rules, except that a reply has no buffer half to release. A
  pending reply is lost with the eth_tx reset.

During the eth_tx reset the outputs are low (TX_EN low, TXD zero) apart from TXC, which keeps
running from ``clk_90``. After the reset the transmitter is idle and takes descriptors again once
the descriptor FIFO has completed its flush handshake. Datagrams whose descriptors were in the
FIFO at the reset are not sent.

Resources and timing
--------------------

``synth_ecp5 -nowidelut`` and out-of-context place and route of ``mac_tx_core`` and
``arp_receiver`` on the LFE5U-85F, CABGA554, grade 8, ``--placer static``:

========================== ====== ====== ===== ===== ========= ================
Module                     LUT4   CCU2C  FF    EBR   Target    Fmax, seeds 1-4
========================== ====== ====== ===== ===== ========= ================
``mac_tx_core``            772    105    1125  0     167 MHz   190 to 226 MHz
``arp_receiver``           228    23     256   0     167 MHz   198 to 225 MHz
``eth_mac_tx`` (synthesis) 902    105    1125  0
``eth_mac_rx`` (synthesis) 232    20     266   0
========================== ====== ====== ===== ===== ========= ================

No multipliers are used. The receive path needed a second attempt: with the byte checks
decoded in the same cycle as the data compare, ``arp_receiver`` reached only 157 to 173 MHz
(three seeds missed). Decoding each check one byte ahead and comparing the CRC residue one
cycle after the frame ends brought it to 211 to 234 MHz. Registering the byte compares as flags
for the whole-image path from the pins (above) left it at 198 to 225 MHz out of context.

The header is loaded into a 58-byte shift register at the start of each datagram, which costs
flip-flops but keeps the byte multiplexer out of the critical path. The figures come from
``make -C tb/dev/linklayer synth pnr``.

Two registers keep the sequencer's decodes short for grade 7.

- ``start_send`` is a flip-flop loaded one cycle ahead from the terms that give PREPARE, no
  time-out, ``prepare_step`` 5 and ``gap_count`` 0 in the next cycle, and it is cleared by the
  eth_tx reset. It loads all 464 header bits, so the decode no longer sits in front of that
  fan-out. The register equals the decode in every cycle, so no cycle of latency is added, and a
  simulation assertion in ``mac_tx_core`` compares the two in every harness that is built with
  assertions (``tb/dev/linklayer``).
- ``drop`` is a flip-flop of the time-out's next value and ``phy_held``, cleared by the eth_tx
  reset. PREPARE is abandoned when it is set, so the sequencer reads one flip-flop for both. The
  time-out acts in the same cycle as before, and ``phy_held`` one eth_tx cycle later.

Out of context on grade 7 (``make -C tb/dev/linklayer pnr-mac_tx_core GRADE=7``, target
6.0 ns):

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax
     - Worst path
     - Delay
   * - 1
     - 207.2 MHz
     - ``position`` through the ``last_byte`` compare into a sequencer clock enable
     - 4.83 ns
   * - 2
     - 207.1 MHz
     - the same
     - 4.83 ns
   * - 3
     - 198.0 MHz
     - a sequencer state flip-flop through ``descriptor_ready`` and ``pop`` back into the state
     - 5.05 ns
   * - 4
     - 202.3 MHz
     - ``frame_end`` through the ``last_byte`` compare into the state
     - 4.94 ns

Before these registers the core reached 152.81, 155.47, 166.42 and 161.06 MHz, set by the send
decode into ``header_shift``. Each of the paths above has four LUT levels, and about 3.5 ns of
it is routing. The core takes 1,051 logic cells and 1,127 flip-flops.

In the whole image on grade 7 the core is placed in its own region, x = 60 to 90 and y = 2 to 28,
next to the box of the descriptor FIFO (*Floorplan*, section Grade 7).

Unit testbench
--------------

The independent testbench (``make -C tb/unit/mac``) passes all 46 of its checks, among them
TX_CTL and TXD low between datagrams and ``quiet`` no earlier than the gap after the last
datagram.

Not built
---------

The MDIO master is built in the host interface instead, because its registers and the PHY reset
live in ctrl (unit section *Host interface*). Receive frames other than ARP requests are dropped
after the check, and no receive counters exist.

The send-start assertion is checked only in the link layer's development harness build. LUTs that
Yosys names after another unit's net fall outside the MAC region.

Simulation models
-----------------

The harness uses its own behavioural ODDRX1F and IDDRX1F, kept with the harness until the
shared simulation models of the top level exist. The ODDRX1F registers D0 and D1 on the rising
edge and drives D0 while the clock is high and D1 while it is low. The IDDRX1F presents the
rising-edge sample as Q0 and the following falling-edge sample as Q1, both after the next
rising edge. Its DELAYF passes the line straight through, because the harness runs without
delays.
