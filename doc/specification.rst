=====================================
Crosslink receiver specification
=====================================

Design
======

The receiver takes one composite baseband signal from a 12-bit I/Q ADC at
40 Msps and recovers four co-channel QPSK links of 10 Msym/s each. Every link
is demodulated three times. Pass 1 works on the composite. Each link's pass-1
decisions are then remodulated with that link's tracked delay, Doppler and
complex gain, and subtractor 1 removes them from a delayed copy of the
composite, so that each link is demodulated again in pass 2 on the composite
less the other three links. Stage 2 repeats this with the pass-2 decisions,
and pass 3 works on its residuals. The pass-3 decisions of each link are
deframed, checked and sent as one UDP datagram per frame over RGMII.

::

  ADC --> front end --+--> demod pass 1 (x4) --> remod stage 1 (x4) --+
                      |                                               |
                      |                                               v
                      +---------------------------------------> subtractor 1 (D1)
                                                                  |         |
                      +------------ residual[4] ------------------+         |
                      |                                                     |
                      v                                                     |
                  demod pass 2 (x4) --> remod stage 2 (x4) --+              |
                                                             |              |
                                                             v              |
                                                      subtractor 2 (D2) <---+
                                                             |   composite_delayed
                      +------------ residual[4] -------------+
                      |
                      v
                  demod pass 3 (x4) --> deframer (x4) --> MAC --> RGMII

  estimator (x4, one per link): takes the inputs and measurements of the
  link's three demodulators, sends assist records to them and parameter
  records to the link's two remodulators

The target is the LFE5U-85F in CABGA554 (83,640 LUT4s, 208 EBRs of 18 Kb, 156
multipliers of 18 x 18, four PLLs). The speed grade 8 image ships first. The
speed grade 7 image keeps the sample and symbol rates, the latency and the
pinout.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - Front end
     - 1
     - LVDS lane capture, deskew, word alignment, sample FIFO, DC removal, IQ
       imbalance and gain correction
   * - Link demodulator
     - 12
     - Matched filter, timing and carrier loops, pilot phase correction, soft
       and hard decisions, SNR, lock. Four per pass.
   * - Remodulator
     - 8
     - Pulse shaping of soft or known symbols, fractional delay, NCO rotation,
       complex gain. Four per stage.
   * - Residual subtractor
     - 2
     - 8,192-sample composite delay line, sum of the four remodulated links,
       four residuals
   * - Estimator
     - 4
     - Acquisition from the pilots, fusion of the link's three measurement
       streams, parameter prediction for the link's remodulators
   * - Deframer
     - 4
     - Frame sync, descrambler, header and CRC-32 check, ping-pong frame
       buffer read by the MAC
   * - Ethernet MAC
     - 1
     - IPv4/UDP transmit in frame completion order, receive with FCS check,
       ARP reply
   * - Host interface
     - 1
     - SPI register bus, configuration shadows, counters, interrupt, clock
       monitor, reset sequencing, 8,192-sample snapshot, MDIO master and
       PHY reset

The links may differ in delay by up to 100 us, in residual Doppler by
+/-25 kHz and in power by 20 dB. The delay of every link drifts, because the
link's symbol clock differs from the ADC clock by the two oscillators' offsets
and by the code Doppler of the relative motion. The receiver supports a delay
rate of +/-25 ppm (7.5 km/s of range rate), within which a clean link is
acquired and locked as at 0 ppm.

We use one estimator per link rather than per pass because a link's
parameters change slowly against the time between passes. The pass with the
best SNR for a link refines the track that both of its remodulators use, so
the stage 1 remodulator of a weak link works from parameters refined on
cleaner residuals.

Frame format
============

We own the frame format at both ends of the crosslink.

Slots and frames
----------------

A slot is a 32-symbol pilot block followed by 480 data symbols (512 symbols,
51.2 us). A frame is S slots, where S is the ``slots_per_frame`` register
(1 to 12, default 12). At S = 12 a frame is 6,144 symbols (614.4 us). Short
frames exist for simulation. Frames follow each other without gaps, so the
first pilot block of the next frame closes the last data block of a frame.

The pilot block of slot 0 carries the link's frame-start sequence
(``FRAME_START_PILOT[link]``) and every other slot carries the link's regular
sequence (``REGULAR_PILOT[link]``). Bit 2k of a sequence word is the I bit of
pilot symbol k and bit 2k+1 its Q bit. The eight sequences are generated by
``tools/gen_sequences.py`` into ``rtl/common/sequences_pkg.sv`` and
``model/include/fsic/sequences.hpp``, which are the only source of their
values. Their worst aperiodic autocorrelation sidelobe is 10.8 and their worst
cross-correlation 24.0, against a peak of 64.

Symbols use the QPSK mapping bit 0 to +1 and bit 1 to -1, I bit first, so a
unit symbol is (+/-1) + j(+/-1).

Data, header and CRC
--------------------

The data bits of a frame are its data symbols in order, I bit then Q bit,
packed into bytes MSB first. A slot carries 480 x 2 / 8 = 120 bytes, so a
frame carries 120 S bytes in this order:

.. list-table:: Frame content
   :header-rows: 1
   :widths: 18 14 68

   * - Bytes
     - Field
     - Content
   * - 0
     - link
     - Link number, 0 to 3
   * - 1
     - flags
     - 0
   * - 2 to 3
     - length
     - Payload length, big-endian, 120 S - 12 (1,428 at S = 12)
   * - 4 to 7
     - frame counter
     - Big-endian
   * - 8 to 120 S - 5
     - payload
     - 120 S - 12 bytes
   * - 120 S - 4 to 120 S - 1
     - CRC-32
     - IEEE 802.3 CRC over header and payload (reflected polynomial
       0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), least
       significant byte first

The payload rate at S = 12 is 1,428 x 8 bits per 614.4 us, which is 18.6 Mb/s
per link and 74.4 Mb/s for four links, under the 80 Mb/s that the port
allows.

Scrambler
---------

Data bits are whitened by an additive scrambler with polynomial
x^15 + x^14 + 1. Its state s[14:0] is loaded with ``SCRAMBLER_SEED[link]`` at
the first data symbol of every frame (position 32 of slot 0). For each data
bit the scrambler computes out = s[14] XOR s[13], shifts to
s = {s[13:0], out}, and sends the line bit as the data bit XOR out. It
advances twice per data symbol (I, then Q) and holds during pilot blocks,
which are never scrambled.

Pilot-only data
---------------

Pilot-only mode is a fixed test mode. Every data bit of the frame, header,
payload and CRC included, is zero before scrambling, so the line bits of each
data symbol equal the scrambler output. The pilot blocks are as usual. In
pilot-only mode the remodulators regenerate this sequence, so every symbol of
every link is known and the suppression of a stage is measured without
decision errors.

Symbol tag
----------

Every symbol carries a 16-bit tag. Bits [8:0] hold the position in the slot
(0 to 511, pilots below 32) and bits [15:9] a free-running slot count modulo
128, set at acquisition. The slot number within the frame (``frame_slot``,
0 to S - 1) travels beside the tag.

Clocking and data formats
=========================

Clocks
------

The clocks, their sources, the PLL settings and what each clock drives are
given in *Clock and reset plan*, section Clocks.

The 40 MHz sample clock is not a clock net. The dsp domain works two cycles
per sample and eight per symbol. Since PLL_ADC is referenced to the DCO, the
dsp clock is exactly twice the sample rate and the sample FIFO only absorbs
phase. Every sample stream carries a ``strobe`` that is high on one cycle of
every two while samples flow, generated once at the FIFO read side as
``sample_phase``. Symbol
records come once per symbol on average, at least six cycles apart, because
the demodulator's jobs follow its timing loop. The capture domain marks every
third cycle with ``sample_strobe``, because a lane delivers six bits per
sample at two bits per DCO cycle. A port that works at the sample or symbol
rate carries its strobe.

Sample index
------------

The FIFO read side gives every sample a 16-bit index, which travels with the
sample through every pass. Pass 2 sample n is composite sample n less the
other links, so a sample index names the same instant in every pass. Every
record that changes behaviour carries the index at which it applies and must
arrive ahead of that index. A unit's output then depends only on indexes and
never on cycle timing, which is what makes the C++ model bit-exact. Indexes
wrap at 2^16 (1.64 ms) and are compared modulo 2^16. An index is ahead of the
current one when their difference modulo 2^16 is below 2^15, which holds for
every delay in the design because D1 + D2 is at most 15,600 samples. Where a
unit consumes records from several passes, it consumes them at defined index
times of its own input streams, and its unit section states the rule.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Format
   * - Sample
     - 18-bit two's complement I and Q. A 12-bit ADC code is shifted left by
       4 (``ADC_TO_SAMPLE_SHIFT``), so ADC full scale is +/-2^15 and two bits
       of headroom remain.
   * - Soft symbol
     - 4-bit signed per dimension, -7 to +7. A hard decision is +/-7. The code
       -8 is never produced, because an asymmetric pair of end codes puts a
       fixed offset on every symbol that no complex gain can remove. The
       remodulator scales by 1/7.
   * - Hard bit
     - 0 for +1, 1 for -1
   * - NCO phase
     - 32-bit unsigned, 2^32 per turn
   * - NCO frequency
     - 32-bit signed, phase units per sample at 40 Msps (1 LSB = 0.00931 Hz,
       +/-25 kHz = +/-2,684,355 LSB)
   * - NCO rate
     - 32-bit signed, 2^-24 phase units per sample per sample
       (1 LSB = 0.0222 Hz/s). It is zero until Doppler-rate tracking is added,
       but the second accumulator is present from the start.
   * - Delay
     - Integer sample index (16 bits) and fraction in 1/256 sample (8 bits)
   * - Remodulator gain
     - 18-bit signed I and Q, the pulse peak of a unit symbol in sample units
   * - SNR
     - Es/N0 in dB, 8.8 two's complement, because pass-1 SINRs of weak links
       are negative

Both the matched filter and the remodulator pulse are root raised cosine with
roll-off 0.25 at 4 samples per symbol. The remodulator pulse spans +/-8
symbols.

Records
-------

The stream records are defined in ``rtl/common/fsic_pkg.sv`` and mirrored in
``model/include/fsic/records.hpp``. Every stream record has a ``strobe`` that
marks the cycle on which it is valid, and the frame descriptor moves by valid
and ready.

.. list-table:: ``sample_stream_t`` (53 bits, one per sample)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - High on one cycle of every two
   * - index
     - 16
     - Composite sample index, wraps at 2^16
   * - i, q
     - 18 each
     - Sample, two's complement

.. list-table:: ``symbol_stream_t`` (33 bits, decisions in tag order)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - One per symbol, eight cycles apart on average and at least six
   * - tag
     - 16
     - [8:0] position in slot, [15:9] slot count modulo 128
   * - frame_slot
     - 4
     - Slot number within the frame, 0 carries the frame-start pilot
   * - pilot
     - 1
     - Position in slot below 32
   * - soft_i, soft_q
     - 4 each
     - Soft decision after pilot phase correction, -7 to +7
   * - hard_i, hard_q
     - 1 each
     - Hard decision, 0 for +1
   * - locked
     - 1
     - Demodulator lock at this symbol

.. list-table:: ``demod_meas_t`` (158 bits, one per pilot block once complete)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - Record valid
   * - tag
     - 16
     - Tag of the pilot block's first symbol
   * - index, frac
     - 16, 8
     - Sampling instant of that symbol, integer samples and 1/256 sample
   * - pilot_i, pilot_q
     - 18 each
     - Pilot correlation, input sample units per unit symbol
   * - phase
     - 32
     - Carrier NCO phase at that instant
   * - freq
     - 32
     - Carrier NCO frequency
   * - snr
     - 16
     - Es/N0 estimate, dB in 8.8
   * - locked
     - 1
     - Demodulator lock

.. list-table:: ``demod_assist_t`` (126 bits, estimator to demodulator)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - Record valid
   * - acquired
     - 1
     - The link is acquired and the record starts or re-centres the
       demodulator
   * - index
     - 16
     - Sample index at which the record applies
   * - tag
     - 16
     - Tag of a slot's first pilot symbol
   * - frame_slot
     - 4
     - That slot's number within the frame
   * - delay_int, delay_frac
     - 16, 8
     - Sampling instant of that symbol, integer samples and 1/256 sample
   * - phase
     - 32
     - Carrier phase at ``index``
   * - freq
     - 32
     - Carrier frequency

.. list-table:: ``remod_param_t`` (194 bits, estimator to remodulator, valid from ``index`` until the next record)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - Record valid
   * - enable
     - 1
     - The remodulator outputs zero while this is low
   * - index
     - 16
     - Sample index at which the record applies
   * - tag
     - 16
     - Tag of a slot's first pilot symbol
   * - frame_slot
     - 4
     - That slot's number within the frame
   * - delay_int, delay_frac
     - 16, 8
     - Peak of that symbol's pulse, integer samples and 1/256 sample
   * - phase
     - 32
     - Carrier phase at ``index``
   * - freq
     - 32
     - Carrier frequency
   * - rate
     - 32
     - Frequency rate, zero before rate tracking. Section Doppler-rate
       tracking gives its planned content.
   * - gain_i, gain_q
     - 18 each
     - Complex gain, pulse peak of a unit symbol in sample units

.. list-table:: ``remod_request_t`` (17 bits, subtractor to remodulator)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - strobe
     - 1
     - Request valid
   * - index
     - 16
     - Composite index that the subtractor will emit. The remodulated sample
       for it is due exactly ``REMOD_LATENCY`` (24) cycles later.

.. list-table:: ``frame_descriptor_t`` (54 bits, deframer to MAC through the descriptor FIFO)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - link
     - 2
     - Link number
   * - buffer
     - 1
     - Ping-pong half that holds the frame
   * - length
     - 11
     - Payload bytes, 120 S - 12
   * - frame_count
     - 32
     - Frame counter from the frame header
   * - status
     - 8
     - Bit 0 CRC error, bit 1 header mismatch, other bits 0

Units
=====

Every dsp unit has ``clk`` and ``rst`` ahead of the ports listed here. The
unit sections at the end of this document give each unit's function, formats,
timing and resources in full.

Front end
---------

``adc_capture`` receives the four data lanes and the frame lane with IDDRX1F
cells on the DCO, deskews each lane with a DELAYF set from configuration,
gears the bits into 6-bit words and aligns words on the FCO pattern 111000. It
delivers 12-bit I and Q with ``sample_strobe``, each word two FCO words late,
so that the three missed words that declare a slip are dropped rather than
passed on. ``sample_fifo`` carries the
samples into dsp through Gray-coded pointers, restarts half full, and
generates ``sample_phase`` and the sample index on its read side. It reports
a level-window fault only while capture and dsp are both out of reset and the
FIFO has been re-centred since. ``iq_correction`` removes DC, corrects IQ gain
and phase imbalance and applies the gain, then produces ``sample_stream_t``.
See the unit section *ADC front end*.

Link demodulator
----------------

``link_demodulator #(LINK, PASS)`` takes ``samples`` (the corrected composite
in pass 1, the link's residual in passes 2 and 3), ``assist``, ``enable`` and
``slots_per_frame``. It produces ``symbols``, one ``meas`` record per pilot
block, ``locked`` and ``snr``. It does not search. The estimator's assist
record starts it at a slot's first pilot symbol, and from then on its own
timing and carrier loops, closed at 80 MHz with a loop delay of four symbols,
track the link through the matched filter and the derotation. The decisions
of a slot are held until the next slot's pilot block is measured and are then
released with a correction interpolated between the two blocks, which also
normalizes a unit symbol to +/-7. Each decision therefore leaves 576 symbols
after its own job, 58.1 us after its sample. ``slots_per_frame`` may change
only while the link is stopped. See the unit section *Link demodulator*.

Remodulator
-----------

``remodulator #(LINK, STAGE)`` takes the link's ``symbols`` from the pass
before its stage, ``param`` from the link's estimator, ``enable``,
``pilot_only`` and the subtractor's ``request``. For a request of index n it
delivers ``remodulated`` for index n exactly ``REMOD_LATENCY`` cycles later.
The sample is the sum, over the symbols within +/-8 symbols, of the pulse at
that sample's fractional position times the soft symbol over 7, rotated by
the NCO and multiplied by the complex gain of the parameter record valid at
n. At pilot positions it uses the known pilot symbol, and in pilot-only mode
it uses the known symbol everywhere. Otherwise a decision that arrives with
``locked`` low is taken as zero. A decision that is missing gives zero
for that symbol and a ``late_event``. The output is zero while ``enable`` or
``param.enable`` is low. After every reset the unit clears its symbol buffer
for 2,048 cycles and takes no symbol record in that time, so no decision from
before a reset is ever used after it. See the unit section *Remodulator*.
With Doppler-rate tracking the oscillator also re-aligns to the active
record after a jump of the request index (section Doppler-rate tracking).

Residual subtractor
-------------------

``residual_subtractor #(STAGE)`` delays ``composite`` by the stage's delay
(D1 or D2, in samples) in an 8,192 x 36-bit delay line. It issues ``request``
for each index ``REMOD_LATENCY`` cycles before it emits that index, and sums
the four ``remodulated`` streams. It outputs ``residual[k]`` (the composite
less the other three links), ``residual_all`` (less all four) and
``composite_delayed``, which feeds the next stage. A remodulated sample whose
index differs from the composite's is not subtracted and pulses
``misalign_event[k]``. Every stream into and out of a subtractor is
registered at both ends, because the subtractor draws from remodulators and
EBRs across the die. See the unit section *Residual subtractor*.

Estimator
---------

``estimator #(LINK)`` takes ``pass_input[3]`` (the inputs of the link's three
demodulators), ``meas[3]``, ``enable`` and ``slots_per_frame``. It acquires
the link from its pilot sequences, sends ``assist[3]`` to the three
demodulators, fuses their measurements into one track and predicts
``param[2]`` for the stage 1 and stage 2 remodulators at each remodulator's
own sample time. It reports ``acquired`` and a ``state`` code. Each stage's
records must be ready before the subtractor asks for their index. See the
unit section *Estimator*.

The gain of each record comes from the amplitude of the demodulators' pilot
correlation. The 18-tap matched filter of a demodulator gives each pilot
sequence a gain of its own (0.9865 to 1.0003 of the pulse peak for the
regular sequences), and the estimator divides it out per link and sequence,
so that its gain records carry no bias. Its loop gains are unchanged.
Doppler-rate tracking adds a rate state to the track and changes the
prediction, the low class's gains and the record fields, as planned in
section Doppler-rate tracking.

Deframer and descriptor path
----------------------------

``deframer #(LINK)`` takes the link's pass-3 ``symbols`` and
``slots_per_frame``. It finds the frame start from the frame-start pilot
block, descrambles, packs bytes, checks the header and the CRC-32, and writes
the payload into a ping-pong frame buffer. The buffer is a dual-clock EBR,
written on dsp and read by the MAC on eth_tx through ``rd_addr`` (buffer and
byte) and ``rd_data`` with two cycles of read latency. On completion it offers
a ``frame_descriptor_t``. A buffer belongs to the MAC from its descriptor
until its ``release`` pulse. A frame that finds both halves owned is dropped
and counted as an overflow. An arbiter in dsp queues the four deframers'
descriptors in order of frame completion, ties in link order, into an
asynchronous descriptor FIFO towards eth_tx. See the unit section
*Deframer and descriptor path*.

Ethernet MAC
------------

``eth_mac_tx`` sends one Ethernet II, IPv4 and UDP datagram per descriptor,
in descriptor order, reading the payload directly from the deframer buffer
and releasing the buffer afterwards. The same transmitter answers ARP
requests for the configured address, which ``eth_mac_rx`` decodes on eth_rx,
and never starts a reply while a data frame waits. A reset of eth_tx is deferred to the gap between datagrams, with a 13 us
time-out. The datagram format and the RGMII and MDIO behaviour are specified
in *Crosslink receiver interface*. See the unit section *Ethernet MAC
transmit*.

Host interface
--------------

``spi_slave`` and ``register_file`` give the host its registers over SPI.
Every register and counter lives in ctrl. Other domains receive their
configuration as shadows and send status levels and events. ``clock_monitor``
and the reset sequencer detect an ADC clock loss and run the recovery. The
snapshot stores 8,192 samples of a selectable tap in a dual-clock block
memory, written on dsp and read by the host on ctrl. ``mdio_master`` sends
clause 22 frames to the PHY at 2.08 MHz and drives phy_reset_n. Its frames,
registers, reset behaviour and pin timing budget are given in *Crosslink
receiver interface*, section *MDIO master*. See the unit sections
*Host interface* and *Top level*, and *Crosslink receiver interface* for the
register map.

Latency
=======

Latency runs from the ADC sample that carries a frame's last symbol to the
first byte of that frame's content at the RGMII pins, which is the first byte
of the receiver header. The specification's limits are 500 us, and a
variation of at most 40 us, the time for three other links' frames to queue
ahead on the shared port.

Datagram length
---------------

At S = 12 a datagram occupies the port for 1,502 byte times:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Bytes
   * - Preamble and SFD
     - 8
   * - Ethernet header
     - 14
   * - IPv4 header
     - 20
   * - UDP header
     - 8
   * - Receiver header
     - 8
   * - Payload
     - 1,428
   * - FCS
     - 4
   * - Inter-frame gap
     - 12
   * - Total
     - 1,502

At 8 ns per byte this is 12.02 us. The receiver header begins 50 byte times
(0.40 us) after the first preamble byte. An ARP reply is 60 bytes with
padding, plus FCS, preamble and gap, which makes 84 byte times (0.67 us).

Delays D1 and D2
----------------

Subtractor 1 may emit composite index n only when every pass-1 decision within
+/-8 symbols of n has arrived at the remodulators, so D1 must cover the
demodulator decision latency (58.1 us), the pulse span (0.8 us) and
``REMOD_LATENCY`` (0.3 us), which is 59.2 us or 2,368 samples. Pass 2 sees
the delayed composite, so the same minimum holds for D2. We set both to
2,600 samples (65 us) nominally, which leaves 5.8 us of margin.

Budget
------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Contribution
     - Nominal
     - Bound
   * - Front end (lane capture, sample FIFO at half level, correction)
     - 0.35 us
     - 1.0 us
   * - Delays D1 and D2
     - 2 x 65 us
     - 390 us (D1 + D2 at most 15,600 samples)
   * - Pass-3 decision latency
     - 58.1 us
     - 58.1 us
   * - Deframer, CRC, descriptor crossing, MAC start, preamble and headers
     - 1.9 us
     - 2.4 us
   * - Queue behind other datagrams
     - 0
     - 36.7 us
   * - Total
     - about 190 us (227 us with a full queue)
     - 488.2 us

The model measures 189.5 us for every frame of its committed scenarios, in
which the queue stays empty (unit section *Model*).

The queue bound follows from the port load. Each link completes one frame
every 51.2 S us, and four datagrams take 4 x 12.02 us = 48.1 us at S = 12 (or
5.8 us for 182-byte-time datagrams at S = 1), which is less than one frame
period. A frame therefore finds at most one datagram of each other link ahead
of it. Management frames never pass a waiting data frame, so at most one ARP
reply can be in progress when a data frame starts to wait. The worst queue is
3 x 12.02 + 0.67 = 36.7 us.

The cap on D1 + D2 follows from the 500 us limit. The fixed path with the
full queue takes 1.0 + 58.1 + 2.4 + 36.7 = 98.2 us, which leaves 401.8 us
(16,072 samples) for D1 + D2. We cap the sum at 15,600 samples (390 us), so
the worst case is 488.2 us and 11.8 us of margin remains. Both delay lines at
their full 8,192-sample depth would give 409.6 + 98.2 = 507.8 us, which is why
the cap exists.

Variation
---------

With D1, D2 and S constant, latency varies only by the queue (0 to 36.7 us)
and by the crossings. The sample FIFO level moves by at most one sample
(25 ns), and the descriptor crossing and the MAC start add at most a few
eth_tx cycles. The variation is at most 36.8 us, within the 40 us limit. It
holds under these rules:

* A datagram never exceeds 1,502 byte times.
* Data datagrams leave in order of frame completion.
* A management frame never starts while a data frame is waiting, and a
  started one is finished.
* D1, D2 and S are set at configuration. A change moves the latency of every
  later frame.

Measured latency
----------------

The top-level testbench times every datagram at the pins, from the driver's
start of the ADC sample that carries the frame's last symbol to the TXC edge
of the first receiver-header byte (unit section *System verification*). A
run fails when a datagram exceeds 500 us or when its latencies spread by more
than 40 us. The cases below reach the limits. All were run at commit
cd08c5b (run record *Latency at the RGMII pins*).

.. list-table::
   :header-rows: 1

   * - Target
     - Links
     - D1 + D2, samples
     - Datagrams timed
     - Latency, us
     - Spread, us
   * - ``ci``
     - 1
     - 5,200
     - 8
     - 189.79 to 189.82
     - 0.03
   * - ``latency_cap``
     - 1, with ARP replies
     - 15,600 (8,180 + 7,420)
     - 39
     - 449.80 to 450.44
     - 0.64
   * - ``latency_queue``
     - 4, with ARP replies
     - 5,200
     - 89
     - 189.79 to 226.16
     - 36.37
   * - ``latency_wide``
     - 4, with ARP replies
     - 8,400 (4,200 + 4,200)
     - 89
     - 269.79 to 306.16
     - 36.37
   * - ``latency_cap_four``
     - 4, with ARP replies
     - 15,600 (8,180 + 7,420)
     - 89
     - 449.80 to 486.19
     - 36.39

In the four-link cases the frames end 0.1 us apart, so the last link's
datagram waits for an ARP reply in progress and the three other datagrams.
Its latency is 0.62 + 3 x 12.02 - 0.3 = 36.4 us above the first link's,
against the derived 36.8 us. Without ARP replies the figures lie 0.2 us
under the model's, which takes a round 1.5 us from the deframer to the first
preamble byte.

The remodulators keep a decision for 2,048 symbols after it arrives, which
serves every delay that DELAYS accepts. ``latency_cap_four``, run at commit
43f47f8 (run record *Remodulator symbol buffer at the delay cap*), is the
derived worst case, the cap with a full queue. It gave 486.19 us at most against the derived 488.2 us, with all four
links received and every internal tap equal to the model.

Cancellation
============

Suppression budget
------------------

Suppression of link k at stage i is the power of link k over the power of its
remaining component in the stage i residual. The specification requires at
least 30 dB for every interferer at every stage with pilot-only data. A stage
at exactly 30 dB still leaves the weakest reference link (16 dB Es/N0 with the
other links 6, 12 and 18 dB above it) at 9.7 dB SINR and an SER of 2.3e-3.
We therefore design each stage for 33 dB, a residual of 5.0e-4 of the link's
power, which leaves the weakest link at 11.8 dB SINR and an SER of 1.1e-4.

With known symbols the residual comes from parameter errors, pulse truncation
and rounding, which are independent and add as powers:

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - Error
     - Derivation
     - Allowance
     - Residual power
   * - Gain and phase
     - Relative gain error g and phase error p give g^2 + p^2
     - 1.4 % combined (0.8 degrees alone)
     - 2.0e-4
   * - Timing
     - 2 (1 - R(t)) of the raised cosine autocorrelation R, which is
       3.4 t^2 at roll-off 0.25 for t in symbols
     - 0.5 % of a symbol
     - 0.9e-4
   * - Pulse truncation
     - Root raised cosine energy beyond +/-8 symbols
     - +/-8 symbols
     - 0.7e-4
   * - Parameter prediction and rounding
     - Remainder of the 33 dB budget
     - 
     - 1.4e-4
   * - Total
     - 
     - 
     - 5.0e-4 (33 dB)

The timing coefficient is 4 pi^2 times the second moment of the raised cosine
spectrum in symbol-rate units, 0.0863 at roll-off 0.25, which gives 3.41. The
truncated energy computes to 0.65e-4. Rounding of 18-bit samples costs about
2e-7 even for the weakest link (about 900 LSB rms), so nearly all of the last
allowance goes to prediction. The remodulator's own arithmetic takes about
1e-5 of it. With known symbols and the design errors, the receiver-structure
study measures 33.1 dB, and the remodulator alone, with exact parameters,
suppresses a link by 40.8 to 41.7 dB (its pulse span). The remodulator and
estimator sections show how each stays within its share.

The first rounds of the bit-exact composition of the unit models missed the
target: in the pilot-only scenario its stages reached 17.9 to 24.9 dB, set by
the gain and phase that the estimator hands the remodulators. After the
estimator's second round the stages reach 29.97 to 38.3 dB once all four
links are tracked (run record *Pilot-only suppression of the units
receiver*), which misses the target by 0.03 dB for the weakest link at
stage 1. The whole RTL gives the subtractors remodulated links that equal
the model record for record, and the suppression measured from those taps
is the same, 29.97 to 38.3 dB, in this scenario and 34.5 to 40.6 dB in the
noiseless top-level case of four links without ripple (run record *Internal
taps and pilot-only suppression of the whole RTL*).

The estimator's gain records carried a bias (-1.4 % on the weakest link),
which the amplitude correction per pilot sequence removed.
In the pilot-only scenario the stages now reach 30.71 to 39.09 dB, and the
four-link case 38.6 to 41.7 dB (run record *Estimator amplitude scale and
loop trials for pilot-only suppression*). Links 2 and 3 still miss the
33 dB design figure at stage 1 (32.84 and 30.71 dB), and link 3 at stage 2
(32.94 dB), where the phase noise of the estimator's loops dominates.

Reference scenario
------------------

In the reference scenario the links are at 0, -6, -12 and -18 dB, the weakest
at 16 dB Es/N0, with delay, Doppler and gain drifting within range. The
specification requires every link's SER after pass 3 to be below 1e-3. We do
not expect this receiver, or any receiver that fits this device, to meet it,
and it is listed as a known issue. The arithmetic is as follows.

* In pass 1 the links see SINRs of 4.8, -6.3, -13.0 and -19.2 dB, or 0.2 to
  0.3 dB more when the links are not symbol-synchronous, because another
  link then puts only 1 - 0.25 / 4 of its power into the matched-filter
  samples. Only the strongest link has usable decisions (SER about 6 %), so
  stage 1 removes most of one 6 dB level.
* Even with every stronger link removed perfectly, links 2 and 3 see the
  links below them at 5.0 and 5.9 dB SINR. A stage removes about one level,
  and the weakest link needs three levels removed cleanly.
* Tracking SINR through the passes with the soft-decision error of QPSK in
  Gaussian noise (per dimension, 1 - E[tanh(s + sqrt(s) z)] at SINR s) gives
  5.5, 1.0, -7.3 and -13.9 dB in pass 2 and 7.9, 2.0, -5.0 and -11.7 dB in
  pass 3. The pass-3 SERs are 1.3e-2, 0.20, 0.49 and 0.64.
* The receiver-structure study of the model (unit section *Receiver-structure
  study*) confirms this at symbol level with the design's parameter errors.
  Soft parallel cancellation, the structure built in RTL, ends pass 3 at
  5.6e-2, 0.26, 0.46 and 0.69. No structure tried reaches 1e-3 on every
  link. The best on the weakest link is 0.29, from power-ordered successive
  cancellation, which needs more stages than the latency allows, and the best
  on the strongest link is 5.3e-2, from joint detection of the two strongest
  links in pass 1.
* With every other link removed from its known symbols at the 33 dB budget,
  the weakest link reaches 1.4e-5, so the suppression budget is not what
  limits the receiver. The limit is the decisions. A wrong decision doubles
  that symbol's interference instead of removing it.

The model's reference receiver, with soft cancellation and known channel
parameters, measures pass-3 SERs of 4.9e-2, 0.23, 0.38 and 0.64 (unit section
*Model*), in agreement with the study. The bit-exact composition of the unit
models ends link 0 at 7.1e-2 and never locks links 1 to 3 (run record
*Reference scenario through the units receiver*).

The target stays. The hardware keeps the soft parallel structure, because
none of the alternatives shows a gain that fits the device, the latency and
the 80 MHz closure. A fourth pass was rejected. It would need all 156
multipliers and take the LUTs to about 80 %, and the same SINR tracking gives
it 8.6, 4.8, -2.4 and -9.6 dB (SER 7.1e-3 to 0.60), still far from the
target.

Cancellation with data
----------------------

A soft decision is the derotated matched-filter output scaled so that a
unit symbol gives +/-7, and limited to +/-7. The limit removes the error on
the far side of the hard value but keeps the error towards zero, which is
about half the error power while wrong decisions are rare. A stage
therefore suppresses a link by about its decision SINR plus 3 dB. The
other links are part of that error, so a stage also takes out part of every
weaker link that is symbol-synchronous with the stronger one. A weaker link
half a symbol away loses less. The units measure 7.9 dB for link 0 of the
reference scenario (4.8 dB SINR) and 16.9 dB for the stronger link of
``top_data_links`` (14 dB). At higher SINR the rounding to 4 bits and the
gain that the limit takes off hold the figure lower, 21.4 dB at 20 dB.

Whether a link is acquired and locked follows from these rules:

* The estimator searches the pass-3 input. A detection needs a
  sign-correlator metric of 2,048, that is a correlation of 45 of at most
  64, which the link's sign agreement reaches at about 1 dB SINR. Each of
  the 80 blocks that follow needs 512 (a correlation of 23), about -6 dB.
* A demodulator block counts as good at 3.0 dB or more and as bad below
  1.0 dB. The demodulator locks after two good blocks in a row and unlocks
  after three bad ones.
* A remodulator is enabled once its link's track has had four updates from
  locked measurements of pass 1 or pass 2.
* A stage remodulates a data symbol from the decision of its own pass only
  when that decision carries ``locked``. The decision of an unlocked pass
  counts as zero. Known symbols (pilots, and every symbol in pilot-only mode)
  are remodulated whatever the lock.

The lock travels with the decisions. A demodulator releases a slot with the
lock state that it has after the next slot's pilot block, so every decision
of a slot carries the same ``locked`` bit, and the remodulator stores the
decision or zero when the record arrives. Whether a symbol is cancelled
therefore depends on its tag alone. A change of lock between two slots takes
effect at the sample index where the first data symbol of the later slot
(position 32) enters the pulse window, 32 samples before its pulse peak.
The pilot block is longer than the 16-symbol window, so no answer mixes data
decisions of two slots. A request never sees the lock as a level, so the
stage output stays aligned with the composite and equal to the model at
every delay.

In the reference scenario this gives the following. The SINR after stage 1
is that of a link once link 0 is removed at 7.8 dB (4.8 dB plus 3 dB) and
the other links are not removed at all.

.. list-table::
   :header-rows: 1

   * - Link
     - Pass-1 SINR (dB)
     - SINR after stage 1 (dB)
     - Acquired
     - Locked in pass 1, 2, 3
   * - 0
     - 4.8
     - 
     - yes, on the composite
     - yes, yes, yes
   * - 1
     - -6.3
     - 0.1
     - yes, once link 0 is cancelled
     - no, no, no
   * - 2
     - -13.0
     - -8.4
     - no
     - no
   * - 3
     - -19.2
     - -14.8
     - no
     - no

Link 0 is the only link above the lock rule in pass 1. Its pass-2 and
pass-3 inputs carry no stage output of another link, because none of them
is ever enabled, so it locks in every pass. Link 1 reaches the detection
threshold only after link 0 is cancelled and is then acquired, but its
blocks stay far below 3.0 dB. Its track therefore never gets a measurement
and its remodulators are never enabled. Links 2 and 3 stay below
detection. The whole RTL does this (run record *Cancellation with
data on the whole RTL*). Link 0 is acquired 4.29 ms into the run and
locks in passes 1, 2 and 3 from 4.67, 4.73 and 4.80 ms. Link 1 is acquired
at 9.18 ms, never locks, and loses its track after 64 slots without a
measurement. Links 2 and 3 are never acquired. LOCK_STATUS, read every
millisecond, is 0x00010007 from 5.2 ms on and 0x00030007 while link 1 is
acquired. The SER and suppression measured on the RTL's decisions and
remodulated links equal the model's, 7.2e-2 for link 0 in every pass and
7.9 dB at both stages.

The top-level data case ``top_data_links`` has links 1 and 3 at 0 and
-14 dB, half a symbol apart. Link 1 locks in every pass, and a stage
suppresses it by about 17 dB. Link 3 is acquired once link 1 is cancelled,
and it locks in passes 2 and 3. Its pass-2 SINR is close to 3 dB, so its
pass-2 lock comes and goes. Link 1 is remodulated from its data decisions
at both stages. Link 3 never locks in pass 1, so stage 1 remodulates only its
pilots, and stage 2 takes its data decisions only in slots where its pass-2
lock holds. In the same case with the links a whole number
of symbols apart (60.0 and 35.0 us, no noise), the unit models did not
acquire link 3 within 115 frames.

Acquisition
===========

Each estimator searches for its own link on the link's pass-3 input only. A
remodulator of a link that is not tracked is disabled, so until some link is
tracked the pass-3 input is the composite delayed by D1 + D2. Once the
stronger links are tracked and cancelled it is the cleanest signal in which
to find a weaker one, and in the reference scenario the links are found one
after the other, strongest first.

The procedure for one link is:

1. Detection. The estimator correlates the link's regular and frame-start
   sequences over windows of 2,048 samples (one slot). A frequency offset of
   25 kHz turns the phase by only 0.08 turn over a 3.2 us pilot block, so
   detection needs no frequency search. Eight more blocks place the pilot
   peak to the nearest sample, and from then on the taps of each block
   follow a drifting peak by whole samples.
2. Coarse frequency. The phase between the two halves of each block's
   correlation gives an estimate that is unambiguous over +/-25 kHz. It is
   averaged over at least 16 blocks before the alias is chosen. Block-to-block
   phase alone resolves only +/-9.77 kHz, because the blocks are 51.2 us
   apart, and a single block is not enough. At the strongest link's pass-1
   SINR of 4.8 dB its Cramer-Rao bound is 12.4 kHz, and 43 % of single-block
   estimates would choose the wrong 19.53 kHz alias. The estimator averages
   64 blocks and corrects the estimate for the fractional timing of the peak,
   because a peak half a sample off biases the half-block phase of some
   sequences by up to 16 kHz.
3. Fine frequency and frame phase. Eight further blocks give the
   block-to-block estimate, and the coarse estimate chooses its alias. The
   frame-start sequence passes during the averaging because S is at most 12,
   which gives the frame phase. The peak positions of the two halves of the
   64 blocks give the delay rate.
4. Start. One ``assist`` record with ``acquired`` set goes to all three
   demodulators, for a slot far enough ahead that the pass-1 demodulator can
   still start on it at the D1 + D2 cap. The assist and the track start are
   placed with the delay rate, and the track starts with it as its period. The remodulators of the link are
   enabled once the track has had a few updates.

The times are derived in the unit section *Estimator*. At the system level
they add up as follows for the nominal delays.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Pass-3 input behind the composite (D1 + D2)
     - 0.13 ms
   * - Detection and 80 blocks of timing, frequency and frame phase
     - 4.25 ms
   * - Assist ahead of the first demodulated slot
     - 0.43 ms
   * - Four track updates before the remodulators are enabled
     - 0.20 ms
   * - Total for one link, before the demodulator's own pull-in
     - 5.01 ms

A link that is covered by stronger ones is found only after those are
cancelled, so the four links of the reference scenario take about four times
as long, about 20 ms plus four demodulator pull-in times. A search window
without the pilot peak and every rejected block add to this. The measured
acquisitions of the six acquisition scenarios (+/-25 kHz and near +/-9.77 and
+/-19.5 kHz, at 4.8 dB) are recorded in the unit sections *Estimator* and
*DSP unit verification*.

Clocks and resets
=================

The reset sources, the order of release, ctrl's view of each domain reset,
the dsp hold and the clock-loss detection and recovery are given in *Clock
and reset plan*, sections Resets and Clock loss.

Reset of one domain alone
-------------------------

What every domain sees when one domain is reset alone is given in *Clock and
reset plan*, section Reset of one domain alone.

Clock crossings
===============

Every crossing, its method, its bound and its worst routed delay are given in
*Clock and reset plan*, section Clock crossings, with the crossing check that
applies the bounds after place and route.

Resources
=========

The table gives the estimates that the plan started from. The figures of
the built image are in the next subsection. The design is neither padded nor
cut to match the estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 8 14 10 12 12 12

   * - Unit
     - Count
     - LUTs each
     - EBRs each
     - Multipliers each
     - LUTs
     - EBRs, multipliers
   * - Front end
     - 1
     - 1,500
     - 0
     - 4
     - 1,500
     - 0, 4
   * - Link demodulator
     - 12
     - 1,800
     - 2
     - 6
     - 21,600
     - 24, 72
   * - Remodulator
     - 8
     - 1,600
     - 1
     - 4
     - 12,800
     - 8, 32
   * - Estimator
     - 4
     - 1,500
     - 2
     - 2
     - 6,000
     - 8, 8
   * - Residual subtractor
     - 2
     - 1,200
     - 16
     - 0
     - 2,400
     - 32, 0
   * - Deframer
     - 4
     - 800
     - 4
     - 0
     - 3,200
     - 16, 0
   * - Ethernet MAC
     - 1
     - 2,500
     - 8
     - 0
     - 2,500
     - 8, 0
   * - Host interface with snapshot
     - 1
     - 1,500
     - 16
     - 0
     - 1,500
     - 16, 0
   * - Crossings, resets, I/O logic
     - 
     - 
     - 
     - 
     - 1,500
     - 0, 0
   * - Total
     - 
     - 
     - 
     - 
     - 53,000
     - 112, 116
   * - Device
     - 
     - 
     - 
     - 
     - 83,640
     - 208, 156
   * - Use
     - 
     - 
     - 
     - 
     - 63 %
     - 54 %, 74 %

The EBR counts follow from the memories. A subtractor delay line is 8,192 x
36 bits, 16 blocks configured as 2K x 9. The snapshot is 8,192 x 32 bits, 16
blocks configured as 8K x 2. The two halves of a deframer's frame buffer need
two blocks at 2K x 9, so its 4 EBRs are an allowance. Small crossing FIFOs use
distributed RAM. The snapshot as built keeps 12 bits of I and of Q, 8,192 x
24 bits in 12 blocks, where the estimate counts 32 bits in 16.

Release 1.0 image
-----------------

The release 1.0 image (commit 8cce64d, grade 8) fits the device. Routed on
seed 1 of the release run, it uses 64,875 of 83,640 logic cells (77.6 %),
61,046 flip-flops (73.0 %), 204 of 208 EBRs and 136 of 156 multipliers (run
record *Release 1.0 run*). Synthesis gave 31,652 LUT4, 13,332 CCU2C, 648
TRELLIS_DPR16X4 and the same flip-flops, EBRs and multipliers. Logic cells
are nextpnr's TRELLIS_COMB cells, so they count carry cells, the packer's
feed-in and feed-out cells and the cells of distributed RAM. They are set
beside the estimate in LUTs.

The table splits the routed cells of seed 1 by unit with
``flow/unit_resources.py build/pnr/grade8_seed1/placement.csv``. A cell goes
to the unit whose instance path begins its name. Yosys names a flattened
cell after a net that it connects, so a cell at a unit boundary can be
counted with its neighbour. Two groups carry no unit in their names:

* 2,668 carry cells that the packer adds at the ends of chains
* 586 logic cells and 387 flip-flops named after top-level nets, most of
  them host logic that drives irq_n, mdc and phy_reset_n, which are counted
  with the clock unit's 18 and 14 in the crossings row

The Total and Device rows give whole-image figures, not figures each.

.. list-table::
   :header-rows: 1
   :widths: 25 6 9 11 11 8 8 10 12

   * - Unit
     - Count
     - LUTs each, estimate
     - Logic cells each
     - Flip-flops each
     - EBRs each, estimate
     - EBRs each
     - Multipliers each, estimate
     - Multipliers each
   * - Front end (capture, correction, sample FIFO)
     - 1
     - 1,500
     - 922
     - 651
     - 0
     - 0
     - 4
     - 4
   * - Link demodulator
     - 12
     - 1,800
     - 2,594 to 2,672
     - 2,071 to 2,253
     - 2
     - 7
     - 6
     - 8 (7 in pass 3)
   * - Remodulator
     - 8
     - 1,600
     - 1,146 to 1,157
     - 1,996 to 2,013
     - 1
     - 6
     - 4
     - 4
   * - Estimator
     - 4
     - 1,500
     - 3,317 to 3,361
     - 2,495 to 2,528
     - 2
     - 5
     - 2
     - 2
   * - Residual subtractor
     - 2
     - 1,200
     - 623 to 626
     - 1,206 to 1,234
     - 16
     - 16
     - 0
     - 0
   * - Deframer
     - 4
     - 800
     - 342 to 393
     - 263 to 277
     - 4
     - 2
     - 0
     - 0
   * - Ethernet MAC with descriptor path
     - 1
     - 2,500
     - 1,611
     - 1,580
     - 8
     - 0
     - 0
     - 0
   * - Host interface with snapshot
     - 1
     - 1,500
     - 2,178
     - 2,665
     - 16
     - 12
     - 0
     - 0
   * - Crossings, resets, I/O logic (clock unit and cells named after top-level nets)
     - 
     - 1,500
     - 604
     - 401
     - 0
     - 0
     - 0
     - 0
   * - Carry cells added by the packer
     - 
     - 
     - 2,668
     - 0
     - 
     - 0
     - 
     - 0
   * - Total
     - 
     - 53,000
     - 64,875
     - 61,046
     - 112
     - 204
     - 116
     - 136
   * - Device
     - 
     - 83,640
     - 83,640
     - 83,640
     - 208
     - 208
     - 156
     - 156

Against the estimates:

* The demodulators take 31,613 logic cells against 21,600 LUTs, and the
  estimators 13,363 against 6,000. Both were cut down in five area rounds
  and are still the two units furthest over their estimates (run record
  *Whole-image packing baseline on grade 8*).
* The remodulators, the subtractors, the deframers, the MAC and the front
  end are below their estimates in logic cells.
* The image uses 204 EBRs against 112 estimated. The demodulators, the
  remodulators and the estimators hold their buffers and tables in block
  RAM, and the subtractors use the 16 each that the plan gave them. The
  deframers need 2 each, the MAC none, and the snapshot 12.
* The multipliers come to 136 against 116, because a demodulator uses 8 (7 in
  pass 3) against 6.

Floorplan and closure
=====================

The hard-block floorplan, the unit anchors, the use of the EBR and multiplier
rows, the closure that depends on them and the plan for grade 7 are given in
*Floorplan*.

Grade 7 timing
==============

The grade 7 image is built from the same RTL as the grade 8 image, with the
same sample and symbol rates, latency limits, pins and unit counts. Release
1.0 placed and routed on grade 7 reaches 75.83 to 77.48 MHz on dsp and 120.86
to 137.97 MHz on eth_tx over seeds 1 to 4 (run record *Grade 7 baseline of
release 1.0*). Every clock must reach its frequency on the committed seed and
on one other, and every changed unit must reach its clock plus a third out of
context on grade 7 (9.375 ns or 107 MHz for dsp units, 6.0 ns or 167 MHz for
eth_tx units).

We close the gap with registers that are retimed or duplicated inside the
existing schedules. No loop delay, decision latency or stream contract
changes, so both loops keep their lag of three jobs and their gains. Two
rules move, and the model and the harnesses move with them: a demodulator
needs its assist record one cycle earlier, and its loops hold while a block
is below the good threshold (see Loops below). Each change keeps the RTL
bit-exact with the model.

A review of the first version of this plan found seven medium and seven low
faults, none high (design review, rows 20 to 33). The plan below settles
them with figures from the four routed grade 7 reports and the loop script
(run record *Grade 7 plan against the routed reports*), and the rows name
what still needs a build or a run. Every change is built, and the figures of the
out-of-context runs are in the table of section Out of context below.

Planned changes
---------------

The arrivals are the worst endpoint arrival of the four grade 7 seeds in the
baseline run record. They leave out the setup time of the endpoint, which on
grade 7 is zero on the flip-flop DI, M and CE inputs, 0.36 ns on LSR, and
0.13 to 0.30 ns on the EBR write enable, clock enable, address and data
inputs (Trellis timing data, speed grade 7). The Fmax that nextpnr reports
includes it. So 13.19 ns is exactly 1/75.83 MHz because its endpoint is an M
input, and the eth_tx figure of 8.27 ns (1/120.86 MHz) is an arrival of
7.92 ns plus 0.36 ns on LSR.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Path
     - Change
     - Arrival (ns)
     - Expected
   * - Block engine, shared adder chain into ``weight_re`` and
       ``weight_im``
     - The signed quotient at the top of the shared adder chain is
       registered beside the chain (18 bits), and the weights load from
       that register one cycle later, one cycle more per division
     - 13.19
     - The path leaves the chain's top field on every seed. Seeds 1, 2 and
       4 enter the chain at the scale term from ``normal_log`` (6.27 to
       7.29 ns) and seed 3 from the division through ``quotient_final``.
       The chain output arrives at 9.83 to 10.34 ns (10.34 on seed 2, the
       worst), and the rest, a select and a net of 2.64 to 2.90 ns across
       39 to 48 tiles, becomes a path of about 0.46 + 0.7 + 0.21 + 2.90 =
       4.3 ns
   * - Track adder (``instant``, ``nco_fine``) of every demodulator
     - One copy of the strobe and index registers per pass 1 link in the
       correction and per residual in each subtractor (the copies of commit
       4f51105)
     - 13.15
     - 0.6 to 2.1 ns measured on grade 8, times 1.14 for grade 7 routing,
       0.7 to 2.4 ns
   * - Track adder, assist select
     - The assist index compare is made one cycle ahead and registered, so
       the adder select comes from a flip-flop
     - 13.15
     - The 16-bit equality (three LUT levels of about 0.25 ns and two local
       nets of about 0.5 ns on grade 7), about 1.75 ns. With the copies the
       path is expected at 9.0 to 10.7 ns
   * - Subtractor, link index match into ``pair_q`` and ``pair_i``
     - ``aligned`` is formed from the link input registers in the cycle
       after they load and registered, because they hold for two cycles
     - 12.04
     - Out of context (seed 2) ``aligned`` arrives at 5.03 ns of 8.33, so
       the pair path keeps 8.33 - 5.03 + 0.46 = 3.76 ns, a gain of 4.6 ns
   * - Estimator event logic into ``frame_slot``, ``mode`` and the ``good``
       counter behind ``record_enable``
     - ``track_event`` and ``lost`` are registered at the end of the
       selection pipeline and applied one cycle later
     - 12.60
     - The last net into ``frame_slot`` is 2.00 ns (seed 2) and the fan-out
       net of ``lost`` 1.67 ns out of context (seed 4). From a flip-flop the
       path is about 0.46 + 1.7 + 0.5 + 2.0 = 4.7 ns, see Estimator events
       below
   * - Loop error path, ``error_input`` through the normaliser into the
       error store
     - The shifted error is registered before the 12-bit limit, 25 bits,
       see Loops below
     - 11.39
     - Half the path less one clock-to-output, about 5 ns
   * - eth_tx, ``start_send`` into ``header_shift``
     - ``start_send`` becomes a register, and the MAC transmit core is
       placed in its own region (*Floorplan*, section Grade 7)
     - 7.92 (8.27 with setup, of 8.0)
     - From the register the decode is one net, 0.46 + 3.29 + 0.36 = 4.11 ns
       on the 55-tile net of seed 3. A net inside the 31 x 27 tile region
       spans at most 56 tiles (about 3.9 ns at 0.069 ns per tile), so the
       path stays below about 4.7 ns

The earlier plan registered ``quotient_final`` instead. That would have cut
only seed 3, because on the other seeds the path does not pass the
division, and it is dropped. The per-link copies and the registered send
start were measured on grade 8 (run record *Grade 8 margin: local strobe
and index copies, registered send start*). The registered send start alone
lowered eth_tx on every grade 8 seed, because the pointer path took its
place, so it is built only with the region. The next eth_tx path, the
descriptor pointers and ``arp_start`` into the sequencer (7.55 ns, seed 2),
crosses from the descriptor FIFO at about (43,2) to the sequencer at (101,5).
The region ends at x = 90, so its last net is at least 11 tiles (about
0.8 ns) shorter, and the path is expected near 6.8 ns.

Paths left as they are, with their worst grade 7 arrival plus setup and the
margin this leaves of 12.5 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival and setup (ns)
     - Margin
   * - Descriptor arbiter in dsp (``order``, DI)
     - 11.07
     - 11.4 %
   * - Remodulator symbol buffer write (EBR write enable)
     - 11.01 + 0.13
     - 10.9 %
   * - Estimator registers ahead of ``acquired``, from the logic behind
       ``full_c`` (seed 2)
     - 11.83
     - 5.4 %
   * - Demodulator multiplier products and ``assist_near`` (M)
     - 10.78
     - 13.8 %
   * - Correction (``balanced_q``, LSR on seed 1)
     - 10.40 + 0.36
     - 13.9 %
   * - Sample FIFO read (``read_now``, CE)
     - 10.49
     - 16.1 %

The estimator path is the first of these to get a register if a routed seed
shows it as the worst path. It has not been traced beyond its endpoints, and
if its register moves the search by one sample, the model changes with it.

Estimator events
----------------

The path group named after ``frame_slot``, ``acquired``, ``mode`` and
``record_enable`` ends at the registers that the estimator's event logic
writes, not at the sequencer. On seed 2 the latest endpoints are
``frame_slot`` (12.60 ns), the ``good`` counter (11.96 ns) and the search
state (11.83 ns). ``track_event`` is formed combinationally from the 16-bit
comparison of the pass 2 index ``index_e`` with ``event_index``, the mode and
``busy``, and ``lost`` from the miss counter and the measurement selection.
Both fan out to about a hundred enables. The sequencer's condition flags
only steer its program counter, so the registered flags and second delay
slot of the first plan would not have touched this path and are dropped.
The program assembler and its branch rule stay as they are.

* ``track_event`` and ``lost`` become flip-flops at the end of the selection
  pipeline, together with the selection results that the event uses (the
  measurement use, the chosen pass and the SNR class). They are formed from
  the same terms in the same cycle as now. All are cleared by the dsp reset.
* A track step is then decided four cycles after its pass 2 sample instead
  of three. Every register written on the event (``frame_slot``, ``slot``,
  ``mode``, ``good``, ``miss``, the chosen measurement and the program
  launch) is written one cycle later and all in the same cycle, so no
  conditional write mixes an old and a new decision.
* No other launch can meet the registered event, because block decisions
  and the search run only in modes below WAIT and the event needs WAIT or
  TRACK. The next pass 2 strobe, two cycles after the event was formed,
  already sees ``busy`` from the launch, so an event is never taken twice.
* Records leave on samples of their timeline, so the model does not change.
  The stage 1 record of a track step is now due 508 cycles after the
  program's launch. The slack that this leaves is given in the unit section
  Estimator, Parameter records.

If the flip-flops' own fan-out nets exceed about 2 ns in a routed seed, each
gets a second copy, one for the track state and the launch and one for the
search and block state.

Loops
-----

The error store of job k is read by job k + 3 in its cycle 2. Three jobs
take at least 18 cycles, so the read falls in cycle 20 of the writing job or
later. Today the phase error is stored in cycle 18 and the timing error in
cycle 19, and a value stored in cycle c can be read from cycle c + 1 on. With
the normaliser register both stores move one cycle later.

* Carrier loop. The phase error is stored in cycle 19 and read in cycle 20
  with three jobs of six cycles, with no cycle to spare. The lag stays three
  jobs and the gains stay 8192 and 8 (``E_p * 2^13`` and ``E_p * 2^3``).
* Timing loop. The timing error is stored in cycle 20, so its read moves to
  cycle 3, and the period update and the instant step move to cycle 4. The
  instant is next used at the strobe of cycle 5, which decides a job start
  in cycle 6, the earliest that ``gap`` allows, and the updated value is
  visible there. No other use of the instant falls in cycles 3 to 5. The lag
  stays three jobs and the gains stay 256 and 1/2.
* The step in cycle 4 is an act cycle, so an acquiring record loaded in the
  strobe of cycle 3 must drop it. The timing correction is gated by
  ``acquire`` in that cycle, where the carrier correction keeps its gate by
  ``acquired_last`` in cycle 3.
* The stored errors are written as zero (valid bit low) while the latest
  block of the track is below the good threshold of 3.0 dB. This holds both
  loops on a link that is not locked, so that the detector gain of a running
  loop stays within the range below. The NCO frequency and the period keep
  their last values meanwhile.

The hold and the cycle moves change the demodulator model and its
development harness, and the collide case with three jobs of six cycles in
a row must show the reads of cycles 20 and 21.

``make -C tb/dev/demod loops`` (``loop_design.py --spread 20``) gives the
figures and fails when a rule is missed. We keep 65 degrees of phase margin
and 25 dB of gain margin over the nominal range g = 0.71 to 2, and ask 40
degrees and 15 dB over the range that 20 dB of level spread gives, g = 0.21
to 3.70. The low end is a link at the good threshold whose pilot amplitude
is overstated by the worst cross-correlation. There the carrier loop has
4.4 dB of closed-loop peaking and still settles, and 40 degrees leaves a
little room under that corner. 15 dB of gain margin still allows a detector
gain 5.6 times the highest expected.
A gain normalisation cannot keep g within 0.71 to 2, because the spread
comes from the measured pilot amplitude itself. Even an exact
normalisation of ``|C|`` would leave g between 0.29 and 1.85, a ratio of 6.3
against 2.8 in the nominal range.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 12 12

   * - Loop, lag, gains
     - g
     - Bn (kHz)
     - Damping
     - Phase margin
     - Gain margin
   * - carrier, 3, 8192 and 8
     - 0.71 / 2.0
     - 32.7 / 77.8
     - 0.75 / 1.26
     - 65.6 / 76.1
     - 34.1 / 25.1
   * - carrier, 3, 8192 and 8
     - 0.21 / 3.70
     - 16.4 / 145.2
     - 0.40 / 1.71
     - 42.8 / 76.0
     - 44.8 / 19.8
   * - timing, 3, 256 and 1/2
     - 0.71 / 2.0
     - 18.3 / 43.9
     - 0.82 / 1.37
     - 69.5 / 79.5
     - 38.6 / 29.6
   * - timing, 3, 256 and 1/2
     - 0.21 / 3.70
     - 8.8 / 80.3
     - 0.44 / 1.87
     - 46.5 / 80.4
     - 49.3 / 24.2

Both loops meet both rules, the carrier loop with 2.8 degrees and 4.8 dB to
spare at the ends of the spread. The lag 4 rows of the first plan (8192 and
8, which missed 25 dB at g = 2, and 6144 and 4) are no longer candidates.

The level spread, the Doppler range and a link below lock are checked as
follows.

* At 20 dB of level spread a locked link (block SNR of 3 dB or more) sees its
  decision-directed detector slope fall to 0.427 of the noiseless one. Its
  pilot amplitude, which scales the error, can be off by the pilot
  cross-correlation (24 of 64) times the other links' amplitudes. That is up
  to 0.46 in pass 1 (at most half the link's power in three interferers) and
  0.36 in passes 2 and 3 (three links 20 dB stronger, each suppressed by
  30 dB). The effective g then spans 0.21 to 3.70.
* A link below the good threshold has no such bound. At 20 dB of spread the
  weakest link's pass 1 pilot amplitude can be off by 11.25 times its own,
  which gives g = 0.025, where the carrier loop would keep 15.7 degrees of
  phase margin (damping 0.14). The hold above stops the loops there.
* A constant offset up to +/-25 kHz is loaded into the NCO frequency by the
  assist record, and a type 2 loop tracks it with no steady error. What the
  loop must pull in is the error of that record. The limit is the step after
  which the carrier error stays within 45 degrees, where the decision-directed
  detector slips.

.. list-table::
   :header-rows: 1

   * - g
     - Largest step pulled in
     - Peak error for 0.5 kHz
     - Peak error for 25 kHz
   * - 0.21
     - 6.2 kHz
     - 3.5 degrees
     - slips
   * - 0.71
     - 15.2 kHz
     - 1.4 degrees
     - slips
   * - 2.0
     - 35.4 kHz
     - 0.6 degrees
     - 30.6 degrees
   * - 3.70
     - 60.0 kHz
     - 0.3 degrees
     - 17.5 degrees

The estimator sends a demodulator one start assist per track and no
re-centring assist (*Estimator*, Known issues), and a restart clears the
loop errors, so the only step a loop meets is the error of that record. Its
frequency comes from the eight FINE blocks, whose block-to-block
differences telescope, so the error is that of two single-block phases
over eight slots. With a block phase error of 1/sqrt(64 Es/N0) radians this
is 40 Hz rms at 4.8 dB and 69 Hz at 0 dB. A Doppler rate of 2 kHz/s, the
largest in the scenarios, adds 1.3 Hz over the 12.5 slots from the middle
of the FINE blocks to slot 88. The estimator harness requires every assist
within 500 Hz, and its acquisition cases give 1.7 to 55.4 Hz. That is 12
times below the 6.2 kHz limit at g = 0.21. A wrong alias (19.53 kHz off,
about one acquisition in 500 at 4.8 dB) is beyond any loop. The track is
then lost and searched again, as now.

A held loop keeps its frequency, so when a link comes back above the good
threshold its step is the Doppler change over the hold. At 2 kHz/s it
reaches the 6.2 kHz limit after about 3.1 s. A demodulator that slips then
stays unlocked until its track is lost, because no re-centring assist is
sent.

Buffers and latency
-------------------

No change moves the subtractor's delay-line read from stage 24, the
request from cycle 2 or the output from cycle 31, so ``REMOD_LATENCY``
stays 24 cycles, the delay clamp stays 8,180 samples and the 8,192-sample
aligned buffer keeps its depth. Were a register added in front of the read,
each two cycles would write one more sample between a write and its read and
lower the clamp by one sample. The remodulator condition
``L <= D - 32 < L + 4N`` keeps L = 2,320 and N = 2,048, because the
demodulator's decision latency of 4,650 cycles does not change. The block
engine uses 165 of its 172 cycles (163 now), and neither loop lag enters the
release lag of 576 jobs.

Assist and parameter records keep the following slack.

.. list-table::
   :header-rows: 1

   * - Record
     - Needed
     - Slack
   * - Acquisition assist at a pass 1 demodulator, D1 + D2 at the cap
     - arrival two cycles before the strobe of its index
     - 1,424 samples less the two cycles by which the RTL sends late, about
       2,846 cycles
   * - Stop assist
     - the same
     - about 8,400 samples or more, because it names ``tau`` + 17,408
       samples and leaves about 768 samples after ``tau`` on the pass 2
       input, which is D1 (at most 8,180) behind the pass 1 input
   * - Block 79 program, to the armed assist
     - 503 cycles from launch
     - 258 cycles (245 used, unit section Estimator, Implementation)
   * - Track step, to the stage 1 record
     - 508 cycles from launch
     - unit section Estimator, Parameter records
   * - Stage 2 record, D2 at its lowest of 2,352 samples
     - written before it is sent, D2 - 1,792 samples after the step
     - unit section Estimator, Parameter records

The stage 1 record does not depend on D1, because it is sent on the pass 2
timeline 256 samples after the step that writes it. The assist slack is
far above one cycle, so the demodulator needs no ready flag. The new assist
rule reads as follows: an assist record must arrive at least two cycles
before the strobe of the sample whose index it names. A record that arrives
in the cycle just before that strobe replaces the pending one and clears the
registered compare, so it does not act at that sample.

The registered send start is loaded one cycle ahead from the same terms, so
it equals the old decode in every cycle and adds no latency. A register at
the descriptor arbiter, if one is added later, would add one dsp cycle
(12.5 ns). Even that and an eth_tx cycle together (20.5 ns) would take the bound
from 488.2 to 488.22 us, and the 11.8 us margin under 500 us is barely used,
so D1 + D2 stays capped at 15,600 samples. The variation bound of 36.8 us is
unchanged, because the added registers are constant delays.

Out of context
--------------

Each changed unit was timed alone on grade 7 over seeds 1 to 4 before it
went into the image. The baseline is the grade 7 column of the run record
*Grade 7 baseline of release 1.0*, and the built figures come from the unit
run records (*Demodulator on grade 7*, *Grade 7 MAC transmit core*, *DCO
DELAYF ahead of the capture clock buffer*) and the unit notes. Every seed that finished meets
its target.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Unit (target)
     - Baseline, seeds 1 to 4 (MHz)
     - Built, seeds 1 to 4 (MHz)
     - Worst path of the built unit
   * - Demodulator (9.375 ns)
     - 109.47, 106.92, 108.44, 108.85
     - 113.82, 114.06, 114.51, 112.42
     - ``z`` through the negated decision terms into ``error_input``, 8.73
       to 8.90 ns, a path no planned register touches, so the plan's 8.2 ns
       does not hold. The track adder arrives at 7.36 to 7.89 ns and the
       weights at 2.65 to 3.80 ns. Seed 3 first missed at 9.57 ns on the
       saturation of ``z_i``, whose constants yosys had put on the set and
       reset of its flip-flops, and met once the limit was formed from the
       sign
   * - Correction, in the front end (9.375 ns)
     - 117.12, 119.33, 107.67, 114.80
     - 109.41, 114.67, 110.23, 110.42
     - The IQ balance products through the saturation into ``balanced_q``,
       9.06 to 9.14 ns, not the copies. The front-end timing block has one
       copy, not four
   * - Residual subtractor (9.375 ns)
     - 113.61, 120.03, 114.97, 115.33
     - 130.36, 128.60, 132.86, no result
     - ``all_i`` and ``all_q`` into a link 3 output register, 7.53 to 7.78
       ns, a carry across a chain junction that nextpnr times. ``pair_q``
       arrives at 6.33 ns on seed 2, not the 3.8 ns the plan expected. On
       seed 4 the static placer did not converge and was stopped
   * - Estimator (9.375 ns)
     - 112.65, 118.25, 113.06, 109.83
     - 115.82, 116.33, 118.11, 117.33
     - The arctangent ROM port through the CORDIC adder into ``z`` (8.52 to
       8.63 ns) or the timing-sum read into ``accumulator`` (8.47 to 8.60
       ns). The compare reaches ``track_event`` at 4.55 to 5.41 ns and every
       fan-out net of the event flip-flops is below 1.81 ns, so no copies
       were added
   * - MAC transmit core (6.0 ns)
     - 152.81, 155.47, 166.42, 161.06
     - 207.2, 207.1, 198.0, 202.3
     - ``position`` or ``frame_end`` through the ``last_byte`` compare into
       the sequencer, 4.83 to 4.94 ns, and the sequencer state through
       ``pop`` back into it, 5.05 ns

The descriptor path meets 167 MHz out of context with a large margin (269.18
MHz at worst) and only moves.

Resets and the hold
-------------------

The ADC clock-loss hold is the dsp and capture reset, so every new dsp
register sees the same reset as its neighbours. The rule for each is as
follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Reset
   * - Strobe and index copies
     - dsp
     - as the shared registers they replace, strobe cleared
   * - Chain register of the signed quotient
     - dsp
     - none, like the weights, because it is read only in the cycle after
       a division step and a reset stops the engine
   * - Normaliser register
     - dsp
     - none, because a reset clears the job pipeline (``at``) and the valid
       bits of the error store, so it is never stored after a reset
   * - Registered assist compare
     - dsp
     - cleared by the reset and by every arriving record, and used only with
       ``assist_pending``, which the reset clears
   * - ``aligned``
     - dsp
     - cleared by the reset, so that no pair is formed from stale inputs
   * - ``track_event``, ``lost``
     - dsp
     - cleared by the reset, so that no step starts in the first cycle
       after it
   * - ``start_send``
     - eth_tx
     - cleared by the eth_tx reset, so that no send starts in the first
       cycle after it

A division in flight when the ADC clock is lost is dropped with the rest of
the engine run, as now, and the link restarts from its pilots.

Resources
---------

No change uses an EBR or a multiplier, so the image stays at 204 of 208 EBRs
and 136 of 156 multipliers. The flip-flops are estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Change
     - Flip-flops
   * - Strobe and index copies (measured on grade 8)
     - 204
   * - Registers that Yosys stops sharing between the estimators with the
       copies (measured on grade 8)
     - about 190
   * - Chain register of the signed quotient, 18 per demodulator
     - 216
   * - Registered assist compare, 1 per demodulator
     - 12
   * - Normaliser register, 25 bits per demodulator (the shifted error before
       the limit, shared by the phase and timing errors as ``error_input``
       is)
     - 300
   * - Subtractor ``aligned`` flags (4 per subtractor) and estimator event
       registers (6 per estimator, 8 with the duplicates)
     - 32 to 40
   * - Registered send start
     - 1
   * - Total
     - about 960

That takes the image from 61,046 to about 62,010 flip-flops (74.1 % of
83,640). The built image has 62,467 (74.7 %) and 65,664 logic cells (run
record *Release 2.0: the grade 7 and grade 8 images from one commit*),
457 more flip-flops than estimated. The registered assist compare takes 17
per demodulator, not 1, which accounts for about 200 of them; the rest was
not traced. The logic cells change little, because most registers fill free
flip-flops of slices that already hold their logic.

Doppler-rate tracking
=====================

The estimators estimate each link's Doppler rate and send it in the ``rate``
field of every parameter record, and the remodulators' oscillators add it to
their frequency on every request. The sample and symbol rates, the latency
limits, the pins, the unit counts and the 30 dB and 1e-3 targets stay as
they are, and the image is closed again on grade 7 and grade 8 from the same
sources. The demodulators keep their second accumulator input at zero. This
section is the plan, written before any RTL change. Its loop figures come
from ``make -C model/studies rate-loops`` at commit 25f9a74, which writes
``model/studies/rate_loops.txt``, and its timing baselines from the
out-of-context runs at commit f60e9b0 (run record *Doppler-rate tracking
plan*).

Rate range and format
---------------------

The ``rate`` field keeps its format, 32-bit signed in 2^-24 phase units per
sample per sample, so 1 LSB is 40e6^2 / 2^56 = 0.0222 Hz/s.

* The specification's rate range is +/-5,000 Hz/s. The project's own
  scenarios reach 3,000 Hz/s (``ci_clean``, ``ci_units``, ``top_ci``) and
  the pilot-only scenarios 2,000 Hz/s, and we keep two thirds more for
  links that the scenarios do not cover.
* The estimator clamps its rate to +/-(2^19 - 1) LSB (+/-11,642 Hz/s). A
  rate step from zero to the range limit overshoots to 1.31 times the limit
  in the low class (6,550 Hz/s), so the clamp is never reached by a link
  within range. The field carries the clamped value sign-extended from 20
  bits.
* The resolution is far below the loop's own rate noise (93 to 312 Hz/s
  rms, table below), so no fraction of the rate is lost in the field.

The Doppler range stays +/-25 kHz. The track's frequency keeps its clamp of
+/-(2^23 - 1) phase units per sample (+/-78.1 kHz), so a ramp that carries
a link to the edge of the range is tracked as anywhere else inside it.

Track with a rate state
-----------------------

The track gains a third state. With the frequency held as F = f 2^13 (13
fraction bits, so that one slot of rate adds an exact integer) and the rate R
in the record's LSB, the track's phase t samples after its reference is
theta + f t + R t^2 / 2^25. Over one slot of N = 2,048 + d samples (d the
change of the integer timing, -1 to 1) the step predicts

* theta' = theta + (F >> 2) + (R >> 3) + d (F >> 13)
* F' = F + R, clamped to +/-(2^23 - 1) 2^13
* R' = R

where every shift is arithmetic. The rate term of d, R (4,096 d + 1) /
2^25, is left out, because it is at most 2^19 x 4,097 / 2^25 = 64 phase
units (5.4e-6 degrees, design review row 39). A
measurement with phase error e (the error of today's rule, with the offset
correction taken from F' >> 19) then updates

* theta += e >> p
* F += e >> (q - 2), a left shift by one where q = 1
* R += e >> (s - 2), clamped to +/-(2^19 - 1)

The per-slot gains are 2^-p on phase, 2^-q on the per-slot advance F / 4
and 2^-s on R / 4, the change of that advance per slot. Whenever the
prediction or an update leaves F at its clamp, R is set to zero, so that a
link far beyond the range cannot wind the rate up. The restart from a measurement (the first one, or the fourth
outlier in a row) sets theta, the timing and the gain as now and keeps F and
R, because it follows a step of phase, timing or gain and not of Doppler.

We considered a fit over the acquisition blocks instead of, or as well as,
the loop. The second differences of the block phases are free of the
19.53 kHz alias (a 5,000 Hz/s rate turns the phase by only 1.3e-5 turn per
slot squared), but a quadratic fit over the 72 COARSE and FINE blocks, with a
block phase error of 1 / sqrt(64 Es/N0) = 0.072 rad at 4.8 dB, has a rate
error of 0.072 x sqrt(180 / (72 x 5,183 x 5,180)) / (pi (51.2 us)^2) =
2,660 Hz/s rms. That is half the range, so a track starts with R = 0 and the
loop alone estimates the rate.

Gains per class
---------------

The loop updates once per slot and applies the correction of slot T before
slot T + 1 is predicted, so it has no delay beyond the prediction itself.
The study chose, for each SNR class, the power-of-two shifts with the lowest
worst-case record error over the four ripples of the pilot-only scenarios
(2 to 5 degrees and 0.2 to 0.5 dB at 1.1 to 2.9 ms) at the class's SNR (16,
12 and 10 dB), among loops with 25 degrees of phase margin and 6 dB of gain
margin whose transients at the range limit stay below a quarter of the
22.5 degree outlier gate. The detector is the CORDIC angle, whose gain is
exactly one, so the margins need not cover a spread of detector gain. The
gain loop is unchanged.

.. list-table::
   :header-rows: 1

   * - Class
     - Phase (p)
     - Frequency (q)
     - Rate (s)
     - Gain
     - Phase margin
     - Gain margin
   * - high, 14 dB or more
     - 2^-1
     - 2^-1 (F += e << 1, as today)
     - 2^-14 (R += e >> 12)
     - 2^-1
     - 29.8 degrees
     - 8.5 dB
   * - middle, 11 to 14 dB
     - 2^-1
     - 2^-2 (F += e, as today)
     - 2^-14 (R += e >> 12)
     - 2^-2
     - 41.4 degrees
     - 10.1 dB
   * - low, below 11 dB
     - 2^-1 (today 2^-2)
     - 2^-8 (F += e >> 6, today 2^-5)
     - 2^-14 (R += e >> 12)
     - 2^-2
     - 74.6 degrees
     - 12.0 dB

Only the low class moves. In the high and middle classes the loops are
already wide enough that a ramp costs almost nothing, and the rate state
only removes the last of it. Noise-free, with the study's figures:

.. list-table::
   :header-rows: 1

   * - Class
     - Lag at 3,000 Hz/s, stage 1 / stage 2, today
     - Same with the rate state
     - Step from no rate to 5,000 Hz/s, peak
     - Reversal +5,000 to -5,000 Hz/s, peak
     - Settling to 0.1 degree after the reversal
   * - high
     - 0.0028 / 0.0057 degrees
     - 0.0014 / 0.0027 degrees
     - 0.012 degrees
     - 0.017 degrees
     - at once
   * - middle
     - 0.0057 / 0.0113 degrees
     - 0.0013 / 0.0026 degrees
     - 0.021 degrees
     - 0.033 degrees
     - at once
   * - low
     - 0.068 / 0.091 degrees
     - 0
     - 0.55 degrees
     - 1.10 degrees
     - 754 slots (39 ms)

The lag of a type 2 loop under a constant ramp is a / 2^-q with
a = 2 pi rho T^2, 4.94e-5 rad per slot squared at rho = 3,000 Hz/s and
3.29e-5 at 2,000 Hz/s. At 2,000 Hz/s it reaches 1.9 degrees only at the
frequency gain of 2^-10 of the earlier narrow loops, and at 3,000 Hz/s it is
0.09 degrees in today's low class. The records' noise and the ripple, not
the ramp, are what the wide gains of today pay for. The record noise for
measurement noise alone (phase and gain each 1 / sqrt(64 Es/N0) per block)
is as follows.

.. list-table::
   :header-rows: 1

   * - SNR, class
     - Phase, stage 1 / stage 2
     - Gain
     - Gain and phase, today
     - Gain and phase, planned
     - Frequency
     - Rate
   * - 4.8 dB, low
     - 4.20 / 4.16 %
     - 2.72 %
     - 4.36 / 4.14 %
     - 5.00 / 4.97 %
     - 1.0 Hz
     - 312 Hz/s
   * - 10 dB, low
     - 2.31 / 2.29 %
     - 1.49 %
     - 2.40 / 2.28 %
     - 2.75 / 2.73 %
     - 0.6 Hz
     - 171 Hz/s
   * - 12 dB, middle
     - 2.84 / 2.12 %
     - 1.19 %
     - 3.08 / 2.43 %
     - 3.08 / 2.43 %
     - 29.4 Hz
     - 140 Hz/s
   * - 16 dB, high
     - 2.34 / 1.53 %
     - 1.14 %
     - 2.61 / 1.91 %
     - 2.61 / 1.91 %
     - 39.0 Hz
     - 93 Hz/s

With the scenario ripple added, the worst of the four links at the class
SNR is 2.98 % (high), 4.03 % (middle) and 4.55 % (low, 6.82 % today).

Allowance and the 33 dB aim
---------------------------

The 1.4 % allowance is not reachable with these gains. At 10 dB the gain
loop of 2^-2 alone leaves 3.95 % x sqrt(1/7) = 1.49 %, which is over the
allowance before any phase error. At 16 dB it leaves 1.98 % x sqrt(1/3) =
1.14 %, so the phase may take sqrt(1.4^2 - 1.14^2) = 0.81 % (0.46 degrees),
against 2.34 % at stage 1.

The rate state does make narrow loops possible. The quietest stable set
that meets the transient rule (phase 2^-4, frequency 2^-10, rate 2^-15, gain
2^-6) gives 0.94 % at 10 dB and 0.47 % at 16 dB for noise alone, within the
allowance, where the same frequency gain without a rate state would lag
4.94e-5 x 1,024 rad = 2.9 degrees at 3,000 Hz/s. Against the scenario ripple
it leaves 6.5 % on the worst link, which is 23.7 dB of suppression and below
the specification's 30 dB. We keep the specification's 30 dB in the
scenario ahead of the allowance, so the narrow set is not adopted. The
allowance stays missed at 10 dB and at 16 dB. For today's gains the loop
noise table of the estimator note already gives 2.61 / 1.91 % at 16 dB,
although the known issues below name only 10 dB.

For link 3 at stage 1 in ``pilot_only`` the linear model gives phase noise
2.53 %, gain noise 1.06 %, gain ripple 1.73 % and phase ripple 0.12 % at its
13.0 dB in the middle class, 3.25 % together or 29.8 dB, and 29.0 dB with the
other terms of the record (phase slope 40.5 dB, pulse span and rounding
39.8 dB, timing 46.7 dB, 2.15e-4 together). 33 dB needs gain and phase
below sqrt(5.0e-4 - 2.15e-4) = 1.69 %. The middle class does not change, so
the plan does not reach the 33 dB aim for link 3, and link 2 is in the same
position. The model measures 30.71 dB today, 1.7 dB better than the linear
figure, because link 3's measurements are in the high class in about a
third of the slots and its ripple is not a pure sine. The gain ripple is
now the largest term, and it is the gain loop, not the rate, that a further
change would have to address.

Record extrapolation
--------------------

A record carries the track at its ``index``. With k = ``index`` less the
track reference (the pilot of the measured slot), k = -1,024 for stage 2 and
k = 1,024 + d for stage 1:

.. list-table::
   :header-rows: 1

   * - Field
     - Stage 2 (k = -1,024)
     - Stage 1 (k = 1,024 + d)
   * - ``phase``
     - theta - (F >> 3) + (R >> 5), modulo 2^32
     - theta + (F >> 3) + (R >> 5) + d (F >> 13), modulo 2^32
   * - ``freq``
     - (F - (R >> 1)) >> 13, sign-extended from 24 bits
     - (F + (R >> 1)) >> 13, sign-extended from 24 bits
   * - ``rate``
     - R, sign-extended from 20 bits
     - R, sign-extended from 20 bits

F >> 3 is 1,024 f with the fraction of f, R >> 5 is R 1,024^2 / 2^25, and
R >> 1 is the frequency change over 1,024 samples in F units. No term can
overflow, because F stays within 2^36 and R within 2^19 in magnitude, and the
phase wraps by definition. The
largest offset that the estimator extrapolates is 1,025 samples. The
acquisition assist extrapolates 17,408 samples, with R = 0 at that point,
so its rule does not change.

The remodulator's oscillator adds ``freq_acc[55:24]`` and then ``rate`` on
each request, so after j requests its phase is phase + j freq + sum of
floor(i R / 2^24), which differs from the record's continuous form by less
than j + 32 phase units. Over a record of 2,048 samples the rounding of F to
the 32-bit field adds up to 2,048 more. When the track makes no correction
the next record's phase must therefore agree with the running accumulator
at its index within 4,160 phase units (3.5e-4 degrees), and its
``freq`` with ``freq_acc[55:24]`` within 2 LSB. Without the rate term a
3,000 Hz/s ramp moves the accumulator away from the track by
135,107 / 8 = 16,888 phase units per record (1.4e-3 degrees) and by 16 LSB
of frequency.

Limits and mode changes
-----------------------

* Range edge. A ramp that reaches +/-25 kHz is tracked on, up to the
  clamp of F at 78.1 kHz, where R is set to zero. The remodulator's 56-bit
  accumulator cannot overflow within a record, because R k over the
  2^15 samples of a record's validity is below 2^34 against the 2^55 of the
  accumulator, and its 32-bit frequency wraps only at +/-20 MHz.
* Acquisition under a ramp. The coarse mean is the frequency at the middle
  of the COARSE blocks (block 39.5) and the fine estimate that at block 75,
  35.5 slots (1.82 ms) later. A 3,000 Hz/s ramp moves them apart by 5.5 Hz
  and the range limit by 9.1 Hz, against the alias margin of 9.77 kHz and a
  coarse error of about 1.75 kHz rms at 4.8 dB. The alias test still
  holds, and it is relative to the coarse mean, so a ramp across an alias
  boundary (9.77 or 19.53 kHz) during acquisition does not change it. The
  start frequency lags the frequency of block 79 by 4 slots of ramp, 1.0 Hz
  at the range limit, and the track then meets the rate step of the table
  above.
* Restart from a measurement. F and R are kept (see above).
* Track loss, or ``enable`` low. The rate goes with the track, and the next
  acquisition starts with R = 0, because the rate of a lost track cannot be
  checked against anything and the loop pulls a new one in (26 ms to 0.1
  degree in the low class, at once in the others).
* Demodulator loop hold (design review row 22). The demodulators do not get
  the rate, see below.
* dsp reset and the ADC clock-loss hold. Both are the dsp reset. The
  estimator returns to IDLE and re-acquires the link from its pilots, and
  the track start loads F and R = 0 before either is used, so nothing of the
  old track is re-used. The register file keeps its contents through the
  reset, as now, and is never read for the track before that load. A
  remodulator has no active record after a reset and outputs zero until its
  first record, as now, and its re-alignment stops with the reset.

Demodulators
------------

The assist could carry the rate into each demodulator's second accumulator.
We worked design review row 22, a pass whose blocks fall below the good
threshold while the track holds on another pass, through both choices.

* Not carried. A held loop keeps its frequency, and the link moves away at
  its rate. The step at the end of the hold reaches the 6.2 kHz pull-in
  limit at g = 0.21 after 6.2 kHz / rho, 3.1 s at 2,000 Hz/s, 2.1 s at
  3,000 Hz/s and 1.24 s at the range limit.
* Carried. The held loop follows the track's rate, and only the rate error
  integrates. With the rate noise of the table, 3 sigma is 514 Hz/s at
  10 dB and 279 Hz/s at 16 dB, which reaches 6.2 kHz after 12 s and 22 s.
  But the only assist a demodulator gets is the start, where R = 0, so the
  rate would have to come in a new record once per slot to twelve
  demodulators. The demodulator holds one pending record, so that record
  would need its own pending register and index compare, beside the start
  assist, and ``demod_assist_t``, the demodulator model and the estimator's
  emitters would all change.

We do not carry the rate. A user of the product loses the held pass only
after a hold of more than 1.24 s at the range limit, and then that pass
stays unlocked until the track is lost, as row 22 already records. The
re-centring assist that the estimator does not yet send would restore such
a pass for any cause of drift (clock offset, assist error, rate), and it
would carry the rate when it is built. ``nco_rate`` stays at zero.

Remodulator re-alignment
------------------------

The oscillator re-aligns whenever a request does not follow the one before
it (index not the previous one plus 1), and at an activation whose request
index is not the record's ``index``. It computes, with k = n - ``index`` as
a signed 16-bit value (abs(k) < 2^15 by the activation rule):

* phase = ``phase`` + ``freq`` k + floor(R k^2 / 2^25), modulo 2^32
* ``freq_acc`` = ``freq`` 2^24 + R k, modulo 2^56

The products are formed in fabric by shift and add over the 15 magnitude
bits of k: f abs(k) (47 bits) and R abs(k) (35 bits) in the first 15 cycles, then
(R abs(k)) abs(k) (50 bits) in the next 15, the signs applied at the end, and the
result loaded through the record load of the accumulators two cycles
later. That is 32 cycles, 16 requests, during which the output is zero with
``late_event``, because a stale phase can leave more than the link itself in
the residual. The longest case, k near 2^15 at the rate clamp, moves the
phase by 2^19 x 2^30 / 2^25 = 2^24 phase units (1.4 degrees) through the
rate term, and by 0.36 degrees at 3,000 Hz/s, so the rate term is kept.

A DELAYS step of +/-5,580 samples with links running then costs the
following at each stage.

* The window refill of 60 samples with ``late_event``, as now, with the
  first 16 answers zero while the oscillator re-aligns.
* After a step back, the active record is extrapolated until the next one
  becomes active, up to 5,580 + 2,048 = 7,628 samples (191 us). The track's
  frequency and rate noise then give 1.35 degrees rms (low class, 10 dB),
  2.97 degrees (middle, 12 dB) and 3.14 degrees (high, 16 dB), against
  1.31, 1.21 and 0.88 degrees at k = 0, so cancellation is reduced, not
  lost, for up to 191 us. Today the phase is off by 3.49 cycles at 25 kHz
  over the same span.
* After a step forward, the queued records are already due, and each is
  activated at k other than 0 and re-aligned, 16 requests each.

The estimator and the demodulators of passes 2 and 3 see the same index
jump on their inputs, and what they do with it is not changed by this plan.
The top-level run with a DELAYS step measures the whole effect.

Cost
----

The estimator's work is in its program, and its datapath gains no operand.

* R takes register file word 12, the fractional timing of acquisition,
  which is free once the track has started. The track temporary AMP4 (the
  gain over four) gives up that word and is recomputed in the two outlier
  compares, 6 cycles.
* The program adds about 18 words before the CORDIC wait (the rate terms
  of the prediction, F' and its clamp, F >> 13 kept for d), which run while
  the CORDIC does and add no time, and about 46 after it (AMP4, the rate
  update and its clamp, the F update, the rate terms and two frequencies of
  the records, the ``rate`` load). The track step then writes its stage 1
  record about 497 cycles after its launch, against 508, leaving about 11
  cycles (57 today), or about 5 samples of index moved earlier by a
  restart (28 today).
* The track start adds F = f << 13 and R = 0, about 5 words, so block 79
  arms its assist after about 412 cycles of 503 (91 cycles to spare, 96
  today). The other block programs do not change, and the acquisition
  assist keeps its 1,424 samples at the D1 + D2 cap and the stage 2 record
  its 330 samples at D2 = 2,352 (design review row 24).
* The program grows from 640 to about 710 words, within the 992 below the
  arctangent table, so the ROM keeps its two EBRs.
* A ``rate`` load target (the last free code) loads a 20-bit register, and
  the stage 1 record takes it with the record. The stage 2 store gains a
  20-bit rate per entry in distributed RAM (5 TRELLIS_DPR16X4), and the
  ``freq`` register is loaded once for each record, since the two
  frequencies now differ. About 40 logic cells and 60 flip-flops per unit,
  no EBR, no multiplier.

If the harness shows the track step beyond 500 cycles, the CORDIC that
shifts four places per cycle (about 180 cycles for about 60 logic cells) is
the next step, and the model does not change with it.

The remodulator gains the re-alignment: three adders of 47, 35 and 50 bits
with their operand and counter registers, about 150 logic cells and 190
flip-flops per unit, no EBR and no multiplier, because all four multipliers
serve every request. The re-aligned values reach the accumulators through the
record load that they already have, so the request path gains no select.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Planned
     - Device
   * - Logic cells
     - 65,664
     - about 67,020 (4 x 40 + 8 x 150 more)
     - 83,640 (80 %)
   * - Flip-flops
     - 62,467
     - about 64,230
     - 83,640 (77 %)
   * - EBRs
     - 204
     - 204
     - 208
   * - Multipliers
     - 136
     - 136
     - 156

The estimator stays over its fit budget of 2,600 cells (3,560 today, about
3,600 planned) and the remodulator over its 1,250 (1,254 today, about 1,400
planned). The image has room for both.

Timing on grade 7
-----------------

Neither unit gains a path through new logic on its request or program step.
The estimator keeps its operand select and adder, and the program step into
``accumulator`` (12.09 ns in the grade 7 image on seed 3, run record
*Release 2.0 in one run*) has the same cells. The remodulator's new adders
are loaded from registers and load registers. Each unit must reach 9.375 ns
(107 MHz) out of context on grade 7 on seeds 1 to 4 with
``make -C tb/dev/estimator pnr GRADE=7`` and ``make -C tb/dev/remod ooc
GRADE=7 UNITS=remodulator SEEDS="1 2 3 4"``, and the image must meet every
clock on the committed seed and one other on both grades.

.. list-table::
   :header-rows: 1

   * - Unit
     - Baseline at f60e9b0, seeds 1 to 4 (MHz)
     - Worst path of the baseline
     - Target
   * - Estimator
     - 115.82, 116.33, 118.11, 117.33
     - arctangent ROM port through the CORDIC adder into ``z``, or the timing
       sum read into ``accumulator``, 8.47 to 8.63 ns
     - 107 MHz on every seed
   * - Remodulator
     - 123.46, 118.55, 127.86, 122.67
     - ``first`` into the symbol buffer write enable, 8.44 ns (seed 2)
     - 107 MHz on every seed

Changes by unit
---------------

* Estimator RTL and model: F with 13 fraction bits, R in word 12, the
  prediction, update, clamps and records above, the new gains of the low
  class and the rate shift of every class, the ``rate`` load target and the
  rate field of both record paths, R = 0 at the track start. The assembler
  and the ROM table change with the program.
* Remodulator RTL and model: the re-alignment, zero output with
  ``late_event`` while it runs. The oscillator rule at consecutive requests
  does not change.
* Demodulator: no change.
* Records: ``remod_param_t.rate`` carries the track's rate. No record
  changes its width.

Verification of the change
--------------------------

Every harness stays bit-exact, model and RTL record for record. The new
cases and checks are these.

* Estimator development harness and unit testbench: constant ramps at
  +/-3,000 Hz/s and +/-5,000 Hz/s, a rate step from 0 to 5,000 Hz/s and a
  reversal from +5,000 to -5,000 Hz/s in tracking, a ramp through 0 Hz, a
  ramp that ends at +25 kHz and one at -25 kHz, acquisition at 3,000 Hz/s
  near both alias boundaries (9.77 and 19.5 kHz) and at both band edges,
  a fade with a lost track and a second acquisition under a ramp, a restart
  by four outliers under a ramp, and the D1 = D2 = 2,352 case of row 24
  with the longest track step. Each checks the record noise against the new
  loop noise, the rate of the records against the channel within 3 times
  the rate noise of its class, and the stage 1 record within 508 cycles of
  its launch.
* Remodulator harness: a noise-free 3,000 Hz/s ramp of records, where every
  new record must agree with the model's running accumulator at its index
  within 4,160 phase units and 2 LSB of frequency; the re-alignment after
  request index jumps of +5,580, -5,580, +1 and -1 samples and of the
  largest k, each answer equal to the model and the phase after the
  re-alignment within 2^12 phase units of phase + freq k + R k^2 / 2^25
  computed in double precision.
* Each new check is seen to fail once: the estimator harness with the rate
  term left out of the record extrapolation (scratch copy of the model), and
  the remodulator harness with the rate term left out of the re-alignment.
* Top level: a run with four links at 5,000 Hz/s of mixed signs in
  pilot-only mode, and a run that steps DELAYS by +5,580 and then -5,580
  samples with links running, with the late answers and the suppression in
  the windows after each step.
* Before and after figures: the pilot-only scenario per interferer and per
  stage, the new four-link case at the rate limit, the estimator's gain and
  phase error at 10 and 16 dB, the six acquisition runs, ``top_data_links``,
  ``reference``, ``latency_queue`` and ``latency_cap_four``.

Built against the plan
----------------------

The plan was reviewed before any RTL change (design review rows 34 to 40,
run record *Doppler-rate tracking plan review*), and the model and RTL were
built with the review's changes. The unit notes give the built design in
full (unit sections Estimator and Remodulator).

* Estimator. The ``freq`` load takes accumulator bits 37 to 13 and the
  first multiplier input bits 36 to 19, so F >> 13 and F >> 19 cost no
  shift words, and the normal update forms its timing, period and moved
  phase after the CORDIC wait, off the restart's path (row 36). The record
  frequency saturates at +/-(2^23 - 1) instead of wrapping to the opposite
  band edge (row 38). The frequency clamp tests the whole part F >> 13, so
  F keeps its 13 fraction bits at the positive limit.
* Rate settling (row 37). The rate gain of 2^-14 is small against the
  frequency gains of the high and middle classes, so R follows a rate step
  with a time constant of about 2^(14 - q) slots. After a 5,000 Hz/s step
  R comes within 3 times its noise after 1.21 s in the high class, 0.52 s
  in the middle class and 22 ms in the low class. The phase settles as the
  tables above give.
* Remodulator. The offset k is taken at the request that loads the
  re-aligned values, 16 requests after the start (row 34). The active record
  is never changed, and the accumulators load from load registers that an
  activation or the re-alignment fills, so a second jump within one record
  starts from the record (row 35). An activation at the record's own index
  ends a running re-alignment. The starting request and the next 15 answer
  zero with ``late_event``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f60e9b0)
     - Planned
     - Built
     - Limit
   * - Estimator program words
     - 745
     - about 710 (from 640)
     - 842
     - 992
   * - Track step to the stage 1 record, normal update
     - 309 to 313 cycles
     - about 497 (from 451)
     - 357 to 368 cycles
     - 508
   * - Track step to the stage 1 record, restart
     - 290 to 296 cycles
     -
     - 266 to 273 cycles
     - 316 (a 96-sample step)
   * - Block 79 to the armed assist
     - 245 cycles
     - about 412 (from 407)
     - 249 to 253 cycles
     - 503
   * - Estimator logic cells and flip-flops
     - 3,560 and 2,610
     - about 3,600 and 2,670
     - 3,622 and 2,670
     -
   * - Remodulator logic cells and flip-flops
     - 1,254 and 2,251
     - about 1,400 and 2,440 (row 40: 1,550 to 1,650 cells)
     - 1,624 and 2,517
     -
   * - Estimator out of context, grade 7, seeds 1 to 4
     - 115.82, 116.33, 118.11, 117.33 MHz
     -
     - 120.26, 119.20, 115.04, 121.74 MHz
     - 107 MHz
   * - Remodulator out of context, grade 7, seeds 1 to 4
     - 123.46, 118.55, 127.86, 122.67 MHz
     -
     - 120.63, 117.48, 119.93, 125.63 MHz
     - 107 MHz

The built figures are from commits 3485320 (estimator) and 459d956
(remodulator), with the commands of section Timing on grade 7.

Verification
============

The C++ model is bit-exact with the RTL and includes the channel: four framed
links with delay, Doppler and gain drift, noise, and the composite ADC lane
format. It reports SER per link and per pass, suppression per stage and per
interferer, the latency of every frame, and the expected datagrams.

* Each unit has its own testbench against the model, written from its unit
  section by someone other than its designer.
* The top-level testbench drives the ADC pins at 240 Mb/s with drifting
  clocks, the oscillator, an SPI master and an RGMII PHY model. It checks the
  datagrams and the internal taps against the model.
* Each domain reset is tested alone, in mid-traffic, and with an access in
  the first cycle after the reset ends. The clock-loss tests cover a DCO stop
  and return, a 0.5 us DCO gap with a phase jump, and a host reset of
  capture and of dsp with the DCO running.
* Every finding of the design review names the test or run that covers it.

CI lints the RTL, runs the model tests and the top-level testbench on short
frames with stalls, errors, resets and drifting clocks, synthesizes the whole
design with Yosys and packs it with nextpnr. It plants at least three faults
from a committed table into copies of the design, the constraints and the
flow settings, and fails unless a check catches each.

A release runs, from a clean checkout and outside CI:

* full-length Verilator runs that show the stated rates
* nextpnr on the committed seed and three others, every clock met, hold
  included, on the committed seed and at least one other, with all four
  reported and no allow-fail or allow-unconstrained option
* the crossing check on the routed design
* line coverage of at least 90 % by the top-level testbench
* the testbench's smoke test on the synthesized netlist
* a short four-state run in Icarus with no unknown control output after reset
* the bitstream pack

The reference-scenario SER study and the pilot-only suppression study run in
the model. Their figures and those of every place and route that decided
something are kept with a short record of the run.

So far the unit development harnesses, the independent unit testbenches,
the CI run of the top-level testbench, the model tests and the
receiver-structure study have run, as their sections record (*DSP unit
verification* and *System verification* for the independent ones). The
release checks are one make target (unit section *Release checks*). Of them,
the place and route on four seeds with the crossing check and the bitstream
pack have run, as the place and route run records show, and the others have
not run on the current RTL.

Known issues
============

Targets missed:

* The specification's 30 dB of suppression per stage with pilot-only data is
  met only once every link is tracked: in its pilot-only scenario the stages
  reach 30.71 to 39.09 dB from 21 ms of a 48-frame run, measured on the taps
  of the whole RTL and equal to the model's figures, and before that no
  stage meets it, because the links are acquired one after another about
  5 ms apart. Links 2 and 3 miss the 33 dB design figure at stage 1 and link
  3 at stage 2 (section Suppression budget). The noiseless top-level
  four-link case without ripple gives 38.6 to 41.7 dB.
* The reference-scenario SER target of 1e-3 after pass 3 is missed by every
  link. The arithmetic is in the section Reference scenario, and the model
  measures 4.9e-2 to 0.69 depending on the receiver.
* The estimator's gain and phase error meets the 1.4 % allowance at 16 dB
  measurement Es/N0 but not at 10 dB and below.
* The whole image fits the device (64,753 of 83,640 logic cells, 204 of
  208 EBRs, 136 of 156 multipliers) and meets every clock on grade 8 on the
  committed seed and on seeds 2, 3 and 4, but with less than the margin of
  a third that the units get out of context: dsp 84.49 to 91.01 MHz against
  80 (run record *Grade 8 with the snapshot, the MDIO master and the dsp
  hold legs*). The closure needs the
  hard-block floorplan: without it, timing-driven placement left router1
  unfinished, and placement without timing drive reached 58.35 MHz on dsp
  (run record *Grade 8 routing with router1*).

Failing checks:

* The independent unit and system testbenches keep their failing checks in.
  They are listed with their causes in the unit sections *DSP unit
  verification* and *System verification* (remodulator, estimator, host,
  deframer, MAC transmit and top level).

Parts not built:

* Doppler-rate tracking. The rate field is carried and is zero.
* The grade 7 image. Release 1.0 on grade 7 misses dsp on every seed and
  eth_tx on two (section Grade 7 timing).

Unit sections
=============

The sections that follow are the units' own specifications, in the order of
the datapath, followed by the model, the receiver-structure study, the
independent verification of the units and the system, and the release
checks.

.. include:: units/frontend.rst

.. include:: units/demodulator.rst

.. include:: units/remodulator.rst

.. include:: units/subtractor.rst

.. The estimator section refers to its own Verification subsection by title,
   which other sections of this document share. The explicit target below
   sends that reference to the start of the estimator section.

.. _verification:

.. include:: units/estimator.rst

.. include:: units/deframer.rst

.. include:: units/mac.rst

.. include:: units/host.rst

.. include:: units/top.rst

.. include:: units/model.rst

.. include:: units/studies.rst

.. include:: units/verification_dsp.rst

System verification
===================

The system verification section is to come.

.. include:: units/release.rst
