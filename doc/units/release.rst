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
``release-netlist``     the netlist converts and builds in Icarus     60 min
``release-pnr``         timing, hold and crossings are met on the     180 min
                        committed seed and on at least one of three
                        others, and the bitstream packs
``release-ports``       every port bit has one pin and one I/O        30 min
                        standard, and the pin plan suits the package
``release-smoke``       the netlist answers the same register         120 min
                        accesses as the RTL, with the same activity
``release-fourstate``   no control output is X or Z after its reset   120 min
``release-coverage``    every RTL directory has 90 % line coverage    120 min
``release-rates``       a long run shows the stated rates             120 min
======================= ============================================= ===========

The steps after synthesis run side by side (``make -j 6``), because nextpnr and the simulators
use one core each. Synthesis takes about 20 minutes and every place and route 15 to 40 minutes.

Place and route
---------------

``flow/release/pnr.sh`` runs ``make pnr-seeds`` on the committed seed of ``flow/seed.txt`` and
on seeds 2, 3 and 4 (``RELEASE_SEEDS`` changes them, and there must be four including the
committed one). The per-seed checks are the project's own: ``flow/check_timing.py`` for every
clock of ``constraints/clocks.csv`` and for hold, ``flow/check_crossings.py`` for the routed
delay of every listed crossing, and ``ecppack`` for the bitstream.
``flow/release/collect_pnr.py`` then collects the four results into one table.

- Place and route uses the netlist that ``release-synth`` has just built (``make -o``), so an RTL
  edit during the run does not start a second synthesis.
- A seed counts only if its log, timing summary, crossing summary and bitstream were all written
  by this run. Files left from an earlier run are treated as missing, and a summary without its
  closing line (``hold:`` or the crossing endpoint count) is taken as a crashed check.
- The release needs the committed seed and at least one other seed met, and all four reported.
- The step fails if ``flow/pnr.sh`` or the Makefile passes ``--timing-allow-fail``,
  ``--lpf-allow-unconstrained``, ``--ignore-loops`` or ``--ignore-rel-clk`` to nextpnr.

Pins
----

``flow/release/check_ports.py`` reads the port list of ``fusilier_top`` from the gate-level
netlist, so it sees the ports that synthesis kept, and checks each bit against
``constraints/fusilier.lpf``. Each bit must have exactly one ``LOCATE`` and one ``IOBUF`` with an
``IO_TYPE``, no pin may be given twice, and the LPF may not name a port that the netlist lacks.
The step also runs ``tools/gen_pinout.py --check``, which checks the pin plan against the
package and the bank rules.

Gate-level netlist
------------------

The netlist is ``build/synth/fusilier.json`` written back as Verilog by yosys. The Yosys ECP5
simulation cells are used where they are installed (``common_sim.vh`` and ``ccu2c_sim.vh`` in
``/usr/local/share/yosys/ecp5``). Three points need care.

- Icarus elaborates the generate blocks of every ``TRELLIS_FF`` instance in a time that grows with
  the square of their number, and a first build of the cell-level netlist had not finished after
  40 minutes. The cells are therefore flattened into the netlist by yosys (``proc``,
  ``flatten -wb``). The JSON carries empty boxes of the parameterized cells and the cells keep
  their specify blocks, so both are deleted first, or flatten leaves those cells in place. The
  hierarchical names are then hidden and their aliases removed (``opt_clean``), and only the
  top-level nets keep their names. The flat netlist still holds 68,744 always blocks in one
  module, and Icarus searches the event list of the module and the links of the clock nets for
  each of them. Its build was still running after 45 minutes on a loaded host, so the 60-minute
  limit of ``release-netlist`` may not be enough.
- ``cells_sim.v`` declares ``DP16KD`` as an empty box and has no ``MULT18X18D``. The models in
  ``tb/netlist`` fill the gap. The block RAM model covers the widths that synthesis uses (4, 9,
  18 and the 36-bit pseudo dual port), the three write modes, the ``INITVAL`` contents and the
  output reset. The multiplier model covers the unregistered mode only. Either model stops the run
  on any other configuration.
- The EHXPLLL model in ``tb/sim_prims`` passes a clock to a task by reference, which Icarus 13
  rejects. ``tb/netlist/EHXPLLL.v`` is the same model in plain Verilog, with the same lock and
  loss figures, and both smoke runs use it. IDDRX1F, ODDRX1F and DELAYF come from
  ``tb/sim_prims``.

The layout of a 36-bit word in the block RAM array (two 18-bit ``INITVAL`` words, low half first)
follows the yosys memory mapping. The pulse and filter ROMs depend on it, and the smoke test does
not check it, because no datapath value reaches a register that the test reads.

Netlist smoke test
------------------

``tb/netlist/netlist_smoke_tb.sv`` drives only the board pins: the 50 MHz oscillator, RESET_N, the
SPI bus as a mode 0 master at 8 MHz, the PHY receive clock with an idle link, and the ADC lanes at
240 Mb/s with the DCO edge in the middle of each bit. The ADC samples loop over the 256 words of
``tests/cases/release_adc.hex``, written by ``flow/release/make_adc_stimulus.py`` (four QPSK
carriers at 0, -6, -12 and -18 dB with noise, about a quarter of full scale). The SPI edges are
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
            read IP_SOURCE            0xC0A8010A
            read RESET_STATUS         capture and dsp still held, DCO running
112 us      read RESET_STATUS         sequencer running, capture and dsp released
            read LOCK_STATUS,         as in the RTL
            CLOCK_LOSSES,
            FIFO_WINDOW_FAULTS,
            INT_STATUS
            read SCRATCH              0x5A3CF069 kept
=========== ========================= =================================================

The RTL runs in Verilator and the netlist in Icarus with the same harness.
``flow/release/compare_smoke.py`` requires a passing result line from both and compares every
read, write and activity record (LEDs, IRQ_N, TX_CTL and TXD levels, edge counts of TX_CTL and
IRQ_N, TXC running) in order. The 112 us wait covers the 100 us steady-DCO time of the clock
monitor, after which the reset sequencer releases PLL_ADC, capture and dsp.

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

The stimulus is the smoke test harness, unchanged, with its late reads at 130 us
(``+run_us=130``), so the run ends at 180 us. It covers reset, the release of ctrl, eth_rx and eth_tx, the identification read, SCRATCH writes and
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

Two self-tests run first:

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

The step at commit 1752f4d, on the synthesis of commit 0e35b35, passed in 1,225 s:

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

Note that with the pin stimulus no link is acquired and no datagram is sent, so the RGMII outputs
are checked at their idle levels, and no MDIO frame is issued in the run. The models have no
delays, so the run says nothing about glitches. Because every register starts at its
configuration value, an X can only come from a pin, a model or a real conflict in the logic. A
start with every register at X is not meaningful, because ctrl's power-on count starts from its
configuration value by design, so every domain reset would stay X.

Line coverage
-------------

``flow/release/coverage.sh`` runs the ``coverage`` target of the top-level testbench in ``tb/top``
and of every unit testbench in ``tb/unit``, merges every coverage file that the runs wrote with
``verilator_coverage`` and reports each RTL directory with ``flow/release/coverage_report.py``.

- A directory passes with at least 90 % of its recorded lines hit and every module file measured.
- A package without coverage points is listed but not counted.
- A testbench directory without a ``coverage`` target, or a run that fails, fails the step.

Rates
-----

``flow/release/rates.sh`` builds the RTL with the harness above and ``RATE_MONITOR`` defined,
runs 3 ms at 12 slots per frame and counts, from 20 us after dsp leaves reset: samples written
into the sample FIFO, samples read from it, the symbol records of every demodulator, and
datagram starts on TX_CTL. ``flow/release/check_rates.py`` compares them with the stated rates.

=============================== ================== =========
Quantity                        Stated             Tolerance
=============================== ================== =========
FIFO write and read             40 Msps            0.1 %
Symbols, every link and pass    10 Msym/s          0.1 %
Datagrams                       4 per frame period 10 %
=============================== ================== =========

The pin stimulus carries no framed links, so no demodulator acquires and no datagram is sent.
Symbol and datagram rates need the full-length scenario of the top-level testbench with the
model's composite. The step calls ``make -C tb/top rates`` for it and fails while that target
does not exist.

Self-tests
----------

Each checker was run once on a bad input and seen to fail:

- ``check_ports.py`` on a copy of the LPF with the IOBUF of IRQ_N removed and MDC moved onto the
  pin of MDIO reports both (2 problems, exit 1).
- ``compare_smoke.py`` on a netlist transcript with one SCRATCH read changed reports the two
  differing records, and on a transcript without its result line reports the unfinished run.
- ``collect_pnr.py`` with no place and route output reports all four seeds as not run, and it
  treats a crossing summary without its closing line as a crashed check.
- ``coverage_report.py`` fails every RTL directory that no testbench measures.

Current state
-------------

The first release run was made on the working tree, not on a clean checkout. Synthesis passed
in 1,522 s (57,743 LUT4, 18,294 CCU2C, 67,344 TRELLIS_FF, 125 DP16KD, 128 MULT18X18D). The
placer reports 111,097 of 83,640 logic cells (132 %), so place and route cannot meet the release
requirement until the image shrinks, and all four seeds were still placing after 70 minutes. The pins check passed for all 32 port bits. The RTL half of
the smoke test passes its own checks (21 records, 162 us), and the rate run measured 39.997 Msps
into and out of the sample FIFO, which is the 8.334 ns DCO period of the stimulus. Symbol and
datagram rates were zero because no link is acquired. Line coverage fails for ``rtl/common``,
``rtl/deframer``, ``rtl/frontend``, ``rtl/host``, ``rtl/mac`` and ``rtl/top``, which no
coverage run measures, while the four DSP directories are at 96 to 99 %. The Icarus build of the
flat gate-level netlist was stopped unfinished after 56 minutes, so the netlist smoke test and the
four-state run, including its forced-X self-test, have not yet produced a result.
