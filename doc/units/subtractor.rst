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
* The link input registers load only on their own strobe, so the pair sums at stage 28
  still find the values that the index compare saw at stage 27.
* The EBR read is enabled only at stage 24, so its output register holds through the bank
  OR at stage 26 without a second copy.
* The delayed composite, loaded at stage 26, is copied at stage 28 for the subtractions at
  stage 29 and for ``composite_delayed``.
* The output index loads at stage 29 and the samples at stage 30, and both hold through the
  strobe at stage 31.

Each residual carries its own strobe and index register (``residual_valid``,
``residual_index``), loaded in the same cycle and from the same input as ``out_valid`` and
``out_index``, because the four demodulators that read them sit across the die.
``out_valid`` and ``out_index`` stay for ``composite_delayed`` and ``residual_all``. Every copy is
a separate ``always_ff`` block with ``keep``, because Yosys otherwise merges the copies.

Every bank reads at stage 24, and each bank that is not addressed, or every bank when the
sample is not ready, clears its own output register in the same cycle (the EBR output reset).
The bank select is then an OR of four words, one LUT per bit.

The index match of each link (``aligned``) is formed at stage 27 from the link input registers
and ``expected_index``, and registered. The register is cleared by the dsp reset, so that no
pair is formed from inputs left over from before it. The sums then take three stages:

* stage 28, the two gated pairs, with the own value of each link cleared when it was not aligned
* stage 29, the composite less both pairs (two subtractions in one stage)
* stage 30, each link's own value added back, followed by saturation

The compare is registered because, when it fed the pair sums in the same cycle, it set the
unit's timing on grade 7. With the pairs a stage later the add-back can no longer share two
adders over stages 29 and 30, so each dimension has four. The delay line is marked
``no_rw_check``, because reads and writes fall on different cycle parities, and without it
Yosys builds a read-during-write bypass of about 200 LUTs.

Every add of the unit sits in one of four carry chains, stacked with junction bits as in the
remodulator note (Implementation, carry chains), because nextpnr adds 4 logic cells to every
chain:

========= ======================================================================== ======
Chain     Sums, foot first                                                          Halves
========= ======================================================================== ======
address   write address and fill steps, request index, read address, fill test      75
match     composite less the first pair (I, Q), the four gated pairs                123
output I  the four add-backs, composite less the second pair                        109
output Q  the four add-backs, composite less the second pair                        109
========= ======================================================================== ======

The two subtractions of one stage cannot share a chain, because the second takes the first's
sum. The first sits at the foot of the match chain and the second at the top of an output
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

A simulation assertion checks the hold that the registered ``aligned`` relies on. At the pair
sums it requires every aligned link's index, I and Q registers to equal what they held at the
match, one cycle earlier. Misaligned links are left out, because they count as zero and the
unit testbench sends some answers a cycle late on purpose. The assertion was seen to fire on a
copy of the unit whose link input registers load in every cycle instead of on their strobe.
``make -C tb/unit/subtractor test`` on that copy stopped at the first answer with "link 0 input
changed between the match and the pair sums".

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
the remodulator note measures. The chains row of the subtractor is the form of release 1.0,
and the current form is measured on grade 7 below. The queues rows moved the delay matching
into distributed RAM, the life row replaced the remodulator's first-tag check. The registers
rows took it out again, with the changes below.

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
The registered ``aligned`` gives the sharing up again.

On grade 7 the subtractor was run by ``make -C tb/dev/remod ooc GRADE=7 UNITS=residual_subtractor``
with the same synthesis and nextpnr options and ``--speed 7``. The target is 9.375 ns.

==================== ===== ===== ===== === ======================================
RTL                  LUT4  COMB  FF    EBR Fmax, seeds 1 / 2 / 3 / 4 (MHz)
==================== ===== ===== ===== === ======================================
chains               580   594   1,329 16  113.61 / 120.03 / 114.97 / 115.33
registered aligned   739   757   1,393 16  130.36 / 128.60 / 132.86 / no result
==================== ===== ===== ===== === ======================================

The chains row is set by ``aligned`` into the gated pair sums (8.33 to 8.70 ns) and on seed 1
by the output adder. With the compare registered, the worst path of seeds 1 to 3 runs from
``all_i`` or ``all_q`` into a link 3 output register, 7.53 to 7.78 ns. Its carry enters the
output chain in the field of link 0 or 1 and crosses the junctions, which nextpnr times
although no sum uses that carry. On seed 2 the ``aligned`` register is reached at 5.27 ns,
the pair sums at 6.33 ns and the composite less both pairs at 6.22 ns. Yosys names the
``aligned`` flip-flops after the compare logic in front of them
(``link_index[k]_LUT4_..._TRELLIS_FF_DI``).

On grade 8 the same netlist reaches 147.54, 144.13, 151.88 and 149.48 MHz on seeds 1 to 4.

On grade 7 seed 4 the static placer did not converge. Its penalty rose by one per iteration for more
than 14,000 iterations, against 397 iterations on seed 1, and the run was stopped without a
placement.

The unit takes 757 COMB cells out of context, 7 over its fit budget. ``residual_all`` is left
open in the top level, so synthesis there removes its two saturators of about 19 LUTs each. In
the whole-design synthesis the registered ``aligned`` adds 116 LUT4s and 88 CCU2Cs over both
subtractors, but the unit's own share of the image was not measured.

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
  assertion checks, and that the remodulators answer on the same parity. A second assertion
  checks that an aligned link's input registers hold from the match to the pair sums.
* Out of context the unit is 7 COMB cells over its budget of 750.
* The bit-exact run includes one reset in mid-traffic, with a sample in the first cycle after
  it. A reset with samples in flight is not covered.
