Release checks
==============

The release checks are the full-size runs that CI leaves out. They run from one make target,
``make -f flow/release.mk release``, on a clean checkout with the installed tools. Each check is
also a target of its own, and each runs under ``flow/release/run_step.sh``, which gives it a time
limit, writes its log to ``build/release/<step>.log`` and writes ``build/release/<step>.status``
last. The summary in ``build/release/summary.md`` lists every step. A step without a status file
was never started or was killed, and it counts as failed, so a missing tool, a crash or a time-out
can never look like a pass. The release target exits non-zero unless every step passed.

======================= ============================================= ===========
Target                  What passing shows                            Time limit
======================= ============================================= ===========
``release-synth``       the current RTL synthesizes (``make synth``)  90 min
``release-netlist``     the netlist converts and builds in Verilator  60 min
``release-pnr-grade7``  timing, hold, crossings and the capture       250 min
                        budget are met on the committed seed and on
                        at least one of three others of grade 7, and
                        the bitstream packs
``release-pnr-grade8``  the same on grade 8                           250 min
``release-ports``       every port bit has one pin and one I/O        30 min
                        standard, and the pin plan suits the package
``release-smoke``       the netlist answers the same register         120 min
                        accesses as the RTL, with the same activity
``release-fourstate``   no control output is X or Z after its reset,  120 min
                        and a datagram from recorded RTL symbols
                        leaves the netlist equal to the RTL's
``release-coverage``    every RTL directory has 90 % line coverage    120 min
``release-rates``       a long run shows the stated rates             120 min
======================= ============================================= ===========

The steps after synthesis run side by side (``make -j 8``), because nextpnr and the simulators
use one core each. ``RELEASE_GRADES`` names the grades that are placed and routed, 7 and 8 by
default, each as a step of its own with its own summary (``pnr-grade7.md``, ``pnr-grade8.md``). In the release 1.0 run synthesis took 9 minutes, place and route 37 to 54 minutes of router1 per seed, and the whole target 83 minutes.

Place and route
---------------

``flow/release/pnr.sh`` runs ``make pnr-seeds`` for one grade on the committed seed of ``flow/seed.txt`` and
on seeds 2, 3 and 4 (``RELEASE_SEEDS`` changes them, and there must be four including the
committed one). The per-seed checks are the project's own: ``flow/check_timing.py`` for every
clock of ``constraints/clocks.csv`` and for hold, ``flow/check_crossings.py`` for the routed
delay of every listed crossing, and ``ecppack`` for the bitstream.
``flow/release/collect_pnr.py`` then collects the four results into one table.

- Place and route uses the netlist that ``release-synth`` has just built (``make -o``), so an RTL
  edit during the run does not start a second synthesis.
- A seed counts only if its log, timing summary, crossing summary, bitstream, routed configuration
  and pin check were all written by this run. Files left from an earlier run are treated as missing, and a summary without its
  closing line (``hold:`` or the crossing endpoint count) is taken as a crashed check.
- The release needs the committed seed and at least one other seed met, and all four reported.
- The step fails if ``flow/pnr.sh`` or the Makefile passes ``--timing-allow-fail``,
  ``--lpf-allow-unconstrained``, ``--ignore-loops`` or ``--ignore-rel-clk`` to nextpnr.
- ``flow/pnr.sh`` also runs ``flow/check_capture_budget.py`` on each seed into
  ``capture_budget.txt``, and a seed counts as met only if the budget holds there (closing line
  ``capture budget: 0 problems``).

Pins
----

``flow/release/check_ports.py`` reads the port list of ``fusilier_top`` from the gate-level
netlist, so it sees the ports that synthesis kept, and checks each bit against
``constraints/fusilier.lpf``. Each bit must have exactly one ``LOCATE`` and one ``IOBUF`` with an
``IO_TYPE``, no pin may be given twice, and the LPF may not name a port that the netlist lacks.
The step also runs ``tools/gen_pinout.py --check``, which checks the pin plan against the
package and the bank rules.

After place and route, ``flow/release/check_routed_pins.py`` reads each seed's ``nextpnr.log``
and ``fusilier.config``. Every port must be placed on the PIO of its pin in the Trellis
database, with the base type of its direction and I/O type, the 100 ohm termination where the
plan asks for it, and the plan's VCCIO in every bank that drives an output. The release
place-and-route step runs it on every seed that left a routed configuration in that run, and
``flow/release/collect_pnr.py`` counts a seed as met only if its check closes with ``0 problems``.
A seed without a routed image, or whose check did not finish, is not met, and the release rule
(the committed seed and one of the three others) decides the step, as it does for timing.

Gate-level netlist
------------------

The netlist is ``build/synth/fusilier.json`` written back as Verilog by yosys, with every cell kept
as an instance (``flow/release/build_netlist_sim.sh``). Verilator builds it with the Yosys ECP5
simulation cells (``common_sim.vh`` and ``ccu2c_sim.vh`` in ``/usr/local/share/yosys/ecp5``), the
models in ``tb/netlist`` and the I/O primitives of ``tb/sim_prims``, around the same harness as the
RTL. No yosys flatten is needed for Verilator, because it inlines the 106,917 cell instances itself
and folds each LUT's ``INIT`` into plain logic.

- The JSON carries empty boxes of every library cell, parameterized copies included. They are
  deleted so that the simulation models define the cells.
- The MDIO tristate is a yosys ``$_TBUF_`` gate, which no ECP5 model covers. It is mapped to a
  conditional assignment with the yosys gate library before the netlist is written.
- Verilator ignores the specify blocks of the cells and warns about each (``SPECIFYIGN``). The run
  has zero delay in both forms.
- ``cells_sim.v`` declares ``DP16KD`` as an empty box and has no ``MULT18X18D``. The models in
  ``tb/netlist`` fill the gap. The block RAM model covers the widths that synthesis uses (2, 4, 9,
  18 and the 36-bit pseudo dual port), the three write modes, the ``INITVAL`` contents and the
  output reset. The 2-bit mode holds the snapshot. The multiplier model covers the unregistered
  mode only. Either model stops the run on any other configuration.
- The EHXPLLL model in ``tb/sim_prims`` passes a clock to a task by reference, which Icarus 13
  rejects. ``tb/netlist/EHXPLLL.v`` is the same model in plain Verilog, with the same lock and
  loss figures, and every smoke and four-state run uses it. IDDRX1F, ODDRX1F and DELAYF come from
  ``tb/sim_prims``.

gcc compiles both models at ``-O1`` (``OPT_FAST``, ``OPT_SLOW`` and ``OPT_GLOBAL``). At
Verilator's default of ``-Os`` the RTL model took 7.9 minutes to compile against 45 s at ``-O1``,
for a run of 4.5 s against 4.1 s. For the netlist model the level matters less, because parsing
its 31 MB model header takes about 111 s of every compile. The largest evaluation file then
needs about 17 s of code generation at ``-O1``, 22 s at ``-O2`` and 7 s at ``-Os``. The netlist
build below was measured with three jobs on a host shared with other runs.

================================ ============ ===========
Stage                            Wall time    Peak memory
================================ ============ ===========
yosys write-back of the JSON     12 s
Verilator elaboration and C++    7.1 min      6.1 GB
gcc, three jobs at -O1           8.2 min
Netlist model in total           16.1 min     6.1 GB
Smoke run of the netlist, 270 us 36 s
================================ ============ ===========

The pin check reads its port list from a second form of the netlist, with the cell models
flattened in by yosys (``fusilier_flat.v``, written by ``release-netlist`` in about 1.5 minutes).
The four-state run builds its own cell-level netlist for Icarus (section Four-state run).

Power-on PHY reset
------------------

The MAC sends nothing while phy_reset_n is low, and the count of 2^20 ctrl cycles (21 ms) that
holds it low after reset_n outlasts every gate-level run. The smoke runs, the four-state runs and
the RTL symbol record therefore end the count 10 us after reset_n, ahead of the ARP request at
20 us, by forcing its terminal bit high (``+phy_release_us=10``). The harness prints the time of
the force (10,200 ns, since reset_n rises at 200 ns).

- In the netlist the forced net is the Q output of the count's terminal flip-flop. Yosys names
  the flip-flop ``u_host.mdio.phy_reset_count_TRELLIS_FF_Q`` and its Q net
  ``u_host.mdio.phy_reset_count_TRELLIS_FF_Q_DI_LUT4_Z_D[0]``. ``u_host.mdio.phy_reset_count[20]``
  is only assigned from that net, so a force on it would reach none of the flop's loads.
- ``flow/release/phy_reset_net.py`` starts from the name of the count bit, follows the plain
  assignments of the written netlist to the one TRELLIS_FF output that drives them, and writes
  ``phy_reset_net.vh``, which defines ``PHY_RESET_DONE`` for the harness. It runs on the netlist of
  the smoke test and on the split netlist of the four-state run. A netlist without that net, or
  with more than one flop on it, stops the build with a message, because its runs would see no
  frame.
- The RTL builds take ``dut.u_host.mdio.phy_reset_count[20]`` from the same script, so both sides
  of every comparison force the same bit at the same time. A harness built without the define
  fails at time zero.
- The force is held until reset_n falls, because a released net takes the value of its own
  flip-flop again. In this netlist the flop's input is its Q or the carry, so it takes the forced
  1 one ctrl cycle later, but that depends on how yosys maps the count. After a fall of reset_n
  the count starts again from zero and the harness forces the bit again 10 us after the next
  rise. No gate-level run lowers reset_n a second time.

A copy of the JSON with the count renamed (``phy_reset_count`` to ``phy_reset_tally``) stops
``build_netlist_sim.sh`` after the yosys write-back with this message::

  phy_reset_net: u_host.mdio.phy_reset_count[20] is not a net of build/nonet/fusilier_cells.v, so the power-on PHY reset cannot be shortened and the MAC would stay held for the whole run
  problem: the PHY reset count net was not found in the netlist

The layout of a 36-bit word in the block RAM array (two 18-bit ``INITVAL`` words, low half first)
follows the yosys memory mapping. The remodulator pulse ROMs depend on it. The smoke test now
tracks link 0, so its remodulators run in the netlist, but their output only enters the residuals
of links 1 to 3, which no compared record reads after the link is tracked. The pulse ROMs are
therefore still not checked in gates.

Netlist smoke test
------------------

``tb/netlist/netlist_smoke_tb.sv`` drives only the board pins: the 50 MHz oscillator, RESET_N, the
SPI bus as a mode 0 master at 8 MHz, the PHY receive clock with an idle link, and the ADC lanes at
240 Mb/s with the DCO edge in the middle of each bit. The smoke run drives one link with data
(``tests/cases/release_link.txt``: link 0 at 20 dB Es/N0, 6 kHz Doppler, frames of 2 slots), whose
composite the model's channel writes at run time and ``flow/release/composite_hex.py`` turns into
254,496 ADC words. Without ``+adc`` the harness loops over the 256 words of
``tests/cases/release_adc.hex``, written by ``flow/release/make_adc_stimulus.py`` (four QPSK
carriers at 0, -6, -12 and -18 dB with noise, about a quarter of full scale), which the four-state
run uses. The SPI edges are
offset from the oscillator grid by 1.3 ns to avoid simultaneous edges, which two simulators can
order differently.

=========== ========================= =================================================
Time        Access                    Expected
=========== ========================= =================================================
3 us        read ID                   0x46534943
            write and read SCRATCH    0xA5C30F96, then 0x5A3CF069
            read VERSION              0x00010000
            write SLOTS_PER_FRAME     read back
            write INT_MASK            read back (only the implemented bits)
            write FRONTEND_CONTROL    DC removal off
            read IP_SOURCE            0xC0A8010A
            read RESET_STATUS         capture and dsp still held, DCO running
20 us       ARP request on RGMII RX   one ARP reply with a correct FCS
about       MDIO read of PHY 1        MDIO_STATUS 0x0000796D, not busy
110 us      register 1
about       read RESET_STATUS         sequencer running, capture and dsp released
160 us
            read LOCK_STATUS,         as in the RTL
            CLOCK_LOSSES,
            FIFO_WINDOW_FAULTS,
            INT_STATUS
            read SCRATCH              0x5A3CF069 kept
210 us      arm tap 0 (composite),    capturing, no flag set, first_index as in the RTL
            read SNAPSHOT_STATUS
            read SNAPSHOT_WINDOW      eight consecutive ADC samples of the stimulus
            words 0 to 7
265 us      arm tap 1 (stage 1        capturing, no flag set, first_index as in the RTL
            residual of link 0),
            read SNAPSHOT_STATUS
            read SNAPSHOT_WINDOW      eight consecutive ADC samples of the stimulus
            words 0 to 7
5.0 ms      two datagrams of link 0   preamble, FCS, UDP length correct, payload
                                      equal to the model's
            read LOCK_STATUS,         a pass-3 demodulator locked
            FRAMES_OK of every link,
            CRC_ERRORS of link 0
=========== ========================= =================================================

The reads at about 160 us wait for the 100 us steady-DCO time of the clock monitor, after which the reset
sequencer releases PLL_ADC, capture and dsp. Both captures are armed with immediate set and read
2 us later, while they run, because a full capture takes 204.8 us. The composite words pass the
capture lanes, the sample FIFO, the correction multipliers and the 2-bit snapshot EBRs. No link is
tracked this early, so the stage 1 residual is the composite delayed by D1 through the 9-bit EBRs
of the subtractor delay line. The window words are read in one burst transfer, and
``+snapshot_words`` sets their number. The smoke run reads 8. Without the option the snapshot part
is skipped, so the four-state and rate runs are unchanged.

Link 0 is acquired about 4.3 ms after dsp starts, as the specification's acquisition time gives,
and the first datagram leaves at 5.01 ms. The harness decodes every frame at the RGMII pins and
prints it whole, 32 bytes to a ``RGMII`` record, after a ``FRAME`` record with its start time,
length and ethertype. Its PHY model answers MDIO reads at every address whatever PHY_RESET_N
is. The run length was chosen from the speed of
the netlist model, measured on the release 1.0 harness: 50 us after the release of capture took
12 s and 1,050 us took 179 s, so the netlist runs at about 0.17 s per microsecond once dsp runs.

``flow/release/smoke.sh`` runs the netlist model and builds and runs the RTL in Verilator with the
same harness and options, side by side. ``flow/release/compare_smoke.py`` requires a passing result
line from both and compares every read, write, frame and activity record (LEDs, IRQ_N, TX_CTL and
TXD levels, edge counts of TX_CTL and IRQ_N, TXC running) in order. It also requires a UDP
datagram, an ARP reply and an MDIO_STATUS read in both runs, and the UDP payload of every datagram
must equal one of the datagrams that the model's receiver gives for the same case (the headers
differ, because the top-level case sets other addresses and ports). Edges are counted from the release
of RESET_N. Before it the RTL registers start at zero and the netlist flip-flops at their
configuration values, and Verilator reports the time-zero updates as edges (irq_n had 2 in the RTL
and 1 in the netlist when they were counted from time zero).

``make -f flow/release.mk release-smoke-evidence`` is the self-test of the comparison. It inverts
the ``INIT`` of the LUT that feeds bit 0 of the snapshot sample index in a copy of the JSON
(``flow/release/plant_lut.py``), builds a second netlist model from it and fails unless the
comparison with the RTL transcript of the last smoke run reports a differing record. It is not part
of the release target, because it builds the model again.

On the RTL of commit 0e35b35 ``release-netlist`` passed in 909 s and ``release-smoke`` in 43 s,
with all 42 records equal. The planted netlist
passed its own harness and failed the comparison on the two SNAPSHOT_STATUS reads, whose
first_index was 0x09D7 and 0x080C against 0x09D6 and 0x080D.

With traffic, on the synthesis of commit 040f7b6, the step passed in 830 s with all 77 records
equal, among them the ARP reply, two datagrams of 290 bytes from the first preamble byte (frame
counts 86 and 87, both payloads equal to the model's) and the MDIO read. LOCK_STATUS read
0x00010007 (link 0 acquired and locked in every pass) and FRAMES_OK of link 0 read 2.

On the merged tree with the RGMII receive DELAYF cells the ARP request was first lost in both
runs, because the harness drove RXD and RX_CTL against an RXC with no clock tree, and both runs
reported ``RESULT FAIL``. With RXC delayed by the receive budget's assumed 2.5 ns tree, as in
the top-level testbench, the step passed on the synthesis of commit 8d21302 with all 77 records
equal, the ARP reply and both datagrams included (netlist model 860 s, RTL build 46 s, RTL run
125 s, netlist run 921 s, harness of commit 9b53c48).
The planted-LUT self-test (``release-smoke-evidence``) then ran on the same synthesis with the
traffic records and passed in 2,314 s: the netlist with the inverted LUT differed from the RTL in
2 of 77 records, both SNAPSHOT_STATUS reads (0x11960002 against 0x11970002 and 0x0fce0002 against
0x0fcf0002).

=================================== ============
Stage                               Wall time
=================================== ============
Netlist model (release-netlist)     1,339 s
RTL model build                     45 s
RTL run to 5,164 us                 121 s
Netlist run to 5,164 us             828 s
=================================== ============

On the synthesis of 040f7b6 the planted-LUT self-test was not run with the traffic records. Its
run on the merged tree is given above.

Four-state run
--------------

The four-state run simulates the gate-level netlist in Icarus at cell level. Yosys writes
``build/synth/fusilier.json`` back as Verilog with every cell kept as an instance and every
internal net split into single bits, and the cells get the four-state models below instead of
the Yosys ECP5 models. The netlist (106,917 cells) then builds in
about a minute, where the build of the flattened form above was stopped unfinished after 56
minutes. The split is needed because Icarus slows down sharply on a vector net with thousands of
taps.

Every model is written from the cell behaviour with pessimistic X propagation: an unknown select
or input gives X wherever it can change the result, and a known result is kept where it cannot.

=================== ============================== =============================================
Cell                Model                          Unknown inputs
=================== ============================== =============================================
LUT4, CCU2C         ``cells_fourstate.v``          mux trees of conditional operators, so an X
                                                   input that matters gives X
TRELLIS_FF          ``cells_fourstate.v``          an unknown enable, reset or clock level
                                                   merges the old and new state
TRELLIS_DPR16X4     ``cells_fourstate.v``          an unknown read address merges the words, an
                                                   unknown write merges every word it can reach
DP16KD              ``tb/fourstate/DP16KD.v``      an unknown CE, WE or RST gives an unknown
                                                   output, and a write that may happen writes X
                                                   (the whole array if the address is unknown)
MULT18X18D          ``tb/netlist/MULT18X18D.v``    any unknown operand bit gives an unknown
                                                   product
IDDRX1F, ODDRX1F    ``cells_fourstate.v``          an unknown reset merges the registers with 0
``$_TBUF_`` (MDIO)  ``cells_fourstate.v``          an unknown enable gives X on the pin
EHXPLLL, DELAYF     as for the smoke test          not four-state models
=================== ============================== =============================================

The block RAM model keeps the array layout of the smoke test's model and adds the 1 and 2-bit
widths, which the snapshot uses (2 bits on both ports). Those two widths are only consistent
with themselves, so the model stops the run if one meets another width. Every flip-flop starts
at its ``REGSET`` value and every RAM at its ``INITVAL``, as after configuration.

The stimulus is the smoke test harness with ``+run_us=130 +arp_us=20 +mdio=1 +phy_release_us=10``, so the run ends
at 204.7 us. An ARP request at 20 us brings a 72-byte reply frame onto RGMII_TXD and RGMII_TX_CTL,
and a PHY register is read over MDIO after the configuration accesses. It covers reset, the release of ctrl, eth_rx and eth_tx, the identification read, SCRATCH writes and
read-backs and the configuration accesses of the smoke test table. The release of capture and dsp
follows after the clock monitor's 100 us, and the reads at 130 us run on a live datapath.
``tb/fourstate/fourstate_monitor.sv`` is built beside the harness as a second top module and
checks each output on both edges of its own domain's clock once that domain's reset has ended:

- on ``clk_ctrl`` after ``rst_ctrl``: IRQ_N, LED, MDC, the MDIO output enable, MDIO while it is
  driven, PHY_RESET_N, and SPI_MISO while CS_N is low
- on ``clk_eth_tx`` after ``rst_eth_tx``: RGMII_TXC, RGMII_TX_CTL and RGMII_TXD

The harness keeps its own check on the oscillator edges. The step passes only if the harness
ends with ``RESULT PASS``, no line starts with ``FAIL``, the monitor checked edges in both
domains and saw no unknown sample, and all five domain resets ended.

Two self-tests go with the main run:

- Cell models. ``tb/fourstate/cells_compare_tb.v`` drives every modelled cell type with 2,000
  steps of known values, built once with the four-state models and once with the Yosys ECP5
  models and the smoke test's block RAM model. It covers every flip-flop, carry and distributed
  RAM setting in the netlist and the block RAM widths 4 (with asynchronous reset), 9, 18 and 36.
  The 4,000 output lines must be equal, and a set of unknown-input cases must give the expected
  X or known value. A copy of the models with the
  CCU2C carry select swapped gave 965 differing lines, and one whose flip-flop ignores its
  enable gave 1,384.
- Forced X. The same build runs with ``+short=1 +force_x=1``. The harness forces IRQ_N to X from
  15 to 16 us and the monitor forces RGMII_TX_CTL from 20 to 21 us. The monitor also forces
  SPI_MOSI to X from 16 to 17 us, in the data of the SCRATCH write, so the read-back carries X
  out on SPI_MISO through the SPI slave and the register file. The run must report all three and
  end with ``RESULT FAIL``.

With the ARP reply and the MDIO read, on the synthesis of commit 040f7b6, the step passed in
1,542 s on a loaded host. The main run took 1,417 s for 204.7 us. The ARP reply left at 20.736 us
with a correct FCS, MDIO_STATUS read 0x0000796D, and the monitor checked 20,435 edges on
``clk_ctrl`` and 51,004 on ``clk_eth_tx``, 144 of them with TX_CTL high, with no unknown sample.

On the merged tree (synthesis of 8d21302) the run first failed: RGMII_TXD and RGMII_TX_CTL were
unknown from 0.806 us and no ARP reply came, because the DELAYF model woke only on a change of its
input, so the RGMII receive lines, held low from time zero, left its output unknown. With LOADN
in the model's event list (commit 89daa1a) the step passed in 2,027 s: 20,435 ctrl and 51,004
eth_tx edges, 144 with TX_CTL high, no unknown sample.

The earlier step at commit 1752f4d, on the synthesis of commit 0e35b35, passed in 1,225 s:

=================================== ==================================================
Item                                Result
=================================== ==================================================
Netlist conversion                  14 s, 145.6 MB of Verilog
Icarus build                        40 to 52 s, 5.25 GB peak
Forced-X run (27 us)                IRQ_N, RGMII_TX_CTL and SPI_MISO reported, SCRATCH
                                    read as ``a5Xxxf96``, ``RESULT FAIL``
Main run                            180 us in 1,123 s, 2.4 GB, ``RESULT PASS``
Reset releases                      ctrl 0.350 us, eth_rx 0.380 us, eth_tx 0.682 us,
                                    capture 101.002 us, dsp 106.144 us
Edges checked                       17,970 on ``clk_ctrl``, 44,842 on ``clk_eth_tx``,
                                    no unknown sample
=================================== ==================================================

No link is acquired in the main run, so it sends no UDP datagram, and a datagram from the ADC pins
is out of reach in Icarus. It needs about 5 ms of simulated time. We profiled the run with ``perf``
over its first 480 s. Loading the 145 MB netlist takes about 45 s, the first 100 us run at about
0.6 s per microsecond, and from the start of PLL_ADC at 100 us the rate drops to about 20 s per
microsecond, before dsp leaves reset at 106 us. The top symbols were ``of_LOAD_VEC4`` (18.6 %),
``__dynamic_cast`` (16.3 %), ``vvp_net_t::send_vec4`` (16.2 %) and ``vthread_run`` (5.3 %). The
cost is therefore the flip-flop processes that every edge of the 80 MHz dsp clock wakes, reading
their inputs, and not data activity, because it appears while dsp is still held in reset. At that
rate 5 ms would take more than a day. No acquisition shortcut was used, because none exists
without an RTL change. The models have no delays, so the run says nothing about glitches. Because
every register starts at its configuration value, an X can only come from a pin, a model or a real
conflict in the logic. A start with every register at X is not meaningful, because ctrl's power-on
count starts from its configuration value by design, so every domain reset would stay X.

Datagram run
~~~~~~~~~~~~

To see the deframers, the descriptor path and the MAC transmitter in four states, the datagram run
starts the link layer from symbols that the RTL produced. The RTL is built in Verilator with the
smoke harness and the define ``SYMBOL_RECORD``, and runs the smoke test's link case
(``tests/cases/release_link.txt``) with the smoke test's options, but only to its first datagram. On every
falling dsp edge after the dsp reset, the harness writes the link layer's ``symbols`` input, the
``symbol_stream_t`` of all four links (132 bits). ``flow/release/symbol_record.py window`` takes
from that record the frame that the first datagram carries, from 2 us before its first pilot block
to 2 us after the datagram has left, and writes it to ``build/release/fourstate/symbols.hex``.
``tb/fourstate/symbol_replay.sv``, a third top module of the Icarus build, loads the window and
drives one record per falling dsp edge onto the netlist, starting 320 dsp cycles after the dsp
reset ends. SLOTS_PER_FRAME needs no force, because the harness writes it (2) in both runs.

- ``symbol_record.py nets`` finds the nets to force in the split netlist. Starting from every
  ``u_link_layer.symbols`` net, it follows the LUT and carry cells to the registers and RAMs
  they reach, because Yosys names many deframer LUTs after nets of the demodulators. Bits 0 to 2
  and 12 to 32 of each link's 33 (locked, hard_q, hard_i, frame_slot, tag and strobe) reach a
  register of that link's deframer, and the pilot and soft bits reach none. The 96 nets are
  forced. The step fails if one of them is missing or does not reach its deframer, or if a link
  layer register depends on a bit that is not forced.
- The forced nets are the Q outputs of the output registers of the pass-3 demodulators, so the
  demodulators' outputs are overridden, and so is what their own logic reads back from those
  registers (the same nets also feed registers in ``u_core.g_link[0..3].g_pass[3]``). Everything
  ahead of the link layer still runs, but none of its symbols reach a deframer.
- A pass-3 demodulator sends no record before it locks, so the RTL record holds no symbol on any
  link before the window, and the deframers meet the window in the state they had in the RTL.
  The generator checks this and fails if a symbol comes earlier.
- The ADC lanes repeat one zero word, which keeps the capture aligned on FCO. This does not make
  the run faster. From 112 to 140 us, with dsp running, the zero word and the four-carrier
  stimulus both ran at 12.6 to 12.7 s per simulated microsecond.
- Icarus evaluates the right-hand side of a procedural force only when the force is executed (its
  build prints one "sorry" line per forced net), so the replay forces all 96 nets again with every
  record.
- After the window the last record stays on the nets with its strobes cleared. Once no frame is on
  the wire, the replay ends the run through the harness's own result task, so the late register
  reads of the main run are not repeated.

The run passes only with ``RESULT PASS``, no ``FAIL`` line, the end of the replay, a monitor
summary with zero unknown samples and a nonzero count of eth_tx edges with TX_CTL high, and a
``FRAME`` record with ethertype 0800 and TX_ER 0. The datagram must also equal the RTL's first
datagram byte for byte, from the first preamble byte through the FCS (``symbol_record.py
compare``), so a datagram that differs in any byte or in length, or that is missing, fails the
step. The harness checks the preamble, FCS, IPv4 protocol and UDP length of every frame as before.

Two self-tests belong to the datagram run:

- Unknown symbol. A second run of the same window has bit 2 (hard_i of link 0) set to X in the
  record of the first symbol of payload byte 9. It must report ``FAIL rgmii_txd`` and end with
  ``RESULT FAIL``. Note that the X also reaches RGMII_TX_CTL from the first preamble byte, and
  IRQ_N and LED in ctrl. Every payload bit enters the CRC, and an unknown CRC leaves both
  ``frame_ok`` and ``crc_error`` X, so the frame completion that the descriptor path sees (their
  OR) is X as well, although in two states it is known, and both events cross to the counters and
  the interrupt.
- Comparison. Every step also runs the comparison on a copy of the datagram log with byte 64 (in
  the payload) set to 0xFF, which must be rejected.

The generator was seen to fail once on a netlist copy with ``u_link_layer.symbols[45]`` renamed
(``u_link_layer.symbols[45] (link 1 bit 12) is not in the netlist``) and on a record cut off before
the datagram's frame ended (``no frame of link 0 ends before the datagram``). The replay stops at
time zero with a ``FAIL`` line when its record file is missing or shorter than the count it is given.

On the netlist of the current RTL the step passed in 2,096 s, with up to three Icarus runs side by
side on a loaded host. The parts and their wall times:

=================================== ==================================================
Part                                Result
=================================== ==================================================
RTL record in Verilator             build 50 s and run 158 s, beside the Icarus build
                                    (47 s) and the forced-X run
Window                              8,703 dsp cycles (108.8 us) from 4,905.509 us of the
                                    RTL run, the frame of link 0 at records 160 to 8,344
                                    (tags 45,056 to 46,079)
RTL datagram                        frame 1 at 5,009,984 ns, 290 bytes, 167 ns after the
                                    frame's last data symbol
Replay in the netlist               110.139 to 218.944 us, dsp released at 106.144 us
Datagram on the pins                ``FRAME 0 at 214624 ns, 290 bytes, ethertype 0800,
                                    TX_ER 0``, equal to the RTL's, FCS ``dd79b6b3``
Monitor                             21,959 ctrl and 54,815 eth_tx edges, 580 of them with
                                    TX_CTL high, 0 unknown samples, ``RESULT PASS`` at
                                    219.9 us
Datagram run                        1,848 s
Unknown-symbol self-test            ``FAIL rgmii_txd is xxxx at 214.614 us``,
                                    ``RESULT FAIL``, 3,722 unknown samples, 1,824 s
Forced-X run, main run              61 s and 1,650 s, results as above
=================================== ==================================================

The datagram run does not show the receiver core in four states. Its symbols are overridden at the
link layer and the record comes from the RTL, so an X that the netlist's demodulators would produce
is not seen. A difference between the RTL and the netlist ahead of the link layer is left to the
smoke test.

Only one datagram of one link is sent, through one half of its frame buffer. The four-state run
keeps a block RAM model of its own beside the smoke test's, largely the same text.

Line coverage
-------------

``flow/release/coverage.sh`` runs the ``coverage`` target of the top-level testbench in ``tb/top``
and of every unit testbench in ``tb/unit``, merges every coverage file that the runs wrote with
``verilator_coverage`` and reports each RTL folder with ``flow/release/coverage_report.py``. The
figures count source lines, a line being hit when any instance in any run executed it. The tables
that ``make -C tb/top coverage`` prints count coverage points instead, so a line with a branch
counts more than once there, and their figures are lower.

- A folder passes with at least 90 % of its recorded lines hit and every module file measured.
  Sub-folders belong to their folder, and a file is told from a package by its content.
- A package without coverage points is listed but not counted. So is a module made only of
  instances and plain assigns, because Verilator puts line points only on procedural blocks and
  conditional operators (``eth_mac_rx``, ``eth_mac_tx``, ``link_layer`` and ``rgmii_tx``).
- A testbench folder without a ``coverage`` target fails the step. The target is looked up in the
  rule database that ``make -pq`` prints, because a dry run (``make -n``) still runs every recipe
  line that calls ``$(MAKE)``.
- Each unit run is held to the known misses of its CI check (``<unit>-unit``) by
  ``flow/expect_misses.py``. A listed miss passes, and any other failing check fails the step.
  The data of a failing run is merged all the same.
- The top-level target also writes ``all.dat``, a merge with whatever unit files were on disk
  before the step, and the step leaves that file out.

The top-level target runs every CI target of ``tb/top`` and ``four_links`` and ``pilot_only``
on the coverage build, about 40 minutes on three cores. The unit runs take a few minutes together.

Front-end unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/frontend`` drives the lane pins of ``adc_capture``, ``sample_fifo`` and
``iq_correction`` with the DCO edge in the middle of every bit. Sample n carries the codes
1237 n + 5 and 2731 n + 99 (mod 4096), so every FIFO code names its sample and I and Q must pair.
dsp runs at two thirds of the DCO. The correction output is compared bit for bit with the
arithmetic of the front-end specification, DC accumulators included, and settings change only
while dsp is in reset. The CI check ``frontend-unit`` takes under a minute with its build.

======================================================= ===========================================
Case                                                    Expected
======================================================= ===========================================
normal capture                                          level 8 or 9, codes in order, index 0 first,
                                                        strobe on every second cycle
IQ balance and gain, then gain 0xFFFF                   bit-exact, saturated at both limits
DC removal                                              bit-exact for about 4,000 samples
deskew after a capture reset, then moves both ways      every ``DELAYF`` at its setting, alignment
                                                        kept
one bad FCO word, then two in a row                     alignment kept
one-bit slip of the lanes                               alignment lost, window fault held until a
                                                        restart, words on the other DCO edge after
                                                        it, no shifted sample passed on
one bad FCO word in five                                verification never completes
capture reset alone                                     zero fills, index within one sample of the
                                                        ADC, no fault
dsp reset alone                                         restart without a fault
16 DCO gaps from 600 ns, in steps of 1.5625 ns          window fault 250 to 275 ns into every gap
                                                        (253 to 264 ns measured)
======================================================= ===========================================

Every case passes. The capture of release 1.0 stayed locked for the three missed FCO words that
declare a slip and wrote them, so three samples with shifted bits reached the correction, and it
failed the slip case. The level-window fault came 254 ns into the gap, where the front-end section
gave 350 to 375 ns. The section was wrong, because it took the four reads of the level filter as
200 ns where they take 100 ns at the sample rate. A copy of the correction with the output
rounding constant at 2,047 fails 95 comparisons, and a copy of the capture that gives up lock
after two missed words fails the two-word case.

The capture clock reaches the testbench's IDDRX1F cells through the DCO delay and clock buffer of
the ``clocks`` block. For the DCO delay cases we add a clock tree 3.675 ns later than the data path,
lane skews of 0 to 0.347 ns that are no multiple of a step, and a 0.45 ns eye on each side of the bit
centre, outside which a changing line holds either value at random.

=================================================== ==============================================
Case                                                Expected
=================================================== ==============================================
every lane at 127 steps, DESKEW_CLOCK 0             capture off centre (574 of 607 samples
                                                    unpaired)
DESKEW_CLOCK 40, each lane at 40 less its skew      clean words in the FCO bit order, delay at 40
move to 44 steps while capturing                    every word clean, no slip
move from 44 to 127 steps with clean edges          a slip, no shifted sample passed on
capture reset at 127 steps                          DCO delay kept at 127, alignment again
=================================================== ==============================================

The move across the bit edge fails. Lanes whose sampling point sits a few picoseconds later
cross the edge one step before the FCO lane, and 4 shifted samples are written before three FCO
words are missed. ``make -C tb/unit/frontend evidence`` runs the testbench with clean edges, with
the DCO delay held at zero and with a move of 40 steps, and each must fail its check.

Lines excluded
~~~~~~~~~~~~~~

Only functions that size parameters and localparams are excluded, with
``verilator coverage_off``. No simulation runs them, because they are evaluated when the design is
elaborated. Verilator still gives their bodies line points, which can never be hit.

================================ ===================================================================
File                             Functions
================================ ===================================================================
``rtl/remod/remodulator.sv``     ``every_second`` (pilot tables), ``tap_lowest``, ``tap_highest``,
                                 ``signed_bits``, ``rows_bits``, ``product_bits`` (tap widths),
                                 ``group_tap``, ``segment_bits``, ``segment_offset``,
                                 ``segment_junctions`` (product chains), ``pair_width``,
                                 ``segment_tap``, ``pair_offset``, ``pair_junctions`` (pair chain)
================================ ===================================================================

Two groups of function lines stay counted and unhit, because their results do reach the
datapath: ``wave_value`` of the remodulator fills the sine table in an initial block, and
``first_operand`` and ``second_operand`` of ``remod_fused_adder`` select each bit of the plain
adder form. Verilator folds both with constant arguments, and the bit-exact comparisons with the
model check their results.

Results
~~~~~~~

We ran ``make -f flow/release.mk release-coverage`` at commit 18294ff, in 2,629 s on three cores.
Every folder passes. Every top-level run and every unit run passed, the front-end run with its
two listed misses. Before this round the step measured only the four DSP folders, and the
remodulator was at 78.5 % (run record *Line coverage per RTL folder*).

==================== ========== ======= ========
Folder               Lines hit  Lines   Coverage
==================== ========== ======= ========
``rtl/common``       37         37      100.0 %
``rtl/deframer``     204        205     99.5 %
``rtl/demod``        435        437     99.5 %
``rtl/estimator``    535        550     97.3 %
``rtl/frontend``     170        172     98.8 %
``rtl/host``         704        712     98.9 %
``rtl/mac``          328        342     95.9 %
``rtl/remod``        248        260     95.4 %
``rtl/subtractor``   98         98      100.0 %
``rtl/top``          31         31      100.0 %
==================== ========== ======= ========

Self-test
~~~~~~~~~

``flow/release/selftest_coverage_report.sh`` (CI check ``coverage-report``) runs a copy of the
report on a folder with one module measured at 100 %, a module in a file named like a package, a
module in a sub-folder, a package and a module of instances. The report must fail the folder for
the two unmeasured modules, and pass it at 92.3 % once they are measured. The report before this
round passed the first case.

Rates
-----

The rate run is the specification's pilot-only scenario (``tests/cases/pilot_only.txt``, 48 frames
of 12 slots, links at 0, -6, -12 and -18 dB, 16 dB Es/N0) on the whole RTL, driven at the pins by
the top-level testbench as in ``make -C tb/top pilot_only``. The model's channel writes the
composite as ADC lane bits, and the testbench sends them on the four data lanes and the frame lane
as LVDS DDR bits at 240 Mb/s, with the DCO edge in the middle of each bit. The DCO period
starts 50 ppm long and drifts by 2 ppm per ms. ``flow/release/rates.sh`` runs ``make -C tb/top rates``, which is
this run with ``+rates``, and ``flow/release/check_rates.py`` compares the printed figures with the
stated ones.

The rate monitor (``tb/top/tb_rates.svh``) opens its window one frame after the pass-3
demodulators of all four links report lock at the same time, or when PHY_RESET_N rises if that is
later, and closes it when the driver sends the last composite sample. The MAC sends nothing while
the PHY is held in reset. Inside the window it counts:

- DCO words sent on the lanes, sample strobes of the front end (``sample_strobe`` on capture) and
  corrected composite samples (``composite.strobe`` on dsp),
- symbol records of every demodulator, and those that carry the lock flag,
- datagrams whose first preamble byte leaves on TX_CTL inside the window, sorted by the receiver
  header's link byte, with their UDP destination port, length on the wire and payload length.

The datagram rate of a link is taken from the spacing of its first and last datagram in the
window, because a count over a window of about 14 frames is only good to one datagram. The payload
rate is that rate times the payload length. Every other check of the testbench still applies, so
each datagram must also equal the model's byte for byte and meet the latency limits.

=================================== ============================= ==========
Quantity                            Stated                        Rule
=================================== ============================= ==========
DCO words, front-end samples,       40 Msps                       +/- 0.1 %
composite samples
Symbol records, every link and pass 10 Msym/s                     +/- 0.1 %
Pass-3 records with lock            100 %                         exact
Window                              8 frames (4,915.2 us)         at least
Datagrams of each link in window    8                             at least
Frames missing between them         0                             exact
UDP destination port                ``base_port`` + link          every one
Datagram on the wire, with gap      1,502 byte times              every one
Payload per datagram                1,428 bytes                   every one
Datagrams per link                  1,627.6 per s (one per frame) +/- 1 %
Payload per link                    18.59 Mb/s                    +/- 1 %
Datagrams, four links               6,510.4 per s                 +/- 1 %
Payload, four links                 74.38 Mb/s, under 80 Mb/s     +/- 1 %
=================================== ============================= ==========

The 0.1 % on the sample and symbol rates leaves room for the DCO offset of the testbench. A single
lost or repeated sample is caught by the testbench's own checks of the FIFO codes and the composite
index. The 1 % on the datagram rates covers the queue on the shared port, at most 36.7 us on one
datagram against a span of at least seven frames.

- The lock shares of passes 1 and 2 are printed but not judged, because the weaker links cannot
  lock on the composite (pass-1 SINRs of -6.3 to -19.2 dB).
- The checker fails on a missing figure, on a ``RATE`` line that it cannot parse or that repeats a
  figure, on a missing testbench result line and on any failed testbench check.
- Pilot-only datagrams carry status 0x03 (CRC error and header mismatch), because every data bit
  of a frame is zero before scrambling, so FRAMES_OK stays at zero. The check counts them like any
  other datagram.

The step takes about 23 minutes on a loaded machine: 8 to 9 minutes for the simulation build with
three compile jobs, half a minute for the model's channel and receiver, and 13 to 14 minutes for the
simulation of the 29.5 ms scenario.

Self-tests
----------

Each checker was run once on a bad input and seen to fail:

- ``check_ports.py`` on a copy of the LPF with the IOBUF of IRQ_N removed and MDC moved onto the
  pin of MDIO reports both (2 problems, exit 1).
- ``check_routed_pins.py`` on a copy of seed 1 of commit b108629 with MDC placed on PIO D, the
  termination of ADC_DATA[0] removed and SPI_MISO set to LVCMOS25 in one of its tiles reports all
  three (3 problems, exit 1). The four unaltered seeds pass with 32 ports each.
- ``compare_smoke.py`` on a netlist transcript with one SCRATCH read changed reports the two
  differing records, and on a transcript without its result line reports the unfinished run.
  On the netlist transcript of the traffic run with two bytes of the first datagram set to 0xFF
  it reports the differing ``RGMII`` record and a UDP payload that is none of the model's (exit 1).
- ``collect_pnr.py`` with no place and route output reports all four seeds as not run, and it
  treats a crossing summary without its closing line as a crashed check. CI runs
  ``flow/release/selftest_collect_pnr.py`` as the check ``release-pnr-check``, which builds four
  seed folders for each case of ``tests/cases/release_pnr/cases.txt`` from the clean seed files
  beside it, runs the summary on them and compares its exit status, table cells and verdict line
  with the case.
- ``coverage_report.py`` fails every RTL directory that no testbench measures.
- ``check_rates.py --self-test`` reads ``tests/cases/rates_bad.log``, a rate log with one line
  malformed, one figure left out, one symbol rate 2 % low and one failed testbench check, and must
  report all four. It must pass ``tests/cases/rates_good.log``, the figures of a full run. CI runs
  it as the check ``release-rates-check``, and the release step runs it before the simulation.

The summary's cases cover each of the seven files of the committed seed older than the start
file, a ``problem:`` line and a missing closing line in each of its four check summaries, the last
``nextpnr exit`` line, a seed without a routed image (the committed seed, one other and three
others), the committed seed read from the seed file, seed lists of three, of four without the
committed seed, of four with one repeated and of five, and a pin, capture-budget or hold closing
line whose count is not zero with no problem line above it. All 33 cases pass.

Current state
-------------

Release 1.0 is commit 8cce64d. The release target ran once on a clean checkout of it, with an
empty HOME, and every step passed in 83 minutes (run record *Release 1.0 run*). Place and route
met every clock with hold on all four seeds, with dsp at 85.59 to 89.58 MHz. The netlist smoke
test compared 42 records equal, the four-state run checked 62,812 clock edges of ctrl and eth_tx
with no unknown control output, every RTL folder has 95.4 % line coverage or more, and the rate
run met every stated rate with all four links locked.

Release 3.0 is commit 11f1a97, and its release target passed every step in 255 minutes (run
record *Release 3.0 run at 11f1a97*). Seeds 1 to 3 of grade 7 and all four seeds of grade 8 met
every clock with hold, with dsp at 83.42 to 89.49 MHz on grade 7 and 93.88 to 100.47 MHz on
grade 8. Grade 7 seed 4 was still in router1 at its limit and counts as not met, which the
release rule allows.
