Model
=====

The C++ model is the reference for every testbench. It generates the four
framed links and the composite ADC signal, runs the receiver on it, measures
symbol error rate, suppression and latency against the known transmit side,
and writes the datagrams that the RTL must send. The unit models of the
demodulator, remodulator, subtractor and estimator are bit-exact with their
RTL and are described in their own unit sections. This section covers the
framework around them: records, framing, deframer, datagrams, channel,
receiver composition, measurements and the command-line tools.

Everything is in namespace ``fsic``, built with ``g++ -O2 -std=c++17`` into
``build/model/``.

.. list-table:: Build targets
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``make -C model``
     - ``libfsic.a`` with the unit models, the three tools and the test
       runner in ``build/model/``, built in parallel
   * - ``make -C model test``
     - runs ``fsic_model_tests``, which prints one line per test and
       ``N passed, N failed`` as its last line, and exits non-zero on any
       failure
   * - ``make -C model UNITS=0``
     - the same without the unit models, in ``build/model/framework/``. This
       is also what a checkout without all four unit models builds.

Records
-------

``fsic/records.hpp`` mirrors every record of the RTL package with the same
field names. Each field is held in the smallest C++ integer that fits it, and
signed fields hold the sign-extended value. The sizes of the package are
repeated as ``constexpr`` constants (``kSlotSymbols``, ``kRemodLatency`` and
so on). ``pack()`` turns a record into the hexadecimal string of its packed
SystemVerilog struct, with the first field in the most significant bits, so a
testbench can load a vector file with ``$readmemh``.

.. list-table:: Packed widths
   :header-rows: 1
   :widths: 40 20 40

   * - C++ record
     - Bits
     - RTL type
   * - ``SampleRecord``
     - 53
     - ``sample_stream_t``
   * - ``SymbolRecord``
     - 33
     - ``symbol_stream_t``
   * - ``DemodMeas``
     - 158
     - ``demod_meas_t``
   * - ``DemodAssist``
     - 126
     - ``demod_assist_t``
   * - ``RemodParam``
     - 194
     - ``remod_param_t``
   * - ``RemodRequest``
     - 17
     - ``remod_request_t``
   * - ``FrameDescriptor``
     - 54
     - ``frame_descriptor_t``

Framing
-------

``fsic/frame.hpp`` builds the 120 x S bytes of a frame (header, payload and
CRC-32) and the 512 x S line symbols that carry it. Pilot blocks come from the
generated sequence header, and the scrambler is reloaded with the link's seed
at the first data symbol of each frame. In pilot-only mode the frame content
is all zero, so the header and CRC are zero too and the deframer reports both
a CRC error and a header mismatch for such frames.

The deframer model follows the RTL state machine (hunt, frame, expect):

* A frame starts when the 32 pilot symbols of frame slot 0 arrive with
  consecutive tags, locked, and at least 28 of them match the frame-start
  sequence in both bits.
* While a frame is collected, every record must be locked, its tag must be
  the previous tag plus one, and its ``frame_slot`` must follow. Any break
  drops the frame and counts a sync loss.
* After the last data symbol of slot S - 1 the deframer expects the next
  frame start at once. A missing one counts a sync loss and returns to hunt.
* The status has bit 0 set on a CRC mismatch and bit 1 when the link byte is
  not the deframer's link or the length is not 120 x S - 12. The frame
  counter is taken from the header even when the CRC fails.

Buffer ownership and overflow are not modelled, because the model has no MAC
back-pressure.

Datagrams
---------

``build_datagram()`` returns the Ethernet II frame from the destination MAC
through the FCS. The fields that the frame format leaves open are set as in the
MAC RTL.

.. list-table:: Datagram fields
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - IPv4 identification, flags
     - 0, DF set
   * - TTL, protocol
     - 64, 17
   * - UDP checksum
     - 0
   * - Destination port
     - base + link
   * - Receiver header
     - link, status, payload length (big-endian), frame counter (big-endian)
   * - Default addresses
     - 02:00:00:00:00:01 (source), 02:00:00:00:00:02, 192.168.10.1 to
       192.168.10.2, ports 5000 to 6000 + link

At S = 12 a frame is 1,482 bytes and occupies 1,502 byte times with preamble
and gap. The first receiver-header byte is 50 byte times after the first
preamble byte.

Channel
-------

Each link transmits ``frames`` frames back to back, followed by the
frame-start pilot block of the next frame so that the last data block is
closed. The payload is random from a seeded ``mt19937_64``. The received link
is

.. math::

   s_k(n) = A_k(n)\, e^{j\theta_k(n)} \sum_m a_m\, p\left(\frac{n - \tau_k(n)}{4} - m\right)

with ``p`` the unit-energy root raised cosine of roll-off 0.25, cut at +/-32
symbols (3e-4 of its peak there), and tabulated at 1/1024 symbol with linear
interpolation. The parameters drift as follows.

* The delay is ``delay_us`` plus ``delay_rate_ppm`` times the elapsed time.
* The carrier phase is ``phase_deg`` plus the integral of
  ``doppler_hz + doppler_rate_hz_s * t``, plus a sinusoidal phase drift of
  ``phase_ripple_deg``.
* The amplitude has a sinusoidal drift of ``gain_ripple_db``. Both drifts
  have the period ``ripple_period_ms``.

Unit symbols with a unit-energy pulse give a mean sample power of
2 A\ :sub:`k`\ :sup:`2`. The noise is white complex Gaussian over the full
40 MHz, so Es/N0 = 4 P / sigma\ :sup:`2` for a link of sample power P. The
scenario's ``esn0_db`` applies to the weakest link. All powers are then
scaled so that the composite RMS of each of I and Q is ``back_off_db`` below
ADC full scale (12 dB by default, 514 codes). No code clips in the reference
scenario (``clipped_codes`` in ``channel.txt``). The ADC rounds to the nearest
code and saturates at -2048 and +2047. The noise source is Box-Muller on
``mt19937_64``, so a scenario gives the same codes with every C++ library.

A scenario is refused when the delays differ by more than 100 us, a Doppler
exceeds +/-25 kHz anywhere in the run, the levels spread over more than
20 dB, the strongest link is not at 0 dB, or D1 + D2 exceeds 15,600 samples.

Scenario files
~~~~~~~~~~~~~~

A scenario is a small text file in ``tests/cases/``. Every line is a
``key value`` pair or a ``link N`` line with pairs for that link, and ``#``
starts a comment. An unknown key is an error.

.. list-table:: Scenario keys
   :header-rows: 1
   :widths: 30 15 55

   * - Key
     - Default
     - Meaning
   * - ``seed``
     - 1
     - payload and noise seed
   * - ``slots``, ``frames``
     - 12, 1
     - slots per frame, frames per link
   * - ``esn0_db``, ``noise``
     - 16, 1
     - Es/N0 of the weakest link, noise on or off
   * - ``back_off_db``
     - 12
     - composite RMS per component below full scale
   * - ``pilot_only``
     - 0
     - all data bits zero before scrambling
   * - ``delay1``, ``delay2``
     - 2600, 2600
     - subtractor delays D1 and D2 in samples
   * - ``measure_from_us``
     - 0
     - SER and suppression count from this time on
   * - ``level_db``
     - 0
     - link power relative to the strongest link
   * - ``delay_us``, ``delay_rate_ppm``
     - 0, 0
     - peak of the first symbol after sample 0, and its drift
   * - ``doppler_hz``, ``doppler_rate_hz_s``, ``phase_deg``
     - 0, 0, 0
     - residual carrier at sample 0, its drift, its phase
   * - ``gain_ripple_db``, ``phase_ripple_deg``, ``ripple_period_ms``
     - 0, 0, 1
     - gain drift
   * - ``first_frame_count``
     - 0
     - frame counter of the first frame

.. list-table:: Committed scenarios
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``reference.txt``
     - links at 0, -6, -12 and -18 dB, the weakest at 16 dB Es/N0, delays
       from 4 to 101 us, Doppler from -23.1 to +11.3 kHz, all drifting, 16
       full frames (9.8 ms), measured from 3.5 ms
   * - ``pilot_only.txt``
     - the reference links in pilot-only mode, the same length
   * - ``acq_plus_25k.txt`` and five others
     - one link at 4.8 dB Es/N0 (the strongest link's pass-1 SINR) at
       +/-25 kHz, at +9.70 and -9.85 kHz either side of the 9.77 kHz alias
       boundary, and at +19.45 and -19.60 kHz, eight frames
   * - ``ci_short.txt``
     - the reference levels with two slots per frame, 40 frames (4.1 ms),
       measured from 3 ms, after the estimator has acquired the strongest
       link
   * - ``ci_clean.txt``
     - one link without noise, two slots per frame, 40 frames, measured
       from 3 ms
   * - ``known_answers.txt``
     - generated by ``fsic_vectors --known-answers``: CRC-32 of "123456789",
       64 scrambler bits, a one-slot frame, its 512 line symbols and its
       datagram for each link. The test runner checks that it is current.

ADC lane file
~~~~~~~~~~~~~

``adc_lanes.mem`` is read with ``$readmemb``. It has one line per 240 Mb/s
bit time, six per sample, each with five binary digits: FCO, D3, D2, D1, D0.
D0 carries I[11:6], D1 I[5:0], D2 Q[11:6] and D3 Q[5:0], MSB first, and FCO
is 111000 over the six bit times of every sample. The testbench places the
DCO edges in the middle of each bit time.

Receiver
--------

The receiver runs on a global sample clock in which pass 1 sees composite
sample n at time n, pass 2 at n + D1 and pass 3 at n + D1 + D2. Every symbol
record carries the time at which its demodulator released it. The receivers
below share this interface.

The bit-exact composition connects the unit models as the RTL does.

* Pass-1 demodulators take the composite, subtractor 1 delays it by D1 and
  feeds the pass-2 demodulators, subtractor 2 delays the delayed composite by
  D2 and feeds pass 3. Each link has one estimator, which takes the three
  inputs and measurements of its link and serves its three demodulators and
  two remodulators.
* Every unit model is stepped at the dsp clock, two cycles per sample. Sample
  streams carry their strobe in the first cycle of each pair. The
  demodulators step once per sample, after the estimator's assist records of
  that cycle have been applied. A demodulator's measurement record reaches
  the estimator one per cycle, from the cycle after it was produced.
* The ADC codes pass through a model of the front-end correction (DC
  removal, IQ imbalance correction and gain, at their reset values), with
  the sample number modulo 2\ :sup:`16` as index. The subtractors move only
  with their input, so the composite is followed by zero codes for D1 + D2
  plus 704 symbols. That drains the last frames through the release lag, but
  pass 3 sees too little of it for a closing frame-start block to grow into a
  frame of noise. A testbench must do the same to see the same datagrams.
* Symbol and parameter records are pushed into the remodulators after the
  request of the sample step in which they were produced, so a request sees
  them two to four cycles later than the RTL would.

The reference receivers use the true delay, Doppler and gain of every link
for their matched filters and remodulators, with +/-8 symbol spans. Soft
values are round(7 tanh(y / v)) with v the per-dimension error variance
measured on the pilots, or +/-7 for the hard variant. Remodulators use the
known pilots, and every known symbol in pilot-only mode. Decisions are
released 576 symbols after the symbol, as in the demodulator. They bound what
the units can reach and run the framework without them, but they are not
bit-exact with the RTL and do not acquire.

.. list-table:: Receivers
   :header-rows: 1
   :widths: 28 72

   * - Name
     - Structure
   * - ``units``
     - bit-exact composition of the unit models, the default when they are
       built
   * - ``reference``
     - soft parallel cancellation with known parameters
   * - ``reference-hard``
     - the same with hard decisions
   * - ``reference-successive``
     - soft successive cancellation, strongest link first: each link is
       demodulated on the composite less the stronger links of the same pass
       and the weaker links of the previous pass

Measurements
~~~~~~~~~~~~

* SER counts data symbols of locked records. A record is matched to the
  transmitted symbol with its frame slot and position whose pulse peak lies
  nearest to the record's input time less the 576-symbol release. The same
  match names the transmitted frame of a deframed frame, and it holds for
  frames of one slot, which are shorter than the release (test
  ``reference_receiver_one_slot_frames``).
* Suppression of link k at stage i is the power of the link at the ADC input
  over the power of the difference between it and the stage's remodulated
  link k, over the samples from ``measure_from_us`` on. This is the power of
  the link's remaining component in every residual that is meant to be free
  of it.
* Latency runs from the ADC sample that carries the frame's last symbol (the
  sample at or after its pulse peak) to the first receiver-header byte. The
  frame is complete when the deframer takes its last data symbol. The MAC
  starts 1.5 us later when the port is idle, the allowance of the
  specification's latency budget for the CRC check, the descriptor crossing
  and the MAC start. Datagrams leave in order of completion, ties in link
  order, each occupying its wire byte times. The front end's pipeline is not
  included.
* Frames received and expected count only frames that end after
  ``measure_from_us``, and ``--all-frames`` checks those.

Tools
-----

Every tool prints its usage with ``--help`` and exits with 2 on a bad
argument, 1 on an error and 0 on success. ``fsic_receiver`` exits with 3 when
one of its checks fails.

.. list-table:: Command-line tools
   :header-rows: 1
   :widths: 20 80

   * - Tool
     - Use
   * - ``fsic_channel``
     - ``--scenario FILE --out DIR [--no-lanes]``: composite, lanes,
       transmitted symbols and frames
   * - ``fsic_receiver``
     - ``--scenario FILE [--composite FILE] [--receiver NAME] [--out DIR]``
       with the checks ``--min-suppression DB``, ``--max-ser RATE``,
       ``--max-latency-us US``, ``--max-variation-us US`` and
       ``--all-frames``
   * - ``fsic_vectors``
     - ``--scenario FILE --out DIR [--receiver NAME]``: testbench vectors,
       refused outside a build folder. ``--known-answers FILE`` writes the
       framing known answers.

.. list-table:: Output files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Format, one record per line after a ``#`` or ``//`` header line
   * - ``composite.txt``
     - sample number, I code, Q code (decimal, 12-bit)
   * - ``composite.bin``
     - little-endian int16 pairs I, Q of the same codes, no header
   * - ``adc_lanes.mem``
     - as above
   * - ``tx_symbols.txt``
     - link, symbol number, frame, frame slot, position, I bit, Q bit, peak
       sample
   * - ``tx_frames.txt``
     - link, frame, frame counter, frame bytes in hex
   * - ``frame_ends.txt``
     - link, frame, frame counter, number of the frame's last symbol, and
       the composite sample that carries it (the first at or after its
       peak, as the receiver's latency takes it)
   * - ``channel.txt``
     - per link: power in dBFS, amplitude, pulse peak of a unit symbol (the
       remodulator gain), first peak sample, Doppler
   * - ``results.txt``
     - ``ser PASS LINK SYMBOLS ERRORS``, ``suppression STAGE LINK DB``,
       ``frame LINK COUNT STATUS LATENCY_US``
   * - ``datagrams.txt``, ``expected_datagrams.txt``
     - link, frame counter, status, frame bytes from destination MAC through
       FCS in hex, in port order
   * - ``samples.mem``
     - packed ``sample_stream_t`` per composite sample after the front-end
       correction at its reset values, drain included
   * - ``link<K>_symbols.mem``
     - packed ``symbol_stream_t`` of error-free decisions with one bit error
       in frame 1, so the second descriptor carries a CRC error
   * - ``link<K>_expected.txt``
     - ``descriptor LINK LENGTH FRAME_COUNT STATUS`` and the payload in hex
   * - unit port files
     - with the units receiver, ``fsic_vectors`` also writes the records at
       every unit port (assist, measurement and symbols per demodulator,
       parameters per remodulator, requests, remodulated samples and
       residuals per subtractor) as ``step cycle record`` lines, the record
       packed as above

Results
-------

Every figure below comes from the command given with it, run from the
repository root with the tools in ``build/model/``. The unit figures are
those of the unit models in the checkout at the time, and change with them.
The reference scenario counts about 59,000 data symbols per link from 3.5 ms
on.

.. list-table:: Reference scenario, pass-3 SER
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Receiver
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - ``reference``
     - 5.1e-2
     - 0.23
     - 0.39
     - 0.64
   * - ``reference-hard``
     - 6.0e-2
     - 0.51
     - 0.61
     - 0.67
   * - ``reference-successive``
     - 5.5e-2
     - 0.15
     - 0.20
     - 0.26
   * - ``units``
     - 7.1e-2
     - not locked
     - not acquired
     - not acquired

The command is ``fsic_receiver --scenario tests/cases/reference.txt
--receiver NAME --max-ser 1e-3``, and it fails for every receiver. Pass 1
gives 6.2e-2, 0.53, 0.67 and 0.71 with known parameters. The specification's
1e-3 after pass 3 is missed on every link, by a factor of 50 on the
strongest. This agrees with the analysis in the specification: the stronger
link's decisions are not good enough to uncover the next one, even with
perfect parameters, and successive cancellation only levels off lower. Joint
detection has not been modelled.

In pilot-only mode (``--scenario tests/cases/pilot_only.txt
--min-suppression 30``) the reference receiver suppresses every link by 41.8
to 42.0 dB at both stages, and passes 2 and 3 make no symbol error. The
remaining error is the +/-8 symbol span of its remodulator against the
channel's +/-32, close to the 0.7e-4 (41.5 dB) of the budget. The units fail
the same check.

* Only link 0 is acquired and cancelled. Link 1 is acquired at 5.8 ms of
  composite time, but none of its demodulators locks and its remodulators
  stay disabled. Links 2 and 3 are not acquired in the 9.8 ms.
* Link 0 is cancelled from 3.5 ms on. Over 205 us windows its stage-1
  suppression lies between 10 and 24 dB, with phase errors up to 18 degrees
  and gain errors up to 5 % as the gain drifts.
* From 6.2 ms to 9.4 ms the link-0 remodulators of both stages give zero and
  report late events (131,132 each).
* Over the whole window from 3.5 ms this gives 2.5 dB (stage 1) and 2.7 dB
  (stage 2) on link 0 and 0 dB on the others.

All six acquisition scenarios (``--receiver units``) acquire the link at
2.54 ms of composite time. Their pass-3 SER of 8.4 to 8.8 % is close to the
7.9 to 8.1 % of the reference receiver at 4.8 dB Es/N0, so the right alias
was chosen in every case (a wrong one leaves the carrier 19.5 kHz off).
``ci_clean.txt`` with ``--all-frames --max-latency-us 500
--max-variation-us 40`` passes with both receivers (11 of 11 frames after
3 ms).

The latency of every frame is 189.5 us with the reference receivers and
189.95 to 190.00 us with the units, in every committed scenario, because the
links' frames never complete within one datagram time of each other there.
It is made of D1 + D2 (130 us), the 576-symbol release of pass 3 (57.6 us),
1.5 us to the MAC start and 0.4 us of preamble and headers. Four frames that
complete together add 12.016 us per place in the queue (test
``port_queue``).

Known weaknesses
----------------

* The reference-scenario SER target is not met by any receiver, and the
  pilot-only suppression target is not met by the units, as stated above.
* The units composition has not been compared with an RTL simulation of the
  whole receiver. It pushes symbol and parameter records to the
  remodulators two to four cycles later than the RTL presents them, which
  matters only for a record that arrives at the last moment. The front-end
  correction model matched the RTL over 1.2 million samples in a Verilator
  run outside the repository.
* Deframer buffer ownership, overflow and the eth_tx reset rules are not
  modelled. The front-end pipeline and the capture FIFO are left out of the
  latency.
* The reference receivers do not acquire, so the acquisition scenarios only
  mean something with the units.
* The units take about 2.5 ms to acquire a link, so a short-frame run needs
  about 40 frames of two slots before the first datagram leaves, which sets
  the length of the top-level testbench's scenarios.
