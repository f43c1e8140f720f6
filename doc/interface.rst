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
       and while PHY_CONTROL.reset is set. The MAC sends nothing while it
       is low

The LVDS inputs use the on-die 100 ohm termination. The pins are fixed by the
pin plan, which is kept through the speed grade 7 release. Its balls, banks
and pairs are listed in *Pin and bank plan*.
``tools/gen_pinout.py`` checks it against the Trellis database and writes the
LPF from it. For every row the ball must be a user I/O of CABGA554 in the
bank and on the side that the row gives, and every bank must have one VCCIO.
The Trellis tile data of the pin must offer the row's I/O type in the
port's direction (INPUT_LVDS, OUTPUT_LVCMOS25 and so on), the 100 ohm
termination where the row asks for it, and the bank's VCCIO. An LVDS input
must sit on the true pin of a pair whose complement is bonded and unused, and
the three clock inputs must sit on PCLKT pins. ``flow/check_pin_evidence.py``
runs the check on eleven bad pin plans in ``tests/cases/pinplan`` and fails
unless each is rejected with its own message. Every row must give a pull
mode that the pin's tiles offer, NONE on outputs and differential inputs and
UP on the bidirectional pin. After place and route,
``flow/release/check_routed_pins.py`` finds every port on its pin with its
I/O type and termination, and every driving bank at its VCCIO, in the
routed configuration of each seed. The four grade 8 seeds of commit b108629
pass with 32 ports each.

Every pin has its pull mode in the pin plan and the LPF. mdio has a weak
pull-up, which keeps the bus high with the board's pull-up, and so do
reset_n and spi_cs_n, which are high when idle. spi_sclk and spi_mosi have a
weak pull-down, which keeps SPI mode 0 idle low. Outputs, the LVDS inputs,
clk_osc and the RGMII receive pins have none. The receive pins are left to
the PHY and the board, because many PHYs read their strap settings (RGMII-ID
mode among them) from these pins while in reset, and a pull in the FPGA
could override a strap. The reasons per pin are in *Pin and bank plan*,
section I/O settings.

nextpnr reads no I/O timing constraint. It times the register paths of each
clock, including those into and out of the I/O cells, shows no delay for any
clock net, and reports pad paths only as unconstrained maximum delays. The
routed figures in the budgets below are arrival times at the pad cell or at
the first flop, taken from ``report.json`` of the four grade 8 runs of
commit b108629 (seeds 1 to 4), and include the 0.40 ns clock-to-out where a
flop launches. Where nextpnr gives no figure the budget says so and uses an
assumed one. ``constraints/clocks.csv`` names the nextpnr net and the rate
of every clock. ``flow/check_timing.py`` fails a run when a clock is
missing from the report, constrained below its rate or slower than it, and
it accepts eth_txc without a frequency because that clock drives only the
TXC cell.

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
after every capture reset.

Three missed FCO words in a row are a word slip. No sample of the missed
words is passed on, and the slip is handled as a clock loss whose cause is
the FIFO window (RESET_STATUS.cause_fifo_window, CLOCK_LOSSES and
FIFO_WINDOW_FAULTS each count one).

Timing budget
-------------

Each lane and the FCO pass from the pad through their DELAYF into an
IDDRX1F. The DCO passes through a DELAYF of its own, then through general
routing into a DCCA, whose output (clk_capture) drives the primary clock
tree to every IDDRX1F and to the capture logic. The DCO edge sits in the
middle of each 4.167 ns bit at the ADC pins, so at the IDDRX1F the clock is
late against the data by its route to the DCCA and the clock-tree delay,
less the 0.60 ns data path. Both delays step from 0 to 127 in steps of
nominally 25 ps (3.175 ns). DESKEW and DESKEW_FRAME move each lane, and
DESKEW_CLOCK moves the clock against all five lanes at once.

The settings must be found on the board by a sweep, reading the composite
through the snapshot while the ADC sends a test pattern. We sweep
DESKEW_CLOCK until every lane finds its eye centre inside the data range,
then centre each lane with DESKEW and DESKEW_FRAME. The reset values of 0
are not tuned values. PLL_ADC and the DCO monitor also run from clk_capture,
because nextpnr packs a DELAYF only when the pad has no other load.

.. list-table:: Capture budget, each side of the sampling edge
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - Half bit at 240 Mb/s
     - 2.083 ns
     - Design
   * - ADC data to DCO skew
     - 0.30 ns
     - Assumed
   * - DCO duty cycle 45 to 55 %, for the bits taken on the falling edge
     - 0.42 ns
     - Assumed
   * - Board skew between pairs (7 mm)
     - 0.05 ns
     - Assumed
   * - Package skew between pairs
     - 0.05 ns
     - Assumed
   * - Pad to IDDRX1F data input, difference between lanes
     - 0 ns
     - Routed, 0.600 ns on every lane of the four grade 8 and four grade 7
       seeds
   * - IDDRX1F setup or hold with a primary clock
     - 0.45 ns
     - Assumed, from no ECP5 data sheet that we hold
   * - Half a DELAYF step
     - 0.013 ns
     - Design
   * - Drift of the clock tree and DELAYF after the sweep
     - 0.20 ns
     - Assumed
   * - Setup and hold margin, each
     - 0.60 ns
     - Remainder

The sampling point of a lane moves by the clock setting less the lane
setting, so together the two delays reach 6.35 ns of relative shift, more
than the 4.167 ns bit. The tree delay and the DCO route only shift where in
the bit the sweep starts. Every lane must find its centre in the same window
of the clock, because the word alignment takes one bit order from the FCO
for all five. The budget therefore holds for any clock-tree delay when

  clock range + data range > one bit + lane spread + drift,

where the lane spread is the difference between the earliest and the latest
pad-to-IDDRX1F delay over the five lanes, both ends of their routed figures
included. With the nominal ranges (assumed), the 0.20 ns drift (assumed) and
the routed 0 ns spread, the span is 6.350 ns against 4.367 ns needed, so a
lane spread of up to 1.983 ns is covered. A step that is shorter than
nominal shrinks both ranges, and the condition still holds down to a step of
17.2 ps at the routed spread.

.. list-table:: Capture delays of the front end with the DCO DELAYF, seed 1
   :header-rows: 1
   :widths: 10 30 20 12 28

   * - Grade
     - Run
     - Pad to IDDRX1F data input
     - Lane spread
     - DCO DELAYF to DCCA
   * - 8
     - Front end on its pins (``tb/dev/top/run_pnr.sh frontend``)
     - 0.600 ns on every lane
     - 0 ns
     - 0.801 ns, general routing
   * - 7
     - The same, for grade 7
     - 0.600 ns on every lane
     - 0 ns
     - 0.884 ns, general routing

nextpnr still times the clock as ideal and gives no tree figure, and none is
needed. The routed DCO path is taken from ``clock_buffers.csv``, which
``flow/dump_clock_buffers.py`` writes after routing, because ``report.json``
has no timing for a net without a clocked launch.

``flow/check_capture_budget.py`` checks the condition above on a routed run
folder. It fails when the DCCA that drives clk_capture is not fed from the
DCO IOLOGIC (no DELAYF on the DCO), when a lane has no routed delay to its
IDDRX1F or is clocked by another net, when the span falls below one bit plus
the spread and the drift, or when ``report.json``, its detailed net timing or
``clock_buffers.csv`` is missing. Its self-test (check capture-budget) runs
it on copies of a routed front-end report, one good copy and one for each
failure.

While DESKEW_CLOCK moves, the capture clock steps against all lanes by
25 ps every four cycles, and so does the PLL_ADC reference. That is a
frequency offset of 0.075 % for as long as the delay moves. We assume that
PLL_ADC keeps lock through it, and this has not been checked. While the
clock delay moves, the capture leaves its word alignment and writes no
sample, and it searches the alignment again once the delay has reached its
setting. A capture reset leaves the clock delay where it is, because a
return to DEL_VALUE would be a phase jump of up to 3.175 ns on the PLL_ADC
reference.

The LPF constrains clk_capture, the DCCA output, to 120 MHz. A constraint
on the adc_dco port no longer reaches the clock through the DELAYF, and
nextpnr would then time the capture domain at its 12 MHz default. nextpnr
times the capture domain from the IDDRX1F outputs on. The pad to IDDRX1F
path and the clock tree are not timed.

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
a rising edge reaches the first synchronizer flop. MOSI goes through the
same synchronizer depth and is taken in the cycle that detects the edge, so
it is sampled 0 to 20 ns after the edge.

.. list-table:: MISO at 8 MHz (125 ns period)
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - LVCMOS33 input buffer of spi_sclk
     - 1.0 ns
     - Assumed
   * - spi_sclk pad to the first synchronizer flop
     - 1.35 ns
     - Routed, 0.95 to 1.35 ns
   * - First synchronizer flop, sampling uncertainty of one ctrl period
     - 20 ns
     - Design
   * - Second synchronizer flop and the MISO register, two ctrl periods
     - 40 ns
     - Design
   * - MISO flop clock-to-out and routing to the pad
     - 3.09 ns
     - Routed, 2.61 to 3.09 ns
   * - LVCMOS33 output buffer
     - 3.5 ns
     - Assumed
   * - MISO valid at the FPGA pin after the SCLK rise there, at most
     - 69 ns
     - Sum
   * - Time left in the period
     - 56 ns
     - 125 - 69
   * - SCLK trace and MISO trace
     - 10 ns
     - Assumed
   * - Master setup time on MISO
     - 10 ns
     - Assumed
   * - Setup margin
     - 36 ns
     - Remainder
   * - Earliest MISO change after the SCLK rise, the longest master hold
       time allowed
     - 40 ns
     - Design

One ctrl edge samples SCLK and MOSI together, so MOSI must be stable while
that edge can fall, from the SCLK rise to 20 ns after it. The routed MOSI
path (0.75 to 1.27 ns) differs from the SCLK path by at most 0.20 ns on any
one seed, which leaves nearly 5 ns of the MOSI rule below on each side.
Above about 12 MHz read data shifts by one bit.

The LPF places the pins and sets LVCMOS33. clk_osc is constrained to
50 MHz, so nextpnr times the slave from the synchronizer flops on (ctrl at
95.29 to 98.34 MHz on the four seeds). The pad paths are reported only as
unconstrained delays and are not checked.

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


Registers
=========

Every register and counter lives in the ctrl domain, so every register can be
read and written while any other domain is in reset or has no clock.
Registers marked as shadowed are copied into their domain by a handshake
that repeats without pause, so a write takes effect in its domain within
250 ns. The demodulators, estimators, remodulators and subtractors take
their fields through a register of their own, one dsp cycle later. After a
reset of the domain the first copy arrives within 250 ns, and capture,
dsp and eth_tx logic stay held until it has. The domain always receives the last value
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

A residual tap carries a given index later than the composite tap, by
2 D1 + 31 dsp cycles at stage 1 and 2 (D1 + D2) + 62 dsp cycles at stage 2,
so captures of two taps are compared by index.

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

While phy_reset_n holds the PHY in reset, the MAC sends nothing into it.
This covers the 2^20 ctrl cycles after every ctrl reset as well as
PHY_CONTROL.reset. Each datagram and ARP reply that the MAC takes up in that
time is dropped before its preamble, the datagram's buffer is released and
its frame stays counted in FRAMES_OK. An ARP request answered in the hold is
therefore lost, which ARP tolerates, and is not answered after the hold.

The MAC sees a ctrl flop that is high exactly when phy_reset_n is low,
through two eth_tx synchronizer flops and one eth_tx register.

* No frame starts at the pins later than 100 ns after a write of
  PHY_CONTROL.reset takes effect (about 80 ns at worst), and a frame already
  on the wire then is finished.
* After reset_n no frame starts before phy_reset_n rises. The ctrl flop is
  set by the ctrl reset and reaches the sequencer three eth_tx cycles after
  eth_tx leaves reset, before any frame has finished its six cycles of
  preparation.
* Traffic resumes with the next frame completed after phy_reset_n rises, so
  the first datagram after reset_n leaves 21 ms after ctrl leaves reset at
  the earliest.

Frames are sent as soon as phy_reset_n is high, and the PHY's own start-up
time after its reset is not waited for.

The 90 degree copy is CLKOS of PLL_SYS, one VCO cycle and two eighths of
one (2.0 ns at 625 MHz) after CLKOP, so the FPGA adds the 2 ns transmit
delay at its own pins.

.. list-table:: Transmit budget at the PHY pins, each side
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - Half bit time at 125 MHz DDR
     - 4.0 ns
     - Design
   * - TXC after the data edge, CLKOS against CLKOP
     - 2.0 ns
     - Design
   * - Output skew, TXC cell on clk_eth_tx90 against the data cells on
       clk_eth_tx, with both clock nets, the output buffers and the package
     - 0.4 ns
     - Assumed, nextpnr reports none of these
   * - PLL phase error of CLKOS against CLKOP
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
   * - Setup and hold margin, each
     - 0.2 ns
     - Remainder

Inside the FPGA the line registers reach the ODDRX1F inputs 2.10 to
3.47 ns after their clock edge (3.86 ns for the second TX_CTL bit, which
passes an XOR). nextpnr times these paths against the 8 ns eth_tx period,
which it meets at 136.89 to 146.67 MHz on the four seeds. The LPF
constrains clk_eth_tx and clk_eth_tx90 to 125 MHz. nextpnr reports eth_txc
as having no register paths, because clk_eth_tx90 drives only the TXC cell,
and it times nothing from the ODDRX1F cells to the pads.

Receive
-------

rgmii_rxc is the eth_rx clock, and IDDRX1F cells take RXD and RX_CTL on
both of its edges after a DELAYF on each line. The PHY must add the receive
clock delay (RGMII-ID mode, assumed), so RXC sits in the middle of each
nibble at the pins. A frame is accepted as an ARP request when all of these
hold, and every other frame is dropped:

* It begins with one or more 0x55 bytes and the SFD, with no RX_ER in the
  preamble.
* Its destination MAC is the broadcast address or MAC_SOURCE.
* It is an ARP request (EtherType 0x0806, Ethernet and IPv4 address types,
  opcode 1) whose target IP equals IP_SOURCE.
* It is 64 to 1,522 bytes long with the FCS, has no RX_ER and a good FCS.

The reply goes to the requester's MAC and IP, from MAC_SOURCE and
IP_SOURCE, padded to 60 bytes before the FCS (84 byte times with preamble
and gap). With the transmitter idle, the reply starts within 0.2 us after
RX_DV falls at the end of the request. One accepted request waits in eth_tx
for its reply and a second one is held in eth_rx until the first reply
starts. A request that arrives while both places are taken is dropped, which
ARP tolerates. No receive counters exist.

RXC reaches the IDDRX1F cells through its PCLK pin and the primary clock
tree, while RXD and RX_CTL go straight from their pads, so the cells would
sample later than the centre of the nibble by the clock-tree delay less the
data path (T). nextpnr does not model the clock tree and reports no figure
for T. We delay the five lines by the same DELAYF setting (D), held in
RGMII_RX_DELAY, so that the sampling point lies T - D after the centre.

.. list-table:: Receive budget at the IDDRX1F, each side
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - Data valid before and after RXC at the PHY pins, PHY in RGMII-ID
       mode
     - 1.2 ns
     - Assumed
   * - Board and package skew, RXC to data
     - 0.2 ns
     - Assumed
   * - IDDRX1F setup or hold with a primary clock
     - 0.45 ns
     - Assumed
   * - Margin with the sampling point centred, each side
     - 0.55 ns
     - 1.2 - 0.2 - 0.45
   * - Clock-tree delay of RXC less the data path, T
     - 2.5 ns
     - Assumed, nextpnr reports none
   * - DELAYF tap
     - 25 ps
     - Assumed
   * - Data delay D at the reset setting of 100 taps
     - 2.5 ns
     - 100 x 25 ps
   * - Setup margin, 0.55 ns + T - D
     - 0.55 ns
     - At the reset setting
   * - Hold margin, 0.55 ns - T + D
     - 0.55 ns
     - At the reset setting

At the assumed figures both margins stay positive from 78 to 122 taps
(D from 1.95 to 3.05 ns). The DELAYF range of 127 taps centres the
sampling point for any T up to 3.175 ns. For a longer tree, half_bit takes
each byte from the falling-edge nibble of one cycle and the rising-edge
nibble of the next, which moves the centre by 4 ns, so D = T - 4 ns
centres it for T from 4.0 to 7.175 ns. Between these ranges the better of
the two modes still leaves at least 0.13 ns on each side, and a tree longer
than one RXC period only delays the bytes by a cycle. Every value of T
therefore has a setting, and T, the tap size and the PHY's window only
decide which one. On the board the setting is found by a sweep: the host
sends ARP requests at each setting, records which are answered and writes
the centre of the answered range. The DELAYF modes that the device offers
for a zero-hold system clock (SCLK_ZEROHOLD and SCLK_ALIGNED) set a fixed
delay for which we have no figure, so the user-defined mode is used.

The DELAYF cells start at the reset value, 100 taps, after configuration
and after every eth_rx reset, so a request in the first eth_rx cycle is
taken at that setting. After a write, or once a new shadow copy arrives
after a reset, they step one tap every four RXC cycles (32 ns) to the new
setting, and the largest change takes 4.1 us. Frames received while they
move can fail their FCS and are dropped. half_bit acts at once.

The top-level testbench delays RXC by T before the DUT, since the
simulation has no clock tree, and checks in every ARP exchange that each
change of RXD and RX_CTL at the IDDRX1F inputs keeps 1.45 ns from every RXC
edge at the cells. With the PHY model's ideal 2.0 ns on each side of the
edge this is the budget's window. ``rgmii_window`` answers requests at the
reset setting, at 78 and at 122 taps with T = 2.5 ns, ``rgmii_half_bit`` at
58, 80 and 102 taps with half_bit and T = 6.0 ns, and ``evidence_rgmii``
fails the check at 123 taps. The LPF constrains rgmii_rxc to 125 MHz, so
nextpnr times eth_rx from the IDDRX1F outputs on (1.01 to 3.07 ns to the
first flops, 153.52 to 165.81 MHz on the four seeds of b108629, before the
DELAYF cells were added).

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
effect. The MAC sends no frame while phy_reset_n is low (section *RGMII*). A
PHY in reset does not answer MDIO either, so the host waits for the PHY's own
start-up time after phy_reset_n rises before its first MDIO access.

A ctrl reset (reset_n) in the middle of a frame acts at once, without a
clock: MDC goes low, which can cut a high phase short, MDIO is released and
phy_reset_n goes low. MDIO_COMMAND, MDIO_STATUS and PHY_CONTROL return to
zero. The PHY, left in the middle of a frame, is then held in reset for
21 ms after the ctrl reset ends, so it starts again from idle.

Timing budget
-------------

The PHY figures are the clause 22 limits. MDC and MDIO leave ctrl flops and
MDIO is sampled by one, so the FPGA terms are the routed pad paths and the
buffers.

.. list-table:: Master to PHY, each side of the MDC rise
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - MDC low and high phases
     - 240 ns
     - Design
   * - MDC and MDIO flops to their pads, difference on one seed
     - 0.28 ns
     - Routed, MDC 2.99 to 3.93 ns, MDIO 2.97 to 3.84 ns
   * - Output buffer and package skew between MDC and MDIO
     - 1 ns
     - Assumed
   * - Board skew between MDC and MDIO
     - 1 ns
     - Assumed
   * - Setup and hold at the PHY pins, each at least
     - 237.7 ns
     - 240 - 0.28 - 1 - 1
   * - PHY requirement, setup and hold
     - 10 ns
     - Clause 22
   * - Margin
     - 227.7 ns
     - Remainder

.. list-table:: PHY to master
   :header-rows: 1
   :widths: 56 16 28

   * - Term
     - Value
     - Source
   * - MDC rise launched to the sampling ctrl edge of the next slot
     - 460 ns
     - Design
   * - MDC flop clock-to-out and routing to the pad
     - 3.93 ns
     - Routed, 2.99 to 3.93 ns
   * - LVCMOS25 output buffer
     - 3 ns
     - Assumed
   * - MDC and MDIO board traces
     - 2 ns
     - Assumed
   * - PHY output delay after the MDC rise, at most
     - 300 ns
     - Clause 22
   * - LVCMOS25 input buffer
     - 1 ns
     - Assumed
   * - mdio pad to the sampling flop
     - 4.09 ns
     - Routed, 3.41 to 4.09 ns
   * - Setup margin at the sampling flop
     - 146 ns
     - 460 - 314
   * - Hold margin, the PHY's next change comes after the next MDC rise,
       launched 20 ns after the sampling edge
     - 20 ns
     - Design, with a PHY minimum delay of 0 ns

The master releases MDIO at the ctrl edge that lowers MDC at the start of
slot 46. The output enable reaches the pad 3.71 to 4.49 ns after that edge,
well within the low phase before the turnaround rise.
The LPF places the pins and sets LVCMOS25. nextpnr times the master inside
ctrl and reports the pad paths only as unconstrained delays.

Interrupt, LEDs and other slow pins
===================================

irq_n, the LEDs and phy_reset_n are asynchronous to anything on the board.
Each leaves a flop of the ctrl domain without logic after it, so it never
glitches and changes only shortly after a rising edge of clk_osc. The
board must take each as an asynchronous level and synchronize irq_n before
use. All three are push-pull, so irq_n cannot share a wired-OR line.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Pin
     - What the board may assume
     - Flop to pad
   * - irq_n
     - Falls one ctrl cycle after an unmasked INT_STATUS bit is set, and
       rises one ctrl cycle after the write that clears or masks the last
       one takes effect. High while reset_n is low.
     - Routed 1.72 to 2.21 ns, LVCMOS33 buffer assumed 3.5 ns
   * - led[3:0]
     - High is lit, low while reset_n is low. led[2] and led[3] are
       stretched to 21 to 42 ms. led[0] and led[1] follow their state and
       can change at any ctrl edge.
     - Routed 1.23 to 1.93 ns
   * - phy_reset_n
     - Low for at least 2^20 ctrl cycles (20.97 ms) after every ctrl reset,
       and one ctrl cycle after a write of PHY_CONTROL.reset takes effect.
     - Routed 3.36 to 3.49 ns

reset_n is asserted into every domain without a clock, and any low pulse
that passes its input buffer resets ctrl and with it every other domain.
The board must therefore drive it free of glitches. Its release is
synchronized, and ctrl leaves reset two to three clk_osc cycles after it
rises. clk_osc clocks ctrl directly and is the reference of PLL_SYS, from
which TXC is made, so its frequency error is the error of TXC. The LPF
constrains it to 50 MHz. No other pin of this group is timed by nextpnr,
and none needs more than the figures above.

Resets seen at the ports
========================

* While reset_n is low, spi_miso is low, irq_n high, rgmii_tx_ctl and
  rgmii_txd low, mdc low, mdio released and phy_reset_n low.
* While eth_tx is in reset, rgmii_tx_ctl and rgmii_txd stay low.
* While phy_reset_n is low, no datagram or ARP reply starts, except one
  that started less than 100 ns after a write of PHY_CONTROL.reset took
  effect.
* While eth_rx is in reset, received frames are ignored, and the frame in
  progress when it starts is discarded.
* While capture is in reset, the ADC lanes are ignored, and deskew and word
  alignment restart when it leaves reset.

The effect of each domain reset on the other domains is stated in
*Clock and reset plan*, section *Reset of one domain alone*.

Concurrent requests
===================

Every register, counter and status bit is written in the ctrl domain by one
clocked process, so two requests on one register never merge at random.
The table gives, for every place where requests can meet, what the RTL does
and which check runs the case. Check names are those of
``tests/checks.txt``, and top-level targets are those of
``make -C tb/top``. "Not run" means that no testbench makes the two requests
meet, and the outcome is read from the RTL.

The counters share one memory and one adder. A scan visits the 64 counter
words in turn and adds the events that have reached ctrl since the last
visit, one ctrl cycle per idle word and three per word with events. Events
come to 46 of the words, so an event reaches its word at most 156 ctrl
cycles (3.12 us) after it reaches ctrl. A host read or clear waits at most
for the update in progress and then goes ahead of the scan.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests that meet
     - Outcome
     - Covered by
   * - Clear of a counter and an increment of the same counter
     - The clear takes effect when its word ends and is applied between
       two updates, never inside one. An event already added is cleared. An
       event still waiting for the scan is added after the clear and kept.
       An event that reaches ctrl before the first data bit of the clearing
       word is always cleared, because the scan takes it within 3.12 us and
       a word lasts 4 us at 8 MHz. One that reaches ctrl after the clear is
       always kept. This holds for every counter, FRAMES_OK to
       FIFO_WINDOW_FAULTS, since all share the scan.
     - host-unit, FRAMES_OK cleared in a burst of increments 375 ns apart
   * - Read of a counter in the cycle in which it increments
     - The read returns the count with or without that event, never a
       mix, because the 32-bit word is read from the memory in one access
       after the update in progress is written. The event is seen by the
       next read at the latest.
     - Not run as a timed case
   * - Increment of a counter at 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF. INT_STATUS.counter_saturated is
       set once, when the count first reaches it. A clear then starts the
       counter from zero.
     - host-unit
   * - Host write of ones to an INT_STATUS bit and hardware set of the
       same bit
     - A set in the cycle of the write wins and the bit stays set. A set
       between the host's read and its clear merges into the bit already
       set and is cleared with it, so the host handles every event behind
       a bit it clears (the counters hold the number). irq_n follows the
       bit one ctrl cycle later.
     - host-unit, 280 trials across the clear cycle
   * - Two events of different INT_STATUS bits, or one bit set by several
       sources in one cycle
     - Every bit is set. frame_error is one bit for CRC errors, overflows
       and sync losses of every link.
     - Not run as a timed case
   * - Host write to a read-only register (ID, VERSION, RESET_STATUS,
       LOCK_STATUS, SNAPSHOT_STATUS, MDIO_STATUS, SNAPSHOT_WINDOW) while
       hardware changes it
     - The write is ignored and the hardware update goes ahead.
     - host-unit, writes of ones to RESET_STATUS and LOCK_STATUS, not timed
       against an update
   * - Read of RESET_STATUS, LOCK_STATUS or SNAPSHOT_STATUS in the cycle in
       which it changes
     - The word is taken whole at one ctrl edge and holds the state before
       that edge. The change is seen by the next read.
     - Not run as a timed case
   * - Lock loss of a demodulator (LOCK_STATUS bit falling) and a dsp reset
     - A fall seen while ctrl's view of the dsp reset is high is not
       counted and sets no interrupt, so a dsp reset, a lock loss of
       PLL_ADC or a clock loss never adds to LOCK_LOSSES. A fall before
       that view rises is counted.
     - host-dev, PLL_ADC lock loss and a 5 ns lock glitch with every
       demodulator locked
   * - Counter event and a reset of its source domain
     - Events that have not reached ctrl when ctrl's view of the reset
       rises are lost and never counted twice. An event in the first cycle
       after the reset ends is counted. A frame completed less than about
       80 ns before ctrl sees a host dsp reset is therefore not counted.
     - host-unit; dsp_reset
   * - Two writes to one shadowed register in quick succession
     - The domain receives the last value. The first may never reach it.
     - host-unit, the dsp shadow checked 250 ns after eight writes to its
       registers
   * - Register write while its domain is in reset or has no clock
     - The ctrl register takes the write at once, with the same limits as
       at any other time. The domain receives it with the first copy kept
       after its reset ends, and capture, dsp and eth_tx stay held until that
       copy has arrived. eth_rx does not wait, so it filters on the reset
       values of MAC_SOURCE and IP_SOURCE for up to 250 ns.
     - host-unit, reload of values written before the reset, and a write
       during a host reset of each domain, which capture, dsp and eth_tx
       must hold in their first cycle after the hold ends and eth_rx when
       its shadow loads. dsp_reset and capture_reset read the settings back
   * - ARP request held in eth_rx across an eth_tx reset
     - The link layer's eth_tx side stays held until the first copy of
       the Ethernet settings after the reset has arrived, and the reply
       starts two eth_tx cycles after that hold ends, with the written
       MAC_SOURCE and IP_SOURCE (design review, row 18). Data datagrams
       wait for the flush handshake after the reset, which takes longer
       than the copy.
     - arp-reset, with the addresses unchanged and with new addresses
       written during the reset, and an evidence run without the hold that
       must fail on both addresses
   * - A setting written in two registers (the halves of a MAC address)
     - The two writes can arrive in two copies. The MAC takes its addresses
       when it takes a descriptor, so a datagram that starts between the two
       carries one half new. The host therefore changes addresses while
       eth_tx is held in reset.
     - Not run
   * - Write of SLOTS_PER_FRAME or DELAYS with an illegal value
     - Rejected, the register keeps its value and
       INT_STATUS.config_rejected is set.
     - host-unit; latency_cap
   * - Write of SLOTS_PER_FRAME while links run
     - Not allowed, because the demodulators count frame slots on two sides
       and accept a change only while stopped. The host clears LINK_ENABLE
       (or holds dsp in reset), writes the register and enables the links
       again, which then reacquire.
     - Not run for the demodulators. linklayer-dev (slots) changes it after
       every frame start for the deframers alone
   * - Write of DELAYS while links run
     - Each subtractor applies its new delay with the next sample. The
       delayed stream jumps, and the latency of later frames changes by the
       difference. Each remodulator's oscillator re-aligns to its record on
       the index jump. After a step to longer delays (D1 + 5,580, D2 +
       4,820) stage 1 cancels again within 13 us, stage 2 answers zero for
       about 55 us, both stages fall to 20 to 29 dB in parts of the next
       750 us, and no link loses lock. After a step back to shorter delays
       every demodulator of passes 2 and 3 loses lock and the weaker links
       lose their tracks. The host should therefore write DELAYS with the links
       disabled, as for SLOTS_PER_FRAME.
     - delays_step, which fails after the step to shorter delays
   * - Write of DESKEW or DESKEW_FRAME while the ADC runs
     - The lane's DELAYF steps towards the new value by one 25 ps step
       every four capture cycles while data flows. Word alignment is not
       repeated, so a move across a bit edge corrupts samples until the next
       capture reset. The host makes small moves inside the eye, or holds
       capture in reset while it writes.
     - frontend-dev, setting applied through a capture reset only
   * - Two deframers completing frames in the same dsp cycle
     - Both descriptors enter the order queue in that cycle, the lower link
       first, and their datagrams leave in that order.
     - linklayer-dev, whose basic scenario ends five frames of links 0 and
       1 in the same dsp cycle, and which checks order and ties on every
       datagram
   * - Four links' datagrams on the port
     - Sent in order of frame completion, ties in link order. A datagram in
       progress is never interrupted.
     - linklayer-dev; latency_queue (outside CI)
   * - ARP reply and a waiting data datagram
     - The data datagram goes first. An ARP reply starts only when the MAC
       is idle, no reset is requested and no descriptor waits, and once
       started it is finished, so it delays a data datagram by at most
       0.67 us. One request waits in eth_tx and one more in eth_rx, and a
       third that arrives meanwhile is dropped.
     - linklayer-dev (arp), order checked every cycle; latency_cap
   * - Snapshot arm while armed, capturing or during read-out
     - The new arm replaces the old one at once. The old capture stores no
       further sample, its done is never set and its reports are dropped.
       Words read before the new done can hold samples of either capture,
       so the host reads only after done.
     - host-dev (snapshot); not run at the top level
   * - Snapshot arm in the ctrl cycle in which a done report arrives
     - The arm wins. done stays clear and INT_STATUS.snapshot_done is not
       set for the replaced capture.
     - host-dev (snapshot)
   * - Snapshot arm and a dsp reset
     - As in the table of section Snapshot capture. An arm whose write
       takes effect before ctrl's view of the reset rises is abandoned with
       aborted set. One at that edge or later is kept and sent when dsp
       leaves reset.
     - host-dev (snapshot), reset one and two edges after the arm;
       snapshot_reset
   * - Write of SNAPSHOT_START, or of SNAPSHOT_CONTROL without arm, during
       a capture
     - Kept for the next arm. The running capture keeps its own tap and
       start.
     - host-dev (snapshot)
   * - Write of SNAPSHOT_CONTROL with a reserved tap
     - Rejected, the register keeps its value, nothing is armed and
       INT_STATUS.config_rejected is set.
     - host-dev (snapshot)
   * - Host read of SNAPSHOT_WINDOW during a capture
     - Returned without effect on the capture. Each word is the old or the
       new sample, as Snapshot capture states.
     - host-dev (snapshot); snapshot
   * - Write to MDIO_COMMAND during a frame
     - Ignored whole, and MDIO_STATUS.rejected is set. The frame in
       progress finishes unchanged and MDIO_COMMAND keeps its fields.
     - host-dev (mdio); mdio
   * - Write to MDIO_COMMAND as busy falls
     - A write that takes effect at the ctrl edge where busy falls, the end
       of slot 65, is still rejected. One at the next edge starts the
       frame.
     - Not run as a timed case
   * - Write to PHY_CONTROL during an MDIO frame
     - Takes effect at once and the frame continues. A PHY held in reset
       ignores the rest, and a read then returns what the pull-up gives.
     - Not run
   * - Write to PHY_CONTROL while a datagram is sent
     - The datagram on the wire is finished into a PHY held in reset and
       is lost. Every later datagram and ARP reply is dropped before it
       starts until the hold is released (section RGMII, Transmit).
     - ``phy_hold`` with ARP replies. A datagram cut by the hold is not run
   * - reset_n during an MDIO frame
     - The frame is cut at once, as stated in section MDIO master, and the
       PHY is held in reset for 21 ms.
     - mdio
   * - Host eth_tx reset during a datagram
     - Deferred to the gap after the datagram, or applied after 13 us with
       the datagram cut and marked as an error. Clearing the request before
       it is applied withdraws it. A pending ARP reply is lost with the
       reset.
     - eth_tx_reset; eth_tx_hold; linklayer-dev
   * - Host capture reset during sample traffic
     - Applied at once. The sample FIFO is re-centred. The strobe and the
       sample index keep running, with zero samples while the FIFO refills,
       so real samples resume on the same index grid within one sample. No
       clock loss is recorded.
     - capture_reset
   * - Host dsp reset during sample traffic
     - Applied at once. The sample FIFO is re-centred, the sample index
       restarts at zero and no clock loss is recorded.
     - dsp_reset
   * - Host dsp reset while a datagram is sent
     - The datagram is finished. Buffers owned by the MAC stay owned until
       their release.
     - linklayer-dev (dsp_reset); dsp_reset
   * - reset_n during an SPI transfer
     - The transfer is lost. The master must raise spi_cs_n and start
       again.
     - host-unit, the ctrl reset in a read; ctrl_reset
   * - Write to RESET_CONTROL inside a longer SPI transfer
     - Takes effect at the end of its word. The rest of the transfer
       continues, because ctrl is not reset.
     - Not run
   * - ADC clock loss while the host holds capture or dsp in reset
     - The loss is recorded. The domain leaves reset only when the host bit
       is clear and the recovery has released it.
     - host-unit
