===========================
Sohar-KVS integration notes
===========================

Sohar-KVS is the key-value cache scratchpad of one matrix core, built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C). Each matrix core of the chip places one top level ``kvs`` as a hard block. The block holds its
eight bank partitions (``kvs_bank``, placed as ``u_bank0`` to ``u_bank7``) inside its GDS. You place it, feed
its power mesh from the chip's bumps and connect its pins on its west and east edges. What the ports do is
specified in *Sohar-KVS interface*, and how the block is built in *Sohar-KVS plan*.

Release 1.4 is partition run P4 and top run M13 of *Runs*: revision 3 of the register map, made in metal only on E7
with the spare cells of its spine band (section `A change in metal only`_). M13 keeps every cell of E7, fill
included, with its type, name and place, and changes only the wiring of 108 nets. Its sign-off in release run S8
differs from that of E7 with P4 by hundredths of a ps in the ``clk`` arrivals, by 1.2 ps in the mean ``pclk``
arrival (100.7 against 99.5 ps at SS), by 0.6 pF of wire and by under 0.01 mW of power, and in its slacks (setup
+21.9 against +23.6 ps at SS, hold +23.0 against +23.2 ps at FF). A figure below that names E7 therefore holds for
M13 unless the section gives M13's own. ``make signoff`` signs off M13 as a sixth configuration, ``kvs_rev3``,
beside the five of releases 1.1 to 1.3.

Release 1.3 is partition run P4 and top run E7 of *Runs*. P4 is the routed partition B9 with five clusters of spare
cells, added by an ECO that moved no cell of B9 and rerouted none of its wires (section `Changing the partition`_).
E7 is the top of release 1.2, unchanged. Its DEF and netlist are checked against the SHA-256 sums of release run
S6, merged with the GDS of P4 into a GDS of their own, and timed with the views of P4. Release 1.2 is B9 with E7,
and release 1.1 is B9 with top run T27. All three releases stay buildable from this repository, and
``make signoff`` signs off their five configurations: ``kvs_bank`` (B9), ``kvs`` (T27), ``kvs_eco`` (E7 with B9),
``kvs_bank_spares`` (P4) and ``kvs_eco_spares`` (E7 with P4). It also runs the project's own checks on each of the
three pairs.

Against release 1.1, E7 carries revision 2 of the register map, made as an ECO on the routed layout of T27, and
eight clusters of spare cells in the spine band. B9 passed its whole sign-off, and E7 passed its whole sign-off on
B9, with a frozen check against T27 that found no change of the ports, the pins and their order, the outline or
the placement of the cells of T27, apart from 15 gates that the change left without a load and removed. The
ECO's wiring comparison also found the power grid unchanged. E7 therefore keeps the outline, pins, cell
placement, bump points and power mesh of T27, and this page gives their figures from T27. P4 keeps the outline,
pins, budgets, clock tree and scan chains of B9. Every other figure names the run that made it, B9, E7 or P4.


Hand-off views
==============

``make handoff`` writes the views of release 1.4 into ``build/handoff/``, those of the partition from P4
(``build/kvs_bank_spares``) and those of the top from M13 (``build/kvs_rev3``), timed with the views of P4.
Release 1.3 handed over E7 with P4 from ``build/kvs_eco_spares`` in the same way. The top's folder
holds the database, DEF and netlist of the layout, its own final timing with the Liberty views of P4, and the top's
views written from that timing. The hand-off holds the same 32 files as in release 1.2, and the flat timing summary
is that of P4 in the top. The figures of the views below are those of release 1.4 (P4 and M13, release run S8).

Against release 1.1, the top's views carry revision 2 of the register map and the spare cells of the spine band
(section `Changing the released top`_) on the outline and pins of release 1.1, and, against release 1.3, revision 3
in metal only (section `A change in metal only`_). Against release 1.2, the top's cells are unchanged, and the
partition's GDS, netlist and SPEF carry its spare cells (section `Changing the partition`_). The partition's LEF
abstract has the pins and obstructions of B9. It lists the supply pins first, because the layout of P4 is read from
DEF, but the shapes of every pin are those of B9. The partition's Liberty arcs lie within 0.16 ps of those of B9.

``MANIFEST.txt`` in that folder lists each file with its size, SHA-256 digest and run, and the commit that wrote the
folder with any files that differed from it. Take the files of one manifest together, because the top is built on
the partition's abstract and timing views of the same pair of runs. Before it copies anything, ``make handoff``
holds both abstracts to the floorplan and times both levels flat. In release run S8, on P4 and M13, both abstracts
passed their checks and flat timing passed in both modes at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Partition, in ``kvs_bank/``
     - Top, in ``kvs/``
   * - GDS
     - ``kvs_bank.gds``, the routed partition
     - ``kvs.gds``, the routed top merged with the partition's GDS
   * - LEF abstract
     - ``kvs_bank.lef``, with its supply pins on M6
     - ``kvs.lef``, with its supply pins on the M9 straps
   * - Liberty
     - ``kvs_bank_SS.lib``, ``kvs_bank_TT.lib``, ``kvs_bank_FF.lib``, from the routed layout in the ``func`` mode
     - ``kvs_SS.lib``, ``kvs_TT.lib``, ``kvs_FF.lib``, the same
   * - Netlist
     - ``kvs_bank.v``, routed, with its scan chains
     - ``kvs.v``, routed, with eight instances of ``kvs_bank``
   * - SPEF
     - ``kvs_bank_SS.spef``, ``kvs_bank_TT.spef``, ``kvs_bank_FF.spef``
     - ``kvs_SS.spef``, ``kvs_TT.spef``, ``kvs_FF.spef``
   * - SDC
     - ``kvs_bank.func.sdc``, ``kvs_bank.shift.sdc`` and ``kvs_bank.views.sdc``
     - ``kvs.func.sdc``, ``kvs.shift.sdc`` and ``kvs.views.sdc``
   * - Flat timing summary, in ``flat_timing/``
     - ``summary_kvs_bank_MODE_CORNER.txt``, the partition alone at its budgets
     - ``summary_MODE_CORNER.txt``, per instance, both levels timed together

MODE is ``func`` or ``shift``, and CORNER is SS or FF. The ``views`` SDC of each level is its ``func``
constraints without the port drivers, and the Liberty views were written from it, so their arcs include no input
driver and you add your own.

The top's netlist holds each partition as an instance of ``kvs_bank``. To time across both levels, read it with
the partition's netlist and SPEF in all eight instances, as the flat timing summary does. *Flat timing summary
(runs P4 and M13)* gives the summary of release 1.4 as a table.

The SDC files of both levels take the reference of each port delay from the sign-off command's SDC procedure
(``at_mean_arrival``), which names the register clock pin nearest the mean clock arrival. Outside this
repository you need that procedure, or you replace the reference with the mean arrival given in `Clocks`_. When
both levels are timed flat, the top's constraints take the spine register named in ``spine_clock_reference``
instead, because the partitions' registers would otherwise move the mean.
Note that a shift of the mean by a small fraction of a ps can make the procedure name another register, which
happened in P4 (section `What was not run or rests on estimates`_).


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Level
     - Outline
     - Area
     - Run
   * - ``kvs``
     - 601.344 x 254.610 um
     - 153,108.2 um2
     - T27
   * - ``kvs_bank``
     - 139.968 x 98.280 um
     - 13,756.1 um2
     - B9

The outlines are the die-area goals fixed at RTL freeze (*Sohar-KVS plan*, section Outlines). Inside the top,
the lower row of partitions is placed R0 from y = 5.130 um and the upper row MX from y = 151.200 um, which leaves
the spine band between y = 103.410 and 151.200 um (T27). The top's core is its whole die, and its cell rows and
its pins reach the die edge. No halo around the block is set for the chip. Inside the block, the top keeps a
placement halo of 2 um around each partition, and the partition 2 um around each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Orientation
     - Effect
     - Status
   * - R0
     - As built
     - Signed off and analysed (E7)
   * - MX
     - Each pin stays on its edge at the mirrored height, and the layers keep their directions. The bump points
       of `Supply`_ mirror with the block.
     - Not analysed
   * - MY, R180
     - The pins of the west edge move to the east edge and those of the east edge to the west edge.
     - Not analysed
   * - R90, R270 and their mirrors
     - The cell rows and the routing direction of each layer turn by 90 degrees against the chip's.
     - Not supported

The block uses all metal layers of the kit over its whole outline. Its signals and clocks route on M2 to M7,
and its power grid adds M7 straps and an M8 and M9 mesh over the whole die. You therefore route no signal across
the block. You reach it only at its pins and at the bump points of `Supply`_.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Use inside ``kvs`` (T27)
   * - M1, M2
     - Cell rails, and signal wires on M2
   * - M3 to M6
     - Signals. The partitions route on M2 to M6, and the spine band carries its buses east on M4 and M6.
   * - M7
     - Signals and the clock trunk, and power straps 0.288 um wide with a VDD and VSS pair every 2.7 um
   * - M8, M9
     - Power mesh only, straps 1.6 um wide with each rail every 8 um

Sign-off of E7 found no signal net above M7 and no supply wire above M9.


Pins
====

The block has 922 signal pins, 391 on the west edge and 531 on the east edge, all within the spine band on the
horizontal layers M4 and M6. The read data and the scan ports of the chains through ``u_bank2``, ``u_bank3``,
``u_bank6`` and ``u_bank7`` are on the east edge, and every other port is on the west edge. The pin placer
spreads each group over the band, and the groups overlap in height. Take each pin's position from the LEF
abstract.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 8 14 18

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - Height (um)
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - west
     - ``clk``, ``pclk`` and ``presetn`` M4, ``rst_n`` M6
     - 124.432 to 127.596
   * - Read request
     - ``rreq_valid``, ``rreq_seq``, ``rreq_token``, ``rreq_count``
     - 17
     - west
     - 9 M4, 8 M6
     - 108.560 to 122.512
   * - Read credit
     - ``rreq_credit``
     - 1
     - west
     - M4
     - 117.900
   * - Append/fill
     - ``wr_valid``, ``wr_op``, ``wr_seq``, ``wr_page``, ``wr_last``, ``wr_data``
     - 266
     - west
     - 150 M4, 116 M6
     - 108.684 to 134.892
   * - Write ready
     - ``wr_ready``
     - 1
     - west
     - M4
     - 134.700
   * - Read data
     - ``rdat_valid``, ``rdat_last``, ``rdat_error``, ``rdat_data``
     - 515
     - east
     - 294 M4, 221 M6
     - 107.152 to 147.984
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 81
     - west
     - 44 M4, 37 M6
     - 103.696 to 150.924
   * - Interrupt
     - ``irq``
     - 1
     - west
     - M4
     - 126.156
   * - Test
     - ``scan_en``, ``test_mode``, and ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 11 and 16
     - 20
     - west
     - 11 M4, 9 M6
     - 103.440 to 151.184
   * - Test
     - ``scan_in`` and ``scan_out`` of chains 4 to 7 and 12 to 15
     - 16
     - east
     - 9 M4, 7 M6
     - 103.440 to 151.184

The table is taken from the routed DEF of T27, at the centre of each pin. The partition's 801 signal pins lie on
its north edge on M3 and M5 in turn, with column A's data pins over x = 0.549 to 65.724 um, the control, clock and
scan pins over 66.501 to 73.845 um and column B's data pins over 74.025 to 139.356 um (B9). Its supply pins are 18
M6 shapes for each net.


Supply
======

The block is fed at the chip's bumps. One VDD and one VSS bump site stand every 40 um in x and y, with the VSS
sites offset by 20 um in both. Each site feeds its rail at the four points where that rail's M8 and M9 straps
cross under a 16 um pad. ``signoff/kvs_bumps.toml`` lists these M9 points in the block's coordinates, and the IR
analysis holds them at the ideal supply. Your bumps must land on them for the figures below to hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (T27)
   * - VDD sites
     - (10, 10) um, then every 40 um up to (570, 210) um
   * - VSS sites
     - (30, 30) um, then every 40 um up to (590, 230) um
   * - Points of a site
     - 4 um either side of its centre in x and in y
   * - Sites and points
     - 90 sites and 360 points for each net
   * - Mesh
     - M8 and M9 straps 1.6 um wide, each rail every 8 um, VDD centred at 6 um and VSS at 2 um modulo 8 um

The static IR limit of 3% per rail is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 22 12

   * - Level
     - Share
     - VDD drop
     - VSS drop
     - Run
   * - ``kvs_bank``, from its M6 pins
     - 1%
     - 0.411% (2.88 mV)
     - 0.379% (2.66 mV)
     - B9
   * - ``kvs``, from the bump points
     - 2%
     - 1.47% (10.3 mV, in ``u_bank5``)
     - 1.33% (9.32 mV, in ``u_bank7``)
     - E7

The drop of the chip's grid, bumps and package comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 28 12

   * - Current estimate
     - Value
     - Run
   * - Block power on the top bench's workload at TT, 0.7 V
     - 270.9 mW, of which 258.3 mW in the eight partitions
     - E7
   * - Partition power on its own bench's workload (``random``, seed 1), which the top counts for each
       partition
     - 32.29 mW, of which 28.30 mW in its four SRAMs
     - B9
   * - Block current, 270.9 mW / 0.7 V
     - 0.39 A
     - derived from E7
   * - Current of one bump site, 0.39 A over the 90 sites of a rail
     - 4.3 mA
     - derived from E7

Each SRAM counts its model's own power and 4 mW while accessed, and all 32 are counted as accessed. The power,
the current and the IR drop therefore rest on that estimate and are pessimistic.


Clocks
======

The block has two clocks, ``clk`` (943 ps) and ``pclk`` (10 ns), asynchronous to each other. Both run at 10 ns in
the ``shift`` mode. The ``clk`` tree starts at the west pin, runs a trunk along the spine band and drops to each
partition's ``clk`` pin. The trunk runs in the middle of the cell row that holds the clock pin, between the via
pads of the power grid on the row boundaries. The ``pclk`` tree stays local to the APB logic at the west end. The
table gives the insertion delay from each clock pin to the registers, from the flow's clock reports of E7, and
those of M13 where its new flops moved them.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Clock
     - Arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk``
     - Mean, which the port budgets count from
     - 553.7 ps
     - 440.6 ps
     - 375.8 ps
   * - ``clk``
     - Late arrival, least and most over 3,633 registers
     - 580.7 to 608.1 ps
     - 457.7 to 483.8 ps
     - 387.5 to 411.2 ps
   * - ``pclk``
     - Mean, which the port budgets count from
     - 98.8 ps
     - 73.9 ps
     - 59.7 ps
   * - ``pclk``
     - Late arrival, least and most over 114 registers
     - 104.5 to 111.1 ps
     - 77.5 to 82.9 ps
     - 62.1 to 66.9 ps
   * - ``clk``
     - M13: late arrival, least and most over 3,634 registers
     - 580.7 to 608.2 ps
     - 457.8 to 483.8 ps
     - 387.6 to 411.3 ps
   * - ``pclk``
     - M13: late arrival, least and most over 118 registers; the latest is a new flop, bit 6 of the error copy's
       second stage (``spare_1_0``)
     - 104.5 to 116.9 ps
     - 77.5 to 87.9 ps
     - 62.1 to 71.4 ps

Sign-off of E7 reads the mean arrival of ``clk`` as 557.9, 445.1 and 380.4 ps, and of ``pclk`` as 99.5, 74.5 and
60.3 ps, at SS, TT and FF; sign-off of M13 (S8) reads ``clk`` as 558.0, 445.1 and 380.4 ps, and ``pclk`` as 100.7,
75.3 and 60.9 ps. It holds the port registers of ``clk`` within 14.6 ps of their mean at SS (limit 47.15 ps), and
the worst clock-pin slew is 29.3 ps at TT (limit 60 ps).

The port budgets count from the mean arrival at the block's port registers. Balance the block's ``clk`` pin as
a sink whose insertion delay is the mean above, against the chip's registers that drive or capture the block's
ports, so that both see the same edge. Any skew that your tree leaves between them counts against the budgets of
`Port timing`_. Treat ``pclk`` the same way with its own insertion delay. The two clocks need no balance against
each other, because the block synchronizes all crossings between them. The analysis assumed a
``BUFx2_ASAP7_75t_R`` driving each clock pin.

You need not treat the partitions separately. The top balances each partition's ``clk`` pin against the spine's
registers of its column with the partition's insertion delay from its Liberty view, which E7 reads as 168.6 to
172.2 ps at SS, 125.4 to 127.3 ps at TT and 102.9 to 104.1 ps at FF. It then delays the earlier of its four
columns to the latest, so that paths between columns see little skew. The route stage repeats both steps on the
global routes, whose delays foretell the routed clock within a few ps. Once routed, the ``clk`` pins of the eight
partitions lie within 7.7 ps of each other at SS (440.3, 433.2, 435.1 and 437.8 ps in columns 0 to 3 of the lower
row, E7). In T27 the spine registers of columns 2 and 3 are reached 9 to 17 ps after those of columns 0 and 1.
This figure was not taken on E7, which rerouted no clock wire but the leaf nets of its five new flops.


Resets
======

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer of its
clock, and both clocks must run while either reset is asserted. The rules below are those of *Sohar-KVS
interface*, sections Clocks and resets, Core reset, Reset lengths and Initial credits.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Value
   * - Minimum length
     - 50 ns for ``rst_n`` and for ``presetn``, alone or together, which is 53 ``clk`` and five ``pclk`` periods
   * - Assertion
     - ``wr_ready`` falls as soon as ``rst_n`` falls, and ``pready`` as soon as ``presetn`` falls. ``rdat_valid``
       and ``rreq_credit`` are 0 after the first ``clk`` edge of a core reset.
   * - Release
     - Synchronized after two edges of the reset's clock. ``wr_ready`` rises at the latest after the third
       ``clk`` edge after ``rst_n`` rises.
   * - Initial credits
     - Four ``rreq_credit`` pulses on consecutive cycles. The first is high in the 16th ``clk`` cycle after the
       synchronized release, and you sample it at the 18th ``clk`` edge after ``rst_n`` rises, or at the 19th
       when ``rst_n`` rises too close to an edge.
   * - Read requester
     - Must be out of reset by the first credit. Drive its reset from the same ``rst_n`` as the block's, which
       ensures this.

The constraints time both reset inputs from their clock's source edge, without the tree's latency. An assertion
of ``rst_n`` must reach the synchronizers and ready gates within 943 ps, and one of ``presetn`` within 10 ns.
Neither input has a hold check. In the ``func`` mode ``rst_n`` reaches only the two flops of its synchronizer and
the test-mode bypass gate, and the synchronizer's output holds ``wr_ready`` low. In the sign-off of E7 the
recovery slack at the core reset synchronizer is +713.8 ps at SS. The worst path to ``wr_ready`` starts at the
write ingress's ready register and has +110.2 ps of setup slack at SS against the ``wr_ready`` budget, so the path
from the synchronizer's second flop has at least as much.


Port timing
===========

The constraints give each port group a delay outside the block, counted from the mean clock arrival at its port
registers (see `Clocks`_). The least outside delay is 0 throughout. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output drives 10 fF. Setup uncertainty is 28 ps, hold uncertainty 8 ps, and OCV
is 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 8 18 16

   * - Group
     - Ports
     - Clock
     - Mode
     - Outside delay
     - Left inside
   * - Read request
     - ``rreq_valid``, ``rreq_seq``, ``rreq_token``, ``rreq_count``
     - ``clk``
     - ``func``
     - input 377 ps
     - 538 ps
   * - Read credit
     - ``rreq_credit``
     - ``clk``
     - ``func``
     - output 424 ps
     - 491 ps
   * - Append/fill
     - ``wr_valid``, ``wr_op``, ``wr_seq``, ``wr_page``, ``wr_last``, ``wr_data``
     - ``clk``
     - ``func``
     - input 472 ps
     - 443 ps
   * - Write ready
     - ``wr_ready``
     - ``clk``
     - ``func``
     - output 472 ps
     - 443 ps
   * - Read data
     - ``rdat_valid``, ``rdat_last``, ``rdat_error``, ``rdat_data``
     - ``clk``
     - ``func``
     - output 613 ps
     - 302 ps
   * - APB and interrupt
     - Inputs ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, outputs ``prdata``, ``pready``,
       ``pslverr``, ``irq``
     - ``pclk``
     - ``func``
     - input and output 3.0 ns
     - 6,972 ps
   * - Scan chains 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - ``func``
     - input and output 283 ps
     -
   * - Scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - ``func``
     - input and output 3.0 ns
     -
   * - Every port but the resets
     -
     - the port's
     - ``shift``
     - input and output 3.0 ns
     -
   * - Resets
     - ``rst_n``, ``presetn``
     - source edge
     - both
     - see `Resets`_
     -

The time left inside is derived in *Sohar-KVS plan*, section Timing budgets. In the flat timing of P4 in M13 that
``make handoff`` writes (S8), the worst path from or to a top port has +13.7 ps of setup at SS, from ``wr_valid`` to
``wr_ready``'s register, and +28.7 ps of hold at FF in the ``func`` mode; in P4 in E7 it had +19.3 and +28.6 ps.

The partition's constraints give the outside a share of the period, counted from the mean clock arrival at its pin
registers: 65% for most pins, 72% for the write row and data and 79% for the read data. These are the shares of the
one budget revision (*Sohar-KVS plan*, section Budget revision), and the ``shift`` mode gives the same shares of its
10 ns period. The top's flow holds the spine inside them on both sides. Its setup repair times each partition by a
budget view at SS, and its hold repair by a hold budget view at SS and at FF, in which each pin's hold and least
clock-to-output times are moved by the pin's hold slack at the partition's own budgets. The spine therefore gives
each partition pin at least the least outside delay of the table below. Flat timing fails where the spare that the
spine leaves a port group is negative, for setup at SS and for hold at SS and FF. In the flat timing of P4 in M13
that ``make handoff`` writes (S8), the least setup spare at SS is +71.1 ps on ``wc_*``, +21.7 ps on ``rd_*`` and
+102.4 ps on ``scan_in``, and the least hold spare is +26.0 ps, on ``rd_*`` and ``scan_out`` at FF. P4 in E7
(release 1.3) gave +71.1 ps, +21.7 ps, +107.3 ps and +26.0 ps, and B9 in E7 (release 1.2) +70.4 ps, +22.4 ps, +106.6
ps and +26.0 ps. The setup spares differ by the partition's slack alone at its budgets, whose reference register
differs between B9 and P4 (section `What was not run or rests on estimates`_).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition ports
     - Outside share (setup)
     - Least outside delay (hold)
   * - ``rc_valid``, ``rc_row``
     - 65% (613 ps)
     - 25 ps
   * - ``wc_valid``, ``wc_half``
     - 65% (613 ps)
     - 35 ps
   * - ``wc_row``, ``wc_data``
     - 72% (679 ps)
     - 35 ps
   * - ``wc_credit``
     - 65% (613 ps)
     - 0
   * - ``rd_valid``, ``rd_data``
     - 79% (745 ps)
     - -10 ps
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 65% (613 ps)
     - 0


Liberty views
=============

The Liberty views of both levels are written from the routed layout in the ``func`` mode, one corner a session, from
the ``views`` constraints and the extracted wires of that corner. They leave out three margins that the routed
timing of each level holds: the 28 ps setup uncertainty, the 8 ps hold uncertainty and the 5% OCV derate of the
clock-to-output paths. ``make liberty-compare`` times each level's routed layout the way its views were written and
compares every setup, hold, clock-to-output and least clock-to-output arc of every port at SS, TT and FF. For
release 1.4 it writes ``build/kvs_rev3/reports/liberty_compare.txt`` for the top and
``build/kvs_bank_spares/reports/liberty_compare.txt`` for the partition, and it fails on a missing file, port, arc
or table.

The figures below come from ``make handoff`` on P4 and on M13 timed with the views of P4 (release 1.4, release run
S8). Each figure is the view's value less the routed value, the worst port of the level, and names that port. The
same comparison on P4 and E7 (release 1.3, S7) and on B9 and E7 (release 1.2, S6) gave the same figures at every
corner, and the partition's arcs of P4 lie within 0.16 ps of those of B9 (section `Changing the partition`_).

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 30 30

   * - Level
     - Corner
     - Setup arcs
     - Hold arcs
     - Latest clock-to-output
     - Least clock-to-output
   * - ``kvs``
     - SS
     - -28.0 ps
     - -8.0 ps
     - -63.9 ps (``rdat_data[22]``)
     - +46.9 ps (``scan_out[7]``)
   * - ``kvs``
     - TT
     - -28.0 ps
     - -8.0 ps
     - -47.8 ps (``rdat_data[22]``)
     - +36.1 ps (``scan_out[7]``)
   * - ``kvs``
     - FF
     - -28.0 ps
     - -8.0 ps
     - -39.0 ps (``rdat_data[2]``)
     - +29.9 ps (``scan_out[7]``)
   * - ``kvs_bank``
     - SS
     - -28.0 ps
     - -8.0 ps
     - -31.9 ps (``scan_out[3]``)
     - +13.0 ps (``rd_data[116]``)
   * - ``kvs_bank``
     - TT
     - -28.0 ps
     - -8.0 ps
     - -23.1 ps (``scan_out[3]``)
     - +9.3 ps (``rd_data[116]``)
   * - ``kvs_bank``
     - FF
     - -28.0 ps
     - -8.0 ps
     - -18.7 ps (``scan_out[3]``)
     - +7.2 ps (``rd_data[374]``)

A negative setup or hold figure means that the view asks for less than the layout needs, a negative latest
clock-to-output means that the view's data arrives earlier than the layout's, and a positive least clock-to-output
means that it leaves later. Each of these makes your check optimistic.

On the hold side, every hold arc of both levels is early by exactly the 8 ps hold uncertainty at every corner,
and every least clock-to-output arc is late, by up to 29.9 ps at FF at the top (``scan_out[7]``, 22.2 ps on
``rdat_*``) and 7.2 ps in the partition. The comparison reports the early derate of 0.95 as covering the least
clock-to-output at every corner. A check that you make through the views is optimistic by these amounts, and you
must add the margins below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check through the views
     - Margin to add
   * - Hold at the block's inputs
     - A hold uncertainty of at least 8 ps on the block's clock, at every corner
   * - Hold at the registers that capture the block's outputs
     - An early derate of 0.95 on the block's clock-to-output arcs, or at least the largest least clock-to-output
       figure of the table at each corner (46.9 ps at SS and 29.9 ps at FF for ``kvs``)
   * - Setup at the block's inputs
     - A setup uncertainty of at least 28 ps on the block's clock
   * - Setup at the registers that capture the block's outputs
     - At least the largest latest clock-to-output figure of the table at each corner (63.9 ps at SS for ``kvs``)


Scan
====

The block is full scan. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns
(100 MHz). In the ``func`` mode both are 0, and ``test_mode`` is static. ``test_mode`` passes both resets
straight to the flops, and ``scan_en`` enables the clock gates. No chain mixes clocks, and the chains hold no
lockup latches. The scan flops have an inverted output only, and a chain with an odd number of flops therefore
returns its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 10 46 12 16

   * - Chain
     - Clock
     - Path
     - Flops
     - Output
   * - 0, 4, 8 and 10
     - ``clk``
     - A share of the spine and chains 0 and 1 of ``u_bank0`` (chain 0), ``u_bank2`` (chain 4), ``u_bank4``
       (chain 8) or ``u_bank5`` (chain 10)
     - 1,297, 1,297, 1,299 and 1,299
     - inverted
   * - c = 1 to 3, 5 to 7, 9, 11 to 15
     - ``clk``
     - A share of the spine and two chains of ``u_bankB`` with B = c div 2, first its chain 2 x (c mod 2) and
       then its chain 2 x (c mod 2) + 1
     - 1,298
     - true
   * - 16
     - ``pclk``
     - The ``pclk`` registers of the spine
     - 116
     - true
   * - Partition 0 to 3
     - ``clk``
     - Inside ``kvs_bank``
     - 535, 536, 535, 536
     - 0 and 2 inverted

The ports of each ``clk`` chain stand at the end of the block nearer its partition, so chains 4 to 7 and 12 to 15
(through ``u_bank2``, ``u_bank3``, ``u_bank6`` and ``u_bank7``) enter and leave at the east edge, and all other test
ports are on the west edge (see `Pins`_). The lengths come from the scan stitching of T27 and B9 and from the ECO,
which puts each new flop of revision 2 into the chain of the nearest bit of the same register (E7), and from the
metal-only change, which puts each new flop of revision 3 after a register of its own clock that is directly linked
in a chain (M13). Against release 1.1, chain 8 has one flop more and now returns its input inverted, and chain 16
has four more (E7); against release 1.3, chain 10 has one flop more and returns its input inverted, and chain 16 has
four more again (M13). The spare flops of the spine band stay outside the chains (section `Spare cells`_), and so do
those of the partition in release 1.3 (section `Changing the partition`_). The scan shift simulation shifted through
the 4 chains of P4 and the 17 chains of M13 (20,884 flops) in release run S8, with the 29 spare flops left listed
outside them, and passed, as it did through those of E7 (20,879 flops, 34 spare flops) in S7. The longest chain
takes 1,299 shift cycles, which is 12.99 us at 10 ns. The ``shift`` mode met timing at 10 ns in M13 with +5,370.6 ps
of setup at SS and +23.0 ps of hold at FF (sign-off, S8), and in E7 with +5,734.3 ps and +23.2 ps.


Changing the released top
=========================

A late change of function to the released top is made as an ECO on its routed database, so that its placement,
its clock tree and every wire that the change does not touch stay as they were. Revision 2 of the register map
(*Sohar-KVS interface*, section Register map revisions) was made this way on the routed top of release 1.1, and
a later change follows the same steps.

#. The start. ``make eco-layout`` rebuilds the partition and the top of release 1.1 from the unchanged sources and
   checks the SHA-256 of both levels' DEF and netlist against ``eco/start.sha256`` (B9 and T27). It stops on any
   difference, because the edit is only valid on that database.
#. The patch. The RTL, model and testbench change is a set of patches in ``eco/``, which make applies to a copy
   of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. ``designs/kvs_eco.json`` lists the copy, and
   ``signoff/kvs_eco.toml`` signs it off with the top's locked limits. ``rtl/`` itself is never edited.
#. The cones. The copy is synthesized with the top's own script. ``scripts/eco_cones.py`` compares every
   register input and output port of the two syntheses, by random patterns and then by a solver, and lists the
   registers whose fan-in changed and the new ones. Nets of the new cones that the routed top already has under
   the same name and driver are proved equal and taken over. The rest of the cones is copied.
#. The edit (``flow/kvs_eco/edit.tcl``, ``edit_shift.tcl``). The new gates are placed at the centre of the pins
   that they drive, new flops beside the next lower bit of their register on that bit's clock leaf net and scan
   chain, and gates left without a load are swept. Placement runs with every start cell locked, and with the
   row stretches under the start's M1 and M2 wires blocked, because the router may not move those wires to
   reach a new pin. Repair works on the new cells and the touched nets alone, in both modes, and long wires get
   strong buffers held from resizing.
#. The route (``flow/kvs_eco/route.sh``). Every net that the edit did not touch is written as special wiring
   into a scratch layout, the touched nets are routed there, and their wiring is spliced into the edited
   layout. Changed nets that came closer to a clock net than its spacing rule are routed again with a rule of
   their own. The stage then fills the rows, compares the wiring with the start and fails when a net outside
   the touched list differs, and fails when the partition clock pins spread more than 2 ps beyond T27's 7.7 ps.
#. The checks. ``signoff run signoff/kvs_eco.toml`` signs off the edited layout, with a ``[frozen]`` table
   against the start (no start cell moved, and no net rerouted beyond the 132 that the change touches).
   ``make signoff`` runs the scan shift, the four-state reset check, the SLVT share, flat timing and the level
   checks on the ECO's layout as well as on those of releases 1.1 and 1.3.

Spare cells
-----------

The ECO of revision 2 also puts 8 clusters of spare cells into the spine band for later changes in metal only.
Each cluster holds 3 scan flops, a clock gate, 6 INVx1, 5 NAND2x1, 6 NOR2x1, 2 AOI21x1, 4 OAI21x1, 2 AOI22x1,
3 OAI22x1, an AO22x1 in place of the 2:1 mux that the kit lacks, and 2 BUFx2, with every input held low by the
cluster's own tie cell. Revision 2 synthesized onto these cell types alone and cut at the nets that the routed top
has takes 5 flops and 53 gates (``make eco-spare-sizing``), and it sits at the bridge's end of the band, so the two
clusters nearest the bridge hold it whole. The spare flops have their clocks tied and stay out of the chains:
on a clock leaf net they would load the tree and move the skew that the ECO must hold. The scan check lists them
as spares with that reason. The partition's spares of release 1.3 are described in section
`Changing the partition`_.

The map below is from the layout of E7 (``build/kvs_eco/reports/spare_map.txt``). Every named cell of the spine
units lies within 110 um of a cluster, the farthest being a page-table register in the channel between the
first two columns, 104.8 um from cluster 1. A unit's nearest cluster below is the one nearest its centre.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Nearest units
   * - 0
     - 41.8, 135.0
     - ``u_apb_regs``, ``u_apb_bridge``, ``u_apb_reset_sync``, ``u_wr_ingress``
   * - 1
     - 106.5, 129.9
     - ``u_free_list``, ``u_seq_state``, ``u_core_reset_sync``
   * - 2
     - 186.5, 136.6
     - ``u_page_table``, ``u_read_seq``
   * - 3
     - 267.3, 137.0
     - ``u_wr_issue``
   * - 4
     - 337.8, 126.3
     - none, no unit has its centre nearest
   * - 5
     - 411.1, 126.3
     - none, no unit has its centre nearest
   * - 6
     - 485.1, 126.9
     - none, no unit has its centre nearest
   * - 7
     - 558.7, 127.3
     - ``u_return_mux``

.. image:: images/kvs_eco_spares.png
   :alt: spine band of the ECO's layout with the spare clusters and the cells of the change highlighted

A change in metal only
----------------------

Once the base layers of the top are fixed, a change of function is made with the spare cells and new wires alone:
every cell of the start, fill included, keeps its type, name and place. Revision 3 of the register map
(``RELEASE_DONE``) was made this way on E7 with P4, which gave layout M13 (*Metal-only change: revision 3 of the
register map on E7*). A later change follows the same steps, with its own patches and configuration.

#. The start. ``make rev3-layout`` rebuilds E7 and P4 from the unchanged sources and checks the SHA-256 of their
   DEF and netlists against the release run that handed them over (``eco/rev3_start.sha256``, run S7). It stops on
   any difference.
#. The patches. The model and testbench change, then the RTL change, are patches in ``eco/`` that make applies
   after revision 2's to a copy in ``build/rev3/src``. ``designs/kvs_rev3.json`` lists the copy.
#. The cones (``scripts/metal_cones.py``). The copy is synthesized onto the spare cell types alone and compared,
   register by register, with the start's own netlist, with ``scan_en`` and ``test_mode`` held at 0 and the scan
   outputs left out. A solver proves every unchanged cone equal. Nets of the new cones that the start already has
   are taken over, and a gate whose output is the complement of a start net becomes an inverter of that net.
#. The assignment (``flow/kvs_rev3/assign.tcl``). Each new gate and flop takes the free spare nearest to the pins
   that it connects, where a spare of another type may stand in with joined or tied inputs. Nets of x1 drivers
   are kept short where the clusters allow. The change's loads on a start net of little setup slack, on a port
   without a buffer, and on any net that a routed trial of the change takes past the slew limit, go through a
   spare buffer of their own.
#. The edit (``flow/kvs_rev3/edit.tcl``). The spares' inputs leave their tie net for the change's nets, and the
   changed registers take their new cones. New flops join the clock leaf net and scan enable of a chained
   register of their own clock and follow it in its chain, so no chain ends on a new flop. Gates of the old cones
   that lose every load keep their place, their inputs go to the nearest tie net, and they count as spares from
   then on. The edit fails if any cell was added, removed or changed.
#. The route and the checks. Only the changed nets are routed, with every other wire held, as in the top's ECO.
   The stage fails on a cell added, removed, resized, renamed or moved, on changed wiring outside the list of
   changed nets, on a changed net closer to a clock net than that net's rule, and on a partition clock pin spread
   more than 2 ps over E7's 7.7 ps, and reports the largest clock arrival change of a start register.
#. The sign-off. ``signoff/kvs_rev3.toml`` signs off the result with a ``[frozen]`` table against E7 that keeps the
   base layers and allows no cell added, removed, resized or moved, and ``make signoff`` runs the project's own
   checks on it with P4.

The spares that revision 3 uses, and those that it leaves (from ``build/kvs_rev3/reports/assignment_clusters.tsv``
of M13):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used by revision 3
     - Left
   * - 0
     - 3 SDFHx1, 2 AOI21x1, 2 AOI22x1, 1 BUFx2, 2 INVx1, 5 NAND2x1, 6 NOR2x1, 4 OAI21x1, 3 OAI22x1
     - 1 AO22x1, 1 BUFx2, 1 ICGx1, 4 INVx1
   * - 1
     - 2 SDFHx1, 2 AOI21x1, 2 AOI22x1, 1 BUFx2, 2 INVx1, 3 NAND2x1, 1 NOR2x1, 1 OAI21x1, 3 OAI22x1
     - 1 AO22x1, 1 BUFx2, 1 ICGx1, 4 INVx1, 2 NAND2x1, 5 NOR2x1, 3 OAI21x1, 1 SDFHx1
   * - 2 to 7
     - none
     - each 35, as placed

Nine gates of revision 2's cones of ``irq`` and ``rdata_reg`` lost every load and now count as spares, in place near
``u_apb_regs`` with their inputs on the tie net of cluster 0, one of them on that of cluster 1
(``build/kvs_rev3/reports/new_spares.tsv``): 3 OA332x1, 2 AO32x1, an AO21x1 and 3 INVx1. The two clusters beside the
bridge are nearly used up: a further change there takes its spares from cluster 2 and beyond, about 115 um from the
bridge's registers, and needs its own taps on the long nets.

.. image:: images/kvs_rev3_change.png
   :alt: west end of the spine band of M13 with the changed nets, the spares used and the free spares highlighted

The picture shows the west end of the band (x 0 to 200 um) in M13, drawn by ``make rev3-picture``: the 99
changed nets, the spares that the change uses, the gates turned into spares and the free spares.

Changing the partition
----------------------

Release 1.3 puts spare cells into the partition as well, so that a later fix inside ``kvs_bank`` can be made in
metal only. They were added as an ECO on the routed layout of B9, the partition of releases 1.1 and 1.2, which
gave layout P4. The partition's RTL, function, ports, pins and budgets stay those of B9.

#. The start. ``make bank-spares-layout`` rebuilds B9 from the unchanged sources and checks the SHA-256 of its
   DEF, netlist and synthesis against ``bank_eco/start.sha256``. It stops on any difference.
#. The clusters (``flow/kvs_bank_spares/spares.tcl``). The fill is taken out, and five clusters of 50 cells are
   created, each with every input on its own tie cell. The spares are placed with every start cell locked, and
   the placer is kept off the row stretches under the start's M1 and M2 wires (8,784 in B9), off the via columns
   under the 52 M5 straps of the grid (0.2 um on each side), and 4 um away from the SRAMs and 3 um away from the
   port buffers at the pin edge. A centre whose 10 um window has too little free room moves one window at a
   time, by at most 20 um.
#. The route (``flow/kvs_bank_spares/route_ties.tcl``). The five tie nets are routed with every other wire held,
   as in the spine's ECO. Every start net is written as special wiring into a scratch layout, the tie nets are
   routed there, and their wiring is spliced into the edited layout. The stage then checks that no tie net came
   closer to a clock net than the clock's rule allows, and fills the rows again.
#. The checks. The stage fails when a start cell was removed, moved, turned or retyped, and when the wiring of any
   net other than the tie nets differs from B9's. It times the spared partition at SS, TT and FF and writes its
   views. It then times both layouts at SS and FF in both modes, and each input's setup and hold arc (its required
   time less its arrival at the port, timed without clock reconvergence pessimism), each output's latest and least
   arrival, the worst internal setup and hold paths and each register's clock arrival must stay within 0.5 ps of
   B9's. The abstract must have the pins and obstructions of B9, and the Liberty arcs must stay within 0.5 ps of
   B9's at SS, TT and FF. ``signoff run signoff/kvs_bank_spares.toml`` signs off the spared partition with a
   ``[frozen]`` table against B9 (no start cell moved or resized, and no net rerouted beyond the five tie nets).
   ``make signoff`` runs the project's own checks on P4 with E7, together with the cases that the checks against
   B9 must refuse (``make test-bank-spares-check``).

In P4 the stage added 250 cells and left every cell of B9 in its place, orientation and type. Only the five tie
nets differ from the wiring of B9, and none of them came closer to a clock net than its rule. The comparison with
B9 gave these largest changes (P4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - In B9 and P4
     - Largest change
   * - Input setup and hold arcs, SS and FF, both modes
     -
     - -0.149 ps setup and -0.085 ps hold (``wc_data[179]``, SS)
   * - Output latest and least arrivals
     -
     - +0.001 ps
   * - Worst internal setup and hold, SS (``func``)
     - +119.410 ps and +39.765 ps
     - none
   * - Worst internal setup and hold, FF (``func``)
     - +483.737 ps and +14.848 ps
     - none
   * - Register clock arrival, SS
     - 178.81 to 192.63 ps
     - +0.06 ps
   * - Register clock arrival, FF
     - 101.31 to 114.37 ps
     - +0.03 ps
   * - Liberty arcs, SS, TT and FF
     -
     - +0.16 ps (``wc_data[179]`` setup, SS)
   * - LEF abstract
     - the pins and obstructions of B9
     - none

Each cluster holds 2 scan flops, a clock gate, 10 INVx1, 7 NAND2x1, 7 NOR2x1, 6 AOI21x1, 4 OAI21x1, 3 AOI22x1,
6 OAI22x1, an AO22x1 for the 2:1 mux, 2 BUFx2 and a TIELOx1 that holds every input low. The set was sized by
``make bank-spare-sizing`` from four changes of the partition's control logic that end at its outputs
(*Sohar-KVS plan*, section Spare cells in the partition, by ECO), each a patch in ``bank_eco/sizing/`` that no
released layout carries. Each patched copy is synthesized onto the spare types alone and cut at the nets of B9,
as the spine's sizing does. The largest case (``partner_wait``) takes 169 gates and 1 flop. The five clusters hold
the largest count of every type with at least 13% margin, and their 250 cells are 2.5% of the 9,947 logic cells
of B9 and take about 27.3 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Type
     - In each cluster
     - In P4
     - Largest sizing case
   * - SDFHx1 (scan flop)
     - 2
     - 10
     - 2
   * - ICGx1
     - 1
     - 5
     - 0
   * - INVx1
     - 10
     - 50
     - 42
   * - NAND2x1
     - 7
     - 35
     - 28
   * - NOR2x1
     - 7
     - 35
     - 31
   * - AOI21x1
     - 6
     - 30
     - 25
   * - OAI21x1
     - 4
     - 20
     - 15
   * - AOI22x1
     - 3
     - 15
     - 12
   * - OAI22x1
     - 6
     - 30
     - 26
   * - AO22x1
     - 1
     - 5
     - not a sizing type
   * - BUFx2
     - 2
     - 10
     - 0
   * - TIELOx1
     - 1
     - 5
     - not a sizing type

The clusters stand where the partition's logic is, two in the channels between the SRAM pairs and three in the
band above the SRAMs. The map below is from the layout of P4 (``build/kvs_bank_spares/logs/spares.log``). Three
centres moved from their planned place to find room. Every logic cell of the partition lies within 60 um of a
cluster, which is 10 fF of wire, under half of the 23 fF output limit of AOI21x1 at SS, so a metal-only fix needs
no repeater. The farthest is ``u_wbuf.gen_entry[5].data_q[0]``, 46.2 um from cluster 0.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Planned centre (um)
     - Logic nearest to it
   * - 0
     - 35.3, 68.0
     - 35.3, 58.0
     - write buffer entries in the west channel
   * - 1
     - 104.7, 48.1
     - 104.7, 58.0
     - write buffer entries in the east channel
   * - 2
     - 25.0, 87.5
     - 25.0, 87.5
     - read register, at the west end of the band
   * - 3
     - 60.0, 89.9
     - 70.0, 90.0
     - pointers, credit count, command register and forwarding select, in the middle of the band
   * - 4
     - 115.0, 87.5
     - 115.0, 87.5
     - read register, at the east end of the band

.. image:: images/kvs_bank_spares.png
   :alt: routed partition P4 with its five spare clusters highlighted

The spare flops have their clocks tied low and stay outside the four chains, and the scan check lists them as
spares with the same reason as those of the spine. The partition's clock tree, chains and hold figures therefore
stay those of B9.

The partition is one hardened layout placed eight times, four of them mirrored, so every instance carries the
250 spares (2,000 in the block) and takes a fix made with them. Such a fix is a new ECO run on P4, made the way P4
was made on B9. It changes the partition's layout, its GDS, netlist and SPEF, and its Liberty views where the
change touches the timing of a port, and all eight instances take the new views. The top's DEF and netlist stay,
because no pin moves. The top must still be merged again with the new partition GDS and timed again with the new
Liberty views, flat timing across all eight instances must be run again, and the top needs a sign-off
configuration of its own like ``kvs_eco_spares``. A change that needs a new pin, or more cells than the spares
hold, reopens the partition's layout and with it every budget of the top.


What was not run or rests on estimates
======================================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Effect
   * - SRAM model
     - ``fakeram_256x128`` has a typical view only, which the constraints derate by 10% early and late.
       Paths through an SRAM (B9), and the power, current and IR drop above, are estimates.
   * - SRAM layout
     - The kit has no SRAM layout. The GDS of both levels holds the SRAM cells empty, and DRC and LVS took them
       as black boxes by their LEF pins (B9, E7). A real macro layout must replace them before chip-level DRC
       and LVS.
   * - TT not timed flat
     - Flat timing ran at SS and FF in both modes. At TT each level was timed alone by sign-off, with +78.3 ps
       of setup in B9, +158.4 ps in E7 and +147.6 ps in M13 (``func``).
   * - Partitions timed as abstracts
     - The top's sign-off (E7, M13) times each partition by its Liberty view, which is written from the routed
       partition in the ``func`` mode, that of B9 in ``kvs_eco`` and that of P4 in ``kvs_eco_spares`` and
       ``kvs_rev3``. Only the flat timing of B9 or P4 in E7 or M13 times the partitions from their netlist and
       SPEF. The top's LVS traced the
       partitions to their pins only, and the top's power counts each partition at the 32.29 mW of B9.
   * - Liberty views
     - Both levels' views were compared arc by arc with their routed timing at SS, TT and FF (section Liberty
       views), and those of P4 with those of B9. The comparison times each level alone, not inside the chip.
   * - Reset assertion
     - An assertion of ``rst_n`` reaches ``wr_ready`` through the asynchronous clear of the synchronizer's
       flops. No figure on this page times that path against its 943 ps bound (E7).
   * - Extraction corners
     - The SPEF of SS, TT and FF come from one set of extraction rules and have the same wire capacitance
       (133.6 pF in E7, 134.2 pF in M13, 16.9 pF in B9). Only the cells differ between corners.
   * - DRC, LVS and antennas
     - The DRC deck ran on 318 of the top's 1,586 windows (E7) and on 36 of the partition's 140 (B9). It left
       517,357 markers at the top and 12,861 in the partition unjudged, in rules that stock blocks also break.
       The kit has no LVS deck and no antenna rules. LVS traced metal to the cell pins without extracting
       devices, and no antenna check ran.
   * - Scan enable and capture
     - ``scan_en`` and ``test_mode`` are constant in each mode, and their switching is not timed. A capture
       cycle with ``test_mode`` at 1 is not a constrained mode either. ``scan_en`` reaches 3,738 scan flops,
       16 clock gates and the eight partitions through 209 buffers in 25 levels (T27). The ECO joins each of
       its 5 new flops to the scan enable net of the neighbouring bit (E7), and the 24 spare scan flops have
       their scan enable tied low, 19 of them after the metal-only change, whose 5 new flops take the scan
       enable of the register before them in their chain (M13). So have the 10 spare scan flops of each
       partition since release 1.3 (P4).
   * - Power activity
     - The activity comes from a simulation without cell delays and leaves glitch power out (B9, E7).
   * - Orientation and halo
     - Only R0 was built and analysed, and no halo for the chip is set.
   * - Reference register of the partition's port budgets
     - The partition's constraints take the reference of its port budgets from the register nearest the mean clock
       arrival. The tie wires' coupling moved that mean by hundredths of a ps, and at SS the constraints of P4
       take ``u_wbuf.gen_entry[5].data_q[75]`` in place of B9's ``rd_data[203]``. Its common clock path with the
       launching register differs, and with it the clock reconvergence credit, so the flow's own final timing of
       P4 reads +3.7 ps of setup at SS on ``rd_data[116]`` against +19.9 ps in B9 (a credit of 8.2 ps against
       25.2 ps). The arcs of the views do not depend on that choice and match those of B9 within 0.16 ps. The
       flat timing of P4 in E7 is given in `Port timing`_.
   * - Clean rebuild
     - ``make signoff`` and ``make handoff`` from a clean checkout of release 1.4 with an empty build folder (run
       S8) rebuilt B9, T27, E7, P4 and M13 bit for bit, as S7 did B9, T27, E7 and P4 for release 1.3. The protocol
       models and the partition's spare sizing are not part of that rebuild.
