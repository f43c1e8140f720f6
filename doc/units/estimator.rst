Estimator
=========

One estimator serves each link. It finds the link by pilot correlation, starts the link's three demodulators with an assist record, and fuses the per-slot pilot measurements of the pass 1 and pass 2 demodulators into one track of delay, carrier phase, frequency, Doppler rate and gain. From that track it makes one parameter record per slot for each of the link's two remodulators. The stage 2 record of a slot is the track at that slot's own measured pilot block, and the stage 1 record is the track one slot ahead. The unit is ``estimator #(LINK)`` in ``rtl/estimator/estimator.sv``, with ``estimator_popcount`` and ``estimator_cordic`` below it. Its sequencer runs a program that ``tools/gen_estimator_microcode.py`` assembles. Its bit-exact model is ``fsic::Estimator`` in ``model/src/estimator.cpp``.

Everything the unit does is keyed to sample indexes of its own input streams. Its output records are a function of the input samples and of the measurement records, and not of the cycle on which a measurement arrived. The exceptions are given under `Ordering rules`_.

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
     - input streams of the link's pass 1, 2 and 3 demodulators. The unit searches on pass 3, steps the track and sends stage 1 records on the pass 2 index, and sends stage 2 records on the pass 3 index. Pass 1 samples are not used.
   * - ``meas[0..2]``
     - in
     - ``demod_meas_t``
     - one record per pilot block from the pass 1, 2 and 3 demodulators. Pass 3 records are not used, because they arrive D2 after the step that would need them.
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
     - high in the WAIT and TRACK states, from a register that changes with the state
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

The next 80 pilot blocks are measured at the sign correlator peak time n_j = n_pk + 4096 + 2048 j, plus the integer TIMING correction below from block 8 on and the hop offset h of the block from block 9 on. Around each n_j the unit keeps, over the five samples n_j - 2 to n_j + 2, the sums of the regular and frame-start metrics and the largest metric of either. At n_j + 2 the block is accepted when that largest metric is at least 512, and a rejected block returns the unit to SEARCH. The block is a frame-start block when the frame-start sum is strictly the larger.

* Blocks 0 to 7 (TIMING) add the larger metric at each of the five offsets into five sums. After block 7 the offset with the largest sum (the earliest wins a tie) is added to the block timing, so the on-time taps of the later blocks sit within half a sample of the pilot peak.
* Blocks 8 to 71 (COARSE) and 72 to 79 (FINE) accumulate full-precision sums of y over the 32 pilot symbols for both sequences. The on-time taps are the samples n_j - 124 + 4k, and the early and late taps are one sample before and after them.

.. math::

   H_1 = \sum_{k=0}^{15} \overline{p_k}\, y_k, \qquad H_2 = \sum_{k=16}^{31} \overline{p_k}\, y_k, \qquad E = \sum_{k=0}^{31} \overline{p_k}\, y_{k}^{-}, \qquad L = \sum_{k=0}^{31} \overline{p_k}\, y_{k}^{+}

The sums of the block's own sequence are used. A serial CORDIC (24 iterations, 30-bit datapath, angle in 2^32 units per turn) gives the angle a_C of C = H_1 + H_2 in every block. In COARSE blocks it also gives the angles a_1 of H_1 and a_2 of H_2 and the magnitudes of E, C and L.

* COARSE blocks add the wrapped differences a_2 - a_1 into a 40-bit coarse sum. The half-block centres are 64 samples apart, so half the sum of 64 differences is the carrier phase advance over one slot (2,048 samples), without any wrap. This is the unambiguous estimate.
* COARSE blocks also sum, separately for half A (blocks 8 to 39) and half B (blocks 40 to 71), the three magnitudes, the bias slope W of the block's sequence and the block's own hop offset (H). The first block of each half starts its sums.
* Then each COARSE block decides a hop for the taps of all later blocks. The hop is +1 when L - C > C / 32 (shift right by 5), otherwise -1 when E - C > C / 32, and otherwise 0. The hop offset h is cleared when COARSE starts, and FINE blocks make no hops.
* After block 39 the half A peak lies mu_A = (L - E) / (2 (2C - E - L)) samples after the on-time taps. This is a parabola through the half's three magnitude sums, in 1/256 sample, truncated towards zero and limited to +/-256. The peak position on the TIMING grid is p_A = mu_A + 8 H, because 8 H is the mean hop offset of the 32 blocks in 1/256 sample.
* After block 71 the same gives mu_B and p_B. The peak has moved by delta = p_B - p_A over the 32 slots between the half centres, so the period is P = 8 delta in 2^-16 sample per slot (the unit of the track's period correction), clamped to +/-7,281. The peak on the taps of block 79, which lies 23.5 slots after the centre of half B, is mu = p_B - 256 h + ((47 delta) >> 6), and mu is not limited. The coarse sum is replaced by the per-slot advance (coarse sum >> 1) + (mu_A (W_A >> 1) + mu_B (W_B >> 1)) x 2^8.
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

The hops and the two halves are there for a drifting delay. The specification allows +/-25 ppm (section Design), which moves the pilot peak by 0.051 sample per slot, or 3.3 samples over the 64 COARSE blocks. The hops keep the early, on-time and late taps around the peak, and the period starts the track on the ramp, which its timing loop (2^-4, integral 2^-8 per slot) would take 60 to 100 slots to take up.

* The correlation magnitude is symmetric about the peak, so a late magnitude above the on-time one puts the peak more than half a sample late. The margin of C / 32 moves the hop out to about 0.65 sample. A peak near half a sample can still hop back and forth on noise. This does no harm, because every block is measured on its own taps and H counts every hop.
* When the blocks of a half sit on two tap positions, the parabola of the summed magnitudes gives their mean lateness, and 8 H adds back their mean offset.
* The period limit keeps nine slots of period under one sample (9 x 7,281 = 65,529), so the whole-sample steps of the track start and the assist are -1, 0 or 1. The limit is 54 ppm.
* The fraction is extrapolated from two halves rather than averaged over 64 blocks. At 4.8 dB this doubles the assist timing error to about 0.1 sample rms (see `Verification`_), against the half sample that the unit testbench allows.

Track start
~~~~~~~~~~~

After block 79 the unit computes, for the first pilot symbol of block 79:

* timing tau = (n_79 - 126) + 0.5 + mu samples, in 16.16 format, where n_79 includes the hop offset
* phase theta = a_C(79) - 62.5 f + f (floor(tau) - (n_79 - 126)), at the integer sample floor(tau)
* frequency f
* period P

The assist below is built from these values. The track then starts eight slots later, at slot 87, with timing tau_8 = tau + 8 x 2048 + 8 P x 2^-16, phase theta + (16,384 + d_8) f, frame slot (79 - last frame-start block + 8) mod S, gain 0 and period correction P. Here d_8 = floor(tau_8) - floor(tau) - 16,384 is the whole-sample step that the period adds. Its first step is for slot 88, the slot that the assist names, so the step always lies ahead of the pass 2 input for any D1 + D2 up to the cap.

The assist goes to all three demodulators for slot 88, the first slot that the pass 1 demodulator can still start on when D1 + D2 is at its cap of 15,600 samples. It leaves on the pass 3 sample 256 samples after the last window sample of block 79 (n_79 + 258), so that it does not depend on how long the RTL takes for the last block.

.. list-table:: Acquisition assist
   :header-rows: 1

   * - Field
     - Value
   * - ``acquired``
     - 1
   * - ``index``
     - floor(tau_9) - 1024, with tau_9 = tau + 9 x 2048 + 9 P x 2^-16
   * - ``tag``
     - slot count 88, position 0
   * - ``frame_slot``
     - (frame slot + 9) mod S
   * - ``delay_int``, ``delay_frac``
     - tau_9 rounded to 1/256 sample
   * - ``phase``
     - theta + (17,408 + d_9) f, the carrier phase at ``index``, with d_9 = floor(tau_9) - floor(tau) - 18,432
   * - ``freq``
     - f

Acquisition time
~~~~~~~~~~~~~~~~

Detection takes at most two search windows (4,096 samples), then the 80 blocks end 4,096 + 79 x 2,048 + 4 samples after the peak. A link present from the start of pass 3 input is therefore acquired (``acquired`` high) within 169,988 samples (4.25 ms) of pass 3 input, plus the final hop offset, which is 3 samples at +25 ppm. The assist leaves 256 samples later, and the demodulators start about 17,000 samples (0.43 ms) after that. At the D1 + D2 cap the assist is still 1,424 samples ahead of its index on the pass 1 input. In wall-clock time the pass 3 input trails the composite by D1 + D2. A search window without the pilot peak in it and every rejected block add to this.

Tracking
--------

The track runs on the pass 2 timeline and takes measurements from passes 1 and 2 only. It can therefore use the measurement of the slot it is about to describe. The pass 2 measurement of slot W is in the ring about 200 samples after the block on the pass 2 input, and the stage 2 record of slot W is needed D2 later on pass 3. The record is the track at a measured point and involves no prediction. The stage 1 record of slot W + 1 is needed on pass 2 256 samples after the step, and it is predicted one slot ahead. The pass 3 measurement of slot W would arrive D2 after the step, so it is not used. Its SNR is only 0.4 to 0.8 dB above pass 2 in the pilot-only scenario.

Consumption rule
~~~~~~~~~~~~~~~~

Measurement records of passes 1 and 2 are written into one 16-entry ring per pass, addressed by bits [12:9] of the tag. The track holds slot T and the predicted integer index of slot T + 1's first pilot symbol. When the pass 2 index reaches that index plus 512 samples, the track steps to slot T + 1 and considers the two ring entries of that slot. An entry is a candidate when it is locked and its tag equals slot T + 1 at position 0. The candidate with the higher SNR (signed 8.8) is used, and a tie goes to pass 2. A demodulator must therefore deliver the measurement of a pilot block within 512 samples of the block's index on its own input. Pass 1 measurements reach the ring D1 earlier, and the 16-entry ring holds them for the cap of 15,600 + 512 samples.

A step always advances the slot count, the frame slot and the prediction. It updates the track only when a candidate exists and ``enable`` is high.

Update
~~~~~~

The frequency is held as F = f 2^13, with 13 fraction bits, and the rate R in 2^-24 phase units per sample per sample, the unit of the record's ``rate`` field (0.0222 Hz/s). The prediction is

* tau' = tau + 2048 + delta, where delta is the period correction
* theta' = theta + (F >> 2) + (R >> 3) + d (F >> 13), where d in {-1, 0, 1} is the change of the integer timing beyond 2,048
* F' = F + R, and R' = R

The rate term of d, R (4,096 d + 1) / 2^25, is left out of theta'. It is at most 64 phase units (5.4e-6 degrees). A measurement then gives

* the timing error e_tau = (index + frac/256) - tau'
* the measured carrier phase, NCO phase plus the CORDIC angle of the pilot correlation
* the phase error e_theta against theta' + f (t_meas - n'), the product taken as (F' >> 19) x (offset in 1/256 sample) >> 2 on one 18 x 18 multiplier
* the amplitude of the pilot correlation, (CORDIC magnitude + 1024) >> 11, scaled by A / 2^15 (below) with rounding on the second multiplier and clamped to 131,071

The amplitude scale A removes two gains. The CORDIC magnitude carries the gain of its 24 iterations (1.6468), which 2^16 / 1.6468 = 39,797 undoes. The demodulators' matched filter spans only 18 taps (4.5 symbols), so its output keeps intersymbol terms (about 0.9 % of the peak at one symbol and -2.5 % at two), and across a pilot block they add up to a gain that depends on the sequence. Without a correction the records carried it as a gain bias of -0.6, 0.0, -1.1 and -1.4 % on links 0 to 3, which cost link 3 about 0.7 dB of suppression. ``tools/gen_estimator_bias.py`` computes that gain from the pulse and the demodulator's filter table, averaged over the filter phases, and writes A = 39,797 / gain for each link and sequence into ``estimator_bias_pkg`` and ``estimator_bias.hpp``. The sequence is the frame-start one when the measured slot's frame slot is 0.

.. list-table:: Pilot sequence gain through the matched filter, and amplitude scale A
   :header-rows: 1

   * - Link
     - Regular gain
     - Regular A
     - Frame-start gain
     - Frame-start A
   * - 0
     - 0.9945
     - 40,017
     - 0.9943
     - 40,026
   * - 1
     - 1.0003
     - 39,783
     - 0.9900
     - 40,198
   * - 2
     - 0.9896
     - 40,216
     - 0.9963
     - 39,944
   * - 3
     - 0.9865
     - 40,342
     - 0.9870
     - 40,320

The first measurement sets timing, phase and gain directly. A later measurement is an outlier when its phase error exceeds 2^28 (22.5 degrees) either way or its amplitude differs from the gain by more than a quarter of the gain. An outlier still counts as a used measurement, but it does not move the track. This keeps the record of a block after the link has ended, or of a false lock, out of the cancellation, which mattered once the gains below were raised. The fourth outlier in a row sets the track from the measurement as the first one does, so that a real step of the channel is followed after four slots.

The other measurements update the track with shifts that depend on the measurement's SNR class. The classes are at least 14 dB (high), at least 11 dB (middle) and below 11 dB (low).

.. list-table:: Loop gains per slot
   :header-rows: 1

   * - Quantity
     - High
     - Middle
     - Low
     - State and format
   * - Timing
     - 2^-4, integral 2^-8
     - same
     - same
     - tau, 16.16 samples. Period correction, 1/65,536 sample per slot, clamped to +/-32,767
   * - Carrier phase
     - 2^-1
     - 2^-1
     - 2^-1
     - theta, 2^32 per turn
   * - Carrier frequency, on the advance per slot F / 4
     - 2^-1 (F += e_theta << 1)
     - 2^-2 (F += e_theta)
     - 2^-8 (F += e_theta >> 6)
     - F, phase units per sample with 13 fraction bits. When its whole part F >> 13 passes +/-(2^23 - 1), F is set to that limit and R to zero
   * - Doppler rate, on the change of the advance per slot R / 4
     - 2^-14 (R += e_theta >> 12)
     - same
     - same
     - R, clamped to +/-(2^19 - 1) (+/-11,642 Hz/s)
   * - Gain
     - 2^-1
     - 2^-2
     - 2^-2
     - amplitude, 18 bits, pulse peak of a unit symbol in sample units

The gain update is rounded, amp += (a - amp + 2^(s-1)) >> s. The truncating update of the earlier design settled up to 2^s - 1 LSB below the measured amplitude, which for the weakest link was a bias of -0.25 dB.

The frequency limit is also applied to F' in the prediction, so a link far beyond the range cannot wind up the rate. A restart from a measurement (the first one, or the fourth outlier in a row) sets timing, phase and gain and keeps F and R, because it follows a step of phase, timing or gain and not of Doppler. The track start loads F = f << 13 and R = 0, so no rate of a lost track is used again.

After the update the phase is moved to the new integer timing (theta += ((F >> 19) x moved) << 6). The timing and gain loops are second-order and first-order filters as before, and the carrier loop is third-order with the rate state. Each updates once per slot (51.2 us) with no extra loop delay, since the correction of slot T is applied before slot T + 1 is predicted.

The phase and gain loop gains follow from the pilot-only scenario rather than from a fixed allowance per error. Its links carry 2 to 5 degrees and 0.2 to 0.5 dB of gain and phase ripple with periods of 1.1 to 2.9 ms (21 to 57 slots) on top of Doppler rates up to 2,000 Hz/s. A loop narrow enough to meet the 1.4 % allowance against noise alone at 10 dB cannot follow such ripple, and the earlier narrow gains (1/32 and 1/1024) left 1.9 degrees of lag under the 2,000 Hz/s ramp alone. We chose each class's gains in a linear simulation of the loop under the four links' ripple and ramp, for the best worst-case residual at that SNR. The low class moved to phase 2^-1 and frequency 2^-8 with the rate state, whose 2^-14 takes up the ramp that the narrow frequency gain alone would lag behind. A block measures phase and relative gain with a standard deviation of 1 / sqrt(64 Es/N0) each, and the steady-state covariance of the loop gives the noise part of the record error.

.. list-table:: Loop noise, rms gain and phase error of a record (stage 1 / stage 2)
   :header-rows: 1

   * - Measurement SNR
     - Class
     - Noise only
   * - 4.8 dB
     - low
     - 5.00 / 4.97 %
   * - 10 dB
     - low
     - 2.75 / 2.73 %
   * - 12 dB
     - middle
     - 3.08 / 2.43 %
   * - 16 dB
     - high
     - 2.61 / 1.91 %

These exceed the allowance table of the specification's cancellation budget (1.4 % at 10 dB), and the tracking check of the development harness now compares against them. In the composed receiver the measurements that feed the tracks reach 13 to 26 dB once the links are cancelled, and the ripple term that the wider loops remove is larger than the noise they add. The figures are under `Cancellation in the composed receiver`_.

A track with no usable measurement for 32 slots, or for 64 slots before the first one, is lost, and so is one stepped with ``enable`` low.

Parameter records
~~~~~~~~~~~~~~~~~

Every step writes two records. The stage 2 record of slot T + 1 (the slot just measured) goes into an 8-entry store that is sent on the pass 3 timeline, and the stage 1 record of slot T + 2 into a single register that is sent on the pass 2 timeline. A store sends its next record, in slot order, on the first sample of its timeline whose index has reached the record's ``index`` less 256. The stage 1 record is sent 256 samples after its step, and the stage 2 record D2 - 1,792 samples after its step. D2 must be at least 1,792 samples plus the RTL step time (about 165 samples) for the stage 2 record to be on time. That holds for every D2 that the remodulators themselves allow, since they need about 2,360 samples. The longest wait, at D2 = 13,250, is 5.6 slots, so 8 entries suffice. A stage 1 record always leaves before the next step, so one register holds it.

.. list-table:: Remodulator record for slot U (U = T + 1 for stage 2, a = 0; U = T + 2 for stage 1, a = 1)
   :header-rows: 1

   * - Field
     - Value
   * - ``enable``
     - 1 when the track is live, has used a measurement and has had at least 4 updates
   * - ``index``
     - integer part of tau_a, less 1024 (half a slot before the pilot block)
   * - ``tag``, ``frame_slot``
     - slot count U at position 0, (frame slot + a) mod S
   * - ``delay_int``, ``delay_frac``
     - tau_a = tau + a (2048 + delta), rounded to 1/256 sample
   * - ``phase``
     - theta + (R >> 5) - (F >> 3) for stage 2, theta + (R >> 5) + (F >> 3) + d (F >> 13) for stage 1, the carrier phase at ``index``, modulo 2^32
   * - ``freq``
     - (F - (R >> 1)) >> 13 for stage 2 and (F + (R >> 1)) >> 13 for stage 1, the frequency at ``index``, saturated at +/-(2^23 - 1) and sign-extended to 32 bits
   * - ``rate``
     - R, sign-extended to 32 bits
   * - ``gain_i``, ``gain_q``
     - amplitude, 0. The whole carrier phase is in the NCO fields.

A CORDIC run takes 121 cycles. The sequencer programs and their longest runs are listed in the implementation section below. A block program must end before the taps of the next block start, about 3,840 cycles after its decision, and the last block must arm the assist within the 512 cycles before it leaves.

A track step must write its stage 1 record within the 508 cycles from its launch to the record's due time (see `Track events`_), less two cycles for every sample by which the step moves the record's index earlier. A normal update writes the record 357 to 368 cycles after the launch and a restart 266 to 273 cycles after it, which leaves 70 and 117 samples. These are the longest runs that the probe in the unit's simulation checks (``longest_step``, ``longest_restart``) saw in ``make -C tb/dev/estimator test`` and ``make -C tb/unit/estimator test`` at commit 3485320, and an assertion there fails a step that writes its stage 1 record more than 508 cycles after its launch. With the bound lowered to 300 cycles in a scratch copy, the assertion stopped ``short_frame`` at a step of 368 cycles. With the acquisition that follows the delay rate, at 43dd34d, the longest runs in the same harnesses were 374 and 275 cycles, which leaves 67 and 116 samples.

Before the rate state, at f60e9b0, the normal update took 309 to 313 cycles and the restart 290 to 296, and the unit testbench's restart case showed the margin directly: a step of 105 samples kept every record on time, one of 106 samples made the stage 1 record leave 4 cycles after the model's, one of 130 samples 50 cycles after it, and from about 360 samples the record left behind its index. That sweep was not repeated, so the new restart margin of 116 samples is arithmetic from the cycle counts. The stage 2 record is written earlier in the same program and is sent D2 - 1,792 samples after the step. At the lowest D2 of 2,352 samples it had 414 samples of slack after a normal update and 420 after a restart at f60e9b0. The rate terms put its write about 50 cycles later in a normal update, about 25 samples, which was not measured.

The track rules keep the step of a restart below that limit. A demodulator's instant moves by at most 24 samples per slot, 2^-6 sample per symbol through its period limit and 2^-5 through its timing correction. An outlier does not move the track, and the fourth outlier in a row restarts it from the measurement. With the outliers in consecutive slots the restart comes four slots after the last update and moves the record's index by at most 4 x 24 = 96 samples beyond the error left by that update. A normal update moves the index by a sixteenth of the timing error, and by at most one more sample through the clamped period correction, so it would need an error of about 1,100 samples to use up its 70. The cases in which these rules do not bound the step are given under Known issues below.

When a track is lost the step still writes both records, with ``enable`` low, and both stores stop after sending them. All three demodulators then get an assist with ``acquired`` low, ``index`` nine slots ahead and every other field zero. It leaves together with the last stage 1 record. The unit returns to SEARCH (or IDLE when ``enable`` is low).

Interface assumptions
~~~~~~~~~~~~~~~~~~~~~

* ``meas.phase`` is the demodulator's NCO phase at the block's first pilot symbol, and the link's carrier phase is that plus the angle of ``pilot_i``, ``pilot_q``.
* ``pilot_i``, ``pilot_q`` are scaled like the remodulator gain (pulse peak of a unit symbol in sample units), apart from the sequence gain of the matched filter that the amplitude scale removes. If a demodulator scales them differently, or its filter table changes without a rerun of ``tools/gen_estimator_bias.py``, the gain output carries the difference.
* A demodulator accepts an assist whose ``index`` is 1,024 samples or more before ``delay_int``.

Ordering rules
--------------

* A track step on a pass 2 sample uses only measurements that arrived before that sample. The RTL writes a measurement's tag and SNR on the cycle it arrives and forms the step three cycles after the sample, behind a three-register selection pipeline, which keeps that order. The step is applied in the fourth cycle (see `Track events`_). The rest of the measurement reaches the ring's block RAM within two cycles, pass 1 first when both passes deliver in the same cycle.
* The RTL reads the chosen measurement from its ring at the start of the step. A second measurement for the same slot and pass must not arrive while the step runs. A demodulator sends one per block, about 200 samples after it, and the step comes 512 samples after the block.
* After a rejected block the search restarts one sample late. The sample that follows the rejected block's last window sample is not searched, in the model as in the RTL. After a lost track the first pass 3 sample that follows the step is not searched either.
* Acquisition decisions take ten cycles in the RTL. A measurement that arrives within those cycles of the sample ending block 79, or in the cycle in which the RTL clears the ring flags, can be kept by the model and dropped by the RTL. Demodulators of a link that is not yet acquired send no measurements, so this only matters when a demodulator keeps sending after a lost track.
* Records and assists leave on a sample of their timeline in the model and two cycles later in the RTL.
* ``slots_per_frame`` must not change while a link is acquired. The RTL advances its frame-slot counters by one and wraps at S, where the model takes the remainder.

Cancellation in the composed receiver
-------------------------------------

The estimator's records are judged by the suppression that the composed bit-exact receiver reaches with them. We built ``make -C model`` and ran ``build/model/fsic_receiver --scenario CASE --receiver units --diagnose FILE`` on the pilot-only scenarios, once with the estimator model before this change and once after, with every other unit model the same. Figures are stage 1 / stage 2 suppression in dB.

.. list-table:: Suppression per link, stage 1 / stage 2 (dB)
   :header-rows: 1

   * - Scenario
     - Estimator
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - ``pilot_only``, from 15 ms
     - before
     - 22.0 / 23.2
     - 23.9 / 24.9
     - 21.2 / 22.5
     - 2.9 / 3.1
   * - ``pilot_only``, from 15 ms
     - after
     - 33.9 / 35.9
     - 30.0 / 31.4
     - 24.7 / 26.4
     - 3.1 / 3.1
   * - ``pilot_only_steady``, from 15 ms
     - before
     - 27.2 / 28.4
     - 29.8 / 31.1
     - 27.1 / 28.6
     - 2.9 / 3.1
   * - ``pilot_only_steady``, from 15 ms
     - after
     - 35.2 / 36.4
     - 31.1 / 32.3
     - 29.0 / 29.5
     - 3.1 / 3.1
   * - ``pilot_only``, 48 frames from 21 ms
     - before
     - 22.3 / 23.4
     - 23.4 / 24.5
     - 21.7 / 22.4
     - 6.1 / 5.6
   * - ``pilot_only``, 48 frames from 21 ms
     - after
     - 36.1 / 37.8
     - 36.2 / 38.3
     - 31.7 / 33.8
     - 29.97 / 31.5
   * - ``pilot_only_steady``, 48 frames from 21 ms
     - before
     - 27.4 / 28.6
     - 30.6 / 31.8
     - 31.0 / 31.5
     - 27.8 / 28.3
   * - ``pilot_only_steady``, 48 frames from 21 ms
     - after
     - 38.2 / 38.6
     - 38.5 / 39.4
     - 33.9 / 34.9
     - 30.6 / 32.1

The links are found one after the other, about 5 ms apart (at 4.3, 9.2, 14.2 and 19.1 ms into the run), because each is found only once the stronger ones are cancelled. In the 40-frame scenarios, measured from 15 ms, link 3 is therefore not yet acquired, and link 2 is still limited by the uncancelled link 3 (its pass 2 measurements average 12.2 dB, against 18.4 dB once link 3 is cancelled). The 48-frame rows are copies of the two scenarios with ``frames 48`` and ``measure_from_us 21000``, kept in ``build/estimator`` and not in ``tests/cases``. They show the steady state with all four links tracked. There links 0 and 1 reach the 33 dB design figure, while links 2 and 3 fall short of it (31.7 to 33.8 and 29.97 to 32.1 dB), and link 3 at stage 1 misses the specification's 30 dB by 0.03 dB in the scenario with ripple.

In the steady state with ripple the records carry 0.19 to 0.98 degrees and 0.05 to 0.18 dB rms against the channel truth (before: 2.4 to 4.2 degrees and 0.22 to 0.48 dB), and timing errors of 0.005 to 0.011 samples rms (before: up to 0.098 for link 3). Without ripple the mean gain error is -0.06, 0.00, -0.10 and -0.12 dB for links 0 to 3 (before: -0.08, -0.04, -0.17 and -0.24 dB). The gain and phase term still dominates the residual for links 2 and 3 (31.0 to 35.1 dB), and the pass 2 measurements that feed them reach 18.4 and 12.9 dB SNR.

Amplitude scale per sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We split the stage 1 residual of link 3 in ``pilot_only`` into its terms, from the window fit of ``fsic_receiver --diagnose`` and from the records against the channel truth. The largest parts were the phase (1.14 degrees rms, 34.0 dB below the link) and the gain (2.05 % rms, 33.8 dB), and 1.33 % of the gain error was a constant bias. The bias is the sequence gain of the matched filter described under `Update`_, and with the scale it is gone on every link. Loop gains, filter order and the prediction stay as they were. The figures below are stage 1 / stage 2 suppression in dB of the model, which the whole RTL equals record for record. ``pilot_only_ripple`` moves the ripples of ``pilot_only`` between the links (the weakest gets 4 degrees and 0.3 dB at 1.7 ms) with other delays, Dopplers and seed, and we checked the change on it and on the CI cases without tuning anything on them.

.. list-table:: Suppression per link, stage 1 / stage 2 (dB), before and after the amplitude scale
   :header-rows: 1

   * - Case
     - Scale
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - ``pilot_only``
     - before
     - 36.10 / 37.81
     - 36.18 / 38.26
     - 31.74 / 33.77
     - 29.97 / 31.54
   * - ``pilot_only``
     - after
     - 36.92 / 39.09
     - 36.27 / 38.38
     - 32.84 / 35.64
     - 30.71 / 32.94
   * - ``pilot_only_ripple``
     - before
     - 36.56 / 38.17
     - 34.51 / 37.82
     - 33.24 / 34.10
     - 29.12 / 30.81
   * - ``pilot_only_ripple``
     - after
     - 37.58 / 39.77
     - 34.60 / 37.96
     - 34.48 / 35.80
     - 30.65 / 32.90
   * - ``pilot_only_steady``
     - before
     - 38.24 / 38.55
     - 38.52 / 39.36
     - 33.88 / 34.86
     - 30.62 / 32.07
   * - ``pilot_only_steady``
     - after
     - 39.66 / 40.07
     - 38.80 / 39.61
     - 35.80 / 37.18
     - 31.57 / 33.69
   * - ``top_four_links``
     - before
     - 39.83 / 39.95
     - 40.57 / 40.48
     - 37.50 / 38.33
     - 34.46 / 34.81
   * - ``top_four_links``
     - after
     - 41.61 / 41.72
     - 40.67 / 40.60
     - 40.66 / 41.18
     - 38.62 / 39.09

In ``ci_units`` (link 2 alone) the stages went from 38.71 / 38.90 to 41.18 / 41.53 dB. After the change link 3 at stage 1 in ``pilot_only`` is limited by the phase (1.07 degrees, 34.6 dB), the gain about its mean (1.51 %, 36.4 dB), the phase slope within the slot (40.5 dB), the remodulator's pulse span and rounding (39.8 dB) and the timing (46.7 dB). The loop noise is most of the phase error, and the loop gains that would lower it lose more on links with faster ripple (run record *Estimator amplitude scale and loop trials for pilot-only suppression*).

Verification
------------

The development harness in ``tb/dev/estimator`` drives the Verilated RTL (all four links in ``estimator_harness``) and ``fsic::Estimator`` cycle by cycle with the same inputs and compares every assist and parameter record. It generates one framed QPSK link with root-raised-cosine pulses, delay, Doppler, drift and noise, and sends all three passes the same composite with offsets D1 and D2. A demodulator stand-in answers each assist with one measurement per pilot block. A case passes when RTL and model agree on every record, the link is acquired the expected number of times with the assist timing within one sample, the frequency within 500 Hz and the frame slot right, and (for cases without fades, measured at 10 dB or more) the rms gain and phase error of each stage is below 1.25 times the loop noise for the class that the stand-in's SNR selects, and the timing error below 0.5 % of a symbol. The noise figure comes from the steady-state covariance of the loop, computed in the harness. Since the harness channel carries no ripple, this checks that the loop filters the noise as designed and that the records are unbiased.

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
     - the better of passes 1 and 2 is used, and pass 3 reporting unlocked from slot 250 changes nothing
   * - ``enable_toggle``
     - 2
     - -15 kHz
     - 14 dB
     - 8
     - ``enable`` low for 10 slots during tracking, stop assists, second acquisition

.. list-table:: Acquisition results (assist against the true channel, time to the assist)
   :header-rows: 1

   * - Case
     - Acquired after (pass 3 input)
     - Timing error (samples)
     - Frequency error (Hz)
   * - ``acq_plus25k``
     - 4.19 ms
     - -0.081
     - +1.7
   * - ``acq_minus25k``
     - 4.18 ms
     - -0.015
     - -13.9
   * - ``acq_near9k77``
     - 4.16 ms
     - +0.076
     - -55.4
   * - ``acq_near19k5``
     - 4.20 ms
     - -0.096
     - +2.6

``harness_model --monte-carlo 20 PPM`` (model only) repeats the acquisition of every link at 4.8 dB for +/-25, +/-19.5, +/-9.76 and 0 kHz with random delay, phase and noise, 560 acquisitions in all, with the delay drifting at PPM (0 when it is left out). In every run every link was acquired with the right frame slot and no alias was wrong. One acquisition at +10 ppm (link 1 at 19.5 kHz) came out 2.44 kHz off, which is one turn in one of its eight FINE differences, and it is left out of the rms at that rate. When the alias is wrong the demodulators never lock, and the track is dropped after 64 slots and searched again.

.. list-table:: Acquisition statistics at 4.8 dB, 560 acquisitions per delay rate
   :header-rows: 1

   * - Delay rate
     - Timing error rms (sample)
     - Worst timing error (sample)
     - Frequency error rms (Hz)
   * - 0
     - 0.105
     - 0.322
     - 46.3
   * - +5, -5 ppm
     - 0.102, 0.103
     - 0.365, 0.332
     - 47.5, 46.2
   * - +10, -10 ppm
     - 0.103, 0.105
     - 0.322, 0.355
     - 46.9, 47.3
   * - +25, -25 ppm
     - 0.106, 0.103
     - 0.370, 0.337
     - 48.4, 47.9

Delay drift
~~~~~~~~~~~

The composed receiver was run (``fsic_receiver --scenario CASE --diagnose FILE``) on one noiseless pilot-only link, ``slots 1``, ``frames 240``, ``pilot_only 1``, ``noise 0`` and ``link 0 level_db 0 delay_us 4.0 doppler_hz 5000 delay_rate_ppm R``. At every rate from -30 to +30 ppm the link is acquired at 4.28 ms, the pass 1 demodulator reports lock at 4.67 ms and pass 3 at 4.80 ms, as at 0 ppm, and all three stay locked to the end of the link. The table gives the largest timing error of the enabled parameter records and the lowest suppression of any 2,048-sample window of the diagnosis from 0.6 ms after the first locked pass 1 measurement. The model measures each stage against the link itself, so no second link is needed. Every stage keeps above 30 dB from that time at every rate.

.. list-table:: One noiseless link under delay drift
   :header-rows: 1

   * - R (ppm)
     - Worst record timing error, +R / -R (sample)
     - Lowest window at +R, stage 1 / stage 2 (dB)
     - Lowest window at -R, stage 1 / stage 2 (dB)
   * - 0
     - 0.004
     - 41.2 / 41.5
     - 41.2 / 41.5
   * - 3
     - 0.020 / 0.013
     - 38.4 / 38.4
     - 39.6 / 40.1
   * - 5
     - 0.021 / 0.010
     - 37.7 / 37.7
     - 39.8 / 39.8
   * - 10
     - 0.020 / 0.017
     - 38.2 / 38.2
     - 39.0 / 39.9
   * - 17
     - 0.017 / 0.006
     - 37.6 / 37.8
     - 38.9 / 38.9
   * - 18
     - 0.017 / 0.009
     - 37.7 / 38.0
     - 39.1 / 39.0
   * - 20
     - 0.016 / 0.010
     - 37.5 / 38.0
     - 38.9 / 38.9
   * - 25
     - 0.015 / 0.017
     - 37.0 / 37.2
     - 38.0 / 38.0
   * - 30
     - 0.015 / 0.016
     - 37.0 / 37.0
     - 37.7 / 37.7

``event_after_halt`` (link 0, -3 kHz, 12 dB, S = 12) glitches blocks 2 to 5 of every 24 in every stand-in, 1,900 samples early and half a turn off in phase. The fourth of them restarts the track 1,900 samples early, so that the next step is due before the restart's program halts. The case passes when RTL and model agree on every record and at least one track event is formed at the first pass 2 strobe after a halt. It has no tracking bound. In the current run 21 events of 512 were formed there, every one in the second cycle after the halt, which is the first with a pass 2 strobe. With the glitch at 1,000 samples (a scratch copy) no event meets a halt and the case fails.

All 5,568 records of the ten cases matched between RTL and model, with and without ``FSIC_FUSED_CARRY``, and every case met its tracking bound. To show that the checks can fail, we built the harness once against a model whose stage 2 phase was one LSB off, which gave 2,761 mismatches in 5,568 records (every stage 2 record) and failed all ten cases, and once (model only) with a carrier phase gain of 1 instead of 1/2 in the middle and high classes, which failed ``pass_select`` at 3.50 % against a bound of 3.43 %. Both changes were made in scratch copies. For the fused build we left out the D input of the inverting chain function of the block accumulators, again in a scratch copy, and ``short_frame`` gave 175 mismatches in 626 records.

With the microcoded sequencer we planted two faults in scratch copies. The stage 2 record index of the program one LSB off gave 311 mismatches in 626 records of ``short_frame``, and the adder's carry-cell function without its inversion input gave 269 mismatches and 369 unmatched records in the same case under ``FSIC_FUSED_CARRY``. A ROM table edited by hand fails ``tools/gen_estimator_microcode.py --check``. With the regular sequence's amplitude scale on every slot, again in a scratch copy, nine of the ten cases failed (619 of 626 records differ in ``short_frame``).

With ``event_after_halt`` the harness compares 6,595 records, all equal, with and without ``FSIC_FUSED_CARRY``.

The independent unit testbench (``make -C tb/unit/estimator test``) passes all 17 of its checks. The assist leaves 2 cycles after the model's, within the six cycles that the testbench allows.

.. code-block:: sh

   make -C tb/dev/estimator test            # RTL against model, all cases
   make -C tb/dev/estimator test-fused      # the same with the carry-cell adders
   make -C tb/dev/estimator model           # model alone, with error figures
   build/estimator/harness_model --monte-carlo 20 25
   make -C tb/dev/estimator delay-rate      # delay-rate cases, RTL against model
   make -C tb/dev/estimator pnr GRADE=7     # synthesis and out-of-context place and route, four seeds

Delay-rate checks
~~~~~~~~~~~~~~~~~

Three checks hold the estimator to the specification's delay rate of +/-25 ppm. Each was run on 9c88171 and on d8e482a, the commit before the COARSE hops and the period, with the same test files in both trees.

The model check (``model-drift``, ``flow/check_drift.py``) runs ``fsic_receiver --diagnose`` and reads its report and diagnosis file. A line that does not parse, a missing acquisition line or a missing stage fails the check, and ``--self-test`` feeds it 13 bad inputs.

* The one-link cases of `Delay drift`_ at +25 and -25 ppm must be acquired, and every pass must lock no later than half a slot (1,024 samples) after the 0 ppm case (``drift_one_link_0ppm``) and stay locked until the link ends. A lock is decided once per pilot block, and by the time of lock 25 ppm has moved the block by 0.12 us, so the half slot asks for the same block as at 0 ppm.
* Two links (``drift_two_links_plus5ppm`` and ``drift_two_links_minus10ppm``) put link 1 at -20 dB, 37.3 us and -11 kHz beside link 0 drifting at +5 or -10 ppm. Every 2,048-sample window of link 0 from 0.6 ms after its first locked pass 1 measurement must reach 30 dB at both stages. Link 1 sits at the specification's power spread so that link 0 is measured at high SINR until link 1 is tracked.

The development harness takes the cases of ``tests/cases/estimator_delay_rate_dev.txt`` with ``--delay-cases``. They are checked like the built-in cases, without the Doppler-rate checks, and ``timing_window 24`` adds one rule. The rms timing error of every 24 consecutive enabled records from the first must stay below 0.5 % of a symbol. The window is short against the 60 to 100 slots that the timing loop needs to take up a ramp on its own, and long enough that the stand-in's measurement noise (0.02 sample per block, about 0.25 % of a symbol rms in the records) stays near 0.34 % of a symbol.

The top-level check is ``make -C tb/top delay_rate`` (unit section *System verification*).

.. list-table:: Delay-rate checks, lowest suppression or worst 24-record timing rms at stage 1 / stage 2
   :header-rows: 1

   * - Case
     - d8e482a
     - 9c88171
   * - ``drift_one_link_plus25ppm``, ``minus25ppm``
     - acquired at 4.28 ms, never locked
     - acquired at 4.28 ms, passes 1 to 3 locked at 4.669, 4.734 and 4.799 ms, as at 0 ppm
   * - ``drift_two_links_plus5ppm``
     - 27.0 / 27.6 dB
     - 38.3 / 38.7 dB
   * - ``drift_two_links_minus10ppm``
     - 21.3 / 22.0 dB
     - 32.5 / 35.4 dB
   * - ``drift_plus25ppm`` (harness, link 0, 10 dB)
     - assist 3.41 samples and 12.5 kHz off, 4.40 / 3.32 %
     - 0.450 / 0.408 %
   * - ``drift_minus25ppm`` (link 1)
     - assist 3.31 samples and 39.0 kHz off, 10.36 / 9.70 %
     - 0.311 / 0.302 %
   * - ``drift_plus5ppm`` (link 2)
     - 2.00 / 1.87 %
     - 0.563 / 0.539 %, a listed miss
   * - ``drift_plus3ppm`` (link 3)
     - 1.17 / 1.10 %
     - 0.422 / 0.408 %

RTL and model agreed on every record of the four harness cases in both trees. ``drift_plus5ppm`` fails at 9c88171 because the period that the track starts with is about 1 ppm off at 10 dB in this case, so the timing error grows by about 0.002 sample per slot after the first measurement, to 0.68 % of a symbol at the twentieth record, before the loop takes the difference up (see Known issues below).

Resources and timing
--------------------

Synthesis (``yosys``, ``read_slang`` with ``FSIC_FUSED_CARRY`` defined, ``synth_ecp5 -nowidelut``, as the top-level flow synthesizes) and out-of-context place and route (``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107``) of one estimator give the following. ``make -C tb/dev/estimator synth pnr`` runs them, the seeds side by side (four since the grade 7 work, ``SEEDS`` and ``GRADE`` select them, and ``PNR_OPTIONS=--detailed-timing-report`` adds the net timings to the reports). Logic cells are TRELLIS_COMB after placement. The packer counts a TRELLIS_DPR16X4 as six of them (four, and two for its write port), and it adds about two carry cells to every carry chain, so the synthesis report alone understates the placed figure by about 340 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Step sequencer
     - Microcoded sequencer
     - Stage 2 store in distributed RAM
   * - LUT4 (synthesis)
     - 3,645
     - 1,988
     - 2,001
   * - CCU2C (synthesis)
     - 1,126
     - 415
     - 415
   * - TRELLIS_DPR16X4 (synthesis)
     - 79
     - 57
     - 83
   * - Logic cells (TRELLIS_COMB after placement)
     - 6,835
     - 3,384
     - 3,553
   * - Flip-flops
     - 4,204
     - 2,498
     - 2,601
   * - EBR (DP16KD)
     - 6
     - 8
     - 5
   * - MULT18X18D
     - 2
     - 2
     - 2
   * - Fmax, seeds 1, 2 and 3 (MHz)
     - 118.2, 120.7, 123.3
     - 134.4, 134.5, 134.1
     - 133.5, 138.1, 128.5

The stage 2 record store moved from three EBRs to distributed RAM. Its block RAM read, without the output register, drove the remodulators' parameter inputs directly, and in the whole image it was the slowest dsp path (4.10 ns clock to output and 3.9 ns of routing into a stage 2 remodulator on seed 1). The store is now read into fabric registers, so every record and assist output of the unit comes from a flip-flop, and the records keep their content and cycle. The move costs 157 logic cells and 103 flip-flops per estimator and frees three EBRs, twelve in the image. Rerun at commit 92091f7 before the move, the same flow gave 3,396 logic cells, 2,498 flip-flops, eight EBRs and 138.97, 136.87 and 136.18 MHz. The amplitude scale per pilot sequence (section Update) came after the move, with its choice of sequence registered in front of the multiplier, and leaves 3,558 logic cells (2,006 LUT4s) and 2,603 flip-flops, with the same EBRs and multipliers, at 135.34, 130.75 and 132.45 MHz.

The COARSE hops and the period (section Timing, frequency and frame phase) add the hop registers, two operand sources and 113 program words. Synthesis gives 2,086 LUT4s, 439 CCU2Cs, 88 TRELLIS_DPR16X4 and 2,691 flip-flops (before 2,008, 428, 88 and 2,670), with the same five EBRs and two multipliers. Out of context on grade 7 (``make -C tb/dev/estimator pnr GRADE=7``, seeds 1 to 4 side by side, at commit 43dd34d) the unit takes 3,730 logic cells, 108 more than before, and every seed meets 107 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax at 3485320 (MHz)
     - Fmax (MHz)
     - Worst path
   * - 1
     - 120.26
     - 114.88
     - ``instruction`` source field through the operand select into ``accumulator``, 8.70 ns
   * - 2
     - 119.20
     - 113.28
     - ``instruction`` source field through the operand select into ``accumulator``, 8.83 ns
   * - 3
     - 115.04
     - 110.13
     - ``window_offset_c`` through the timing sum read into ``accumulator``, 9.08 ns
   * - 4
     - 121.74
     - 114.31
     - ``launching`` through the timing sum read into ``accumulator``, 8.75 ns

Grade 8 was not run for this change.

The operand's source selects, the program's timing-sum read and the arctangent read were then registered, and the select of the timing-sum address was replaced by one register (section Implementation). Every record, program run and output cycle stays the same, so the model is unchanged. Out of context on grade 7 (``make -C tb/dev/estimator pnr GRADE=7``, seeds 1 to 3 side by side and then seed 4) the unit at commit 61093b9 takes 3,728 logic cells and 2,759 flip-flops, against 3,744 and 2,692 at 53de0c0 before the change. Synthesis gives 2,084 LUT4s and 439 CCU2Cs (before 2,072 and 451). The worst seed meets 107 MHz by 12.7 %, against 7.8 % before.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax at 53de0c0 (MHz)
     - Fmax (MHz)
     - Worst path
   * - 1
     - 115.35
     - 124.55
     - program ROM output through the source decode into ``take_hop_sum``, 8.03 ns
   * - 2
     - 116.05
     - 120.57
     - ``accumulator`` through the record frequency saturation into ``freq``, 8.29 ns
   * - 3
     - 118.16
     - 124.56
     - ``quadrature`` through the square table into ``metric_frame``, 8.03 ns
   * - 4
     - 120.06
     - 124.91
     - ``instruction`` condition field through the branch into the program ROM address, 8.01 ns

Before the change the worst paths of seeds 1 to 3 ran from the ``instruction`` source field through the source decode and the operand select into ``accumulator`` (8.46 to 8.67 ns), and that of seed 4 from the arctangent ROM port through the CORDIC adder into ``z`` (8.33 ns). The worst paths no longer share a block.

Before the change to the microcoded sequencer we measured where the cells went by tracing each LUT and carry cell of the synthesized netlist forward to the registers it feeds. The sequencer and its registers took about 3,630 of the 5,900 LUT and carry-cell units, the sign correlator 730, the search and block decisions 370, the CORDIC 340, the block accumulators 310, the record emitters 250 and the measurement rings 160.

Implementation
~~~~~~~~~~~~~~

The sequencer is a small microcoded machine with one 44-bit adder. A program is launched by a block decision or a track event and runs until a halt word.

* The adder loads, increments, complements, negates, adds or subtracts an operand to or from an accumulator. The accumulator gate and the operand inversion sit in the carry cells.
* The operand is taken from a register file of 16 words of 44 bits in distributed RAM, the accumulator shifted right by one place or left by four, its low 16 bits, a 16-bit immediate at bit 0 or at bit 16, the CORDIC angle or magnitude, a block sum, the measurement time or phase, a product of the shared multiplier, the rounded amplitude product, the link's bias slope, the last block index, a timing sum, the hop sum or hop offset (8 H or 256 h) and the block count.
* Stores and the loads of the CORDIC inputs, multiplier inputs, record and assist fields, event index, frequency, rate and gain take the accumulator through fixed wiring. A field that starts at bit 16 of a 16.16 value is loaded from there, so no index is shifted. In the same way the record frequency is loaded from bits 37 to 13 (F >> 13, saturated at +/-(2^23 - 1)) and the first multiplier input from bits 36 to 19 (F >> 19), because a right shift costs one word per place.
* The program (955 words) and the CORDIC's arctangent table share one 1,024 by 36-bit ROM in two EBRs, the table in the top 32 words on the second port. The ROM's address register is the program counter, so every branch has one delay slot. ``tools/gen_estimator_microcode.py`` writes the ROM table between two marker lines of ``estimator.sv``, because the unit testbench compiles a fixed list of files, and its ``--check`` option fails when the table differs from the program.
* ``instruction`` takes the fetched word on every edge, so the operand's source selects are flip-flops loaded from the fetched word, and only the live values (accumulator, register file, CORDIC, block sum, products, hop registers) pass through gates into the adder. Every signed source is sign-extended on its own term.
* The program reads a timing sum from a register that holds the read of the cycle before. A ``tsum`` word must therefore come at least two words after its ``taddr`` load, and the sums must not be written in between. Every ``taddr`` load of the program is followed by a spare word, and the sums are written only in TIMING, where no program runs. The address register follows the window offset and holds the program's address while a program runs. A simulation assertion fails a running ``tsum`` word whose registered sum differs from the direct read, and another fails a TIMING window write whose read address is not the window offset.
* The arctangent port of the ROM has a fabric register behind it, because the block RAM clock-to-out went straight into the CORDIC's z adder. The CORDIC puts out the table address two cycles before its add. The first address goes out with the start, and every later iteration has at least one shift cycle before its add.
* The arithmetic of every step is that of the step sequencer, so the model is unchanged. Because the datapath is 44 bits wide no acquisition sum wraps, 32-bit phase and timing differences are sign-extended from bit 31 by shifting, and every clamp is a compare and a branch. The division of the fractional timing is a loop of eight restoring steps.
* The hop offset h (8 bits) and the hop sum H of the current COARSE half (13 bits) are fabric registers. A COARSE block decision adds h to H, or sets H to h in blocks 8 and 40, and the decision of block 7 clears h. Every block decision advances ``block_end`` by 2,048 samples. The program then loads the TIMING offset, or a COARSE block's hop of -1, 0 or 1, through the shift load, which adds it to ``block_end`` and, in a COARSE block, to h. A hop lands about 350 samples after its decision, and the next block's first tap comes about 1,900 samples after it.
* Blocks 39 and 71 share the division and the bias product, and a sign branch on the block count parts them. Block 39 adds twice its bias to the coarse sum, because the sum is halved after block 71, and clears the half sums so that block 40 starts them. Its peak position waits in word 12 (``FRAC``) until block 71 replaces it with the fraction, and the period is kept in word 7 (``ESUM``) until the track start.
* The fraction is not limited, so the whole-sample step f (floor(tau) - (n_79 - 126)) of the track start can exceed one sample. The program forms it from two products of the shared multiplier, one for the high and one for the low 16 bits of f. The steps d_8 and d_9 that the period adds are -1, 0 or 1 and take a compare each.
* The track step starts the CORDIC on the measurement's pilot correlation in its first word. The prediction, the timing error and the offset product are computed while the CORDIC runs. The program reaches the CORDIC wait after the CORDIC has finished, so every word before the wait counts. The normal update therefore forms its new timing, period correction and moved phase after the wait, from the timing error kept in a register, and the restart does not pay for them.

.. list-table:: Longest program runs, cycles from the launch
   :header-rows: 1

   * - Program
     - Cycles
     - Limit
   * - TIMING shift after block 7, to the halt
     - 52
     - about 3,840
   * - COARSE block, five CORDIC runs and the hop, to the halt
     - 705
     - about 3,840
   * - Block 39 with the division and bias of half A, to the halt
     - 867
     - about 3,840
   * - Block 71 with the division, bias, period and fraction, to the halt
     - 882
     - about 3,840
   * - FINE block, to the halt
     - 165
     - about 3,840
   * - Block 79 and track start, to the armed assist
     - 305
     - 503, when the assist leaves
   * - Track step with a normal update, to the stage 1 record
     - 374
     - 508, when the record is due
   * - Track step with a restart, to the stage 1 record
     - 275
     - 508, less two for every sample the record's index moves earlier

The first five rows come from a probe bound into a scratch build of the development harness, over its eleven cases and eight scratch cases with a delay rate (``delay_rate_ppm``) of -40 to +30 ppm. The last three rows are the longest that the development harness itself printed in the same runs and in ``make -C tb/dev/estimator rate``. The track step program is unchanged, and its longest runs differ from the 368 and 273 cycles of commit 3485320 only because the tracks start from other values. The development harness figures that this table gave before (1,578 cycles for a COARSE block, 1,727 for block 71, 407 to the armed assist and 451 for a track step) were measured at commit 9ed4ca3, when a CORDIC run took 301 cycles. Commit 6f81183 made the CORDIC shift four places per cycle.

Around the sequencer we also made these changes for area:

* The sequencer reads the block sums through the tap-side RAM, whose read address it takes over while a program runs, so the second copy of the sums is gone.
* The measurement payload and the stage 2 store are read without the read-first bypass that synthesis otherwise adds, since a read never meets a write of the same entry.
* The window sums clear inside their carry cells. The ring and store flags are cleared through the flip-flops' synchronous reset, since they are read only after a clear. The ring and stage 2 heads keep only the slot bits above their address, and the SNR thresholds are top-bit checks.

``make -C tb/dev/estimator test-fused`` runs the eleven harness cases again with ``FSIC_FUSED_CARRY`` defined and the behavioural carry cell in ``tb/dev/estimator/CCU2C.sv``, so the carry-cell tables are simulated as well as the plain adders.

Track events
~~~~~~~~~~~~

A track step is formed from the 16-bit compare of ``index_e`` with ``event_index``, the mode, ``busy`` and the selection results, and it fans out to about a hundred enables. On grade 7 the combinational form was the slowest path of the unit (``lost`` into the ``block_end`` enables, 9.11 ns on seed 4). The event is therefore registered at the end of the selection pipeline and applied one cycle later.

.. list-table:: Event registers, all cleared by ``rst``
   :header-rows: 1

   * - Register
     - Formed from
     - Used for
   * - ``track_event``
     - pass 2 strobe three cycles old, ``index_e`` at or past ``event_index``, WAIT or TRACK, not ``busy``
     - every write of the step and the program launch
   * - ``lost``
     - no measurement used, and ``enable`` low or the miss limit reached
     - the mode, the search restart, ``final_record``
   * - ``use_measurement``
     - ``enable_e`` and a candidate
     - ``started``, ``good``, ``miss``, ``chosen_enable``
   * - ``event_pass``, ``event_high``, ``event_middle``
     - ``select_q``, ``high_q``, ``middle_q``
     - ``chosen_pass``, ``high_snr``, ``middle_snr``
   * - ``event_enable``
     - ``enable_e``
     - SEARCH or IDLE after a lost track

The selection results must be taken with the event, because the pipeline behind them follows ``next_slot`` and new arrivals in the cycle before the event is applied. The other inputs of a step (``started``, ``good``, ``miss``, ``slot``, ``next_slot``, ``frame_slot``) are written only by the step itself or by block decisions, and block decisions run only below WAIT, so they hold over that cycle.

A pass 2 sample whose strobe enters at cycle c forms its event in cycle c + 3 and applies it in c + 4. ``frame_slot``, ``slot``, ``mode``, ``good``, ``miss``, the chosen pass and ``launch`` all take their new values at c + 5, and the program runs from c + 7. The chosen measurement is read from the ring in the cycle after the launch, as before. The stage 1 record is due at the emitter at c + 513, so a step program has 508 cycles from its launch to write it.

* No other launch can meet a track launch. A block decision needs a window in TIMING, COARSE or FINE, and a track event needs WAIT or TRACK. WAIT is entered only by the final block decision, after which no block window is taken until the track is lost.
* An event is never taken twice. The next pass 2 strobe comes two cycles after the event was formed, when ``launch`` is already high, and ``busy`` stays high until the program halts. The program loads the next ``event_index`` before it halts.
* After a lost track the first pass 3 sample after the step is still not searched, because ``path1`` of the sample whose strobe enters at c + 2 is taken at c + 3, before the mode changes at c + 5. This holds when the pass 2 and pass 3 strobes come in the same cycle, as in the development harness. With the pass 3 strobe one cycle after the pass 2 strobe the RTL now also leaves out the sample entering at c + 3, which the earlier RTL searched. No run covers that phase, and whether the model agrees there was not checked.

Two simulation assertions check these rules. One fails when an event is formed while an applied event's program has not halted, and the other when a track launch meets a block launch or a launch arrives while a program is launching or running. The development harness and the unit testbench build with ``--assert``. In scratch copies, dropping ``!busy`` from the event fires the first at slot 89 of ``acq_plus25k``, and dropping ``running`` from ``busy`` fires it as well. With the error limit raised (``+verilator+error+limit+20``) both copies also fire the second (launch at the track entry 337 while a program runs). No copy was found in which the launch check fires alone.

Out of context on grade 7 (``make -C tb/dev/estimator pnr GRADE=7``, seeds 1 to 4) the unit reaches the following. The arrivals into the event registers come from ``PNR_OPTIONS=--detailed-timing-report``, and the longest fan-out nets from ``make -C tb/dev/estimator fanout GRADE=7``, which routes the same seeds again with a post-route script (``event_fanout.py``) and reproduced the same Fmax.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax before (MHz)
     - Fmax (MHz)
     - Worst path
     - Compare into ``track_event``
     - ``track_event`` net, 38 sinks
     - ``lost`` net
   * - 1
     - 112.65
     - 115.82
     - arctangent ROM port through the CORDIC adder into ``z``, 8.63 ns
     - 4.77 ns
     - 1.60 ns
     - 0.89 ns
   * - 2
     - 118.25
     - 116.33
     - ``window_offset_c`` through the timing sum read into ``accumulator``, 8.60 ns
     - 5.01 ns
     - 1.67 ns
     - 1.28 ns
   * - 3
     - 113.06
     - 118.11
     - ``launching`` through the timing sum read into ``accumulator``, 8.47 ns
     - 4.55 ns
     - 1.81 ns
     - 1.39 ns
   * - 4
     - 109.83
     - 117.33
     - arctangent ROM port through the CORDIC adder into ``z``, 8.52 ns
     - 5.41 ns
     - 1.74 ns
     - 0.94 ns

On grade 8 the same sources reach 132.26, 137.67, 130.77 and 131.98 MHz (before 135.34, 130.75, 132.45 and 117.90), limited by the sequencer operand into ``accumulator`` (7.26 to 7.65 ns). ``lost`` now arrives at its register at 3.90 to 4.35 ns on grade 7. Every fan-out net of the event registers stays below 2 ns, so they have no second copies. The unit has 3,560 logic cells and 2,610 flip-flops after placement, 2 and 7 more than before. The new worst paths start at the unregistered arctangent port of the program ROM (about 4.8 ns to its first adder input) and at the timing sums' distributed RAM read into the sequencer operand.

Doppler-rate tracking
---------------------

The track carries a rate R beside its frequency, as the specification's section Doppler-rate tracking plans. Its rules are given in sections Update and Parameter records above. The other units see the change only in the ``rate`` field and in the records' phase and frequency.

.. list-table:: Track state
   :header-rows: 1

   * - State
     - Register file word
     - Format
     - Set at the track start
   * - tau
     - 0 (``TAU``)
     - 16.16 samples
     - tau of block 79 plus eight slots
   * - theta
     - 1 (``THETA``)
     - 2^32 per turn
     - theta of block 79 plus eight slots of f
   * - period correction
     - 2 (``PD``)
     - 1/65,536 sample per slot
     - the acquired period P
   * - F
     - 3 (``FREQ``)
     - phase units per sample with 13 fraction bits, whole part within +/-(2^23 - 1)
     - f << 13
   * - R
     - 12 (``RATE``, ``FRAC`` during acquisition)
     - 2^-24 phase units per sample per sample, within +/-(2^19 - 1)
     - 0
   * - gain
     - 4 (``AMP``)
     - 18 bits
     - 0

Word 12 holds the half A peak position from block 39 and the fractional timing from block 71 until the track start has used it. The outlier gate forms the gain over four in each of its two compares, since the temporary that held it is gone.

Built against the plan
~~~~~~~~~~~~~~~~~~~~~~

The arithmetic is the plan's, with one addition. The record frequency (F +/- (R >> 1)) >> 13 can pass the frequency limit by up to 32 when F is just inside it and R is large, and in the 24-bit field it would then read as the opposite band edge. The ``freq`` load therefore saturates it at +/-(2^23 - 1), and the model does the same. No run reaches the limit, so the saturation is covered only by reading.

The program differs from the plan in three ways.

* The ``freq`` load takes accumulator bits 37 to 13 and the first multiplier input bits 36 to 19, so the record frequencies and F >> 19 need no right shifts. The block 71 product shifts its fraction up by 19 places to match, six words in a program that has about 3,000 cycles to spare.
* The normal update forms its timing, period correction and moved phase after the CORDIC wait. The step reaches the wait after the CORDIC has finished, so this takes the work off the restart's path.
* The assembler rejects a label that is defined twice.

.. list-table:: Program figures
   :header-rows: 1

   * - Figure
     - Before, f60e9b0
     - Built, 3485320
     - Limit
   * - Program words
     - 745
     - 842
     - 992
   * - Track step with a normal update, to the stage 1 record
     - 309 to 313 cycles
     - 357 to 368 cycles
     - 508
   * - Track step with a restart, to the stage 1 record
     - 290 to 296 cycles
     - 266 to 273 cycles
     - 316 for a step of 96 samples
   * - Block 79, to the armed assist
     - 245 cycles
     - 249 to 253 cycles
     - 503

The plan started from 640 words and a 451-cycle step, figures from before the four-place CORDIC, and estimated about 710 words and 497 cycles. The restart limit of 316 cycles is 508 less two cycles for each of the 96 samples that the track rules allow a restart to move its record.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesis adds 2 LUT4s, 13 carry cells, 5 TRELLIS_DPR16X4 (the rate field of the stage 2 store) and 67 flip-flops, to 2,008, 428, 88 and 2,670. The EBRs and multipliers stay at five and two. Out of context on grade 7 (``make -C tb/dev/estimator pnr GRADE=7`` with ``SEEDS="1 2"`` and then ``SEEDS="3 4"``, at commit 3485320) every seed meets 107 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax at f60e9b0 (MHz)
     - Fmax (MHz)
     - Worst path
   * - 1
     - 115.82
     - 120.26
     - ``instruction`` through the register file read into ``accumulator``, 8.31 ns
   * - 2
     - 116.33
     - 119.20
     - ``window_offset_c`` through the timing sum read into ``accumulator``, 8.39 ns
   * - 3
     - 118.11
     - 115.04
     - arctangent ROM port through the CORDIC adder into ``z``, 8.70 ns
   * - 4
     - 117.33
     - 121.74
     - ``instruction`` through the register file read into ``accumulator``, 8.21 ns

The unit takes 3,622 logic cells after placement, 62 more than before and 22 more than the plan's estimate, and 2,670 flip-flops. The new loads sit behind the accumulator register and add no term to the operand select, so the paths into ``accumulator`` and ``z`` keep their cells.

Rate settling
~~~~~~~~~~~~~

The rate gain of 2^-14 is small against the frequency gains of the high and middle classes. There the wide frequency loop takes up a rate step at once in phase, and R follows it only with a time constant of about 2^(14 - q) slots, 8,192 slots in the high class and 4,096 in the middle class. After a step of 5,000 Hz/s the linear loop brings R within 3 times its noise (93, 140 and 171 Hz/s at 16, 12 and 10 dB) after 1.21 s in the high class, 0.52 s in the middle class and 22 ms in the low class. A harness case that checks the ``rate`` field must wait that long or check the low class only. In ``ramp`` trials of 1,200 slots at 3,000 Hz/s (scratch copies of the development harness, model only) the high class left R 2,750 Hz/s short and the low class 125 Hz/s short on average, while the gain and phase error of the records stayed within the harness bound of 1.25 times the loop noise in both.


Pilot-only suppression
~~~~~~~~~~~~~~~~~~~~~~

The composed bit-exact receiver (``build/model/fsic_receiver --scenario tests/cases/CASE.txt --receiver units``) was run on the three pilot-only scenarios with the model of bba607f (before) and of 3485320 (with the rate state). Every stage keeps the specification's 30 dB, and no link moves by more than 0.53 dB. The scenarios' links are measured mostly in the middle and high classes, where only the rate gain changed, and their ramps of up to 2,000 Hz/s cost those classes little. The RTL was not run on these scenarios.

.. list-table:: Suppression per link, stage 1 / stage 2 (dB)
   :header-rows: 1

   * - Case
     - Model
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - ``pilot_only``
     - before
     - 36.92 / 39.09
     - 36.29 / 38.38
     - 32.83 / 35.67
     - 30.61 / 32.87
   * - ``pilot_only``
     - after
     - 36.88 / 39.03
     - 36.29 / 38.38
     - 32.80 / 35.58
     - 30.71 / 32.86
   * - ``pilot_only_ripple``
     - before
     - 37.59 / 39.77
     - 34.62 / 37.97
     - 34.44 / 35.86
     - 30.54 / 32.82
   * - ``pilot_only_ripple``
     - after
     - 37.58 / 39.77
     - 34.61 / 37.96
     - 34.27 / 35.33
     - 30.46 / 32.74
   * - ``pilot_only_steady``
     - before
     - 39.72 / 40.11
     - 38.79 / 39.59
     - 35.77 / 37.16
     - 31.63 / 33.72
   * - ``pilot_only_steady``
     - after
     - 39.66 / 40.10
     - 38.80 / 39.60
     - 35.82 / 37.20
     - 31.55 / 33.64

Checks
~~~~~~

* The development harness bounds the record noise by the steady-state covariance of the three-state loop with the new gains (2.75 / 2.73 % at 10 dB), because ``short_frame`` at 10 dB fails the figure of the earlier two-state loop (3.09 % against 1.25 x 2.40 %).
* The unit's simulation checks assert that a track step writes its stage 1 record within 508 cycles of its launch, and keep the longest runs, which ``ESTIMATOR_EVENT_COUNT`` prints.
* ``make -C tb/dev/estimator test`` passes its 11 cases with 6,595 records equal, ``test-fused`` as well, and ``make -C tb/unit/estimator test`` passes its 19 checks, all at 3485320. ``event-fault`` is still caught.
* The glitch of ``event_after_halt`` and of the unit testbench's case with a track event after a halt is now 1,950 samples, because the shorter restart halted before a step 1,900 samples early fell due and both cases then missed the event at the first strobe after the halt.
* At the top level, at 45f6a49, ``make -C tb/top ci`` passed 223 checks and ``make -C tb/top four_links`` 4,536, with suppression from the RTL's remodulated links of 38.5 to 41.7 dB. The other top-level runs were not repeated.
* With the rate term left out of the record phase in a scratch copy of the model, ``short_frame`` gave 617 mismatches in 626 records. The ramp, reversal and rate cases of the specification's test list are not in these harnesses yet.

Known issues
------------

* The period that a track starts with comes from the parabola peaks of the two COARSE halves and carries their noise. In the development harness the rms timing error of the first 24 enabled records reaches 0.42 to 0.56 % of a symbol at 10 dB, with ``drift_plus5ppm`` above the 0.5 % rule. In a model-only sweep of the harness at 4.8 dB (three seeds each at 0, +3, +5, +25 and -25 ppm, 720 slots) 8 of 15 runs exceeded it, at 0.55 to 1.08 %, including two of three at 0 ppm (0.72 and 0.58 %), where d8e482a gave 0.34 % on every seed. After about 40 slots the error is back at the noise of the records.
* With a second link at -6 dB instead of -20 dB, link 0 of the two-link cases falls below 30 dB after lock until link 1 is tracked (about 9.6 ms): 26.4 dB at +5 ppm and 26.7 dB at -10 ppm at stage 1, against 30.4 dB at 0 ppm, and at -10 dB 31.0 dB at -10 ppm. At +5 ppm the timing term dominates, with a fitted timing error of 0.10 sample from 6.5 to 7.1 ms, and at -10 ppm the gain and phase term, with 2.5 degrees. Once link 1 is tracked every stage keeps 37.8 dB or more. This was run on the model only.
* At +/-25 ppm and 10 dB the Doppler rate of the records after the 508-slot settling exceeded 3 sigma in 3 of 6 model-only harness runs (3.10 to 3.96 sigma), with acquisition frequency errors of 31 to 43 Hz against 3 to 22 Hz at 0 to 5 ppm. This is the start transient of `Rate settling`_, and the delay-rate cases therefore leave the Doppler-rate checks out.
* The unit takes 3,728 logic cells against its fit budget of 2,600, so four estimators are about 4,500 cells over that budget. The operand selection of the sequencer is the largest single block (about 400 LUT4s), followed by the sign correlator and its popcounts (about 750).
* The unit uses five EBRs, three more than the plan's two per estimator. The program ROM takes two of them because the program is longer than 480 words, and the measurement payloads take three although they save few logic cells. Moving the payloads (32 entries of 92 bits) to distributed RAM as well would cost about 370 logic cells per estimator (46 distributed RAM cells and a 92-bit read multiplexer).
* The bound of 96 samples on a restart's step (section Parameter records) holds only for outliers in consecutive slots and a track that followed its link at the last update. A slot without a usable measurement neither counts as an outlier nor clears the count, while an outlier clears the miss count, so up to 31 missed slots can lie between two outliers and the restart can come up to 128 slots after the last update. The first measurement of a track also sets it directly, up to 63 slots after the track start, and a link whose delay changes by more than the period correction's 0.5 sample per slot leaves a growing error. In these cases a restart, or a normal update after a long run of outliers and missed slots, can move the stage 1 record's index by more than the 105 samples of slack, and the record then leaves later than the model's. No run covers them.
* In ``pilot_only`` links 2 and 3 reach the specification's 30 dB at every stage but not the 33 dB design figure at stage 1 (32.84 and 30.71 dB), and link 3 misses it at stage 2 as well (32.94 dB). Before all four links are tracked (the last at about 19 ms) no stage meets it, because the links are found about 5 ms apart.
* The tracking loops are set for the pilot-only scenario's ripple. Against noise alone they pass 1.5 to 2 times the noise of the earlier narrow loops, and at 10 dB and above they exceed the 1.4 % allowance of the specification's cancellation budget. The development harness checks against the loop noise instead. The rate state would allow narrow loops that meet the allowance, but those lose the specification's 30 dB against the ripple, so the gains stay wide.
* The ``rate`` field is a usable estimate of the link's rate only after 1.21 s in the high class and 0.52 s in the middle class (section Rate settling). The records' phase and frequency do not depend on it.
* The frequency saturation of the records and the frequency and rate clamps of the track are not reached by any run.
* Pass 3 measurements are not used, although they are 0.4 to 0.8 dB better than pass 2 in the composed receiver.
* The alias choice near 19.5 kHz is marginal on link 1, whose regular sequence has the largest bias slope. Of the 3,920 acquisitions at 4.8 dB under `Verification`_ none chose the wrong alias, and one came out 2.44 kHz off.
* A hop decided in block 71 moves the taps of the FINE blocks away from those of block 71, and the first FINE difference then carries the change of a_C with the tap lateness. In a scratch copy of the model that forced a hop there, one noiseless link at 0 ppm came out 10 to 25 Hz off on links 0, 1 and 3 (1 Hz on link 2), against 0.05 Hz without it. At 4.8 dB the rms frequency error did not change measurably when block 71 made no hops (45.7 and 49.3 Hz at 0 and +25 ppm).
* The ``pilot_i``, ``pilot_q`` scale and the ``meas.phase`` reference are assumptions (see `Interface assumptions`_). With the amplitude scale the mean gain error of the records in ``pilot_only`` is -0.14 to +0.07 % on every link and stage.
* Re-centring assists to a demodulator that has lost lock while the track is good are not sent. A demodulator that drops out stays out until the track itself is lost.
* The pass 1 and pass 2 inputs are never searched. A link is found only on the pass 3 residual.
