DSP unit verification
=====================

The residual subtractor, remodulator, link demodulator and estimator each have a unit testbench
in ``tb/unit/<unit>``. The tests were written from the units' specification notes and from the
shared records, and the RTL was read only for its port list. Each testbench runs the unit in
Verilator and the unit's bit-exact C++ model in the same process, on the same stimulus, and
compares them record for record. Next to that comparison it checks properties taken straight
from the specification note, with references that the testbench computes on its own (for
example the remodulator arithmetic and the subtractor delay line), or against the channel truth
of the model's channel generator.

Structure
---------

Every unit has the same parts:

* ``<unit>_harness.sv`` wraps the unit and turns its records into field ports, so that the C++
  driver sets and reads fields by name.
* ``<unit>_tb.cpp`` generates the stimulus, steps the RTL one cycle at a time, feeds the model
  in the order that the unit's note prescribes, and keeps a tally of named checks. A check fails
  when it has a mismatch or was never exercised. The last line is ``N passed, N failed`` and the
  exit code is non-zero on any failure.
* ``Makefile`` builds into ``build/unit/<unit>/``. The model sources are compiled into the
  testbench directly, so a unit test does not depend on the state of ``build/model``.

A reset of the unit alone is applied in mid-traffic in every testbench, with traffic still
arriving on every input during the reset, and an input record is presented in the first cycle
after the reset ends. No output record may appear during reset, records in flight at the reset
must not come out afterwards, and the record in the first cycle after reset must be accepted.

Commands
--------

=========================================== ==========================================================
Command                                     What it runs
=========================================== ==========================================================
``make -C tb/unit/<unit> test``             the unit test, each under 40 s including the build
``make -C tb/unit/<unit> selfcheck``        the same run with a planted output fault, must fail
``make -C tb/unit/<unit> coverage``         a line-coverage build and run, summary per RTL file
``make -C tb/unit/remodulator test-links``  the remodulator test for links 0 to 3, outside CI
=========================================== ==========================================================

The planted fault (``PLANT_FAULT``) lives in the harness and flips one output bit on some records
(a residual, a remodulator answer, a soft decision or a parameter phase). ``selfcheck`` passes
only when the run fails and the bit-exact comparison is among the failed checks. The subtractor
and remodulator tests also run themselves a second time on a stimulus that breaks an input rule
(a composite sample on the other cycle parity, a soft value of -8). That run must stop on the
unit's simulation assertion, and its control run with a legal stimulus must not.

Residual subtractor
-------------------

The testbench stands in for the four remodulators. It answers every request exactly
``REMOD_LATENCY`` cycles later with random values over the full 18-bit range, and on 4 % of the
answers per link it injects a wrong index, a missing strobe or an answer one cycle late.

============================== ================================================================
Check                          Rule
============================== ================================================================
request timing                 ``request`` carries n - D two cycles after composite sample n
output timing                  all six outputs strobe together 31 cycles after the sample
bitexact request, outputs      every request and output bit against ``fsic::ResidualSubtractor``
delay as configured            ``composite_delayed`` is the sample written min(D, 8180) samples
                               earlier since reset, zero before that, index n - D
residual less the others       ``residual[k]`` is sat(c - sum of the used answers + r_k)
residual_all less all four     sat(c - sum of the used answers)
misalign flagged               ``misalign_event[k]`` exactly for the injected faults, and a
                               misaligned answer counts as zero
no transfer in reset           no request, output or event during reset
sample in first cycle after    a sample presented in the first cycle after reset comes out
reset
assertion parity               a sample one cycle after the previous one stops the simulation
============================== ================================================================

The stimulus steps the delay through 300, 0, 1, 45, 8180 (after 8,600 samples, so the line is
full), 8181 and 16,383 (both clamped to 8180) and 8179. It also has even pauses in the composite
stream, disabled links that answer zero, a jump of 777 in the composite index, and a reset of 40
cycles with samples still arriving. After the reset the sample parity changes, which the unit
accepts.

Remodulator
-----------

The specification reference in ``remodulator_tb.cpp`` is written from the remodulator note. It
holds the 512-word symbol store with its validity rule, the pilot and pilot-only values (pilot
sequences and scrambler seeds from ``fsic/sequences.hpp``), the two-record parameter queue, the
oscillator, the pulse coefficients round(1024 p(d)) from the root-raised-cosine formula, the
sine table from its definition, and the gain, rotation and rounding. It does not model the
window registers, so it is compared only on answers with ``late_event`` low. The reference
coefficients equal the generated table for all 257 words.

=================================== ===========================================================
Check                               Rule
=================================== ===========================================================
latency                             one answer exactly 24 cycles after every request
bitexact                            every answer and ``late_event`` against ``fsic::Remodulator``
specified arithmetic                answer equals the specification reference
pilot-only symbols                  the same in pilot-only mode, with garbage soft values
record applies from its index       the reference on requests that activate a record
hard symbol gives pulse times gain  an isolated +/-7 symbol gives G e^(j phi) p(d) (1 + j) within
                                    3.2 + 2.02e-3 abs(G) sqrt(2)
late_event low only when complete   no answer without ``late_event`` may miss a window symbol
symbol 6 / 7 cycles late            a symbol 6 cycles after the request is used, 7 is missing
symbol overwritten after 512        with a 530-symbol lead every answer has ``late_event``
unwritten word reads as missing     after power-up, a symbol not yet written is missing
disabled / no record answers zero   ``enable`` or the record's ``enable`` low, or no record
assertion minus8                    a soft value of -8 stops the simulation
=================================== ===========================================================

The bound of the isolated-symbol check adds the errors that the note's arithmetic allows: half a
phase bin (pi/2048 of the amplitude), coefficient rounding (0.5/1024), K truncation (below 1 LSB
per component, times 7 x 1024/4096) and output rounding. Soft values are random, with hard codes
in every fourth slot and garbage at pilot positions. The stimulus has new records at their index
with new delay, phase, frequency, rate and gain, two queued records including the largest gain,
a disabled record, ``enable`` low, a request pause, a jump back of 300, a delay jump of -37
samples and a reset of 20 cycles in mid-traffic. After the reset a symbol, a record and a request
arrive together in the first cycle.

Link demodulator
----------------

The stimulus comes from ``fsic::run_channel`` with one link (link 1), and the testbench acts as
the estimator. It starts the link with an assist record built from the channel truth, with a
deliberate error of up to 0.4 sample, 2 kHz and 30 degrees.

====================================== ========================================================
Check                                  Rule
====================================== ========================================================
bitexact symbols, meas                 every record against ``fsic::LinkDemodulator``
bitexact locked and snr ports          the same sequence of values, within two samples
soft values in -7..+7                  on every symbol record
hard bit is the sign                   for every non-zero soft value
tag, frame slot and pilot flag         against the transmitted frame
clean link decisions                   every locked decision equals the transmitted symbol
data released after the following      a data symbol of slot s leaves after the meas record
pilot block                            of slot s + 1
decision latency 4649 cycles           within 16 cycles, from the strobe of the sample at the
                                       symbol's instant
one meas per pilot block               consecutive slot tags at position 0
lock after the second good block       first meas unlocked, every later one locked
pull-in within four blocks             from the fifth block: timing within 0.05 sample,
                                       frequency within 100 Hz of the truth
meas carrier phase                     NCO phase plus pilot angle within 3 degrees
carrier and timing jitter against      rms error at the pilot instants within a factor of 2
loop bandwidth                         of the prediction from the note's noise bandwidths
noisy link symbol error rate           below 4e-3 at 10 dB (1.6e-3 for ideal QPSK)
====================================== ========================================================

The jitter predictions are sigma^2 = Bn T / (Es/N0) for the carrier loop and
2 Bn T 0.281 / (Es/N0) symbols^2 for the Mueller and Muller timing loop, with Bn T over the range
of g in the loop design table. The first version of the timing check used a bound of 0.05
sample that was not derived from the note, and the unit missed it at 0.060 sample. The check was
replaced by the derived one, whose range is 0.040 to 0.063 sample.

The cases are a clean link at +14 kHz with 3 kHz/s and a reset of 30 cycles in slot 9 followed by
a restart assist in the first cycle after it, a clean link at -22 kHz with 2 ppm delay drift and
three-slot frames, and a link at 10 dB Es/N0 and +5 kHz over 28 slots.

Estimator
---------

The pass inputs carry the model channel's composite with the index offsets of a real receiver
(pass 2 trails pass 1 by D1, pass 3 by D1 + D2). The six acquisition cases are the scenario files
``tests/cases/acq_*.txt`` (4.8 dB Es/N0, 0.5 ppm delay drift). Stand-in demodulators start on the
unit's assists and return exact measurements from the channel truth 200 samples after each pilot
block, on all three passes.

=================================== ===========================================================
Check                               Rule
=================================== ===========================================================
bitexact assist, param, counts      every record against ``fsic::Estimator``, in order
bitexact state and acquired         the same sequence of values
assist within 6 cycles of the model the note's six-cycle acquisition decision
stage 1 param within 60 cycles      the note's bound for stage 1 records
acquired within 104,452 samples     of pass 3 input, for a link present from the start
right alias                         assist frequency within 9.77 kHz of the truth
assist timing within half a sample  named slot's first pilot symbol against the truth
assist ahead of its index           on every pass, and 1,024 samples before ``delay_int``
param ahead of its index            stage 1 on the pass 2 index, stage 2 on the pass 3 index
tracked param records               after 60 updates: timing 0.02 sample, phase 1.5 degrees,
                                    frequency 20 Hz, gain 1 %
reacquired after reset              a reset in TRACK, then a new acquisition
=================================== ===========================================================

The tracking bounds follow from the loop poles in the note (radius 0.968 per slot for the carrier,
0.935 for the timing), which leave under 15 % of the acquisition error after 60 updates. The
acq_plus_19k5 case runs with D1 = D2 = 7,800, the cap of D1 + D2. The acq_plus_9k77 case runs 240
slots with a reset of 20 cycles in slot 70 and checks the track after the second acquisition.

Results
-------

Run on the checkout of this note with Verilator 5.046 and g++ 12.

=========== ======= ======= ===================================================== ==============
Unit        Passed  Failed  Failed checks                                         Line coverage
=========== ======= ======= ===================================================== ==============
subtractor  12      0                                                             97.1 %
remodulator 13      3       unwritten word, late_event low, specified arithmetic  98.9 %
demodulator 19      0                                                             98.2 %
estimator   15      1       assist within 6 cycles of the model                   96.4 %
=========== ======= ======= ===================================================== ==============

Line coverage counts the lines of the unit's own RTL files (the packages excluded) from
``verilator --coverage-line``. Verilator reports the bodies of functions called with constant or
inlined arguments as unexecuted, which accounts for the three missed lines of the subtractor and
of the remodulator (their ``saturate`` functions, though both tests saturate).

Measured figures:

* Demodulator at 10 dB: SER 2.0e-3 over 13,306 symbols, carrier jitter 1.39 degrees rms against a
  prediction of 1.04 to 1.60, timing jitter 0.060 sample rms against 0.040 to 0.063. On the clean
  cases every decision is within 2 cycles of the specified 4,649-cycle latency.
* Estimator: every case acquires after 101,420 or 101,421 pass 3 samples (107,381 after the
  reset, where the search starts mid-slot), with frequency errors from -46 to +29 Hz and timing
  errors from -0.13 to -0.02 sample. The assist leaves 12,026 samples ahead of the pass 1 index,
  1,626 at the D1 + D2 cap. The settled track stays within 0.0035 sample, 0.79 degree, 2 Hz and
  0.02 % of gain.

Misses
------

* Remodulator, unwritten buffer words. After power-up every buffer word holds zero, so a word that
  was never written matches a tag whose slot count is 0 modulo 128. A symbol that is missing there
  reads as a valid zero without ``late_event``, which contradicts the note's statement that a word
  not yet written reads as missing. The model does the same, so the bit-exact check passes. The
  three failed checks all come from this one case in the first segment, and every link shows it.
  The effect is limited to the first 128 slots after power-up.
* Estimator, decision time. The assist records leave 109 cycles apart from the model, and the
  note states that acquisition decisions take six cycles. The content is the same and the assist
  is still about 12,000 samples ahead of use. Stage 2 parameter records leave 46 cycles apart from
  the model and state changes 5 samples apart, for which the note states no bound.

Not covered
-----------

* The remodulator is simulated without ``FSIC_FUSED_CARRY``. The fused adders are covered only by
  the designer's equivalence proof.
* A dropped third parameter record, a symbol record in the cycles just before a reset and a
  request on the other cycle parity are not driven, since the note leaves their outcome open or
  stops on an assertion.
* The demodulator's ``enable`` input, stop assists (``acquired`` low), re-centring assists, cycle
  slips and frames of 12 slots are not exercised, and the loop delay is seen only through the
  bit-exact comparison.
* The estimator's ``enable`` input, a lost track, rejected blocks and the frequency clamp are not
  exercised (its uncovered lines). Its measurements come from the channel truth, not from
  demodulators.
* Only one link per unit runs in CI (the remodulator runs all four under ``test-links``), and
  the runs are short: the demodulator sees 28 slots with noise and the estimator one noise seed per
  Doppler case.
