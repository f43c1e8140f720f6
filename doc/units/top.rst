Top level
=========

``fusilier_top`` holds the pins, the two PLLs, the domain resets, the front end, ``receiver_core`` and the link layer and host blocks. ``receiver_core`` contains the twelve demodulators, four estimators, eight remodulators and two subtractors, all in the dsp domain. The four deframers sit inside ``link_layer`` with the descriptor path and the MAC, so ``receiver_core`` hands over the pass-3 symbols of each link.

Datapath wiring
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Input
     - Output goes to
   * - demodulator link k, pass 1
     - corrected composite
     - remodulator k, stage 1, and estimator k
   * - subtractor 1
     - corrected composite, stage 1 remodulators, delay D1
     - pass 2 demodulators (residual k), subtractor 2 (``composite_delayed``)
   * - demodulator link k, pass 2
     - subtractor 1 residual k
     - remodulator k, stage 2, and estimator k
   * - subtractor 2
     - subtractor 1 ``composite_delayed``, stage 2 remodulators, delay D2
     - pass 3 demodulators (residual k)
   * - demodulator link k, pass 3
     - subtractor 2 residual k
     - deframer k, estimator k
   * - estimator k
     - the three pass inputs of link k and their ``meas`` records
     - ``assist`` of the three demodulators, ``param`` of the two remodulators of link k

Each subtractor drives the ``request`` input of its own four remodulators. Remodulator enables use bit 4 x (stage - 1) + link of ``REMOD_ENABLE``, and the late and misalign events use the same numbering.

The top-level testbench compares the records that pass between these units with the model's port records of the same case, record by record and at a constant lag, all but the delayed composite between the subtractors: the decisions, measurement and assist records of every demodulator, the parameter records of every estimator, the requests of both subtractors, the remodulated links at the subtractor inputs and the residuals (unit section *System verification*, Internal taps).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Source
     - Net
   * - capture
     - 120
     - ADC DCO on a PCLK pin, used directly
     - ``adc_dco``
   * - dsp
     - 80
     - PLL_ADC from the DCO: CLKI_DIV 3, CLKFB_DIV 2, CLKOP_DIV 7 (VCO 560 MHz)
     - ``clk_dsp``
   * - eth_tx
     - 125
     - PLL_SYS from the oscillator: CLKI_DIV 2, CLKFB_DIV 5, CLKOP_DIV 5 (VCO 625 MHz)
     - ``clk_eth_tx``
   * - eth_tx at 90 degrees
     - 125
     - PLL_SYS CLKOS, one VCO period and two eighths later (2.0 ns)
     - ``clk_eth_tx90``
   * - eth_rx
     - 125
     - RGMII RXC on a PCLK pin
     - ``rgmii_rxc``
   * - ctrl
     - 50
     - board oscillator on a PCLK pin
     - ``clk_osc``
   * - dco_monitor
     - 7.5
     - DCO divided by 16, a bit of a free-running counter
     - ``dco_monitor``

The DCO reaches PLL_ADC over the primary clock network, because no PLL input pin on the left side is PCLK-capable as well. This adds jitter to the dsp clock that a dedicated PLL input would avoid. The FIFO window tolerates it, since only the average rate has to match.

The ``dco_monitor`` divider has no reset. It starts from its configuration value and runs whenever the DCO runs, so no domain reset can stop it. Each of its levels lasts 66.7 ns, more than three ctrl periods, which the ctrl synchronizer needs.

Resets
------

Every domain reset is active high, asserted asynchronously and released on the second edge of its own clock (``reset_synchronizer``). The ctrl sequencer drives the requests, and ``rst_ctrl`` is part of every other domain's reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - rst_ctrl
     - ``reset_n`` low, and the first 16 oscillator cycles after configuration
   * - rst_capture
     - capture request from ctrl, ``rst_ctrl``
   * - rst_dsp
     - dsp request from ctrl, ``rst_ctrl``, PLL_ADC not locked
   * - rst_eth_tx
     - eth_tx request from ctrl (after the MAC is quiet), ``rst_ctrl``, PLL_SYS not locked
   * - rst_eth_rx
     - eth_rx request from ctrl, ``rst_ctrl``
   * - PLL_ADC reset
     - ctrl, during a clock loss until the DCO has been steady for 100 us

Capture logic and dsp logic are also held until their shadow configuration has been reloaded (``capture_config_loaded``, ``dsp_config_loaded``), so they never run on values from before the reset. The crossings in the host block and the sample FIFO use the plain domain resets.

The dsp hold (``u_dsp_hold``, a ``reset_tree``) is a two-flop synchronizer followed by 29 leg registers. Every leg is set asynchronously by the synchronizer's input and released one dsp cycle after the synchronizer, so the whole dsp domain leaves the hold on one edge, one cycle later than the single global line that it replaces. The legs are numbered as follows, and ``receiver_core`` takes legs 3 to 28 as its ``rst`` vector.

.. list-table::
   :header-rows: 1

   * - Leg
     - Reset inputs
   * - 0 (``dsp_hold``)
     - sample FIFO read side
   * - 1
     - correction
   * - 2
     - link layer, dsp side (deframers and descriptor path)
   * - 3 + 3 x link + pass - 1
     - demodulator of that link and pass
   * - 15 + link
     - estimator of that link
   * - 19 + 4 x (stage - 1) + link
     - remodulator of that link and stage
   * - 27 + stage - 1
     - subtractor of that stage

A leg drives one unit's reset inputs over the general routing, so every part of the release has a routed delay in the dsp clock, and ``flow/check_crossings.py`` bounds it with the other domains' reset nets.

ctrl must know of every term of a domain reset, because it ignores the crossings from a domain only while it sees that domain in reset. A term that ctrl does not see clears the source toggles, handshake requests and status levels behind its back, and ctrl counts the changes as events. We keep to this rule as follows:

- ``rst_capture`` has no term besides the ctrl request and ``rst_ctrl``.
- ``rst_dsp`` has the PLL_ADC lock as a third term. The reset sequencer catches a lock loss asynchronously and holds it for five ctrl cycles after lock returns, and ctrl's view of the dsp reset (``dsp_in_reset``) is the dsp request or that held loss after a two-flop synchronizer. The dsp crossings into ctrl have four stages, so a source cleared by the lock loss arrives after the view. The host unit document gives the timing.
- A new term in any domain reset must be added to ctrl's view in the same way.

Without the held loss, a PLL_ADC lock loss with the DCO running counts one lock loss for every locked demodulator and a frame on a link whose toggle is at one, and a 5 ns lock glitch does the same without being recorded as a clock loss. The host development testbench (``make -C tb/dev/host sim``) then fails 27 checks, and none with it.

The table gives what the other domains see when one domain is reset alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - capture
     - dsp
     - eth_tx
     - ctrl
   * - capture
     - delays reload and step to their settings, alignment retrains
     - composite strobes stop within three cycles and resume once the FIFO is half full again, on the same cycle parity as before, index continues, no window fault
     - nothing
     - no loss recorded, counters kept, events from capture ignored while it is in reset
   * - dsp
     - runs on, the FIFO writer is held
     - units restart, FIFO refills and the index restarts at 0, buffers the MAC owns stay owned
     - datagrams in flight finish
     - no loss recorded, counters kept
   * - eth_tx (deferred)
     - nothing
     - MAC-owned buffers freed and descriptors flushed while eth_tx is in reset
     - reset in the gap between datagrams, or after the 13 us time-out with TX_CTL signalling an error
     - counters kept
   * - eth_rx
     - nothing
     - nothing
     - nothing (receive is not built)
     - counters kept
   * - ctrl (``reset_n``)
     - held
     - held
     - held
     - registers to reset values, PHY held 21 ms

DCO, PLL and clock monitor
--------------------------

The clock monitor in ctrl watches three signals: the synchronized ``dco_monitor`` toggle, PLL_ADC lock, and the FIFO ``window_fault``. No toggle within 1 us, a lock loss or a window fault is a clock loss. Capture and dsp are then held in reset, PLL_ADC is held in reset, and every ctrl register and counter keeps its value. When the DCO has toggled steadily for 100 us, ctrl releases PLL_ADC, waits for lock, releases capture, and releases dsp once capture has run alone for its settle time. The FIFO restarts half full, and the links reacquire from their pilots.

``rst_dsp`` also follows PLL_ADC lock directly, so dsp never runs on an unlocked clock, even in the few ctrl cycles before the monitor reacts. A gap shorter than the PLL's loss detection leaves the lock in place. The FIFO window catches that case, about 350 ns into the gap.

In simulation PLL_ADC is the behavioural model in ``tb/sim_prims/EHXPLLL.sv``, which follows its reference as a real PLL does. At every steady DCO edge it sets the output period to the mean of the last 64 reference periods, measured between edge times, and the output dividers pick up the new period at their next half cycle. The dsp clock then stays within two cycles of two thirds of the DCO edge count, which we checked for drifts up to 2,000 ppm/ms either way. LOCK rises after 32 steady periods. It falls when the reference stops for 128 periods (1.07 us) or when four periods in a row lie more than 2 % from the tracked period, and the model then acquires the new period. A single long period is a short gap, which the model rides through on its last period.

.. list-table:: PLL model check (``make -C tb/dev/host pll``, DCO at -40 ppm, rounded to 1 ps)
   :header-rows: 1

   * - DCO drift
     - Spread of dsp edges against 2/3 of DCO edges over 5 ms
     - LOCK
   * - -20 ppm/ms, with the period fixed at lock as in the earlier model
     - 20.7 cycles
     - held
   * - -20 ppm/ms
     - 1.7 cycles
     - held
   * - -200, -2,000 and +2,000 ppm/ms
     - 1.3 cycles
     - held

The spread includes the one-cycle quantization of the edge counts. The same testbench checks LOCK through a 0.3 us gap, its loss 1.07 us into a 2 us stop, its return, a 3 % frequency step and a PLL reset.

With this model the top-level CI case also passes (86 checks, 6.77 ms) when a copy of its testbench drifts the DCO at -20 ppm/ms instead of -2 ppm/ms. The earlier model declared a clock loss at 3.76 ms in that case.

Pins and banks
--------------

Every port's ball, bank, I/O standard, pair and termination, the bank voltages, the board notes and the rules of the pin check are given in *Pin and bank plan*. What each port carries is given in *Crosslink receiver interface*, section Ports.

Floorplan intent
----------------

Data flows from left to right across the die:

- ADC pins, ``IDDRX1F`` and ``DELAYF`` in the left I/O ring (banks 6 and 7). The sample FIFO, correction and the pass-1 demodulators go in the left third.
- Subtractors and remodulators go in the middle. Every stream into and out of a subtractor is registered at both ends, because the delay-line EBRs spread over several rows.
- Pass 3, the deframers and the MAC go in the right third, next to the RGMII pins in banks 2 and 3.
- The host block goes near the top edge, next to banks 0 and 1.

No placement constraints are in the LPF yet. The placer is left free until the full design exists, and regions are added only where a run shows they are needed.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - pin plan against the database
     - ``python3 tools/gen_pinout.py --check``
     - 32 pins pass; bad rows are rejected
   * - front end on its pins, capture 160 MHz, dsp 107 MHz, seeds 1 to 3
     - ``tb/dev/top/run_pnr.sh frontend SEED``
     - capture 182 to 190 MHz, dsp 129 to 136 MHz
   * - whole top with port-only stand-ins for the missing units, seed 1
     - ``tb/dev/top/run_pnr.sh top 1``
     - routes, every clock meets its rate
   * - front-end testbench
     - ``tb/dev/top/sim_frontend.sh``
     - passes
