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

Clocks and resets
-----------------

``clocks`` holds the two PLLs, the domain reset synchronizers and the dco_monitor divider, and ``u_dsp_hold`` registers the dsp hold again in 29 legs. The clocks, the PLL settings, the reset sources and their order of release, the dsp hold legs and what each domain sees when another is reset alone are given in *Clock and reset plan*.

PLL model
---------

The clock monitor and the recovery after a clock loss are given in *Clock and reset plan*, section Clock loss.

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

Floorplan
---------

The hard blocks of every unit are bound next to its anchor before placement, and the logic is placed freely around them. The anchors, the use of each hard-block row and the closure figures are given in *Floorplan*.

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
     - capture 192 to 223 MHz, dsp 131 to 136 MHz, with the capture's holding stage (182 to 190 and 129 to 136 MHz before it)
   * - whole top with port-only stand-ins for the missing units, seed 1
     - ``tb/dev/top/run_pnr.sh top 1``
     - routes, every clock meets its rate
   * - front-end testbench
     - ``tb/dev/top/sim_frontend.sh``
     - passes
