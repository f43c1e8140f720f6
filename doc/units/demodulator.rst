Link demodulator
================

The link demodulator recovers one QPSK link from one sample stream. Twelve copies are placed, one per
link and pass. Each copy filters the stream with a root-raised-cosine matched filter at the symbol
instants chosen by its timing loop, derotates the result with its carrier NCO, and makes a decision per
symbol. The decisions of a slot are held until the pilot block of the next slot has been measured. The
slot is then released with a complex correction interpolated between the two pilot blocks, which
removes the residual phase and normalises the amplitude, so that a unit symbol comes out as +/-7.

The unit does not search for a link. The estimator starts it with an assist record that names the
sampling instant of a slot's first pilot symbol, with the carrier phase and frequency. From then on the
timing and carrier loops track the link, and the pilot blocks give the measurement record, the SNR and
the lock state.

The C++ class ``fsic::LinkDemodulator`` (``model/src/demodulator.cpp``) is the reference for the
records. The RTL matches it bit for bit and record for record, and the rules below are written so that
the result depends on sample indexes and not on cycle timing.

Ports
-----

All ports are in the dsp domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Use
   * - ``clk``, ``rst``
     - in
     - logic
     - 80 MHz clock, reset asserted asynchronously and released synchronously
   * - ``samples``
     - in
     - ``sample_stream_t``
     - one sample in two cycles, strobe high on alternate cycles
   * - ``assist``
     - in
     - ``demod_assist_t``
     - start, re-centre or stop record from the estimator
   * - ``enable``
     - in
     - logic
     - low stops the link and drops a pending assist record
   * - ``slots_per_frame``
     - in
     - [3:0]
     - frame length in slots, 1 to 12
   * - ``symbols``
     - out
     - ``symbol_stream_t``
     - decisions in tag order, one record per symbol
   * - ``meas``
     - out
     - ``demod_meas_t``
     - one record per pilot block
   * - ``locked``
     - out
     - logic
     - lock state after the latest pilot block
   * - ``snr``
     - out
     - [15:0]
     - averaged Es/N0, signed dB in 8.8

``PASS`` does not change the logic. ``LINK`` selects the pilot sequences.

Interface rules
---------------

- ``samples.strobe`` must alternate, high on one cycle of two. The unit acts on a sample in the cycle
  after its strobe.
- An assist record must arrive at least two cycles before the strobe of the sample whose index it names.
  The unit holds one record, and a later record replaces a pending one. A record that arrives in the
  cycle just before that strobe replaces the pending one and clears the registered compare, so neither
  acts at that sample. A record that arrives in the strobe cycle of the sample at which the pending
  record acts does not stop that record, and it then waits for its own index.
- The record is compared with the index of the previous sample plus one. Where the stream index jumps
  (a residual stream after a DELAYS write), a record that names the first index after the jump does not
  act there, and one that names the index after the last one before the jump acts at the first sample
  after it.
- Symbol records come in tag order, one per job. Jobs start three, four or five samples apart, so two
  records are at least six cycles apart and eight apart on average.
- The fields of a symbol or meas record are valid only in the cycle of its strobe. Most of them are
  read from internal registers that move on afterwards.
- ``slots_per_frame`` must only change while the link is stopped, because the decision and release
  sides count frame slots separately.

Operation
---------

Input ring and job start
~~~~~~~~~~~~~~~~~~~~~~~~

Each sample is written into a 48-sample ring. The timing state holds the instant ``t`` of the next
symbol (16.24 samples, in sample-index units) with its tag and frame slot. Sample ``n`` starts the job of
that symbol when all of the following hold:

- the link is running and ``enable`` is high,
- no assist record was acted on at this sample,
- at least three samples have passed since the previous job started (``gap`` counts samples),
- ``late = n - floor(t) - 9``, taken as a signed 16-bit value, is zero or more.

In tracking ``late`` is zero. The filter's newest tap is the sample ``floor(t) + 9``, which is
``late`` positions behind ``n`` in the ring.

Matched filter
~~~~~~~~~~~~~~

The filter has 18 taps at sample spacing and 32 polyphase phases. Phase ``p`` is the top five bits of
the fraction of ``t`` and stands for the offset ``mu = (p + 0.5) / 32`` sample. Tap ``j`` weights the
sample ``floor(t) + 9 - j`` with

``c[p][j] = round(4096 * h(mu + j - 9))``

where ``h`` is the root-raised-cosine pulse (roll-off 0.25, 4 samples per symbol) with unit peak,
divided by its energy at the sample points, so that a transmitted pulse of peak ``A`` gives ``A`` at the
filter output. The output is

``y = sat17((2048 + sum_j c[p][j] * x[j]) >> 12)``

for I and Q alike, where ``sat17`` limits to +/-65535 and ``>>`` is an arithmetic shift. The tables
come from ``tools/gen_demod_tables.py``.

The input ring puts sample ``n`` in bank ``n mod 3``, and each of the three multipliers of a rail reads
one bank. The coefficient ROM is therefore addressed by phase, bank of the newest tap and cycle, so that
each word already holds the coefficients in lane order and no rotation is needed in the fabric.

Banks 1 and 2 are block RAMs of which 16 words are used, and bank 0 is distributed RAM. All three are
addressed one cycle ahead of the tap registers, bank 0 through an address register, so that the taps
of all lanes arrive together. A block RAM costs no logic cells, while a bank of distributed RAM costs 54
of them. The ring is never read at a word that is being written, because a job reads samples at most 28
behind the newest one and the banks hold 48, so read-during-write behaviour is left undefined.

Derotation
~~~~~~~~~~

The NCO phase register holds the carrier phase at the current sample less nine samples of frequency,
which is the phase at the symbol's instant when its job starts. The job uses the register value
``phi`` before this sample's advance. The angle index is ``phi[31:24]`` and the table entry at index
``i`` is ``round(32768 * sin(2 pi (i + 0.5) / 256))``, built from a quarter-wave table by symmetry. With
``c = cos`` and ``d = -sin``,

``k1 = c * (y_i + y_q)``, ``k2 = y_i * (d - c)``, ``k3 = y_q * (c + d)``

``z_i = sat17((k1 - k3 + 2^14) >> 15)``, ``z_q = sat17((k1 + k2 + 2^14) >> 15)``

The three constants ``c``, ``d - c`` and ``c + d`` of every angle are stored in one EBR of 1,024 18-bit
words, addressed by the angle and the product.

Decisions and loop errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The decision ``d`` is the known pilot symbol at positions 0 to 31 and the sign of ``z`` elsewhere (bit
1 maps to -1, a zero component counts as +1). The raw errors are

- phase: ``e_p = z_q d_i - z_i d_q``,
- timing (Mueller and Mueller): ``e_t = (d'_i z_i + d'_q z_q) - (d_i z'_i + d_q z'_q)``, where the
  primes mark the previous job of the track, and ``e_t = 0`` for the first job after a start.

Both are scaled by the amplitude of the latest pilot block. With ``s`` the position of the leading one of
``|C_i| + |C_q|`` (see below) and ``u = max(s, 10) - 10``, the stored error is
``(32 e) >> u`` limited to -2048 to 2047. Before the first pilot block of a track the stored errors
are zero. They are also zero while the latest block result of the track is below the good threshold
of 3.0 dB (see Block results), which holds both loops. A job takes that state at its own sample, so it
sees a block result due at that sample. A restart clears it, and the first block of a track then
decides. Errors go into a four-entry store indexed by the job number.

Loop update
~~~~~~~~~~~

Job ``k`` reads the errors of job ``k - 3`` (``E_p``, ``E_t``) and updates the track as follows.

- Carrier: the NCO advance at this sample becomes ``phi + f + E_p * 2^13``, and the frequency ``f``
  grows by ``E_p * 2^3`` from the next sample on. The second accumulator adds ``rate`` (2^-24 phase
  units per sample per sample) to ``f`` each sample. Its input is held at zero.
- Timing: the next instant is ``t + P + E_t * 2^8`` (2^-24 samples), using the period ``P`` before this
  job's update, and then ``P`` becomes ``limit(P + (E_t >> 1))`` within 4 +/- 2^-6 samples.
- While the loops hold, both errors read as zero, so ``f`` and ``P`` keep their values and ``t`` and
  ``phi`` advance by them alone.

Pilot correlation
~~~~~~~~~~~~~~~~~

At pilot positions ``r = z conj(p)`` with ``p`` the pilot symbol. Position 0 starts
``C = r`` and ``S = 0``, and positions 1 to 31 add ``r`` to ``C`` and
``m(r_i - r'_i) + m(r_q - r'_q)`` to ``S``, where ``r'`` is the previous position's term and ``m`` is
the one's complement magnitude (``-x - 1`` for negative ``x``). Position 0 also captures the tag,
``floor(t)``, the top eight fraction bits of ``t``, ``phi`` and ``f`` for the meas record. After
position 31 the loop scaling ``s`` takes this block's value at once.

Block results
~~~~~~~~~~~~~

The results of a block take effect with the 96th sample after its last pilot job, ahead of an assist
record at that sample. A restart or stop at an earlier sample cancels them, with the meas record.

- SNR: ``L(x)`` is the log2 of ``x`` in 8.8, formed from the leading one and a 32-entry table of the
  five bits below it (zero gives zero). With ``P = C_i^2 + C_q^2``,
  ``snr = limit(((L(P) - 2 L(S)) * 3083 >> 10) + 969)``, or 32767 when ``S`` is zero. The offset is
  ``10 log10((98.94 / 64)^2)`` for Gaussian noise, because the mean of ``S`` is ``98.94`` times the noise
  standard deviation per dimension.
- Lock: a block counts as good at 3.0 dB or more and as bad below 1.0 dB. The link locks after two good
  blocks in a row and unlocks after three bad blocks in a row.
- ``snr`` port: the first block of a track sets it, later blocks move it by a quarter of the difference.
- Weight: with ``e = s`` of the block and ``X = max(e, 10) + 6``,
  ``W = conj(C) * 448 * 2^X / P`` per component, truncated toward zero, or zero when ``e < 10``.
  The bound ``|W| < 40547`` follows from ``|C| >= 2^e / sqrt(2)``.
- Pair: the previous block's weight ``W_a`` (exponent ``X_a``) and this block's ``W_b`` (``X_b``) are
  shifted arithmetically to the smaller exponent ``X``. The pair and the new lock state wait for the
  release of the previous slot.
- Meas record: tag, index and fraction of position 0, ``pilot = C >> 6`` (input sample units per unit
  symbol), ``phase = phi`` and ``freq = f`` of position 0, ``snr`` of this block and the new lock state.

Release
~~~~~~~

Job ``k`` of a track releases decision ``k - 576`` once the track has run 576 jobs, which is one slot
and 64 symbols. The pair is taken at position 0. Positions 0 to 31 use ``W_a``, and position ``p`` of
the data uses ``W = W_a + ((p - 16) (W_b - W_a)) >> 9``, formed by an accumulator started at position
16. The soft values are ``limit((Re(z W) + 2^(X-1)) >> X, 7)`` and the same for the imaginary part,
with ``z W`` formed by the same three products as the derotation. The hard bit is the sign of the
unrounded product. The record carries the pilot flag, the frame slot and the lock state of the pair.

Assist records
~~~~~~~~~~~~~~

A pending record acts at the sample whose index equals ``assist.index``, found by comparing it with the
previous index plus one in the cycle before the strobe. No job starts at that sample.

.. list-table::
   :header-rows: 1

   * - Record
     - Action
   * - ``acquired`` low
     - stop: the link stops and unlocks, and work in flight is cancelled
   * - position bits of ``tag`` not zero, or ``index - delay_int - 9 > 8``
     - ignored
   * - ``tag`` and ``frame_slot`` equal those of the track's next symbol
     - re-centre: ``t``, ``phi`` and ``f`` are loaded, the loops and the release continue
   * - any other
     - restart: as re-centre, and the track starts again at the named symbol with ``P = 4``, cleared
       loop errors, no pilot history and an unlocked state

Loading sets ``t = delay_int + delay_frac / 256``, ``f = assist.freq`` and the NCO register to
``assist.phase - 8 f``, which is the register value after this sample's advance. A stop or restart
cancels the jobs started in the eleven samples before it, with their records, and any block result
not yet taken.

A re-centre is seamless when ``index`` lies between ``delay_int + 6`` and ``delay_int + 9``, because the
track's next symbol is then the named one, and we recommend ``delay_int + 7``. A start may name an index
up to 32,000 samples ahead of ``delay_int``.

Reset
~~~~~

``rst`` stops the link and clears the pending assist with its registered compare, the lock state, the
loop errors and their hold, the block history and all work in flight, and it drops records not yet
sent. The normaliser register has no reset, because the job pipeline and the valid bits are cleared
and nothing reads it before a job loads it. The input ring, the NCO and the track
registers keep their contents. The next start loads the NCO and the track, and the ring is rewritten by
the next 48 samples, so the first job after a reset must start 48 samples or more after it. The model
matches the RTL only under that condition.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample, ring
     - 18-bit signed
   * - filter coefficient
     - 12-bit signed, 4096 for unit gain
   * - ``y``, ``z``, buffered decision
     - 17-bit signed, +/-65535, sample units
   * - sine and cosine
     - 17-bit signed, 32768 full scale, 256 steps per turn
   * - NCO phase, frequency
     - 32 bits per turn, frequency with 24 fraction bits
   * - instant ``t``, period ``P``
     - 16.24 samples, and ``P - 4`` as 20 bits of 2^-24 samples
   * - stored loop errors
     - 12-bit signed
   * - ``C``, ``S``, ``P``
     - 24-bit signed, 26-bit, 48-bit
   * - weights, exponent
     - 18-bit signed, 5-bit (16 to 28)
   * - soft decision
     - 4-bit signed, -7 to +7

Cycle budget
------------

The dsp clock gives eight cycles per symbol. A job uses six cycles of the matched filter multipliers and
six of the rotation multiplier, so that jobs can follow each other at the three-sample spacing that the
timing loop produces when the symbol clock runs fast. Cycle 0 below is the cycle after the strobe of the
sample that starts the job.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - job start, context and base of the filter reads captured, meas context captured at position 0
   * - 1 to 6
     - coefficient ROM and input ring addressed, three taps per cycle
   * - 2 to 7
     - coefficient word registered once more, taps registered
   * - 3 to 8
     - products on six multipliers
   * - 2 to 4
     - errors of job ``k - 3`` read (carrier in 2, timing in 3), NCO correction in 3, period and instant
       in 4
   * - 11
     - filter output ``y``
   * - 11 to 13
     - derotation constants read
   * - 12 to 14
     - derotation operands, decision buffer read and pair taken for the release
   * - 15 to 17
     - correction operands of the released decision
   * - 16, 17
     - ``z``, decisions, raw phase error, buffer write
   * - 18 to 20
     - phase and timing errors scaled (18, 19), limited and stored (19, 20), pilot correlation
   * - 20
     - block arithmetic started after position 31
   * - 20, 21
     - soft scaling operands on the eighth multiplier
   * - 21, 22
     - soft values
   * - 23
     - symbol record, loop scaling of a new block

A job's reads of the ring and the coefficient ROM never overlap those of the next job, because jobs
start at least six cycles apart. The base of the reads is taken at the job start and is used in cycles 1
to 6, so the next job, which takes its own base in its cycle 0, cannot disturb it. The same holds for the derotation constants (cycles 11 to 13), so each
of these resources has one set of address registers rather than one per job in flight.

The block arithmetic in ``demod_block_engine`` is sequential and uses no multiplier. One 48-bit
shift-and-add in the accumulator squares both parts of ``C`` one bit per cycle, applies the SNR scale
and builds each dividend ``448 |C_i|``, always most significant multiplier bit first. The
same register normalises ``P`` and ``S`` for the logs, with shifts by four or by one from the same
adder, and two long divisions of at most 29 steps follow. The addend is one of ``|C_re|``, ``|C_im|``
and a third register that holds ``|C_re| + |C_im|`` for the squares and the scale term after the log of
``S``, because the sum has no use after the squares. The scale term is extended to 28 bits only, which is
exact for the bits 10 to 27 of the scaled log that the SNR reads. The accumulator is cleared through the
reset of its flip-flops and held through their enable. The engine has 172 cycles between its start in cycle 20 and the sample at which its results
are due. The signed quotient at the top of the shared adder chain is registered beside the chain
(``quotient_held``, 18 bits, no reset), and ``weight_re`` and ``weight_im`` load from it in a store
cycle after the last division step, which keeps the chain out of the path into the weights. Its
longest run is 165 cycles:

.. list-table::
   :header-rows: 1

   * - State
     - Cycles at most
   * - start, squares
     - 1 + 24
   * - log of ``P`` (hold, 14 shifts, result)
     - 16
   * - log of ``S``
     - 15
   * - SNR scale, SNR, lock
     - 12 + 1 + 1
   * - two dividends, divisions and stores
     - 2 x (10 + 29 + 1)
   * - pair copy and alignment (exponents 16 to 29)
     - 1 + 14

This leaves a margin of seven cycles, which a longer engine step must not use up. The results still
commit with the 96th sample after the block, so the added cycles change no record.

The rows hold for any correlation that the 24-bit ports can carry. The unit itself never drives the
longest division or alignment, because each part of ``C`` sums 32 terms of at most 2 x 65535, so
``|C_i| + |C_q|`` stays below 2^23, ``e`` is at most 22 and ``X`` at most 28. Inside the unit a division
therefore takes at most 28 cycles, an alignment at most 13 and a whole run at most 151 cycles, which
leaves 21 in WAIT. The single port value with ``|C_i| + |C_q| = 2^24`` (both parts at -2^23) is
outside the exponent search of 24 bits and gives a block without a correction.

The engine reads the correlation, the spread and the meas context where the job pipeline left
them, because none of them changes before the last job of the slot, and the release takes the pair from the
engine at position 0 of the slot, 33 jobs or at least 99 samples after the block's last pilot job.

Latency
-------

A symbol's job starts in the cycle after the strobe of the sample ``floor(t) + 9``, and its record
leaves 23 cycles after the start of the job 576 places later. At the nominal rate that is
``18 + 1 + 576 * 8 + 23 = 4650`` cycles (58.1 us) from the strobe of the sample at the symbol's
instant. A meas record leaves one cycle after the strobe of the 96th sample after the block's last pilot
job, 2.4 us after that symbol.

Loop design
-----------

The loop delay is fixed by the job schedule. The shifted error is registered before its limit, so a job
stores its phase error in cycle 19 and its timing error in cycle 20. The job three places later reads
the phase error in its cycle 2 and the timing error in its cycle 3. Three jobs take at least 18 cycles,
so the reads fall in cycles 20 and 21 of the writing job or later, one cycle after each store, with
none to spare. The carrier correction is applied in cycle 3 and the period update and instant step in
cycle 4. The instant is next used at the strobe of cycle 5, which decides a job start in cycle 6, the
earliest that the gap allows, so every correction acts on the next symbol. Both loops therefore keep a
delay of four symbols from a decision to its effect, and the integral path of the timing loop has one
more symbol because the step uses the period before its update. The lag is three jobs for both loops,
and the gains below are unchanged.

The cycle 4 step is an act cycle, so a record that loads the instant in the strobe of cycle 3 drops
it, as does a record loaded in cycle 1. The carrier correction is dropped only by a record loaded in
cycle 1, because one loaded in cycle 3 overrides it in the same cycle.

Detector gains follow from the formats. With ``g = |C| / 2^s``, which lies between 0.71 and 2 because
``s`` comes from the L1 norm, the phase detector gives ``1024 g`` per radian and the timing detector
``482.5 g`` per sample of offset (the slope of the raised-cosine pulse at one symbol is -0.943). Per
symbol the gains are

- carrier: ``Kp = 1024 g 2^13 2 pi / 2^32 = 0.0123 g`` and ``Ki = 4 * 1024 g 2^3 2 pi / 2^32 = 4.79e-5 g``,
- timing: ``Kp = 482.5 g 2^8 / 2^24 = 0.0074 g`` and ``Ki = 482.5 g / 2^25 = 1.44e-5 g``.

For a second-order loop the damping is ``Kp / (2 sqrt(Ki))``. We set the carrier loop near 0.9 and the
timing loop near 1.0 at ``g = 1``. The noise bandwidths keep the phase jitter near 2 degrees and the
timing jitter near 2 % of a symbol at the pass 1 SINR of the strongest link (4.8 dB), by the linear
estimate ``Bn T / (Es/N0)`` for the phase and ``8 Bn T / (3.77^2 Es/N0)`` for the timing, with
decision errors ignored. The figures below
come from the discrete model with the four-symbol delay (``tb/dev/demod/loop_design.py``), which takes
the noise bandwidth from the closed-loop impulse response and the margins from the open-loop response.

.. list-table::
   :header-rows: 1

   * - Loop
     - g
     - Bn T
     - Bn (kHz)
     - Damping
     - Phase margin
     - Gain margin
   * - carrier
     - 0.71
     - 0.0033
     - 32.7
     - 0.75
     - 66 degrees
     - 34 dB
   * - carrier
     - 1.0
     - 0.0042
     - 42.4
     - 0.89
     - 71 degrees
     - 31 dB
   * - carrier
     - 2.0
     - 0.0078
     - 77.8
     - 1.26
     - 76 degrees
     - 25 dB
   * - timing
     - 0.71
     - 0.0018
     - 18.3
     - 0.82
     - 70 degrees
     - 39 dB
   * - timing
     - 1.0
     - 0.0024
     - 23.9
     - 0.97
     - 74 degrees
     - 36 dB
   * - timing
     - 2.0
     - 0.0044
     - 43.9
     - 1.37
     - 80 degrees
     - 30 dB

Both loops keep at least 25 dB of gain margin and 65 degrees of phase margin over the range of ``g``.
At 20 dB of level spread a locked link can see ``g`` from 0.21 to 3.70, where the loops keep 42.8 and 46.5
degrees and 19.8 and 24.2 dB against the spread rule of 40 degrees and 15 dB (specification, section Grade 7
timing). ``make loops`` checks both rules and fails when one is missed. A link below the good threshold can
see ``g`` near 0.025 (15.7 degrees of phase margin). The loops hold while the latest block is below the
good threshold of 3.0 dB, so they do not run there. The NCO frequency and the period keep their values
during a hold, and when the link comes back above the threshold the loops start from the Doppler change
over the hold. The script does not model the hold.
A longer pipeline changes the lag of three jobs, and the gains must then be derived again with the same
script.

The pilot correction takes out what the carrier loop leaves, including the quarter-turn ambiguity of the
decision-directed detector. A cycle slip inside a data block is not corrected and corrupts that block.

Resources and timing
--------------------

The figures below are for the LFE5U-85F in CABGA554 at speed grade 8. ``make -C tb/dev/demod area``
runs yosys (``synth_ecp5 -nowidelut``) with ``FSIC_FUSED_CARRY`` defined, as the top-level flow does,
prints the cell counts and then packs the netlist with nextpnr. The packed figure is the TRELLIS_COMB
count that the top-level packing adds up. It is the LUT4 count, plus two cells per CCU2C, plus six per
distributed RAM cell (four for the storage and two for its write port), plus four per carry chain,
because nextpnr puts a carry cell in front of every chain and another after its end, whether or not
the carry in and out are used. ``make -C tb/dev/demod ooc SEEDS="1 2 3"`` places and routes the same
netlist out of context with nextpnr (``--placer static --freq 107``), the seeds side by side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First version
     - Second version
     - Third version
     - Now
   * - LUT4 (yosys)
     - 2,849
     - 2,481
     - 1,452
     - 1,356
   * - CCU2C (yosys)
     - 781
     - 648
     - 653
     - 623
   * - TRELLIS_DPR16X4 (yosys)
     - 27
     - 33
     - 33
     - 15
   * - Carry chains
     -
     -
     - 67
     - 20
   * - TRELLIS_COMB (nextpnr)
     - 4,895
     - 4,241
     - 3,226
     - 2,774
   * - Flip-flops
     - 3,832
     - 2,331
     - 2,296
     - 2,276
   * - EBR
     - 3
     - 5
     - 5
     - 7
   * - MULT18X18D
     - 7
     - 7
     - 8
     - 8
   * - Fmax, seeds 1 to 3 (MHz)
     - 118.4, 111.3, 116.2
     - 112.9, 114.4, 112.8
     - 121.0, 123.8, 119.1
     - 125.9, 119.7, 122.8

All three seeds meet 107 MHz with at least 11 % of slack. On seed 1 the worst path runs from ``z``
through the sum and difference of its parts and the negated decision terms into ``error_input``, and on
seeds 2 and 3 from the block accumulator or the remainder sign through the division step and the
signed quotient into a weight register.

On grade 7 we ran ``make -C tb/dev/demod ooc GRADE=7 SEEDS="1 2 3 4"`` with the registered assist
compare, the normaliser register, the hold and the register at the block engine's chain output. The
netlist packs to 2,806 logic cells with 2,343 flip-flops. Arrivals are in ns.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax (MHz)
     - Worst path, ``z`` into ``error_input``
     - Track adder into ``instant``
     - Error store
   * - 1
     - 113.82
     - 8.79
     - 7.48
     - 5.90
   * - 2
     - 114.06
     - 8.77
     - 7.89
     - 5.73
   * - 3
     - 114.51
     - 8.73
     - 7.36
     - 5.84
   * - 4
     - 112.42
     - 8.90
     - 7.62
     - 6.40

Every seed meets 107 MHz with 5 to 7 % of slack. Before these changes the block engine took 9.13 to
9.35 ns, the loop error store 8.75 to 8.97 ns and the track adder 8.19 to 8.66 ns. The worst path now
runs from ``z`` through its sum and difference and the negated decision terms into ``error_input``,
which the grade 7 plan did not name, so the unit sits near 8.8 ns rather than 8.2 ns. Before the limit
of ``y`` and ``z`` was formed from the sign, seed 3 reached only 104.54 MHz, because yosys had put the
overflow test of ``z_i`` on the LSR inputs of its flip-flops and the path took 9.57 ns with 6.56 ns of
routing.

The unit uses eight multipliers. Six are needed to run the 18-tap filter in six cycles, the seventh
does all rotations and the eighth does the variable shift of the soft values. It uses seven EBRs: two
for the decision buffer of 1,024 decisions of 34 bits, two for the coefficient ROM of 1,024 36-bit
words (phase, bank and cycle), one for the derotation constants and two for the ring banks 1 and 2.
The block arithmetic alone packs to 824 logic cells and 402 flip-flops (yosys and nextpnr on
``demod_block_engine`` by itself), against 1,015 and 419 before this round.

The reductions keep every record and every cycle of the loops.

- The meas record and the correction pair are no longer copied. The engine drives the record from the
  meas context, the correlation and its own SNR register, and the release reads the pair from the
  engine, because all of them hold until well after they are used.
- The job context carries only the sequence number, the pilot flags, the angle and the release
  state. The release keeps its own position and tag counters, and the meas context is taken once at
  position 0.
- The derotation constants come from an EBR, which removes the quarter-wave table, its quadrant logic
  and three registered constants per job.
- The coefficient ROM is indexed by the bank of the newest tap, which removes the lane rotation and
  the second stage of tap registers.
- The loop errors sit in distributed RAM with a valid bit per entry for the clear.
- The assist record is held once. An acquiring record loads the NCO and the instant in the strobe
  cycle of its sample, and only the decision bits and the tag for a restart wait for the act cycle.
- The engine squares with one adder, normalises in the accumulator and keeps the weight of the last
  block in its division result register.
- The SNR scale and the dividends run on the shift-and-add of the squares instead of a 28-bit adder
  and a 33-bit subtractor of their own. The square addend is held at zero outside the squares, so
  that the shifts of the log normalisation come from the same adder. Each dividend takes nine cycles
  more than before. No result changes.
- A block without a correction is found from the exponent alone, because a zero power comes only from
  a zero correlation, whose exponent is zero.
- Saturations and limits test the high bits instead of comparing against wide constants.
- The filter sums and accumulator are cut to the widths that the coefficients allow (a product fits
  29 bits because no coefficient exceeds 1,169, a cycle's sum 30 bits and a job's sum 31 bits because
  the coefficients of a phase add up to at most 6,401 in magnitude). No result changes.
- The shift of the soft values by ``X - 16`` is a product with ``2^(31 - X)`` on an eighth
  multiplier, which replaces a 23-bit barrel shifter. The operand is limited to 18 bits first, and
  this changes no result because a value beyond 18 bits limits to +/-7 after any shift up to 15.
- The lateness tests of the assist record and of the job start are bit tests on ``index - delay``
  and ``index - floor(t)``, so that neither a three-input adder nor a comparator is built. The test
  of the assist record is made when the record is taken.
- The interpolation step ``W_b - W_a`` is formed once at position 0 rather than in front of the
  interpolation adder, which yosys had built as a carry-save tree.
- The spread takes each pilot step one cycle later from a registered pair sum, and the correlation is
  cleared by the last job of a slot and by a restart rather than loaded at position 0.
- The selects, gates and inversions in front of 24 adders sit in the tables of their CCU2C cells
  (``remod_fused_adder``, under ``FSIC_FUSED_CARRY``), because yosys leaves them in separate LUTs.
  These are the filter accumulators and pair sums, the NCO phase and frequency, the instant, the two
  tag counters, the four conditional negations of the decision terms, the error operand, the spread
  step, the interpolation, the data operand and the weight sequence of the rotation multiplier, and
  in the block engine the correlation magnitudes, the shift-and-add, the division step, the signed
  quotient and the SNR average.
- The rotation multiplier takes its constants on operand a and its data on operand b. The data pair
  (``y`` in cycles 12 to 14, the released decision in 15 to 17) is shifted through two registers, so
  that operand b is always the first register plus, in cycles 12 and 15, the second. The three weight
  operands come from one register that is loaded from a single add or subtract. This removes two
  six-way selects and three adders.
- The first job of a track no longer zeroes its timing error, because no error is stored before the
  loops are active, 32 jobs after a start.
- The divisions do not restore. A negative partial remainder stays in the accumulator and the next
  step adds the power, so that the quotient bits are those of the restoring division and no select
  follows the adder. The remainder stays within the 48-bit accumulator because the dividend
  ``448 |C_i|`` is below ``P`` whenever ``|C| >= 2^10 / sqrt(2)``.

The last round kept every port, record, cycle of the loops and the model, and took the unit from
3,226 to 2,774 packed logic cells.

- Ring banks 1 and 2 are block RAMs, addressed a cycle ahead from a base taken at the job start. This
  removes 18 distributed RAM cells (108 logic cells) and the select of the coefficient ROM address in
  cycle 1. The memories carry ``no_rw_check``, because yosys otherwise adds a bypass for a read of
  the word being written, which never happens here.
- Independent sums share carry chains, which removes 47 of the 67 chains and four packed cells with
  each. A bit whose two operands both equal the carry in of the upper sum separates two sums, because
  its carry out is then that value whatever comes from below. The sums whose operands come late sit at
  the top of their chain, so that no real path runs along a whole chain. The chains are the job
  counters with the lateness offsets, the ring row and the start phase of a record; the period,
  timing and phase steps; the tag counters, the NCO frequency and the instant; the rotation operand,
  the accumulators of the filter and the NCO phase; the pair sums and the cycle sums of the filter;
  the two pairs of negated decision terms; the interpolation with the weight sequence and the error
  operand; the sum and difference of ``z``; the correlation with the spread step and the spread; the
  spread differences; the weight difference with the rounding of ``k1``; the correlation magnitudes;
  and in the block engine the SNR offset, the average step, the scale term, the magnitude sum and the
  signed quotient.
- Counters, decrements and comparisons of a few bits in the block engine, the rounding of the soft
  value and the lock thresholds are written as plain logic or bit tests, because yosys gives every sum
  a chain.
- The block accumulator is cleared through the reset of its flip-flops and held through their enable.
  The shift by four of the normalisation is picked inside the carry chain of the shift-and-add, and
  the scale term takes the place of the magnitude sum as its addend. Its data select then has three
  inputs on 26 bits and two on the others, instead of five. The log position counts down from 47,
  so that no subtractor follows it.
- The period is kept as its offset from 4 samples in 20 bits, so that the period and timing sums are
  20 and 13 bits wide instead of 27 and 20.
- The carrier error is held for the correction cycle only, so that the frequency step needs no gate
  in the act cycles, and the loop activity is kept in the valid bits of the error store rather than
  in front of its data.
- The NCO value that a record loads (``phase - 8 f``) is formed when the record is taken, on the
  offset chain.

.. list-table::
   :header-rows: 1

   * - Step
     - Packed logic cells
   * - third version
     - 3,226
   * - ring banks 1 and 2 in EBR
     - 3,109
   * - small sums and comparisons as plain logic
     - 3,061
   * - first shared chains (offsets, period, tags, counters, negations, spread, engine sums)
     - 2,986
   * - shared chains of the filter, correlation and pilot correction
     - 2,974
   * - quotient, rotation operand and record phase on shared chains, log position counted down
     - 2,934
   * - block accumulator through reset and enable, shift by four and scale term on the adder
     - 2,870
   * - carrier error for one cycle, loop activity in the valid bits, more shared chains
     - 2,819
   * - period as an offset from 4 samples
     - 2,792
   * - counters with the offsets, tags, frequency and instant on one chain
     - 2,782
   * - NCO phase, correlation and error operand on shared chains
     - 2,774

Every step passed ``make -C tb/dev/demod run``, ``equivalence`` and ``lint``, the unit testbench
(``make -C tb/unit/demodulator test``) and 107 MHz on seeds 1 to 3. A yosys count moves by up to
about 15 LUTs when unrelated code changes, because of the mapping, so steps below that size were only
kept when they removed a chain or a select outright.

Verification
------------

``make -C tb/dev/demod run`` builds a Verilator harness that drives the RTL and the C++ model with the
same samples and assist records and compares the symbol and meas records field by field. The link is
generated in the harness with the frame format, both pilot sequences, noise, a carrier offset and a
symbol clock offset.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``full``
     - start, re-centre, restart in mid-track, stop, start, enable low and high, start
   * - ``full`` with ``-amp 8000 -esn0 20 -freq 9770 -ppm 80``
     - the same at the strongest level
   * - ``jump``
     - re-centres that move the instant by six samples, so that jobs start late with the loops running
   * - ``plain`` at 6 dB, 12 dB (``-amp 800``) and -6 dB
     - tracking at +/-20 and +/-25 kHz and +/-80 ppm, and a link that never locks
   * - ``plain`` with ``-ppm 6000`` and ``-ppm -6000``
     - a symbol clock beyond the period limits. The second block falls below 3.0 dB and the loops then
       hold, so neither limit is reached any more
   * - ``full`` and ``plain`` with ``-interferer -6`` and ``-interferer 12``
     - a second link (the next link's pilots, another carrier and clock) 6 dB below and 12 dB above the
       wanted one, as in pass 1
   * - ``reset``
     - ``rst`` in mid-track and again while a block result is pending, each followed by a start
   * - ``collide``
     - a re-centre and a restart, each met by a new record in the strobe cycle of the sample at which
       it acts, a record that arrives in the cycle just before the strobe of its own index and does not
       act, a re-centre six samples early with the loops running, so that jobs start three samples
       apart, and a restart that arrives with the sample before its own, two cycles ahead, and acts
   * - ``full`` on a harness built for ``LINK = 3``
     - the pilot sequences of another link

In every run the harness also watches the loop error store through the hierarchy. After three jobs
six cycles apart, the fourth job must read in its cycles 2 and 3 exactly the errors that the first
stored in its cycles 19 and 20. A wrong read fails the run, and ``collide`` fails unless it has such
reads with errors that are not zero (four of each now).

The runs are listed in ``tb/dev/demod/scenarios.txt``. Each of them runs twice, once on the
behavioural adders and once on a harness built with ``FSIC_FUSED_CARRY``, in which the fused adders
are CCU2C cells on the yosys simulation models. ``make -C tb/dev/demod equivalence`` also proves each
fused adder width and mode that the unit uses equal to its behavioural form with the yosys SAT solver.
The widths and modes are read from the sources, and the target fails if an instance does not name
both on its first line. ``make -C tb/dev/demod chains`` compares the whole fused unit with the plain
one (see the known limits), and ``make -C tb/dev/demod lint`` lints both forms.

A unit testbench should check, besides the records against the model, that the soft code -8 does not
appear, that symbol tags follow each other without gaps inside a track, that one meas record follows
each pilot block, and that no record follows a stop. The symbol error rate against the transmitted
symbols is printed for information. At 6 dB Es/N0 it was 4.7 % (242 of 5,104 symbols), against 4.5 %
in theory for QPSK.

The unit testbench gives a locked link eight seamless re-centres, with ``index - delay_int`` of 6, 7, 8
and 9 and four more of 6. With the instant tracked, a record at 6 acts in the sample after the job of
the symbol before the named one. It is then loaded before that job's carrier correction (cycle 3) and
instant step (cycle 4), and both must be dropped. The meas record of each such slot must carry the
record's ``delay_int``, ``delay_frac`` and ``freq``, and its phase advanced to the slot's first job,
and every record stays bit-exact with the model. The testbench counts the re-centres that act in the
sample after a job start (five, all with a carrier error that is not zero) and fails with fewer. A copy
of the unit whose ``correct_now`` leaves out ``acquired_last`` is the rule fault ``recentre``. At commit
8ea53e9 it put the slot's instant 4 samples late, failed the named-instant check on 3 of the 8
re-centres and ``bitexact meas`` on 17 of 229 records.

The unit testbench (``make -C tb/unit/demodulator test``) also asserts at every commit of the block
engine that the engine is in WAIT with at least the margin of the cycle budget, and that no step of the
run took longer than its row of the engine's table there. A run with no commit fails. The testbench
checks 219 commits. Its data reach 9 of 16 cycles of the log of ``P``, 11 of 15 of the log of ``S``,
25 of 29 of the division and 10 of 14 of the alignment, and its longest engine run is 138 cycles,
which leaves 34 in WAIT.

The steps that depend on the data are therefore driven to their full length by a testbench of the
engine alone (``make -C tb/unit/demodulator engine``). It takes 32 directed blocks from
``tests/cases/demod_engine_blocks.txt`` and 400 random ones, each started in an act cycle with the
strobe running, and it compares every meas record, the exponent, lock and average ports and the
correction pair with the arithmetic of Block results above. The model keeps that arithmetic inside
its class, so the testbench has its own copy of it, with the generated log table. The same budget
assertion is included in both testbenches. At commit 8ea53e9 every block agreed, and the longest
steps were as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Longest, directed blocks
     - Longest within the unit's correlation
     - Block that reaches it
   * - log of ``P``
     - 16
     - 16
     - 16
     - ``C = 1``, so ``P = 1``
   * - log of ``S``
     - 15
     - 15
     - 15
     - ``S = 1``
   * - division
     - 29
     - 29
     - 28
     - ``e = 23``, for example ``C = 6,000,000 - 5,000,000 j``
   * - alignment
     - 14
     - 14
     - 13
     - ``X = 29`` after ``X = 16``, and the reverse
   * - whole run
     - 165
     - 153
     - 151
     - ``C = (2^22 + 1)(1 + j)``, or ``3 x 2^20 (1 + j)`` inside the unit, with ``S = 1`` after a
       block with ``X = 16``

No run comes near 165 cycles, because a long log of ``P`` needs a power too small for the divisions.
A block with a correction has ``P >= 2^19``, which limits its log of ``P`` to 11 cycles.

The rule faults (``make -C tb/unit/demodulator rule-faults``) show that both testbenches see a step
that runs long. The fault ``engine`` gives the SNR step four cycles and fails the unit testbench. The
faults ``log_power``, ``log_spread``, ``divide`` and ``align`` each add one cycle to a data-dependent
step without changing a result, and each fails the budget assertion of the engine testbench. All four
pass the unit testbench, which is why the engine testbench is needed.

Known limits
------------

- The full image fits the device only if a demodulator takes at most about 2,850 logic cells. The unit
  packs to 2,774 out of context and has 2,276 flip-flops, and the Requirements' unit table allows 1,800
  LUTs. It also uses two multipliers and five EBRs more than that table, which the device can hold.
- The block engine is not shared. Its results must take effect at the 96th sample after the block,
  because the release takes the pair 33 jobs (at least 99 samples) after the last pilot job and the
  decision latency is fixed. An engine serving the three passes of a link would have to finish three
  colliding requests within the 172 cycles to that sample, which is at most 57 cycles each against up to
  163 now, since the pilot blocks of the passes are offset by the subtractor delays and can coincide.
  A shared engine therefore needs a faster radix or a longer release lag, and the second changes the
  decision latency.
- The largest remaining parts, found by tracing every LUT and carry cell of the yosys netlist to the
  registers it feeds (a shared chain split among its sinks), are the block accumulator with its two
  adders (about 190 cells), the error normaliser and the error operand in front of the loop error
  store (about 150), the NCO phase with its load (about 130), the filter sums (about 125), the weights
  and the pair alignment of the block engine (about 145), the bit select of the squares (about 60),
  and the saturations of ``y`` and ``z`` with the data pair selects (about 165).
- ``make -C tb/dev/demod chains`` proves the fused unit equal to the plain one register by register
  with ``equiv_simple`` over two cycles, but 48 bits stay unproven and are accepted by name. They are
  the weight sequence of the rotation multiplier, which differs only in states where two jobs start
  one cycle apart, and bits behind the pilot and log tables and the bit select of the squares, which
  the SAT model does not see through. An error in a separator that reaches only those bits would be
  left to the fused simulation runs. The proof is not inductive, and it takes about two and a half
  minutes.
- A shared chain makes nextpnr time the false paths along it, which is why the late operands sit at
  the top. A new sum on a chain must keep that order, or a path that never toggles can set Fmax.
- Moving the error normaliser onto the eighth multiplier, which is idle in cycles 17 and 18, was
  tried in an earlier round and not kept. It saved 34 logic cells but reached only 86.2 to 92.0 MHz,
  because the factor select, the multiplier and the 12-bit limit lie in one cycle in front of the
  error store.
- Merging the weight exponent sum into the shared chain of the block engine was tried and not kept,
  because it packed to 12 cells more.
- The next candidates are the pair alignment of the block engine, which shifts one of two weight
  pairs a bit per cycle through a select on all 72 bits, and the error normaliser, whose saturation
  test could use a mask formed once per block.
- Symbol records can come six cycles apart (see the interface rules).
- A loop that holds keeps its frequency and period. A link whose clock offset or assist error the loops
  cannot take out before a block falls below 3.0 dB stays held and drifts until the estimator restarts
  it. The ``-ppm 6000`` runs show this from their second block, and no development run reaches the period
  limits any more.
- The loops use the amplitude of a block from the end of its last pilot job, while its SNR, which
  decides the hold, is known only 96 samples later.
- A hold starts only at a track's first block result, so a new track's loops move freely until then
  (about 1 kHz at -20 dB in ``pass1_below_lock``).
- The block engine testbench (``make -C tb/unit/demodulator engine``) takes every data-dependent
  step to its row, but the unit's own correlations keep the division and the alignment to 28 and 13
  cycles. Its results are checked against the testbench's copy of the block arithmetic, not the
  model. The port value ``|C_i| + |C_q| = 2^24`` gives exponent 0 where the rule gives 24, and the
  unit cannot produce it.
- The copy whose re-centre keeps the job's correction fails the unit testbench's seamless re-centre
  case (rule fault ``recentre``) but still passes the development harness.
- A weak link's pass 3 block SNR reads well above its data SINR (link 3 in ``top_data_links``: 7 to
  13 dB at SER 0.25), because its pilots are cleaner than its data, and the top-level lock check
  catches only a pass that never locks. At low SINR the block SNR reads low (link 1 averages -2.0 dB
  in the model where the arithmetic gives about 0.1 dB).
- The timing detector pulls in an assist that misplaces the instant by up to 1.6 samples at 4.8 dB
  Es/N0, and fails at 2 samples (``make -C tb/dev/demod model_check``, then ``build/demod/model_check
  -terr 1.6 -esn0 4.8``). The estimator's search can be 1.6 samples off at that SINR, so the margin is
  small.
- A link whose pilot correlation has ``|C_i| + |C_q|`` below 1024 (a pulse peak below about 16 sample
  units) gets a zero correction and soft values of zero.
- The SNR estimate ignores the self-noise of the decisions and reads low at high SNR, by about 0.5 dB at
  16 dB, because the truncated filter leaves intersymbol interference near -27 dB.

