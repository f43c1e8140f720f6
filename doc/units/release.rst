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

The four-state run stays in Icarus, which still takes the netlist with the cell models flattened
in by yosys (``fusilier_flat.v``, written by ``release-netlist`` in about 1.5 minutes). Icarus
elaborates the generate blocks of every ``TRELLIS_FF`` instance in a time that grows with the
square of their number, so the cells are flattened (``proc``, ``flatten -wb``) after the empty
boxes and the specify blocks are deleted. The Icarus model itself (``netlist_smoke_tb.vvp``) is
no longer built by ``release-netlist``, because that build has never finished within its limit.

The layout of a 36-bit word in the block RAM array (two 18-bit ``INITVAL`` words, low half first)
follows the yosys memory mapping. The remodulator pulse ROMs depend on it, and the smoke test does
not reach them, because no link is tracked in a run this short.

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
            write FRONTEND_CONTROL    DC removal off
            read IP_SOURCE            0xC0A8010A
            read RESET_STATUS         capture and dsp still held, DCO running
112 us      read RESET_STATUS         sequencer running, capture and dsp released
            read LOCK_STATUS,         as in the RTL
            CLOCK_LOSSES,
            FIFO_WINDOW_FAULTS,
            INT_STATUS
            read SCRATCH              0x5A3CF069 kept
162 us      arm tap 0 (composite),    capturing, no flag set, first_index as in the RTL
            read SNAPSHOT_STATUS
            read SNAPSHOT_WINDOW      eight consecutive ADC samples of the stimulus
            words 0 to 7
216 us      arm tap 1 (stage 1        capturing, no flag set, first_index as in the RTL
            residual of link 0),
            read SNAPSHOT_STATUS
            read SNAPSHOT_WINDOW      eight consecutive ADC samples of the stimulus
            words 0 to 7
=========== ========================= =================================================

The 112 us wait covers the 100 us steady-DCO time of the clock monitor, after which the reset
sequencer releases PLL_ADC, capture and dsp. Both captures are armed with immediate set and read
2 us later, while they run, because a full capture takes 204.8 us. The composite words pass the
capture lanes, the sample FIFO, the correction multipliers and the 2-bit snapshot EBRs. No link is
tracked this early, so the stage 1 residual is the composite delayed by D1 through the 9-bit EBRs
of the subtractor delay line. The window words are read in one burst transfer, and
``+snapshot_words`` sets their number. The smoke run reads 8. Without the option the snapshot part
is skipped, so the four-state and rate runs are unchanged.

``flow/release/smoke.sh`` runs the netlist model and builds and runs the RTL in Verilator with the
same harness and options, side by side. ``flow/release/compare_smoke.py`` requires a passing result
line from both and compares every read, write and activity record (LEDs, IRQ_N, TX_CTL and TXD
levels, edge counts of TX_CTL and IRQ_N, TXC running) in order. Edges are counted from the release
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

Four-state run
--------------

The same Icarus build runs with ``+short=1`` for about 26 us: reset, an ID read and a SCRATCH
write and read-back. On every oscillator edge after its own reset has ended, each control output
(IRQ_N, LED, MDC, PHY_RESET_N, and SPI_MISO while CS_N is low, after ``rst_ctrl`` falls, and
RGMII_TXC, RGMII_TX_CTL and RGMII_TXD after ``rst_eth_tx`` falls) must be 0 or 1. The check then
runs again with ``+force_x=1``, which forces IRQ_N to X from 15 to 16 us, and that run must
fail with IRQ_N reported. The step fails if the forced X goes unnoticed.

Note that every ECP5 flip-flop and RAM starts at its configuration value, so an X can only come
from a pin, a primitive model or a real conflict in the logic. The run does not reach the release
of capture and dsp, so it says nothing about X in the datapath.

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
