Estimator
=========

One estimator serves each link. It finds the link by pilot correlation, starts the link's three demodulators with an assist record, fuses their per-slot pilot measurements into one track of delay, carrier phase, frequency and gain, and predicts from that track a parameter record per slot for each of the link's two remodulators. The unit is ``estimator #(LINK)`` in ``rtl/estimator/estimator.sv``, with ``estimator_popcount`` and ``estimator_cordic`` below it. Its bit-exact model is ``fsic::Estimator`` in ``model/src/estimator.cpp``.

Everything the unit does is keyed to sample indexes of its own input streams. Its output records are a function of the input samples and of the measurement records, and not of the cycle on which a measurement arrived. The one exception is given under `Ordering rules`_.

Ports
-----

All ports are in the dsp domain (``clk``, ``rst``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Use
   * - ``pass_input[0..2]``
     - in
     - ``sample_stream_t``
     - input streams of the link's pass 1, 2 and 3 demodulators. The unit uses pass 3 for search and tracking and the index of pass 2 for stage 1 records. Pass 1 samples are not used.
   * - ``meas[0..2]``
     - in
     - ``demod_meas_t``
     - one record per pilot block from the pass 1, 2 and 3 demodulators
   * - ``enable``
     - in
     - logic
     - link enable. Low stops a search at the next sample and ends a track at the next slot.
   * - ``slots_per_frame``
     - in
     - [3:0]
     - slots per frame S. The values 0 and 13 to 15 are read as 12.
   * - ``assist[0..2]``
     - out
     - ``demod_assist_t``
     - start and stop records for the pass 1, 2 and 3 demodulators. All three carry the same content.
   * - ``param[0..1]``
     - out
     - ``remod_param_t``
     - one record per slot for the stage 1 and stage 2 remodulators
   * - ``acquired``
     - out
     - logic
     - high in the WAIT and TRACK states
   * - ``state``
     - out
     - [2:0]
     - state code, see below

.. list-table:: State codes
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - disabled, or the sign delay line is not yet full (128 samples after reset)
   * - 1
     - SEARCH
     - sliding correlation over windows of 2,048 samples
   * - 2
     - TIMING
     - 8 pilot blocks for the integer timing of the pilot peak
   * - 3
     - COARSE
     - 64 pilot blocks for the half-block frequency estimate and the fractional timing
   * - 4
     - FINE
     - 8 pilot blocks for the block-to-block frequency estimate
   * - 5
     - WAIT
     - acquired, assists sent, no demodulator measurement used yet
   * - 6
     - TRACK
     - track updated from demodulator measurements

Acquisition
-----------

We search on the pass 3 input only. A remodulator of a link that is not tracked is disabled, so while no other link is cancelled the pass 3 residual is the composite delayed by D1 + D2, and once stronger links are tracked it is the cleanest signal in which to find a weak one. The cost is the D1 + D2 delay (at most 390 us) on the first detection. Pass 1 and pass 2 inputs are never searched.

Search
~~~~~~

Each pass 3 sample x(n) goes into a four-sample moving sum y(n) = x(n) + x(n-1) + x(n-2) + x(n-3) (20 bits, centred at n - 1.5). The signs of y are kept for 125 samples. For the link's regular and frame-start sequences p_k (32 symbols, bit 0 maps to +1, I bit first) the correlator forms at every sample

.. math::

   c(n) = \sum_{k=0}^{31} \overline{p_k}\,\mathrm{sgn}\,y(n - 124 + 4k)

as two popcounts, c_I = 64 - 2 popcount(A xor U, B xor V) and c_Q = 2 (popcount(B xor U) - popcount(A xor V)), with A, B the sequence bits and U, V the sign bits. The metric is M = c_I^2 + c_Q^2 (at most 8,192). Because only signs enter, noise alone gives c_I and c_Q of variance 64, and M exceeds a threshold T with probability exp(-T/128) whatever the input level.

A window covers 2,048 consecutive samples. The largest metric of either sequence is kept with its index n_pk (a later sample wins only if strictly larger, the regular sequence is compared first). At the end of the window a link is detected when the maximum is at least 2,048, which noise alone reaches with probability exp(-16) = 1.1e-7 per test, or 4.6e-4 per window of 4,096 tests. Otherwise a new window starts.

Timing, frequency and frame phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next 80 pilot blocks are measured at the sign correlator peak time n_j = n_pk + 4096 + 2048 j, plus the integer correction below from block 8 on. Around each n_j the unit keeps, over the five samples n_j - 2 to n_j + 2, the sums of the regular and frame-start metrics and the largest metric of either. At n_j + 2 the block is accepted when that largest metric is at least 512, and a rejected block returns the unit to SEARCH. The block is a frame-start block when the frame-start sum is strictly the larger.

* Blocks 0 to 7 (TIMING) add the larger metric at each of the five offsets into five sums. After block 7 the offset with the largest sum (the earliest wins a tie) is added to the block timing, so the on-time taps of the later blocks sit within half a sample of the pilot peak.
* Blocks 8 to 71 (COARSE) and 72 to 79 (FINE) accumulate full-precision sums of y over the 32 pilot symbols for both sequences. The on-time taps are the samples n_j - 124 + 4k, and the early and late taps are one sample before and after them.

.. math::

   H_1 = \sum_{k=0}^{15} \overline{p_k}\, y_k, \qquad H_2 = \sum_{k=16}^{31} \overline{p_k}\, y_k, \qquad E = \sum_{k=0}^{31} \overline{p_k}\, y_{k}^{-}, \qquad L = \sum_{k=0}^{31} \overline{p_k}\, y_{k}^{+}

The sums of the block's own sequence are used. A serial CORDIC (24 iterations, 30-bit datapath, angle in 2^32 units per turn) gives the angles a_1 of H_1, a_2 of H_2 and a_C of C = H_1 + H_2, and in COARSE blocks the magnitudes of E, C and L.

* COARSE blocks add the wrapped differences a_2 - a_1 into a 40-bit coarse sum, and the three magnitudes into three sums. The half-block centres are 64 samples apart, so half the sum of 64 differences is the carrier phase advance over one slot (2,048 samples), without any wrap. This is the unambiguous estimate.
* After block 71 the pilot peak lies mu = (L - E) / (2 (2C - E - L)) samples after the on-time taps. This is a parabola through the three magnitude sums, in 1/256 sample, truncated towards zero and limited to +/-128. The coarse sum is replaced by the per-slot advance (coarse sum >> 1) + mu x (W >> 1) x 2^8, where W sums over the 64 blocks the bias slope of each block's sequence.
* FINE blocks sum r_j = wrap(a_C(j) - a_C(j-1) - per-slot advance), the block-to-block phase advance less the coarse estimate.
* The frequency is f = (per-slot advance + (fine sum >> 3)) >> 11 in phase units per sample, clamped to +/-(2^23 - 1). The alias of the 19.53 kHz block-to-block ambiguity is therefore the one nearest to the coarse estimate.
* Block 79 must have a frame-start block within the last S blocks. Otherwise the unit returns to SEARCH.

Averaging the half-block differences is what makes the alias choice safe. At the strongest link's pass 1 SINR of 4.8 dB one half-block difference has a standard deviation of about 14 kHz (the Cramer-Rao bound for a whole block is 12.4 kHz), and the alias is chosen wrongly when the mean is more than 9.77 kHz off. With 32 blocks, 2 of 280 simulated acquisitions failed this way. We therefore average 64 blocks, which halves the error variance at the cost of 1.6 ms of acquisition time. The simulated failure rate is given under `Verification`_.

The half-block difference is biased when the taps are off the pilot peak, because the neighbouring pilot symbols leak into each half in a way that depends on the sequence. The bias is close to linear in the tap offset. ``tools/gen_estimator_bias.py`` computes its slope for each sequence from the root-raised-cosine pulse and the four-sample sum (noise-free, averaged over random data around the block) and writes ``estimator_bias_pkg`` and ``estimator_bias.hpp``.

.. list-table:: Bias slope, 2^-16 turn of a_2 - a_1 per sample of tap lateness
   :header-rows: 1

   * - Link
     - Regular
     - Frame start
   * - 0
     - 1,026
     - -768
   * - 1
     - 3,099
     - 1,093
   * - 2
     - -614
     - 931
   * - 3
     - 86
     - -154

A slope of 3,099 is 29.6 kHz of frequency per sample of offset. Without the correction a tap half a sample off moves link 1's coarse estimate by 15 kHz, which is past the alias margin. With it, only the error of the parabola remains. We expect that to be a few hundredths of a sample at 4.8 dB, which leaves about 1 kHz for link 1.

Track start
~~~~~~~~~~~

After block 79 the track is set to:

* slot count 79 and frame slot 79 - (last frame-start block)
* timing tau = (n_79 - 126) + 0.5 + mu samples, the first pilot symbol of block 79, in 16.16 format
* phase theta = a_C(79) - 62.5 f + f (floor(tau) - (n_79 - 126)), at the integer sample floor(tau)
* frequency f, gain 0, period correction 0

The same decision emits one assist record to all three demodulators for the slot nine slots later, which is the first slot that the pass 1 demodulator can still start on when D1 + D2 is at its cap of 15,600 samples.

.. list-table:: Acquisition assist
   :header-rows: 1

   * - Field
     - Value
   * - ``acquired``
     - 1
   * - ``index``
     - integer part of tau + 9 x 2048, less 1024
   * - ``tag``
     - slot count 88, position 0
   * - ``frame_slot``
     - (frame slot + 9) mod S
   * - ``delay_int``, ``delay_frac``
     - tau + 9 x 2048 rounded to 1/256 sample
   * - ``phase``
     - theta + 17,408 f, the carrier phase at ``index``
   * - ``freq``
     - f

Acquisition time
~~~~~~~~~~~~~~~~

Detection takes at most two search windows (4,096 samples), then the 80 blocks end 4,096 + 79 x 2,048 + 4 samples after the peak. A link present from the start of pass 3 input is therefore acquired within 169,988 samples (4.25 ms) of pass 3 input, and the demodulators start about 17,280 samples (0.43 ms) after that. In wall-clock time the pass 3 input trails the composite by D1 + D2. A search window without the pilot peak in it and every rejected block add to this.

Tracking
--------

Consumption rule
~~~~~~~~~~~~~~~~

Measurement records are written into one 16-entry ring per pass, addressed by bits [12:9] of the tag. They are used only on the pass 3 timeline. The track holds slot T and the predicted integer index of slot T + 1's first pilot symbol. When the pass 3 index reaches that index plus 640 samples, the track steps to slot T + 1 and considers the three ring entries of that slot. An entry is a candidate when it is locked and its tag equals slot T + 1 at position 0. The candidate with the highest SNR (signed 8.8) is used, and a tie goes to the later pass. The others are ignored. A demodulator must therefore deliver the measurement of a pilot block within 640 samples of the block's index on its own input. Pass 1 and pass 2 measurements reach the ring D1 + D2 and D2 earlier, and the 16-entry rings hold them for the worst case of 15,600 + 640 samples.

A step always advances the slot count, the frame slot and the prediction. It updates the track only when a candidate exists and ``enable`` is high.

Update
~~~~~~

With the prediction tau' = tau + 2048 + delta (delta is the period correction) and theta' = theta + 2048 f + d f, where d in {-1, 0, 1} is the change of the integer timing beyond 2,048, a measurement gives

* the timing error e_tau = (index + frac/256) - tau'
* the measured carrier phase, NCO phase plus the CORDIC angle of the pilot correlation
* the phase error e_theta against theta' + f (t_meas - n'), the product taken as (f >> 6) x (offset in 1/256 sample) >> 2 on one 18 x 18 multiplier
* the amplitude of the pilot correlation from the CORDIC magnitude, scaled by 39,797 / 2^16 on the second multiplier and clamped to 131,071

The first measurement sets timing, phase and gain directly. Later ones update them with fixed shifts.

.. list-table:: Loop gains per slot
   :header-rows: 1

   * - Quantity
     - First 64 updates
     - Later updates
     - State and format
   * - Timing
     - 2^-3, integral 2^-7
     - same
     - tau, 16.16 samples. Period correction, 1/65,536 sample per slot, clamped to +/-32,767
   * - Carrier phase
     - 2^-4
     - 2^-5
     - theta, 2^32 per turn
   * - Carrier frequency
     - 2^-8 of e_theta per slot (e_theta >> 19 per sample)
     - 2^-10 (e_theta >> 21)
     - f, phase units per sample, +/-(2^23 - 1)
   * - Gain
     - 2^-4
     - 2^-5
     - amplitude, 18 bits, pulse peak of a unit symbol in sample units

After the update the phase is moved to the new integer timing (theta += ((f >> 6) x moved) << 6). Each loop is a second-order alpha-beta filter with one update per slot (51.2 us) and no extra loop delay, since the correction of slot T is applied before slot T + 1 is predicted. Its characteristic polynomial is z^2 - (2 - alpha - beta) z + (1 - alpha). The wide gains pull in the acquisition frequency error (tens of hertz) within about 50 slots. The narrow gains then set the noise.

.. list-table:: Carrier loop
   :header-rows: 1

   * - Gains
     - Poles
     - Damping
     - Phase variance ratio
     - Frequency variance ratio per slot
     - Lag at 300 Hz/s
   * - alpha 1/16, beta 1/256
     - radius 0.968
     - 0.54
     - 0.062
     - 1.3e-4
     - 0.07 degrees
   * - alpha 1/32, beta 1/1024
     - radius 0.984
     - 0.48
     - 0.031
     - 8e-6
     - 0.29 degrees

The phase variance ratio is (2 alpha^2 + 2 beta - 3 alpha beta) / (alpha (4 - 2 alpha - beta)) of the per-slot measurement variance, the frequency ratio 2 beta^2 / (alpha (4 - 2 alpha - beta)), and a Doppler ramp of r Hz/s leaves a lag of 2 pi r T^2 / beta. With its narrow gain of 1/32 the gain filter keeps 1/63 = 0.016 of the gain variance, and the timing loop (alpha 1/8, beta 1/128) keeps 0.094 of the timing variance. A pilot block of 32 symbols measures phase and relative gain with a standard deviation of 1 / sqrt(64 Es/N0), which is 0.040 at 10 dB. This predicts 0.40 degrees and 0.50 % at 10 dB, or 0.86 % combined against the 1.4 % allowance. At 4.8 dB the prediction is 1.56 %.

A track with no usable measurement for 32 slots, or for 64 slots before the first one, is lost, and so is one stepped with ``enable`` low.

Prediction records
~~~~~~~~~~~~~~~~~~

Every step emits the stage 2 record for slot T + 1 on ``param[1]`` and writes the stage 1 record for slot T + 6 into an 8-entry store. Stage 1 records are sent from that store on the pass 2 timeline, when the pass 2 index reaches the record's ``index`` less 256, in slot order. The snapshot for slot T + 6 is written when the pass 3 index passes slot T + 1's pilot plus 640, and that is before pass 2 needs it when D2 is at most 10,368 samples. This is 2,176 samples more than the longest delay line allows.

.. list-table:: Remodulator record for slot T + a (a = 1 for stage 2, a = 6 for stage 1)
   :header-rows: 1

   * - Field
     - Value
   * - ``enable``
     - 1 when the track is live, has used a measurement and has had at least 4 updates
   * - ``index``
     - integer part of tau_a, less 1024 (half a slot before the pilot block)
   * - ``tag``, ``frame_slot``
     - slot count T + a at position 0, (frame slot + a) mod S
   * - ``delay_int``, ``delay_frac``
     - tau_a = tau + a (2048 + delta), rounded to 1/256 sample
   * - ``phase``
     - theta + f (2048 a - 1024 + d_a), the carrier phase at ``index``, where d_a is the integer timing drift over the a slots (at most 3)
   * - ``freq``
     - f, sign-extended to 32 bits
   * - ``rate``
     - 0
   * - ``gain_i``, ``gain_q``
     - amplitude, 0. The whole carrier phase is in the NCO fields.

The sequencer needs about 90 cycles for a track step, about 280 for a coarse block with its five CORDIC runs and about 180 for the last block with the assist. All of these are far shorter than the 4,096 cycles between pilot blocks. ``param[1]`` and the assists leave at the end of their sequence.

When a track is lost the step still emits both records, with ``enable`` low. The stage 1 store then stops after sending its last record, and all three demodulators get an assist with ``acquired`` low, ``index`` nine slots ahead and every other field zero. The unit returns to SEARCH (or IDLE when ``enable`` is low).

Interface assumptions
~~~~~~~~~~~~~~~~~~~~~

* ``meas.phase`` is the demodulator's NCO phase at the block's first pilot symbol, and the link's carrier phase is that plus the angle of ``pilot_i``, ``pilot_q``.
* ``pilot_i``, ``pilot_q`` are scaled like the remodulator gain (pulse peak of a unit symbol in sample units). If a demodulator scales them differently, the gain output carries the same factor.
* A demodulator accepts an assist whose ``index`` is 1,024 samples or more before ``delay_int``.

Ordering rules
--------------

* A track step on a pass 3 sample uses only measurements that arrived before that sample. The RTL writes a measurement on the cycle it arrives and decides the step three cycles after the sample, behind a three-register selection pipeline, which keeps that order.
* After a rejected block the search restarts one sample late. The sample that follows the rejected block's last window sample is not searched, in the model as in the RTL.
* Acquisition decisions take ten cycles in the RTL. A measurement that arrives within those cycles of the sample ending block 79 can be kept by the model and cleared by the RTL. Demodulators of a link that is not yet acquired send no measurements, so this only matters when a demodulator keeps sending after a lost track.
* Stage 1 records leave on a pass 2 sample in the model and some tens of cycles later in the RTL. Their content is the same.
* ``slots_per_frame`` must not change while a link is acquired. The RTL advances its frame-slot counters by one and wraps at S, where the model takes the remainder.

Error budget
------------

The allowance per cancellation stage is 1.4 % for gain and phase together and 0.5 % of a symbol for timing. The figures below are rms errors of the enabled records against the true channel, from the development harness described under `Verification`_. The stand-in demodulator reports each pilot block with 0.02 sample of timing noise and the pilot noise of the stated Es/N0 over 32 symbols. The first 120 enabled records (the wide-gain period) are left out.

.. list-table:: Track errors, stage 1 / stage 2
   :header-rows: 1

   * - Case
     - Measured at
     - Phase (degrees)
     - Gain (%)
     - Gain and phase (%)
     - Timing (% of a symbol)
   * - ``track_drift`` (-12.3 kHz, 300 Hz/s, 2 ppm delay drift, gain drift 0.5 /s)
     - 16 dB
     - 0.49 / 0.42
     - 0.51 / 0.50
     - 1.00 / 0.89
     - 0.22 / 0.18
   * - ``short_frame`` (5 kHz, S = 1)
     - 10 dB
     - 0.31 / 0.28
     - 0.61 / 0.61
     - 0.82 / 0.78
     - 0.22 / 0.18
   * - ``acq_plus25k``
     - 4.8 dB
     - 0.48 / 0.45
     - 0.85 / 0.85
     - 1.19 / 1.16
     - 0.23 / 0.18
   * - ``acq_near9k77``
     - 4.8 dB
     - 0.66 / 0.60
     - 0.85 / 0.85
     - 1.44 / 1.35
     - 0.23 / 0.18

The allowances are met from 10 dB up. At 4.8 dB gain and phase sit at 1.2 to 1.4 %, at the edge of the allowance. Stage 1 is predicted 5.5 slots ahead and stage 2 half a slot, and the difference costs under 0.1 degree. The timing error is set by the stand-in's 0.02 sample per block, not by the loop.

Verification
------------

The development harness in ``tb/dev/estimator`` drives the Verilated RTL (all four links in ``estimator_harness``) and ``fsic::Estimator`` cycle by cycle with the same inputs and compares every assist and parameter record. It generates one framed QPSK link with root-raised-cosine pulses, delay, Doppler, drift and noise, and sends all three passes the same composite with offsets D1 and D2. A demodulator stand-in answers each assist with one measurement per pilot block. A case passes when RTL and model agree on every record, the link is acquired the expected number of times with the assist timing within one sample, the frequency within 500 Hz and the frame slot right, and (for cases without fades, measured at 10 dB or more) the errors of both stages are within the allowances above.

.. list-table:: Harness cases
   :header-rows: 1

   * - Case
     - Link
     - Doppler
     - Es/N0
     - S
     - Checks
   * - ``acq_plus25k``, ``acq_minus25k``
     - 0, 1
     - +25, -25 kHz
     - 4.8 dB
     - 12
     - acquisition at the band edges
   * - ``acq_near9k77``, ``acq_near19k5``
     - 2, 3
     - 9.76, 19.5 kHz
     - 4.8 dB
     - 12
     - acquisition near the first and second alias boundary
   * - ``track_drift``
     - 1
     - -12.3 kHz, 300 Hz/s
     - 16 dB
     - 4
     - tracking with Doppler, delay and gain drift, D2 = 6,000
   * - ``short_frame``
     - 2
     - 5 kHz
     - 10 dB
     - 1
     - every slot a frame start
   * - ``fade_reacquire``
     - 0
     - -7 kHz
     - 12 dB
     - 6
     - 50-slot fade, lost track, stop assists, second acquisition
   * - ``burst_then_link``
     - 3
     - 15 kHz
     - 12 dB
     - 3
     - a 6-slot burst detected and rejected in TIMING, then acquisition
   * - ``pass_select``
     - 1
     - 3 kHz, 100 Hz/s
     - 7, 13 and 16 dB on passes 1 to 3
     - 12
     - the best pass is used, and pass 2 takes over when pass 3 reports unlocked
   * - ``enable_toggle``
     - 2
     - -15 kHz
     - 14 dB
     - 8
     - ``enable`` low for 10 slots during tracking, stop assists, second acquisition

.. list-table:: Acquisition results (assist against the true channel)
   :header-rows: 1

   * - Case
     - Acquired after (pass 3 input)
     - Timing error (samples)
     - Frequency error (Hz)
   * - ``acq_plus25k``
     - 4.18 ms
     - +0.001
     - +1.7
   * - ``acq_minus25k``
     - 4.17 ms
     - +0.110
     - +11.8
   * - ``acq_near9k77``
     - 4.16 ms
     - +0.009
     - -55.4
   * - ``acq_near19k5``
     - 4.20 ms
     - -0.057
     - +2.6

``harness --monte-carlo 20`` (model only) repeats the acquisition of every link at 4.8 dB for +/-25, +/-19.5, +/-9.76 and 0 kHz with random delay, phase and noise, 560 acquisitions in all. Every link was acquired with the right frame slot and a timing error under 0.21 sample. One acquisition (link 1 at 19.5 kHz) came out 12.2 kHz off, so the alias choice fails about once in 500 at this SINR. The demodulators then never lock, and the track is dropped after 64 slots and searched again.

All 5,696 records of the ten cases matched between RTL and model. To show that the comparison can fail, we changed the wide gain filter shift in the model from 4 to 3 once. ``track_drift`` then gave 114 mismatches in 637 records, and the shift was restored.

.. code-block:: sh

   make -C tb/dev/estimator test            # RTL against model, all cases
   make -C tb/dev/estimator model           # model alone, with error figures
   build/estimator/harness_model --monte-carlo 20
   make -C tb/dev/estimator pnr             # synthesis and out-of-context place and route, four seeds

Resources and timing
--------------------

Synthesis (``yosys``, ``read_slang``, ``synth_ecp5 -nowidelut``) and out-of-context place and route (``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107``) of one estimator give the following. The seeds were run side by side with ``make -C tb/dev/estimator pnr``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Logic cells (TRELLIS_COMB)
     - Flip-flops
     - EBR
     - MULT18X18D
     - Fmax (MHz)
   * - 1
     - 9,538
     - 4,958
     - 0
     - 2
     - 116.6
   * - 2
     - 9,538
     - 4,958
     - 0
     - 2
     - 117.4
   * - 3
     - 9,538
     - 4,958
     - 0
     - 2
     - 121.0
   * - 4
     - 9,538
     - 4,958
     - 0
     - 2
     - 111.5

Synthesis reports 5,078 LUT4, 1,549 CCU2C and 127 TRELLIS_DPR16X4. The measurement rings and the stage 1 store are distributed RAM. The two multipliers are the frequency-time product and the gain scaling, and the squares of the sign metric come from a table. Every seed meets 107 MHz, a third above the 80 MHz dsp clock. Hold time was not checked separately.

Known issues
------------

* The unit is about six times its resource estimate of 1,500 LUTs. Most of it is the sequencer, where each step has its own adders and every register its own input multiplexer. A sequencer built around one adder and a register file in distributed RAM, with the measurement rings and the stage 1 store moved into the two EBRs that the plan allows, should bring it close to the estimate. Until then, four estimators do not fit the device budget.
* The alias choice fails about once in 500 acquisitions at 4.8 dB, all seen on link 1, whose regular sequence has the largest bias slope.
* The ``pilot_i``, ``pilot_q`` scale and the ``meas.phase`` reference are assumptions (see `Interface assumptions`_). They have not been checked against the demodulator RTL, because the harness uses a stand-in.
* Re-centring assists to a demodulator that has lost lock while the track is good are not sent. A demodulator that drops out stays out until the track itself is lost.
* The pass 1 and pass 2 inputs are never searched. A link is found only on the pass 3 residual.
