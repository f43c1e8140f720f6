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
testbench hands every record of 62 streams of ``receiver_core`` to ``tb/top/tb_taps.cpp`` through DPI,
records of up to 64 bits as a ``longint`` and wider ones as a 256-bit vector:

.. list-table::
   :header-rows: 1

   * - Stream
     - Port of ``receiver_core``
     - One per
     - Bits
     - Model file
   * - decisions
     - ``decisions``
     - link and pass
     - 33
     - ``demod/pass<P>_link<K>_symbols.txt``
   * - measurement records
     - ``meas``
     - link and pass
     - 158
     - ``demod/pass<P>_link<K>_meas.txt``
   * - assist records
     - ``assist``
     - link and pass
     - 126
     - ``demod/pass<P>_link<K>_assist.txt``
   * - parameter records
     - ``param``
     - link and stage
     - 194
     - ``estimator/stage<S>_link<K>_param.txt``
   * - subtractor requests
     - ``request``
     - stage
     - 17
     - ``subtractor/stage<S>_request.txt``
   * - remodulated links at the subtractor input
     - ``remodulated``
     - link and stage
     - 53
     - ``remod/stage<S>_link<K>_remodulated.txt``
   * - residuals
     - ``residual``
     - link and stage
     - 53
     - ``subtractor/stage<S>_link<K>_residual.txt``

Each stream is compared in order with the model's records of the same port, together with the number
of composite samples that had entered the core when the RTL gave the record. The streams form 17
groups, one per pass or stage of each kind. The check of a group fails when it compared no record, when
a record differs, when the RTL gives a record more than 64 samples away from the model's step, when it
gives one the model lacks before the end of the model's run, or when a model record more than 64
samples before the end of the comparison never came. A model line that does not parse, or whose record
has the wrong number of digits, fails every group. The model's ``residual_all`` and
``composite_delayed`` files are not compared. ``receiver_core`` leaves ``residual_all`` unconnected,
and the delayed composite of stage 1 enters every stage 2 residual.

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

Cancellation with data
~~~~~~~~~~~~~~~~~~~~~~

The testbench counts, for every link and stage, the remodulated records that were made from data
decisions. It places each record in its slot with the parameter record that its remodulator holds,
taken by the remodulator's own rule (the oldest queued record becomes active once the request index
reaches its ``index``), and counts a record when the record's ``enable`` is set, the answer is not zero
and all 16 symbols of its window lie in the data part of one slot. It also counts the locked data
decisions of every link and pass, and prints the composite sample at which each estimator first
reported ``acquired`` and each demodulator first locked, with the number of lock changes.

``+expect_locked`` names the links that the specification says are locked in each pass, with bit
4 x link + pass - 1 as in LOCK_STATUS. For every named link and pass the run fails unless that pass
gave locked data decisions and, in passes 1 and 2 and outside pilot-only mode, the stage that takes
them has records made from data decisions. ``data_links`` names link 1 in every pass and link 3 in
passes 2 and 3 (0x6070), and ``reference`` names link 0 in every pass (0x0007), as the specification's
section Cancellation with data derives. ``+lock_status_every_us`` reads LOCK_STATUS over SPI at that
period and prints it. With ``+expect_lock_status`` the run fails unless the last of those reads
equals the given value and FRAMES_OK of every link acquired in it counts at least one frame at the
end of the run.

Outside pilot-only mode the run also fails when a stage has records made from data decisions of an
acquired link whose demodulator in the stage's pass never locked. In ``data_links`` this is stage 1
of link 3, which gave 77,253 such records before the remodulator took the decision's lock into
account, and in ``reference`` both stages of link 1.

``data_links`` and ``reference`` write the RTL's decisions to ``decision_taps.txt`` and the
remodulated records to ``remodulated_taps.txt``. ``fsic_receiver --taps remodulated_taps.txt
--decisions decision_taps.txt`` measures the SER of every link and pass and the suppression of every
stage from them, and the target fails unless both equal the model's ``results.txt`` line for line. It
then drops every hundredth decision and checks that the SER no longer equals the model's.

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
   * - ``ctrl_reset``
     - ``top_events``
     - ``reset_n`` for 1.9 us between datagrams with an SPI read cut, then the configuration again
     - 292 s
   * - ``eth_tx_hold``
     - ``top_ci``
     - host eth_tx reset from the gap until a frame has completed in the deframer
     - 190 s
   * - ``eth_rx_cut``
     - ``top_ci``
     - host eth_rx reset 0.3 us into an ARP request, and a request in its first cycle after it
     - 188 s
   * - ``mdio_stub``
     - none
     - the PHY model against a station in the testbench, DCO stopped
     - 75 s
   * - ``mdio``
     - none
     - the MDIO master against the PHY model, with ``reset_n`` in a frame, DCO stopped
     - 191 s
   * - ``snapshot``
     - none
     - composite captures against the driven codes, a read during a capture, a rejected tap, ``reset_n``
     - 164 s
   * - ``snapshot_reset``
     - none
     - dsp reset, capture reset and DCO stop in mid-capture, arms after them
     - 80 s
   * - ``snapshot_residual``
     - ``top_ci``
     - the CI case without its error and dsp reset, a stage 2 residual capture against the tap records
     - 193 s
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
   * - ``data_links``
     - ``top_data_links``
     - two links with data, both locked, every locked link remodulated from its data decisions, SER and
       suppression from the RTL taps equal to the model
     - 367 s
   * - ``reference``
     - ``reference``
     - the specification's reference scenario, outside CI, with LOCK_STATUS read every millisecond and SER
       and suppression from the RTL taps equal to the model
     - 19 min
   * - ``latency_cap_four``
     - ``top_latency_cap_four``
     - as ``latency_queue`` at D1 = 8,180 and D2 = 7,420, the full queue at the cap
     - 17 min with its build
   * - ``pilot_only_rate_limit``
     - ``pilot_only_rate_limit``
     - as ``pilot_only`` with every link at 5,000 Hz/s, two rising and two falling, each link's Doppler at the
       first and last channel sample within +/-25 kHz
     - 18 min
   * - ``delay_rate``
     - ``top_delay_rate``
     - one link drifting at +21 ppm with one slot per frame, LOCK_STATUS read every millisecond, the last
       read 0x00010007 and FRAMES_OK of link 0 above zero
     - 5 min
   * - ``delays_step``
     - ``top_delays_step``
     - D1 and D2 stepped to 8,180 and 7,420 once every link is locked in pass 3, and back 4 ms later, see
       DELAYS step below
     - 35 min
   * - ``delays_step_evidence``
     - ``top_delays_step``
     - as ``delays_step`` with link 2 pass 3 forced unlocked for 50 us, which must fail the lock check
     - 35 min
   * - ``scenarios``
     -
     - every target above except ``four_links``, ``pilot_only``, ``reference``, ``latency_queue``,
       ``latency_wide`` and ``latency_cap_four``, side by side (CI runs ``four_links`` as a check of its own)
     - 230 s
   * - ``evidence``
     - ``top_ci``
     - five runs on bad inputs, each of which must fail, after the two of ``latency_evidence``
     - 252 s without ``latency_evidence``, about 230 s for it
   * - ``evidence_access``
     - ``top_ci``, ``top_events``
     - ten runs on bad inputs for the reset, first-cycle and MDIO checks, side by side, each of which must fail
     - 401 s, run beside the other checks
   * - ``evidence_snapshot``
     - ``top_ci``
     - three runs with one expected snapshot word altered, each of which must fail
     - 185 s
   * - ``coverage``
     -
     - ``scenarios`` and ``four_links`` on the coverage build, merged
     - 19 min with its build

The cases are ours and are turned into lanes and expected datagrams by ``fsic_channel --scenario`` and
``fsic_receiver --scenario ... --receiver units`` in the Makefile. All but ``pilot_only`` and
``reference``, the specification's scenarios, and ``top_data_links`` use no noise, and all but those
two scenarios, the two four-link latency cases and ``top_delay_rate`` use two slots per frame.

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
   * - ``top_data_links``
     - links 1 and 3 at 0 and -14 dB with data, 16 dB Es/N0, -21 and +16.5 kHz with Doppler rates, delays
       60.05 and 35.0 us
     - 120 frames, 12.3 ms, measured from 10.5 ms
     - 4.21 and 9.25 ms
   * - ``reference``
     - the ``pilot_only`` links with data, the specification's reference scenario
     - 48 frames of 12 slots, 29.5 ms, measured from 21 ms
     - link 0 at 4.15 ms, link 1 at 9.05 ms, links 2 and 3 not acquired
   * - ``top_latency_cap_four``
     - as ``top_latency_queue``, D1 = 8,180, D2 = 7,420
     - 42 frames of 12 slots, 25.8 ms
     - 4.16, 8.97, 13.79 and 18.60 ms
   * - ``pilot_only_rate_limit``
     - the ``pilot_only`` links at -5,000, +5,000, +5,000 and -5,000 Hz/s
     - 48 frames of 12 slots, 29.5 ms, measured from 21 ms
     -
   * - ``top_delays_step``
     - as ``top_four_links`` with +2,000, -1,500, +3,000 and +1,200 Hz/s
     - 300 frames, 30.7 ms
     -
   * - ``top_delay_rate``
     - link 0 at -6.2 kHz and a delay rate of +21 ppm, one slot per frame
     - 180 frames, 9.23 ms, measured from 6 ms
     - 4.16 ms

The estimator acquires a link within 4.25 ms of pass 3 input, so every case carries at least 1.5 ms of
frames after that. The four-link case needs pilot-only mode, because the unit models acquire a weaker
link only after the stronger ones are cancelled, and with data the cancellation of link 0 stays near
5 dB (``ci_short`` acquires link 0 alone, also at 200 frames). The case therefore checks acquisition,
four deframers and the MAC queue with datagrams of every link, but its datagrams carry the status of
all-zero data (CRC error and header mismatch).

``top_data_links`` carries data on two links, so decisions reach the remodulators and subtractors of
both. Link 3 sits 14 dB below link 1 and half a symbol away from it, because a stage working from soft
decisions also removes part of a symbol-synchronous weaker link (specification, section Cancellation
with data). Link 3 then reaches about 3 dB in pass 2, which is enough to lock there for most of the
run and in pass 3 throughout. Its pass-2 and pass-3 SER is about 0.27, so its datagrams carry CRC
errors, and they must still equal the model byte for byte.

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

DELAYS step
~~~~~~~~~~~

``delays_step`` runs ``top_delays_step``. Once LOCK_STATUS shows every link locked in pass 3, the host waits
1 ms, writes DELAYS with D1 = 8,180 and D2 = 7,420, and 4 ms later writes the configured 2,600 back, so that
stage 1 input jumps by 5,580 samples and stage 2 input by 10,400, once back and once forward. The tap
comparison ends at the first write. The run requires:

- both values taken by dsp, and every demodulator locked at the first write still locked until 4 ms after
  the second, on ``demod_locked`` of the core, in LOCK_STATUS read every 20 us and in LOCK_LOSSES
- the datagrams before the first write equal to the model, and at least three well-formed datagrams of
  every link after the last hold; pilot-only datagrams carry no frame counter, and the step repeats or skips
  frames, so the datagrams in between are counted and not paired
- the latency checks on the datagrams before the first write only
- after the run, ``suppression_windows`` measures each stage's suppression of each link in windows of 512
  samples of answer time from every remodulated answer and the channel's own component, and requires every
  window of the 800 us before the first write at 30 dB or more, and no window that ends later than 25.6 us
  after either write below 30 dB

The 25.6 us are two windows, one holding the write and one for the 60 samples of window refill and the 16
answers per re-alignment that the remodulator specifies. The target then zeroes the stage 1 answers of
link 2 from 25 to 125 us after the first write and requires the window check to fail.
``delays_step_evidence`` forces ``demod_locked`` of link 2 pass 3 low for 50 us, 500 us after the first
write, and requires the lock check to fail.

Word slip
~~~~~~~~~

``slip`` (CI check ``top-slip``) runs ``top_events`` and, at the time of the events above, drives one
extra bit time with every lane low, so that every later word starts one bit late, on the other DCO
edge. The DCO itself runs on. Every real code that leaves the FIFO between the slip and the dsp hold is
sorted into the next driven sample, another driven sample within 64 (a read of the emptied FIFO), or no
driven sample at all, which is a shifted word. Besides the common event checks, the run requires:

- alignment lost, samples in sequence after the slip, and no shifted sample reaching the correction
- the loss declared within 1 us, RESET_STATUS.clock_lost with cause_fifo_window as the only cause during
  the hold, and the counters read during the hold equal to those before
- dsp held once and released 100 to 200 us after the loss, CLOCK_LOSSES and FIFO_WINDOW_FAULTS 1,
  clock_loss and clock_recovered set and ``irq_n`` low
- words on the other DCO edge after the recovery, and 4,000 FIFO codes after it equal to the driven
  composite from one sample on

``slip_evidence``, which ``evidence`` runs, puts the slip 210 us into ``top_ci`` and ends at 260 us. Of
two runs side by side, the plain one must pass the shifted-sample check, and one that forces the
capture's ``slip`` term low, so that it writes the first of the three missed words, must fail it.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``slip``
     - 484 passed, 0 failed, 13 samples in sequence, 4 reads of the emptied FIFO, 0 shifted, loss
       0.432 us after the slip, dsp released 105.72 us after the loss, link 1 locked again in every pass
       and 18 datagrams equal to the model, in 314 s after the build
   * - ``slip_evidence``
     - plain run passes, forced run caught with 1 shifted sample
   * - ``slip`` on the capture of release 1.0, built apart outside the repository
     - 483 passed, 1 failed, 3 shifted samples reach the correction

Domain resets and the first cycle after them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every domain is reset alone while samples flow, the link is tracked and datagrams leave, and an access
follows on the domain's first clock edge after its release. The testbench watches the release inside
the DUT (``capture_hold``, ``dsp_hold``, ``rst_eth_tx``, ``rst_eth_rx`` and ``rst_ctrl``) and starts
the access at the pins on the next edge of that domain's clock: an SPI transfer for ctrl registers, an
ARP request on RGMII receive for eth_rx, and for eth_tx a datagram whose descriptor was already waiting.

.. list-table::
   :header-rows: 1

   * - Reset
     - Target
     - Traffic when the reset lands
     - Access in the first cycle after it
   * - capture, host
     - ``capture_reset``
     - samples and index running, link tracked, 9.2 us between datagrams
     - SPI read of RESET_STATUS and LOCK_STATUS, capture and dsp shown running
   * - dsp, host
     - ``dsp_reset``, ``ci``
     - as above, and in ``ci`` a datagram on the wire
     - the same read, with LOCK_STATUS clear, and the first sample compared with the model
   * - dsp, host
     - ``snapshot_reset``
     - a snapshot capture in progress
     - snapshot arm, then a capture and a window read
   * - eth_tx, host
     - ``eth_tx_reset``
     - request 1 us into a datagram, deferred to its end
     - none, the reset ends between two frames
   * - eth_tx, host
     - ``eth_tx_hold``
     - request in the gap, held until one frame has completed in the deframer
     - the waiting descriptor must leave as a datagram within 2.4 us of the release
   * - eth_rx, host
     - ``eth_rx_reset``
     - an ARP request sent during the reset
     - ARP request whose first nibble is sampled on the first RXC edge, answered
   * - eth_rx, host
     - ``eth_rx_cut``
     - reset lands 0.3 us into an ARP request, which must be dropped
     - as above
   * - ctrl, ``reset_n``
     - ``ctrl_reset``
     - gap between datagrams, with a 16-word SPI read cut by the reset
     - SPI read of ID, then the registers at their reset values and a new configuration
   * - ctrl, ``reset_n``
     - ``mdio``
     - an MDIO write frame at data bit 4
     - MDIO read command, sent while the PHY is still held in reset
   * - ADC clock loss
     - ``dco_stop``, ``dco_gap``, ``snapshot_reset``
     - as for the capture reset, and a snapshot capture in ``snapshot_reset``
     - first sample after the recovery compared with the model, a new snapshot capture

In ``capture_reset`` and ``dsp_reset`` the read starts on the first edge after ``capture_hold`` or
``dsp_hold`` falls, and fails if the bus is still busy with the transfer that cleared the reset bit.
``ctrl_reset`` raises CS_N while ``reset_n`` is low, as the master rules ask, checks spi_miso,
rgmii_tx_ctl, rgmii_txd and phy_reset_n low and irq_n high every 19 ns of the 1.9 us pulse, and reads
the 18 configuration registers and SCRATCH at their reset values after it. The host then writes
SLOTS_PER_FRAME, MODE and DELAYS within 55 us of the release, well before the recovery releases dsp,
followed by the Ethernet registers and INT_MASK. capture, dsp and eth_tx must each have been reset and
the link must come back as after a dsp reset. In ``eth_tx_hold`` a second frame completing during the
reset would fill both deframer halves and overflow the frame after it, as section *Reset of one domain
alone* states, so the release follows the first completion by 10 us.

MDIO
~~~~

``tb/top/phy_mdio.svh`` puts a PHY on mdc and mdio, with a pull-up on mdio. It answers at all 32
addresses, each with 32 registers of 16 bits preset to 0x1140, 0x796D, 0x0022 and 0x1620 plus the
address in registers 0 to 3 and zero above. It decodes clause 22 frames on the MDC rise, drives the
second turnaround bit and the read data 300 ns after the MDC rise (the clause 22 maximum), releases
mdio after the last data bit and stores a write after its last data bit. A frame whose MDC stops for
100 periods is counted as cut and dropped. While phy_reset_n is low the PHY ignores MDC and holds its
presets. It fails the run when, inside a frame:

* an MDC period is below 400 ns or a phase below 160 ns, except a high phase that ``reset_n`` cuts,
* mdio changes less than 10 ns before or after an MDC rise while the master drives it,
* the preamble has fewer than 32 ones, or the start, opcode or write turnaround is wrong,
* the master drives mdio while the PHY does.

It also fails when phy_reset_n is high while ``reset_n`` is low, or rises other than 2^20 ctrl cycles
(within 0.05 %, the oscillator drift of these runs) after a ctrl reset ends.

``mdio_stub`` tries the model with a station in the testbench before the master existed: two preset
reads and a write and read-back at four PHY addresses. ``mdio`` runs the same on the MDIO master
through the registers and adds, in order: MDIO_STATUS clear and phy_reset_n low after power-on, read
data kept through writes, MDIO_COMMAND read back with start as zero, busy during a frame, a write during
a frame ignored with rejected set and the frame finished, operations 0 and 3 rejected without a frame,
rejected cleared by the next command, PHY_CONTROL.reset on the pin and the PHY back at its presets,
``reset_n`` at data bit 4 of a write (mdc low, mdio released, the write not stored), a read started in
the first ctrl cycle after ``reset_n`` (66 MDC periods while the PHY is held in reset, 0xFFFF from the
pull-up), PHY_CONTROL clear, and a write and read-back after the second PHY reset. Both runs keep the DCO
stopped, so the datapath stays in reset and the two 21 ms PHY resets take little time.

Snapshot
~~~~~~~~

``tb/top/tb_snapshot.svh`` keeps, while a capture may run, the value that the selected tap carries at
every index, in the stored 12-bit form, and the driver sample that every index came from. ``snapshot``
and ``snapshot_reset`` need no case. The driver then sends its marker codes all the time, so driver
sample d carries I = d[11:0] and Q = d[23:12], and the marker of the first FIFO sample after every dsp
restart names the driver sample of index 0. With GAIN at 0x1000, DC removal off and IQ_CORRECTION at 0,
word n of a composite capture must equal the marker of its driver sample.

* ``snapshot`` arms the composite at a start index 4,000 samples ahead and checks armed, then done with
  no flag and the start as first_index, INT_STATUS.snapshot_done and irq_n, which rises again once the
  bit is cleared. A second arm with immediate follows at once, with a read of 40 words from word 200
  that crosses the front of the new capture. Each of those words must match the first or the second
  capture bit by bit. A write with tap 9 must leave SNAPSHOT_CONTROL and the status alone and set
  INT_STATUS.config_rejected. The DCO is then stopped, which holds the datapath, and all 8,192 words of
  the second capture are compared with the driven codes. done must survive the clock loss, and after
  ``reset_n`` the three snapshot registers read zero while the window keeps its words.
* ``snapshot_reset`` puts a host dsp reset, a host capture reset and a 20 us DCO stop each 50 us into a
  capture. The dsp reset and the DCO stop must leave aborted without done or interrupt, the DCO stop also
  capture_reset, and the capture reset must leave done with capture_reset. An arm on the first dsp edge
  after the dsp reset, and another after the clock recovery, must each complete, and their first 256
  words must equal the driven codes.
* ``snapshot_residual`` runs the CI case without its error and dsp reset, arms the stage 2 residual of
  link 0 (tap 5) 1,000 samples ahead once the first datagram has left, and compares words 0 to 191 and
  8,128 to 8,191 with the tap. That link's residual then carries the subtraction of link 2. The internal
  tap check of the same run compares the same residual records with the model's port records, so equal
  words mean equal to the model.

PHY reset gate and DCO delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/top/tb_phy_gate.svh`` counts every rise of rgmii_tx_ctl while phy_reset_n is low after reset_n.
A rise less than 100 ns after a fall of the pin in mid-run is allowed, as the PHY_CONTROL rules
state. The power-on PHY reset gets no such grace.

* ``phy_power_on`` keeps the DCO stopped, as the MDIO runs do, and the whole count of 2^20 ctrl
  cycles. An ARP request is sent once the register run ends, about 250 us after reset_n, and the run
  fails if phy_reset_n is high by then. No frame may start before phy_reset_n rises, the request must
  still be unanswered 30 us after the rise, and a request sent after it must be answered correctly.
* ``phy_hold_traffic`` runs the CI case with DESKEW_CLOCK at 40 steps. PHY_CONTROL.reset is timed to
  land about 1 us into a datagram and held for two and a half frame periods. The datagram on the wire
  must be finished and no frame may start later than 100 ns after phy_reset_n falls. The frames
  completed in the hold must be missing as one block of at least two, every other datagram must equal
  the model's datagram of its link and frame, at least three must follow the release, and FRAMES_OK
  must still count the dropped frames. DESKEW_CLOCK must read 40 at the end, with the DCO delay there.
* ``deskew_clock`` writes FFFFFF28 to DESKEW_CLOCK, reads 28 back and waits for the DCO delay to reach
  40 steps. Through a host capture reset the delay must stay at 40, as the register description
  states, and the register must read 40 after it. A write of 100 while capture is held in reset must
  not move the delay before the release, and the reloaded shadow must step it to 100 after it. After
  a reset_n pulse the register must read 0 and the delay must step down to 0.

``fusilier_top`` has no parameter for the PHY reset count, and the CI cases end before 21 ms. Every
case run and the RGMII runs therefore get ``+phy_release_us=100``, which forces the count to its end
100 us after each rise of reset_n and releases it when reset_n falls. Without it no datagram of the CI
case leaves on the tree with the gate, and ``ci`` saw none. The power-on run and the MDIO runs keep
the whole count.

On the tree with the gate and the DCO delay, ``phy_power_on`` passed 46 checks in 144 s, with
phy_reset_n rising 20.97 ms after reset_n and the request sent 20.72 ms before it. ``phy_hold_traffic``
passed 331 checks. Its hold took the datagram on the wire to its end and dropped the next two, and the
17 datagrams that were sent had a latency of 189.85 to 189.89 us. ``deskew_clock`` was first written
to the register description that had a capture reset return the delay to zero, and that check failed.
The description now keeps the delay in place, as the RTL does, and the check follows it. The run
then passed 51 checks, the reset_n pulse included.

``evidence_phy_gate`` (check top-evidence-phy-gate) gives each check a bad input. ``+phy_gate_off``
forces the MAC's synchronized hold low in both PHY gate runs. ``+deskew_clock_ignored`` forces the
DCO delay target to zero in ``deskew_clock`` and in a CI case run at 40 steps, and
``+deskew_clock_stuck`` holds it at 100 through the reset_n pulse.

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

``make -C tb/top evidence`` runs the CI case five times with bad inputs and fails unless each of the
ten named checks fails. The last run alters one record in each of five tap groups and names a link
that never locks, so it must fail six checks.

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
     - ``+tap_corrupt=6,56:10,36:10,52:0,29:1000``
     - pass 2 decisions of all links equal the model
   * - Latency limit set to 150 us, under the measured 189.8 us (``latency_evidence``)
     - ``+latency_limit_us=150``
     - latency of each datagram within the limit
   * - The frame of expected datagram 1 taken to end 2,000 samples (50 us) early (``latency_evidence``)
     - ``+latency_corrupt=1``
     - latency spread within 40 us
   * - Bit 0 (``gain_q``) of the 11th stage 1 parameter record of link 2 inverted
     - ``56:10`` of the same list
     - stage 1 parameter records of all links equal the model
   * - Bit 0 (``locked``) of the 11th pass 2 measurement record of link 2 inverted
     - ``36:10`` of the same list
     - pass 2 measurement records of all links equal the model
   * - Bit 0 (``freq``) of the first pass 3 assist record of link 2 inverted
     - ``52:0`` of the same list
     - pass 3 assist records of all links equal the model
   * - Bit 0 (``index``) of the 1,001st stage 2 request inverted
     - ``29:1000`` of the same list
     - stage 2 subtractor requests equal the model
   * - Link 0, which the case does not have, named as locked in pass 1
     - ``+expect_locked=0001``
     - stage 1 remodulates link 0 from its data decisions

Each run fails its named checks. The first run also fails the remodulated and residual
groups of the internal taps, whose records follow the shifted samples, while its decisions still equal
the model's. The last run also fails ``link 0 locked in pass 1 with data``. The failing lines of the
last ``evidence`` run (commit 797eea8):

.. code-block:: text

   FAIL [6972.00 us] FIFO codes equal the driven composite from index 0 on 12152 of 274603 samples
   FAIL [6972.00 us] datagram 1 (link 2 frame 123) equals the model, first difference at byte 60: 7d, expected 82
   FAIL [250.50 us] configuration word 16 reads 13881771, expected 13881770
   FAIL [400.00 us] MISO met the master setup and hold times (37 bits late, 118 changes outside 10 to 115 ns)
   FAIL [6972.00 us] pass 2 decisions of all links equal the model up to composite sample 274601 (end of run): 20292 records compared, 1 differ, 0 missing, 0 extra, lag 16 to 16 samples
   FAIL [6972.00 us] stage 1 parameter records of all links equal the model up to composite sample 274601 (end of run): 41 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
   FAIL [6972.00 us] pass 2 measurement records of all links equal the model up to composite sample 274601 (end of run): 41 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
   FAIL [6972.00 us] pass 3 assist records of all links equal the model up to composite sample 274601 (end of run): 1 records compared, 1 differ, 0 missing, 0 extra, lag 32 to 32 samples
   FAIL [6972.00 us] stage 2 subtractor requests equal the model up to composite sample 274601 (end of run): 270904 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
   FAIL [6972.00 us] stage 1 remodulates link 0 from its data decisions: 0 records

``make -C tb/top evidence_access`` does the same for the reset, first-cycle and MDIO checks. Its ten runs
use the cases of the targets they stand for.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Plusarg
     - Check that fails
   * - First-cycle read expected to show capture still in reset (``capture_reset``)
     - ``+first_access_expect_reset``
     - RESET_STATUS read from the first capture cycle shows capture and dsp running
   * - First-cycle read 5 ms late, after the link has locked again (``dsp_reset``)
     - ``+first_access_delay_us=5000``
     - LOCK_STATUS read from the first dsp cycle is clear
   * - No configuration after ``reset_n`` (``ctrl_reset``)
     - ``+skip_rewrite``
     - configuration word 3 kept
   * - eth_tx released at once, before a frame completes in its reset (``eth_tx_hold``)
     - ``+eth_tx_release_early``
     - the descriptor that waited in the deframer leaves within 2.4 us of the eth_tx release
   * - ARP request ending before the eth_rx reset lands (``eth_rx_cut``)
     - ``+cut_request_early``
     - one ARP reply for the cut request and the one after the reset
   * - Stub preamble of 31 ones (``mdio_stub``)
     - ``+stub_preamble=31``
     - every MDIO frame has 32 preamble bits
   * - Stub MDC period of 380 ns
     - ``+stub_period=380``
     - MDC period at least 400 ns in every frame
   * - Stub data changed 5 ns before the MDC rise
     - ``+stub_setup=5``
     - MDIO setup 10 ns and hold 10 ns at the PHY
   * - Stub data changed again 5 ns after the MDC rise
     - ``+stub_hold=5``
     - MDIO setup 10 ns and hold 10 ns at the PHY
   * - PHY model answering reads with bit 0 inverted
     - ``+phy_corrupt_read``
     - stub read of PHY 1 register 2 gives the preset

The failing lines of the last ``evidence_access`` run:

.. code-block:: text

   FAIL [12234.02 us] RESET_STATUS read from the first capture cycle shows capture and dsp running: 00003300
   FAIL [12234.02 us] LOCK_STATUS read from the first dsp cycle is clear: 00020070
   FAIL [12234.02 us] configuration word 3 kept: 0000000c, before 00000002
   FAIL [7290.02 us] the descriptor that waited in the deframer leaves within 2.4 us of the eth_tx release: 10.24 us
   FAIL [7290.02 us] one ARP reply for the cut request and the one after the reset, 2 seen
   FAIL [21234.69 us] every MDIO frame has 32 preamble bits (10 short)
   FAIL [21225.49 us] MDC period at least 400 ns in every frame (630 short, shortest 380.0 ns)
   FAIL [21238.69 us] MDIO setup 10 ns and hold 10 ns at the PHY (111 setup and 0 hold violations, 5.0 and 395.0 ns seen)
   FAIL [21238.69 us] MDIO setup 10 ns and hold 10 ns at the PHY (0 setup and 528 hold violations, 100.0 and 5.0 ns seen)
   FAIL [21001.09 us] stub read of PHY 1 register 2 gives the preset 0022: 0023

``make -C tb/top evidence_snapshot`` alters one expected word in each snapshot run (word 5,000 of the
composite, word 10 after the dsp reset, word 8,150 of the residual), and each run fails its window check
with exactly one word differing.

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

The host unit testbench was written while the snapshot was not built. Its register table now has
seven INT_MASK bits, a writable SNAPSHOT_START and the read-only SNAPSHOT_STATUS, and it passes. It
does not test the snapshot itself, which the top-level ``snapshot``, ``snapshot_reset`` and
``snapshot_residual`` targets do. The snapshot's development testbench and the directed
``snapshot_smoke`` run are the designer's own.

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
   * - Send start and PHY hold
     - an eth_tx reset 0 to 11 cycles after a descriptor is offered, with the queue emptied in reset and
       no frame after the release; the PHY hold 0 to 11 cycles after the offer, with no frame starting
       later than 7 cycles after the edge that first samples ``phy_held`` (100 ns less one ctrl cycle
       and two eth_tx flops) and the held descriptor taken; an ARP request in the hold, acknowledged and
       never answered, and one after the release, answered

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

The reset, first-cycle and MDIO rows below are from commit b446f50, which has the MDIO master. The
snapshot rows are from the snapshot RTL of commit 62141ce with the same testbench on top of it, before
the MDIO master and the snapshot were merged. Every one of these targets passed again in the CI run of
the merged RTL at commit b108629 (42 checks passed). With the new hooks in the
testbench, the targets above were run again at commit 942fef3 with the same counts: ``ci`` 94,
``dco_stop`` and ``dco_gap`` 213, ``eth_tx_reset`` 147, ``eth_rx_reset`` 148 and ``spi_timing`` 38
passed, ``four_links`` 1,560 passed with its suppression check, and ``evidence`` caught all five.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Run time
   * - ``capture_reset``, with the first-cycle read
     - 354 passed, 0 failed
     - 298 s
   * - ``dsp_reset``, with the first-cycle read
     - 213 passed, 0 failed
     - 293 s
   * - ``ctrl_reset``
     - 233 passed, 0 failed
     - 292 s
   * - ``eth_tx_hold``
     - 148 passed, 0 failed
     - 190 s
   * - ``eth_rx_cut``
     - 148 passed, 0 failed
     - 188 s
   * - ``mdio_stub``
     - 51 passed, 0 failed
     - 75 s
   * - ``mdio``
     - 161 passed, 0 failed
     - 191 s
   * - ``evidence_access``
     - 10 passed, 0 failed (each bad input caught by its named check)
     - 644 s
   * - ``snapshot``
     - 89 passed, 0 failed
     - 167 s
   * - ``snapshot_reset``
     - 95 passed, 0 failed
     - 89 s
   * - ``snapshot_residual``
     - 149 passed, 0 failed
     - 197 s
   * - ``evidence_snapshot``
     - 3 passed, 0 failed
     - 179 s

Measured values of these runs:

* capture_reset and dsp_reset: the first-cycle read started 8.3 ns and 12.5 ns after the release, on the
  next capture and dsp edge, with the bus free.
* ctrl_reset: the ID read started on the first ctrl edge after ``rst_ctrl`` fell, dsp was released
  105.8 us after it, and traffic came back as after a dsp reset.
* eth_tx_hold: the datagram of the frame that completed in the reset started 0.07 us after eth_tx left
  reset.
* mdio: MDC period 480.1 ns at the shortest, both phases 240 ns, setup and hold 240 ns at the PHY, one
  frame cut by ``reset_n``, and phy_reset_n high 1,048,658 and 1,048,773 periods of 20 ns after the two
  ctrl resets (2^20 ctrl cycles of the oscillator, which runs 25 ppm slow and drifts by 5 ppm/ms).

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

* Front end, DCO delay. A move of DESKEW_CLOCK from 44 to 127 steps while capturing passes 4 shifted
  samples before the slip is declared, because lanes whose sampling point sits a few picoseconds later
  cross the bit edge one step before the FCO lane. The DESKEW_CLOCK description says that no shifted
  sample is written.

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
* A delay rate at the pins other than +21 ppm on one noiseless link (``delay_rate``). The negative
  rates, the +/-25 ppm limit, noise and a drifting link beside others were run in the model and the
  estimator harness only.
* Decisions per pass, remodulator outputs and residuals.
  The model does not export them, so the only internal taps compared are the FIFO output and the
  corrected composite.
* The eth_tx reset with more than one link carrying traffic, and one held over two frame completions,
  whose overflow of the following frame the specification states.
* The timing of the first stored snapshot sample against the arm write (57.5 to 95 ns with immediate),
  the 150 ns from the first and last sample to the status bits, an arm that replaces a running capture,
  and a snapshot across a DELAYS write (index_gap).
* An MDIO frame while PHY_CONTROL.reset is set mid-frame. PHY output delays of 0 and 100 ns were run
  once by hand (``+phy_output_delay``, 161 passed each); CI runs 300 ns only.
* ``reset_n`` during a datagram on the wire. The specification lets it cut the frame, and the testbench
  applies it in the gap between datagrams.
* A host capture reset or dsp reset on the four-link case, and a DCO drift above -2 ppm/ms.
* The ``ci_short`` case at top level. With the current estimator it acquires link 0 only, after
  4.15 ms, and is replaced by ``top_ci`` and ``top_four_links``.
* The LED time-outs (``sim-long``), SPI timing at the limits of the master rules other than the MISO
  delay, and the lock time-out of the sequencer.
* The netlist smoke test and the four-state run, which belong to the release flow.
* The whole residual snapshot. It is compared with the RTL's residual stream, which the same run
  compares record by record with the model, and only 256 of its 8,192 words are read, because the
  whole window over SPI takes 33 ms of simulation. The evidence run for the capture first-cycle
  RESET_STATUS check alters the expected value rather than the design.
* The carry-cell form of the adders (``FSIC_FUSED_CARRY``). The top-level testbench simulates the
  plain form. The fused form is covered by each unit's development harness in both forms, by the
  SAT proofs of every fused adder case and, for the demodulator, by a two-cycle equivalence check
  of the whole fused unit against the plain one.
* A DELAYS write in mid-traffic and any stream index jump.
