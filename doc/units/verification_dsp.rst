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
``make -C tb/unit/demodulator engine``      the demodulator's block engine alone on directed blocks
``make -C tb/unit/demodulator rule-faults`` copies of the demodulator that break one rule, must fail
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
unlocked decisions answer zero      a window of data decisions with ``locked`` low gives zero
record applies from its index       the reference on requests that activate a record
hard symbol gives pulse times gain  an isolated +/-7 symbol gives G e^(j phi) p(d) (1 + j) within
                                    3.2 + 2.02e-3 abs(G) sqrt(2)
late_event low only when complete   no answer without ``late_event`` may miss a window symbol
symbol 6 / 7 cycles late            a symbol 6 cycles after the request is used, 7 is missing
symbol overwritten after 512        with a 530-symbol lead every answer has ``late_event``
unwritten word reads as missing     after power-up, a symbol not yet written is missing
word written before seven resets    after seven resets with nothing written, every answer on
is missing                          words written before them has ``late_event``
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
arrive together in the first cycle. The symbol falls in the 2,048-cycle buffer clear, so neither the
model nor the reference takes it, nor any symbol in that clear. Seven more resets follow with no
symbol written, and a record then puts the window on words written before them. With the 3-bit
buffer life of the earlier RTL that segment failed 143 of its 200 answers.

Two segments of 2,048 requests send decisions with ``locked`` low, the second in pilot-only mode.
On the RTL that ignored the lock, ``unlocked decisions answer zero`` failed all 3,566 of its
answers, and ``bitexact``, ``specified arithmetic`` and ``pilot-only symbols`` failed with it.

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
carrier loop idle before the first     the first meas of every track carries the start frequency,
pilot block                            and the start phase advanced by that frequency per sample
pull-in within four blocks             from the fifth block: timing within 0.05 sample,
                                       frequency within 100 Hz of the truth
meas carrier phase                     NCO phase plus pilot angle within 3 degrees
carrier and timing jitter against      rms error at the pilot instants within a factor of 2
loop bandwidth                         of the prediction from the note's noise bandwidths
noisy link symbol error rate           below 4e-3 at 10 dB (1.6e-3 for ideal QPSK)
seamless re-centre carries on at the   the slot's meas record carries the record's instant and
named instant                          frequency, and its phase advanced to the slot's first job
re-centre in the sample after a job    at least five such re-centres, counted on the RTL, and one
start                                  of them with a carrier error that is not zero
====================================== ========================================================

The jitter predictions are sigma^2 = Bn T / (Es/N0) for the carrier loop and
2 Bn T 0.281 / (Es/N0) symbols^2 for the Mueller and Muller timing loop, with Bn T over the range
of g in the loop design table. The first version of the timing check used a bound of 0.05
sample that was not derived from the note, and the unit missed it at 0.060 sample. The check was
replaced by the derived one, whose range is 0.040 to 0.063 sample.

The cases are a clean link at +14 kHz with 3 kHz/s and a reset of 30 cycles in slot 9 followed by
a restart assist in the first cycle after it, a clean link at -22 kHz with 2 ppm delay drift and
three-slot frames, and a link at 10 dB Es/N0 and +5 kHz over 28 slots with a restart assist to
the running link in slot 14. The case ``seamless re-centres`` gives a clean locked link re-centres
at ``index - delay_int`` of 6, 7, 8 and 9 and four more at 6, where the record acts in the sample
after a job start and must drop that job's carrier correction and instant step.

The block engine has a testbench of its own (``make -C tb/unit/demodulator engine``, about 7 s
with the build). It drives the engine's ports with the directed blocks of
``tests/cases/demod_engine_blocks.txt`` and 400 random blocks, and compares each meas record, the
exponent, lock and average ports and the correction pair with the demodulator note's block
arithmetic. The directed blocks must take every step of the engine's cycle table to its budget,
and the budget assertion of the unit testbench is included unchanged. The figures are in the
demodulator note, section Verification.

The restart in mid-track was added because the testbench passed with a carrier-error fault that
the development harness caught. In that fault a restart leaves the phase error store of the old
track valid, so the first three jobs of the new track apply the old track's carrier errors, where
the unit section requires a restart to clear the loop errors. Before the restart in mid-track
the testbench passed all 19 checks with the fault, while 5 of the 12 development runs failed. It
now fails ``bitexact meas`` (14 of 58) and ``bitexact symbols`` (28 of 23,953) on the restarted
track. ``make -C tb/unit/demodulator restart-fault`` plants the fault in a copy of the RTL and
passes only when the run fails on the model comparison. The fault cannot be a row of the planted
fault table, because its line occurs twice in the unit and no operator of the table writes it.
The old errors act from the second pilot position on, so the idle check does not see this fault.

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
param on time after a timing step   every record of both stages at most 2 cycles after the
                                    model's, the lag that every record shows
=================================== ===========================================================

The specification states no limit on how fast a link's delay may change, so the timing step case
takes its size from the unit notes. A demodulator's instant moves by at most 2^-6 sample per
symbol through its period limit and 2^-5 through its timing correction (an error of 2047 at
2^8 in 2^-24 samples), 24 samples per slot in all. A normal track update moves the track by a
sixteenth of its timing error. Only a track that is set from a measurement moves by the whole
error in one step, and after acquisition that is the fourth outlier in a row, four slots after
the last update. The largest step is therefore 96 samples. The case (``acq_minus_9k77`` over 12
frames) moves every measurement from slot 110 on by 96 samples earlier with a carrier phase step
of 90 degrees, so that slots 110 to 113 are outliers and the fourth restarts the track. The stage
1 and stage 2 indexes then step by -96 samples, and the records stay 2 cycles behind the
model's. With a step of 130 samples the stage 1 record leaves 50 cycles after the model's and
the check fails. That copy still passes the older bound of 60 cycles. Both results agree with
the limit of 105 samples for a step at a restart that the estimator derives (unit section
Estimator, Parameter records), which also gives the cases that the 96-sample bound leaves out.
Steps of 248 to 744 samples after 31 slots without a locked measurement, taken as normal
updates with the phase kept, moved the index by 16 to 47 samples and left every record on time.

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
remodulator 17      0                                                             78.5 %
demodulator 20      0                                                             98.6 %
estimator   17      0                                                             96.4 %
=========== ======= ======= ===================================================== ==============

Line coverage counts the lines of the unit's own RTL files (the packages excluded) from
``verilator --coverage-line``. Verilator reports the bodies of functions called with constant or
inlined arguments as unexecuted, which accounts for the three missed lines of the subtractor and
for the 60 missed lines of the remodulator, all in the functions that size its carry chains and
expand the sine table. The remodulator, demodulator and estimator rows were run again after the
buffer clear, the restart in mid-track and the timing step were added. The estimator coverage and
the subtractor row are from the earlier run.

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

The runs in the table above have no failed check. The estimator's assists now leave 2 cycles
apart from the model, where an earlier version missed the six-cycle bound by 103 cycles.

Not covered
-----------

* The remodulator is simulated without ``FSIC_FUSED_CARRY``. The fused adders are covered only by
  the designer's equivalence proof.
* A dropped third parameter record, a symbol record in the cycles just before a reset and a
  request on the other cycle parity are not driven, since the note leaves their outcome open or
  stops on an assertion.
* The demodulator's ``enable`` input, stop assists (``acquired`` low), cycle slips and frames of
  12 slots are not exercised, and the loop delay is seen only through the bit-exact comparison.
  The copy whose re-centre keeps the job's correction (``correct_now`` without ``acquired_last``)
  is not equivalent. It is the rule fault ``recentre`` and fails the seamless re-centre case, but
  it still passes the 12 development runs (``make -C tb/dev/demod run`` on the copy at commit
  8ea53e9), so none of their re-centres can both act in the sample after a job start and meet a
  correction that changes a record.
* The block engine testbench holds ``restart`` and ``stop`` low, which the unit testbench covers.
  Its longest division (29 cycles) and alignment (14) need a correlation above 2^23 in
  ``|C_i| + |C_q|``, which the unit cannot produce, so inside the unit the longest steps are
  28 and 13 cycles. The one port value with ``|C_i| + |C_q| = 2^24`` is not driven. The unit
  testbench's own data still reach 9, 11, 25 and 10 cycles of those four steps.
* The estimator's ``enable`` input, a lost track, rejected blocks and the frequency clamp are not
  exercised (its uncovered lines). Its measurements come from the channel truth, not from
  demodulators.
* Only one link per unit runs in CI (the remodulator runs all four under ``test-links``), and
  the runs are short: the demodulator sees 28 slots with noise and the estimator one noise seed per
  Doppler case.
