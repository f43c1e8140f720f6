Receiver-structure study
========================

The study measures the symbol error rate (SER) that different receiver structures reach in the reference scenario, and checks the 33 dB suppression budget with known symbols. It is a symbol-level simulation in ``model/studies/``, separate from the bit-exact model, so it builds and runs without the unit models. Its results decide whether the hardware keeps soft parallel cancellation.

Channel
-------

Every block carries 4,096 counted symbols per link, with 24 guard symbols at each end that are not counted. The four QPSK links are generated at 4 samples per symbol through a root raised cosine pulse (roll-off 0.25) of +/-32 symbols. Each block draws new link parameters.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value per link and block
   * - Power
     - 0, -6, -12 and -18 dB, with complex Gaussian noise at 16 dB Es/N0 for the weakest link
   * - Symbol timing
     - uniform over one symbol, independent between links
   * - Carrier phase
     - uniform
   * - Residual Doppler
     - uniform within +/-25 kHz at 10 Msym/s, with a rate of up to +/-1 kHz/s
   * - Gain drift
     - sinusoid of +/-0.2 dB with a period of 1,000 to 20,000 symbols

The integer part of the delay (up to 100 us) is not modelled, because with random data it only shifts which symbols overlap. The fractional part is what makes the links asynchronous, and it is drawn again for every block.

Each demodulator is an ideal matched filter of +/-16 symbols, derotated with the link's true phase and frequency and sampled at the link's true symbol instants. Its output is normalized by the link's true gain. The per-link SINR that sets the soft mapping is measured against the known symbols of the block, as a pilot-based estimate averaged over many slots would give it.

Remodulation and errors
-----------------------

A remodulator shapes per-dimension values (soft code / 7) with a root raised cosine of +/-8 symbols, applies the link's delay, rotation and gain, and the stage's own errors. Every remodulator draws its errors from its own seed, so all receivers see the same draws.

.. list-table::
   :header-rows: 1

   * - Error
     - Model
     - Residual power
   * - Gain and phase
     - fixed complex error of magnitude 1.41 % in a random direction
     - 2.0e-4
   * - Timing
     - +/-0.005 symbol, random sign
     - 0.85e-4 (3.4 tau^2)
   * - Pulse span
     - +/-8 symbols against the +/-32 symbol transmit pulse
     - 0.65e-4 measured
   * - Prediction
     - complex error of magnitude 1.18 %, its phase turning 0.5 to 1.5 times per block
     - 1.4e-4
   * - Rounding
     - output rounded to integer sample units with the composite at 2^13 rms
     - 7e-8 measured

The ideal setting has no errors and uses the transmit pulse in the remodulator, so that a known-symbol stage removes a link exactly.

Receivers
---------

Every receiver reports SER and SINR per link and per pass.

- ``parallel-soft`` is the built structure. Pass 1 decides every link on the composite. Each stage remodulates the 4-bit soft values of the previous pass (code round(7 tanh(z SINR)), -7 to +7 per dimension), and every link is decided again on the composite less the other three.
- ``parallel-hard`` uses codes of +/-7 only.
- ``parallel-gated`` uses +/-7 where the soft reliability is at least 0.75 and 0 elsewhere.
- ``successive-soft`` and ``successive-hard`` decide the links in power order, each on the composite less the latest remodulated copy of every other link, and replace a link's own copy before the next link is decided. Pass p is the p-th sweep. Three sweeps need 11 stages of one link each. Six stages hold the first sweep and the second decisions of links 0 to 2.
- ``joint-soft`` detects links 0 and 1 jointly in pass 1 over their 16 symbol pairs. Each link 0 symbol is paired with the nearest link 1 symbol in time, earlier symbols of the other link are removed with their soft values, and later ones together with links 2 and 3 count as Gaussian noise. Passes 2 and 3 are as in ``parallel-soft``.
- ``alone`` gives every link in its own noise only.
- ``genie`` removes every other link with its known symbols through the stage's remodulator, at the 33 dB budget.
- ``stronger-removed`` removes only the stronger links with known symbols at the budget and leaves the weaker ones in place.
- ``joint-all-synchronous`` is a reference, not a structure that fits. It detects all four links by maximum likelihood over their 256 symbol combinations, with the links made symbol-synchronous, the channels known and the noise white.

Results
-------

The figures below are with the design errors, seed 1 and 4,001,792 symbols per link and pass, except the genie (seed 2, 10,002,432 symbols). The ideal setting changes no pass-3 SER of a decision-directed receiver by more than 0.02 absolute, and seed 2 reproduces them within 0.02.

.. list-table:: Pass-3 SER
   :header-rows: 1

   * - Receiver
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - parallel-soft
     - 5.63e-2
     - 0.260
     - 0.455
     - 0.688
   * - parallel-hard
     - 5.95e-2
     - 0.577
     - 0.688
     - 0.727
   * - parallel-gated
     - 8.57e-2
     - 0.253
     - 0.581
     - 0.715
   * - successive-soft
     - 5.63e-2
     - 0.135
     - 0.219
     - 0.355
   * - successive-hard
     - 5.92e-2
     - 0.147
     - 0.232
     - 0.294
   * - joint-soft
     - 5.27e-2
     - 0.166
     - 0.360
     - 0.596
   * - genie (33 dB)
     - 0 in 1.0e7
     - 0 in 1.0e7
     - 0 in 1.0e7
     - 1.36e-5
   * - stronger-removed (one pass)
     - 5.92e-2
     - 4.97e-2
     - 1.31e-2
     - 1.52e-5
   * - joint-all-synchronous (one pass)
     - 3.38e-3
     - 6.56e-3
     - 6.57e-3
     - 5.95e-3

No receiver meets the specification's limit of 1e-3 on every link after pass 3. The best figure on the weakest link is 0.29 (``successive-hard``, whose decisions are settled after the first sweep, so six stages give the same figure), and the best on the strongest link is 5.3e-2 (``joint-soft``). The genie reaches 1.4e-5 on link 3, so the 33 dB budget is not what limits the receiver. Even joint detection of all four links per symbol, with idealized timing and channels, stays at 3.4e-3 to 6.6e-3.

The limit comes from the decisions. In pass 1 the links see 5.1, -6.1, -12.8 and -18.9 dB SINR, so only link 0 has usable decisions, at 5.9 % SER. Even with every stronger link removed from its known symbols at the budget (``stronger-removed``), links 0, 1 and 2 each see the next weaker link about 6 dB down and stay at 1.3e-2 to 5.9e-2. Reaching 1e-3 therefore needs the weaker links removed as well, from decisions that are themselves made under the stronger links. A wrong decision doubles that symbol's interference instead of removing it. Link 0 stays near 5.6e-2 in pass 3 although its measured SINR rises to 9 to 10 dB, where Gaussian noise would give 1.2e-3 to 3.6e-3. The decisions of links 1 to 3 are made on a residual that still holds link 0's errors, and they carry those errors back. With soft parallel cancellation 93 % of link 0's pass-3 errors fall on symbols that were already wrong in pass 1.

Suppression with known symbols
------------------------------

With known symbols on every link (pilot-only data), the design errors leave a mean residual of 4.91e-4 of each link's power, 33.1 dB, and the worst link and stage is at 33.0 dB. The contributions add as powers and match the budget line by line. Suppression is the same for every interferer because all errors are drawn relative to the link's own gain, apart from rounding, which is below 1e-7. The study does not derive the errors from the estimator, so a weak link that is tracked less accurately is not covered here.

Checks
------

``make -C model/studies check`` runs ``study_check``, which fails unless every line below holds.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - Limit
   * - Alone SER of link 3 at 4 dB and link 2 at 10 dB Es/N0
     - QPSK theory
     - 0.1 dB and 0.5 dB
   * - Pass-1 SINR of every link
     - link power over the other links' power times (1 - roll-off / 4), plus noise
     - 0.15 dB
   * - Pass-3 SINR of every link with known symbols and an error-free remodulator
     - the link's own Es/N0
     - 0.1 dB
   * - Known-symbol residual, design errors
     - 5.0e-4
     - 0.3 dB
   * - Known-symbol residual, each error alone
     - 2.0e-4, 0.85e-4, 0.7e-4 (pulse span, 0.6 dB) and 1.4e-4
     - 0.3 dB

The factor (1 - roll-off / 4) is the mean power that an asynchronous link puts into another link's matched-filter samples. It is why the measured pass-1 SINRs are 0.2 to 0.3 dB above the symbol-synchronous figures of 4.8, -6.3, -13.0 and -19.2 dB.
