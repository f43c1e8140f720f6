System verification
===================

The system testbenches check the link layer, the host interface and the whole receiver against the
specification and the C++ model, independently of the designers' own development harnesses. Every
testbench is built with Verilator, is self-checking, ends with ``N passed, N failed`` and exits with a
non-zero status when any check fails or when the run ends before its final report.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Command
     - Device under test
   * - Host unit
     - ``make -C tb/unit/host`` (``sim-long`` adds the LED time-outs)
     - ``host_interface``
   * - Deframer unit
     - ``make -C tb/unit/deframer``
     - ``deframer #(2)`` with its buffer
   * - MAC transmit unit
     - ``make -C tb/unit/mac``
     - ``eth_mac_tx`` with ``rgmii_tx`` and the ODDRX1F model
   * - Top level
     - ``make -C tb/top <target>``, targets below
     - ``fusilier_top`` on its pins

Builds go to ``build/unit/<unit>/`` and ``build/top_tb/``. The model library is built into the same
folders with ``make -C model BUILD=...``, so the testbenches never write into another area's build.

Common parts
------------

The SPI master (``tb/top/spi_master.svh``) runs mode 0 at 8 MHz with 5 ns of pad and trace delay on
SCLK, CS_N and MOSI and 5 ns on MISO (``+spi_pad_ns`` sets all four). It changes MOSI on the falling edge, samples MISO on the rising
edge and counts every sampled bit on which MISO changed less than 10 ns before the edge, which is the
master setup time of the timing budget. It checks that MISO stays low through the command, address and
dummy byte of a read and through a whole write.

``tb/top/tb_model.cpp`` gives the testbenches the model through DPI: frames and their line symbols
(``build_frame_data``, ``frame_symbols``), datagrams (``build_datagram``, ``wire_bytes``) and the
front-end correction (``FrontEndCorrection``). ``tb/top/sim_main.cpp`` runs the simulation and prints the
final count.

The testbenches drive and sample the DUT on the falling edge of its clock where the order matters,
because a process resumed after a rising edge in Verilator sees the values that edge has just written.

Top-level testbench
-------------------

The ADC driver reads ``adc_lanes.mem`` of ``fsic_channel`` and drives the positive pins of the DCO, FCO
and four data pairs at 240 Mb/s, with the DCO edge in the middle of every bit. The DCO starts 50 ppm fast
and drifts by -2 ppm/ms, the oscillator starts 25 ppm fast and drifts by +5 ppm/ms, and RXC runs 40 ppm
slow. After the composite, the driver sends zero codes, as the model does.

Index 0 of the RTL must carry composite sample 0, or the datagrams cannot be compared byte for byte.
Before the composite starts, the driver sends marker codes that number its samples. A first run stops
when the sample FIFO delivers its first sample and writes the marker it carries. The second run is
identical up to that sample and starts the composite there.

The expected datagrams are ``datagrams.txt`` of ``fsic_receiver --receiver units`` (the bit-exact
composition of the unit models), regenerated whenever a model source changes. The testbench links only
the model's framework library, so a change of a unit model does not rebuild the simulation. The
testbench captures TXD and TX_CTL on both edges of TXC and checks:

* every datagram is well-formed (preamble, SFD, FCS, IPv4 header checksum, IPv4 and UDP lengths, no
  TX_ER) and equals the expected datagram of the same position byte for byte,
* the datagram of the frame that carries the injected ADC error has its CRC error bit set, and
  CRC_ERRORS counts it,
* gaps between frames on the wire are at least 12 byte times,
* the FIFO codes equal the driven composite, and the corrected composite (``composite`` in
  ``fusilier_top``) equals the model's front-end correction, sample by sample, from the first sample
  after every dsp restart,
* the index restarts at 0 after every dsp restart and is continuous otherwise,
* ID reads back in the first ctrl cycle after reset, SCRATCH reads back six patterns, and the 18
  datapath, front-end, Ethernet and interrupt-mask registers read back as written or at their reset
  values,
* CLOCK_LOSSES is zero, or one after a DCO event.

Internal taps
~~~~~~~~~~~~~

``fsic_receiver --ports`` writes the records at every unit port of the model's run into the case's
``ports/`` folder, one ``step cycle record`` line each, the record being the packed struct in hex. The
testbench hands every record of 28 streams of ``receiver_core`` to ``tb/top/tb_taps.cpp`` through DPI:
the decisions of each link and pass (``decisions``), the remodulated link of each stage at the
subtractor input (``remodulated``) and each link's residual of each stage (``residual``). Each stream is
compared in order with the model's records of the same port, together with the number of composite
samples that had entered the core when the RTL gave the record. The check of each of the seven groups
(three passes, two stages of remodulated links, two stages of residuals) fails when a record differs,
when the RTL gives a record more than 64 samples away from the model's step, when it gives one the
model lacks before the end of the model's run, or when a model record more than 64 samples before the
end of the comparison never came.

The comparison ends for good at the first event that the model does not have: the injected ADC error
eight samples before it reaches the composite, a dsp hold, or a host reset or DCO event that touches the
samples. The Ethernet resets leave it running to the end. The compared span and the reason it ended are
printed with the counts of each group.

``four_links`` also writes every remodulated record with its composite position to
``remodulated_taps.txt``, and ``fsic_receiver --taps`` measures each stage's suppression of each link
from it against the channel's own component of the link, from the case's ``measure_from_us`` to the
link's last symbol, as the model measures its own run. The target fails below 30 dB, and then checks
that the same measurement fails once the stage 1 answer for link 3 is set to zero.

The host writes SLOTS_PER_FRAME, MODE (pilot_only from the case file), DELAYS, the Ethernet registers
and INT_MASK = 0x3F before dsp first leaves reset.

In ``ci`` the ADC data error inverts the data lanes of 16 samples inside the data of the third expected
frame. The datagram on the wire when the host dsp reset lands must be finished and equal the model, and
no datagram may follow it, because the link cannot reacquire before the run ends.

Targets
~~~~~~~

Every target builds what it needs and runs in ``build/top_tb/run/<target>/``. Run times are wall-clock
times on this machine with the other targets running beside them, after a build of about 7 minutes.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - What happens
     - Run time
   * - ``ci``
     - ``top_ci``
     - ADC data error in the third expected frame, host dsp reset during the eighth datagram
     - 153 s
   * - ``capture_reset``
     - ``top_events``
     - host capture reset, held for 9.2 us between datagrams
     - 204 to 219 s
   * - ``dsp_reset``
     - ``top_events``
     - host dsp reset, held for 9.2 us between datagrams
     - 204 to 219 s
   * - ``dco_stop``
     - ``top_events``
     - DCO stopped for 20 us
     - 204 to 219 s
   * - ``dco_gap``
     - ``top_events``
     - DCO stopped for 0.5 us, back with a quarter-bit phase jump
     - 204 to 219 s
   * - ``eth_tx_reset``
     - ``top_ci``
     - host eth_tx reset requested 1 us into the sixth datagram, cleared 5 us later
     - 148 to 157 s
   * - ``eth_rx_reset``
     - ``top_ci``
     - host eth_rx reset with an ARP request during it and one in its first cycle after it
     - 148 to 157 s
   * - ``spi_timing``
     - none
     - register read-back with 20 ns on every SPI line
     - 5 s
   * - ``snapshot_smoke``
     - ``top_ci``
     - the snapshot designer's directed run, not CI: taps 0, 4 and 5 captured with immediate in turn,
       the first and last 128 words of each window compared with what the RTL stream carried
     - 175 s
   * - ``four_links``
     - ``top_four_links``
     - four links in pilot-only mode, all acquired, suppression of each stage from the RTL taps
     - 600 s
   * - ``pilot_only``
     - ``pilot_only``
     - the specification's pilot-only scenario, suppression of each stage from the RTL taps
     - 18 min with its build
   * - ``latency_cap``
     - ``top_latency_cap``
     - one link at D1 + D2 = 15,600, ARP replies aimed at its datagrams, rejected DELAYS writes
     - 258 s
   * - ``latency_queue``
     - ``top_latency_queue``
     - four links whose frames end 0.1 us apart, with ARP replies, so that the queue is full
     - 13 min
   * - ``latency_wide``
     - ``top_latency_wide``
     - as ``latency_queue`` at D1 = D2 = 4,200
     - 13 min
   * - ``latency_cap_four``
     - ``top_latency_cap_four``
     - as ``latency_queue`` at D1 = 8,180 and D2 = 7,420, the full queue at the cap
     - 17 min with its build
   * - ``scenarios``
     -
     - every target above except ``four_links``, ``pilot_only``, ``latency_queue``, ``latency_wide`` and
       ``latency_cap_four``,
       side by side (CI runs ``four_links`` as a check of its own)
     - 230 s
   * - ``evidence``
     - ``top_ci``
     - five runs on bad inputs, each of which must fail, after the two of ``latency_evidence``
     - 252 s without ``latency_evidence``, about 230 s for it
   * - ``coverage``
     -
     - ``scenarios`` and ``four_links`` on the coverage build, merged
     - 19 min with its build

The cases are ours and are turned into lanes and expected datagrams by ``fsic_channel --scenario`` and
``fsic_receiver --scenario ... --receiver units`` in the Makefile. All but ``pilot_only``, the
specification's pilot-only scenario, use no noise, and all but it and the two four-link latency cases
use two slots per frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Links
     - Length
     - Acquired in the model
   * - ``top_ci``
     - link 2 at -14 kHz and +3,000 Hz/s
     - 64 frames, 6.55 ms
     - 4.16 ms of pass 3 input
   * - ``top_events``
     - link 1 at +17.5 kHz and -2,500 Hz/s
     - 112 frames, 11.47 ms
     - 4.19 ms
   * - ``top_four_links``
     - links 0 to 3 at 0, -7, -14 and -20 dB, pilot-only
     - 240 frames, 24.6 ms, measured from 20.5 ms
     - 4.15, 8.95, 13.74 and 18.53 ms
   * - ``pilot_only``
     - links 0 to 3 at 0, -6, -12 and -18 dB, pilot-only, 16 dB Es/N0, Doppler rates, gain and phase ripple
     - 48 frames of 12 slots, 29.5 ms, measured from 21 ms
     - 4.15, 9.10, 14.05 and 19.00 ms
   * - ``top_latency_cap``
     - link 0 at +15.5 kHz and -2,000 Hz/s, D1 = 8,180, D2 = 7,420
     - 84 frames, 8.67 ms
     - 4.21 ms
   * - ``top_latency_queue``
     - links 0 to 3 at 0, -7, -14 and -20 dB, delays 10.0 to 10.3 us, pilot-only
     - 42 frames of 12 slots, 25.8 ms
     - 4.16, 8.97, 13.79 and 18.60 ms
   * - ``top_latency_wide``
     - as ``top_latency_queue``, D1 = D2 = 4,200
     - 42 frames of 12 slots, 25.8 ms
     - 4.16, 8.97, 13.79 and 18.60 ms
   * - ``top_latency_cap_four``
     - as ``top_latency_queue``, D1 = 8,180, D2 = 7,420
     - 42 frames of 12 slots, 25.8 ms
     - 4.16, 8.97, 13.79 and 18.60 ms

The estimator acquires a link within 4.25 ms of pass 3 input, so every case carries at least 1.5 ms of
frames after that. The four-link case needs pilot-only mode, because the unit models acquire a weaker
link only after the stronger ones are cancelled, and with data the cancellation of link 0 stays near
5 dB (``ci_short`` acquires link 0 alone, also at 200 frames). The case therefore checks acquisition,
four deframers and the MAC queue with datagrams of every link, but its datagrams carry the status of
all-zero data (CRC error and header mismatch).

Events
~~~~~~

An event is applied after the fourth datagram, in the gap before the next frame. The host clears
INT_STATUS and reads the counters just before it, and writes nothing after the reset bit is cleared or
the DCO returns. Datagrams that start before the event must equal the model by position. Later
datagrams with status 0 must equal the model's datagram of the same link and frame counter, because the
receiver reacquires at another index than the model did, at least three of them must arrive, and no
frame may be missing between them. The end of every event run reads INT_STATUS, RESET_STATUS (running,
no clock_lost) and the 18 configuration registers, which must be unchanged.

.. list-table::
   :header-rows: 1

   * - Event
     - Further checks
   * - Host capture reset
     - capture reset once, dsp never held, no clock loss or recovery in INT_STATUS, FIFO codes after the
       reset equal the driven composite at one constant shift for 4,000 samples
   * - Host dsp reset
     - dsp reset once, capture never reset, no clock loss or recovery in INT_STATUS
   * - DCO stop, DCO gap
     - loss detected within 10 us, RESET_STATUS.clock_lost and the cause read during the hold, counters
       read during the hold equal to those before, dsp released 100 to 200 us after the DCO returns, held
       once, CLOCK_LOSSES 1, clock_loss and clock_recovered set and ``irq_n`` low
   * - Host eth_tx reset
     - the request lands during a datagram, eth_tx enters reset only after that datagram ends, every
       expected datagram arrives and equals the model, capture and dsp not reset
   * - Host eth_rx reset
     - no reply to the request sent during the reset, a correct reply (addresses, opcode, FCS) to the
       request that starts in the first eth_rx cycle after it, every expected datagram arrives, no other
       domain reset

The RGMII receive driver changes RXD and RX_CTL 2 ns after every RXC edge, as a PHY with the receive
clock delay does.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

At the pins we reach the first cycle after a reset for three domains. ctrl takes the ID read in its first
cycle after ``reset_n``, eth_rx takes an ARP request whose first nibble is sampled in its first cycle
after the host reset, and the first sample after every dsp restart is compared with the model. The
first capture cycle after a capture reset always sees lane bits, and the code check covers what
follows. A descriptor in the first eth_tx cycle cannot be timed from the pins, because the frames of
the link arrive every 102.4 us, so that case is left to the MAC unit testbench.

SPI timing
~~~~~~~~~~

The master samples MISO on its SCLK rise at 8 MHz and needs it stable 10 ns before (setup) and 10 ns
after (hold, assumed). Every MISO change seen at the master must therefore fall 10 to 115 ns after the
master's last SCLK rise. A change that comes more than a whole period late lands early after the next
rise, so the window catches it too. With a delay of d on every line, MISO reaches the master 2d + 40 to
2d + 67 ns after the master's rise, so the read-back holds for d up to 24 ns. ``spi_timing`` uses
d = 20 ns and must pass, and ``evidence`` uses d = 40 ns and must fail. Every run prints the earliest
and latest change it saw (50.1 to 69.7 ns at the default 5 ns, 80.1 to 99.7 ns at 20 ns, 0.1 to
124.7 ns at 40 ns).

Latency
~~~~~~~

Every run with traffic times every datagram at the pins (``tb/top/tb_latency.svh``). A datagram's
latency runs from the moment the ADC driver starts the composite sample that carries its frame's last
symbol to the TXC rise that takes the first nibble of byte 50, the first byte of the receiver header.
``fsic_channel``
writes that sample for every transmitted frame into ``frame_ends.txt``, as the first sample at or after
the peak of the last symbol, which is how the model takes it. The frame of a datagram is named by its
counter when the status is good. Pilot-only frames carry a zero counter, so the frame is then the
model's transmitted frame of the expected datagram paired with it (``datagram_frames.txt`` of
``fsic_receiver``), and a good counter must agree with it. The run fails when:

* a datagram's latency exceeds 500 us (``+latency_limit_us`` sets another limit),
* the latencies of the run spread by more than 40 us,
* a datagram with a good status names no transmitted frame, or no datagram is timed at all.

A datagram that the model pairs with no transmitted frame, or whose error status has damaged its
counter, is listed and left out. Datagrams after the composite that grew from the closing frame-start
block are left out, as in the datagram check. Each run prints the minimum and maximum latency per link.

With ``+latency_arp`` the PHY model sends ARP requests timed to meet datagrams. A first request on the
idle port measures the turnaround from request to reply (0.74 us). After that, every second datagram
of the first link to deliver gets a request aimed so that the reply starts 40, 120, 240 or 400 ns, in
turn, before the datagram would have started. The aim is predicted from that link's datagrams that met
no reply. Every request must get one correct reply, and at least one reply must be followed back to
back (within 20 byte times) by a data datagram. With ``+latency_queue=4`` one reply must be followed by
four, which is the full queue: an ARP reply in progress and three datagrams ahead of the last link's.

With ``+delays_rejected_after=N`` the host reads DELAYS and INT_STATUS after N datagrams, to confirm
that the configured delays were taken without ``config_rejected``. It then writes four values that
break the limits: D1 of 8,181, D2 of 8,181, D1 of 8,180 with D2 of 7,421 (sum 15,601), and both fields
at 16,383. After each write DELAYS must read the configured value and ``config_rejected`` must be set,
and the host clears it. At least three datagrams must follow, and they are compared with the model and
timed like the others, so a changed delay would fail them.

Four links deliver datagrams only in pilot-only mode with the level spread of ``top_four_links``, since
the links are acquired one after another about 4.8 ms apart. For the full queue their frames must also
end within one datagram time (12.02 us) of each other at S = 12. We place them 0.1 us apart. With all
four at the same delay the model acquires three and delivers one link's frames.

The remodulators keep 2,048 decisions, which serves D1 and D2 up to about 10,500 samples each, beyond
the 8,180 that DELAYS accepts (unit section *Remodulator*, Buffer depth). ``latency_cap_four`` runs the
full queue at the cap. With the earlier 512-decision buffer the reach was about 4,400 samples, and the
four-link case at the cap received only link 0.

The model steps and the RTL cycles order a symbol record and a request differently. A request of
model step t sees the symbol records of steps up to t - 1. In the RTL a pass 1 record of step s reaches
the remodulator one sample after step s and a stage 1 request of step t one sample after step t (tap
lags of 1 and 13 samples, less the 12 samples of ``REMOD_LATENCY``), and a record that arrives up to
6 cycles after a request is seen by it. The RTL therefore sees records of steps up to about t + 3 (t + 4
at stage 2, with lags of 16 and 29). The two agree while every decision is first fetched more than a
few samples after it arrives and overwritten more than a few samples after its last fetch. At the edge
of the buffer they did not. With D1 = D2 = 4,400 and 512 words, tag 48,640 of link 0 reached the model
at step 201,380, just after the requests of steps 201,377 to 201,379 had read word 0 for tag 48,128.
The RTL had already written tag 48,640 there, so it answered those requests with the symbol missing,
and the same happened at stage 2 at steps 205,777 to 205,779. With 2,048 words the upper edge lies
beyond every accepted delay. The lower edge, a decision that arrives just as it is first fetched, lies
near D = 2,352 samples and can still be configured. There the RTL can see a decision that the model
reports missing.

``make -C tb/top latency_evidence`` runs the CI case twice more with a bad latency input each, and
``evidence`` runs it first (table below).

Failure evidence
~~~~~~~~~~~~~~~~

``make -C tb/top evidence`` runs the CI case five times with one bad input each and fails unless every
run fails with the named check.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Plusarg
     - Check that fails
   * - Composite starts one sample late
     - ``+adc_start_offset=1``
     - FIFO codes equal the driven composite
   * - Byte 60 of expected datagram 1 inverted
     - ``+corrupt_datagram=1``
     - datagram 1 equals the model
   * - UDP base port written as 6001, the model uses 6000
     - ``+wrong_port``
     - configuration word 16 reads back, and every datagram equals the model
   * - 40 ns on every SPI line
     - ``+spi_pad_ns=40``
     - MISO met the master setup and hold times
   * - Bit 0 of the 1,001st pass 2 decision of link 2 inverted before the comparison
     - ``+tap_corrupt=6``
     - pass 2 decisions of all links equal the model
   * - Latency limit set to 150 us, under the measured 189.8 us (``latency_evidence``)
     - ``+latency_limit_us=150``
     - latency of each datagram within the limit
   * - The frame of expected datagram 1 taken to end 2,000 samples (50 us) early (``latency_evidence``)
     - ``+latency_corrupt=1``
     - latency spread within 40 us

Each of the five runs fails its named check. The first run also fails the remodulated and residual
groups of the internal taps, whose records follow the shifted samples, while its decisions still equal
the model's. The failing lines of the last ``evidence`` run (commit 2a9987b):

.. code-block:: text

   FAIL [6972.00 us] FIFO codes equal the driven composite from index 0 on 12152 of 274603 samples
   FAIL [6972.00 us] datagram 1 (link 2 frame 123) equals the model, first difference at byte 60: 7d, expected 82
   FAIL [250.50 us] configuration word 16 reads 13881771, expected 13881770
   FAIL [400.00 us] MISO met the master setup and hold times (37 bits late, 118 changes outside 10 to 115 ns)
   FAIL [6972.00 us] pass 2 decisions of all links equal the model up to composite sample 274601 (end of run): 20292 records compared, 1 differ, 0 missing, 0 extra, lag 16 to 16 samples

Coverage
~~~~~~~~

``make -C tb/top coverage`` runs every target of ``scenarios`` and ``four_links`` on a build with
``--coverage-line``, merges their files with ``verilator_coverage`` into ``build/top_tb/coverage/top.dat``
and prints line coverage per RTL folder. Where unit testbenches have left ``coverage*.dat`` files under
``build/unit/``, it merges those too and prints a second table.

Unit testbenches
----------------

.. list-table:: Host unit
   :header-rows: 1

   * - Group
     - Checks
   * - Bus
     - ID in the first transfer after ``rst_ctrl``, reset value of every register and counter word, ones
       and zeros written to every register, read-only and not-built registers, nine unmapped addresses,
       auto-increment over seven words both ways, wrap from 0xFFFF, a word cut by CS_N, an unknown command
   * - Configuration
     - rejected SLOTS_PER_FRAME (0, 13) and DELAYS (sum 15,601, D1 of 8,192), the four shadows within
       250 ns of a write, reset values and ``loaded`` low during each domain reset, reload within
       120 ns after it
   * - Counters
     - deframer events per link, misalign and late events of both stages, 300 late pulses at the sample
       rate, lock losses per link and pass, a clear in a burst of increments, saturation from a preset
       value (written into the counter memory), a cleared saturated counter
   * - Interrupt
     - ``irq_n`` against INT_MASK, write-one-to-clear, a set meeting a clear swept over 280 offsets
   * - Clock monitor
     - release order after ``rst_ctrl``, DCO stop (detection 1.00 to 1.15 us, held resets, kept
       registers and counters, cause, interrupt), a 1.5 us gap during the return restarting the 100 us,
       release order after the loss, a 0.5 us gap caught by PLL_ADC and one caught by the FIFO window,
       a loss while the host holds dsp
   * - Host resets
     - dsp reset in a late burst with a FIFO fault during it (no loss), an event in the first dsp cycle
       after it, capture reset with a FIFO fault (no loss), eth_rx, the deferred eth_tx reset and a
       withdrawn request, ``rst_ctrl`` in the middle of a transfer and a transfer in the first cycle after it

The PLL_ADC and FIFO models of the host testbench are simple: lock 20 us after the PLL reset ends, lock
loss after 300 ns without DCO edges, and a window fault 350 ns into a gap.

.. list-table:: Deframer unit
   :header-rows: 1

   * - Group
     - Checks
   * - Frames
     - good frames at S = 2, the first symbol in the first cycle after reset, payload read back through
       ``rd_addr``, descriptor fields, completion timing, S = 0 read as 1, S = 13 read as 12
   * - Errors
     - bit errors in the payload and in the CRC bytes, wrong link byte and wrong length with a good CRC
   * - Ownership
     - oldest waiting descriptor first, overflow with both halves waiting and with both owned, a release
       of a free half, take and release of one half in one cycle
   * - Sync
     - 4 and 5 errors in a start block, a failed block in hunt, ``locked`` low, a missing symbol
   * - dsp reset
     - reset in mid-frame with half 0 owned, owned payload kept, release during the reset, a symbol in
       the first cycle after it

.. list-table:: MAC transmit unit
   :header-rows: 1

   * - Group
     - Checks
   * - Datagrams
     - four back-to-back descriptors of S = 1, 2 and 12, every wire byte against ``build_datagram``,
       12-byte gaps, 74 + L byte times from preamble to preamble, one release per datagram with its link
       and half, idle TX_CTL and TXD
   * - Addresses
     - a change during a datagram applies to the next one, destination port wrap
   * - Reset
     - request during a datagram (finished, quiet, no new descriptor), outputs low and TXC running in
       reset, a descriptor in the first cycle after it, a withdrawn request, a reset in mid-datagram
       without a request

Results
-------

The unit rows are from the CI run of commit 91cb77d (checks six at a time, empty HOME). The SPI row at
16.7 MHz is from an earlier run and was not repeated.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Result
     - Run time
   * - Host unit
     - 566 passed, 0 failed
     - 22 s
   * - Host unit, SPI at 16.7 MHz (``PLUSARGS=+fast_spi``)
     - 444 passed, 122 failed, every read shifted by one bit, as expected
     - 
   * - Deframer unit
     - 74 passed, 3 failed, the three listed misses
     - 22 s with its build
   * - MAC transmit unit
     - 46 passed, 0 failed
     - 13 s with its build
   * - Top level, ``ci``
     - 94 passed, 0 failed
     - 
   * - Top level, ``capture_reset``
     - 351 passed, 0 failed
     - 
   * - Top level, ``dsp_reset``
     - 209 passed, 0 failed
     - 
   * - Top level, ``dco_stop``
     - 213 passed, 0 failed
     - 
   * - Top level, ``dco_gap``
     - 213 passed, 0 failed
     - 
   * - Top level, ``eth_tx_reset``
     - 147 passed, 0 failed
     - 
   * - Top level, ``eth_rx_reset``
     - 148 passed, 0 failed
     - 
   * - Top level, ``spi_timing``
     - 38 passed, 0 failed
     - 
   * - Top level, ``scenarios`` (the eight targets above side by side)
     - all eight pass
     - 300 s, 6.97 ms (``top_ci``) and 11.9 ms (``top_events``) each
   * - Top level, ``four_links``
     - 1,560 passed, 0 failed, 501 datagrams of all four links equal to the model; suppression 8 passed,
       0 failed, and the zeroed answer caught
     - 645 s for 25.1 ms
   * - Top level, ``pilot_only``
     - 393 passed, 0 failed, 112 datagrams equal to the model; suppression 8 passed, 0 failed (30.71 to
       39.09 dB, commit 379d349)
     - 14 min for 30.0 ms, with the simulation build
   * - Top level, ``evidence``
     - 5 passed, 0 failed (each bad input caught by its named check)
     - 176 s
   * - Top level, ``latency_cap``
     - 479 passed, 0 failed, 39 datagrams from 449.80 to 450.44 us, four DELAYS writes rejected
     - 258 s for 9.5 ms
   * - Top level, ``latency_queue``
     - 856 passed, 0 failed, 89 datagrams of four links from 189.79 to 226.16 us (spread 36.37 us), one
       ARP reply followed by four datagrams back to back
     - 13 min for 26.6 ms
   * - Top level, ``latency_wide``
     - 856 passed, 0 failed, 89 datagrams of four links from 269.79 to 306.16 us (spread 36.37 us)
     - 13 min for 26.6 ms
   * - Top level, ``latency_evidence``
     - 2 passed, 0 failed (each bad input caught by its named check)
     - about 230 s

The top-level rows are from commit 2a9987b (``pilot_only`` with the target and lane memory added on top
of it), with the other targets, a synthesis and place-and-route runs on the machine. The latency rows
are from commit cd08c5b (run record *Latency at the RGMII pins*).

Measured values of the event runs:

* capture_reset: FIFO codes after the reset follow the driven composite at a shift of 0 samples.
* dco_stop and dco_gap: loss detected 0.31 us after the DCO stopped, dsp released 105.78 us (stop) and
  105.51 us (gap) after the DCO returned.

Line coverage
~~~~~~~~~~~~~

We ran ``make -C tb/top coverage`` (every target of ``scenarios`` and ``four_links``, the latter still
with the DCO at a constant 50 ppm) on a build made before the last changes of the demodulator and
estimator. "Every instance" counts each point of each instance, and "any instance" counts a source
point once, as covered when some instance covered it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Points, every instance
     - Covered
     - Points, any instance
     - Covered
   * - common
     - 90
     - 90.0 %
     - 27
     - 92.6 %
   * - deframer
     - 368
     - 92.9 %
     - 95
     - 93.7 %
   * - demod
     - 3,010
     - 98.3 %
     - 381
     - 98.4 %
   * - estimator
     - 1,294
     - 89.3 %
     - 361
     - 92.5 %
   * - frontend
     - 109
     - 86.2 %
     - 109
     - 86.2 %
   * - host
     - 244
     - 89.8 %
     - 232
     - 89.2 %
   * - mac
     - 195
     - 92.8 %
     - 195
     - 92.8 %
   * - remod
     - 1,614
     - 95.8 %
     - 201
     - 98.0 %
   * - subtractor
     - 134
     - 94.0 %
     - 67
     - 94.0 %
   * - top
     - 15
     - 93.3 %
     - 15
     - 93.3 %
   * - all
     - 7,073
     - 95.0 %
     - 1,683
     - 93.8 %

The whole RTL is above the 90 % of the release, and three folders are below it:

* frontend (86.2 %). DESKEW, DESKEW_FRAME, IQ_CORRECTION and GAIN are never changed and DC removal is
  never switched off, so the DELAYF stepping, the correction's saturation and the bypass stay idle, as
  does the word-alignment path that handles a lost frame pattern.
* host (89.8 %). The writes of DESKEW to GAIN, rejected SLOTS_PER_FRAME and DELAYS writes, counter
  clears and saturation, the lock time-out, a loss during the capture settling time, a withdrawn eth_tx
  request, an unknown SPI command and the LED time-outs.
* estimator (89.3 % of instance points, 92.5 % of source points). The missed lines were not sorted by
  cause, because the estimator RTL changed while the run was made.

The same command merges the unit testbenches' files under ``build/unit/`` (demodulator, estimator,
remodulator, subtractor) and prints 94.8 % (every instance) and 93.7 % (any instance). That figure is
not a sound one here, because those files come from older RTL of the demodulator and estimator, whose
line numbers have since moved (610 demodulator source points in the merge against 381 in the RTL).

Known failures
--------------

These checks fail and stay in.

* Deframer. The testbench expects ``frame_ok`` in the cycle the descriptor is first offered, three cycles
  after the last data symbol; the RTL gives it a cycle earlier, as the unit section now states.
* Deframer. A frame completed just before a dsp reset and lost in it still gives its ``frame_ok`` or
  ``crc_error``, because the descriptor arbiter takes its completion order from those events; the
  testbench expects no event. The final event counts differ by the same frames.

Checks that failed in earlier runs and were resolved:

* Host, four checks. Three were testbench faults (loop variables that were not automatic, a pulse
  driven in the same simulation step as the edge that samples it, and a MAC kept busy for less time
  than the status read takes), and the register map's delay limit moved from 8,191 to 8,180.
* Deframer, seventeen checks. The symbol task drove its inputs in the same step as the clock edge,
  which Verilator 5.046 runs as a blocking assignment, so the first symbol of some frames was never
  sampled. The task now drives 1 ns after the edge.
* MAC, two checks. TXD carried a nonzero nibble between datagrams and ``quiet`` rose before the
  inter-frame gap had passed; both were RTL faults and are fixed.
* Top level, ``capture_reset``. The sample index stopped while capture refilled the FIFO, so the
  composite shifted by 390 samples against the index and no frame arrived without a host write. The
  FIFO read side now keeps its strobe and index running with zero samples until it is re-centred
  (unit section Front end). The gap check now counts a datagram with an error status as present,
  because the frame that overlaps the reset is sent with a CRC error.
* Top level, ``dco_stop``. RESET_STATUS recorded only the FIFO-window fault that declared the loss
  first; every cause seen during a loss is now recorded.

Not run or not checked
----------------------

* The MAC time-out cut with TX_ER, which needs a build with a short ``RESET_TIMEOUT_CYCLES``, at unit
  and at top level.
* Decisions per pass, remodulator outputs and residuals.
  The model does not export them, so the only internal taps compared are the FIFO output and the
  corrected composite.
* A descriptor in the first eth_tx cycle after a reset, at top level (see above), and the eth_tx reset
  with more than one link carrying traffic.
* A host capture reset or dsp reset on the four-link case, and a DCO drift above -2 ppm/ms.
* The ``ci_short`` case at top level. With the current estimator it acquires link 0 only, after
  4.15 ms, and is replaced by ``top_ci`` and ``top_four_links``.
* The LED time-outs (``sim-long``), SPI timing at the limits of the master rules other than the MISO
  delay, and the lock time-out of the sequencer.
* The netlist smoke test and the four-state run, which belong to the release flow.
