=====================
Clock and reset plan
=====================

Design
======

The receiver has five clock domains and one free-running divider. Capture
runs on the ADC's DCO, and the 80 MHz dsp clock is made from the DCO by
PLL_ADC, so the dsp clock is exactly twice the sample rate. The Ethernet
transmit clock and its 90 degree copy come from the 50 MHz board oscillator
through PLL_SYS. Ethernet receive runs on the PHY's RXC, and ctrl on the
oscillator itself.

Each domain has its own reset, asserted asynchronously and released on its
own clock. Every host register and every counter lives in ctrl, which only
``reset_n`` resets, so a reset of another domain or a loss of the ADC clock
never changes a register or a count. When the DCO is lost, ctrl holds capture,
dsp and PLL_ADC in reset and brings them back in order once the DCO has
returned. Every signal that passes between two clocks goes through one of the
crossings listed below, each with a bound on its routed delay that the
crossing check applies to every place and route.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 18 26 14

   * - Clock
     - Source
     - MHz
     - Duty cycle
     - Drives
     - Constraint
   * - capture
     - ``adc_dco``, ball H3 (PCLKT6_1), through its DELAYF and a DCCA as
       ``clk_capture``
     - 120
     - the ADC's, taken as 45 to 55 % in the capture timing budget
     - ``IDDRX1F`` and ``DELAYF`` of the five ADC lanes, the 2-to-6 gearbox,
       word alignment, the sample FIFO write side, the dco_monitor divider,
       PLL_ADC reference
     - ``capture``, net ``clk_capture``
   * - dsp
     - PLL_ADC CLKOP (``clk_dsp``)
     - 80
     - PLL output, rising edge only
     - sample FIFO read side, correction, demodulators, estimators,
       remodulators, subtractors, deframers, descriptor path, snapshot write
       side
     - ``dsp``, net ``clk_dsp``
   * - eth_tx
     - PLL_SYS CLKOP (``clk_eth_tx``)
     - 125
     - PLL output, both edges at the ``ODDRX1F``
     - MAC transmit, ``ODDRX1F`` on ``rgmii_tx_ctl`` and ``rgmii_txd``,
       deframer buffer read side
     - ``eth_tx``, net ``clk_eth_tx``
   * - eth_tx at 90 degrees
     - PLL_SYS CLKOS (``clk_eth_tx90``)
     - 125
     - PLL output
     - the ``ODDRX1F`` of ``rgmii_txc`` only
     - ``eth_txc``, net ``clk_eth_tx90``
   * - eth_rx
     - ``rgmii_rxc``, ball K23 (PCLKT2_1)
     - 125
     - the PHY's, both edges at the ``IDDRX1F``
     - ``IDDRX1F`` on ``rgmii_rx_ctl`` and ``rgmii_rxd``, FCS check, ARP
       request decode
     - ``eth_rx``, port ``rgmii_rxc``
   * - ctrl
     - ``clk_osc``, ball A12 (PCLKT0_0)
     - 50
     - the oscillator's, rising edge only
     - SPI slave, registers, counters, shadows, clock monitor, reset
       sequencer, MDIO master, snapshot read side, PLL_SYS reference
     - ``ctrl``, port ``clk_osc``
   * - dco_monitor
     - bit 3 of a counter on the DCO
     - 7.5
     - 50 %, eight DCO cycles each way
     - the toggle synchronizer in ctrl only
     - none, crossing row *DCO monitor toggle*

The constraint column names the row of ``constraints/clocks.csv``, which the
timing check reads, and the LPF object that carries the frequency.
``tools/gen_pinout.py`` writes both from one clock list. The 40 MHz sample
clock is not a clock net. The dsp domain works two cycles per sample and
carries a strobe with every stream (*Crosslink receiver specification*,
section Clocking and data formats).

In the routed image of seed 1 at commit b108629 the dsp clock drives 57,152
of the 61,043 flip-flops, ctrl 1,968, eth_tx 1,387, eth_rx 351 and capture
185 (run record *Clock loads, crossings and hard-block placement of the
grade 8 merged image*). The 90 degree copy drives one I/O register and has
no register path, so the timer prints no Fmax for it. The timing check accepts a clock without
an Fmax line only when every load of its global buffer is an I/O register,
which it reads from the routed design.

The DCO reaches PLL_ADC over the primary clock network, because neither
left-side PLL input pair (C2 and C1 in bank 7, W2 and W3 in bank 6) is on a
PCLK ball as well. This adds jitter to the dsp clock that a dedicated PLL
input would avoid. The sample FIFO window tolerates it, since only the
average rate has to match.

The dco_monitor divider has no reset. It starts from its configuration value
and runs whenever the DCO runs, so no domain reset can stop it. Each of its
levels lasts 66.7 ns, more than three ctrl periods, which the ctrl
synchronizer needs.

PLL settings
------------

Both PLLs take their feedback from CLKOP. The VCO runs at the CLKOP
frequency times CLKOP_DIV, and the phase detector at the reference divided
by CLKI_DIV, which must equal CLKOP divided by CLKFB_DIV.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - PLL
     - Reference
     - Dividers
     - Outputs
   * - PLL_ADC (``u_pll_adc``)
     - DCO, 120 MHz
     - CLKI_DIV 3, CLKFB_DIV 2, CLKOP_DIV 7, phase detector 40 MHz, VCO
       560 MHz
     - CLKOP 80 MHz (CLKOP_CPHASE 3). RST from the ctrl sequencer
       (PLLRST_ENA enabled), LOCK to ``rst_dsp`` and to the sequencer.
   * - PLL_SYS (``u_pll_sys``)
     - ``clk_osc``, 50 MHz
     - CLKI_DIV 2, CLKFB_DIV 5, CLKOP_DIV 5, CLKOS_DIV 5, phase detector
       25 MHz, VCO 625 MHz
     - CLKOP 125 MHz (CLKOP_CPHASE 2, CLKOP_FPHASE 0), CLKOS 125 MHz
       (CLKOS_CPHASE 3, CLKOS_FPHASE 2). No reset input, LOCK to
       ``rst_eth_tx``.

CLKOS follows CLKOP by one VCO period and two eighths, 1.25 x 1.6 ns =
2.0 ns, which is 90 degrees at 125 MHz. Both PLLs carry the loop settings
ICP_CURRENT 12 and LPF_RESISTOR 8 as attributes for nextpnr.

Resets
======

Reset sources
-------------

Every domain reset is active high, asserted asynchronously and released on
the second edge of its own clock (``reset_synchronizer``). Control state is
reset and datapath registers are not. No port accepts a transfer while the
logic behind it is in reset, and every crossing re-establishes its state
through both sides before it carries data again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Asserted by
   * - ``rst_ctrl``
     - ``reset_n`` low, and the first 16 oscillator cycles after
       configuration (a counter that starts from its configuration value)
   * - ``rst_capture``
     - the ctrl capture request, ``rst_ctrl``
   * - ``rst_dsp``
     - the ctrl dsp request, ``rst_ctrl``, PLL_ADC not locked
   * - ``rst_eth_tx``
     - the ctrl eth_tx request (once the MAC is quiet), ``rst_ctrl``,
       PLL_SYS not locked
   * - ``rst_eth_rx``
     - the ctrl eth_rx request, ``rst_ctrl``
   * - PLL_ADC RST
     - the ctrl sequencer, from a clock loss until the DCO has been steady
       for 100 us
   * - ``capture_hold``
     - ``rst_capture``, or the capture shadow not yet reloaded
   * - dsp hold (``u_dsp_hold``)
     - ``rst_dsp``, or the dsp shadow not yet reloaded
   * - ``eth_tx_hold``
     - ``rst_eth_tx``, or the eth_tx shadow not yet reloaded

The ctrl sequencer raises the domain requests for these causes:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cause
     - Domains reset
   * - ``reset_n`` pin
     - Every domain and every register, to reset values. An MDIO frame in progress is cut at
       once, with MDC low and MDIO released. The dco_monitor divider is not
       reset, because it needs no reset to toggle.
   * - Host, RESET_CONTROL
     - capture, dsp or eth_rx alone, while its bit is set. An eth_tx reset
       waits until the MAC is quiet, in the gap between datagrams or after
       the 13 us time-out.
   * - ADC clock loss
     - capture, dsp and PLL_ADC, until the recovery releases them
   * - PLL_ADC out of lock
     - dsp directly, and a clock loss once ctrl sees it
   * - PLL_SYS out of lock
     - eth_tx

Every domain's shadow configuration is reloaded from ctrl after the domain's
reset. Capture and dsp logic stay held until the first copy after the reset
has arrived (``capture_hold`` and the dsp hold), so they never run on reset
values. The link layer's eth_tx side is held the same way (``eth_tx_hold``),
because an ARP request can wait in eth_rx across an eth_tx reset and would
otherwise be answered with the reset values of MAC_SOURCE and IP_SOURCE. The
crossings in the host block, the sample FIFO and the MAC reset request use the
plain domain resets.

Order of release
----------------

After configuration or ``reset_n`` the domains leave reset in this order.
The sequencer's figures are given in *Crosslink receiver specification*,
unit section *Host interface*, Clock monitor and reset sequencer.

1. ``rst_ctrl`` falls on the second oscillator edge after the power-on count
   ends or ``reset_n`` rises. The sequencer starts in its wait state, with
   PLL_ADC, capture and dsp in reset.
2. One ctrl cycle later the eth_tx and eth_rx requests fall. eth_rx leaves
   reset on its second RXC edge, and eth_tx once PLL_SYS has locked.
3. When the DCO has toggled steadily for 100 us, PLL_ADC leaves reset.
4. When PLL_ADC locks, capture is released, and ``capture_hold`` follows once
   the capture shadow has arrived. Deskew and word alignment train.
5. After the capture settle time dsp is released. The dsp hold follows once
   the dsp shadow has arrived, and the whole dsp domain leaves it on one
   edge. The sample FIFO starts half full, and the links acquire from their
   pilots.
6. ``phy_reset_n`` rises 2^20 ctrl cycles (21 ms) after ``rst_ctrl``.

ctrl's view of a domain reset
-----------------------------

ctrl takes a domain's events only while its own view of that domain's reset
is low. A term of a domain reset that ctrl does not see would clear the
source toggles, handshake requests and status levels behind its back, and
ctrl would count the changes as events. Two rules keep the view exact.

* The view is synchronous to ctrl. A term of the domain reset that ctrl does
  not raise itself reaches ctrl logic only through a synchronizer, because
  flops that sample a level changing between their edges can take different
  values in the same cycle. The counter engine would then take a batch in
  one flop and miss it in another, and add a stale amount or another
  counter's word.
* The view rises before any source that the reset clears reaches ctrl.

The domain resets keep to these rules as follows:

* ``rst_capture`` and ``rst_eth_rx`` have no term besides the ctrl request
  and ``rst_ctrl``, so ctrl's view rises at the edge that asserts the reset,
  and two synchronizer stages are enough.
* ``rst_eth_tx`` has the PLL_SYS lock as a third term, which ctrl does not
  see. The only eth_tx crossings into ctrl are the shadow acknowledge and the
  quiet level, and no counter takes events from eth_tx, so a PLL_SYS lock
  loss changes no count.
* ``rst_dsp`` has the PLL_ADC lock as a third term, whose loss resets dsp at
  once. The sequencer catches the loss in a chain that is set asynchronously
  and held for five ctrl cycles after lock returns, and ctrl's view of the
  dsp reset (``dsp_in_reset``) is the dsp request or that chain after a
  two-flop synchronizer. The view can lag the lock loss by up to two ctrl
  cycles, and the reset term and a cleared source take different routes,
  which we allow one more cycle. Every toggle, request and level crossing
  from dsp into ctrl therefore has four synchronizer stages instead of two,
  except the snapshot's arm acknowledge and report request, the shadow
  acknowledge and the FIFO window fault, which have two. A snapshot report
  replayed before ctrl's view of the reset rises is dropped by its id or
  repeats the state already taken, an early shadow acknowledge only launches
  the next copy, which the shadow drops after its reset, and ctrl ignores the
  window fault while it sees capture or dsp in reset and for a hold-off
  after.
* A new term in any domain reset must be added to ctrl's view in the same
  way.

An event that has not passed its synchronizer when the view rises is lost
and never counted twice. A dsp reset lasts long enough for every cleared
source to pass while the view is high: a host reset lasts at least one SPI
word, a clock loss at least 100 us, and a lock loss holds the view for at
least five ctrl cycles before the sequencer's own reset takes over. The host
netlist check fails when an asynchronously set flop reaches anything but a
synchronizer first stage (*Crosslink receiver specification*, unit section
*Host interface*).

Without the held loss, a PLL_ADC lock loss with the DCO running counts one
lock loss for every locked demodulator and a frame on a link whose toggle is
at one, and a 5 ns lock glitch does the same without being recorded as a
clock loss. The host development testbench (``make -C tb/dev/host sim``)
then fails 27 checks, and none with it.

dsp hold
--------

The dsp hold keeps dsp logic in reset until its configuration has arrived.
It is a two-flop synchronizer (``u_dsp_hold``, a ``reset_tree``) followed by
29 leg registers, one per unit of the receiver core (26) and one each for
the sample FIFO read side, the correction and the link layer's dsp side.
Every leg is set asynchronously together with the synchronizer and released
one dsp cycle after it, so every unit leaves the hold on the same edge.

A leg is placed near its unit and drives only that unit's reset inputs
through the general routing. The routed report then times the whole release
as ordinary dsp paths, from the last synchronizer flop to each leg and from
each leg to every reset input. On seed 1 at commit b108629 the hold reaches
7,302 reset inputs on 32 nets, the worst at 7.74 ns against the 12.5 ns dsp
period (run record *Grade 8 with the snapshot, the MDIO master and the dsp
hold legs*).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Leg
     - Reset inputs
   * - 0 (``dsp_hold``)
     - sample FIFO read side
   * - 1
     - correction
   * - 2
     - link layer, dsp side (deframers and descriptor path)
   * - 3 + 3 x link + pass - 1
     - demodulator of that link and pass
   * - 15 + link
     - estimator of that link
   * - 19 + 4 x (stage - 1) + link
     - remodulator of that link and stage
   * - 27 + stage - 1
     - subtractor of that stage

``receiver_core`` takes legs 3 to 28 as its ``rst`` vector.

Reset of one domain alone
-------------------------

The table gives what every domain sees when the host resets one domain
alone.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 14 20

   * - Reset
     - capture
     - dsp
     - eth_tx
     - eth_rx
     - ctrl
   * - capture
     - Deskew delays reload and step to their settings, and word alignment
       retrains.
     - Not reset. Samples stop within three cycles and resume once the FIFO
       is half full again, on the same cycle parity as before, with no
       window fault. The index continues from the last sample, so the links
       see a slip of the samples lost, which a long reset turns into a loss
       of lock and a reacquisition.
     - No effect
     - No effect
     - Capture events are ignored while it is in reset. No clock loss is
       recorded. A snapshot that is armed or capturing runs on and is
       marked capture_reset.
   * - dsp
     - Runs on. The FIFO writer is held and the FIFO refills when dsp leaves
       reset, with no window fault.
     - Every unit restarts, the index restarts at 0 and the links reacquire.
       Frames being received and descriptors still in the deframers are
       lost. Buffers owned by the MAC stay owned. A lost frame whose
       descriptor was waiting stays counted in FRAMES_OK or CRC_ERRORS, and
       the frame being received is counted in neither.
     - Datagrams whose descriptors are in the descriptor FIFO are sent, and
       their buffers are released.
     - No effect
     - dsp events are ignored. No clock loss is recorded. A snapshot that
       is armed or capturing is abandoned and marked aborted. A finished
       snapshot keeps its status and its window.
   * - eth_tx
     - No effect
     - Descriptors in the FIFO are flushed and every buffer the MAC owned is
       freed. Descriptors that wait in the deframers (two per link at most)
       are sent after the reset. Later frames overflow.
     - Starts in the gap between datagrams, or after the 13 us time-out,
       which ends the cut datagram with an error code on TX_CTL.
     - An ARP reply pending in eth_tx is lost. A request handed over during
       the reset is answered after it.
     - eth_tx events are ignored.
   * - eth_rx
     - No effect
     - No effect
     - No effect. An ARP request already handed over is still answered.
     - The frame being received is discarded, and the next one is taken.
     - eth_rx events are ignored.

A reset of ctrl happens only through ``reset_n``, which resets every domain
and returns every register to its reset value. Every domain takes its
configuration again after each of these resets.

Clock loss
==========

The clock monitor in ctrl watches three signals: the synchronized
dco_monitor toggle, the PLL_ADC lock and the sample FIFO window fault. The
divider runs on the delayed DCO (``clk_capture``) and is never reset, because
a divider inside the capture reset would stop at the first loss and never
show the clock's return.

1. Detection. No toggle for 1 us declares the ADC clock lost, 1.00 to
   1.15 us after the last one, well inside the specification's 10 us.
   PLL_ADC losing lock and a sample FIFO window fault are treated the same
   way, which catches DCO gaps shorter than 1 us (the window fault comes
   250 to 275 ns into a gap). A word-alignment loss in capture stops the
   samples and shows as a window fault, so it is handled as a loss too.
2. Hold. capture, dsp and PLL_ADC are put in reset. Every ctrl register and
   counter keeps its value. CLOCK_LOSSES counts one and the clock-loss
   interrupt status is set.
3. Return. The DCO must toggle without a 1 us gap for 100 us.
4. Release. PLL_ADC is released and the sequencer waits for its lock, then
   releases capture (deskew and word alignment retrain), lets it run alone
   for its settle time, and releases dsp. The FIFO restarts half full, the
   shadows reload, and the links reacquire from their pilots. Neither the
   image nor the host settings are reloaded.

``rst_dsp`` also follows the PLL_ADC lock directly, so dsp never runs on an
unlocked clock, even in the few ctrl cycles before the monitor reacts. A gap
shorter than the PLL's loss detection leaves the lock in place, and the FIFO
window catches that case.

A loss is declared only while the sequencer is running. A gap or lock loss
during the recovery sends it back to step 3 without a count.

The FIFO window is monitored only while capture and dsp are both out of
reset and the FIFO has been re-centred since. A host reset of capture or dsp
alone re-centres the FIFO and is never recorded as a clock loss. Without this
rule a dsp reset lets capture fill the FIFO in about 200 ns and a false loss
follows. If the clock is lost while the host holds capture or dsp in reset,
the loss is still recorded, and the domain leaves reset only when the host
bit is clear and the recovery has released it.

Clock crossings
===============

nextpnr times each clock alone, so every crossing is listed here with its
bound. We bound the routed delay of every net from the source register to the
first synchronizer flop, or to the destination register of a held or Gray
bus, by one destination period. This also bounds the skew of each bus. For
the Gray pointers the bound is shorter than the interval between pointer
changes, so at most one bit is in flight.

The post-route script ``flow/check_crossings.py`` reads the routed delays
from nextpnr and fails when a crossing net is not listed, exceeds its bound,
is driven by anything but a flip-flop output, or a listed crossing is not
found. A decoded term may reach an asynchronous set or reset input, which
takes any pulse as a reset. The misalign and late counts are the other
exception (``through`` is ``logic`` in their row). Their handshake holds each
count until the counter bank has taken it, so the bank's select between the
eight counts sits between the held bus and its register. The script's table,
``constraints/crossings.csv``, has one row per line below, with the clocks
and the launching net or endpoint cell that match it. The script's self-test
(check crossings-check) runs it on four small reports. Against the status
levels row, the ``estimator_acquired`` net leaves a flip-flop in one and must
pass, leaves a LUT in another and must fail with a problem line that names
the row, the net and the LUT, and leaves the LUT for an asynchronous reset
input in the third and must pass. In the fourth, a held count reaches the
counter bank through a LUT and must pass against its own row.

.. list-table:: Crossings and their routed bounds (worst of seeds 1 to 4 at commit b108629)
   :header-rows: 1
   :widths: 22 14 14 30 9 11

   * - Row
     - From
     - To
     - Method
     - Bound (ns)
     - Worst (ns, seed)
   * - Sample FIFO write pointer
     - capture
     - dsp
     - Gray pointer through two flops, changing every 25 ns
     - 12.50
     - 1.82 (1)
   * - Sample FIFO writer held
     - capture
     - dsp
     - Level through two flops
     - 12.50
     - 0.94 (1, 3)
   * - Sample FIFO writer hold on a dsp reset
     - dsp
     - capture
     - dsp reset through a reset synchronizer in capture
     - 8.33
     - 3.53 (1)
   * - DCO monitor toggle
     - dco_monitor
     - ctrl
     - Toggle through two flops
     - 20.00
     - 1.14 (2)
   * - Descriptor FIFO write pointer
     - dsp
     - eth_tx
     - Gray pointer through two flops, changing at most every 12.5 ns
     - 8.00
     - 1.17 (4)
   * - Descriptor FIFO read pointer
     - eth_tx
     - dsp
     - Gray pointer through two flops, changing once per datagram
     - 12.50
     - 1.19 (1)
   * - Descriptor flush request
     - eth_tx
     - dsp
     - Four-phase request level through two flops, after an eth_tx reset
     - 12.50
     - 0.97 (4)
   * - Descriptor flush acknowledge
     - dsp
     - eth_tx
     - Acknowledge level through two flops
     - 8.00
     - 1.41 (4)
   * - Buffer release
     - eth_tx
     - dsp
     - One toggle per link and half through two flops, edge detect
     - 12.50
     - 1.23 (3)
   * - ARP request record
     - eth_rx
     - eth_tx
     - Held bus with a toggle request through two flops
     - 8.00
     - 2.99 (1)
   * - ARP request echo
     - eth_tx
     - eth_rx
     - Echo toggle through two flops
     - 8.00
     - 1.19 (1, 4)
   * - Capture shadow
     - ctrl
     - capture
     - Held bus with a toggle request, repeated without pause
     - 8.33
     - 2.69 (1)
   * - Dsp shadow
     - ctrl
     - dsp
     - Held bus with a toggle request, repeated without pause
     - 12.50
     - 3.16 (2)
   * - Eth_tx shadow
     - ctrl
     - eth_tx
     - Held bus with a toggle request, repeated without pause
     - 8.00
     - 2.72 (4)
   * - Eth_rx shadow
     - ctrl
     - eth_rx
     - Held bus with a toggle request, repeated without pause
     - 8.00
     - 2.58 (2)
   * - Shadow acknowledge
     - capture, dsp, eth_tx, eth_rx
     - ctrl
     - Acknowledge toggle through two flops
     - 20.00
     - 2.12 (1)
   * - Status levels
     - dsp
     - ctrl
     - Lock and acquired levels through four flops, the FIFO window fault through two
     - 20.00
     - 2.38 (4)
   * - Deframer events
     - dsp
     - ctrl
     - Toggles through four flops
     - 20.00
     - 2.08 (1)
   * - Misalign and late requests
     - dsp
     - ctrl
     - Toggle request through four flops
     - 20.00
     - 1.74 (3)
   * - Misalign and late counts
     - dsp
     - ctrl
     - 8-bit counts on a held bus, matched at the counter bank's endpoint cells
     - 20.00
     - 7.85 (3)
   * - Misalign and late acknowledge
     - ctrl
     - dsp
     - Acknowledge toggle through two flops
     - 12.50
     - 1.73 (4)
   * - Eth_tx reset request
     - ctrl
     - eth_tx
     - Level through two flops
     - 8.00
     - 1.47 (3)
   * - Eth_tx quiet
     - eth_tx
     - ctrl
     - Level through two flops
     - 20.00
     - 0.92 (1, 3)
   * - PHY hold
     - ctrl
     - eth_tx
     - Level through two flops
     - 8.00
     - not routed yet
   * - Capture reset release
     - ctrl
     - capture
     - Release through the capture reset synchronizer
     - 8.33
     - 4.77 (4)
   * - Dsp reset release
     - ctrl
     - dsp
     - Release through the dsp reset synchronizer
     - 12.50
     - 4.92 (4)
   * - Eth_tx reset release
     - ctrl
     - eth_tx
     - Release through the eth_tx reset synchronizer
     - 8.00
     - 4.99 (1)
   * - Eth_rx reset release
     - ctrl
     - eth_rx
     - Release through the eth_rx reset synchronizer
     - 8.00
     - 4.61 (4)
   * - Snapshot arm
     - ctrl
     - dsp
     - Held bus (tap, start, immediate, arm id) with a toggle request through two flops, held at zero while dsp is in reset so that no arm is delivered twice
     - 12.50
     - 1.84 (4)
   * - Snapshot arm acknowledge
     - dsp
     - ctrl
     - Acknowledge toggle through two flops
     - 20.00
     - 1.27 (2)
   * - Snapshot report
     - dsp
     - ctrl
     - Held bus (arm id, capturing, done, flags, first index) with a toggle request through two flops, followed without being taken while dsp is in reset
     - 20.00
     - 1.88 (3)
   * - Snapshot report acknowledge
     - ctrl
     - dsp
     - Acknowledge toggle through two flops
     - 12.50
     - 1.38 (1)
   * - Dsp hold release
     - dsp
     - dsp
     - Synchronizer to the 29 legs, and each leg to its unit's reset inputs
     - 12.50
     - 7.74 (1)
   * - Dsp reset fan-out
     - dsp
     - dsp
     - Reset synchronizer output to every reset input
     - 12.50
     - 4.43 (2)
   * - Capture reset and hold fan-out
     - capture
     - capture
     - Reset and hold synchronizer outputs to every reset input
     - 8.33
     - 2.81 (1)
   * - Eth_tx reset and hold fan-out
     - eth_tx
     - eth_tx
     - Reset and hold synchronizer outputs to every reset input
     - 8.00
     - 3.92 (4), before the hold
   * - Eth_rx reset fan-out
     - eth_rx
     - eth_rx
     - Reset synchronizer output to every reset input
     - 8.00
     - 3.54 (2)
   * - Ctrl reset fan-out
     - ctrl
     - ctrl
     - Reset synchronizer output to every reset input
     - 20.00
     - 6.61 (3)

Worst figures are from run record *Clock loads, crossings and hard-block
placement of the grade 8 merged image*, which gives every seed. The closest row to its bound
is the eth_tx reset release, at 62 % of it.

Notes on the rows
-----------------

* Rows whose source and destination clock are the same bound the reset
  fan-outs inside a domain. Every endpoint in that clock of a net from a
  reset synchronizer must be routed within one period of the clock, and a
  net that leaves a global buffer fails the row, because the report gives a
  global line no routed delay.
* The dsp hold row is marked ``through`` register, so it also takes the nets
  of the registers that its synchronizer feeds on a data input. Those are the
  29 legs, whose net names the packer takes from the units' reset ports.
* The packer names a cell after whichever signal it met first, so most rows
  match the launching register's net. The held count bus into the counter
  bank, which passes an adder first, matches its endpoint cells.
* The report labels a net that two clocks launch with one of them only, so
  the row of the sample FIFO writer hold names both dsp and capture as its
  source.

Crossings without a routed figure
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - From, to
     - Method
   * - Deframer frame buffers
     - dsp, eth_tx
     - Dual-clock EBR, no fabric path. Ownership keeps the written and the
       read half apart.
   * - Snapshot memory
     - dsp, ctrl
     - Dual-clock EBR, no fabric path. dsp only writes and ctrl only reads,
       and the host reads the window after done.
   * - Sample FIFO and descriptor FIFO data words
     - capture, dsp and dsp, eth_tx
     - Distributed RAM, bounded by its pointer. A word is written at least
       one source cycle before its pointer changes, and the pointer needs
       two destination cycles to pass its synchronizer. The timer does not
       follow a distributed RAM from its write clock to its read data.
   * - Reset assertion
     - ctrl, every domain
     - Asynchronous and not timed. Its release is the synchronizer's own
       path, checked in the reset release rows.
   * - PLL_ADC lock, ``reset_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - none, ctrl
     - Two-flop synchronizers in ctrl. They have no launching clock, so the
       timer reports them as asynchronous and they carry no bound.
   * - ADC lanes, RGMII receive data
     - pins, capture and eth_rx
     - Source-synchronous with their own clocks, captured in the I/O
       registers.
   * - 90 degree TXC copy
     - eth_tx
     - From the same PLL as eth_tx, and it carries no data.
