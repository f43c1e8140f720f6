ADC front end
=============

The front end turns the four LVDS data lanes of the ADC into the composite sample stream of the dsp domain. It has three blocks:

- ``adc_capture`` runs on clk_capture (capture domain, 120 MHz), the DCO after its own ``DELAYF`` and a ``DCCA`` in ``clocks``. Each data lane and the FCO lane passes through a ``DELAYF`` and an ``IDDRX1F`` clocked by clk_capture. A gearbox turns two bits per cycle into 6-bit words, and the FCO pattern places the word boundary.
- ``sample_fifo`` carries the 12-bit I and Q pairs from capture to dsp. It is kept half full, and its read side creates the ``sample_phase`` strobe and the 16-bit sample index.
- ``iq_correction`` removes DC, corrects IQ gain and phase imbalance, applies the gain, and delivers a ``sample_stream_t`` in sample units.

The 40 MHz sample rate is never a clock. Capture marks one cycle in three with ``sample_strobe``, and dsp marks one cycle in two with ``sample_phase``.

Lane format
-----------

Every lane carries 6 bits per sample, MSB first, at 240 Mb/s. The DCO runs at 120 MHz, and each of its edges sits in the middle of a bit.

.. list-table::
   :header-rows: 1

   * - Lane
     - Content
   * - D0
     - I[11:6]
   * - D1
     - I[5:0]
   * - D2
     - Q[11:6]
   * - D3
     - Q[5:0]
   * - FCO
     - 111000 per sample, high for the first three bit times

``IDDRX1F`` gives the bit sampled on the rising edge on ``Q0`` and the bit of the following falling edge on ``Q1``. The simulation model in ``tb/sim_prims`` follows that order, which we took from the Lattice ECP5 high-speed I/O interface guide and have not checked on hardware.

Capture
-------

Deskew
~~~~~~

``DELAYF`` has no parallel load. ``delay_stepper`` drives every delay of the design, the five lanes here, the DCO in ``clocks`` and the RGMII lines. After every capture reset ``LOADN`` is held low for four cycles, which returns each lane delay to ``DEL_VALUE`` (0). The lanes then step towards their configured values (``DESKEW`` and ``DESKEW_FRAME``), one ``MOVE`` pulse every four cycles, with ``DIRECTION`` low to add delay. A step is nominally 25 ps and the range is 127 steps. A full range takes 508 cycles (4.2 us). A later change of a setting steps the delay while the data keeps flowing, so it should be made in small moves inside the eye.

Word alignment
~~~~~~~~~~~~~~

Each lane keeps seven bits of history. Because a word is six bits, it starts on the same DCO edge every time, so only two windows need checking: the newest six bits (words on the rising edge) and the six bits before the newest one (words on the falling edge).

.. list-table::
   :header-rows: 1

   * - State
     - Left when
   * - SEARCH
     - every delay has reached its setting and either window of the FCO lane reads 111000
   * - VERIFY
     - eight words in a row at that offset and phase show 111000 (to LOCKED), or one does not (to SEARCH)
   * - LOCKED
     - three words in a row miss the pattern (to SEARCH)

``aligned`` is the LOCKED state. A word is written only after the next two FCO words have been checked. It waits in a two-word holding stage, and ``sample_strobe`` is high on the cycle after the word boundary at which it leaves. The stage is emptied at every word boundary outside LOCKED, so the first word written after a lock is the first word of LOCKED. The holding stage adds two words (50 ns) to the capture latency.

A slip is declared at the third missed FCO word in a row. The two words held at that moment are the other two misses, so all three are dropped. A word is therefore written only if it or one of the next two FCO words matched, and a slip of one bit, which makes every later FCO word miss, is never passed on as shifted data. One or two missed words followed by a good one are written as usual, because an error on the FCO lane alone does not move the data.

After a slip the strobes stop, the FIFO runs dry and reports a level-window fault, and ctrl restarts capture and dsp as for a lost clock (*Clock and reset plan*, section Clock loss). CLOCK_LOSSES and FIFO_WINDOW_FAULTS each count one. The DCO keeps running, so dsp is released about 100 us after the fault, capture aligns on the new word boundary, and the links reacquire from their pilots without a host write.

Sample FIFO
-----------

The FIFO has 16 entries of 24 bits in distributed RAM (six ``DPR16X4``), written on ``sample_strobe`` in capture and read every second dsp cycle. The 5-bit write pointer crosses into dsp in Gray code through a two-flop synchronizer. Both clocks come from the DCO, so the level does not drift.

Restart
~~~~~~~

The writer is held, with its pointer at zero, while either ``rst_capture`` or ``rst_dsp`` is asserted, and for two capture cycles after both are released. A flag that says the writer is held crosses into dsp. Its synchronizer presets to one on ``rst_dsp``, because ``rst_dsp`` has itself put the writer on hold.

.. list-table::
   :header-rows: 1

   * - Read state
     - Behaviour
   * - HOLD
     - read pointer zero, fault cleared. Entered on ``rst_dsp`` and whenever the writer is seen held.
   * - FILL
     - waits until the level reaches 8 (half full)
   * - RUN
     - reads one entry on every cycle that ``read_slot`` marks

The sample index starts at 0 with the first sample after ``rst_dsp``. From that sample on, ``sample_phase`` is high on every cycle that ``read_slot`` marks until the next ``rst_dsp``, whether the FIFO has data or not, and the index counts one per strobe. Outside RUN a strobe carries zero codes and ``centred`` is low for it. Before the first sample after ``rst_dsp`` there are no strobes at all, so index 0 is always a real sample.

Capture restart
~~~~~~~~~~~~~~~

dsp is clocked from PLL_ADC, which stays locked to the DCO through a host capture reset. Because the strobe keeps running, the index keeps counting real time while capture retrains and the FIFO refills. dsp sees the following:

- From the first read slot after the writer is seen held, every strobe carries zero codes with ``centred`` low. The correction treats them as ordinary samples, so a zero code leaves the block as minus the DC estimate.
- After the FIFO is re-centred, real samples resume on the same index grid. The ADC sample that carries a given index is the one it would have been without the reset, or its neighbour on either side. The read side sees a level of 8 or 9 at every centring, so the FIFO latency can change by one sample, and the demodulator timing loop absorbs that quarter-symbol step.
- The symbols that fall in the fill are lost. A 9.2 us host capture reset in the top-level testbench gives about 390 zero samples, and the frame that contains them ends with a CRC error. The estimators stay acquired, and from the next frame on every datagram equals the model without a host write. The FIFO codes after the reset follow the driven composite with a shift of 0 samples, where the index that stopped during the refill left a shift of 390.

A dsp reset, a clock loss and a level-window fault all reset dsp, so they restart the index at 0 as before.

Strobe parity
~~~~~~~~~~~~~

``sample_phase`` is high on one dsp cycle in two, and from one ``rst_dsp`` to the next it stays on the same cycle parity. A capture reset alone does not change it. The subtractors and remodulators rely on this (the subtractor reads its delay line on the other parity from its writes, and asserts in simulation that composite samples are an even number of cycles apart).

The read side keeps the parity with ``read_slot``, a flop that toggles on every dsp cycle and is reset only by ``rst_dsp``. A read happens only in RUN and with ``read_slot`` high, so the first read after a restart waits at most one extra cycle.

Without it the parity would follow the cycle in which FILL sees the level reach 8, and that can change at a capture restart. PLL_ADC aligns every second dsp edge with a DCO edge, so one capture cycle in three launches its write pointer update right at a dsp edge. Which dsp cycle first sees the update then depends on how the synchronizer resolves, and on the DCO phase after the restart. The parity test below moves the DCO phase by a fraction of a cycle at each capture reset, and without ``read_slot`` 3,050 of its 5,475 strobes fell on the other parity.

Level window
~~~~~~~~~~~~

In RUN the read side checks the level at every read. A level below 3 or above 13 at four reads in a row sets ``window_fault``, which stays high until the next restart. Because the check runs only in RUN, the fault is reported only while both sides are out of reset and after the FIFO has been re-centred. A host reset of capture or dsp alone therefore re-centres the FIFO without a fault. The four-read filter covers the one-cycle skew between the synchronized hold flag and the synchronized write pointer when the writer is reset.

The window sizes follow from these figures:

- In steady running the read side sees a level of 8 or 9, depending on the cycle in which FILL ends against ``read_slot``. The testbench measured 8 to 9 (table below).
- A DCO gap stops the writes. The level seen falls below 3 six or seven reads after the last write (150 to 175 ns). The fault is set at the fourth read outside the window, three reads (75 ns) later, because the FIFO is read once per sample. The write pointer reaches the read side through two dsp flops (25 ns), so the fault comes 250 to 275 ns into the gap. PLL_ADC lock loss and the 1 us toggle time-out in ctrl cover longer gaps.
- The FIFO adds 8 samples (200 ns) of latency, constant within one sample.

The read side keeps reading in RUN after the FIFO is empty. Between the fault and the dsp hold, the correction therefore receives entries written 16 samples earlier. They are real ADC codes and never shifted ones, and the dsp reset that follows discards everything derived from them. The top-level slip run counted 4 such reads.

Correction
----------

The arithmetic is given exactly, so the model can match it bit for bit. Shifts are arithmetic, and ``sat18`` limits a value to -131072 .. 131071.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scaling
     - x = code * 2^4 (``ADC_TO_SAMPLE_SHIFT``)
   * - DC removal
     - y[n] = x[n] - (A[n] >> 14), A[n+1] = A[n] + y[n], A = 0 at reset and while ``dc_removal`` is 0
   * - IQ balance
     - I' = y_I, Q' = sat18(y_Q + ((g * y_Q + p * y_I + 2^14) >> 15)), g = ``iq_gain``, p = ``iq_phase``
   * - gain
     - out = sat18((G * v + 2^11) >> 12) for v = I', Q', G = ``gain`` (unsigned, 0x1000 is unity)

The composite goes to the four pass 1 demodulators, the first subtractor and the snapshot,
which are spread across the die. With ``COPIES`` set to 4 in the top level, each pass 1 link
reads its own strobe and index register (``strobe_copy``, ``index_copy``), and the subtractor
and the snapshot keep the pipeline's last stage. A copy loads from the stage before the output
in the same cycle as the register it copies, so every reader sees the same stream. Each copy
is written as a separate ``always_ff`` block with ``keep``, because Yosys otherwise merges the
copies back into one register.

On grade 7 the front-end block of ``GRADE=7 tb/dev/top/run_pnr.sh frontend SEED`` reaches
109.41, 114.67, 110.23 and 110.42 MHz on dsp over seeds 1 to 4, against a target of 106.67 MHz.
Every seed is set by the IQ balance, ``phase_product`` or ``gain_product`` through the
saturation into ``balanced_q`` (8.72 to 9.14 ns). That block keeps the default of one copy, so
the four copies of the top level are not timed there.

DC removal runs separately on I and Q with a time constant of 2^14 samples (410 us). With the reset settings (``dc_removal`` 0, g = p = 0, G = 0x1000) the output is exactly code * 16. The register map resets ``dc_removal`` to 1, so a bit-exact comparison either clears it or models the loop above.

The block uses four ``MULT18X18D`` (g * y_Q, p * y_I and the two gain products). Its latency is five dsp cycles from ``sample_phase`` to ``samples.strobe``, and the index travels with the data.

Ports
-----

.. list-table:: adc_capture (capture domain)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk_capture, rst_capture
     - in
     - 1
     - DCO and the capture reset, held until the shadow configuration is loaded
   * - adc_fco, adc_data
     - in
     - 1, 4
     - pad inputs
   * - data_delay, frame_delay
     - in
     - 4 x 7, 7
     - ``DELAYF`` steps
   * - sample_strobe
     - out
     - 1
     - one cycle in three while aligned
   * - sample_i, sample_q
     - out
     - 12
     - two's complement codes, valid with ``sample_strobe``
   * - aligned
     - out
     - 1
     - word alignment locked

.. list-table:: sample_fifo
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk_capture, rst_capture, sample_strobe, sample_i, sample_q
     - in
     -
     - write side, from ``adc_capture``
   * - clk_dsp, rst_dsp
     - in
     - 1
     - read side
   * - sample_phase
     - out
     - 1
     - high on one dsp cycle in two from the first sample after ``rst_dsp``
   * - sample_index
     - out
     - 16
     - composite sample index, wraps at 2^16
   * - out_i, out_q
     - out
     - 12
     - codes, valid with ``sample_phase``, zero during a refill
   * - centred
     - out
     - 1
     - the codes of the last strobe came from the FIFO (low for a zero fill)
   * - window_fault
     - out
     - 1
     - level left the window, held until a restart
   * - level
     - out
     - 5
     - fill level seen by the read side

.. list-table:: iq_correction (dsp domain)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk, rst
     - in
     - 1
     - dsp clock and reset
   * - sample_phase, sample_index, adc_i, adc_q
     - in
     -
     - from ``sample_fifo``
   * - dc_removal, iq_gain, iq_phase, gain
     - in
     - 1, 16, 16, 16
     - shadow configuration (``FRONTEND_CONTROL``, ``IQ_CORRECTION``, ``GAIN``)
   * - samples
     - out
     - ``sample_stream_t``
     - composite stream
   * - sample_copies
     - out
     - ``COPIES`` x ``sample_stream_t``
     - the composite with a strobe and index register of its own per pass 1 link

Capture timing budget
---------------------

The budget of the lanes at the IDDRX1F, with its assumed ADC, board and device figures, is given in *Crosslink receiver interface*, section ADC lanes, Timing budget.

The DCO reaches the ``IDDRX1F`` through its ``DELAYF``, general routing to the ``DCCA`` and the primary clock tree, so it is later at the register than at the pin. The lane delays and the clock delay each reach 3.175 ns, and together they cover more than a bit, so the sampling edge can be put in the middle of every lane for any clock-tree delay. The settings depend on the board and must be found by a sweep of ``DESKEW_CLOCK``, then ``DESKEW`` and ``DESKEW_FRAME``. The reset values 0 are not tuned values.

The clock delay steps like a lane delay, but a capture reset does not return it to ``DEL_VALUE``. Its stepper has no reset and follows ``DESKEW_CLOCK`` only while the capture shadow is loaded, so PLL_ADC, which runs from clk_capture, never sees a phase jump. While the clock delay moves, the capture drops out of LOCKED and writes no word, because a step can cross a bit edge on some lanes before the FCO lane. The alignment is searched again once the clock delay has reached its setting. A move starts at least one cycle after the stepper's settled flag falls, so no word sampled during it reaches the holding stage.

Verification
------------

``tb/dev/top/tb_frontend.sv`` drives the ADC pins at 240 Mb/s and runs the front end with its clocks and the behavioural ``DELAYF``, ``IDDRX1F`` and ``EHXPLLL`` models. It checks that every output sample follows the one before it in the generated sequence, with matching I and Q, an index one higher, the strobe never on two cycles in a row and always on the same cycle parity between dsp resets. Zero fills, marked by ``centred`` delayed to the correction output, are skipped. At every restart that is not a dsp reset it also requires the driver sample that carries a given index to move by at most one sample. It is run with ``tb/dev/top/sim_frontend.sh``, which also takes ``SAMPLE_FIFO``.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - normal capture, 2,000 samples
     - no error, level 8
   * - capture reset alone in mid-traffic
     - restart without fault, ``dco_monitor`` keeps toggling, index kept on the ADC samples within one
   * - six more capture resets at offsets of 4.3 ns steps
     - strobe parity kept
   * - dsp reset alone in mid-traffic
     - restart without fault
   * - D2 2.5 ns early, delays 0
     - wrong samples (negative control)
   * - D2 2.5 ns early, D2 delay 100 steps
     - no error, ``DELAYF`` at 100 steps
   * - one-bit slip of the lanes
     - window fault
   * - words on the falling edge after restart
     - no error
   * - IQ correction and gain, also at saturation
     - output equals the formulas above
   * - 0.5 us DCO gap with a one-bit phase jump
     - window fault or lock loss, then recovery in the ctrl order
   * - DC removal with a 4,800 unit offset
     - mean output within 64 units of zero after 3 ms

The top-level target ``slip`` inserts one bit time on every lane in mid-traffic and checks that no shifted sample reaches the correction and that the links recover without a host write (unit section *System verification*).

The PLL_ADC model keeps a fixed phase to the DCO, so in this testbench the parity did not change at a capture reset even before ``read_slot`` was added. ``tb/dev/top/tb_sample_phase.sv`` tests the FIFO alone for that reason. It runs on an 80 MHz dsp clock and a 120 MHz DCO, and pauses the DCO by 0.53 ns more at each of 24 capture resets in mid-traffic, then resets dsp alone. It requires one strobe parity from the dsp reset on, a strobe every second cycle once the first sample is out, an index one higher at every strobe, zero codes on every strobe with ``centred`` low and none before the first sample, rising real samples with I and Q paired, 200 real samples within the time-out after each restart and no window fault. It is run with ``tb/dev/top/sim_sample_phase.sh``, which takes ``SAMPLE_FIFO`` to run it on another copy of the FIFO.

.. list-table::
   :header-rows: 1

   * - Run
     - Strobes
     - Off parity
     - Result
   * - before ``read_slot``
     - 5,475
     - 3,050
     - FAIL
   * - with ``read_slot``
     - 5,478
     - 0
     - PASS
   * - with ``read_slot``, new checks
     - 5,478
     - 0
     - FAIL (1,032 missed read slots, no zero fill)
   * - strobe kept through the refill
     - 5,994 (516 zero fills)
     - 0
     - PASS

On the front-end testbench the FIFO without the kept strobe fails the index check at all eight compared capture restarts, by 32 to 40 samples after the short resets and by 189 samples after the deskew restart. The kept strobe passes with no change at any of them.

Known limits
------------

- After a slip or a short DCO gap the sample FIFO is read past empty until dsp is held, so 4 old ADC
  samples reach the correction before the dsp reset discards what was made from them.
- A slip of one data lane against the FCO lane is not detected.
- While the clock delay moves the capture writes no sample, and the gap this leaves can raise the
  FIFO's level-window fault and a restart as after a slip. Which moves do so was not measured.
- The host unit testbench's stand-in for the FIFO still raises its fault 350 ns into a gap, and the
  measured latency table of the specification predates the 50 ns holding stage.
- nextpnr does not pack a DELAYF whose pad has another load, so PLL_ADC and the DCO monitor divider
  run behind the clock delay.
- The out-of-context front end times the correction with one strobe and index copy, not the four of
  the image.
