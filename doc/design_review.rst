===============
Design review
===============

The architecture was reviewed before design work began, by working concrete
cases through it (rates, buffer depths, clock crossings, resources and pins)
and recomputing its budgets. Each row below is a case that showed a fault,
with the fix that went into the design and the test or run that must show
the fix. Row 11 comes from a second review of the reset and clock-loss
rules, and rows 12 to 16 from a review of the snapshot, the MDIO master, the
synchronized view of the dsp reset in ctrl, the registered dsp hold legs and
the 2,048-word remodulator buffer. Rows 20 to 33 come from a review of the
grade 7 timing plan (specification, section Grade 7 timing, and *Floorplan*,
section Grade 7), which worked loop, buffer, crossing, resource, pin and path
cases through the plan and the requirements alone, before any RTL change.
Rows 34 to 40 come from a review of the Doppler-rate tracking plan
(specification, section Doppler-rate tracking), which worked ramp, rate
step, re-alignment, budget and timing cases through the plan and the
requirements alone, before any RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Reference scenario after pass 3. The pass-1 SINRs are 4.8, -6.3, -13.0
       and -19.2 dB, so a stage removes about one 6 dB level and the weakest
       link needs three. Tracking the SINR through the passes gives pass-3
       SERs of 1.3e-2 to 0.64. Symbol-level estimates give 6 to 73 % for
       parallel cancellation, 6 to 11 % for ordered successive cancellation
       and a few 1e-3 even for joint detection of all four links per symbol,
       against the 1e-3 target.
     - high
     - No fix fits the device. The target is kept and listed as a known
       issue with its arithmetic. The model compares three structurally
       different receivers (soft parallel, power-ordered successive, joint
       detection of the strongest links). A fourth pass was rejected because
       it uses all 156 multipliers and still misses.
     - Model SER study per link and per pass for each receiver, with its run
       record
   * - 2
     - The clock-monitor divider was in the capture domain. A clock loss
       resets capture, which stops the divider, so the return of the DCO is
       never seen and the hold is permanent. A host capture reset with the
       DCO running also stopped it and was declared a loss.
     - high
     - The divider has its own dco_monitor domain on the raw DCO and is reset
       only at power-on.
     - Top-level test of a DCO stop and return, and of a host capture reset
       alone with the DCO running
   * - 3
     - Counters were kept in their source domains and read across in Gray
       code. A clock-loss reset clears several bits at once, so a count of
       1,000 can read as 1,023 or 16 before it reads 0. Capture settings came
       back at their reset values after the loss.
     - high
     - Every counter and register is in ctrl, fed by events, and ctrl ignores
       a domain's crossings while that domain is in reset. Every domain's
       shadow configuration is reloaded after its reset.
     - Top-level test of a clock loss and of each domain reset with non-zero
       counts and non-default settings, read back afterwards
   * - 4
     - The suppression allowances summed to 28.7 to 29.1 dB instead of 30 dB,
       with nothing for pulse truncation. Even a stage at exactly 30 dB leaves
       the weakest reference link at 9.7 dB SINR (SER 2.3e-3).
     - high
     - Each stage is designed for 33 dB (residual 5.0e-4), with allowances
       for gain and phase, timing, pulse span, and prediction and rounding.
     - Pilot-only scenario in the model and the RTL, suppression per stage
       and per interferer
   * - 5
     - In pilot-only mode the stage-1 remodulators used their own links'
       decisions. Link 4 at -19.2 dB SINR in pass 1 gets 46 % of its
       decisions wrong per dimension, so its suppression at stage 1 cannot
       approach 30 dB.
     - high
     - The remodulators use the known pilot symbols at pilot positions, and
       the known symbol at every position in pilot-only mode.
     - Pilot-only scenario in the model and the RTL, all four links at
       stages 1 and 2
   * - 6
     - Soft codes from -8 to +7 are asymmetric. Hard decisions at -8 and +7
       put a fixed offset on every symbol that no complex gain can remove,
       which caps suppression at 23.5 dB.
     - high
     - Soft values run from -7 to +7, hard decisions are +/-7, -8 is never
       produced, and the remodulator scales by 1/7.
     - Remodulator unit test with hard codes, and an assertion that -8 never
       reaches a remodulator
   * - 7
     - A DCO gap shorter than 1 us escaped the monitor. PLL_ADC lost lock and
       the sample FIFO underflowed by about 28 samples, which slipped every
       link by about 7 symbols for good.
     - medium
     - PLL_ADC lock loss and the sample FIFO leaving its level window start
       the same hold and recovery as a DCO stop, and the FIFO restarts half
       full.
     - Top-level test of a 0.5 us DCO gap with a phase jump
   * - 8
     - A host eth_tx reset in mid-datagram sent a truncated frame and left a
       deframer buffer owned by the MAC for ever, so that link lost every
       second frame.
     - medium
     - The eth_tx reset waits for the gap between datagrams, with a 13 us
       time-out. While eth_tx is in reset, dsp frees the buffers the MAC
       owned and flushes the descriptor FIFO. A datagram cut by the time-out
       ends with an error code on TX_CTL.
     - Top-level test of an eth_tx reset in mid-datagram, after which frames
       of every link continue
   * - 9
     - A coarse frequency estimate from one pilot block at the strongest
       link's pass-1 SINR of 4.8 dB has a Cramer-Rao bound of 12.4 kHz, so 43
       % of estimates choose the wrong 19.53 kHz alias.
     - medium
     - The coarse estimate is averaged over at least 16 blocks before the
       alias is chosen, and the acquisition time is stated.
     - Model and top-level acquisition tests at +25 kHz and near +/-9.77 and
       +/-19.5 kHz
   * - 10
     - MISO launched on the falling SCLK edge reaches the pin 47 to 67 ns
       later, after a 12.5 MHz master has sampled it 40 ns after that edge,
       so every read is shifted by one bit.
     - medium
     - MISO is launched on the detected rising edge for the next bit, and
       SCLK is limited to 8 MHz, which leaves 58 ns.
     - Top-level register read-back at 8 MHz with pad delay, and the SPI
       timing budget
   * - 11
     - A host reset of capture or dsp alone was treated as an ADC clock loss.
       With the DCO running and the sample FIFO half full, a dsp reset lets
       capture fill the FIFO in about 200 ns, its level leaves the window,
       capture is reset, PLL_ADC is restarted and a loss is counted. The
       recovery released capture before dsp and could refill the FIFO
       without end.
     - high
     - The FIFO level window is monitored only while capture and dsp are
       both out of reset and the FIFO has been re-centred since. A host reset
       of either re-centres the FIFO and records no loss.
     - Top-level test of a host dsp reset and of a host capture reset with
       the DCO running, with no loss counted and no capture reset
   * - 12
     - A DELAYS write while links run, D1 from 2,600 to 8,180. The
       remodulator oscillators keep stepping once per request and are
       re-anchored only by the next parameter record, 5,580 to 7,628 samples
       later. At 25 kHz the phase is off by 3.49 cycles meanwhile, and even a
       change of 100 samples leaves 8.2 dB of suppression, so a weak link
       held by cancellation loses lock. The interface promised only about 60
       samples of late events.
     - medium
     - The interface states the loss and tells the host to write DELAYS
       with the links disabled. The oscillator now re-aligns on an index
       jump (specification, section Doppler-rate tracking). After a step
       to longer delays no link loses lock, but a step to shorter delays
       still loses every weak link, so the row stays open.
     - ``delays_step``, which fails on both sides (run record *Doppler-rate
       tracking on the whole RTL: before and after*)
   * - 13
     - A snapshot arm written one ctrl edge before ctrl's view of the dsp
       reset rises (a clock loss or lock loss, not a host reset) is sent and
       then abandoned, where the interface said it was kept. A probe of the
       snapshot alone showed pending 0, sent 0, aborted 1.
     - low
     - The interface now places the boundary at the edge where ctrl's view
       of the dsp reset rises.
     - Probe of the snapshot alone; the snapshot harness changes its reset
       on the falling edge and does not reach this case
   * - 14
     - A frame completed less than about 80 ns before ctrl sees a host dsp
       reset (120 ns for a lock loss) loses its FRAMES_OK or CRC_ERRORS
       count, although its datagram can still be sent, and an overflowed
       frame in progress is counted in OVERFLOWS. The counter text said every
       completed frame was counted.
     - low
     - The interface now names the window and the OVERFLOWS exception. The
       count is an event in flight, which the reset rules already lose.
     - None yet. A ``dsp_reset`` sweep of 0 to 8 ctrl cycles after a
       completion would show it
   * - 15
     - A clock loss first seen as a PLL_ADC lock loss raises ctrl's view of
       the dsp reset two ctrl cycles before the capture reset, so an
       abandoned snapshot has capture_reset clear where the interface said
       it was set.
     - low
     - The interface now states the exception.
     - None. No target drops PLL_ADC lock alone with the DCO running
   * - 16
     - The specification's whole-image figures (205 EBRs, every clock met on
       four seeds) dated from before the snapshot, the dsp hold legs and the
       2,048-word buffer. The image now uses 204 of 208 EBRs.
     - low
     - The figures were replaced by those of the place and route of the
       merged image.
     - ``make pnr-seeds`` on the merged image, in its run record
   * - 17
     - RGMII receive. RXC reaches the IDDRX1F cells through its PCLK pin and
       the primary clock tree, while RXD and RX_CTL come straight from their
       pads. With the PHY's internal delay the data is valid 1.2 ns on each
       side of RXC at the pins, so hold at the IDDRX1F needs the clock-tree
       delay under 0.55 ns. nextpnr does not model the tree, and a PCLK
       input through it is expected to take several nanoseconds, so a
       received nibble can be taken from the wrong half bit.
     - medium
     - A DELAYF on each of RXD and RX_CTL at the RGMII_RX_DELAY setting
       (reset 100 taps, 2.5 ns for an assumed 2.5 ns tree), and a half_bit
       setting that pairs the nibbles the other way for a tree near half a
       bit, so every tree delay has a setting. The board sweep finds it.
     - ``rgmii_window``, ``rgmii_half_bit`` and ``evidence_rgmii`` at the
       assumed figures. The real tree delay needs a board
   * - 18
     - An ARP request held in eth_rx across an eth_tx reset is taken by the
       MAC at the first eth_tx edge after the reset ends, and its reply
       takes MAC_SOURCE and IP_SOURCE at the edge where the first shadow
       copy arrives, before that copy is visible, so it goes out with their
       reset values. ``eth_tx_config_loaded`` was left unused in the top
       level.
     - low
     - The link layer's eth_tx side is held in reset until the first copy
       after the reset has arrived (``eth_tx_hold``), as capture and dsp
       are held until their copies arrive.
     - ``make -C tb/dev/arp_reset`` (check arp-reset), the MAC core behind
       the shadow and the hold with a request held across the reset. Its
       evidence run, without the hold, fails on both addresses
   * - 19
     - ADC capture. DELAYF spans 3.175 ns of the 4.167 ns bit. If the DCO
       clock-tree delay less the 0.60 ns data path, taken modulo one bit,
       falls in the remaining 0.99 ns, a lane is sampled up to 0.50 ns off
       centre, more where every lane must take the same end of the range to
       keep the FCO's bit order. The capture budget has 0.60 ns of margin.
     - medium
     - The DCO passes through a DELAYF of its own (DESKEW_CLOCK) ahead of
       the DCCA that drives clk_capture. Clock and data delays then span
       6.35 ns together, more than one bit plus the lane spread and 0.20 ns
       of drift (4.367 ns at the routed 0 ns spread), so a setting with every
       lane in one window exists for any clock-tree delay. The 120 MHz
       constraint names clk_capture.
     - The capture budget check after every place and route, which checks
       that condition from the routed lane delays and the DCO route into the
       DCCA. It passes on seed 1 of the front end on both grades. Its
       self-test is check capture-budget. No full-image place and route with
       the clock delay has been run, and the sweep is not tested on a board
   * - 20
     - Grade 7 plan, carrier pull-in. The plan's 30.6 degrees for a 25 kHz
       step holds only at a detector gain g of 2. At g = 0.71 the 45 degree
       limit is 15.3 kHz and a 25 kHz step peaks at 87 degrees and slips. At g
       = 0.21, the lower end at 20 dB of level spread, the limit is 6.3 kHz at
       lag 3 and 4.5 kHz at lag 4 with gains 6144 and 4. The plan does not
       bound the step the loop sees after the assist record.
     - medium
     - Settled in the plan. The estimator sends one start assist per track
       and no re-centring assist, so the only step is the assist error: 40
       Hz rms at 4.8 dB, 1.7 to 55.4 Hz in the acquisition cases and at
       most 500 Hz by the harness bound, against 6.2 kHz at g = 0.21 (3.5
       degrees peak for 0.5 kHz). The carrier lag 4 branch is removed. A
       wrong alias stays a lost track and a new search, as now.
     - ``make -C tb/dev/demod loops``, run, with 6.2, 15.2, 35.4 and 60.0
       kHz at g = 0.21, 0.71, 2 and 3.70. A model run at 20 dB spread with
       the worst assist error on the weakest link (check model-spread-hold,
       every link acquired, suppression 31.2 dB or more) and the
       demodulator unit cases with a 500 Hz step (peak 1.24 degrees clean,
       6.01 degrees at 4.8 dB). Run. The 500 Hz step is tested only at a
       single link's detector gain, not at g = 0.21
   * - 21
     - Grade 7 plan, margin rule. The rule of 25 dB and 65 degrees covers g =
       0.71 to 2, but 20 dB of spread gives g = 0.21 to 3.70. Over that range
       the carrier loop keeps 43.0 degrees and 19.8 dB at lag 3 and the timing
       loop 46.7 degrees and 22.1 dB at lag 4. The plan shows only that these
       are stable.
     - medium
     - Settled in the plan. The rule is 65 degrees and 25 dB over g = 0.71
       to 2 and 40 degrees and 15 dB over g = 0.21 to 3.70, with its reason.
       Both loops at lag 3 meet it (carrier 42.8 degrees and 19.8 dB,
       timing 46.5 degrees and 24.2 dB at the ends). A gain normalisation
       cannot keep g within 0.71 to 2, because the spread lies in the
       measured pilot amplitude.
     - ``make -C tb/dev/demod loops`` (``loop_design.py --spread 20``), run,
       both rules met. It fails when a rule is missed, as carrier gains of
       16384 and 16 show
   * - 22
     - Grade 7 plan, pass 1 below lock. At 20 dB of spread the weakest link's
       pilot amplitude is off by 11.25, so g = 0.025 and the carrier loop
       keeps 15.7 degrees of phase margin. The g range of the plan assumes a
       locked link.
     - low
     - Settled in the plan. The stored errors are written as zero while the
       latest block is below the good threshold of 3.0 dB, so the loops of
       a link below lock hold, and a running loop stays within g = 0.21 to
       3.70. A hold longer than about 3.1 s at 2 kHz/s of Doppler rate
       leaves a step above the 6.2 kHz limit, and the demodulator then
       stays unlocked until the track is lost.
     - Model run with links at 0, -20, -20 and -20 dB (check
       model-spread-hold: only link 0 locks, the hold acts on every
       demodulator of links 1 and 2 with no frequency change) and the
       demodulator harness and unit cases with the hold. Run. The hold
       starts only at a track's first block, so a new track's loops can
       move about 1 kHz before it
   * - 23
     - Grade 7 plan, estimator compare flags. The cut path ends at
       ``frame_slot``, ``acquired``, ``mode`` and ``record_enable``, which are
       written from compare results. Registered flags delay every conditional
       write by one cycle, but the plan adds a delay slot only to branches,
       and the 1.67 ns fan-out net stays after the new register, so the
       expected 10.9 ns is unfounded.
     - medium
     - Settled in the plan, figure open. The group ends at the event logic
       (``frame_slot``, ``mode``, the ``good`` counter), which is written on
       ``track_event`` and ``lost``, not at the sequencer flags. The
       registered flags and second delay slot are dropped, so the assembler
       and the model keep their rules. ``track_event`` and ``lost`` are
       registered at the end of the selection pipeline with the selection
       results they use, and every register written on the event moves by
       the same cycle. The compare-to-flag
       arrival is not in the baseline reports, which give endpoint arrivals
       and one path per clock, so it stays open until the out-of-context
       run.
     - Estimator harness and unit case ``event_after_halt``, every record
       against the model, and the out-of-context run with detailed timing:
       the compare reaches ``track_event`` at 4.55 to 5.41 ns, the unit
       115.82 to 118.11 MHz. Run. No program halt leaves a pass 2 strobe in
       the first cycle after it, so the case takes the event at the first
       strobe after a halt, which is the second cycle
   * - 24
     - Grade 7 plan, assist record slack. The demodulator would need the
       record two cycles before the strobe instead of one, while the
       estimator's programs get longer. Only the stage 2 slack is argued, and
       the stage 1 slack at D1 = 2,352 samples is not given.
     - medium
     - Settled in the plan. The acquisition assist keeps 1,424 samples
       (about 2,846 cycles) at the D1 + D2 cap against the two cycles now
       needed, so no ready flag is needed. The track step keeps 57 cycles
       to its stage 1 record, which does not depend on D1, and the stage 2
       record keeps about 330 samples at D2 = 2,352.
     - The ``collide`` harness and the estimator unit case with D1 = D2 =
       2,352 samples, the longest program and three 6-cycle jobs in a row,
       every stage 1 and stage 2 record on time. Run
   * - 25
     - Grade 7 plan, MAC region. The region x = 60 to 90 takes the descriptor
       FIFO's read side, but its EBR stays near (43,2), so the read address
       and data nets cross at least 17 tiles (about 1.2 ns) and the gray-
       pointer crossing grows by as much. The crossing and its bound are not
       listed, and the read side is not a sub-instance of its own.
     - medium
     - Settled in the plan. The descriptor FIFO has no EBR. Its memory is
       distributed RAM, placed with both pointers and synchronizers at x =
       41 to 61, y = 2 to 14 on every seed. It stays one instance in the box
       x = 40 to 61, y = 2 to 14 beside the MAC region, so no split is
       needed and each crossing net spans at most 33 tiles (about 2.3 ns)
       against its bounds of 8.00 and 12.50 ns. The region binds only the
       MAC transmit core.
     - Routed crossing report of the descriptor FIFO in release 2.0: write
       and read pointers 0.94 to 1.30 ns against 8.00 and 12.50 ns on the
       six seeds of both grades that finished. Run. The worst eth_tx path of
       every finished grade 7 seed is the deframer EBR output, not the FIFO
       read path. With the registers behind the deframer EBRs kept next to
       them it is inside the MAC sequencer on all four seeds (run record
       *Deframer EBR output registers*)
   * - 26
     - Grade 7 plan, out-of-context target. The changed units must reach 9.375
       ns (107 MHz) or 6.0 ns (167 MHz) alone, but the plan expects the track
       adder at 9.1 to 10.8 ns, the estimator at about 10.9 ns, the
       demodulator multiplier path at 10.78 ns and the eth_tx pointer path
       below 7.0 ns.
     - medium
     - Settled in the plan, figures open. A table gives the baseline and
       the expected figure per changed unit (demodulator about 8.2 ns,
       subtractor 8.80 ns, estimator about 8.9 ns). The correction is
       expected at 9.3 ns, 0.09 ns inside the target, and the MAC transmit
       core needs its registered ``start_send`` net below 5.18 ns, which no
       recorded figure shows. If either misses, its next register goes into
       the plan. The 10.78 ns multiplier figure is a whole-image arrival,
       and out of context that group is below 8.19 ns.
     - Out-of-context runs of every changed unit on grade 7, four seeds, in
       the specification's table (section Grade 7 timing, Out of context).
       Run, every finished seed met. The demodulator ends at 8.73 to 8.90
       ns on a path the plan did not name, the correction at 9.06 to 9.14
       ns, and seed 4 of the subtractor did not place
   * - 27
     - Grade 7 plan, eth_tx decode. "At most 2.9 ns" uses the 30-tile branch.
       The 55-tile branch gives 0.46 + 3.29 + 0.36 = 4.11 ns, still within 8
       ns and 6 ns.
     - low
     - Fixed in the plan: 0.46 + 3.29 + 0.36 = 4.11 ns on seed 3, and at
       most about 4.7 ns for a 56-tile net inside the region.
     - Routed eth_tx report
   * - 28
     - Grade 7 plan, block engine figures. The gain is taken from seed 3
       (12.91 ns) while the arrival column gives the worst seed (13.19 ns).
       The floorplan gives 39 tiles where the coordinates give 41, and a 24 x
       24 fallback box allows 46-tile nets of about 3.3 ns, not 1.5 ns.
     - low
     - Fixed in the plan. On the worst seed (2, 13.19 ns) the path does not
       pass the division. It enters the shared adder chain at the scale
       term at 7.29 ns and leaves the chain's top field at 10.34 ns. The
       quotient register is replaced by a register at the chain output,
       which cuts all four seeds (at most 10.34 ns and about 4.3 ns). The
       39-tile net starts at the adder at (95,7), not at the division at
       (97,7). The fallback box is
       dropped, and the next step would be a register at the chain entry.
     - Routed block engine paths on four seeds
   * - 29
     - Grade 7 plan, setup in the arrivals. The arrivals are labelled as
       excluding setup, yet 13.19, 12.91 and 8.27 ns are exactly the
       reciprocals of 75.83, 77.48 and 120.86 MHz.
     - low
     - Fixed in the plan. The arrivals exclude setup, which on grade 7 is
       zero on DI, M and CE, 0.36 ns on LSR and 0.13 to 0.30 ns on EBR
       inputs. nextpnr's Fmax includes it, so 13.19 ns is exact because its
       endpoint is an M input, and 8.27 ns is 7.92 ns plus 0.36 ns. The EBR
       write keeps 10.9 % with its 0.13 ns.
     - Routed reports
   * - 30
     - Grade 7 plan, loop lag text. The plan allows one more delay only to the
       timing loop and then gives a carrier lag 4 case with no trigger. The
       timing lag is left open, while the bit-exact model needs one answer.
       The carrier read margin is zero cycles with three 6-cycle jobs.
     - low
     - Fixed in the plan. Both loops keep lag 3 and their gains. The phase
       error is stored in cycle 19 and read in cycle 20. The timing error is
       stored in cycle 20, read in cycle 3 and applied in cycle 4, before
       its next use at the strobe of cycle 5, with that step gated by
       ``acquire``. The carrier lag 4 case is removed.
     - The ``collide`` harness, three jobs six cycles apart, bit-exact with
       the model, the fourth job reading in cycles 20 and 21 of the first
       what it stored. Run
   * - 31
     - Grade 7 plan, normaliser width. The new register sits before the 12-bit
       limit, so 2 x 12 bits per demodulator undercounts. At 2 x 24 bits the
       image has about 1,470 more flip-flops (74.7 %).
     - low
     - Fixed in the plan. One 25-bit register per demodulator, shared by
       the two errors as ``error_input`` is (300 flip-flops). With the
       quotient registers replaced by 18 bits at the chain output the total
       is about 960 flip-flops (74.1 %).
     - Synthesis utilization report
   * - 32
     - Grade 7 plan, hold and reset of new registers. The plan does not say
       how the quotient, normaliser, ``aligned``, assist compare, compare flag
       and ``start_send`` registers behave under the clock-loss hold and their
       domain's reset. A ``start_send`` left set across an eth_tx reset would
       start a send in the first cycle after it.
     - low
     - Fixed in the plan. The clock-loss hold is the dsp reset. The assist
       compare, ``aligned``, ``track_event``, ``lost`` and ``start_send`` are
       cleared by their domain's reset. The chain and normaliser registers
       need none, because nothing reads them after a reset before they are
       loaded.
     - The per-domain reset cases in mid-traffic and the ADC clock-loss case
       with a division in flight
   * - 33
     - Grade 7 plan, MAC region fill. The MAC transmit core (1,173 cells) and
       two pass 3 demodulators (about 1,800 each) fill 4,773 of the region's
       6,200 cells (77 %) before the ARP record, the FIFO read side and
       deframer logic, and the block engine's fallback box may overlap the
       region.
     - low
     - Fixed in the plan. The region holds 4,609 to 4,697 of its 6,200
       cells on the four seeds now (pass 3 demodulator of link 2, host, MAC
       transmit core, correction and small groups), and 4,920 to 4,940 (79
       to 80 %) with the whole MAC transmit core. It binds only that core.
       The block engine gets no box, so nothing overlaps the region.
     - Placer utilization of the region on the committed seed
   * - 34
     - Rate plan, re-alignment offset. The oscillator takes k = n - ``index``
       at the request n that starts the re-alignment and loads the result
       through the record load 32 cycles later, so the first answer after it
       is at least 16 requests past n with the phase of n. The phase then
       lags by 16 ``freq`` or more, 3.60 degrees at 25 kHz (suppression at
       most 24.0 dB) and 1.44 degrees at 10 kHz (32.0 dB), until the next
       record becomes
       active, up to 7,628 samples after a DELAYS step back. The ``realign``
       check compares against the k of the starting request, so it passes
       with the error.
     - medium
     - The plan must take k for the request at which the accumulators load
       (k + 16 with the fixed request spacing, or the count of requests
       since the start), and the ``realign`` check must use that request's
       k.
     - ``realign`` and ``bitexact`` in the remodulator harness, each answer
       after the zeroed ones against the double-precision phase at its own
       index, and the top-level DELAYS step run at 25 kHz
   * - 35
     - Rate plan, re-alignment state. The result is written into the active
       record's phase and frequency registers while the record keeps its
       ``index``, so a second jump before the next record re-aligns from the
       moved phase with k counted from the old ``index``. A jump of +1 at
       k = 1,000 followed by one of -1 at k = 1,500 leaves the phase off by
       1,001 ``freq``, 225 degrees at 25 kHz. ``freq_acc`` has 56 bits while
       the record's frequency register has 32. The plan also does not say
       what a record activated at its own index does to a re-alignment that
       is still running, whose result would then overwrite the new record.
     - medium
     - The plan must keep the record's fields unchanged and load the
       accumulators from registers of the re-alignment, or rebase the
       record's ``index`` with them. An activation at its own index must
       cancel a running re-alignment.
     - Remodulator harness cases of two jumps within one record (+1 then
       -1, and the pause and jump back of 300 followed by a jump of +5,580),
       and of a record that becomes due 1 to 16 requests after a jump, each
       answer equal to the model and within 2^12 phase units of the double
       precision phase
   * - 36
     - Rate plan, track step budget. The plan counts from 451 cycles today,
       a 301-cycle CORDIC and block 79 at 407 cycles, figures from before
       the four-place CORDIC, which is built and is also the plan's only
       fallback. Today a normal update writes its stage 1 record 309 to 313
       cycles after the launch and a restart 290 to 296, and the wait for
       the 121-cycle CORDIC is reached 153 cycles after the first word, so
       the words before it add their full time. Each right shift is one
       word of one place, and F >> 13, F' >> 13 and the record frequencies
       need 13 shifts each, which the 18 + 46 words do not hold. The
       program has 745 words today, not 640, so the ROM's 992 words leave
       247. The track rules
       bound a restart's step at 96 samples, which needs its stage 1 record
       by cycle 316 (508 - 2 x 96). The plan's own figures leave about 5
       samples. From today's 296 cycles, the 18 words before the wait, AMP4
       (6) and the 26 shifts of the two record frequencies alone take a
       restart to 346 cycles, which leaves 81 samples. The stage 2 slack of
       330 samples is also stale (414 today).
     - medium
     - The plan must state its budget from the current program and count
       the words before the wait. The restart path must keep its stage 1
       record by cycle 316, for example by forming the record frequencies
       and rate terms, which a restart does not change, before the branch,
       or the lower bound must be written into the known issues of the
       estimator with the track rules that exceed it.
     - The stage 1 assertion of the estimator harness (508 cycles less two
       per sample moved) in the restart case under a ramp with a 96-sample
       step, and the unit testbench's restart step sweep rerun on the new
       program
   * - 37
     - Rate plan, rate settling. The rate state is the slowest mode of the
       high and middle loops (poles 0.99988 and 0.99976). After a step
       from 0 to 5,000 Hz/s the record's rate reaches 3 times the class's
       rate noise (279 and 421 Hz/s) only after 23,648 slots (1.21 s) and
       10,130 slots (0.52 s), and in the low class after 435 slots. The
       settling column of the plan gives "at once" for the phase, and the
       harness rate check waits for "the settling time of the class".
     - low
     - The plan must give the rate's settling time per class and let the
       rate check wait for it or apply it to the low class only. The slow
       rate costs little, 0.03 degrees at k = 7,628 for a rate error of
       5,000 Hz/s.
     - Estimator harness rate check, with a case long enough for the high
       class or the check limited as stated
   * - 38
     - Rate plan, record frequency near the clamp. The stage 1 ``freq`` is
       (F + (R >> 1)) >> 13 in the 24-bit ``freq`` register. With F =
       (2^23 - 1) 2^13 - 2^17 and R = 2^19 - 1 it is 2^23 + 14, which reads
       as -8,388,594 (-78.1 kHz) for a track at +78.1 kHz. The plan says no
       term can overflow. Only a track at the clamp can reach this, which no
       link within +/-25 kHz does.
     - low
     - The record frequency must saturate at +/-(2^23 - 1), or the plan
       must state the wrap as accepted.
     - Estimator unit case of a track driven into the frequency clamp with
       a positive rate
   * - 39
     - Rate plan, prediction arithmetic. The rate term left out of the
       slot prediction is R (4,096 d + 1) / 2^25, up to 64 phase units, not
       the 32 that the plan gives. The 32 holds for the stage 1 record
       (k = 1,024 + d).
     - low
     - The figure must be corrected to 64 phase units (5.4e-6 degrees). No
       design change.
     - None needed. The model and the RTL use the same formula
   * - 40
     - Rate plan, re-alignment cost. The plan counts three adders (about 150
       logic cells), but the re-alignment also needs k = n - ``index``, the
       signs of two products (47 and 35 bits), the 32-bit phase sum of three
       terms, the upper 32 bits of ``freq_acc`` and a select in front of
       the active record's phase and frequency registers. At one cell per
       bit this is about 300 to 400 cells per unit, or about 68,200 to
       69,000 cells in the image (82 %) against the plan's 67,020. The
       select sits on the path from ``first`` into the active record, and
       ``first`` starts the baseline's worst path (8.44 ns, seed 2), which
       the plan's timing argument does not cover.
     - low
     - The plan must count the cells bit by bit, say which adders are reused
       in cycles 31 and 32, and give the expected delay of ``first`` into
       the active record.
     - Synthesis utilization report and the remodulator's out-of-context
       runs on grade 7, seeds 1 to 4

The grade 7 review reproduced the plan's loop table to within 0.3 degrees
and 0.3 kHz with a loop model of its own, and found the latency bound
(488.22 us against 500 us), the subtractor delay limit, the D1 + D2 cap, the
added flip-flops (about 1,180) and the EBR and multiplier counts consistent.
No planned change moves a pin, bank or I/O type. The revised plan counts
about 960 added flip-flops (row 31).

The latency, the frame and datagram sizes, the payload rate, the gearbox and
FIFO ratios and the resource totals were recomputed in the same review and
found consistent.

Status of the covering tests
----------------------------

The top-level testbench runs in CI with one build and nine targets, each
with the DCO drifting against the oscillator. They cover the rows as
follows, and the unit testbenches and harnesses, recorded in the unit
sections, cover them again at unit level:

* Row 1 by the receiver-structure study and the model's receivers (run
  records of the receiver-structure study and the reference scenario). The
  target stays missed.
* Row 2 by the ``dco_stop`` target (loss counted once, registers and
  counters kept, recovery after 100 us of steady DCO with no host write)
  and the ``capture_reset`` target (a host capture reset with the DCO
  running records no loss).
* Row 3 by the ``dco_stop``, ``dsp_reset`` and ``capture_reset`` targets,
  which read the counters and settings back after the event, and by the
  host unit testbench.
* Rows 4 and 5 by the ``pilot_only`` and ``four_links`` targets of the
  top-level testbench, in which the whole RTL runs four links in pilot-only
  mode, its decisions, remodulated links and residuals equal the model
  record for record, and the suppression is measured from the remodulated
  links at the subtractor inputs (run record of the internal taps and
  pilot-only suppression of the whole RTL). In the specification's
  pilot-only scenario the stages reach 30.71 to 39.09 dB once all four links
  are tracked, since the estimator removes each pilot sequence's gain through
  the matched filter; the noiseless four-link case, which CI runs, gives
  38.6 to 41.7 dB.
* Row 6 by the remodulator harness and unit testbench, which stop on the
  assertion when a soft value of -8 arrives.
* Row 7 by the ``dco_gap`` target (a 0.5 us DCO gap with a phase jump,
  caught and recovered) and the front-end harness.
* Row 8 by the ``eth_tx_reset`` target and the link-layer harness
  (deferred reset, time-out cut with a TX error).
* Row 9 by the acquisition runs at +/-25 kHz and near the aliases (run
  record of the acquisition) and the estimator unit testbench.
* Row 10 by the ``spi_timing`` target (8 MHz with pad delay on every SPI
  line) and the host unit testbench at 16.7 MHz, where every read shifts by
  one bit as the failing case predicts.
* Row 11 by the ``capture_reset`` and ``dsp_reset`` targets (no loss
  counted, capture not reset by the dsp reset, traffic resumed with no host
  write) and the directed sample-phase test of the front end, which keeps
  the strobe parity across 24 capture resets.
* Rows 12 to 15 are corrections of the interface document. Their failing
  cases are not yet run at the top level, as the table says.
* Row 16 by the run record of the grade 8 place and route of the merged
  image.
* Rows 17 to 19 come from the timing budgets and the concurrent requests of
  the interface document, worked out from the routed reports and the RTL.
  Row 18 was shown by the arp-reset check and is fixed. Row 17 is covered
  by the ``rgmii_window`` and ``rgmii_half_bit`` targets, which model the
  RXC tree delay in the testbench and check the sampling window at both
  ends of the budget's range, and only at the assumed figures. For row 19
  the capture budget check reads every routed report. It held on all eight
  seeds of both release 2.0 runs with 1.983 ns of slack (run records
  *Release 2.0: the grade 7 and grade 8 images from one commit* and
  *Release 2.0 in one run*), at the assumed DELAYF step and clock-route
  figures.
* Rows 34 to 40 are open against the Doppler-rate tracking plan, which is
  not built. The cases that showed no fault are in the run record
  *Doppler-rate tracking plan review*.
* Rows 20 to 33 were settled in the grade 7 plan and built into release
  2.0. Their covering runs are listed below, with the run records cited by
  title. The checks named by their CI name passed in CI at 61ae8c6 (60 of
  60). The demodulator and estimator development harnesses, which hold the
  ``collide`` and ``event_after_halt`` runs, are not CI checks, and their
  results are those of the run records and unit sections.

.. list-table:: Covering runs of rows 20 to 33
   :header-rows: 1
   :widths: 5 45 50

   * - Row
     - Run and what it shows
     - Not shown
   * - 20
     - ``make -C tb/dev/demod loops`` (check demod-loops) gives the pull-in
       limits of 6.2 to 60.0 kHz over g = 0.21 to 3.70 (run record *Grade 7
       plan against the routed reports*). Check model-spread-hold acquires
       every link with the worst assist error on the weakest, and the
       demodulator unit cases take a 500 Hz step.
     - The 500 Hz step only at a single link's detector gain, not at
       g = 0.21.
   * - 21
     - The same loop script meets both margin rules and fails with carrier
       gains of 16384 and 16 (same run record).
     - Nothing further.
   * - 22
     - Check model-spread-hold locks only link 0 and holds every
       demodulator of links 1 and 2 with no frequency change. The demodulator development harness (25 runs) and unit
       testbench pass with the hold, and a model without it fails 6 of 12
       harness runs (run record *Demodulator on grade 7: registered assist
       compare, normaliser register and loop hold*). The whole-RTL runs of
       run record *Loop and assist changes of the grade 7 image: whole-RTL
       runs before and after* move only the weak link 3 of ``data_links``.
     - No whole-RTL run holds a link for long, and a new track's loops can
       move about 1 kHz before the hold starts.
   * - 23
     - The estimator development harness case ``event_after_halt`` and the
       unit testbench's case of a track event after a halt keep every record
       equal to the model, and check
       estimator-event-fault fails a copy whose event waits after a halt.
       The out-of-context runs on grade 7 give 4.55 to 5.41 ns into
       ``track_event`` and 115.82 to 118.11 MHz (unit section Estimator,
       Track events).
     - No halt leaves a pass 2 strobe in the first cycle after it, so an
       event in that cycle is never seen.
   * - 24
     - The ``collide`` harness (run record *Demodulator on grade 7*) and
       the estimator unit case at D1 = D2 = 2,352 samples, every stage 1 and
       stage 2 record on time. The row's 57 cycles and 330 samples predate
       the four-place CORDIC. The current slack is given in the unit section
       Estimator, Parameter records.
     - Nothing further.
   * - 25
     - The row gives the descriptor FIFO pointers at 0.94 to 1.30 ns from
       routed reports of release 2.0. Both release 2.0 run records show all
       38 crossing and reset fan-out rows within their bounds on every seed,
       and after the deframer EBR output rule the worst grade 7 eth_tx path
       lies in the MAC sequencer (run record *Deframer EBR output
       registers*).
     - The per-row figures are in the build reports, not in a run record.
   * - 26
     - The out-of-context grade 7 runs of every changed unit (specification,
       section Grade 7 timing, Out of context, and the run records of the
       demodulator and the MAC transmit core). Every finished seed met.
     - Seed 4 of the subtractor did not place.
   * - 27
     - Every grade 7 seed of release 2.0 meets eth_tx at 142.76 to 155.67
       MHz (run record *Release 2.0 in one run*).
     - No record gives the decode net's own delay after the change.
   * - 28
     - With the chain register the demodulator's weights arrive at 2.93 to
       3.29 ns out of context on four seeds (run record *Demodulator on
       grade 7*).
     - In the whole image the pass 3 block engines are still among the
       worst dsp paths (9.84 and 9.93 ns on grade 8), and no record says
       whether those paths pass the chain output.
   * - 29
     - The setup figures come from the Trellis timing data of speed grade 7
       and the baseline reports (run record *Grade 7 plan against the routed
       reports*). No run is needed.
     - Nothing further.
   * - 30
     - The ``collide`` harness runs three jobs six cycles apart, and the
       fourth reads in cycles 20 and 21 of the first exactly what it stored.
       With the timing read put back in cycle 2 the check reports four wrong
       reads (run record *Demodulator on grade 7*).
     - Nothing further.
   * - 31
     - Release 2.0 synthesis gives 62,467 flip-flops (74.7 %), 457 more than
       the revised estimate. The registered assist compare accounts for
       about 200 of them (specification, section Grade 7 timing, Resources).
     - The other 257 were not traced.
   * - 32
     - The per-domain reset targets of the top-level testbench in mid-traffic
       (``capture_reset``, ``dsp_reset``, ``eth_tx_reset``,
       ``eth_rx_reset``, ``ctrl_reset``) and ``dco_stop`` for the clock loss.
     - No run places a division in flight at the clock loss.
   * - 33
     - The region fill of 4,609 to 4,697 cells comes from the release 1.0
       grade 7 placements (run record *Grade 7 plan against the routed
       reports*), and 4,920 to 4,940 with the whole MAC transmit core is
       arithmetic. Every bound cell lay inside its box on seeds 1 and 2 of
       4a42f8a (run record *Grade 7 MAC transmit core*).
     - No record counts the region's fill in the built image.
