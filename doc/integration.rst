===========================
Sohar-KVS integration notes
===========================

Sohar-KVS is the key-value cache scratchpad of one matrix core, built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C). Each matrix core of the chip places one top level ``kvs`` as a hard block. The block holds its
eight bank partitions (``kvs_bank``, placed as ``u_bank0`` to ``u_bank7``) inside its GDS. You place it, feed
its power mesh from the chip's bumps and connect its pins on its west and east edges. What the ports do is
specified in *Sohar-KVS interface*, and how the block is built in *Sohar-KVS plan*.

Release 1.5 is partition run P4 and top run T32 of *Runs*. The RTL now holds revision 3 of the register map and two
mends at the ports of ``kvs`` (*Sohar-KVS interface*, sections APB reset and Requests and credits), and T32 is the
top laid out again from that RTL by the top flow, with the eight spare clusters of the spine band placed before
global placement (*Top: laid out again with the port mends (T28 to T32)*). T32 keeps the floorplan scripts of
release 1.1, so its outline, partition placement, power grid and bump points are those of T27, and it takes the
pins of T27 from the released pin table at the start of placement (section `Pins`_). Its cell placement, clock
tree and scan chains are its own. P4 is the routed partition B9 with five clusters of spare cells, added by an ECO
that moved no cell of B9 and rerouted none of its wires (section `Changing the partition`_), and is the partition
of releases 1.3 and 1.4 as well. T32 is merged with the GDS of P4 and timed with the views of P4, and the
configuration ``kvs`` signs off T32 with P4. That sign-off passed all 29 of its checks that apply, with +22.7 ps of
setup at SS and +27.8 ps of hold at FF in the ``func`` mode.

``make signoff`` signs off five configurations: ``kvs_bank`` (B9), ``kvs_bank_spares`` (P4), ``kvs`` (T32 with
P4), and ``kvs_bank_1150`` and ``kvs_1150`` of the 1.15 GHz grade, which this page does not cover. It also runs the
project's own checks on T32 with P4. Releases 1.1 to 1.4 (B9 with T27, B9 with E7, P4 with E7 and P4 with M13)
are built and signed off from commit f012012. P4 keeps the outline, pins, budgets, clock tree and scan chains of
B9, so a figure of the partition below names B9 where P4 keeps it. Every other figure names the run that made it,
T32 or P4, or the sign-off of ``kvs``, which is that of T32 with P4.


Hand-off views
==============

``make handoff`` writes the views of release 1.5 into ``build/handoff/``, those of the partition from P4
(``build/kvs_bank_spares``) and those of the top from T32 (``build/kvs_spared``), timed with the views of P4. The
top's folder holds the database, DEF and netlist of T32, its own final timing with the Liberty views of P4, and the
top's views written from that timing. The hand-off holds the same 32 files as in release 1.4, listed in
``MANIFEST.txt``, and the flat timing summary is that of P4 in T32. ``make handoff`` also writes the views of the
1.15 GHz grade into ``build/handoff_1150/``.

Against release 1.4, the partition's views are unchanged. The top's views carry the two mends at the ports and T32's
own placement, clock tree and scan chains, so you must take every view of the top again. Its outline and its
pins, with their sides, layers and shapes, are those of release 1.4 (section `Pins`_). The
partition's LEF abstract has the pins and obstructions of B9. It lists the supply pins first, because the layout of
P4 is read from DEF, but the shapes of every pin are those of B9. The partition's Liberty arcs lie within 0.16 ps of
those of B9.

``MANIFEST.txt`` in that folder lists each file with its size, SHA-256 digest and run, and the commit that wrote the
folder with any files that differed from it. Take the files of one manifest together, because the top is built on
the partition's abstract and timing views of the same pair of runs. Before it copies anything, ``make handoff``
holds both abstracts to the floorplan and times both levels flat. On P4 and T32, both abstracts passed their
checks and flat timing passed in both modes at SS and FF.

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
(runs P4 and T32)* gives the summary of release 1.5 as a table.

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
     - T32
   * - ``kvs_bank``
     - 139.968 x 98.280 um
     - 13,756.1 um2
     - B9

The outlines are the die-area goals fixed at RTL freeze (*Sohar-KVS plan*, section Outlines). Inside the top,
the lower row of partitions is placed R0 from y = 5.130 um and the upper row MX from y = 151.200 um, which leaves
the spine band between y = 103.410 and 151.200 um (T32). The top's core is its whole die, and its cell rows and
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
     - Signed off and analysed (T32)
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
     - Use inside ``kvs`` (T32)
   * - M1, M2
     - Cell rails, and signal wires on M2
   * - M3 to M6
     - Signals. The partitions route on M2 to M6, and the spine band carries its buses east on M4 and M6.
   * - M7
     - Signals and the clock trunk, and power straps 0.288 um wide with a VDD and VSS pair every 2.7 um
   * - M8, M9
     - Power mesh only, straps 1.6 um wide with each rail every 8 um

Sign-off of ``kvs`` found no signal net above M7 and no supply wire above M9.


Pins
====

The block has 922 signal pins, 391 on the west edge and 531 on the east edge, all within the spine band on the
horizontal layers M4 and M6. The read data and the scan ports of the chains through ``u_bank2``, ``u_bank3``,
``u_bank6`` and ``u_bank7`` are on the east edge, and every other port is on the west edge. The pins are those of
release 1.1 (T27), whose pin placer spread each group over the band, so the groups overlap in height. The top's
floorplan script places the pins in the order of the synthesized netlist, which a new synthesis changes, so the
top flow replaces them at the start of placement with the released pin table (``flow/kvs/pin_table.tcl``, written
from the floorplan of T27). Every one of the 922 pins of T32 has the layer and the shape of that table, in its
routed DEF and in its LEF abstract, and the table below is the same as in releases 1.1 to 1.4. Take each pin's
position from the LEF abstract.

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

The table is taken from the routed DEF of T32, at the centre of each pin. The partition's 801 signal pins lie on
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
     - Value (T32, as in T27)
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
     - P4
   * - ``kvs``, from the bump points
     - 2%
     - 1.47% (10.3 mV, in ``u_bank5``)
     - 1.33% (9.32 mV, in ``u_bank7``)
     - T32

The drop of the chip's grid, bumps and package comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 28 12

   * - Current estimate
     - Value
     - Run
   * - Block power on the top bench's workload at TT, 0.7 V
     - 271.8 mW, of which 258.3 mW in the eight partitions
     - T32
   * - Partition power on its own bench's workload (``random``, seed 1), which the top counts for each
       partition
     - 32.29 mW, of which 28.30 mW in its four SRAMs
     - P4
   * - Block current, 271.8 mW / 0.7 V
     - 0.39 A
     - derived from T32
   * - Current of one bump site, 0.39 A over the 90 sites of a rail
     - 4.3 mA
     - derived from T32

Each SRAM counts its model's own power and 4 mW while accessed, and all 32 are counted as accessed. The power,
the current and the IR drop therefore rest on that estimate and are pessimistic.


Clocks
======

The block has two clocks, ``clk`` (943 ps) and ``pclk`` (10 ns), asynchronous to each other. Both run at 10 ns in
the ``shift`` mode. The ``clk`` tree starts at the west pin, runs a trunk along the spine band and drops to each
partition's ``clk`` pin. The trunk runs in the middle of the cell row that holds the clock pin, between the via
pads of the power grid on the row boundaries. The ``pclk`` tree stays local to the APB logic at the west end. The
table gives the insertion delay from each clock pin to the registers, from the flow's clock reports of T32 timed
with the views of P4.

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
     - 572.0 ps
     - 461.9 ps
     - 398.4 ps
   * - ``clk``
     - Late arrival, least and most over 3,635 registers
     - 604.2 to 621.9 ps
     - 486.3 to 506.8 ps
     - 417.4 to 439.8 ps
   * - ``pclk``
     - Mean, which the port budgets count from
     - 105.0 ps
     - 79.7 ps
     - 65.9 ps
   * - ``pclk``
     - Late arrival, least and most over 119 registers
     - 108.3 to 125.5 ps
     - 80.1 to 97.9 ps
     - 64.7 to 83.0 ps

Sign-off of ``kvs`` reads the mean arrival of ``clk`` as 574.2, 464.8 and 401.7 ps, and of ``pclk`` as 104.9, 79.8
and 66.1 ps, at SS, TT and FF. It holds the port registers of ``clk`` within 8.1 ps of their mean at SS (limit
47.15 ps), and the worst clock-pin slew is 30.6 ps at TT (limit 60 ps).

The port budgets count from the mean arrival at the block's port registers. Balance the block's ``clk`` pin as
a sink whose insertion delay is the mean above, against the chip's registers that drive or capture the block's
ports, so that both see the same edge. Any skew that your tree leaves between them counts against the budgets of
`Port timing`_. Treat ``pclk`` the same way with its own insertion delay. The two clocks need no balance against
each other, because the block synchronizes all crossings between them. The analysis assumed a
``BUFx2_ASAP7_75t_R`` driving each clock pin.

You need not treat the partitions separately. The top balances each partition's ``clk`` pin against the spine's
registers of its column with the partition's insertion delay from its Liberty view, which the views of P4 give in
T32 as 168.7 to 171.2 ps at SS, 125.5 to 126.9 ps at TT and 102.9 to 103.8 ps at FF. It then delays the earlier of
its four columns to the latest, so that paths between columns see little skew. The route stage repeats both steps
on the global routes. Once routed, the ``clk`` pins of the eight partitions lie within 18.4 ps of each other at SS
(457.2, 454.9, 454.8 and 439.3 ps in columns 0 to 3 of the lower row, and within 0.5 ps of these in the upper row),
and the registers inside the partitions are reached from 3.7 ps before to 14.9 ps after the late mean of the
spine's registers (T32). Column 3 (``u_bank3`` and ``u_bank7``) is the early one. The routed arrival at the spine
registers of each column was not measured on T32.


Resets
======

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer of its
clock, and both clocks must run while either reset is asserted. The rules below are those of *Sohar-KVS
interface*, sections Clocks and resets, Core reset, APB reset, Reset lengths and Initial credits.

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
       when ``rst_n`` rises too close to an edge. A request's credit that falls due in one of these cycles is
       returned in the first cycle after them that carries no other credit.
   * - Read requester
     - Must be out of reset by the first credit. Drive its reset from the same ``rst_n`` as the block's, which
       ensures this.
   * - APB access held across an APB reset
     - An access that the block opened before the reset and that you keep in its access phase is not executed
       again. It ends without effect, with ``pslverr`` = 0 and ``prdata`` = 0, at the 4th ``pclk`` edge after
       ``presetn`` rises, or at the 5th when ``presetn`` rises too close to an edge.

The constraints time both reset inputs from their clock's source edge, without the tree's latency. An assertion
of ``rst_n`` must reach the synchronizers and ready gates within 943 ps, and one of ``presetn`` within 10 ns.
Neither input has a hold check. In the ``func`` mode ``rst_n`` reaches only the two flops of its synchronizer and
the test-mode bypass gate, and the synchronizer's output holds ``wr_ready`` low. In the sign-off of ``kvs`` the
recovery slack at the core reset synchronizer is +458.1 ps at SS. The worst path to ``wr_ready`` starts at the
synchronizer's second flop and has +50.0 ps of setup slack at SS against the ``wr_ready`` budget.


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

The time left inside is derived in *Sohar-KVS plan*, section Timing budgets. In the flat timing of P4 in T32 that
``make handoff`` writes, the worst path from or to a top port has +22.4 ps of setup at SS, from ``wr_data[41]`` to
a register of the write ingress, and +35.1 ps of hold at FF in the ``func`` mode.

The partition's constraints give the outside a share of the period, counted from the mean clock arrival at its pin
registers: 65% for most pins, 72% for the write row and data and 79% for the read data. These are the shares of the
one budget revision (*Sohar-KVS plan*, section Budget revision), and the ``shift`` mode gives the same shares of its
10 ns period. The top's flow holds the spine inside them on both sides. Its setup repair times each partition by a
budget view at SS, and its hold repair by a hold budget view at SS and at FF, in which each pin's hold and least
clock-to-output times are moved by the pin's hold slack at the partition's own budgets. The spine therefore gives
each partition pin at least the least outside delay of the table below. Flat timing fails where the spare that the
spine leaves a port group is negative, for setup at SS and for hold at SS and FF. In the flat timing of P4 in T32
that ``make handoff`` writes, the least setup spare at SS is +24.4 ps on ``wc_*``, +20.6 ps on ``rd_*`` and
+26.8 ps on ``scan_in``, and the least hold spare is +37.9 ps, on ``scan_in`` at FF.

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
release 1.5 it writes ``build/kvs_spared/reports/liberty_compare.txt`` for the top and
``build/kvs_bank_spares/reports/liberty_compare.txt`` for the partition, and it fails on a missing file, port, arc
or table.

The figures below come from ``make handoff`` on P4 and on T32 timed with the views of P4. Each figure is the view's
value less the routed value, the worst port of the level, and names that port. The partition's figures are those
of releases 1.3 and 1.4, and its arcs lie within 0.16 ps of those of B9 (section `Changing the partition`_).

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
     - -58.1 ps (``wr_ready``)
     - +53.4 ps (``scan_out[6]``)
   * - ``kvs``
     - TT
     - -28.0 ps
     - -8.0 ps
     - -44.1 ps (``wr_ready``)
     - +41.0 ps (``scan_out[12]``)
   * - ``kvs``
     - FF
     - -28.0 ps
     - -8.0 ps
     - -36.8 ps (``wr_ready``)
     - +34.0 ps (``scan_out[12]``)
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
and every least clock-to-output arc is late, by up to 34.0 ps at FF at the top (``scan_out[12]``, 24.1 ps on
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
       figure of the table at each corner (53.4 ps at SS and 34.0 ps at FF for ``kvs``)
   * - Setup at the block's inputs
     - A setup uncertainty of at least 28 ps on the block's clock
   * - Setup at the registers that capture the block's outputs
     - At least the largest latest clock-to-output figure of the table at each corner (58.1 ps at SS for ``kvs``)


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
   * - c = 0 to 14
     - ``clk``
     - 227 flops of the spine and two chains of ``u_bankB`` with B = c div 2, first its chain 2 x (c mod 2) and
       then its chain 2 x (c mod 2) + 1
     - 1,298
     - true
   * - 15
     - ``clk``
     - 228 flops of the spine and chains 2 and 3 of ``u_bank7``
     - 1,299
     - inverted
   * - 16
     - ``pclk``
     - The ``pclk`` registers of the spine
     - 117
     - inverted
   * - Partition 0 to 3
     - ``clk``
     - Inside ``kvs_bank``
     - 535, 536, 535, 536
     - 0 and 2 inverted

The ports of each ``clk`` chain stand at the end of the block nearer its partition, so chains 4 to 7 and 12 to 15
(through ``u_bank2``, ``u_bank3``, ``u_bank6`` and ``u_bank7``) enter and leave at the east edge, and all other
test ports are on the west edge (see `Pins`_). The lengths come from the scan stitching of T32, which put its 3,750
spine flops into the 17 chains, and of B9. T32 was stitched anew, so the chain lengths and the inverted chains
differ from those of release 1.4. The spare flops of the spine band and of the partition stay outside the chains
(sections `Spare cells`_ and `Changing the partition`_). The scan shift simulation of the project's own checks
shifted through all 17 chains of T32 with P4 (20,886 flops in 2,726 cycles) with the 34 spare flops of both levels
listed outside the chains. The longest chain takes 1,299 shift cycles, which is 12.99 us at 10 ns. The ``shift``
mode met timing at 10 ns in the sign-off of ``kvs`` with +5,926.6 ps of setup at SS and +27.8 ps of hold at FF.


Changing the released top
=========================

A late change of function to the released top is made on its routed database, so that its placement, its clock
tree and every wire that the change does not touch stay as they were. Two such stages were run on earlier tops:
the ECO of revision 2 of the register map on T27, which gave E7 of release 1.2 (*Top ECO: revision 2 of the register
map on release 1.1 (E1 to E7)*), and revision 3 in metal only on E7, which gave M13 of release 1.4 (*Metal-only
change: revision 3 of the register map on E7 (M1 to M13)*). Their stages (``make eco-layout`` and
``make rev3-layout``) and the spine's spare sizing are no longer part of the build, and they run at commit f012012,
from which releases 1.1 to 1.4 build. Release 1.5 carries revision 3 in its RTL instead.

A change to T32 needs a stage of its own, made like those two, with T32 and P4 as its start:

#. The start. Rebuild T32 and P4 from the unchanged sources, and stop unless the SHA-256 of their DEF and
   netlists equal those of the release run that handed them over.
#. The patch. Put the RTL, model and testbench change into patches in ``eco/`` that make applies to a copy of
   ``rtl/``, ``tb/`` and ``model/``, so that make still rebuilds T32.
#. The edit and the route. Map the changed cones onto new cells with every start cell locked, or onto the spine's
   spares for a change in metal only (section `A change in metal only`_). New flops join the clock leaf net and
   the chain of a register of their own clock. Route only the changed nets, with every other wire held.
#. The sign-off. Give the change a configuration of its own with the top's locked limits and a ``[frozen]``
   table against T32, and run the project's own checks on its layout with P4.

Spare cells
-----------

T32 carries eight clusters of spare cells in the spine band, with the contents of E7's, for later changes in metal
only. Each cluster holds 3 scan flops (SDFHx1), a clock gate (ICGx1), 6 INVx1, 5 NAND2x1, 6 NOR2x1, 2 AOI21x1,
4 OAI21x1, 2 AOI22x1, 3 OAI22x1, an AO22x1 in place of the 2:1 mux that the kit lacks, 2 BUFx2 and a TIELOx1 that
holds every input low, clock pins included. That is 36 cells a cluster and 288 in the band. The set was sized on
revision 2 of the register map, 5 flops and 53 gates, which two clusters hold whole. T32 uses none of them, and no
pin of a spare is on any net but the tie net of its cluster.

The top flow places the clusters after the floorplan and before global placement (``flow/common/spares.tcl``, with
the centres in ``flow/kvs/settings.tcl``). The centres stand on the band's mid-line at y = 127.170 um, every
73.872 um from x = 42.120 um, and each cluster fills the free sites of the rows nearest its centre within a window
8 um wide. The spares are fixed and the gates are held from resizing and removal, so placement and repair go
around them. The spare flops stay unclocked and outside the chains, and the clock tree and the scan enable tree
leave every spare out. The scan check lists the spare flops with that reason.

In T32 every cluster stands at its planned centre and fills three rows, from y = 126.630 to 127.440 um, over
these spans (``build/kvs/final.def``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - Cluster
     - x (um)
   * - 0
     - 38.124 to 46.116
     - 4
     - 333.612 to 341.604
   * - 1
     - 111.996 to 119.988
     - 5
     - 407.484 to 415.476
   * - 2
     - 185.868 to 193.860
     - 6
     - 481.356 to 489.348
   * - 3
     - 259.740 to 267.732
     - 7
     - 555.228 to 563.220

Every placed cell of the spine lies within 67 um of a cluster's centre. The farthest are page-table registers in
the channel between ``u_bank4`` and ``u_bank5``, 66.7 um from cluster 1 (T32).

A change in metal only
----------------------

Once the base layers of the top are fixed, a change of function is made with the spare cells and new wires alone,
and every cell of the start, fill included, keeps its type, name and place. Revision 3 of the register map was made
this way on E7 with P4 in release 1.4. A change in metal only on T32 takes the steps above with these rules of that
stage:

- Each new gate and flop takes the free spare nearest to the pins that it connects, where a spare of another type
  may stand in with joined or tied inputs. A load of the change on a start net of little setup slack, on a port, or
  on a net that a routed trial takes past the slew limit goes through a spare buffer of its own.
- Only connections change. Gates of the old cones that lose every load keep their place, their inputs go to the
  nearest tie net, and they count as spares from then on.
- The stage fails on a cell added, removed, resized, renamed or moved, on a changed net closer to a clock net than
  that net's rule, and on a partition clock pin spread more than 2 ps over T32's 18.4 ps at SS.
- The ``[frozen]`` table keeps the base layers and allows no cell added, removed, resized or moved.

Changing the partition
----------------------

Since release 1.3 the partition holds spare cells as well, so that a later fix inside ``kvs_bank`` can be made in
metal only. They were added as an ECO on the routed layout of B9, the partition of releases 1.1 and 1.2, which
gave layout P4, the partition of releases 1.3 to 1.5. The partition's RTL, function, ports, pins and budgets stay
those of B9.

#. The start. ``make bank-spares-layout`` rebuilds B9 from the unchanged sources and checks the SHA-256 of its
   DEF, netlist and synthesis against ``bank_eco/start.sha256``. It stops on any difference.
#. The clusters (``flow/kvs_bank_spares/spares.tcl``). The fill is taken out, and five clusters of 50 cells are
   created, each with every input on its own tie cell. The spares are placed with every start cell locked, and
   the placer is kept off the row stretches under the start's M1 and M2 wires (8,784 in B9), off the via columns
   under the 52 M5 straps of the grid (0.2 um on each side), and 4 um away from the SRAMs and 3 um away from the
   port buffers at the pin edge. A centre whose 10 um window has too little free room moves one window at a
   time, by at most 20 um.
#. The route (``flow/kvs_bank_spares/route_ties.tcl``). The five tie nets are routed with every other wire held,
   as in the top's ECO of release 1.2. Every start net is written as special wiring into a scratch layout, the
   tie nets are routed there, and their wiring is spliced into the edited layout. The stage then checks that no
   tie net came closer to a clock net than the clock's rule allows, and fills the rows again.
#. The checks. The stage fails when a start cell was removed, moved, turned or retyped, and when the wiring of any
   net other than the tie nets differs from B9's. It times the spared partition at SS, TT and FF and writes its
   views. It then times both layouts at SS and FF in both modes, and each input's setup and hold arc (its required
   time less its arrival at the port, timed without clock reconvergence pessimism), each output's latest and least
   arrival, the worst internal setup and hold paths and each register's clock arrival must stay within 0.5 ps of
   B9's. The abstract must have the pins and obstructions of B9, and the Liberty arcs must stay within 0.5 ps of
   B9's at SS, TT and FF. ``signoff run signoff/kvs_bank_spares.toml`` signs off the spared partition with a
   ``[frozen]`` table against B9 (no start cell moved or resized, and no net rerouted beyond the five tie nets).
   ``make signoff`` runs the project's own checks on P4 with T32, together with the cases that the checks against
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
``make bank-spare-sizing``, which now runs at commit f012012, from four changes of the partition's control logic
that end at its outputs (*Sohar-KVS plan*, section Spare cells in the partition, by ECO), each a patch in
``bank_eco/sizing/`` that no released layout carries. Each patched copy is synthesized onto the spare types alone
and cut at the nets of B9, as the spine's sizing does. The largest case (``partner_wait``) takes 169 gates and
1 flop. The five clusters hold the largest count of every type with at least 13% margin, and their 250 cells are
2.5% of the 9,947 logic cells of B9 and take about 27.3 um2.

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
Liberty views, flat timing across all eight instances must be run again, and the top must be signed off again
with the new partition, as ``kvs`` signs off T32 with P4. A change that needs a new pin, or more cells than the spares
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
       Paths through an SRAM (B9, P4), and the power, current and IR drop above, are estimates.
   * - SRAM layout
     - The kit has no SRAM layout. The GDS of both levels holds the SRAM cells empty, and DRC and LVS took them
       as black boxes by their LEF pins (P4, T32). A real macro layout must replace them before chip-level DRC
       and LVS.
   * - TT not timed flat
     - Flat timing ran at SS and FF in both modes. At TT each level was timed alone by sign-off, with +78.3 ps
       of setup in P4 and +140.8 ps in T32 (``func``).
   * - Partitions timed as abstracts
     - The sign-off of ``kvs`` times each partition by its Liberty view, which is written from the routed partition
       P4 in the ``func`` mode. Only the flat timing of P4 in T32 times the partitions from their netlist and
       SPEF. The top's LVS traced the partitions to their pins only, and the top's power counts each partition at
       the 32.29 mW of P4.
   * - Liberty views
     - Both levels' views were compared arc by arc with their routed timing at SS, TT and FF (section Liberty
       views), and those of P4 with those of B9. The comparison times each level alone, not inside the chip.
   * - Reset assertion
     - An assertion of ``rst_n`` reaches ``wr_ready`` through the asynchronous clear of the synchronizer's
       flops. No figure on this page times that path against its 943 ps bound (T32).
   * - Extraction corners
     - The SPEF of SS, TT and FF come from one set of extraction rules and have the same wire capacitance
       (142.5 pF in T32, 16.9 pF in P4). Only the cells differ between corners.
   * - DRC, LVS and antennas
     - The DRC deck ran on 318 of the top's 1,586 windows (T32) and on 36 of the partition's 140 (P4). It left
       523,937 markers in 16 rules at the top and 12,888 in 12 rules in the partition unjudged, in rules that stock
       blocks also break.
       The kit has no LVS deck and no antenna rules. LVS traced metal to the cell pins without extracting
       devices, and no antenna check ran.
   * - Scan enable and capture
     - ``scan_en`` and ``test_mode`` are constant in each mode, and their switching is not timed. A capture
       cycle with ``test_mode`` at 1 is not a constrained mode either. At the clock tree stage ``scan_en``
       reaches 3,750 scan flops, 16 clock gates and the eight partitions through 272 buffers in 17 levels, and
       the route stage then split 13 of its nets with a BUFx8 each (T32). The 24 spare scan flops of the spine
       have their scan enable tied low, and so have the 10 of each partition (P4).
   * - Power activity
     - The activity comes from a simulation without cell delays and leaves glitch power out (P4, T32).
   * - Orientation and halo
     - Only R0 was built and analysed, and no halo for the chip is set.
   * - Reference register of the partition's port budgets
     - The partition's constraints take the reference of its port budgets from the register nearest the mean clock
       arrival. The tie wires' coupling moved that mean by hundredths of a ps, and at SS the constraints of P4
       take ``u_wbuf.gen_entry[5].data_q[75]`` in place of B9's ``rd_data[203]``. Its common clock path with the
       launching register differs, and with it the clock reconvergence credit, so the flow's own final timing of
       P4 reads +3.7 ps of setup at SS on ``rd_data[116]`` against +19.9 ps in B9 (a credit of 8.2 ps against
       25.2 ps). The arcs of the views do not depend on that choice and match those of B9 within 0.16 ps. The
       flat timing of P4 in T32 is given in `Port timing`_.
   * - The project's own checks
     - The checks that ``make signoff`` runs on the top besides its sign-off passed on T32 with P4 in the working
       build: scan shift through every chain, the four-state simulation after reset, the SLVT share (0.0% at both
       levels), flat timing in both modes at SS and FF on the sign-off parasitics, and the level checks.
   * - Clean rebuild
     - No release run has yet rebuilt release 1.5 from a clean checkout with an empty build folder. The hand-off
       folder of P4 and T32 and its manifest were written by ``make handoff`` in the working build, not by a
       release run. B9 rebuilt bit for bit against its recorded sums, and T32 was not built a second time to show
       that it repeats bit for bit. The protocol models are not part of ``make signoff``, and the stages of
       releases 1.1 to 1.4 and the spare sizing run at commit f012012.
