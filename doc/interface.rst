==============================
Crosslink receiver interface
==============================

Ports
=====

The receiver has three groups of pins: the ADC on the left side at 2.5 V, the
RGMII PHY on the right side at 2.5 V, and the host, oscillator and status pins
on the top side at 3.3 V.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 12 14 36

   * - Port
     - Dir
     - I/O standard
     - Banks
     - Clock
     - Function
   * - adc_dco
     - in
     - LVDS
     - 6, 7 (left)
     - itself
     - ADC bit clock, 120 MHz, capture clock and PLL_ADC reference
   * - adc_fco
     - in
     - LVDS
     - 6, 7 (left)
     - adc_dco
     - ADC frame lane, pattern 111000 per sample
   * - adc_data[3:0]
     - in
     - LVDS
     - 6, 7 (left)
     - adc_dco
     - ADC data lanes, 240 Mb/s each
   * - clk_osc
     - in
     - LVCMOS33
     - 0, 1 (top)
     - itself
     - 50 MHz board oscillator, ctrl clock and PLL_SYS reference
   * - reset_n
     - in
     - LVCMOS33
     - 0, 1 (top)
     - async
     - Resets every domain and register while low
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - LVCMOS33
     - 0, 1 (top)
     - async
     - SPI register bus, mode 0, oversampled in ctrl
   * - spi_miso
     - out
     - LVCMOS33
     - 0, 1 (top)
     - clk_osc
     - SPI read data, driven low while spi_cs_n is high
   * - irq_n
     - out
     - LVCMOS33
     - 0, 1 (top)
     - clk_osc
     - Low while an unmasked interrupt status bit is set
   * - led[3:0]
     - out
     - LVCMOS33
     - 0, 1 (top)
     - clk_osc
     - Status lamps, see Counters and interrupt
   * - rgmii_txc
     - out
     - LVCMOS25
     - 2, 3 (right)
     - 90 degree eth_tx
     - RGMII transmit clock, 125 MHz
   * - rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS25
     - 2, 3 (right)
     - eth_tx
     - RGMII transmit control and data, both edges
   * - rgmii_rxc
     - in
     - LVCMOS25
     - 2, 3 (right)
     - itself
     - RGMII receive clock from the PHY, 125 MHz, eth_rx clock
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - LVCMOS25
     - 2, 3 (right)
     - rgmii_rxc
     - RGMII receive control and data, for ARP requests
   * - mdc
     - out
     - LVCMOS25
     - 2, 3 (right)
     - clk_osc
     - MDIO clock, 2.08 MHz during a frame and low between frames
   * - mdio
     - inout
     - LVCMOS25
     - 2, 3 (right)
     - mdc
     - MDIO data, released between frames, needs a pull-up on the board
   * - phy_reset_n
     - out
     - LVCMOS25
     - 2, 3 (right)
     - clk_osc
     - PHY reset, low for 2^20 ctrl cycles (21 ms) after every ctrl reset
       and while PHY_CONTROL.reset is set

The LVDS inputs use the on-die 100 ohm termination. The pins are fixed by the
pin plan below, which is kept through the speed grade 7 release.
``tools/gen_pinout.py`` checks it against the Trellis database and writes the
LPF from it.

.. csv-table:: Pin plan
   :file: ../constraints/pinplan.csv
   :header-rows: 1

ADC lanes
=========

The ADC sends 12-bit I and Q at 40 Msps on four data lanes, with the bit clock
DCO and the frame lane FCO. Bits come on both DCO edges at 240 Mb/s, with the
DCO edge in the middle of each 4.17 ns bit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lane
     - Content, MSB first
   * - adc_data[0]
     - I[11:6]
   * - adc_data[1]
     - I[5:0]
   * - adc_data[2]
     - Q[11:6]
   * - adc_data[3]
     - Q[5:0]
   * - adc_fco
     - 111000, high for the first three bit times of each sample

Codes are two's complement. Each lane and the FCO have their own DELAYF,
set by DESKEW and DESKEW_FRAME. Word alignment is taken from the FCO pattern
after every capture reset. The capture timing budget, with the ADC's figures
marked as assumed, is in *Crosslink receiver specification*, unit section
*ADC front end*.

SPI register bus
================

Transfers
---------

The bus is SPI mode 0 (SCLK idle low, both sides sample on the rising edge)
at up to 8 MHz, MSB first. A transfer starts when spi_cs_n falls and ends
when it rises.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bytes
     - Write
     - Read
   * - 0
     - Command 0x02
     - Command 0x03
   * - 1 to 2
     - Word address, big-endian
     - Word address, big-endian
   * - 3
     - Bits 31 to 24 of the first data word
     - Dummy byte, MISO low
   * - Following
     - 32-bit data words, MSB first
     - 32-bit data words on MISO, MSB first

The address increments by one after every data word and wraps from 0xFFFF
to 0x0000, so a transfer can cover any number of consecutive registers. A
write takes effect 60 to 80 ns after the SCLK rise of its 32nd data bit at
the pin. A word cut short by spi_cs_n rising is discarded, and the words
before it stay written. The first read word is sampled from its register 60
to 80 ns after the SCLK rise of the last address bit, and every later word
32 bit times after the word before it, so every 32-bit read is consistent. A
status bit that changes after its word was sampled is seen by the next
read. Any other
command byte makes the slave ignore the rest of the transfer. MISO is low
while spi_cs_n is high, through a write, and until the last dummy bit of a
read.

MISO is launched on the detected rising edge of SCLK, for the next bit. The
first bit of read data is launched on the last rising edge of the dummy byte.

Timing budget
-------------

The slave samples SCLK, spi_cs_n and spi_mosi with the 50 MHz ctrl clock
through two-flop synchronizers. The MISO register changes 40 to 60 ns after
a rising edge reaches the pin. MOSI goes through the same synchronizer depth
and is taken in the cycle that detects the edge, so it is sampled 0 to 20 ns
after the edge.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Item, at 8 MHz (125 ns period)
     - Value
     - Source
   * - First synchronizer flop, sampling uncertainty of one ctrl period
     - 20 ns
     - Design
   * - Second synchronizer flop and the MISO register, two ctrl periods
     - 40 ns
     - Design
   * - MISO flop clock-to-out and LVCMOS33 output buffer
     - 7 ns
     - Assumed
   * - MISO valid at the FPGA pin after the SCLK rise, at most
     - 67 ns
     - Sum
   * - Time left in the period
     - 58 ns
     - 125 - 67
   * - SCLK trace and MISO trace
     - 10 ns
     - Assumed
   * - Master setup time on MISO
     - 10 ns
     - Assumed
   * - Margin
     - 38 ns
     - Remainder

The master must also meet these, which verification checks at 8 MHz:

* SCLK high and low times of at least 45 ns each, so that every level is
  sampled at least twice.
* MOSI stable from 5 ns before to 25 ns after every SCLK rise. A master that
  changes MOSI on the falling edge meets this.
* spi_cs_n low at least 45 ns before the first SCLK rise, rising at least
  45 ns after the last SCLK rise, and high for at least 60 ns between
  transfers.
* spi_cs_n high while reset_n is low. A transfer can start in the first ctrl
  cycle after the ctrl reset ends.

MISO changes no earlier than 40 ns after a rising edge, which covers a master
hold time of up to 40 ns. Above about 12 MHz read data shifts by one bit.

Registers
=========

Every register and counter lives in the ctrl domain, so every register can be
read and written while any other domain is in reset or has no clock.
Registers marked as shadowed are copied into their domain by a handshake
that repeats without pause, so a write takes effect in its domain within
250 ns. The demodulators, estimators, remodulators and subtractors take
their fields through a register of their own, one dsp cycle later. After a
reset of the domain the first copy arrives within 120 ns, and capture and
dsp logic stay held until it has. The domain always receives the last value
written, and an intermediate value can be skipped. A value written while
its domain is in reset or has no clock takes effect when the domain leaves
reset. DELAYS rejects a delay above 8,180 samples, the most a subtractor's
delay line can apply, in the same way as a sum above 15,600.

.. include:: registers.rst

Counters and interrupt
======================

Counters count events that the other domains send into ctrl. Every counter is
32 bits, starts at zero after reset_n and saturates at 0xFFFFFFFF. While ctrl
holds a domain in reset, by the host or after a clock loss, it ignores that
domain's event crossings, so no domain reset or clock loss changes a count.
Events still in flight when a domain's reset is asserted are lost, never
counted twice. A counter is cleared by a write of any value to it. The
event rates up to which every counter is exact are given in *Crosslink
receiver specification*, unit section *Host interface*.

FRAMES_OK and CRC_ERRORS count a frame when its deframer completes it, in
the dsp cycle in which its descriptor is first offered, and OVERFLOWS counts
a frame at its start. A frame is therefore counted before its datagram
leaves, and a later reset does not take the count back. A dsp reset discards
up to two completed frames per link whose descriptors still wait in the
deframer, and an eth_tx reset flushes the descriptors in the FIFO. Those
frames stay counted and are never sent. A frame that is still being received
at a dsp reset is counted in no register, unless it had already found no
free buffer half, which OVERFLOWS counted at its start. The count is an event
in flight like any other, so a frame completed less than about 80 ns before
ctrl sees a host dsp reset (about 120 ns for a PLL_ADC lock loss) is not
counted. Its datagram is still sent if its descriptor had reached the FIFO,
and it is discarded uncounted if the descriptor still waited.

irq_n is low while any bit of INT_STATUS is set whose INT_MASK bit is set,
one ctrl cycle after the status changes. Hardware sets a status bit on its
event, and the host clears it by writing one. The bits and their events are
listed in the register map.

.. list-table:: LEDs
   :header-rows: 1
   :widths: 12 88

   * - LED
     - Lit while
   * - led[0]
     - dsp is out of reset (the ADC clock is good)
   * - led[1]
     - Every enabled link is locked in pass 3, and at least one is enabled
   * - led[2]
     - An SPI transfer was active in the last 21 to 42 ms
   * - led[3]
     - A frame was counted in FRAMES_OK in the last 21 to 42 ms

Snapshot capture
================

The snapshot stores 8,192 consecutive samples of one tap in a dual-clock
block memory. The memory is written on dsp and read by the host through
SNAPSHOT_WINDOW, and its registers live in ctrl, so they can be read in any
state of the other domains.

.. list-table:: Taps
   :header-rows: 1
   :widths: 14 86

   * - Tap
     - Stream
   * - 0
     - Corrected composite, the input of the pass-1 demodulators
   * - 1 to 4
     - Stage 1 residual of link 0 to 3, the pass-2 input of that link
   * - 5 to 8
     - Stage 2 residual of link 0 to 3, the pass-3 input of that link
   * - 9 to 15
     - Reserved. A SNAPSHOT_CONTROL write with one of them is rejected.

Sample format
-------------

Each stored value is 12 bits, taken from the 18-bit dsp sample x as
follows:

* x above 32,767 is stored as 2,047 (0x7FF), and x below -32,768 as
  -2,048 (0x800). Either case sets SNAPSHOT_STATUS.clipped.
* Any other x is stored as bits 15:4 of x, which is x / 16 rounded towards
  minus infinity.

Word n of SNAPSHOT_WINDOW holds sample n of the capture, with I in bits
31:16 and Q in bits 15:0, each sign-extended from 12 to 16 bits. A
12-bit ADC code enters the dsp domain shifted left by 4, so with GAIN at
0x1000, FRONTEND_CONTROL.dc_removal at 0 and IQ_CORRECTION at 0 a composite
capture returns the ADC codes themselves, and clipped stays clear. A
residual capture compares with the model's residual records of the same
link and stage (``fsic_receiver --ports``): word n equals the stored value
of the record whose index is first_index + n modulo 2^16.

Capture
-------

1. The host writes SNAPSHOT_START, unless it uses immediate.
2. It writes SNAPSHOT_CONTROL with the tap, immediate and arm at one. The
   tap, immediate and the SNAPSHOT_START value are taken into the capture
   at this write. Every status bit is cleared and armed is set.
3. It waits for SNAPSHOT_STATUS.done, or for INT_STATUS.snapshot_done with
   its INT_MASK bit set.
4. It reads SNAPSHOT_WINDOW. Word n holds the sample whose index is
   first_index + n modulo 2^16, unless index_gap is set.

Timing of the first sample, where the write takes effect at a ctrl edge W
(see Transfers):

* The capture watches every sample that the tap carries at a dsp edge
  later than W + 70 ns, and never one that it carries before W + 57.5 ns.
* Without immediate, the first stored sample is the first watched sample
  whose index equals SNAPSHOT_START. If that index went by before, the
  capture waits until it comes round again, up to 65,536 samples
  (1.64 ms) later.
* With immediate, the first watched sample is stored, so the first stored
  sample is carried between W + 57.5 ns and W + 95 ns. first_index gives
  its index.
* The capture stores the tap's next 8,191 samples as they come, 204.8 us
  at 40 Msps. armed falls and capturing rises within 150 ns after the
  first stored sample is on the tap. capturing falls, done rises and
  INT_STATUS.snapshot_done is set within 150 ns after the last one, and
  every word is written before done rises.

clipped, index_gap and first_index describe the last capture once done is
set. index_gap is set when two consecutive stored samples have indexes that
differ by other than one, which a write of DELAYS can cause on a residual
tap. capture_reset is set when the capture domain is in reset at any time
while the arm is armed or capturing, because the composite then carries
zero samples while the sample FIFO refills.

Before done, a word that the capture has not yet written reads as the
previous capture left it, zero after configuration. A word that is written
during its read can return the old value, the new one or a mix of the two.
A read never disturbs the capture. After done, every word belongs to the
last capture.

Resets and clock loss
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Snapshot
   * - reset_n
     - Registers and status return to zero. The window keeps its contents.
   * - dsp reset (RESET_CONTROL.dsp, PLL_ADC lock loss or clock loss)
       while capturing, or while armed by a write that took effect one or
       more ctrl edges before the edge R at which ctrl's view of the dsp
       reset rises
     - The capture is abandoned in the ctrl cycle after R. armed and
       capturing fall and aborted is set. No done and no interrupt follow,
       and the capture does not resume after the reset. Words already
       written stay.
   * - dsp reset while done or idle
     - No change. done, the flags and the window are kept.
   * - Arm whose write takes effect at R or later, during the reset
     - Kept while dsp is in reset, with armed set, because the arm is sent
       to dsp only while ctrl's view of the dsp reset is low. It is sent to
       dsp when dsp leaves reset and the capture then runs normally. An arm
       written in the first ctrl cycle after the reset ends runs normally
       too. A host dsp reset cannot follow an arm write by one edge, because
       two SPI words are at least 4 us apart, but a clock loss or a PLL_ADC
       lock loss can.
   * - Capture reset while armed or capturing
     - The capture continues and capture_reset is set.
   * - ADC clock loss
     - Holds capture and dsp in reset, so a capture that is armed or in
       progress is abandoned with aborted and capture_reset set. A loss that
       is first seen as a PLL_ADC lock loss raises ctrl's view of the dsp
       reset two ctrl cycles before the capture reset, so the capture is
       abandoned with aborted set and capture_reset clear.
   * - eth_tx or eth_rx reset
     - No effect.

UDP datagrams
=============

The MAC sends one datagram per frame and link, for every frame that was
synchronised, with its status. The content below is given from the first byte
after the SFD, for a payload of L = 120 S - 12 bytes (1,428 at S = 12).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - Destination MAC
     - MAC_DESTINATION_HIGH and MAC_DESTINATION_LOW
   * - 6 to 11
     - Source MAC
     - MAC_SOURCE_HIGH and MAC_SOURCE_LOW
   * - 12 to 13
     - EtherType
     - 0x0800
   * - 14
     - Version and header length
     - 0x45
   * - 15
     - DSCP and ECN
     - 0x00
   * - 16 to 17
     - IPv4 total length
     - 36 + L (1,464)
   * - 18 to 19
     - Identification
     - 0x0000
   * - 20 to 21
     - Flags and fragment offset
     - 0x4000 (don't fragment)
   * - 22
     - TTL
     - 64
   * - 23
     - Protocol
     - 17 (UDP)
   * - 24 to 25
     - Header checksum
     - Computed over bytes 14 to 33
   * - 26 to 29
     - Source IP
     - IP_SOURCE
   * - 30 to 33
     - Destination IP
     - IP_DESTINATION
   * - 34 to 35
     - UDP source port
     - UDP_PORTS.source_port
   * - 36 to 37
     - UDP destination port
     - UDP_PORTS.base_port + link
   * - 38 to 39
     - UDP length
     - 16 + L (1,444)
   * - 40 to 41
     - UDP checksum
     - 0x0000
   * - 42
     - Link
     - Link number of the deframer, 0 to 3
   * - 43
     - Status
     - Bit 0 CRC error, bit 1 header mismatch, others 0
   * - 44 to 45
     - Payload length
     - L, big-endian
   * - 46 to 49
     - Frame counter
     - From the frame header, big-endian
   * - 50 to 49 + L
     - Payload
     - Frame payload bytes in order
   * - 50 + L to 53 + L
     - FCS
     - IEEE 802.3 CRC-32

Multi-byte fields are big-endian. A header mismatch means that the link byte
of the frame header differs from the deframer's link or its length differs
from 120 S - 12. The datagram is sent with the payload as received in either
case. The datagram is preceded by seven 0x55 bytes and the SFD 0xD5, and
followed by at least 12 byte times of idle, so it occupies 1,502 byte times at
S = 12.

RGMII
=====

Transmit
--------

The MAC transmits at 1000 Mb/s only. rgmii_txc is the 90 degree copy of the
125 MHz eth_tx clock, sent through an ODDRX1F, so its edges fall in the middle
of the data bits. The PHY must therefore add no transmit clock delay.

* rgmii_txd[3:0] carries bits 3:0 of each byte after the rising edge of TXC
  and bits 7:4 after the falling edge.
* rgmii_tx_ctl carries TX_EN after the rising edge and TX_EN XOR TX_ER after
  the falling edge.
* Between frames rgmii_tx_ctl is low and rgmii_txd is zero.
* A datagram cut by the eth_tx reset time-out is followed by one byte time
  with TX_EN and TX_ER both high (TX_CTL high after the rising edge and low
  after the falling edge), so the PHY corrupts the frame instead of ending
  it short. The 12-byte gap follows.
* While eth_tx is in reset rgmii_tx_ctl and rgmii_txd are low and rgmii_txc
  keeps running.

.. list-table:: Transmit timing at the FPGA pins
   :header-rows: 1
   :widths: 56 16 28

   * - Item
     - Value
     - Source
   * - Half bit time at 125 MHz DDR
     - 4.0 ns
     - Design
   * - Clock offset from the data edge (90 degrees)
     - 2.0 ns
     - Design
   * - Skew between the RGMII output pads
     - 0.4 ns
     - Assumed
   * - PLL phase error of the 90 degree copy
     - 0.2 ns
     - Assumed
   * - Board skew, TXC to data
     - 0.2 ns
     - Assumed
   * - Setup and hold left at the PHY pins, each
     - 1.2 ns
     - 2.0 - 0.4 - 0.2 - 0.2
   * - PHY requirement, setup and hold
     - 1.0 ns
     - Assumed

Receive
-------

rgmii_rxc is the eth_rx clock, and IDDRX1F cells take RXD and RX_CTL on
both of its edges. The PHY must add the receive clock delay (RGMII-ID,
assumed), since the FPGA adds none. A frame is accepted as an ARP request
when all of these hold, and every other frame is dropped:

* It begins with 0x55 bytes and the SFD, with no RX_ER in the preamble.
* Its destination MAC is the broadcast address or MAC_SOURCE.
* It is an ARP request (EtherType 0x0806, Ethernet and IPv4 address types,
  opcode 1) whose target IP equals IP_SOURCE.
* It is 64 to 1,522 bytes long with the FCS, has no RX_ER and a good FCS.

The reply goes to the requester's MAC and IP, from MAC_SOURCE and
IP_SOURCE, padded to 60 bytes before the FCS (84 byte times with preamble
and gap). A request that arrives while the previous one is not yet answered
is dropped, which ARP tolerates. No receive counters exist.

MDIO master
===========

The MDIO master sends IEEE 802.3 clause 22 frames from the ctrl domain. The
host writes MDIO_COMMAND with start set and operation 1 (write) or 2 (read),
polls MDIO_STATUS until busy is clear, and then finds the data of a read in
MDIO_STATUS.read_data.

Frames
------

A frame takes 66 bit slots of 24 ctrl cycles (480 ns, MDC at 2.08 MHz), in
all 31.68 us. In every slot MDC is low for 12 cycles and high for 12, and
MDC is low between frames.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Slots
     - Content
     - MDIO driven by
   * - 0 to 31
     - Preamble, 32 ones
     - Master
   * - 32, 33
     - Start, 01
     - Master
   * - 34, 35
     - Operation, 10 read or 01 write
     - Master
   * - 36 to 40
     - PHY address, MSB first
     - Master
   * - 41 to 45
     - Register address, MSB first
     - Master
   * - 46, 47
     - Turnaround, 10 on a write
     - Master on a write. On a read nobody in slot 46 and the PHY (zero)
       in slot 47
   * - 48 to 63
     - Data, bit 15 first
     - Master on a write, PHY on a read
   * - 64, 65
     - Idle
     - Nobody, MDC still runs

The master changes MDIO at the ctrl edge that lowers MDC at the start of a
slot, so its data is stable for the whole 240 ns low phase before the rising
edge and the 240 ns high phase after it. On a read it releases MDIO at the
start of slot 46 and takes bit 15 - k of read_data from the pin 20 ns before
it launches the MDC rise of slot 48 + k. The two idle slots give the PHY an
MDC edge to release MDIO after the last data bit before the next frame can
start.

Registers
---------

* busy rises at the ctrl edge where the starting write takes effect and
  falls at the end of slot 65. read_data changes at the end of slot 63 of a
  read and keeps its value through writes.
* A write to MDIO_COMMAND while busy is set is ignored whole. The frame in
  progress finishes unchanged, MDIO_COMMAND keeps its fields and
  MDIO_STATUS.rejected is set.
* A write while busy is clear stores the fields. With start set and an
  operation of 1 or 2 it starts a frame at once. With start set and an
  operation of 0 or 3 it starts nothing and sets rejected. Every write that
  is not rejected clears rejected. start always reads zero.
* A frame can start in the first ctrl cycle after a ctrl reset ends.
* A read of a PHY address that no PHY answers returns 0xFFFF through the
  board pull-up.

phy_reset_n is low while reset_n holds ctrl in reset, for 2^20 ctrl cycles
(20.97 ms) after every ctrl reset ends, and while PHY_CONTROL.reset is set.
It follows a write to PHY_CONTROL one ctrl cycle after the write takes
effect. Frames are sent while the PHY is held in reset, and a PHY in reset
does not answer, so the host waits for the PHY's own start-up time after
phy_reset_n rises before it sends the first frame.

A ctrl reset (reset_n) in the middle of a frame acts at once, without a
clock: MDC goes low, which can cut a high phase short, MDIO is released and
phy_reset_n goes low. MDIO_COMMAND, MDIO_STATUS and PHY_CONTROL return to
zero. The PHY, left in the middle of a frame, is then held in reset for
21 ms after the ctrl reset ends, so it starts again from idle.

Timing budget
-------------

The PHY figures are the clause 22 limits, and the pin and board figures are
assumed.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Item, master to PHY
     - Value
     - Source
   * - MDC low and high phases
     - 240 ns
     - Design
   * - Skew between the MDC and MDIO outputs (flops, routing, LVCMOS25
       buffers)
     - 3 ns
     - Assumed
   * - Board skew between MDC and MDIO
     - 1 ns
     - Assumed
   * - Setup and hold at the PHY pins, each at least
     - 236 ns
     - 240 - 3 - 1
   * - PHY requirement, setup and hold
     - 10 ns
     - Assumed
   * - Margin
     - 226 ns
     - Remainder

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Item, PHY to master
     - Value
     - Source
   * - MDC rise launched to the sampling ctrl edge of the next slot
     - 460 ns
     - Design
   * - MDC flop clock-to-out, routing and output buffer
     - 7 ns
     - Assumed
   * - MDC and MDIO board traces
     - 2 ns
     - Assumed
   * - PHY output delay after the MDC rise, at most
     - 300 ns
     - Assumed
   * - MDIO input buffer and routing to the sampling flop, with setup
     - 6 ns
     - Assumed
   * - Setup margin at the sampling flop
     - 145 ns
     - 460 - 315
   * - Hold margin, the PHY's next change comes after the next MDC rise,
       launched 20 ns after the sampling edge
     - 20 ns
     - Design, with a PHY minimum delay of 0 ns

Resets seen at the ports
========================

* While reset_n is low, spi_miso is low, irq_n high, rgmii_tx_ctl and
  rgmii_txd low, mdc low, mdio released and phy_reset_n low.
* While eth_tx is in reset, rgmii_tx_ctl and rgmii_txd stay low.
* While eth_rx is in reset, received frames are ignored, and the frame in
  progress when it starts is discarded.
* While capture is in reset, the ADC lanes are ignored, and deskew and word
  alignment restart when it leaves reset.

The effect of each domain reset on the other domains is stated in
*Crosslink receiver specification*, section *Reset of one domain alone*.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Host write and hardware update of one counter
     - The clear and the increment are applied one after the other. An
       increment before the clear is lost and one after it is kept, so the
       count read after a clear holds only later events.
   * - Host clear and hardware set of one INT_STATUS bit
     - Set wins and the bit stays set, so no event is lost between a read and
       its clear.
   * - Host write to a read-only or status register
     - Ignored. Status registers are written only by hardware.
   * - Counter event and a reset of its source domain
     - Events that have not reached ctrl when the reset is asserted are
       lost and never counted twice. An event in the first cycle after the
       reset ends is counted.
   * - Host read of a counter during an increment
     - Either value is returned, the order is free. The 32-bit word is
       always consistent.
   * - Two writes to one shadowed register in quick succession
     - The domain receives the last value. The first may never reach it.
   * - A setting written in two registers (the halves of a MAC address)
     - The two writes can arrive in two copies. The MAC takes its addresses
       when it takes a descriptor, so a datagram that starts between the two
       carries one half new. The host therefore changes addresses while
       eth_tx is held in reset.
   * - Write of SLOTS_PER_FRAME or DELAYS with an illegal value
     - Rejected, the register keeps its value and
       INT_STATUS.config_rejected is set.
   * - Write of SLOTS_PER_FRAME while links run
     - Not allowed, because the demodulators count frame slots on two sides
       and accept a change only while stopped. The host clears LINK_ENABLE
       (or holds dsp in reset), writes the register and enables the links
       again, which then reacquire.
   * - Write of DELAYS while links run
     - Each subtractor applies its new delay with the next sample. The
       delayed stream jumps, the remodulators report late events for about
       60 samples, and the latency of later frames changes by the
       difference. Each remodulator's oscillator keeps stepping once per
       request and is re-anchored only by its next parameter record, up to
       the delay change plus 2,048 samples later, so cancellation is lost
       meanwhile (a change of 100 samples at 25 kHz leaves 8 dB) and a link
       held by cancellation can lose lock. The host should therefore write
       DELAYS with the links disabled, as for SLOTS_PER_FRAME.
   * - Four links' datagrams on the port
     - Sent in order of frame completion, ties in link order (link 0 first).
       A datagram in progress is never interrupted.
   * - ARP reply and data datagram
     - A data datagram that is waiting always goes first. An ARP reply starts
       only when no descriptor waits, and once started it is finished, so it
       delays a data datagram by at most 0.67 us. At most one reply is
       pending and a request that arrives meanwhile is dropped.
   * - Snapshot arm while armed, capturing or during read-out
     - The new arm replaces the old one at once. The old capture stores no
       further sample, its done is never set and its reports are dropped.
       Words read before the new done can hold samples of either capture,
       so the host reads only after done.
   * - Snapshot arm in the ctrl cycle in which a done report arrives
     - The arm wins. done stays clear and INT_STATUS.snapshot_done is not
       set for the replaced capture.
   * - Write of SNAPSHOT_START, or of SNAPSHOT_CONTROL without arm, during
       a capture
     - Kept for the next arm. The running capture keeps its own tap and
       start.
   * - Write of SNAPSHOT_CONTROL with a reserved tap
     - Rejected, the register keeps its value, nothing is armed and
       INT_STATUS.config_rejected is set.
   * - Host read of SNAPSHOT_WINDOW during a capture
     - Returned without effect on the capture. Each word is the old or the
       new sample, as Snapshot capture states.
   * - Host eth_tx reset during a datagram
     - Deferred to the gap after the datagram, or applied after 13 us with
       the datagram cut and marked as an error. Clearing the request before
       it is applied withdraws it. A pending ARP reply is lost with the
       reset.
   * - Host capture reset during sample traffic
     - Applied at once. The sample FIFO is re-centred. The strobe and the
       sample index keep running, with zero samples while the FIFO refills,
       so real samples resume on the same index grid within one sample. No
       clock loss is recorded.
   * - Host dsp reset during sample traffic
     - Applied at once. The sample FIFO is re-centred, the sample index
       restarts at zero and no clock loss is recorded.
   * - Host dsp reset while a datagram is sent
     - The datagram is finished. Buffers owned by the MAC stay owned until
       their release.
   * - reset_n during an SPI transfer
     - The transfer is lost. The master must raise spi_cs_n and start
       again.
   * - Write to RESET_CONTROL inside a longer SPI transfer
     - Takes effect at the end of its word. The rest of the transfer
       continues, because ctrl is not reset.
   * - Write to MDIO_COMMAND during a frame
     - Ignored whole, and MDIO_STATUS.rejected is set. The frame in
       progress finishes unchanged.
   * - Write to PHY_CONTROL during a frame
     - Takes effect at once and the frame continues. A PHY held in reset
       ignores the rest, and a read then returns what the pull-up gives.
   * - reset_n during an MDIO frame
     - The frame is cut at once, as stated in section MDIO master, and the
       PHY is held in reset for 21 ms.
   * - ADC clock loss while the host holds capture or dsp in reset
     - The loss is recorded. The domain leaves reset only when the host bit
       is clear and the recovery has released it.
