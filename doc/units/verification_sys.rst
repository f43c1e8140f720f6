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
   * - Top level, CI run
     - ``make -C tb/top ci``
     - ``fusilier_top`` on its pins
   * - Top level, coverage
     - ``make -C tb/top coverage``
     - the CI run with ``--coverage-line``

Builds go to ``build/unit/<unit>/`` and ``build/top_tb/``. The model library is built into the same
folders with ``make -C model BUILD=...``, so the testbenches never write into another area's build.

Common parts
------------

The SPI master (``tb/top/spi_master.svh``) runs mode 0 at 8 MHz with 5 ns of pad and trace delay on
SCLK, CS_N and MOSI and 5 ns on MISO. It changes MOSI on the falling edge, samples MISO on the rising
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
composition of the unit models). The testbench captures TXD and TX_CTL on both edges of TXC and checks:

* every datagram is well-formed (preamble, SFD, FCS, IPv4 header checksum, IPv4 and UDP lengths, no
  TX_ER) and equals the expected datagram of the same position byte for byte,
* the datagram of the frame that carries the injected ADC error has its CRC error bit set, and
  CRC_ERRORS counts it,
* gaps between datagrams are at least 12 byte times,
* the FIFO codes equal the driven composite, and the corrected composite (``composite`` in
  ``fusilier_top``) equals the model's front-end correction, sample by sample,
* the index restarts at 0 after every dsp restart and is continuous otherwise,
* ID reads back in the first ctrl cycle after reset, and CLOCK_LOSSES stays zero.

The CI run uses ``ci_clean`` (one link, no noise, two slots per frame). It inverts the data lanes of 16
samples inside the data of the third expected frame, and a host dsp reset is written so that it lands
about 1 us into the datagram that follows the sixth one. That datagram must be finished and correct, and
no datagram may follow it in the run. ``make -C tb/top full CASE=ci_short`` runs the four-link case, and
``make -C tb/top dco_gap`` adds a 0.5 us DCO gap with a phase jump.

The model does not export decisions per pass, remodulator outputs or residuals, so the only internal
taps compared are the FIFO output and the corrected composite. Pass-3 symbol counts per link are printed.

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

Figures are from the commands above on the RTL of this checkout.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Result
     - Run time
   * - Host unit
     - 562 passed, 4 failed
     - 59 s for 8.1 ms
   * - Host unit, SPI at 16.7 MHz (``PLUSARGS=+fast_spi``)
     - 444 passed, 122 failed, every read shifted by one bit, as expected
     - 
   * - Deframer unit
     - 48 passed, 20 failed
     - 2 s
   * - MAC transmit unit
     - 33 passed, 2 failed
     - under 1 s
   * - Top level, CI (``ci_clean``, ADC error, host dsp reset, drifting clocks)
     - 48 passed, 0 failed, 6 datagrams equal to the model, the errored one flagged
     - about 65 s for 4.15 ms, plus 3 to 4 min of build

Line coverage of the CI run (``make -C tb/top coverage``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Covered
   * - common
     - 90
     - 90.0 %
   * - deframer
     - 368
     - 56.5 %
   * - demod
     - 2,946
     - 64.1 %
   * - estimator
     - 1,254
     - 49.7 %
   * - frontend
     - 109
     - 83.5 %
   * - host
     - 244
     - 80.3 %
   * - mac
     - 187
     - 69.5 %
   * - remod
     - 1,614
     - 84.9 %
   * - subtractor
     - 134
     - 94.0 %
   * - top
     - 15
     - 93.3 %
   * - all
     - 6,961
     - 67.9 %

The release target of 90 % is not met. Only link 2 is present in ``ci_clean``, so three links of every
pass, three deframers and most of the estimators' acquisition paths stay idle.

Known failures
     -
   * - MAC transmit unit
     - 33 passed, 2 failed
     - under 1 s
   * - Top level, CI
     - see Known failures
     - about 60 s for 4.15 ms

Known failures
--------------

These checks fail and stay in.

* Host. In every one of the 280 collision trials ``irq_n`` fell 4.6 us into the INT_STATUS clear write,
  before the injected sync loss, so the set-in-the-clear-cycle case was never reached. The cause is not
  yet found.
* Host. A deframer event in the first dsp cycle after a host dsp reset is not counted.
* Host. RESET_STATUS.eth_tx_reset_pending is not seen, or eth_tx is reset, 0.5 us after the request
  while the MAC model is not yet quiet.
* Deframer. The descriptor is seen two cycles after the last data symbol, the unit section says three.
* Deframer. A change of ``slots_per_frame`` between frames costs a sync loss and the next frame,
  although S is to be sampled at each frame start.
* Deframer. A frame that starts with no free half is counted as a sync loss, never as an overflow.
* Deframer. After the two faults above the later expected counts and halves no longer hold, so most
  of the remaining failures of that run follow from them.
* MAC. TXD carries a nonzero nibble between datagrams while TX_CTL is low.
* MAC. ``quiet`` rises 58 ns after the last FCS byte leaves the pins, before the 96 ns gap.
* Top level. With a DCO drift of -20 ppm/ms the run lost the ADC clock at 3.76 ms. The EHXPLLL model
  keeps the reference period that it measured at lock, so the dsp clock does not follow the drift and
  the sample FIFO leaves its window. The CI run uses -2 ppm/ms.

Not run or not checked
----------------------

* The MAC time-out cut with TX_ER, which needs a build with a short ``RESET_TIMEOUT_CYCLES``.
* Latency of each datagram against the model, decisions per pass, remodulator outputs and residuals.
* The ``ci_short`` and ``dco_gap`` targets, and the LED time-outs (``sim-long``).
* SPI timing at the limits of the master rules, the lock time-out of the sequencer.
