Residual subtractor
===================

Each cancellation stage has one subtractor (``residual_subtractor #(STAGE)``). It writes the
composite stream into an 8,192-sample delay line, asks the four remodulators of its stage for
the links' contributions to the delayed sample, and subtracts them. For link k it outputs the
composite less the other three links, which is the input of that link's next demodulator. It
also outputs the composite less all four links, and the delayed composite itself, which feeds
the next stage. The RTL is ``rtl/subtractor/residual_subtractor.sv`` and the bit-exact model
is ``fsic::ResidualSubtractor`` (``model/src/subtractor.cpp``).

Ports
-----

All ports are in the dsp domain. Every input is registered where it enters the unit and every
output leaves from a register, because the remodulators and the delay-line EBRs are spread
across the die.

======================= === ========================== ===================================================
Port                    Dir Type                       Meaning
======================= === ========================== ===================================================
``clk``, ``rst``        in  logic                      dsp clock, reset asserted asynchronously, active high
``composite``           in  ``sample_stream_t``        composite samples, strobe on one cycle of two
``delay``               in  [13:0]                     delay D in samples, sampled with every composite sample
``request``             out ``remod_request_t``        index wanted from the remodulators
``remodulated[0..3]``   in  ``sample_stream_t``        the four answers, ``REMOD_LATENCY`` cycles after ``request``
``residual[0..3]``      out ``sample_stream_t``        composite less the other three links
``residual_all``        out ``sample_stream_t``        composite less all four links
``composite_delayed``   out ``sample_stream_t``        delayed composite, input of the next stage
``misalign_event``      out [3:0]                      bit k pulses when link k was not subtracted
======================= === ========================== ===================================================

Operation
---------

For a composite sample with index n that reaches the port in cycle 0:

* The sample is written to the delay line in cycle 1. The applied delay is ``min(delay,
  8180)``.
* ``request`` carries index n - D (modulo 2^16) in cycle 2.
* The remodulators must answer at the ``remodulated`` ports in cycle 26, that is
  ``REMOD_LATENCY`` cycles after the request.
* In cycle 31 all outputs carry index n - D, with one strobe for all of them.

The delayed composite is the sample written D samples earlier. Until D samples have been
written after reset the delayed composite is zero, and the outputs still appear. The delayed
index is derived from the current index, so it is correct as long as the composite index
steps by one per sample, which the front end guarantees. A change of ``delay`` takes effect
with the next sample and makes the delayed stream jump. The remodulators then flush their
symbol windows, and the next 60 samples come with ``late_event``.

The 8,192-word line can hold a delay of 8,191, but up to 11 newer samples are written between
a sample's write and its delayed read in cycle 24. A delay above 8,180 would read a word that
was just overwritten, so it is clamped. Reads happen on the other cycle parity from writes, so
the two ports of an EBR never meet on one address in one cycle. This relies on the composite
strobe keeping one parity, and a simulation assertion reports a composite sample that breaks
it.

Subtraction
-----------

An answer of link k is used when its strobe is high and its index equals n - D. Otherwise the
link counts as zero and ``misalign_event[k]`` pulses with the outputs. With r_k the used
answers and c the delayed composite:

* ``residual_all = sat(c - (r_0 + r_1 + r_2 + r_3))``
* ``residual[k] = sat(c - (r_0 + r_1 + r_2 + r_3) + r_k)``
* ``composite_delayed = c``

The sums are exact (21 bits), and ``sat`` saturates to the 18-bit sample range, -131,072 to
131,071. A remodulator that is disabled answers zero with the right index, so it is
subtracted as zero without an event.

Structure
---------

Only the valid bits shift through the 30-stage sample pipe every cycle. The delayed index, the
read address and the ready flag of a sample are taken at stage 2 and ride in registers that
load every second stage, the read address and ready flag up to the read at stage 24 (11
registers of 14 bits) and the index up to the match at stage 27 (13 registers of 16 bits).

Because samples come at most one every two cycles, a register loaded under a strobe holds its
value for two cycles. The design relies on this in five places:

* The pipe registers above load every second stage.
* The link input registers load only on their own strobe, so the sum stage after the match
  still finds the link values in them.
* The EBR read is enabled only at stage 24, so its output register holds through the bank
  OR at stage 26 without a second copy.
* The delayed composite, loaded at stage 26, serves the sum at stage 28.
* The output registers load at stages 29 and 30 and hold through the strobe at stage 31.

Every bank reads at stage 24, and each bank that is not addressed, or every bank when the
sample is not ready, clears its own output register in the same cycle (the EBR output reset).
The bank select is then an OR of four words, one LUT per bit.

The sums take three stages: the two gated pairs, then the composite less both pairs (two
subtractions in one stage), then each link's own value added back, followed by saturation. The
own values are cleared at stage 28 when the link was not aligned. Two adders and two saturators
serve the four residuals, links 0 and 1 at stage 29 and links 2 and 3 at stage 30, with the
choice of link made inside the carry chain (``remod_fused_adder`` mode 4). The delay line is
marked ``no_rw_check``, because reads and writes fall on different cycle parities, and without
it Yosys builds a read-during-write bypass of about 200 LUTs.

Every add of the unit sits in one of three carry chains, stacked with junction bits as in the
remodulator note (Implementation, carry chains), because nextpnr adds 4 logic cells to every
chain:

========= ======================================================================== ======
Chain     Sums, foot first                                                          Halves
========= ======================================================================== ======
address   write address and fill steps, request index, read address, fill test      75
match     composite less the first pair (I, Q), the four gated pairs                123
output    the four add-backs, composite less the second pair (I, Q)                 131
========= ======================================================================== ======

The two subtractions of one stage cannot share a chain, because the second takes the first's
sum. The first sits at the foot of the match chain and the second at the top of the output
chain, so the carry path through both stays short. The fill test is the sign of the 15-bit
difference of fill and delay, and the fill stops at the depth, the only value with bit 13 set.
The delay limit of 8,180 is tested bit by bit and saturation as a sign test, because Yosys
builds a comparison as a carry chain of its own.

Verification
------------

``make -C tb/dev/remod test`` runs the subtractor against the model on 30,000 random composite
samples. Links answer with random values, link 2 with a wrong index every 89 samples and link 3
without a strobe every 97 samples. The delay steps through 300, 16,383 (clamped to 8,180),
8,180, 0 and 45, and the composite index jumps by 777 once. Every output bit and every request
are compared.

The run also resets the unit after 12,000 samples, with 40 quiet cycles ahead of the reset and
a composite sample in the first cycle after it.

=================================================================== ============
Check                                                               Result
=================================================================== ============
subtractor, 29,978 samples, 647 misaligned links, 9,232 saturated    0 mismatches
=================================================================== ============

Implementation results
----------------------

Both units were synthesized alone (Yosys 0.69, ``synth_ecp5 -nowidelut``) and placed and routed
out of context with nextpnr-ecp5 0.11 (``--85k --package CABGA554 --speed 8 --placer static
--freq 107``) by ``make -C tb/dev/remod ooc``, with ``FSIC_FUSED_CARRY``. LUT4s are counted before
packing (logic, two per CCU2C and six per TRELLIS_DPR16X4), COMB cells after packing, which
adds the feed cells of the carry chains. Logic cells bind the device, so the fit budget of the
integration is 1,250 COMB cells for a remodulator and 750 for a subtractor. Earlier rounds had
budgets of 1,600 and 1,000, and flip-flop budgets of 1,400 and 1,000.

===================== ========== ===== ===== ===== === ============================
Unit                  RTL        LUT4  COMB  FF    EBR Fmax, seeds 1 / 2 / 3 (MHz)
===================== ========== ===== ===== ===== === ============================
remodulator           first      1,746 2,028 2,993 3   140.35 / 148.26 / 147.91
remodulator           queues     1,887 2,169 1,804 3   139.80 / 150.99 / 150.92
remodulator           life       1,878 2,160 1,794 3   155.38 / 144.82 / 159.57
remodulator           registers  1,298 1,560 2,367 5   145.52 / 144.45 / 144.11
remodulator           chains     1,149 1,187 2,224 6   133.33 / 140.06 / 142.94
remodulator           gain RAM   1,206 1,244 2,260 5   147.56 / 140.96 / 134.19
residual_subtractor   first      1,216 1,370 2,356 16  147.43 / 153.30 / 148.39
residual_subtractor   queues     1,145 1,267 989   16  132.26 / 140.43 / 137.97
residual_subtractor   registers  752   842   1,329 16  133.17 / 144.40 / 135.39
residual_subtractor   chains     580   594   1,329 16  134.52 / 135.17 / 130.72
===================== ========== ===== ===== ===== === ============================

The gain RAM row is the remodulator with its gain store moved from an EBR into distributed RAM,
to free eight EBRs for the snapshot, run with the same synthesis and nextpnr commands for the
remodulator alone. The current remodulator also clears its symbol buffer after every reset, which
the remodulator note measures. The chains row of the subtractor is the current subtractor, and
both meet their logic budget. The queues rows moved the delay matching into distributed RAM, the
life row replaced the remodulator's first-tag check. The registers rows took it out again, with
the changes below.

================================================================== ==========
Remodulator change                                                 COMB saved
================================================================== ==========
queues to registers loaded every second stage, parameter slots      about 200
full-wave sine, serial K and output, one rounding and saturation    about 220
oscillator load inside the carry chains                             about 90
sign count kept as the window shifts, saturation as a sign test     about 40
one pulse-sum adder per dimension for both halves                   about 30
================================================================== ==========

The subtractor saved about 165 cells by sharing two add-back adders and their saturators over
the two cycles of a sample, about 70 with the bank OR, and about 50 with the queue registers.

The chains rows stack the adders in carry chains and take out what the counts showed to be
left. Each figure below is the packed count after the step, on one synthesis each:

=================================================================== ===== ==========
Remodulator step                                                    COMB  COMB saved
=================================================================== ===== ==========
every adder in one of 14 carry chains with junctions                1,383 177
tap rows one bit narrower, products above their low two bits        1,322 61
gain store in an EBR, scrambler loads a constant                    1,279 43
pilot tables split by dimension                                     1,274 5
buffer on separate read and write ports, pulse address register     1,257 17
control chains merged, rounding carry from a junction               1,251 6
pair sums only as wide as their taps reach, phase on the pair chain 1,236 15
tap and pair widths from the coefficient ranges of the table        1,222 14
queue as first and second, peak and tag picked in the carry chain   1,188 34
=================================================================== ===== ==========

The subtractor went from 842 to 607 with its adders in 4 chains, the two subtractions in
invert mode in place of Yosys adders with LUT inverters, and saturation as a sign test in place
of comparison chains, then to 594 with the bit test of the delay limit. The savings per change
of both rounds are estimates from the synthesis counts of intermediate versions.

The remodulator uses 4 MULT18X18D and the subtractor none. Every routed figure is above the
107 MHz target, which is 80 MHz plus a third. ``tb/dev/remod/ooc_report.py`` reads the nextpnr
logs and fails when a figure is missing or below the target, and it counts only a figure
printed after routing completed, because nextpnr also prints its placement estimate. The
plain form (without ``FSIC_FUSED_CARRY``) was not measured.

The unit table of the Requirements estimates about 1,600 LUTs, 1 EBR and 4 multipliers for a
remodulator, and about 1,200 LUTs, 16 EBRs and no multipliers for a subtractor.

Known limitations
-----------------

* The delayed index assumes a composite index that steps by one per sample.
* Delays from 8,181 to 8,191 are clamped to 8,180.
* The subtractor needs ``rtl/remod/remod_fused_adder.sv`` in every file list. The fused
  form also needs ``-D FSIC_FUSED_CARRY``, ``tb/dev/remod/ccu2c_stub.sv`` and
  ``--blackboxed-module CCU2C`` on ``read_slang``.
* The flip-flops rose from 989 to 1,329 with the queue registers. Logic cells bind the
  device, flip-flops do not.
* The two-cycle holds above assume the composite strobe keeps its parity, which a simulation
  assertion checks, and that the remodulators answer on the same parity.
* The bit-exact run includes one reset in mid-traffic, with a sample in the first cycle after
  it. A reset with samples in flight is not covered.
