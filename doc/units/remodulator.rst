Remodulator
===========

Each link has two remodulators, one per cancellation stage (``remodulator #(LINK, STAGE)``). A
remodulator keeps the recent decisions of its link, and for every request of its subtractor it
returns the link's contribution to one composite sample. The contribution is the sum of the
symbols within eight symbols of that sample, each weighted by the root raised cosine pulse
(roll-off 0.25) at its distance from the sample, rotated by the link's carrier oscillator and
multiplied by the link's complex gain. The stage 1 units take pass 1 decisions and the stage 2
units pass 2 decisions. The RTL is ``rtl/remod/remodulator.sv`` with ``remod_fused_adder.sv`` and
the generated ``remod_tables_pkg.sv``. The bit-exact model is ``fsic::Remodulator``
(``model/src/remodulator.cpp``).

For composite index n the unit computes, in exact arithmetic,

.. math::

   y(n) = G \, e^{j\varphi(n)} \sum_{m} \frac{a_m}{7} \, p\!\left(n - t_m\right),
   \qquad t_m = D + 4\,(T_m - T_\mathrm{ref})

where a_m is the stored complex symbol value (-7 to +7 per dimension), p the pulse in samples
with p(0) = 1, D the pulse peak of the reference symbol T_ref given by the parameter record, and
the sum runs over the 16 symbols whose distance from n lies in [-32, 32) samples. The gain G is
the pulse peak of a unit symbol in sample units, so a hard symbol (+7, +7) with zero phase at
its own peak gives exactly G (1 + j). The RTL computes this with the arithmetic given below, and
its output equals the model bit for bit.

Ports
-----

All ports are in the dsp domain.

================= === ===================== ==========================================================
Port              Dir Type                  Meaning
================= === ===================== ==========================================================
``clk``, ``rst``  in  logic                 dsp clock, reset asserted asynchronously, active high
``symbols``       in  ``symbol_stream_t``   decisions of the link in tag order, at most one every 2 cycles
``param``         in  ``remod_param_t``     track records, each valid from its ``index`` on
``enable``        in  logic                 sampled with each request, 0 forces a zero output
``pilot_only``    in  logic                 sampled with each symbol record
``request``       in  ``remod_request_t``   composite index wanted, one request at most every 2 cycles
``remodulated``   out ``sample_stream_t``   answer, exactly ``REMOD_LATENCY`` (24) cycles after the request
``late_event``    out logic                 one-cycle pulse with an answer that lacked a symbol or re-aligned
================= === ===================== ==========================================================

Requests must keep one cycle parity, that is every gap between two requests is even and at
least 2 cycles. The subtractor derives its requests from the composite strobe, which has this
property. The four multipliers serve two products per request in consecutive cycles, and many
values wait in registers that hold for two cycles, so a request one cycle after another
corrupts the answer of the one before it. A simulation assertion reports a request that breaks
the rule.

Symbol buffer
-------------

Every symbol record is written to a 2,048-entry buffer at address ``tag[10:0]``, together with
``tag[15:11]`` and a valid bit. The stored value is chosen when the record arrives:

* At a pilot position (``tag[8:0]`` below 32) the link's known pilot symbol is stored as a hard
  symbol (bit 0 gives +7, bit 1 gives -7). It is taken from ``FRAME_START_PILOT[LINK]`` when
  ``frame_slot`` is 0 and from ``REGULAR_PILOT[LINK]`` otherwise, with bit 2k the I bit and bit
  2k + 1 the Q bit of pilot symbol k = ``tag[4:0]``.
* At a data position in pilot-only mode the regenerated pilot-only symbol is stored as a hard
  symbol (rule below).
* At a data position of a record with ``locked`` low, outside pilot-only mode, zero is stored.
* At a data position otherwise ``soft_i`` and ``soft_q`` are stored. A soft value of -8 is
  stored as -7, and a simulation assertion reports it, because -8 is never produced upstream.

A decision of an unlocked pass is stored as zero rather than left missing, so it gives no
``late_event``. The demodulator marks a whole slot locked or unlocked, and the stored value is
fixed when the record arrives, so the stage stops or starts cancelling the link's data at the slot
boundary in tag order. The known pilots of an unlocked slot are still stored. They cost nothing
in decisions, and in the data case they keep the weaker link's pass-3 lock (run record
*Remodulation from locked passes only*).

Pilot-only data has every data bit of the frame at zero before scrambling (header, payload and
CRC included), so the line bits of a data symbol are the scrambler output. The remodulator runs
its own copy of the scrambler on the symbol records:

* The scrambler is x^15 + x^14 + 1 with a 15-bit state s. One output bit is ``s[14] ^ s[13]``,
  after which s becomes ``{s[13:0], out}``.
* At the record with ``tag[8:0]`` = 32 and ``frame_slot`` = 0, s is loaded with
  ``SCRAMBLER_SEED[LINK]`` before the first bit is taken.
* Every data-position record takes two bits, the first for I and the second for Q, whether or
  not pilot-only mode is on. Pilot positions leave the scrambler alone.
* Until the first load after reset, pilot-only data symbols are stored as zero.

The scrambler steps once per record, so a data record that is missing from the stream shifts
the sequence until the next frame start.

A stored entry is valid for tag T when its valid bit is set and its ``tag[15:11]`` equals that
of T. Every other word reads as missing:

* a word that has not been written since the last reset, whatever slot count T has,
* a word written before the last reset, however many resets ago and even when T comes again,
* a word overwritten by a later tag, such as T + 2,048.

The EBRs keep their contents through a reset, so the unit clears them after every reset. In the
2,048 cycles (25.6 us) that follow the end of a reset (the power-up reset included) the write port clears
the valid bit of one word per cycle, and the unit takes no symbol record. A record that reaches
``symbols`` in those cycles is dropped as if the unit were still in reset, and it does not step
the pilot-only scrambler. A request in those cycles is answered as usual, and every buffer
word it fetches reads as missing. The first record taken is the one that arrives in the 2,049th
cycle after the reset ends. Because every word is cleared after every reset, no number of
resets can make a word from before the last one valid.

The receiver loses nothing by the clear. After a dsp reset the demodulators send no symbol record
until their estimator has acquired the link again, which takes far longer than 2,048 cycles.
A request in the clear is answered with every symbol missing, so after a reset the remodulator
gives late answers for at least 25.6 us, against 6.4 us with the earlier 512-word buffer.

Buffer depth
------------

Only the newest symbol of a window is read from the buffer. It is fetched when the request
index lies 32 samples before its pulse peak, and the older 15 symbols of the window are held in
registers. For a subtractor delay D a decision is therefore fetched D - 32 samples after its
pulse peak reaches the composite. It arrives L samples after that peak and stays until the
record with the same address and the next ``tag[15:11]`` overwrites it, 4N samples later for a
buffer of N words. A decision is served in time when

.. math::

   L \le D - 32 < L + 4N

We take L = 2,320 samples (58 us) as the earliest arrival. That figure comes from the model with
the 512-word buffer, where the four-link case with D2 = 2,600 gave no late answer at
D1 = 4,400 and 44,520 late answers at D1 = 4,405 (4,400 - 32 - 2,048 = 2,320). It matches the
demodulator's release lag of 576 symbols plus its filter and pipeline.

* The DELAYS register accepts D1 and D2 up to 8,180 samples each. That needs
  4N > 8,180 - 32 - 2,320 = 5,828 samples, or N of at least 1,458 words. The address is the low
  part of the tag, so N is a power of two, and N = 2,048 is the first that serves it. Counting
  the whole pulse span instead of the newest symbol, (8,180 + 32 - 2,320) / 4 = 1,473 words,
  still fits.
* With N = 2,048 the upper limit is D = 2,320 + 32 + 8,192 = 10,544 samples, 2,364 samples
  above the largest accepted delay. The subtractor's 8,192-sample delay line is reached first.
* With N = 1,024 the upper limit would be 6,448 samples, and with the earlier 512 words it was
  4,400.
* Below D = 2,352 samples a decision arrives after its fetch, and every answer is late. The
  architecture's 2,600 samples leave 248 samples (62 symbols).

A word is 14 bits, ``{valid, tag[15:11], Q, I}``, and the 2,048 words take two EBRs of
2,048 x 9 bits.

Parameter records
-----------------

A record goes into a queue of two. When a request for index n arrives and the oldest queued
record has ``(n - index) mod 2^16`` below 2^15, that record becomes the active one. At most one
record is taken per request. A record that arrives while two are waiting is dropped, and a
simulation assertion reports it. After reset no record is active and the output is zero.

The position of a request is computed from the active record in 1/64 sample:

* ``peak = {delay_int, 6'b0} + ((delay_frac + 2) >> 2)``, 22 bits.
* ``position = ({n, 6'b0} - peak) mod 2^22``, taken as a signed 22-bit value.
* ``q = position[21:8]`` (signed, in symbols) and ``r = position[7:0]`` (in 1/64 sample).
* The newest symbol of the window is ``Tq + 8 = tag + 8 + q`` modulo 2^16, and the window is
  tags Tq - 7 to Tq + 8.

A record is therefore good for 2^15 samples on either side of its reference peak.

The oscillator runs one step per request. At the request that activates a record the phase is
the record's ``phase`` and a 56-bit frequency accumulator is loaded with ``freq * 2^24``. At
every other request the phase advances by ``freq_acc[55:24]`` and then ``freq_acc`` advances
by the sign-extended ``rate``. With ``rate`` at zero the phase at index ``index + k`` is
``phase + k * freq``, provided the requests are consecutive. After a jump the oscillator
re-aligns (section Oscillator re-alignment).

Symbol window
-------------

The 16 window symbols sit in registers. Each request compares its newest tag with the newest
tag of the previous request:

* One more: the window shifts by one, and the new symbol is read from the buffer.
* Equal: the window is kept.
* Anything else, and the first request after reset: the window is cleared and only the newest
  symbol is read. The other 15 symbols are missing until they have shifted in, so a jump of the
  delay or of the request index costs 60 samples with ``late_event``.

A missing symbol, whether cleared or invalid in the buffer, contributes zero. ``late_event``
is asserted with an answer when any of its 16 symbols is missing, provided ``enable`` and the
record's ``enable`` are both 1.

The buffer read takes place a fixed number of cycles after the request. A symbol record that
reaches the ``symbols`` port at most 6 cycles after a request is visible to that request, and
one that arrives 7 or more cycles after it is not, and neither is a record dropped by the
clear after a reset. A parameter record that reaches ``param`` at
most 5 cycles after a request is queued before that request looks at the queue, because the
record is written into the queue in the cycle it arrives. The model
follows these rules when its calls are made in that order.

Arithmetic
----------

**Pulse table.** Two EBRs hold 257 words of 55 bits, generated by
``tools/gen_remod_tables.py``. Word a, tap i holds p((a + 256 i) / 64) in units of 2^-10 of
the peak, rounded to nearest, with the widths below. Half A of a request uses word r with
symbols Tq - i, half B word 256 - r with symbols Tq + 1 + i (i = 0 to 7).

===== ===== ========================== ====== =======
Tap i Width Distance covered (symbols) Lowest Highest
===== ===== ========================== ====== =======
0     12    0 to 1                     -62    1024
1     9     1 to 2                     -196   51
2     8     2 to 3                     -36    90
3     7     3 to 4                     -43    20
4     6     4 to 5                     -11    20
5     5     5 to 6                     -7     9
6     4     6 to 7                     -8     5
7     4     7 to 8                     -5     7
===== ===== ========================== ====== =======

The generator also writes the lowest and highest coefficient of each tap (``TAP_LOWEST``,
``TAP_HIGHEST``), from which the RTL sizes its tap adders (Implementation, below).

**Pulse sum.** Symbols are kept as sign and magnitude. Each tap forms c times the magnitude,
and a negative symbol inverts that product bit by bit. The 16 inverted products need one each
to become negations, and that count of negative symbols is added to half A. The result z (per
dimension) is exact, at most 12,180 in magnitude, and is carried as an 18-bit value.

**Oscillator table.** The sine is a quarter wave of 512 entries, entry k =
round(sin(2 pi (k + 1/2) / 2048) 2^19 / 7). The phase is
truncated to 11 bits, and the half-entry offset puts every truncated phase at the centre of its
bin. With quadrant ``phase[31:30]`` and index k = ``phase[29:21]``, sin uses entry k in
quadrants 0 and 2 and entry 511 - k in quadrants 1 and 3, negated in quadrants 2 and 3. Cos uses
entry 511 - k in quadrants 0 and 2 and entry k in 1 and 3, negated in quadrants 1 and 2.

**Gain and rotation.** K = G e^{j phi} 4/7 in 18 bits is ``floor((G_i cos - G_q sin) / 2^17)``
and ``floor((G_i sin + G_q cos) / 2^17)``. The output is
``round((K_i z_i - K_q z_q) / 2^12)`` and ``round((K_i z_q + K_q z_i) / 2^12)``, rounding half
up, saturated to the 18-bit range (-131,072 to 131,071). With both gain components below 2^17
in magnitude, K never overflows. The pulse sum of hard symbols is at most 1.68 sqrt(2) times
the peak in magnitude, so only a gain magnitude above about 55,000 can reach saturation.

Accuracy
--------

Each stage is designed for a residual of 5e-4 of the link's power, of which 0.7e-4 is for pulse
truncation and 1.4e-4 for parameter prediction and rounding. The remodulator's share of the
rounding is kept near 1e-5, so that almost all of the 1.4e-4 stays with the estimator. The
figures below are residual power over link power for symbols of random sign.

============================================ ========= ==============================================
Source                                       Residual  Derivation
============================================ ========= ==============================================
Pulse span (16 symbols, window [-32, 32))    6.57e-5   pulse energy outside the window over the total
Delay rounded from 1/256 to 1/64 sample      4.9e-6    3.4 tau^2, tau rms 0.00478 samples = 0.0012 symbol
Coefficients at 2^-10                        1.4e-6    table error power over in-window power, all 256 phases
Phase truncated to 11 bits                   7.8e-7    (2 pi / 2048)^2 / 12
K truncated (gain at least 1,000)            2.0e-6    (2/3) / abs(K)^2, abs(K) = 4/7 abs(G)
Sine amplitude, output rounding              < 2e-7   
Own arithmetic, total                        9.3e-6    against the 1.4e-4 share
============================================ ========= ==============================================

Note that the K truncation grows as the gain falls, to 8e-6 at a gain of 500.

Verification
------------

The development harness in ``tb/dev/remod`` runs the RTL in Verilator against the model on the
same inputs and compares every output bit. It also measures suppression against a floating-point
reference link. The commands are ``make -C tb/dev/remod test`` and, per link,
``make -C tb/dev/remod DEV_LINK=<0..3> test``.

* ``bitexact`` covers 29,876 requests with random soft values, hard codes in every third slot,
  slots 2 and 10 unlocked (slot 10 in pilot-only mode), pilot positions with frame-start and regular sequences, 2,000 symbols in pilot-only mode, a
  gap of 40 tags, a 1,000-cycle stall of the symbol stream, ``enable`` low for 200 requests, a
  pause and a jump back of 300 in the request index, a record with new delay, phase, frequency,
  rate and gain at index 6000, a record with ``enable`` low, a delay jump of -37 samples, two
  records queued together (one at the largest gain values), a record that arrives in the cycle
  the head is taken with two waiting and one that arrives so with one waiting, and a reset in
  mid-traffic with a symbol, a record and a request in the first cycle after it. With a
  planted fault that keeps the arriving record out of ``first`` when the head is taken in its
  cycle, the run ends with 7,745 mismatches. The symbol after the reset and the 255 that follow it
  fall in the buffer clear, and the harness gives none of them to the model.
* ``suppression`` drives pilot-only symbols with the exact parameters of a reference link and
  compares with that link computed in double precision with a pulse of 129 symbols. The check
  passes at 40.46 dB, the truncation allowance plus 0.2e-4.
* ``buffer`` checks the validity rule against ``late_event``, as well as comparing with the
  model. After power-up, with tags 0 to 99 written, 400 answers whose windows lie on never written
  words of slot count 0 must all be late. A run of 34,000 symbols with the window 25 symbols
  behind the stream, past 2^15 symbols from the first tag, must give no late answer after the
  window has filled. After a reset, requests run through the 1,024 requests of the clear and
  the stream then restarts 400 tags back. All 1,424 answers, whose windows lie on words written
  with exactly those tags before the reset, must be late. In the same reset period, with the
  window behind the stream again, there must be no late answer after it has filled. Seven more
  resets follow with no symbol, and 1,424 answers from the end of the last reset, whose windows
  lie on words written after the first reset, must all be late. The 3-bit life tag that the
  buffer words carried before the clear came round after exactly seven resets, and on that RTL
  the last phase failed with 340 of its 400 answers not late. Without the gate that marks
  fetches made during the clear, 324 answers of the first post-reset phase and 732 of the last
  are not late (2,048-word buffer).
* ``edge`` runs the window close to the buffer depth behind the stream, with the lead from
  2,046 to 2,050 symbols and the symbol records at each of the 8 cycles against the requests,
  and compares every answer with the model. A delay step 2,000 answers before the end flushes
  the window, which then refetches only its newest word near the edge. The test passes when
  every run matches the model, and some runs end with late answers and some without, so the edge
  is crossed. The 40 runs all match, with 22 late and 18 clean.
* ``lock`` sends four slots (locked, unlocked, locked, and unlocked in pilot-only mode) and
  requires every answer whose window lies in the data of the unlocked slot to be zero and on
  time, every answer in the data of the other three and in the pilot block of the unlocked slot
  to be non-zero, and every answer to equal the model. On the RTL before the lock was used,
  1,848 answers of the unlocked data were not zero. With the pilots of the unlocked slot zeroed
  as well, its 56 pilot answers were zero. Both runs also failed ``bitexact``.
* ``minus8`` drives a soft value of -8 and passes only if the simulation stops on the assertion.

===================================================== ======== ======== ======== ========
Suppression, pilot-only, exact parameters             Link 0   Link 1   Link 2   Link 3
===================================================== ======== ======== ======== ========
gain 1800 - 700j, 12.3 kHz, delay fraction 0.2148     41.68 dB 41.31 dB 41.44 dB 41.63 dB
gain -300 + 400j, -25 kHz, fraction 0.6602            41.25 dB 40.93 dB 41.03 dB 41.23 dB
gain 9000 + 5000j, 25 kHz, rate 4000, fraction 0.9922 41.17 dB 40.82 dB 40.93 dB 41.14 dB
===================================================== ======== ======== ======== ========

The fraction 0.9922 is the worst case of the 1/64 rounding. The model gives the same figures to
the second decimal, and every bit-exact run ends with 0 mismatches.

Implementation
--------------

The request pipe is 18 stages from activation to the output register, behind 6 entry cycles
that set the symbol and parameter visibility above. Only the valid and enable bits shift
through it every cycle. A value that must wait a fixed number of stages rides in registers
that load every second stage, because a register loaded under a request holds for the two
cycles until the next one:

=============== ==== ================ =========
Value           Bits Loaded at stage  Registers
=============== ==== ================ =========
request index   16   entry, 0 to 16   12
gain            36   2 to 10          5
phase[31:21]    11   2 to 8           4
=============== ==== ================ =========

**Parameter queue.** The oldest waiting record sits in ``first`` and the next one in
``second``. The head test and the active copy read ``first`` directly, and the select between
``second`` and an arriving record sits at the input of ``first``. The peak and the newest-tag
offset are formed there, by adders that pick ``second`` or the arriving record inside their
carry chain (mode 4), so ``second`` keeps the raw ``delay_int``, ``delay_frac`` and ``tag``.
The other fields (index, phase, frequency, rate, enable) take a 113-bit select. The earlier
two-slot ring needed a select for the head index and another for the active copy, 151 bits in
all, and 187 with the gain. ``second`` is read only while two records wait, so it takes every
accepted record, even one that goes into ``first``. Its clock enable then leaves out
``first_load``, which lies one logic level further behind the head test.

The gains of the queued and active records are kept in four words of distributed RAM
(``gain_store``, nine TRELLIS_DPR16X4), written when a record is accepted and read for the
active record at stage 1 into a fabric register. It replaces 108 queue flip-flops and a 36-bit
select. At most three records are alive, so the active word is never overwritten. The gain is
taken from the register at stage 2. The store first used an EBR, which saved 57 logic cells
and 36 flip-flops per unit but cost eight of the device's EBRs, and the snapshot needs them.
As flip-flops with a select it would cost 115 LUT4 and 180 flip-flops more than the EBR.

The oscillator accumulators load a new record inside their carry chains (``remod_fused_adder``
mode 2), so the load costs no LUTs. They have no reset, because no answer uses them before
the first activation.

**Symbol buffer and pulse address.** Writes use one port of the buffer EBR and fetches the
other, so neither address needs a select. A write still waits for a cycle without a fetch,
which keeps the visibility rule above and keeps a read and a write of one word out of one
cycle. The pulse ROM address is a register that takes r at stage 3 and otherwise becomes 256
less itself, ``{0, ~address} + 1`` for an address below 256, in mode 5. It holds r during stage
4 and 256 - r during stage 5, which are the two reads of a request.

The sine table is expanded to a full wave of 2,048 words in two EBRs at elaboration, from the
quarter wave of the generated package. Each multiplier then keeps one operand source, and the
two cycles of a request carry its two products:

========== ================ ============================== ==============================
Multiplier A operand        B operand, first cycle         B operand, second cycle
========== ================ ============================== ==============================
0          ``G_i``          cos (table port A)             sin (port A)
1          ``G_q``          sin (port B)                   cos (port B)
2          K, serial        ``z_i``                        ``z_i``
3          K, serial        ``z_q``                        ``z_q``
========== ================ ============================== ==============================

The upper nine bits of every sine word are stored half a turn on and read with address bit 10
inverted. With identical address nets the two EBRs stayed on one site in the static placer
(RAM overlap at 20 % after 2,000 iterations on three seeds), and the run did not finish.

One adder forms ``K_i`` at stage 12 and ``K_q`` at stage 13 (subtract, then add), and multipliers
2 and 3 see them in that order. A second adder forms the imaginary output at stage 15 and the
real output at stage 16 from the products and their delayed copies, with the operand choice
and the sign inside the carry chain (mode 3). The rounding and the saturation are shared by the
two outputs, which are loaded at stages 16 and 17. Only the low 17 bits of the rounded value
come from a chain. The carry out of bit 28 comes out at the junction above them, and the range
test and bit 17 are formed from ``full[33:29]`` and that carry, so each output bit is one LUT.

The window, the products and the pulse sum are pipelined so that every add is a two-input
carry chain, except the rows and products of a tap, which share one stage. One adder per
dimension adds half A and the sign count at stage 10 and half B at stage 11 (mode 4).

**Adder widths.** Every tap adder is only as wide as the values of its tap can reach, from the
coefficient range of the table: rows reach 3c and products 7c. A pair sum is as wide as its
two products, plain or inverted, can reach, and is then sign-extended to the width of its group
(15 bits upper, 10 bits lower). A value that fits gives the same result wrapped at that width as
at the wider one of the model, so the model keeps the widths of the tap table.

============== ==== ==== ==== ==== ==== ==== ==== ====
Tap            0    1    2    3    4    5    6    7
============== ==== ==== ==== ==== ==== ==== ==== ====
Rows (bits)    13   11   10   9    7    6    6    6
Product (bits) 14   12   11   10   9    7    7    7
============== ==== ==== ==== ==== ==== ==== ==== ====

The pair sums are 15 bits for taps 0 and 1, 11 for taps 2 and 3, 9 for taps 4 and 5 and 8 for
taps 6 and 7.

**Carry chains.** nextpnr 0.11 gives every CCU2C chain a feed-in CCU2C at its start and a
feed-out CCU2C at its end, whether its carry in is constant or not and whether its last carry
out is read or not, so each chain costs 4 logic cells beyond its adders. An 8-bit registered
adder packs to 14 logic cells, 8 for its four CCU2C, 4 for the feed cells and 2 for the constant
drivers. The unit therefore stacks independent sums in few chains. A junction bit between two
sums adds a to itself, so its sum bit is the carry out of the sum below and its carry out is
a, the carry into the sum above. It is a CCU2C half with B, C and D tied high and table
``0x000A``, one logic cell against four for a chain of its own. Two rules set the grouping:

* A sum never shares a chain with a sum that feeds it in the same cycle, because the plain form
  of the adder would become a combinational loop.
* nextpnr times every carry path of a chain, including the false ones across junctions, so the
  sums on timing-critical paths sit at the foot of their chain and chains stay below about 70
  cells.

========== ============================================================================ ======
Chain      Sums, foot first                                                              Halves
========== ============================================================================ ======
control    head test, window advance, position, newest tag, pulse address, sign counts   95
frequency  frequency accumulator, peak and tag offset of the record moving into first   96
rows       taps 0, 7, 3 and 4, I then Q of each                                          77
rows       taps 1, 6, 2 and 5                                                            73
products   taps 0, 7, 3 and 4                                                            71
products   taps 1, 6, 2 and 5                                                            65
pair       eight pair sums, phase accumulator                                            126
tree       upper and lower sums, the two halves, the two pulse accumulators               125
output     low 17 bits of the rounding, output adder, K adder                            88
write      buffer write address, the clear count or a symbol tag                         12
========== ============================================================================ ======

The 828 halves take 417 CCU2C, and the 10 chains 40 feed cells. The three chains of the oscillator
re-alignment come on top of these (section Oscillator re-alignment).

``remod_fused_adder`` gates, inverts or selects its operands inside the CCU2C cells when
``FSIC_FUSED_CARRY`` is defined, because Yosys does not fold the gates into the chain by
itself. ``MODES`` gives each bit its own mode (``MODE`` for all bits by default) and
``JUNCTION`` marks the junction bits. The carry generate of a CCU2C half is its table entry
with C and D low, so every mode keeps its second operand at zero there:

==== ========================= =========================================
Mode First operand             Second operand
==== ========================= =========================================
0    ``a & a_control``         ``b & b_control``
1    ``a ^ a_control``         ``b ^ b_control``
2    ``a & ~a_control``        ``a_control ? b : b_control``
3    ``a ^ a_control``         ``a_control ? b : b_control``
4    ``a``                     ``a_control ? b : b_control``
5    ``~a & ~a_control``       ``a_control & b``
6    ``a``                     ``(b & a_control) ^ b_control``
==== ========================= =========================================

A carry input that is not constant costs one more CCU2C, which nextpnr places to feed the chain.
The fused path needs ``tb/dev/remod/ccu2c_stub.sv`` and ``--blackboxed-module CCU2C`` on
``read_slang``. Without the define the same adders are plain RTL. Both forms are proved equal
with a Yosys SAT miter by ``make -C tb/dev/remod equivalence``, for every mode at a few widths
and for every parameter set that the two units instantiate. ``tb/dev/remod/adder_cases.py``
reads those sets from the elaborated units with the adder kept as a black box. A mode whose
second operand is not zero with C and D low makes the proof fail, and so does a junction
table of ``0x400A`` in place of ``0x000A``. ``0x000B`` passes, correctly, because it differs
only in an entry that the tied B input never selects.

The buffer clear uses the write address register as its counter. Its bit 11 is cleared by the
reset and ends the clear when the count passes word 2,047. The count and the load of a symbol tag
share one 12-bit chain in load mode, so the select between them costs no LUTs. A clear write
can meet a fetch of the same word, so the buffer carries ``no_rw_check``, and a flag that goes
with each fetch through the two read registers marks the fetched word missing when the fetch
was made during the clear. The clear replaced a 3-bit life number held in each word, which came
round after seven resets and made a word left unwritten through them valid again. The life
had itself replaced a first-tag check that reported every symbol missing from 2^15 to 2^16
symbols after a reset.

The clear costs 10 logic cells and saves 4 flip-flops against the life, with the synthesis and
nextpnr commands of ``make -C tb/dev/remod ooc`` on the remodulator alone:

=========== ===== ===== ===== === ============================
RTL         LUT4  COMB  FF    EBR Fmax, seeds 1 / 2 / 3 (MHz)
=========== ===== ===== ===== === ============================
life        1,149 1,187 2,224 6   133.33 / 140.06 / 142.94
clear       1,155 1,197 2,220 6   134.26 / 142.63 / 140.65
=========== ===== ===== ===== === ============================

The life row is the chains row of the residual subtractor note, and our own runs of it on
seeds 1 and 2 gave the same figures. The extra cells are the 10-bit chain with its feed cells.

The 2,048-word buffer adds one EBR and leaves the logic almost unchanged. Each word is two bits
narrower, which removes 6 flip-flops, and the write chain is two halves longer. Out of context,
with the commands of ``make -C tb/dev/remod ooc`` on the remodulator alone, at the same three
seeds:

============= ===== ===== === ============================
Buffer        COMB  FF    EBR Fmax, seeds 1 / 2 / 3 (MHz)
============= ===== ===== === ============================
512 words     1,251 2,256 5   149.70 / 138.10 / 139.94
2,048 words   1,250 2,250 6   131.68 / 142.45 / 135.48
============= ===== ===== === ============================

Eight units take 8 more EBRs, and the image then uses 204 of the device's 208.

Storing zero for a data decision of an unlocked pass costs 4 logic cells and one flip-flop (1,254
COMB, 2,251 FF, 143.51 and 132.89 MHz on seeds 1 and 2), which puts the unit 4 cells over its fit
budget. Clearing the soft value in the input register instead costs 1 cell and was not adopted
(run record *Remodulation from locked passes only*).

The out-of-context results of both units are in the Implementation results table of the
residual subtractor note. The multiplier operand and product registers (about 250 flip-flops)
could move into the MULT18X18D registers, which Yosys does not infer for ECP5. That saves
flip-flops only, because the registers feed the multipliers without LUTs.

Oscillator re-alignment
-----------------------

The ``rate`` field of the records carries the track's rate (specification, section Doppler-rate
tracking), and the oscillator rule at consecutive requests is unchanged. When the phase of a
request cannot follow from the last one by a single step, the oscillator re-aligns to the active
record. A request starts a re-alignment when

* it activates a record and its index is not the record's ``index``, or
* it activates no record, a request has been seen since reset, and its index is not the previous
  request's index plus one.

An activation at the record's own index loads the record as before and ends any re-alignment that
is running. A start while one runs begins again with the new request.

The starting request and the next 15 answer zero, with ``late_event`` when ``enable`` and the
record's ``enable`` are both 1. The 16th request after the start loads the accumulators and is
answered normally, so the values are formed for its index. With n the starting index,
k = n + 16 - ``index`` taken as a signed 16-bit value, m = abs(k) in 15 bits (so k = -2^15 gives
m = 0) and k' = m with the sign of k, the loaded values are

.. math::

   \varphi = \mathrm{phase} + \mathrm{freq}\,k' + \left\lfloor R\,m^2 / 2^{25} \right\rfloor \bmod 2^{32},
   \qquad \mathrm{freq\_acc} = \mathrm{freq}\,2^{24} + R\,k' \bmod 2^{56}

with R the whole 32-bit ``rate``. Taking k at the loading request matters. Taken at the starting
request, the phase would lag by 16 ``freq``, 3.6 degrees at 25 kHz.

The arithmetic runs from the stage 1 cycle of the starting request (cycle 0), one bit of m per
cycle, lowest bit first. Every step adds plus or minus its operand or nothing (mode 6) and shifts
the sum down by one place, so an accumulator is only one bit wider than its operand:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
     - Width
   * - -1
     - k for first and for the active record from ~(n + 16), and the one of the record that stage 1
       will hold picked by ``activate``; R k' and the square are cleared
     - 16 + 16
   * - 0 to 14
     - R k', whose low 15 bits leave the accumulator into ``rate_low``; bit j of m is formed from
       k in cycle j
     - 33
   * - 15 to 29
     - m times the square operand (R k' + freq 2^25) with the sign of k, modulo 2^57, whose bits
       41 to 10 then hold freq k' + floor(R m^2 / 2^25)
     - 57 + 32
   * - 30
     - phase plus that sum, and freq plus bits 46 to 24 of R k', written into the load registers
     - 32 + 32

Bit j of m is bit j of k, inverted for a negative k once a lower bit of k has been 1. It is used in
cycle j and then enters ``digits`` at the top, so after cycle 14 ``digits`` holds m for the square
pass in the same order. k = -2^15 gives m = 0 without a test of its own.

The square operand is R k' with freq added at bit 25, by a 32-bit adder at the foot of the load
chain. Since m carries the sign of k in ``minus``, the square pass adds R m^2 and freq k' 2^25
together, and f k' needs no accumulator of its own. After step j only the low 57 - j bits of the
square are needed, so its accumulator wraps at 56 bits. R k' is exact in 47 bits.

The accumulators load from ``load_phase``, from ``load_freq`` for ``freq_acc[55:24]`` and from the
low 24 bits of R k' for the rest, through their record load as before, so the request path gains
no select. An activation fills the load registers with the arriving record and clears R k', and
the re-alignment writes the load registers in cycle 30. The active record itself is never
changed, so a second jump within one record starts from the record and not from the first result.
Cycle 30 has the parity of stage 1, and every activation happens at stage 0, so the write never
meets an activation. An activation at stage 0 in cycle 29 still suppresses the write, and a
simulation assertion reports a write in an activation cycle. The re-alignment state is cleared by
``rst``. The product, square and load registers have no reset, because no answer reads them
before they are loaded.

The re-alignment has three chains of its own:

========== ========================================================================= ======
Chain      Sums, foot first                                                          Halves
========== ========================================================================= ======
offset     follow gap, ~(n + 16), ~k for first, ~k for the active record             67
product    R k', the square                                                          91
load       square operand, phase, upper frequency sum                                98
========== ========================================================================= ======

The rate term matters for long jumps only. At k = 7,628 (a DELAYS step of 5,580 samples plus a
slot) it is 0.02 degrees at 3,000 Hz/s, and at k near 2^15 it reaches 0.36 degrees at 3,000 Hz/s
and 1.4 degrees at the rate clamp.

Cost and timing
~~~~~~~~~~~~~~~

The figures come from the synthesis and nextpnr commands of
``make -C tb/dev/remod ooc GRADE=7 UNITS=remodulator``, with three seeds side by side and the
fourth on its own. The row f60e9b0 is the unit before the re-alignment (run record
*Doppler-rate tracking plan*). The row a85f4f2 is the first form, which formed ~k and -k for both
records and multiplied by abs(k) top bit first, and it was measured at 53de0c0.

============== =========== =========== ==========================================
RTL            Logic cells Flip-flops  Fmax, seeds 1 / 2 / 3 / 4 (MHz)
============== =========== =========== ==========================================
f60e9b0        1,254       2,251       123.46 / 118.55 / 127.86 / 122.67
a85f4f2        1,740       2,589       122.67 / 117.79 / 112.04 / 113.21
459d956        1,624       2,517       120.63 / 117.48 / 119.93 / 125.63
============== =========== =========== ==========================================

The re-alignment costs 370 logic cells and 266 flip-flops, with no EBR and no multiplier, where the
plan expected about 150 and 190. The plan counted only the shift-and-add adders, two here of 33
and 57 halves. The offset chain, the square operand, the two final sums, the feed cells, the digit
and control logic, the 64 load register bits and the kept record make up the rest. With the eight
units, synthesis and packing of the whole image give 69,421 of the device's 83,640 logic cells
(83.0 %) and 65,408 flip-flops. The image has not been placed with them.

Every seed meets 107 MHz, and no worst path runs through the re-alignment. They are the head test
through ``shift`` into the peak adder of ``first`` (8.34 and 7.96 ns on seeds 3 and 4), ``first``
through the false carry path of the control chain into the symbol buffer write enable (8.51 ns,
seed 2) and a tap product of the pulse sum (8.29 ns, seed 1). nextpnr reports only the worst path,
so the paths of the re-alignment were not measured by themselves. They lie below the worst path
of each seed.

Checks
~~~~~~

* The model tests ``remodulator_realign_*`` (``make -C model test``) check that every jump answers
  exactly 16 requests zero with ``late_event``, and that the loaded phase lies within 2^12 phase
  units and ``freq_acc[55:24]`` within 2 LSB of the exact extension to the loading index. They use
  jumps of +5,580, -5,580, +1 and -1 samples and k = +/-32,767, two jumps in one record, an
  activation away from its index and a record due 1 to 16 requests after a jump. With the square
  term removed from a scratch copy of the model (commit 841c7d8), 4 of the 6 jumps fail.
* ``make -C tb/dev/remod rate`` drives six jumps through the RTL with rates of +/-135,107 and
  524,287, among them k = 32,767 and -32,751, and every answer must equal the model's.
  ``make -C tb/dev/remod rate-faults`` plants the square term out of the RTL (the square operand
  reduced to freq 2^25) and out of the model, and both must fail at k = +32,751.
* ``make -C tb/dev/remod test``, ``rate``, ``rate-faults`` and ``make -C tb/unit/remodulator test``
  print the same results at 459d956 as at 53de0c0. The only jump of ``test`` and of the unit
  testbench (back by 300) re-aligns, and ``bitexact`` gives 22,937 non-zero answers. The unit testbench's own reference does
  not re-align. It still agrees there, because the record active at that jump has zero frequency
  and rate.
* ``make -C tb/dev/remod equivalence`` proves every chain of the unit at 459d956, the three
  re-alignment chains included.

Known limitations
-----------------

* The unit uses 6 EBRs (two for the pulse table, two for the sine and two for the symbol
  buffer) where the memory table of the architecture (Crosslink receiver architecture,
  Memories) counts one. One EBR cannot deliver 16 coefficients of about 55 bits per sample, and
  the 2,048-symbol buffer needs its own two. The full-wave sine takes two EBRs to save about 200
  logic cells of operand muxes, negation and a second rounding path. Eight units take 48 EBRs
  instead of 8.
* The unit has about 2,250 flip-flops, because the queues are registers and not distributed RAM.
  Logic cells are the binding resource of the device, flip-flops are not.
* The tap adder widths follow the coefficient ranges of the generated table. A new table
  changes them at elaboration, and a table value outside ``TAP_LOWEST`` and ``TAP_HIGHEST``
  cannot occur, because the generator writes both from the same coefficients.
* The chain grouping relies on nextpnr timing the false carry paths across junctions, which
  costs margin but not correctness. A carry chain longer than about 70 cells would need its
  grouping checked against the routed timing.
* A record that arrives while two are waiting is dropped. That case stops the simulation on its
  assertion, so it is not covered by the bit-exact run.
* A gap in the symbol stream shifts the pilot-only scrambler until the next frame start.
* Within one life, a word that the stream has not overwritten for 2^16 tags (6.6 ms) reads as
  valid when its tag comes round again. That needs a gap of at least 63,488 tags in the stream.
* Requests must keep one cycle parity. The re-alignment write relies on it as well.
* After a jump the oscillator re-aligns, but the extension uses the record's own frequency and
  rate, so its error grows with k. A DELAYS step back keeps the old record active for up to the
  step plus 2,048 samples (specification, section Doppler-rate tracking).
* A record activated 2^15 - 16 samples or more after its index gives k of 2^15 or more, which
  wraps to a negative k. k = -2^15 is taken as 0. Neither occurs within the 2^15 samples for
  which a record is good.
* A DELAYS write while links run costs each stage the 60-sample window refill, of which the first
  16 answers are zero while the oscillator re-aligns. No top-level run steps DELAYS in
  mid-traffic yet, and the interface document still tells the host to write DELAYS with the links
  disabled (design review, row 12).
* Near D = 2,352 samples, where a decision reaches the unit just as it is first needed, the
  model and the RTL can disagree by a few answers, because the units receiver model sees symbol
  records up to about four steps later than the RTL does. Nothing was run near that delay.
