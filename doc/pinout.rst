==================
Pin and bank plan
==================

Design
======

The receiver uses 32 user pins of the LFE5U-85F in CABGA554, 38 balls with the
complements of the LVDS pairs. They sit in three groups, one per side of the
die, so that each bank has a single I/O voltage:

* the ADC on the left, in banks 6 and 7 at 2.5 V: the DCO, FCO and four data
  lanes as LVDS inputs with the on-die 100 ohm termination,
* the Ethernet PHY on the right, in banks 2 and 3 at 2.5 V: RGMII receive in
  bank 2, and RGMII transmit, MDC, MDIO and the PHY reset in bank 3, all
  LVCMOS25,
* the board on the top, in banks 0 and 1 at 3.3 V: the 50 MHz oscillator and
  ``reset_n`` in bank 0, and the SPI register bus, ``irq_n`` and the four LEDs
  in bank 1, all LVCMOS33.

The plan is fixed for the speed grade 8 release, and the grade 7 image keeps
every pin, I/O standard and bank voltage in the tables below. Nothing in the
plan depends on the speed grade, so only a new pin plan could change it.

What each port carries, its clock and its timing at the pins are given in
*Crosslink receiver interface*, section Ports and the sections on each
interface.

Pins and banks
==============

The tables are generated from the pin plan table (``constraints/pinplan.csv``)
and the Trellis database for the LFE5U-85F by ``tools/gen_pinout.py``, which
writes the LPF from the same table. The ball function is the database's name
for the ball. A pair gives the ball of the negative (complement) side, which
the board routes as the N leg of that port's pair. Direction is taken from the
port list of ``fusilier_top``.

.. include:: generated/pin_table.rst

Balls used counts the complement of every LVDS pair as used. Each LVDS port is
on the true side of its pair (PIO A), and the complement (PIO B) carries no
other port.

I/O settings
============

The LPF sets the I/O standard and the pull mode of every pin and the 100 ohm
differential termination of the six LVDS inputs. No pin has a DRIVE or
SLEWRATE setting, and the routed configuration of seed 1 at commit b108629
carries no drive or slew setting for any pin (run record *Clock loads,
crossings and hard-block placement of the grade 8 merged image*). Every
output therefore has the default drive and slew of its standard.

Without a PULLMODE setting every LVCMOS pin keeps the device's weak
pull-down, so each pin now states its pull mode, chosen for its interface:

* ``mdio`` has UP. It is an open-drain bus, and the weak pull-up agrees
  with the pull-up that the board must still fit for clause 22 rise times.
* ``reset_n`` and ``spi_cs_n`` have UP, so an undriven or open-drain line
  reads as idle (no reset, no transfer).
* ``spi_sclk`` and ``spi_mosi`` have DOWN, the idle level of SPI mode 0.
* ``rgmii_rxc``, ``rgmii_rx_ctl`` and ``rgmii_rxd[3:0]`` have NONE. Many
  PHYs read their strap settings (RGMII-ID mode among them) from these pins
  while held in reset, and a weak pull in the FPGA can pull a strap
  resistor of several kilohms to the wrong level. The board straps hold
  them while the PHY drives nothing.
* ``clk_osc`` has NONE, because the oscillator always drives it.
* The LVDS inputs and every output have NONE. An output is always driven,
  and a pull on it only costs current.

Sixteen pins use their I/O registers, so their timing at the ball does not
depend on placement:

* ``adc_fco`` and ``adc_data[3:0]``: ``DELAYF`` then ``IDDRX1F``, clocked by
  the DCO,
* ``rgmii_rx_ctl`` and ``rgmii_rxd[3:0]``: ``DELAYF`` then ``IDDRX1F`` on
  ``rgmii_rxc``,
* ``rgmii_tx_ctl`` and ``rgmii_txd[3:0]``: ``ODDRX1F`` on eth_tx,
* ``rgmii_txc``: ``ODDRX1F`` on the 90 degree copy of eth_tx.

``mdio`` is the one bidirectional pin. The top level drives it from the MDIO
master's ``mdio_out`` while ``mdio_drive`` is high, releases it otherwise, and
returns the ball as ``mdio_in``.

The three clock inputs are on true PCLK balls: ``adc_dco`` on PCLKT6_1,
``rgmii_rxc`` on PCLKT2_1 and ``clk_osc`` on PCLKT0_0. How they reach the
PLLs and the logic is given in *Clock and reset plan*, section Clocks.

Board notes
===========

* Banks 2, 3, 6 and 7 must be at 2.5 V and banks 0 and 1 at 3.3 V, as the
  standards of their pins require.
* Bank 4 (14 balls on the bottom edge) has no port, so its VCCIO is set by
  the board alone.
* Bank 8 (13 balls on the bottom edge) holds the dual-purpose configuration
  balls, which the database names by their configuration function (for
  example D0/MOSI on AE2, D1/MISO on AD2 and SN/CSN on AB2). The image places
  no port there, so they stay with the configuration flash, and bank 8 is at
  the flash's voltage.
* The dedicated configuration and JTAG balls are not user I/O and are not in
  the database's package table, so the pin check cannot cover them. The board
  takes them from the device pinout.
* The bitstream is packed with ``ecppack --compress`` and no configuration
  options, so the configuration mode is set by the board alone.
* The LPF locates no other ball, and the image does not configure unused
  balls.

Checks
======

``tools/gen_pinout.py`` fails on any row of the pin plan table that breaks
one of these rules, and the pins check of CI (``python3 tools/gen_pinout.py
--check``) also fails when the committed LPF, ``constraints/clocks.csv`` or
the tables above differ from what the table gives:

* the ball exists in CABGA554, and its bank and side match the table,
* the left side is banks 6 and 7 with LVDS, the right side banks 2 and 3 with
  LVCMOS25 and the top banks 0 and 1 with LVCMOS33, and every bank has a
  single VCCIO,
* a differential input sits on the true ball of a pair (PIO A or C), its
  complement is bonded and used by no other row, and it has the 100 ohm
  on-die termination, while single-ended rows have none,
* ``adc_dco``, ``rgmii_rxc`` and ``clk_osc`` are on PCLKT balls,
* every row has a pull mode of UP, DOWN or NONE that its tiles offer, NONE on
  outputs and differential inputs and UP on the bidirectional pin,
* every bit of every ``fusilier_top`` port has exactly one row,
* every port keeps the ball, bank and I/O type that it had in release 1.0, and
  no port is added or removed.

The pinout of release 1.0 is frozen in ``constraints/pins_release_1.0.csv``,
which ``tools/gen_pin_reference.py`` writes from the pin plan and the LPF of
commit 8cce64d after checking that the two agree. The pin-reference check of
CI regenerates it from the git history and fails if it differs or if that
commit cannot be read. ``flow/release/check_routed_pins.py`` compares the
routed site and base type of every placed port with the same table.

A pin is changed by editing ``constraints/pinplan.csv`` and running
``python3 tools/gen_pinout.py``, which rewrites the LPF, the clock table and
the generated tables. With the complement of ``adc_dco`` changed from J3 to
J4 in a copy of the generated table, ``--check`` failed with "is not what
the table gives", and it passed again on the generated file. The pins-evidence
check (``flow/check_pin_evidence.py``) runs eleven bad pin plans from
``tests/cases/pinplan`` and fails unless each is rejected with its own
message. Four of them break the pull rules: a receive pin without a pull
mode, ``mdio`` with DOWN, an LVDS input with UP and ``phy_reset_n`` with
DOWN. Six more move a port away from the frozen pinout, three in the plan (a
ball, a bank and an I/O type moved) and three in a copy of the frozen table (a
ball and an I/O type changed, and ``led[3]`` dropped), and the plan without
``led[3]`` must also be reported as missing a frozen port. The
same check builds a placement log and a text configuration from the plan in
the form that nextpnr writes them, which the routed check must pass, and five
copies with one port moved, retyped, dropped or added, which it must reject.
With the comparison taken out of either checker, every one of these cases is
reported as not caught.
