Host interface
==============

The host interface runs in the ctrl domain on the 50 MHz board oscillator. It contains the SPI
register bus, every register and counter of the design, the interrupt, the ADC clock monitor,
the reset sequencer of all five domains and the MDIO master with the PHY reset. Configuration reaches the other domains as shadow
copies, and events come back as toggles, handshaked increments or synchronized levels. Every
count is kept in ctrl, so a reset or a clock loss in another domain never changes one.

============================ ========== ==========================================================
Module                       Domain     Role
============================ ========== ==========================================================
``host_interface``           all        wrapper that the top level instantiates
``spi_slave``                ctrl       SPI mode 0 slave, oversampled, internal register bus
``register_file``            all        registers, shadows, event crossings, interrupt
``counter_bank``             ctrl       64 saturating 32-bit counters in distributed RAM
``config_shadow``            two        continuous handshake from ctrl into one domain
``clock_monitor``            ctrl       DCO presence from the dco_monitor divider
``reset_sequencer``          ctrl       domain resets, clock-loss hold and recovery
``status_leds``              ctrl       LED drive
``snapshot``                 two        8,192-sample snapshot, its registers and its crossings
``mdio_master``              ctrl       clause 22 MDIO frames, PHY reset, MDIO registers
``cdc_sync``                 any        two-flop synchronizer
``cdc_pulse``                two        toggle pulse synchronizer
``cdc_handshake``            two        toggle handshake with a held bus
``cdc_event``                two        event accumulator sent through ``cdc_handshake``
============================ ========== ==========================================================

The crossing primitives (``cdc_*``) are in ``rtl/common`` and other units may use them. The
configuration records are defined in ``host_pkg`` and the register addresses in
``register_map_pkg``, which is generated from the register map together with its C++ header
and the Register map document.

Ports
-----

All ports are those of ``host_interface``. Resets are active high.

========================== === ======================== ==========================================================
Port                       Dir Type                     Meaning
========================== === ======================== ==========================================================
``clk_ctrl``, ``rst_ctrl`` in  logic                    50 MHz and its reset, which follows RESET_N only
``spi_sclk``               in  logic                    pin, asynchronous
``spi_cs_n``               in  logic                    pin, asynchronous
``spi_mosi``               in  logic                    pin, asynchronous
``spi_miso``               out logic                    straight from a flop, driven low outside read data
``irq_n``                  out logic                    low while an unmasked INT_STATUS bit is set
``led``                    out [3:0]                    active high, see LEDs
``dco_toggle``             in  logic                    dco_monitor divider output, asynchronous
``pll_adc_locked``         in  logic                    PLL_ADC LOCK, asynchronous
``fifo_window_fault``      in  logic                    sample FIFO level-window fault, asynchronous
``eth_tx_quiet``           in  logic                    MAC ``quiet``, asynchronous
``reset_pll_adc``          out logic                    ctrl flop, RST of PLL_ADC
``reset_capture``          out logic                    ctrl flop, asynchronous input of the capture reset synchronizer
``reset_dsp``              out logic                    ctrl flop, same for dsp
``reset_eth_tx``           out logic                    ctrl flop, same for eth_tx
``reset_eth_rx``           out logic                    ctrl flop, same for eth_rx
``eth_tx_reset_request``   out logic                    ctrl flop, goes to the MAC ``reset_request`` through a ``cdc_sync`` in eth_tx
``clk_capture``            in  logic                    capture clock and its reset
``rst_capture``            in  logic
``capture_config``         out ``capture_config_t``     capture domain
``capture_config_loaded``  out logic                    a copy has arrived since the last capture reset
``clk_dsp``, ``rst_dsp``   in  logic                    dsp clock and reset
``dsp_config``             out ``dsp_config_t``         dsp domain
``dsp_config_loaded``      out logic                    as for capture
``frame_ok``               in  [3:0]                    dsp pulses from deframer ``link``
``crc_error``              in  [3:0]                    dsp pulses
``overflow``               in  [3:0]                    dsp pulses
``sync_lost``              in  [3:0]                    dsp pulses
``misalign_event``         in  [7:0]                    dsp pulses, bit 4 x (stage - 1) + link
``late_event``             in  [7:0]                    dsp pulses, bit 4 x (stage - 1) + link
``demod_locked``           in  [3:0][2:0]               dsp levels, ``[link][pass - 1]``
``estimator_acquired``     in  [3:0]                    dsp levels
``clk_eth_tx``             in  logic                    eth_tx clock and reset
``rst_eth_tx``             in  logic
``eth_tx_config``          out ``eth_tx_config_t``      eth_tx domain
``eth_tx_config_loaded``   out logic
``clk_eth_rx``             in  logic                    eth_rx clock and reset
``rst_eth_rx``             in  logic
``eth_rx_config``          out ``eth_rx_config_t``      eth_rx domain
``eth_rx_config_loaded``   out logic
``mdc``                    out logic                    ctrl flop, to the pin
``mdio_out``               out logic                    ctrl flop, MDIO value while ``mdio_drive`` is high
``mdio_drive``             out logic                    ctrl flop, output enable of the MDIO pin
``mdio_in``                in  logic                    MDIO pin, sampled at a fixed point of the MDC period
``phy_reset_n``            out logic                    ctrl flop, to the pin
``snapshot_taps``          in  ``sample_stream_t`` [9]  dsp, 0 composite, 1 + 4 x (stage - 1) + link residual
========================== === ======================== ==========================================================

The five ``reset_*`` outputs and RESET_N drive the domain reset synchronizers in the top
level, and the dsp synchronizer also takes the PLL_ADC lock directly. ctrl ignores the dsp
crossings while its own view of the dsp reset, ``dsp_in_reset``, is high. That view is
``reset_dsp`` or a synchronized lock loss held in ctrl, so it contains every term of the dsp
reset and changes only on ctrl edges. The rule for the top level is that a domain reset may
contain only terms that ctrl also sees. The capture reset has none besides ``reset_capture``
and RESET_N.

SPI slave
---------

The bus is SPI mode 0 at up to 8 MHz, MSB first. A transfer starts when CS_N falls and ends
when it rises.

======================== ======================================= =======================================
Bits after CS_N falls    Write (command 0x02)                    Read (command 0x03)
======================== ======================================= =======================================
0 to 7                   command                                 command
8 to 23                  word address, MSB first                 word address, MSB first
24 to 31                 first data word, bits 31 to 24          dummy byte, MISO low
following                32-bit data words                       32-bit data words on MISO
======================== ======================================= =======================================

- The address increments after every data word and wraps from 0xFFFF to 0x0000.
- A write takes effect at the ctrl edge 60 to 80 ns after the SCLK rise of its 32nd data bit
  at the pin. A word cut short by CS_N is discarded, and the words before it stay written.
- The first read word is sampled at the ctrl edge 60 to 80 ns after the SCLK rise of the last
  address bit at the pin. Every later word is sampled in the same way, 32 bit times after the
  word before it. Reads have no side effects, so the word fetched after the last one that the
  master clocks is simply dropped.
- Any other command makes the slave ignore the rest of the transfer, with MISO low.
- MISO is low from CS_N falling to the last dummy bit and while CS_N is high.

At 8 MHz the last address bit rises 2.875 us after the first SCLK rise and the last data bit
of a single-word write 6.875 us after it. A status bit that changes between the sample edge and
the end of a read is seen only by the next read.

SCLK, CS_N and MOSI pass through the same two-flop synchronizer. A rising edge of SCLK is
detected in the ctrl cycle in which the second flop shows it high and the edge detector flop
still low. The bus pulse leaves ``spi_slave`` at the end of that cycle and the register acts
on it at the next edge, which gives the 60 to 80 ns above. MOSI is taken from the second flop
in that cycle, so it is sampled by the same ctrl edge that first saw SCLK high. On that
detection the MISO flop is loaded with the next bit, one ctrl cycle later, because a launch on
the falling edge would reach the pin after the master has sampled it at 8 MHz.

The resulting pin budget at 8 MHz, with the routed figures and the assumed board and master
figures, is given in *Crosslink receiver interface*, section SPI register bus, Timing budget.

MISO changes no earlier than 40 ns after a rising edge at the pin, which covers a master hold
time of up to 40 ns. The master must meet these rules:

- SCLK high and low times of at least 45 ns each.
- MOSI stable from 5 ns before to 25 ns after every SCLK rise (a master that changes MOSI on
  the falling edge meets this at 8 MHz).
- CS_N low at least 45 ns before the first SCLK rise, CS_N rising at least 45 ns after the last
  SCLK rise, and CS_N high for at least 60 ns between transfers.

A transfer can start in the first ctrl cycle after ``rst_ctrl`` ends. Above about 12 MHz the
read data shifts by one bit, which the development testbench shows at 16.7 MHz.

Register bus
~~~~~~~~~~~~

Between ``spi_slave`` and ``register_file`` the bus is a single-cycle ``bus_write`` or
``bus_read`` pulse with ``bus_address`` and ``bus_write_data``. ``bus_read_valid`` returns the
data one cycle after a register read and four to six cycles after a counter read (up to 68
during the power-on clear of the counters). The slave absorbs this because it asks 32 bit times
ahead. ``mdio_master`` decodes the bus itself and answers its three addresses one cycle after
the read, while ``register_file`` answers them with zero, and ``host_interface`` joins the two
words with an OR.

Registers and shadows
---------------------

Every register and its access type, reset value and collision rule is listed in the Register
map document. The registers that the host writes are held in ctrl and rebuilt into four
configuration records.

==================== ======================= ======================================================
Record               Domain                  Fields
==================== ======================= ======================================================
``capture_config_t`` capture (35 bits)       ``deskew[3:0]`` (D0 to D3), ``deskew_frame``
``dsp_config_t``     dsp (94 bits)           ``link_enable``, ``remod_enable``, ``pilot_only``,
                                             ``slots_per_frame``, ``delay_d1``, ``delay_d2``,
                                             ``dc_removal``, ``iq_gain``, ``iq_phase``, ``gain``
``eth_tx_config_t``  eth_tx (192 bits)       ``mac_source``, ``mac_destination``, ``ip_source``,
                                             ``ip_destination``, ``udp_base_port``,
                                             ``udp_source_port``
``eth_rx_config_t``  eth_rx (80 bits)        ``mac_source``, ``ip_source``
==================== ======================= ======================================================

Each record crosses in its own ``config_shadow``. The ctrl side launches a new copy whenever the
previous one has been acknowledged, without pause, so no trigger is needed.

- A write reaches the destination within two round trips, at most 250 ns in every domain.
- A destination reset sets the shadow to the register map's reset values and clears its
  ``loaded`` flag. The first copy that arrives after the reset was launched before the reset
  ended and is dropped. The next one carries the value written last, arrives within two round
  trips after the reset ends (at most 250 ns) and sets ``loaded``. A unit that must not run on
  reset values for those cycles waits for ``loaded``.
- The whole record changes in one destination cycle, but a change that the host makes in two
  writes (the two halves of a MAC address, for example) can arrive in two copies.
- Writes while the destination is in reset or has no clock are kept in ctrl and arrive after
  the reset.

The SLOTS_PER_FRAME and DELAYS checks are made in ctrl on the written word. D1 and D2 share one
word so that the sum is checked in one write.

Counters
--------

Counters live in ``counter_bank``, 64 words of distributed RAM (32 TRELLIS_DPR16X4) addressed by
the low six address bits of 0x0100 to 0x013F. The words were first kept in a DP16KD, which the
snapshot needs, and the move costs 298 logic cells and 32 flip-flops (1,267 to 1,565 cells
packed alone). A single engine serves them in a loop.
Each cycle it either serves a host read, clears one counter after a host write, updates the
counter under the scan pointer, or moves the pointer on. The RAM's read register is followed by a
second register before anything uses it. That register was added while the words were in the
DP16KD, whose clock-to-output of about 4 ns left little of the ctrl period for the 33-bit adder
and the read-back mux, and it is kept. An update therefore takes three cycles (read, register,
write of the saturated sum) and a host read three. The 46 counters in use give a whole sweep of
at most 64 + 2 x 46 = 156 cycles (3.12 us), plus three cycles per host read and one per clear.
After ``rst_ctrl`` the engine first writes zero to all 64 words, which takes 64 cycles, and
queues events and host accesses meanwhile.

======================== ================= ============================= ===========================================
Counter                  Source            Crossing                      Exact while
======================== ================= ============================= ===========================================
FRAMES_OK, CRC_ERRORS,   deframer pulses   ``cdc_pulse`` per link and    pulses of one signal at least 60 ns apart,
OVERFLOWS, SYNC_LOSSES                     event, four stages            at most 7 per sweep
LOCK_LOSSES              ``demod_locked``  ``cdc_sync`` of four stages,  at most 7 losses per sweep
                                           falling edge in ctrl
MISALIGN, REMOD_LATE     dsp pulses        ``cdc_event`` (8-bit batch,   at most 255 pulses per handshake round trip
                                           four-stage request)
CLOCK_LOSSES,            sequencer         none                          always
FIFO_WINDOW_FAULTS
======================== ================= ============================= ===========================================

- ``cdc_event`` counts pulses in dsp and sends the count when the previous batch has been
  taken. The count saturates at 255, so a longer burst is undercounted, never wrapped. At one
  pulse per sample (40 Msps) a round trip of one sweep brings about 130 pulses.
- A single event is held as a 3-bit pending count per counter until the scan reaches it.
- While ``dsp_in_reset`` is high, every dsp crossing is tracked without counting. ``rst_dsp``
  falls at the second dsp edge after ctrl lowers ``reset_dsp``, so an event in the first dsp
  cycle after ``rst_dsp`` falls is counted. Events that had not reached the engine when the
  reset was asserted are lost, at most the events of one sweep and one round trip (the
  testbench saw 103 of 345 late pulses lost at a host dsp reset in the middle of a burst at the
  sample rate, 75 before the RAM output register and the four-stage crossings, and allows
  140). No event is ever counted twice.
- A lock loss is a falling edge of the synchronized ``demod_locked`` while ``dsp_in_reset`` is
  low. Before a clock loss is declared the dsp clock may already be wrong, so a demodulator that
  drops lock in the last microsecond before the declaration is counted.
- A counter that reaches 0xFFFFFFFF stays there and sets INT_STATUS.counter_saturated once.

Clock monitor and reset sequencer
---------------------------------

The dco_monitor divider toggles every eight DCO cycles (66.7 ns at 120 MHz). ``clock_monitor``
synchronizes it and times the gap since the last toggle in ctrl cycles.

============================ ====================== ===============================================
Figure                       Value                  Meaning
============================ ====================== ===============================================
Loss gap                     50 cycles (1.00 us)    no toggle for this long clears ``dco_running``
Steady period                5,000 cycles (100 us)  ``dco_running`` throughout, counted again after
                                                    every return to the wait state
Lock time-out                10,000 cycles (200 us) PLL_ADC not locked, back to the wait state
Capture settle               256 cycles (5.12 us)   capture runs alone before dsp is released
FIFO hold-off                32 cycles (0.64 us)    fault ignored after capture or dsp leaves reset
============================ ====================== ===============================================

The sequencer has four states, shown in RESET_STATUS.sequencer_state.

======================== ========== ========== ========== ==========================================
State                    PLL_ADC    capture    dsp        Leaves when
======================== ========== ========== ========== ==========================================
0 wait for a steady DCO  reset      reset      reset      the DCO has been steady for 100 us
1 wait for lock          running    reset      reset      lock (to 2), DCO gap or time-out (to 0)
2 capture released       running    running    reset      after 5.12 us (to 3), DCO gap or unlock (to 0)
3 running                running    running    running    any loss cause (to 0, counted)
======================== ========== ========== ========== ==========================================

After ``rst_ctrl`` the sequencer starts in state 0, and eth_tx and eth_rx leave reset one cycle
later. A loss is declared only in state 3, on any of three causes:

- no DCO toggle for 1 us (``dco_running`` low),
- PLL_ADC lock low (caught asynchronously, held and synchronized, see below),
- the sample FIFO window fault, while capture and dsp are both out of reset for the hold-off.

On a loss, within one ctrl cycle, capture, dsp and PLL_ADC are put in reset, CLOCK_LOSSES
counts one, FIFO_WINDOW_FAULTS counts one if the fault was among the causes, INT_STATUS.clock_loss
is set and the causes present in that cycle are written to RESET_STATUS. Every register, counter
and shadow value in ctrl is kept. A stopped DCO is declared 1.00 to 1.15 us after its last toggle, against the
specification's 10 us. A gap shorter than 1 us is not seen by the monitor, and is caught by the
PLL_ADC lock or the FIFO window. When the sequencer later reaches state 3 again, clock_lost is
cleared and INT_STATUS.clock_recovered is set. The shadows reload by themselves as each domain
leaves reset.

The cause that declares a loss is often not the only one. A stopped DCO drains the sample FIFO
in about 0.35 us, well before the 1 us toggle time-out, so the FIFO fault declares the loss and
``dco_running`` falls later. While clock_lost is set, the sequencer therefore adds to RESET_STATUS
every cause it sees, and the bits stay set after recovery until the next loss replaces them.

- cause_dco_stop is added whenever ``dco_running`` is low during the loss.
- cause_pll_unlock is added only in state 2, because the sequencer holds PLL_ADC in reset in
  state 0 and waits for its lock in state 1.
- cause_fifo_window can only declare a loss, because the fault is disarmed while capture and dsp
  are in reset.

A DCO stop that the FIFO fault declares first therefore shows both cause_fifo_window and
cause_dco_stop during the hold. When only the first cause was kept, the top-level testbench read
RESET_STATUS as 0x00040423 there.

PLL_ADC lock loss
~~~~~~~~~~~~~~~~~

A lock loss resets dsp at once through the top-level synchronizer, a few ctrl cycles before
the sequencer can raise ``reset_dsp``. In those cycles the cleared dsp toggles, handshake
requests and ``demod_locked`` levels would reach the counters as events. The sequencer
therefore catches the lock loss in a five-flop chain that is set asynchronously while the lock
is low and released five ctrl cycles after it returns.

- The chain output reaches ctrl logic only through the sequencer's two-flop synchronizer.
  ``dsp_in_reset`` is ``reset_dsp`` or the synchronized chain, so it changes only on ctrl edges
  and rises at most two edges after the first edge that sees the lock loss.
- The dsp crossings into ctrl have four synchronizer stages, so a cleared dsp flop reaches the
  counters at the earliest three edges after that first edge, after ``dsp_in_reset``. The fourth
  stage covers up to one ctrl period of difference between the routes of the lock loss into the
  chain and of the cleared flop into its synchronizer.
- A lock glitch of any length is held for at least four whole cycles and is always declared as
  a clock loss. The sequencer raises ``reset_dsp`` two edges after the synchronized chain, before
  the chain output falls, so ``dsp_in_reset`` has no gap.
- The chain adds five cycles (100 ns) to the sequencer's view of lock, so capture is released
  at most nine ctrl edges (180 ns) after PLL_ADC locks.

Before this rule the chain fed ``dsp_in_reset`` directly. The netlist check below found 153 ctrl
flops taking it through logic, among them the counter engine's state, scan pointer, amount and
pending counts, the RAM read enable, the event crossings and the FIFO hold-off. Flops that
sample such a level at the edge where it rises can disagree, so the engine could start an update
without reading the RAM, and write a stale amount or another counter's word.

Host resets
~~~~~~~~~~~

RESET_CONTROL bits act on top of the sequencer.

- capture and dsp are held in reset while their bit is set. The DCO and PLL_ADC keep running,
  the FIFO window fault is ignored for the hold-off, and no loss is recorded.
- eth_rx is held in reset while its bit is set.
- eth_tx is deferred. Setting the bit raises ``eth_tx_reset_request`` and
  RESET_STATUS.eth_tx_reset_pending one ctrl cycle after the write takes effect. Pending falls
  at the third ctrl edge after ``eth_tx_quiet`` rises, and the reset is asserted one edge later
  and held until the bit is cleared. Clearing the bit first withdraws the request without a
  reset. After either, a new request waits until ``eth_tx_quiet`` has fallen.
- A RESET_STATUS read shows the pending bit only if the MAC is still busy at the read's sample
  edge, about 3 us into the transfer at 8 MHz. A read started right after the write therefore
  sees pending only from a MAC that stays busy for more than about 3 us after the read starts.

Snapshot
--------

``snapshot`` holds the three snapshot registers, the window memory and both of its crossings.
It decodes its own addresses (0x0300 to 0x0302 and 0x2000 to 0x3FFF), and ``host_interface``
withholds those reads from ``register_file``, so each read is answered once. A register read
is answered one ctrl cycle after ``bus_read``, a window read two cycles after it. The register
file sets INT_STATUS.snapshot_done from ``done_event`` and config_rejected from ``rejected``.
The register-level behaviour is specified in *Crosslink receiver interface*, section *Snapshot
capture*.

Memory. The window is one array of 8,192 x 24 bits, written on dsp and read on ctrl, which
Yosys maps to 12 DP16KD with port A on dsp and port B on ctrl. The read takes the EBR's own
register and one fabric register that also sign-extends both halves. Nothing else connects the
two ports.

Tap select. Nine taps arrive from across the die, so the select has two registered steps. The
first selects the link of each stage and registers the composite alongside. The second selects
the group and clips I and Q. Only bits 17:4 of each sample pass the steps, and the index and
strobe of a stage come from link 0, because the subtractor emits its four residuals on one
strobe with one index. A change to that rule in the subtractor breaks the snapshot.

Arm channel. A write with arm set increments a 3-bit arm id and copies tap, immediate and
SNAPSHOT_START into a pending record. The record is launched onto a held bus with a toggle
when the previous toggle has been acknowledged and ``dsp_in_reset`` is low. dsp takes it two
flops later and restarts its capture state. While ``dsp_in_reset`` is high the toggle is held at
zero, which is the value that the dsp reset gives the acknowledge, so the channel is empty in
both domains when dsp leaves reset. A pending record stays pending through the reset. The first
sample watched after a take is the one that the first select step loads at the edge after the
take, and two settle cycles keep the previous tap out of the comparison.

================================================ =============== ================
Step, after the ctrl edge W where the write acts dsp edge        Time after W
================================================ =============== ================
Toggle launched                                  none            20 ns
First synchronizer flop                          E1              20 to 32.5 ns
Second flop, take seen                           E2 = E1 + 1     32.5 to 45 ns
Settings loaded                                  E3 = E1 + 2     45 to 57.5 ns
First watched sample in the first select step    E4 = E1 + 3     57.5 to 70 ns
================================================ =============== ================

Capture. In state wait the second step's sample is stored when the settle count is zero and
its index equals the start, or at once with immediate. The capture then stores every strobe
until the 8,192nd, compares each index with the last one plus one for index_gap, and ORs the
clip flags. A write lands one dsp cycle after its accept, before the done report leaves.

Report channel. dsp sends its current state (arm id, capturing, done, clipped, gap, first
index) on a second held bus when the capture starts and when it ends. A new take drops a report
that has not left. ctrl first copies the held bus into a plain register, so that every crossing
net ends at a flip-flop under the bus name that the crossing table matches, and acts on the copy
one cycle later. It acts only if the id is the current one and the arm has been sent, so a report
of a replaced arm is dropped. While ``dsp_in_reset`` is high, ctrl follows
the request toggle without taking it, which re-aligns the channel with the reset dsp side. The
same cycle of ``dsp_in_reset`` ends a capture that has been sent, with aborted, and an arm write
in the cycle of a report wins, because its assignments come last.

From the sample on the tap to the status in ctrl there are three dsp edges (both select steps
and the accept), one more to launch the report, and four ctrl edges (two synchronizer flops, the
copy and the status), at most 117.5 ns. The interrupt status follows one ctrl cycle later, at most
137.5 ns after the sample.

``capture_in_reset`` is the sequencer's ``reset_capture``, which is high for a host capture
reset and for a clock loss.

MDIO master
-----------

``mdio_master`` holds MDIO_COMMAND, MDIO_STATUS and PHY_CONTROL, the frame engine and the
power-on PHY reset that the top level had before. The frame, the register rules, the reset
behaviour and the pin timing are specified in *Crosslink receiver interface*, section *MDIO
master*. The engine is a 63-bit shift register loaded from the written word with the preamble
and header, a phase counter of 24 ctrl cycles and a slot counter of 66.

- ``mdc``, ``mdio_out`` and ``mdio_drive`` are flops with an asynchronous reset, so a ctrl reset
  drops MDC, releases MDIO and lowers ``phy_reset_n`` without a clock.
- MDIO changes on the ctrl edge that lowers MDC. ``mdio_drive`` falls at the end of slot 45 on a
  read and at the end of slot 63 on a write.
- ``mdio_in`` is taken straight from the pin at phase 10 of slots 48 to 63, two cycles before
  MDC rises, and copied to read_data at the end of slot 63.
- The PHY reset counter runs 2^20 cycles after ``rst_ctrl``, and ``phy_reset_n`` is a flop of
  its top bit and of PHY_CONTROL.reset. ``phy_held``, which gates the MAC, is a second flop of the
  same terms. It is set by ``rst_ctrl`` and is high exactly when ``phy_reset_n`` is low, and the
  pin flop keeps a single load.
- The counter has no parameter at the top level. The top-level cases end it early by forcing it
  to its last value, and the gate-level runs force its top bit (``phy_reset_count[20]``), which
  also stops the count (*Release checks*, section *Power-on PHY reset*).
- A write to MDIO_COMMAND while busy changes nothing but MDIO_STATUS.rejected.

LEDs and interrupt
------------------

====== =========================================================
LED    Lit while
====== =========================================================
0      dsp is out of reset (the ADC clock is good)
1      every enabled link is locked in pass 3, and one is enabled
2      an SPI transfer was active in the last 21 to 42 ms
3      a frame was counted in FRAMES_OK in the last 21 to 42 ms
====== =========================================================

``irq_n`` is a flop that is low while any INT_STATUS bit is set whose INT_MASK bit is set, one
cycle after the status changes. A hardware set that reaches INT_STATUS at the edge where a host
clear of the same bit takes effect is kept. A deframer event sets INT_STATUS at the ctrl edge
100 to 120 ns after the dsp edge that samples it, and ``irq_n`` falls one cycle later.

Clock crossings
---------------

The bound on each synchronizer input is the routed delay from its source flop, at most one
period of the destination clock. A held bus must also settle within one destination period of
its request toggle, because the destination samples it two cycles after the toggle arrives.

============================== ============== ============= ======================================
Signal                         From           To            Mechanism
============================== ============== ============= ======================================
SCLK, CS_N, MOSI               pins           ctrl          ``cdc_sync``
``dco_toggle``                 dco_monitor    ctrl          ``cdc_sync``
``pll_adc_locked``             PLL_ADC        ctrl          set-reset chain, then ``cdc_sync``
``fifo_window_fault``          dsp            ctrl          ``cdc_sync``
``eth_tx_quiet``               eth_tx         ctrl          ``cdc_sync``
``demod_locked``, acquired     dsp            ctrl          ``cdc_sync``, four stages
deframer events                dsp            ctrl          ``cdc_pulse``, four stages
misalign and late events       dsp            ctrl          ``cdc_event`` (8-bit held bus), four-stage request
configuration records          ctrl           each domain   ``cdc_handshake`` (held bus)
``eth_tx_reset_request``       ctrl           eth_tx        ``cdc_sync`` in the top level
``reset_*``                    ctrl           each domain   reset synchronizer in the top level
snapshot arm                   ctrl           dsp           held bus, toggle through ``cdc_sync``
snapshot arm acknowledge       dsp            ctrl          ``cdc_sync``
snapshot report                dsp            ctrl          held bus, toggle through ``cdc_sync``
snapshot report acknowledge    ctrl           dsp           ``cdc_sync``
snapshot window                dsp            ctrl          dual-clock EBR, no fabric path
``mdio_in``                    pin            ctrl          none, sampled 20 ns before an MDC rise
============================== ============== ============= ======================================

``mdio_in`` needs no synchronizer because the master samples it at a fixed point of its own MDC
period, at least 145 ns after the PHY's latest change and 20 ns before its next one (timing
budget in *Crosslink receiver interface*, section *MDIO master*).

Results
-------

Figures from ``make -C tb/dev/host synth timing`` (yosys 0.69 ``synth_ecp5 -nowidelut``,
nextpnr-ecp5 0.11 out of context with ``--placer static``, speed grade 8). The targets are the
domain clocks plus a third. The snapshot column is the current RTL, run on seeds 1 and 2 only.
Out of context the taps are ports, so the routes from the subtractors across the die are not in
these figures.

=================== ================================== ====================================
Item                Without snapshot, counters in EBR  With snapshot, counters in LUT RAM
=================== ================================== ====================================
LUT4                1,490, plus 162 CCU2C              2,137, plus 177 CCU2C and 32 DPR16X4
TRELLIS_COMB        1,944 after packing (nextpnr)      2,821 after packing (nextpnr)
Flip-flops          2,156                              2,671
DP16KD              1 (counters)                       12 (snapshot)
MULT18X18D          0                                  0
clk_ctrl            100.4 to 109.0 MHz, seeds 1 to 4   123.3 and 125.0 MHz (target 67)
clk_dsp             237 MHz or better                  162.8 MHz or better (target 107)
clk_capture         309 MHz or better                  316.8 MHz or better (target 160)
clk_eth_tx, rx      231 MHz or better                  317.1 MHz or better (target 167)
=================== ================================== ====================================

Synthesized alone, the snapshot takes 525 LUT4, 22 CCU2C, 481 flip-flops and 12 DP16KD, which
pack to 583 logic cells (687
LUT4 before its select was narrowed to bits 17:4 and the stage index), and the counter bank grew
from 1,203 LUT4 and one DP16KD to 1,309 LUT4 and 32 DPR16X4. The LUT count, with the carry cells, is well above the 1,500 estimated for the host
interface. The counter engine's multiplexers and pending counts, the 16 ``cdc_event``
accumulators and the snapshot's tap select are the largest parts. ``make -C tb/dev/host
crossings`` checks in the synthesized netlist that each of the 83 synchronizer first stages is fed
straight from a flop or a pin, never through logic.

The table above was run before the MDIO master and the four-stage dsp crossings. The host
interface with those and the counter RAM output register, but without the snapshot, gave the
figures below. The host interface with both has not been timed alone.

=================== ============================================================
Item                Result
=================== ============================================================
LUT4                1,644, plus 183 CCU2C (366 LUT4 equivalents)
TRELLIS_COMB        2,156 after packing (nextpnr)
Flip-flops          2,480
DP16KD              1 (counters)
MULT18X18D          0
clk_ctrl            133.0 to 137.1 MHz over seeds 1 to 4 (target 67)
clk_dsp             248 MHz or better (target 107)
clk_capture         387 MHz or better (target 160)
clk_eth_tx, rx      266 MHz or better (target 167)
=================== ============================================================

The LUT count, with the carry cells, is about 34 % above the 1,500 estimated for the host interface. The counter
engine's multiplexers and pending counts and the 16 ``cdc_event`` accumulators are the largest
parts. The MDIO master alone synthesizes to 167 LUT4s, 21 CCU2C and 194 flip-flops. Before the counter RAM had its
output register, the same runs gave clk_ctrl 100.4 to 109.0 MHz with 1,490 LUT4s, 162 CCU2C and
2,156 flip-flops, without the MDIO master and with two-stage dsp crossings. ``make -C tb/dev/host crossings`` checks in the synthesized netlist that each of the 79
synchronizer first stages is fed straight from a flop or a pin, never through logic. It also
follows the output of every flop that is set or reset asynchronously by anything other than a
domain reset port (the five flops of the lock-loss chain) through logic, and fails when it
reaches any flop other than a synchronizer first stage or the next flop of its own chain. On the
RTL before the synchronized ``dsp_in_reset`` it failed with 153 such flops (16 in
``cdc_handshake``, 16 in ``cdc_pulse``, 111 in ``counter_bank``, 6 in the FIFO hold-off, the
INT_STATUS lock-loss bit, the counter RAM and two flops that only the cell library names), and
it passes with none.

Development testbench
---------------------

``tb/dev/host`` drives ``host_interface`` from an SPI master at 8 MHz with 5 ns on SCLK and MOSI
and 12 ns on MISO, a DCO with the divider, a PLL_ADC model that locks 20 us after its reset
and loses lock after a set time without reference edges, a dsp clock that stops with the DCO,
fake deframer, subtractor, remodulator and demodulator outputs, and a MAC that answers a reset
request after 13 us. ``make -C tb/dev/host sim`` runs it and ends with a pass and fail count.
It covers:

- ID in the first transfer after RESET_N, reset values, unmapped and not-built addresses,
- write and read-back, reserved bits, auto-increment over seven words both ways,
- the four shadows after writes, after a dsp reset and after a clock loss,
- a write to each shadowed domain during its host reset (DESKEW, GAIN, MAC_SOURCE_LOW and
  IP_SOURCE). The testbench builds the capture, dsp and eth_tx holds as the top level does, and
  the written value must be in the shadow in the first cycle after the hold ends (for eth_rx,
  which has no hold, when ``loaded`` rises). It prints the time from the end of each reset to
  ``loaded`` and fails above 250 ns,
- rejected SLOTS_PER_FRAME and DELAYS writes (a sum of 15,601, D1 or D2 of 8,181 and 8,191,
  with 8,180 taken), the write-one-to-clear and ``irq_n``,
- counter events, 300 late pulses at the sample rate, a lock loss, a counter clear,
- LOCK_STATUS and the LEDs, and saturation of a counter preset to 0xFFFFFFFE,
- a host dsp reset in the middle of a late burst, with an event inside the reset and one in the
  first dsp cycle after it,
- a host capture reset with a FIFO fault during it (no loss),
- a DCO stop (detection time, held resets, kept registers and counters, cause, interrupt),
  return after 100 us and the release order,
- a 0.5 us DCO gap caught by PLL_ADC, and one with lock kept (no loss),
- a FIFO window fault while running, with its cause,
- a DCO stop that the FIFO fault declares first, which must show both causes during the hold and
  after recovery (the sequencer that kept only the first cause fails it with 0x00040423),
- a 1 us PLL_ADC lock loss and a 5 ns lock glitch with the DCO running, in the middle of a late
  burst, with every ``demod_locked`` high and a deframer toggle at one. LOCK_LOSSES and
  FRAMES_OK must not change, REMOD_LATE may count only pulses sent out of reset, and both
  count as a clock loss,
- the deferred eth_tx reset and a withdrawn request,
- the snapshot registers over SPI, and the last window word.

``make -C tb/dev/host snapshot`` runs ``tb_snapshot``, which drives ``snapshot`` alone on its
register bus with nine synthetic taps (one index for all, residuals beyond the 16-bit range) and
a dsp reset that behaves as ``dsp_in_reset`` does. It compares whole windows word for word with a
model of the clip and covers:

- reset values, the address decode, and a window of zeros after configuration,
- an arm while dsp is in reset, held until the reset ends, then a capture at SNAPSHOT_START,
- every tap with immediate, and clipped set by the residuals,
- reserved taps 9 to 15 and an all-ones write rejected,
- a re-arm during a capture, and 2,000 window reads during a capture,
- a dsp reset during a capture (aborted, no done, no resumption), an arm in the first ctrl cycle
  after a dsp reset, a dsp reset one ctrl edge after an arm (kept) and two edges after it
  (abandoned), and two dsp resets after done (result kept, no capture follows),
- capture_reset and index_gap, and their clearing by the next arm,
- an arm in the cycle of a done report, and an arm while a done report of the previous arm is in
  flight.

It prints the largest delay from the arm write to the take in dsp (43.8 ns in the current run,
within the 45 ns of the table in Snapshot). Each of three changes to ``snapshot.sv`` makes it fail:
no settle cycles (the first word of a tap holds the previous tap), no hold of the arm toggle
during a dsp reset (the old arm is delivered again and overwrites a finished window), and no id
check on reports (a late done report of a replaced arm sets done).

It does not exercise the MDIO registers. The host unit testbench checks their reset values and
access through the SPI bus with the PHY pins left open.

``make -C tb/dev/host mdio`` runs ``tb_mdio``, which drives ``mdio_master`` on its register bus
against a clause 22 PHY model. The model answers at address 3, drives read data 0 to 300 ns after
each MDC rise (random, then fixed at 300 ns), and sees the pins through 6 ns of output delay,
1.5 ns more on MDIO than on MDC, and 4 ns of input delay. Its 40 checks cover a read in the first
cycle after reset, reads of seven registers and of an absent PHY (0xFFFF), writes and their
read-back, busy and the frame length, a write while busy and starts with operation 0 and 3,
PHY_CONTROL, the power-on PHY reset with a shortened counter, a ctrl reset in the middle of a
read (MDC low, MDIO released and ``phy_reset_n`` low at once) and a read after it. Over every
frame it checks a preamble of 32 ones, MDC period and phases of at least 400 and 160 ns, setup
and hold of at least 10 ns at the PHY, and that the master and the PHY never drive together. It
measures an MDC period of 480 ns with 240 ns phases, and 238.5 ns of setup and 241.5 ns of hold
at the PHY.

Run with ``+sclk_half_ns=30`` (16.7 MHz), the reads come back shifted by one bit and the
testbench fails, as it should.

``make -C tb/dev/host pll`` runs ``tb_pll_model`` on the PLL_ADC simulation model, described in
the top-level unit document. It fails when the dsp edge count strays more than two cycles from
two thirds of the DCO edge count, which the earlier model did by 20.7 cycles at -20 ppm/ms. Not covered: the lock time-out, the SPI timing rules at their
limits, counter saturation by real events, and a four-state run (Icarus elaborates the RTL but
not this testbench).
